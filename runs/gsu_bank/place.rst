gsu_bank through global placement
=================================

The partition was taken through synthesis, floorplan, global placement, placement repair and the
post-placement timing repair of ORFS (``make bank-place``) at the 1.0 ns clock, with the slow and
fast corners loaded. Timing below is read at SS in functional mode with ideal clocks, from the
functional SDC itself. Six runs decided the present settings.

.. image:: place.png

The picture is of run 7, drawn by ``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py``. SRAMs are dark
grey, flops blue, other cells light grey and pins orange. The pin channels between the SRAM pairs hold no rows. The
store-data flops sit on the pins along the south edge, and the response flops form a second band between the write
select below and the read scatter above.

Runs
----

In the first run the flow read the functional SDC, which holds ``scan_en`` low by case
analysis. The resizer takes a held net as constant, so the enable of all 2,204 scan flops and 16
clock gates was left as one unbuffered net::

   rsp_data[381]$_DFF_P_/SE              320.00 11252.35 -10932.35 (VIOLATED)

The scan swap now frees ``scan_en`` for the rest of the flow, and the chains are stitched after
global placement. The second run was clean electrically, but every one of the 200 worst endpoints
was a ``rsp_data`` register reached from ``rst_n``, at -0.6 ps after repair. The reset is folded
into the lane read selects, so it passes the select decode, a fan-out of 64 and the 8-way AND-OR
of the scatter, about 340 ps at SS. The reset port now has its own budget of 400 ps (the top
drives it from a register of its own, which needs about 270 ps), and the scan flops are no
longer barred from resizing. In the sixth run that path reads::

   400.00  400.00 ^ input external delay
   ...
   846.07   data arrival time
    90.55   slack (MET)

The third run kept the channels free with soft blockages, and seven buffers of the SRAM read
enable, the write-mask tie and their like were legalized into channel rows. Hard blockages then
stopped detailed placement twice: the read-enable buffers are dropped at their pins near the top
of the macros, 32 um above the nearest row (DPL-0036), and once they could move that far the
endcaps left in the blocked channel rows failed the row check (DPL-0033). The row halo beside the
SRAMs is now half a channel wide, so the channels have no rows at all, and legalization may move a
cell 40 um vertically.

===== ================================================= ========= ======== ============ ======== ===========
Run   Change                                            WNS (ps)  TNS (ps) Slew misses  Cells    Utilization
===== ================================================= ========= ======== ============ ======== ===========
1     first placement                                   -0.59     -1.47    2,222        19,746   50.4%
2     ``scan_en`` free in the flow, chains stitched     -0.63     -1.43    0            19,874   50.6%
3     ``rst_n`` budget 400 ps, SDFH sizing allowed      +52.6     0        0            19,658   50.3%
4, 5  hard channel blockages                            failed in detailed placement
6     no rows in the channels, wider legalization       +62.1     0        0            19,672   50.0%
7     store-data gates by bit group, clock driver       +56.3     0        0            20,571   50.2%
===== ================================================= ========= ======== ============ ======== ===========

Run 7 followed an RTL change. Each of the 16 store-data clock gates now takes four bit positions of all lanes, so its
64 flops sit on one stretch of the bit-ordered edge, where the grouping by lane had spread every gated net across the
whole width. Its cell count is read from the database (every standard cell but taps and endcaps), and hold at FF with
ideal clocks is +19.1 ps.

Cells exclude taps and macros, and utilization counts cells, taps and macros over the core. The
worst path of run 6 is the last flop of scan chain 0 to ``scan_out[0]``, timed here with the
response budget. A trial global route of run 6 on M2 to M5 ended with no overflow, using 48% of
the derated resources (M2 52%, M3 49%, M4 50%, M5 39%).

Not yet checked
---------------

No clock tree was built, so every figure above is for ideal clocks, and hold was only read at FF
with ideal clocks. Detailed routing, extraction and the static IR drop were not run. The SRAM
timing rests on the kit's typical-only view, so its paths are estimates. Run 6's early sign-off failed on the
clock's missing driving cell. The SDCs now drive ``clk`` except when the top's views are written, and the sign-off
configuration gives every port an entry, so the early run on run 7 passes lock, placement, exceptions, constrained
and sdc in both modes. The floorplan check follows chains through the scan port buffers and passes on run 7 (eight
chains, at most 276 flops). With one SRAM of run 7 turned R180 (``tests/faults/rotate_sram.tcl``), it fails
``macro_orientation``, ``macro_edge`` and ``keep_outs`` and exits 1.
