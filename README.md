# Campinas-GSU: gather-scatter combining unit

The unit `gsu` performs 16-lane indexed loads and stores of FP64 elements for one vector core of a sparse vector
processor. It sits between the vector sequencer (west) and the register file write port (east) and holds 32 KB in four
bank partitions `gsu_bank`. Each request's lane addresses are sorted by a pipelined odd-even merge network, and an issue
stage sends each bank at most one line per cycle. The design is implemented in the ASAP7 kit at 1.0 GHz (SS, 0.63 V,
100 C) as two levels: the partition, placed four times about a horizontal spine, and the top level with the request
queue, sort, issue, store buffer, result merge and AHB-Lite registers.

![Routed top](runs/gsu/route.png)

The picture shows the routed top of run r6 (`runs/gsu/top-route.rst`), drawn from its GDS with the partition GDS in
it by `scripts/gds_picture.py`, with M4 in red and M6 in orange. The four partitions sit in the corners, the spine runs
across the middle, and the M6 buses fill the spine and spread far over the west partitions, where the store data,
the store broadcast and the west responses cross side by side. The routed partition alone is in
`runs/gsu_bank/route.png`.

## Status

The first full pass has reached a whole `signoff run` at both levels, at full size. Nothing is signed off, and every
miss is listed in `signoff/pending` with its figure.

The partition (run 9, `runs/gsu_bank/route.rst`) routes without overflow and ends detailed routing with 116
violations. Its sign-off ends in FAIL on routing, drc, lvs, slack and electrical: setup misses by 89 ps at SS on the
reset fanout and hold by 6 ps at FF, because no repair runs after the clock tree. Repair at global route was tried in
run 10 and stopped in the incremental route that follows it.

The top (run r6, `runs/gsu/top-route.rst`) overflows at global route (88,873) in the west half of the spine, and its
detailed routing was stopped after two rounds at 126,341 violations. It was streamed with the partition's GDS and
taken through sign-off, which ends in FAIL, with 14,150 DRC markers on the windows drawn and 905 LVS shorts. After
routing, the store buffer's clocks detour round the congestion, so setup misses by 264 ps at SS, insertion reaches 794
ps and the H-tree taps spread over 30 ps. The static drop reads 15.7% on VDD and 22.0% on VSS at 404 mW, against a
share of 2%. Scan shift passes through all 64 chains of the final netlists, and the four-state check of the netlists
fails because `req_ready` stays unknown after reset. `make handoff` builds the views of both levels from these
databases. The SRAM timing rests on the kit's typical-only view, so SRAM paths are estimates.

Two faults of the flow explained most of the top's congestion and drop. The global router counts only a third of the
M6 tracks over a block whose abstract obstructs M5, so the top's flow reads a copy of the partition abstract with M5
obstructed along the pin edge only and blocks the rest of M5 itself. The grid's partition halo cut the spine's M5
straps off the VSS rail of its edge rows. With those fixed and denser M8 and M9 straps, a global route of r6's tree
overflows by 21,786 and the drop traced on r6's layout reads 1.28% on VDD and 2.01% on VSS.

