# Campinas-GSU: gather-scatter combining unit

The unit `gsu` performs 16-lane indexed loads and stores of FP64 elements for one vector core of a sparse vector
processor. It sits between the vector sequencer (west) and the register file write port (east) and holds 32 KB in four
bank partitions `gsu_bank`. Each request's lane addresses are sorted by a pipelined odd-even merge network, and an issue
stage sends each bank at most one line per cycle. The design is implemented in the ASAP7 kit at 1.0 GHz (SS, 0.63 V,
100 C) as two levels: the partition, placed four times about a horizontal spine, and the top level with the request
queue, sort, issue, store buffer, result merge and AHB-Lite registers.

![Routed top](runs/gsu/route.png)

The picture shows the routed top of run r15 (`runs/gsu/top-route.rst`), drawn from its GDS with the partition GDS
in it by `scripts/gds_picture.py`, with M4 in red and M6 in orange. The partitions fill the four corners with their
SRAMs along the top and bottom edges, and the spine runs across the middle. The top's M6 wires cover the spine and
the partitions, whose own wiring stays on M1 to M5. The routed partition alone (run 17, M3 to M5) is in
`runs/gsu_bank/route.png`, where each SRAM pair's data runs straight down its pin channel to the pins below it.

## Status

The design is not signed off. The last full run is the sixth, `make signoff` at c24e7cd from an empty build folder
(partition run 24, top run r17). The partition ended in SIGNOFF PASS with every figure of run 23 (setup +4.6 ps,
hold +18.2 ps, clock latency 201.0 ps). The top stopped in its route stage after six rounds of detailed routing
(overflow 465 at global route, 895 router violations), as r16 did, because the detailed router drops the held H-tree
wires and the flow's check then finds those nets unrouted. The run kept no routed top. It printed `28 passed, 2
failed`, a count in which each of the five steps before the run's three branches was counted four times, once in the
run and once more in each branch. Thirteen steps passed, and each branch now counts only its own steps. The top's figures in the table below are therefore still those of the fourth run (r15), and every
miss of r15 stays in `signoff/pending`. A design with open items is not signed off.

What the sixth run and this round of work changed and gained:

- A failed project check counts as listed only when `signoff/pending` names every failing item (see Test command).
  The sign-off fault `unlisted_target` shows the step failing on an SLVT share that no row names.
- Every level's Liberty model is written for each mode: `<level>_<corner>.lib` from the functional SDC and
  `<level>_shift_<corner>.lib` from the shift SDC. Only the shift models have checks at `scan_en`; the integration
  notes (Views) say which models have checks at `scan_in`.
  The hand-off read-back checks them. The top had no final database in this run, so only the partition was handed
  off (`make handoff HANDOFF_LEVELS=gsu_bank`, read-back 18 of 18, and the planted copy failed on a shift model
  without its `scan_en` checks, `runs/gsu_bank/route.rst`). The top's shift models are written by the same steps but
  have not been built.
- The interface, plan and integration notes state the reset, register and clock rules as the design behaves.

Still open, besides every row of `signoff/pending`:

- The held H-tree wires must survive the detailed route. Until then a full run cannot route the top (r16 and r17).
- No repair follows routing at the top, whose slew and capacitance misses and part of its setup come from wires that
  routing lengthened. A trial of the partition's repair stage on r15's routed top (eco-r15) sent the detailed router
  over the whole top (260,134 violations after its first round) and was stopped. The partition's repair after routing exists but its resizer judges nets by its own estimate
  (`runs/gsu_bank/route.rst`).
- The top's port registers lie outside their one-sided windows at the tree step (2,817 of 3,372 input and 1,051 of
  1,051 output port registers in r17).
- The global route overflow (465 edges in r17, 355 in r16) lies mostly on M6 and M7. In r16 most of it was along the
  south-west partition's spine edge below the queue SRAMs.

The top's figures in the table come from the fourth run (r15, with partition run 21) unless the source says otherwise, because neither the fifth nor the sixth run's top has a sign-off.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 5% OCV | 1.0 ns | partition +4.6 ps; top -582.1 ps (1,705 endpoints, the bound compare); flat -607.5 ps into a partition's store data register, -582.1 ps in the spine | partition sign-off run 24, top sign-off r15, flat timing on r15 with run 21 |
| Hold at every corner | 0 ps | partition +18.2 ps; top -98.1 ps at SS (store buffer), output hold -19.3 ps at FF; flat -98.1 ps in the spine | same |
| Load latency, queue empty, no conflict | at most 18 cycles | 16 cycles | bench `workload`, top sign-off r15 |
| Throughput with no bank conflict | 1 request per cycle | 1.00 cycles per request | bench `workload` |
| Excess issue cycles over the busiest bank's lines | 0 | 0 | bench `workload` |
| Bench coverage of the RTL | 90% of lines and branches (from RTL freeze) | top 100% of lines and branches; partition 100% and 100% with its own bench | top sign-off r15, partition sign-off run 24 |
| Mutants caught | 85% of all, 70% in control (sign-off limits) | top 29 of 30 (96.7%) and 18 of 20 in control (90%); survivors read in `runs/mutants.rst` | top sign-off r15 |
| Partition utilization | 52% at the start | 52.2% at the start, 55.8% routed | `scripts/check_targets.sh` and sign-off, run 24 |
| Spine utilization | 48% at the start | 47.7% at the start, 55.0% routed | `scripts/check_targets.sh`, r15 |
| Outline | about 1.3 times as wide as tall | 275.184 x 210.33 um (1.308), partition 130.896 x 77.76 um | r15 and run 24 |
| Channel between partition columns | at most 10 um | 9.072 um | r15 |
| SLVT share | at most 25% a level | partition 17.1%, top 12.0% of cells | `scripts/check_targets.sh`, run 24 and r15 |
| Hold buffer area | under 10% of cell area a level | partition 6.72% (2,164 cells), top 3.37% (2,104) | same |
| Static IR drop | 3% (0.75% partition, 2.25% top) | partition 0.558%, top 9.574% with the partitions' power counted, sum 10.132%; top 1.65% on VDD with the pieced abstract (probe on r15, VSS not run) | sign-off of run 24 and r15; probe ir-pieces |
| H-tree taps, insertion, skew | 15 ps, 600 ps, 100 ps | taps 108.8 ps apart at SS (85.7 at FF), insertion 779.1 ps at SS (486.2 at FF), skew 225.7 ps at SS (158.7 at FF) | flat timing on r15 with run 21 |
| Detailed routing | no violation | partition none (run 24); top 404 after six rounds (r15) | run records |
| Global route overflow | 0 | partition 0 (run 24); top 391 (r15) | run records |
| Sign-off | SIGNOFF PASS at every level | partition PASS (runs 21, 23 and 24); top FAIL (r15), not reached in r16 or r17; misses in `signoff/pending` | sign-off runs |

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
(`targets:ir/sum`, or `flat_timing:*/SS/insertion` with `*` for any part). Any other failure, such as a target or a
flat timing class that no row names, fails the run. The sign-off fault `unlisted_target` runs the target check this
way on a copy of the partition with every cell swapped to SLVT, and the step must fail. The top is built on timing views written from the
partition's clock tree while the partition routes (8 threads beside the top's 7), and it is signed off on the views of
the routed partition. Each flow stage and each sign-off run keeps a stamp in `build/stamps` with a hash of its input
files, the tools, its level's thread count and the stage before it. A stage whose stamp is current is not run again,
so a run that was stopped goes on from the last finished stage, from any checkout of the same files, and a changed
file reruns its stage and all that follow. The project's own checks always run. They start once the partition's
sign-off has ended and the top's sign-off has extracted its parasitics, and run beside the rest of the top's
sign-off, except the targets check, which reads both levels' static drop from their sign-off reports and runs after
the top's sign-off. The fourth full run took 4 h 2 min on this machine, and the sixth 3 h 2 min to the top's route stop. The checks are also targets of their own:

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
