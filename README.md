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

Nothing is signed off. The last full run that reached `signoff run` at both levels is the first full pass at 8be1de6
(partition run 15, top run r11): the partition ended in SIGNOFF OPEN and the top in SIGNOFF FAIL on a miss that is now
listed, and every miss is in `signoff/pending`. Closure has since changed the design and the flow, and the second full
run (partition run 16, top run r12, from a7f94bd) has so far reached detailed routing in the partition and global
routing at the top. Neither level has been signed off in it yet.

What changed for closure, with the runs that judged it:

- The partition registers its write select ahead of the SRAMs, and the spine registers the whole partition command
  bus, so the load latency is 16 cycles (benches 14 of 14 and 15 of 15, latency measured 16). The reasons were the
  partition's -82.0 ps into the SRAM write data and the flat -326.3 ps into the partitions' store data registers.
- The outline was sized once more after both stages were synthesized: the partition is 131.004 x 77.76 um and starts
  at 51.7%, the spine has 187 rows and starts at 48.2%, and the die is 275.4 x 210.33 um, 1.309 to 1 (run 16 and r12
  floorplans, `scripts/check_targets.sh`).
- The H-tree is built ahead of the tree builder with four spine taps on their own buffers, the tree builder makes only
  the quarter trees, clock gates are cloned to 16 registers on ICGx4, and the spine's registers are delayed towards the
  partitions' register time. In r12's tree step the eight taps lie within 7.1 ps at SS (230.4 to 234.3 ps), against
  21.5 ps in r11 (`runs/gsu/clock.rst`).
- The queue SRAM cluster has a local grid. Built into r11's routed database, `signoff run --only ir` read 1.874% on
  VDD and 1.977% on VSS against the top's 2.25% share (trial cluster-grid, `runs/gsu/top-route.rst`).
