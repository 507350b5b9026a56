gsu through global placement
============================

The top level was taken through synthesis, floorplan, global placement and the post-placement
timing repair of ORFS (``make top-synth top-floorplan top-place``) at the 1.0 ns clock, with the
four partitions as hard blocks and the five queue SRAMs as macros. The partition views were
written by ``make bank-views`` from the placed partition (``3_6_place_repair_timing.odb``). Clocks
are ideal and wires are estimated from placement, and every path into or out of a partition rests
on its timing model, so all figures here are estimates.

.. image:: top-place.png

The picture is of run r3 below, drawn by ``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py``.
Partitions are light grey and the queue SRAMs dark grey. The store buffer is green, the request
input blue, the queue logic brown, the key purple, the sort red, the rank pink, the issue stage
black, the result cyan, the AHB and core registers olive, and top-level glue and repair buffers
grey. Pins are orange.

Synthesis
---------

The top has 31,663 cells and 4,364 um2 without the partitions and SRAMs, against the estimate of
18,000 cells and 3,600 um2. The store buffer's four 1,024-bit entries make most of the 6,870 flops.

==================== ======== ========
Cell type            Cells    um2
==================== ======== ========
flops                6,870    2,000.8
AND-OR gates         7,832    902.1
simple gates         8,920    828.8
buffers, inverters   6,180    338.1
XOR, adders          1,794    275.7
clock gates          65       18.0
queue SRAMs          5        1,170.4
==================== ======== ========

SLVT cells were 22.3% after synthesis and 14.5% after placement, against the limit of 25%.

Partition views
---------------

The first views put the partition's unbuffered clock net into its model as 1,469 ps of
``max_clock_tree_path``. With ideal clocks OpenSTA takes that insertion off every clock-to-output
arc, so the returns started before the clock edge and showed two nanoseconds of false slack::

   -1231.2 -1231.2 ^ u_bank2/rsp_data[173] (gsu_bank)
   ...
            2031.5   slack (MET)

``write_views.tcl`` had estimated parasitics before the SDC defined the clock, so the clock net
was taken as signal wire. It now reads the SDC first and takes the clock wires as ideal until the
partition has a tree. The same arc then gives 120 ps, and the clock tree path is 0 to 108 ps.

Spine height
------------

The planned spine of 142 rows (38.34 um) held the synthesized top at 55.5% before placement,
and global routing overflowed on every horizontal layer. The spine now has 178 rows (48.06 um),
which puts the top with scan flops (6,868 of them at 0.073 um2 more each) at 48% of the spine.
The die grows from 265.68 x 204.66 um to 265.68 x 214.38 um, which is 1.24 times as wide as it is
tall. The two spines were compared on one earlier netlist of the same size, with the corrected
views. The final netlist fills the taller spine to 46.1% once placed, 47.3% with the channel
cells.

=============================================== ============== ==============
Figure                                          142 rows       178 rows
=============================================== ============== ==============
spine utilization before placement              55.5%          44.3%
spine utilization placed                        54.4%          44.7%
the same with the channel cells                 59.7%          47.7%
placer's overflowed routing tiles               14.3%          11.5%
global route overflow                           325,297        197,328
global route usage of M2, M4, M6                93, 100, 107%  85, 90, 90%
SS setup before post-placement repair           met            -172.8 ps
SS worst slack after repair                     +42.6 ps       +2.9 ps
hold buffers from the repair                    255            328
placed cells, taps aside                        37,082         36,883
=============================================== ============== ==============

Global routing was read from the placed database with five extra rounds and the clock net left
out. The horizontal layers carry the store broadcast eastward and the returns toward the result
register, and they stay near 90% used even with the taller spine, while M7 is under 40%. Most of
the overflow lies over the west partitions, where M6 is the only horizontal layer. On the final
netlist::

   M2              400427        333739           83.35%            14 /  0 / 46885
   M4              387005        352280           91.03%            12 /  1 / 53565
   M6              617055        543387           88.06%            23 /  1 / 112497
   M7              940922        359188           38.17%             2 /  8 / 5102
   Total          3253861       2181075           67.03%            55 / 22 / 220264

Timing
------

On the final netlist SS setup is met with ideal clocks, WNS and TNS 0, and no setup repair was
needed. Hold at FF is met after 299 hold buffers. The margins are small on these paths:

============================================================ ========
Path                                                         Slack
============================================================ ========
``st_valid`` (400 ps outside) to ``u_rank.hold``             +32.7 ps
``u_reset_sync.sync_rst_n`` to ``u_regs.u_core`` registers   +42.7 ps
``res_data`` outputs (450 ps outside)                        +60.4 ps
``u_regs.u_core.bound`` to ``u_req_in.fault_index``          +63.9 ps
``st_valid`` to the store buffer clock gate enables          +76.9 ps
============================================================ ========

The first of these starts at the west pins and crosses half the spine, because the store test
uses the buffer's count after the same edge. On the earlier netlist the sort was the worst, two
compare-exchange levels from one register level to the next with a fan-out of 48 on each
exchange select::

    701.7 ^ _31360_/Y (OAI21x1_ASAP7_75t_SL)
    782.4 ^ place12829/Y (BUFx3_ASAP7_75t_SL)          fanout 48
    930.9 ^ u_sort.g_level[6].before_key[43]$_DFF_P_/D
      2.9   slack (MET)

The partition paths have room: the partition reset register to ``rst_n`` +242 ps, and the returns
to ``u_result.res_data`` +641 ps. The crossing bound of 1,000 ps holds with +423 ps.

Run times on eight threads were 355 s for synthesis, 305 s for the floorplan and 1,534 s for
placement with its checks.

Checks
------

The placement checks pass in both modes. With a copy of ``func.sdc`` that names a port that
does not exist, the check stops the flow::

   Placement checks failed in func:
     .../func.sdc: [WARNING STA-0366] port 'req_color' not found.
   make: *** [/opt/orfs/flow/Makefile:839: run] Error 1

``signoff run --early`` on the placed database gives SIGNOFF PARTIAL, with lock, placement (taps),
exceptions, constrained and sdc passing in both modes. ``rst_n`` is noted as timed by its
``set_max_delay`` alone.

Run r3: final RTL and scan flops
--------------------------------

Run r3 was synthesized from commit 1729587 (31,672 cells) and swaps every top flop but the 18 synchronizer flops to an
SDFH scan flop after the floorplan (6,852 flops). With the 178-row spine it placed at SS with ideal clocks at WNS
+4.8 ps and TNS 0, with 15 hold buffers, and 36,331 standard cells without taps (5,345 um2 with them). The
post-placement checks then stopped the flow, correctly, because the scan inputs of the new scan flops are not yet
stitched, so 6,852 SI pins are unconstrained in both modes::

   Endpoints unconstrained in every mode:
   bank_rst_n$_DFF_P_/SI
   u_issue.cmd_lanes[0]$_DFF_P_/SI

The top's own chains (30 in ``clk`` on scan ports 32 to 61, two in ``hclk`` on 62 and 63) are the next step. Global
routing was not rerun on r3.

Not done
--------

The top's chains are not stitched (run r3). The congestion above is
unresolved, and nothing was routed, so neither the partition pins' access nor the bus routing was
checked in detail. The clock tree step of ORFS reads ``3_place.odb``, which lacks the repair held
in ``3_6_place_repair_timing.odb``.
