# Campinas-GSU: gather-scatter combining unit

The unit `gsu` performs 16-lane indexed loads and stores of FP64 elements for one vector core of a sparse vector
processor. It sits between the vector sequencer (west) and the register file write port (east), holds 32 KB in four
bank partitions `gsu_bank`, sorts each request's lane addresses with a pipelined odd-even merge network, and issues at
most one line per bank per cycle. It is implemented in the ASAP7 kit at 1.0 GHz (SS, 0.63 V, 100 C) as two levels:
the partition, placed four times about a horizontal spine, and the top level with the request queue, sort, issue,
store buffer, result merge and AHB-Lite registers.

The specification is in `doc/plan.rst` and `doc/interface.rst`, and the design review in `doc/design_review.rst`.

## Status

Trial netlist in progress: specification, reference model and RTL are being written. Nothing is signed off.

## Required tools

`signoff` (the project's sign-off command), OpenROAD-flow-scripts with the asap7 platform in `$FLOW_HOME`, Yosys,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3. `make model` also needs rumur (Debian package
`rumur`).

## Test command

    make test

`.ci/run` calls it. It runs the reference model's self-test, `signoff run --only lock,design,bench` at both levels,
the partition flow through global placement with its floorplan check, and `signoff run --early` on both levels.
