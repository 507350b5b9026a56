# Campinas-GSU: gather-scatter combining unit

The unit `gsu` performs 16-lane indexed loads and stores of FP64 elements for one vector core of a sparse vector
processor. It sits between the vector sequencer (west) and the register file write port (east) and holds 32 KB in four
bank partitions `gsu_bank`. Each request's lane addresses are sorted by a pipelined odd-even merge network, and an issue
stage sends each bank at most one line per cycle. The design is implemented in the ASAP7 kit at 1.0 GHz (SS, 0.63 V,
100 C) as two levels: the partition, placed four times about a horizontal spine, and the top level with the request
queue, sort, issue, store buffer, result merge and AHB-Lite registers.

![Routed top](runs/gsu/route.png)

The picture shows the routed top of run r18 (`runs/gsu/top-route.rst`), drawn from its GDS with the partition GDS
in it by `scripts/gds_picture.py`, with M4 in red and M6 in orange. The partitions fill the four corners with their
SRAMs along the top and bottom edges, and the spine runs across the middle. The top's M6 wires cover the spine and
the partitions, whose own wiring stays on M1 to M5. The routed partition alone (run 17, M3 to M5) is in
`runs/gsu_bank/route.png`, where each SRAM pair's data runs straight down its pin channel to the pins below it.

## Status

The design is not signed off. The last full run is the seventh, `make signoff` at c5e6f54 with the H-tree hold of
d9cef62, from an empty build folder on a new machine (partition run 25, top run r18). The partition ended in SIGNOFF
PASS with every figure of run 24 (setup +4.6 ps, hold +18.2 ps). The top routed to the end for the first time since
r15: its H-tree wires are held as special wiring through the signal route and given back to their nets afterwards
(overflow 526 at global route, 953 router violations after six rounds). With the H-tree's own wires, flat timing
meets every clock target of the specification: taps 5.3 ps apart at SS against 15 ps, insertion 447.6 ps against
600 ps, skew 95.8 ps over both levels against 100 ps.
The top's sign-off ended in FAIL only on a pending row whose item r18 meets (output hold), which is now removed. Run
again on r18 with the corrected rows, it ends in SIGNOFF OPEN with the same figures. Every other group that fails
(slack, electrical, clocks, routing, DRC, LVS, static drop and one fault) is listed in `signoff/pending` with r18's
figures. Flat timing failed on four setup classes that no row named then, and the targets check failed, as listed,
on the static drop (2.481% at the top against 2.25%, 3.039% in sum against 3%).

What the seventh run and this round of work changed and gained:

- The top's route stage no longer stops at the check for unrouted nets. The detailed router keeps the held H-tree
  wires as fixed shapes, and every H-tree net has its own wire back afterwards, so the top reaches fill, GDS, its
  sign-off and the project's checks again.
- The H-tree clock targets are met in flat timing at SS and FF, and the top's hold misses fell from -98.1 ps to
  -23.4 ps in functional mode and -49.8 ps in shift mode, with output hold met.
- Every miss of r18 stands in `signoff/pending` with its figure. Rows whose items r18 meets were removed (output hold,
  tap spread, insertion, skew and boundary skew).

Still open, besides every row of `signoff/pending`:

- No repair follows routing at the top, whose slew and capacitance misses and part of its setup come from wires that
  routing lengthened. A trial of the partition's repair stage on r15's routed top (eco-r15) sent the detailed router
  over the whole top (260,134 violations after its first round) and was stopped. The partition's repair after routing exists but its resizer judges nets by its own estimate
  (`runs/gsu_bank/route.rst`).
- The top's setup is worse than r15's (-706.8 ps at SS against -582.1 ps). Its paths were not traced in this run.
- The top's port registers lie outside their one-sided windows at the tree step (2,817 of 3,372 input and 1,051 of
  1,051 output port registers in r18).
- The global route overflow (526 edges in r18, 465 in r17) lies mostly on M6 and M7, and nearly all of it west of
  x = 120 um, along the south-west partition's spine edge below the queue SRAMs.