One `make signoff` run from a clean checkout was started at c8306c4 and carried on at b5afd2f from its stamps (runs r7
and 11). Its top reached detailed routing with 13,953 overflowed edges at global route and 42,997 violations after
two rounds, with -3.28 ps of setup after the tree. Its partition was stopped in detailed routing (2,723 violations
after eleven rounds), so neither level of that run has reached GDS or sign-off, and the figures in the table are those
of runs 9 and r6.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 5% OCV | 1.0 ns | partition -88.7 ps (TNS -3.97 ns, 114 endpoints); top -263.8 ps (TNS -49.9 ns, 869 endpoints), the same in flat timing | partition sign-off run 9, top sign-off run r6, `make flat-timing` on r6 |
| Hold at every corner | 0 ps | partition -5.9 ps at FF (20 endpoints); top -122.8 ps (shift, SS), -117.4 ps flat in functional mode | same |
| Load latency, queue empty, no conflict | at most 18 cycles | 14 cycles | bench `workload`, partition sign-off run 9 |
| Throughput with no bank conflict | 1 request per cycle | 1.00 cycles per request | bench `workload` |
| Excess issue cycles over the busiest bank's lines | 0 | 0 | bench `workload` |
| Bench coverage of the RTL | 90% of lines and branches (from RTL freeze) | 99.3% of lines, 97.1% of branches (the partition's RTL alone: 100% and 100%) | `signoff run --only coverage` at the top in CI, commit 5e4bd3b; partition sign-off run 9 |
| Mutants caught | 26 of 30, and 14 of 20 in control | top 28 of 30 and 19 of 20, 93.3% and 95.0% in CI at commit 5e4bd3b; partition 28 of 30 and 20 of 20 with its own bench (`runs/mutants.rst`) | mutant runs |
| Partition utilization | 52% at the start | 49.4% at the start, 53.0% routed | `make check-targets`, run 9 |
| Spine utilization | 48% at the start | 48.2% at the start, 57.1% routed | `scripts/check_targets.sh` on run r6 |
| Outline | about 1.3 times as wide as tall | 265.68 x 214.38 um (1.24), partition 126.144 x 81.0 um | floorplans |
| Channel between partition columns | at most 10 um | 9.07 um | top floorplan |
| SLVT share | at most 25% a level | partition 13.8%, top 13.7% of cells | `scripts/check_targets.sh` on runs 9 and r6 |
| Hold buffer area | under 10% of cell area a level | partition 7.27% (3,043 buffers), top 7.81% (6,428) | `scripts/check_targets.sh` on runs 9 and r6 |
| Static IR drop | 3% (1% partition, 2% top) | partition 0.48%; top 15.7% (VDD) and 22.0% (VSS) at 404 mW | sign-off runs 9 and r6 |
| H-tree taps, insertion, skew | 15 ps, 600 ps, 100 ps | taps 30.0 ps apart at SS (25.0 at FF), insertion 793.8 ps at SS (463.5 at FF), skew 284.0 ps at SS | `make flat-timing` on run r6 |
| Detailed routing | no violation | partition 116 after ten rounds (run 9); top 126,341 after two rounds (r6), 42,997 after two rounds (r7) | run records |
| Global route overflow | 0 | partition 0 (run 9), 252 (run 11); top 88,873 (r6), 13,953 (r7) | run records |
| Sign-off | SIGNOFF PASS at every level | partition FAIL (run 9), top FAIL (run r6), misses in `signoff/pending` | sign-off runs |

`LINE_ELEMS` is 8: with 4 the partition has 15,563 cells at synthesis against 19,639, further from the planned 26,000.

## Known weaknesses

- The two reset handshakes between `clk` and `hclk` keep their 16 loop flops without reset. The RTL settles them in
  simulation through the optimism of `if` on an unknown, the gates do not, so the four-state check of the netlists
  fails (`signoff/pending`, key `xcheck_netlist`). Any binary power-up state settles.
- Two of the partition's surviving mutants change only power (a clock gate's test enable inverted), which no bench
  result can see (`runs/mutants.rst`).
- The hand-off SDC of both levels sources the sign-off command's `sdc.tcl` for its clock arrival procedures.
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
partition's clock tree while the partition routes (8 threads beside the top's 6), and it is signed off on the views of
the routed partition. Each flow stage and each sign-off run keeps a stamp in `build/stamps` with a hash of its input
files, the tools, its level's thread count and the stage before it. A stage whose stamp is current is not run again,
so a run that was stopped goes on from the last finished stage, from any checkout of the same files, and a changed
file reruns its stage and all that follow. The project's own checks always run, and are also targets of their own:

| Target | Check |
|---|---|
| `make flat-timing` | both levels flat in OpenSTA with every level's final netlist and extracted parasitics, SS and FF, both modes: setup and hold by path class, H-tree tap spread, insertion and skew across the hierarchy |
| `make scan-shift` | a shift through every scan chain of both levels on the final netlists (Icarus) |
| `make xcheck`, `make xcheck-netlist` | a four-state simulation in which no control output is unknown after reset, on the RTL or the final netlists |
| `make check-targets` | utilization against 52% and 48%, channel width, SLVT share, hold buffer area and static drop at each level |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels in `build/handoff` |

Other targets: `make model` (Murphi models, outside CI), `make bank-place`, `make top-place`, `make bank-views`, the
stage targets of `flow/gsu_bank/bank.mk` and `flow/gsu/top.mk`, and `make pictures`.
