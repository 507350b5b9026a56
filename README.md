# Campinas-GSU: gather-scatter combining unit

The unit `gsu` performs 16-lane indexed loads and stores of FP64 elements for one vector core of a sparse vector
processor. It sits between the vector sequencer (west) and the register file write port (east) and holds 32 KB in four
bank partitions `gsu_bank`. Each request's lane addresses are sorted by a pipelined odd-even merge network, and an issue
stage sends each bank at most one line per cycle. The design is implemented in the ASAP7 kit at 1.0 GHz (SS, 0.63 V,
100 C) as two levels: the partition, placed four times about a horizontal spine, and the top level with the request
queue, sort, issue, store buffer, result merge and AHB-Lite registers.

![Routed top](runs/gsu/route.png)

The picture shows the routed top of run r14 (`runs/gsu/top-route.rst`), drawn from its GDS with the partition GDS
in it by `scripts/gds_picture.py`, with M4 in red and M6 in orange. The partitions fill the four corners with their
SRAMs along the top and bottom edges, and the spine runs across the middle. The top's M6 wires cover the spine and
the west partitions, whose own wiring stays on M1 to M5. The routed partition alone (run 17, M3 to M5) is in
`runs/gsu_bank/route.png`, where each SRAM pair's data runs straight down its pin channel to the pins below it.

## Status

The partition alone passed sign-off in run 20, outside a full run; the design is not signed off. The last full run is
the third, `make signoff` at cd103cf on the layouts of 3a778c6 (partition run 17) and b49fd47 (top run r14): the
partition ended in SIGNOFF OPEN with every miss listed, and the top in SIGNOFF FAIL, on a constraint of the new reset
link (recovery -221.7 ps from `hresetn`), two pending rows whose checks now pass and a bump list left from an older
die, which the commit after the run removed and renewed. Every other miss is in `signoff/pending`, and a design with
open items is not signed off. The run ended 34 passed and 1 failed, and built the hand-off views.

What the third run changed and gained:

- Each partition SRAM holds one byte of every element, so its data stays above the pins of its bits. The partition's
  global route went from 1,393 overflowed edges (run 16) to none, its router from 12,302 violations after four
  rounds to 4 after nine, and its sign-off passes DRC, IR, the clocks and every function group
  (`runs/gsu_bank/route.rst`).
- The partition is 130.896 um wide, a multiple of the pin track pitch, so the channel is 9.072 um again.
- After the full run, the partition alone was run twice more in a clone (runs 18 and 19) with the reset budget at
  300 ps, more slew margin, a repair pass under the shift constraints and the router to its own end. Run 19's
  sign-off passed every check but hold, which missed by 4.7 ps at FF on seven scan chain steps. With the hold margin
  at 20 ps, run 20 ended in SIGNOFF PASS (setup +2.3 ps, hold +9.6 ps, no router violation, no short): the
  partition's first. It ran outside a full run, so the top has not been built or signed off on it yet
  (`runs/gsu_bank/route.rst`).
- Clock gate clones take compact groups and the partition balances its own registers. At r14's tree step the
  registers of both levels lie within 90.2 ps on placement parasitics; routed, the skew over both levels is 151.3 ps at
  SS (319.2 ps in r11), and sign-off's port skew fell from 168.6 to 67.1 ps (`runs/gsu/clock.rst`).
- The static drop passes at both levels: 0.558% in the partition, 1.605% at the top, 2.162% in all.
- The reset handshakes' loop flops are gone (`runs/gsu/reset-handshake.rst`). r14 carries the first version, and a
  review of it found an asynchronous reset reaching ordinary logic and the bound above (cases 36 to 40 in
  `doc/design_review.rst`). The RTL at the head of the repository carries the fixed version, which no layout has
  been built from yet, and whose own review left cases 41 (a fault from before a one-cycle `hresetn` can stay in
  FAULT in a narrow phase window) and 42 (an abandoned BOUND write can still reach the core) open.

Still open, besides every row of `signoff/pending`:

- The top's global route is 4,829 gcell edges over, in the spine east of the queue SRAMs and under the west
  partitions' control pins. Moving the queue SRAMs east or laying them down made it worse (`runs/gsu/top-route.rst`).
- The H-tree is routed with the signals, and the routed taps are about 150 ps later than the tree step's estimate,
  with the west arm 15 to 30 ps later than the east.
- The repair after routing runs to its end but cannot close what it is for: the resizer judges its nets by its own
  estimate, which differs from the extracted wires by 20 to 60 ps (`runs/gsu_bank/route.rst`).
