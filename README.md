# Campinas-GSU: gather-scatter combining unit

The unit `gsu` performs 16-lane indexed loads and stores of FP64 elements for one vector core of a sparse vector
processor. It sits between the vector sequencer (west) and the register file write port (east) and holds 32 KB in four
bank partitions `gsu_bank`. Each request's lane addresses are sorted by a pipelined odd-even merge network, and an issue
stage sends each bank at most one line per cycle. The design is implemented in the ASAP7 kit at 1.0 GHz (SS, 0.63 V,
100 C) as two levels: the partition, placed four times about a horizontal spine, and the top level with the request
queue, sort, issue, store buffer, result merge and AHB-Lite registers.

![Routed top](runs/gsu/route.png)

The picture shows the routed top of run r11 (`runs/gsu/top-route.rst`), drawn from its GDS with the partition GDS
in it by `scripts/gds_picture.py`, with M4 in red and M6 in orange. The partitions fill the four corners with their
SRAMs along the top and bottom edges, and the spine runs across the middle. The top's M6 wires cover the spine and
most of the partitions, whose own wiring stays on M1 to M5. The routed partition alone is in
`runs/gsu_bank/route.png`.

## Status

The first full pass has run at full size. One `make signoff` from an empty build folder at 8be1de6 (partition run
15, top run r11) built both levels to GDS with the kit's delay cells in hold repair, ran `signoff run` whole on both
levels in both modes, and ran the project's own checks on the same databases. Nothing is signed off. The partition
ends in SIGNOFF OPEN, with every miss on the pending list. The top ends in SIGNOFF FAIL on one new miss (output hold
at FF, -5.5 ps), which is now listed in `signoff/pending` with the others.

The partition (run 15, `runs/gsu_bank/route.rst`) repeats run 14. It routes globally without overflow and in nine
rounds of detailed routing to 259 violations. Setup misses by 82.0 ps at SS (210 endpoints, TNS -3.92 ns) into the
SRAM write data, hold by 20.1 ps at FF into the SRAM write data and by 12.2 ps at SS at five `cmd_lanes` inputs, and
217 pins are over the slew limit. DRC and LVS find the router's leftovers (7 markers, 47 shorts). No repair runs
after routing yet. On global-route parasitics the write data already misses hold by 40 ps where the tree step saw
it met, so the tree step now repairs a second time on a global route of its own: in trial tree-grt setup at global
route went from -15.6 to +16.3 ps and write-data hold from -40.2 to -16.5 ps, for 23 overflowed gcell edges. That
change is not in run 15.

The top (run r11, `runs/gsu/top-route.rst`) is built on the partition's tree views and signed off on its routed
views. With the delay cells its hold cells fell from 6,052 to 2,891 (5.03% of cell area), global route overflow
from 19,343 to 8,743, and the router's leftovers after two rounds from 58,351 to 23,660. Setup misses by 239.3 ps at
SS (433 endpoints, TNS -24.9 ns) on the fault compare from the index bound, whose register sits on a late gated
clock branch, and hold by 107.6 ps in shift mode and 83.1 ps at FF at the store data and scan inputs of the port
registers, which lie up to 168.6 ps from their mean. The scan enable reaches the store buffer's clock gates with
795 ps of slew. DRC and LVS find the router's leftovers round the west corner (markers in 19 rules, 807 shorts).
Flat timing of both levels fails 30 of 88 items: the H-tree taps spread 21.5 ps at SS, insertion reaches 831.2 ps
and skew 319.2 ps, and the store data paths into the partitions miss by 326.3 ps. Scan shift passes through all
chains of both levels, and the four-state check of the netlists fails because `req_ready` stays unknown after reset.
The SRAM timing rests on the kit's typical-only views, so SRAM paths are estimates.