- The hand-off SDC adds the sign-off run's mean clock arrivals, taken with a driven clock port, to the port delays,
  but drops that driver. Without it the registers are 12.6 ps (partition), 1.0 ps (`clk`) and 39.0 ps (`hclk`)
  earlier at SS in r18, so the port checks of the hand-off SDC are shifted by as much (`doc/integration.rst`).

The top's figures in the table come from r18 with partition run 25 unless the source says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 5% OCV | 1.0 ns | partition +4.6 ps; top -706.8 ps (1,265 endpoints, the bound compare); flat -706.8 ps in the spine, -490.1 ps from the ports into the spine, -448.7 ps into a partition's store data register | partition sign-off run 25, top sign-off r18, flat timing on r18 with run 25 |
| Hold at every corner | 0 ps | partition +18.2 ps; top -23.4 ps at FF (store buffer lanes) and -49.8 ps at FF in shift mode (`scan_in[62]`), output hold met; flat -23.4 ps in the spine, -49.8 ps from a port | same |
| Load latency, queue empty, no conflict | at most 18 cycles | 16 cycles | bench `workload`, top sign-off r18 |
| Throughput with no bank conflict | 1 request per cycle | 1.00 cycles per request | bench `workload` |
| Excess issue cycles over the busiest bank's lines | 0 | 0 | bench `workload` |
| Bench coverage of the RTL | 90% of lines and branches (from RTL freeze) | top 100% of lines and branches; partition 100% and 100% with its own bench | top sign-off r18, partition sign-off run 25 |
| Mutants caught | 85% of all, 70% in control (sign-off limits) | top 29 of 30 (96.7%) and 18 of 20 in control (90%); survivors read in `runs/mutants.rst` | top sign-off r18 |
| Partition utilization | 52% at the start | 52.2% at the start, 55.8% routed | `scripts/check_targets.sh` and sign-off, run 25 |
| Spine utilization | 48% at the start | 47.9% at the start | `scripts/check_targets.sh`, r18 |
| Outline | about 1.3 times as wide as tall | 275.184 x 210.33 um (1.308), partition 130.896 x 77.76 um | r18 and run 25 |
| Channel between partition columns | at most 10 um | 9.072 um | r18 |
| SLVT share | at most 25% a level | partition 17.1%, top 10.1% of cells | `scripts/check_targets.sh`, run 25 and r18 |
| Hold buffer area | under 10% of cell area a level | partition 6.72% (2,164 cells), top 2.34% (1,464) | same |
| Static IR drop | 3% (0.75% partition, 2.25% top) | partition 0.558%, top 2.481% on VSS (VDD within its share) with the partitions' power counted, sum 3.039% | sign-off of run 25 and r18, `scripts/check_targets.sh` |
| H-tree taps, insertion, skew | 15 ps, 600 ps, 100 ps | taps 5.3 ps apart at SS (5.1 at FF), insertion 447.6 ps at SS (281.4 at FF), skew 95.8 ps at SS (67.7 at FF) | flat timing on r18 with run 25 |
| Detailed routing | no violation | partition none (run 25); top 953 after six rounds, 950 markers in the sign-off check (r18) | run records, top sign-off r18 |
| Global route overflow | 0 | partition 0 (run 25); top 526 (r18) | run records |
| Sign-off | SIGNOFF PASS at every level | partition PASS (runs 21, 23, 24 and 25); top FAIL (r18, on a pending row it met, now removed); misses in `signoff/pending` | sign-off runs |

`LINE_ELEMS` is 8: with 4 the partition has 15,563 cells at synthesis against 19,639, further from the planned 26,000.

## Known weaknesses

- The top's surviving mutants (`bound_seen_q` stuck at 0 and a term of the snapshot send in `gsu_core_regs`) change
  only orders and delays that the interface leaves free, and one partition survivor changes nothing at the ports, so
  no bench can catch them. Two of the partition's own survivors change only power (`runs/mutants.rst`).
- The partition's own bench is built for 8 elements a line only, so the 4-element slots have no project test.
- Every write enables all eight partition SRAMs. The macro's Liberty charges its write clock on every edge, so no
  power figure shows it, and SRAM power is an estimate.
- In r8 and r9 the top's sign-off process outgrew the machine (past 130 GB in r9) while DRC ran on 58,351 router
  leftovers. In r11 it stayed at 6 GB, and the peaks of r14 and r15 were not recorded. Its cause is not known.