- In r14 scan_en was not buffered by the repair after the tree, which ran with scan_en held at 0 (6.42 ns of slew at
  the top's store buffer gates). That repair now also runs under the shift constraints, which fixed the partition's
  scan_en slew in run 19 and has not yet run at the top.

The figures in the table come from the third run unless the source says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 5% OCV | 1.0 ns | partition +2.3 ps (run 20; -25.2 ps in run 17); top -413.7 ps (1,482 endpoints, the bound compare); flat -413.7 ps in the spine, -199.4 ps into a partition's store data register | partition sign-off runs 20 and 17, top sign-off r14, flat timing on r14 with run 17 |
| Hold at every corner | 0 ps | partition +9.6 ps (run 20; -6.5 ps at FF in run 17); top -57.3 ps at SS in functional mode, -85.4 ps at SS in shift mode; flat -66.5 and -94.6 ps at the store buffer and broadcast inputs | same |
| Load latency, queue empty, no conflict | at most 18 cycles | 16 cycles | bench `workload`, top sign-off r14 |
| Throughput with no bank conflict | 1 request per cycle | 1.00 cycles per request | bench `workload` |
| Excess issue cycles over the busiest bank's lines | 0 | 0 | bench `workload` |
| Bench coverage of the RTL | 90% of lines and branches (from RTL freeze) | top 100% of 458 lines and 127 branches; partition 100% and 100% with its own bench | top sign-off r14, partition sign-off run 17 |
| Mutants caught | 85% of all, 70% in control (sign-off limits) | top 29 of 30 (96.7%) and 18 of 20 in control (90%); survivors in `gsu_core_regs` and the partition's select data gate | top sign-off r14 |
| Partition utilization | 52% at the start | 52.2% at the start, 55.1% routed | `scripts/check_targets.sh`, run 17 |
| Spine utilization | 48% at the start | 47.5% at the start, 54.7% routed | `scripts/check_targets.sh`, r14 |
| Outline | about 1.3 times as wide as tall | 275.184 x 210.33 um (1.308), partition 130.896 x 77.76 um | r14 and run 17 |
| Channel between partition columns | at most 10 um | 9.072 um | r14 |
| SLVT share | at most 25% a level | partition 17.4%, top 8.8% of cells | `scripts/check_targets.sh`, run 17 and r14 |
| Hold buffer area | under 10% of cell area a level | partition 5.31% (1,682 cells), top 3.42% (2,118) | same |
| Static IR drop | 3% (0.75% partition, 2.25% top) | partition 0.558%, top 1.605%, sum 2.162% | sign-off of run 17 and r14 |
| H-tree taps, insertion, skew | 15 ps, 600 ps, 100 ps | taps 34.1 ps apart at SS (26.5 at FF), insertion 745.0 ps at SS (467.1 at FF), skew 151.3 ps at SS (100.9 at FF) | flat timing on r14 with run 17 |
| Detailed routing | no violation | partition none (runs 18 to 20; 4 after nine rounds in run 17); top 14,075 after two rounds (r14) | run records |
| Global route overflow | 0 | partition 0 (run 17); top 4,829 (r14) | run records |
| Sign-off | SIGNOFF PASS at every level | partition PASS in run 20 (outside a full run), OPEN in run 17; top FAIL (r14); misses in `signoff/pending` | sign-off runs |

`LINE_ELEMS` is 8: with 4 the partition has 15,563 cells at synthesis against 19,639, further from the planned 26,000.

## Known weaknesses

- The four-state check of the netlists has no result on a layout with the new reset link: on r14 and run 17 it
  reached its 1,800 s limit before the first verdict. On synthesized netlists it passes.
- The top's surviving mutants (`bound_seen_q` stuck at 0 and a term of the snapshot send in `gsu_core_regs`) need
  better tests. Two of the partition's survivors change only power (a clock gate's enable), which no bench result can
  see (`runs/mutants.rst`).
- The partition's own bench is built for 8 elements a line only, so the 4-element slots have no project test.
- Every write enables all eight partition SRAMs. The macro's Liberty charges its write clock on every edge, so no
  power figure shows it, and SRAM power is an estimate.
- In r8 and r9 the top's sign-off process outgrew the machine (past 130 GB in r9) while DRC ran on 58,351 router
  leftovers. In r11 it stayed at 6 GB, and r14's peak was not recorded. Its cause is not known.
- The top is built on timing views of the partition's clock tree, not of the routed partition, so its own hold
  repair does not see the routed partition's clock latency.

## RTL freeze

The RTL is frozen from commit 31ae882. It changed after freeze for the write select and broadcast registers (setup
and flat timing misses), for the partition's byte-sliced SRAMs (run 16's global route overflow), and for the reset
link between the clock domains (the four-state check of the netlists), each with that report as its reason and a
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