The top's static drop is 7.16% on VDD and 7.10% on VSS at the queue SRAMs, against its 2% share. Each queue SRAM was
crossed by one or two narrow M5 straps a rail. The grid now puts four M5 straps a rail over each of them, which
halved the drop at the SRAMs in a grid trial by OpenROAD's own analysis (8.8% to 4.5%) and is not yet in a full run.
The top's sign-off process stayed at 6 GB in r11. In r8 and r9, with three times the router's leftovers, it had
outgrown the machine during DRC.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 5% OCV | 1.0 ns | partition -82.0 ps (TNS -3.92 ns, 210 endpoints); top -239.3 ps (TNS -24.9 ns, 433 endpoints); flat -326.3 ps into the partitions' store data registers | partition sign-off run 15, top sign-off r11, flat timing on r11 with run 15 |
| Hold at every corner | 0 ps | partition -20.1 ps at FF in both modes (71 endpoints in functional mode), -12.2 ps at SS; top -107.6 ps in shift mode at SS, -83.1 ps at FF, output hold -5.5 ps at FF; flat -146.4 ps at the store buffer's scan inputs | same |
| Load latency, queue empty, no conflict | at most 18 cycles | 14 cycles | bench `workload`, sign-off runs 15 and r11 |
| Throughput with no bank conflict | 1 request per cycle | 1.00 cycles per request | bench `workload` |
| Excess issue cycles over the busiest bank's lines | 0 | 0 | bench `workload` |
| Bench coverage of the RTL | 90% of lines and branches (from RTL freeze) | 99.3% of lines, 97.1% of branches (the partition's RTL alone: 100% and 100%) | top sign-off r11; partition sign-off run 9 |
| Mutants caught | 26 of 30, and 14 of 20 in control | top 28 of 30 and 19 of 20, 93.3% and 95.0%; partition 28 of 30 and 20 of 20 with its own bench (`runs/mutants.rst`) | top sign-off r11, mutant runs |
| Partition utilization | 52% at the start | 49.4% at the start, 53.1% routed | `scripts/check_targets.sh` on run 15 |
| Spine utilization | 48% at the start | 48.2% at the start, 55.7% routed | `scripts/check_targets.sh` on r11 |
| Outline | about 1.3 times as wide as tall | 265.68 x 214.38 um (1.24), partition 126.144 x 81.0 um | floorplans |
| Channel between partition columns | at most 10 um | 9.07 um | top floorplan |
| SLVT share | at most 25% a level | partition 14.2%, top 14.9% of cells | `scripts/check_targets.sh` on run 15 and r11 |
| Hold buffer area | under 10% of cell area a level | partition 7.59% (2,363 cells), top 5.03% (2,891) | `scripts/check_targets.sh` on run 15 and r11 |
| Static IR drop | 3% (1% partition, 2% top) | partition 0.48%; top 7.16% (VDD) and 7.10% (VSS) at the queue SRAMs; sum 7.64% | sign-off runs 15 and r11, `scripts/check_targets.sh` |
| H-tree taps, insertion, skew | 15 ps, 600 ps, 100 ps | taps 21.5 ps apart at SS (16.9 at FF), insertion 831.2 ps at SS (499.0 at FF), skew 319.2 ps at SS | flat timing on r11 and run 15 |
| Detailed routing | no violation | partition 259 after nine rounds (runs 14 and 15); top 23,660 after two rounds (r11) | run records |
| Global route overflow | 0 | partition 0 (runs 14 and 15), 23 in trial tree-grt; top 8,743 (r11) | run records |
| Sign-off | SIGNOFF PASS at every level | partition OPEN (run 15); top FAIL on one miss then unlisted, now listed (r11); misses in `signoff/pending` | sign-off runs |

`LINE_ELEMS` is 8: with 4 the partition has 15,563 cells at synthesis against 19,639, further from the planned 26,000.

## Known weaknesses

- The two reset handshakes between `clk` and `hclk` keep their 16 loop flops without reset. The RTL settles them in
  simulation through the optimism of `if` on an unknown, the gates do not, so the four-state check of the netlists
  fails (`signoff/pending`, key `xcheck_netlist`). Any binary power-up state settles.
- Two of the partition's surviving mutants change only power (a clock gate's test enable inverted), which no bench
  result can see (`runs/mutants.rst`).
- The hand-off SDC of both levels sources the sign-off command's `sdc.tcl` for its clock arrival procedures.
- In r8 and r9 the top's sign-off process outgrew the machine (past 130 GB in r9) while DRC ran on 58,351 router
  leftovers. In r11, with 23,660 leftovers, it stayed at 6 GB, so a dirtier route can bring the growth back. Its
  cause is not known.
- The partition's SRAM write data pins take a short path from the lane data registers and a long one from the
  element offsets through the write select, so hold repair at the pin stops (RSZ-0064) where a buffer would break
  setup.
