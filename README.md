# Campinas-GSU: gather-scatter combining unit

The unit `gsu` performs 16-lane indexed loads and stores of FP64 elements for one vector core of a sparse vector
processor. It sits between the vector sequencer (west) and the register file write port (east) and holds 32 KB in four
bank partitions `gsu_bank`. Each request's lane addresses are sorted by a pipelined odd-even merge network, and an issue
stage sends each bank at most one line per cycle. The design is implemented in the ASAP7 kit at 1.0 GHz (SS, 0.63 V,
100 C) as two levels: the partition, placed four times about a horizontal spine, and the top level with the request
queue, sort, issue, store buffer, result merge and AHB-Lite registers.

![Placed top level](runs/gsu/top-place.png)

The picture shows the placed top level (run r3 of `runs/gsu/top-place.rst`): the four partitions in light grey, the
queue SRAMs in dark grey at the west end of the spine, and the spine's units in colour.

## Status

The trial netlist is complete. Both levels are synthesized at full size and placed on their floorplans at 1.0 ns, and
the RTL passes every run of its testbench. No clock tree, routing or sign-off run has been made yet, so nothing is
signed off, and the figures below are from placement with ideal clocks. Global routing of the top still overflows on
the horizontal layers, and the top's own scan chains are not yet stitched (`runs/gsu/top-place.rst`). The SRAM timing rests on the kit's
typical-only view, so SRAM paths are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 5% OCV | 1.0 ns | partition WNS +56.3 ps, top WNS +4.8 ps, TNS 0 at both (placed, ideal clocks) | partition run 7, top run r3 |
| Load latency, queue empty, no conflict | at most 18 cycles | 14 cycles | bench `workload`, commit 1729587 |
| Throughput with no bank conflict | 1 request per cycle | 1.00 cycles per request | bench `workload` |
| Excess issue cycles over the busiest bank's lines | 0 | 0 | bench `workload` |
| Bench coverage of the RTL | 90% of lines and branches (from RTL freeze) | 99.3% of lines, 97.1% of branches | `signoff run --only coverage`, commit f7a2ab1 |
| Mutants caught | 26 of 30, and 14 of 20 in control | 28 of 30, 19 of 20 | `runs/mutants.rst` |
| Partition utilization | 52% at the start | 50.2% placed | partition run 7 |
| Spine utilization | 48% at the start | 45.8% placed (spine and channels) | top run r3 |
| Outline | about 1.3 times as wide as tall | 265.7 x 214.4 um (1.24) | top floorplan |
| Channel between partition columns | at most 10 um | 9.07 um | top floorplan |
| SLVT share | at most 25% a level | partition 16.0%, top 14.6% (placed) | partition run 7, top run r3 |
| Cells | about 26,000 a partition, 18,000 top | 20,571 a partition, 36,331 top, 118,615 in all (placed, without taps) | partition run 7, top run r3 |
| Static IR drop | 3% (1% partition, 2% top) | not run | |
| H-tree taps, insertion, skew | 15 ps, 600 ps, 100 ps | not built | |
| Hold buffers | under 10% of cell area a level | not run (no clock tree) | |
| Sign-off | SIGNOFF PASS at every level | not run; early checks pass at both levels | CI |

`LINE_ELEMS` is 8: with 4 the partition has 15,563 cells at synthesis against 19,639, further from the planned 26,000.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and `rtl/macros/` with the SRAM models |
| `tb/` | the self-checking top-level testbench |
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
mutants at the top, the partition flow through global placement with its floorplan and scan check, top synthesis, and
`signoff run --early` on the placed partition and the synthesized top. It ends with a line `N passed, N failed`.

Other targets: `make model` (Murphi models, outside CI), `make bank-place`, `make top-place`, `make bank-views` and
`make pictures`.