- The top is built on the hand-off abstract of the partition, after the global router's halving of M6 over the
  abstract was traced to its via rule (trial grt-hand: 7,933 overflowed edges on r11's tree database, against 8,743).
- The repair after routing found why it rerouted the partition (the incremental global route without
  `-allow_congestion`), but it has not yet run to its end (`runs/gsu_bank/route.rst`).

Still open, besides every row of `signoff/pending`:

- Run 16's partition routes globally with 1,393 overflowed edges (M4 1,154), where run 15 had none, across the
  middle of the partition and over the SRAM columns, and its router had 12,302 violations after round 4.
- In r12's tree step the spine's registers lie 416.9 to 564.2 ps from `clk` at SS. The new partition's own tree is
  faster (173.0 to 279.0 ps), so the spine's gated registers came after the partitions' register time and the
  balancing could only report them. The top's skew across the hierarchy is not measured yet.
- The H-tree is not routed ahead of the signals.
- The reset handshakes are replaced by reset synchronizers both ways, which pass the handshake model and the four-state
  check on the RTL and on synthesized netlists, but no layout has been built with them yet
  (`runs/gsu/reset-handshake.rst`).
- The queue SRAMs laid down at mid-spine routed globally with 942 overflowed edges against 3,203 upright, but need a
  new SRAM grid first.

The figures in the table are those of r11 and run 15 where no later run has measured them.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 5% OCV | 1.0 ns | partition -82.0 ps (TNS -3.92 ns, 210 endpoints); top -239.3 ps (TNS -24.9 ns, 433 endpoints); flat -326.3 ps into the partitions' store data registers | partition sign-off run 15, top sign-off r11, flat timing on r11 with run 15 |
| Hold at every corner | 0 ps | partition -20.1 ps at FF in both modes (71 endpoints in functional mode), -12.2 ps at SS; top -107.6 ps in shift mode at SS, -83.1 ps at FF, output hold -5.5 ps at FF; flat -146.4 ps at the store buffer's scan inputs | same |
| Load latency, queue empty, no conflict | at most 18 cycles | 16 cycles | bench `workload` at d9826ca |
| Throughput with no bank conflict | 1 request per cycle | 1.00 cycles per request | bench `workload` |
| Excess issue cycles over the busiest bank's lines | 0 | 0 | bench `workload` |
| Bench coverage of the RTL | 90% of lines and branches (from RTL freeze) | 99.3% of lines, 97.1% of branches (the partition's RTL alone: 100% and 100%) | top sign-off r11; partition sign-off run 9 |
| Mutants caught | 26 of 30, and 14 of 20 in control | top 28 of 30 and 19 of 20, 93.3% and 95.0%; partition 28 of 30 and 20 of 20 with its own bench (`runs/mutants.rst`) | top sign-off r11, mutant runs |
| Partition utilization | 52% at the start | 51.7% at the start, 52.1% placed (run 16); 53.1% routed in run 15 | `scripts/check_targets.sh` |
| Spine utilization | 48% at the start | 48.2% at the start, 50.6% placed (r12); 55.7% routed in r11 | `scripts/check_targets.sh` |
| Outline | about 1.3 times as wide as tall | 275.4 x 210.33 um (1.309), partition 131.004 x 77.76 um | r12 and run 16 floorplans |
| Channel between partition columns | at most 10 um | 8.964 um | r12 floorplan |
| SLVT share | at most 25% a level | partition 14.2%, top 14.9% of cells | `scripts/check_targets.sh` on run 15 and r11 |
| Hold buffer area | under 10% of cell area a level | partition 7.59% (2,363 cells), top 5.03% (2,891) | `scripts/check_targets.sh` on run 15 and r11 |
| Static IR drop | 3% (0.75% partition, 2.25% top) | partition 0.48% (run 15); top 7.16% (VDD) and 7.10% (VSS) in r11, 1.874% and 1.977% with the cluster grid on r11's routed database; sum 2.46% | sign-off runs 15 and r11, trial cluster-grid |
| H-tree taps, insertion, skew | 15 ps, 600 ps, 100 ps | flat on r11: taps 21.5 ps apart at SS (16.9 at FF), insertion 831.2 ps at SS (499.0 at FF), skew 319.2 ps at SS; r12 tree step: taps 7.1 ps apart, spine registers 416.9 to 564.2 ps at SS on placement parasitics | flat timing on r11 and run 15, r12 tree step |
| Detailed routing | no violation | partition 259 after nine rounds (runs 14 and 15); top 23,660 after two rounds (r11) | run records |
| Global route overflow | 0 | partition 0 (runs 14 and 15), 23 in trial tree-grt; top 8,743 (r11) | run records |
| Sign-off | SIGNOFF PASS at every level | partition OPEN (run 15); top FAIL on one miss then unlisted, now listed (r11); misses in `signoff/pending` | sign-off runs |

`LINE_ELEMS` is 8: with 4 the partition has 15,563 cells at synthesis against 19,639, further from the planned 26,000.

## Known weaknesses

- The four-state check of the netlists still fails on the last layouts, whose reset handshakes had 16 loop flops
  without reset (`signoff/pending`, key `xcheck_netlist`). The RTL now links the domains through reset synchronizers
  both ways with no such flop and passes the check on synthesized netlists, so the check waits for a layout built from
  it.
- Two of the partition's surviving mutants change only power (a clock gate's test enable inverted), which no bench
  result can see (`runs/mutants.rst`).
- In r8 and r9 the top's sign-off process outgrew the machine (past 130 GB in r9) while DRC ran on 58,351 router
  leftovers. In r11, with 23,660 leftovers, it stayed at 6 GB, so a dirtier route can bring the growth back. Its
  cause is not known.
- The partition's SRAM write data pins are driven straight from the select register's flops, so their hold at FF
  rests on repair after the tree.
- Repair after routing is not part of the full run yet. Its stage (`make bank-eco-again`) now keeps the untouched
  wires and retries the router from a checkpoint on DRT-1231, but it has not run to its end.
- The top is built on timing views of the partition's clock tree, not of the routed partition, so its own hold
  repair does not see the routed partition's clock latency.
- The top's grid analysis in the flow once took the partition's straps in 5.4 um pieces from a copy of the abstract.
  The top now reads the hand-off abstract, whose straps are whole, so the flow's own drop analysis puts each
  partition's current at fewer points than before. Sign-off's analysis was always on the hand-off abstract.
- The partition is 131.004 um wide, no multiple of the 0.144 um pin track pitch, so the top moves its east column
  0.144 um west onto the tracks and the channel is 8.964 um in place of 9.072 um.

## RTL freeze

The RTL is frozen from commit 31ae882, and changed after freeze once, for the write select and broadcast registers,
with the sign-off lines above as its reason. The outline was sized again after that change (`doc/plan.rst`, RTL
freeze). Later RTL changes need a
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