- Repair after routing is not part of the flow yet. In trials on a small routed block the resizer's setup
  repair stopped at RSZ-0074, and both trials of slew and hold repair on the routed partition (run 13, and run 14
  with only the new and resized cells legalized) sent the router over much of the partition again.
- The top is built on timing views of the partition's clock tree, not of the routed partition, so its own hold
  repair does not see the routed partition's clock latency.
- The top's own flow reads a copy of the partition abstract with M5 obstructed only along the pin edge and blocks the
  rest of M5 itself, and its supply straps are written in 5.4 um pieces. The abstract for hand-off obstructs M1 to M5
  and gives each strap whole.

## RTL freeze

The RTL is frozen from commit 31ae882. At freeze the partition is 126.144 x 81.0 um and the top 265.68 x 214.38 um,
the outline that 52% utilization of the partition and 48% of the spine give at the start. Later RTL changes need a
failing test or report that asks for them, and CI runs the coverage check at the top.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and `rtl/macros/` with the SRAM models |
| `tb/` | the self-checking top-level testbench, the partition's own bench and the scan and four-state benches |
| `model/` | the Python reference model and the Murphi models of the handshakes and the issue pipeline |
| `doc/` | the specification (`plan.rst`, `interface.rst`) and the design review (`design_review.rst`) |
| `designs/`, `signoff/` | design descriptions and sign-off configurations for both levels, with the locked limits |
| `flow/` | the Tcl flow library (`flow/lib`) and each level's constraints, floorplan, power grid and make fragment |
| `scripts/` | CI checks, the floorplan and scan check, model runs and layout pictures |
| `runs/` | run records and pictures |
| `tests/` | the reference model's cases and planted faults for the project's own checks |

## Required tools

`signoff` (the project's sign-off command), OpenROAD-flow-scripts with the asap7 platform in `$FLOW_HOME`, Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3. `make model` also needs rumur
(Debian package `rumur`) and a C compiler.

## Test command

    make test

`.ci/run` calls it. It runs the reference model's self-test, `signoff run --only lock,design,bench` at both levels with
mutants and coverage at the top, the partition flow through global placement with its floorplan and scan check, top
synthesis, and `signoff run --early` on the placed partition and the synthesized top. It ends with a line
`N passed, N failed`.

`make signoff` is the full run: both levels from this checkout to GDS, `signoff run` on each level, the project's own
checks and the hand-off views. It takes several hours and ends with `N passed, N failed`, where a step whose misses
are all in `signoff/pending` counts as listed, not passed. The top is built on timing views written from the
partition's clock tree while the partition routes (8 threads beside the top's 7), and it is signed off on the views of
the routed partition. Each flow stage and each sign-off run keeps a stamp in `build/stamps` with a hash of its input
files, the tools, its level's thread count and the stage before it. A stage whose stamp is current is not run again,
so a run that was stopped goes on from the last finished stage, from any checkout of the same files, and a changed
file reruns its stage and all that follow. The project's own checks always run. They start once the partition's
sign-off has ended and the top's sign-off has extracted its parasitics, and run beside the rest of the top's
sign-off, except the targets check, which reads both levels' static drop from their sign-off reports and runs after
the top's sign-off. In r11 the whole run took 3 h 46 min on this machine. The checks are also targets of their own:

| Target | Check |
|---|---|
| `make flat-timing` | both levels flat in OpenSTA with every level's final netlist and extracted parasitics, SS and FF, both modes: setup and hold by path class, H-tree tap spread, insertion and skew across the hierarchy |
| `make scan-shift` | a shift through every scan chain of both levels on the final netlists (Icarus) |
| `make xcheck`, `make xcheck-netlist` | a four-state simulation in which no control output is unknown after reset, on the RTL or the final netlists |
| `make check-targets` | utilization against 52% and 48%, channel width, SLVT share, hold buffer area and static drop at each level |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels in `build/handoff` |

Other targets: `make model` (Murphi models, outside CI), `make bank-eco-again` (the trial repair of the routed partition), `make bank-place`, `make top-place`, `make bank-views`, the
stage targets of `flow/gsu_bank/bank.mk` and `flow/gsu/top.mk`, and `make pictures`.