- The top is built on timing views of the partition's clock tree, not of the routed partition, so its own hold
  repair does not see the routed partition's clock latency.
- The top's timing reads the partition's functional model everywhere but in the shift-mode check after placement.
  The tree step's shift-mode repair has it loaded as well, and sign-off's shift mode reads it too, because a
  `[[macro]]` entry takes one Liberty model a corner for every mode (pending row `top_shift_model`, a tool limit).
  That model has no check at the partitions' `scan_en` pins, so neither the repair nor sign-off's shift mode times
  the paths from the top's `scan_en` into the partitions. Flat timing in shift mode, which reads the partition's
  netlist and parasitics, stands in for them.
- The four-state check of the netlists does not judge the control outputs while the scan chains are flushed, since
  flops that no reset clears shift through them (the interface says so for shift mode).

## RTL freeze

The RTL is frozen from commit 31ae882. It changed after freeze for the write select and broadcast registers (setup
and flat timing misses), for the partition's byte-sliced SRAMs (run 16's global route overflow), and for the reset
link between the clock domains (the four-state check of the netlists) and for the bound copy beside the compare (r14's
worst setup path), each with that report as its reason and a
review in `doc/design_review.rst`. The outline was sized again after the first change (`doc/plan.rst`, RTL freeze).
Later RTL changes need a failing test or report that asks for them, and CI runs the coverage check at the top.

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
checks and the hand-off views. It takes several hours and ends with `N passed, N failed`. A sign-off run that ends in
SIGNOFF OPEN counts as listed, not passed. A project check that fails counts as listed only when it names each failing
item in a `FAIL ITEM` line, its count line agrees, and `signoff/pending` has a row `CHECK:ITEM` for every one of them
(`targets:ir/sum`, or `flat_timing:*/*/hold/port_to_spine` with `*` for any part). Any other failure, such as a target or a
flat timing class that no row names, fails the run. The sign-off fault `unlisted_target` runs the target check this
way on a copy of the partition with every cell swapped to SLVT, and the step must fail. The top is built on timing views written from the
partition's clock tree while the partition routes (8 threads beside the top's 7), and it is signed off on the views of
the routed partition. Each flow stage and each sign-off run keeps a stamp in `build/stamps` with a hash of its input
files, the tools, its level's thread count and the stage before it. A stage whose stamp is current is not run again,
so a run that was stopped goes on from the last finished stage, from any checkout of the same files, and a changed
file reruns its stage and all that follow. The project's own checks always run. They start once the partition's
sign-off has ended and the top's sign-off has extracted its parasitics, and run beside the rest of the top's
sign-off, except the targets check, which reads both levels' static drop from their sign-off reports and runs after
the top's sign-off. The fourth full run took 4 h 2 min, the sixth 3 h 2 min to the top's route stop, and the seventh 5 h 17 min. The checks are also targets of their own:

| Target | Check |
|---|---|
| `make flat-timing` | both levels flat in OpenSTA with every level's final netlist and extracted parasitics, SS and FF, both modes: setup and hold by path class, H-tree tap spread, insertion and skew across the hierarchy |
| `make scan-shift` | a shift through every scan chain of both levels on the final netlists (Icarus) |
| `make xcheck`, `make xcheck-netlist` | a four-state simulation in which no control output is unknown after reset, on the RTL or the final netlists |
| `make check-targets` | utilization against 52% and 48%, channel width, SLVT share, hold buffer area and static drop at each level |
| `make handoff` | GDS, LEF, Liberty of each mode at SS, TT and FF, netlist, SPEF and SDC of both levels in `build/handoff` |

Other targets: `make model` (Murphi models, outside CI), `make bank-place`, `make top-place`, `make bank-views`, the
stage targets of `flow/gsu_bank/bank.mk` and `flow/gsu/top.mk`, and `make pictures`. `make bank-eco-again` is the
partition's repair after routing (`flow/lib/eco_*.tcl`). It is outside the full run and CI, and last ran to its end
at 23d745c, on run 17's routed partition (`runs/gsu_bank/route.rst`).
