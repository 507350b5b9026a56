gsu: merge order, clock tree and global route
=============================================

These runs took the top from its placed database towards routing, with the partitions as hard blocks. They follow
the placement runs of ``top-place.rst``. Timing is at SS in functional mode unless a line says otherwise, and every
path into or out of a partition rests on its timing view, so the figures are estimates.

Response merge
--------------

A global route of the placed top of run r3 (``flow/lib/route_trial.tcl``, three congestion rounds, clock left as a
signal net) ended with 260,774 overflowed gcell edges, nearly all of them horizontal::

   M2              374499        345207           92.18%            11 /  0 / 71232
   M4              387015        375661           97.07%            12 /  1 / 75363
   M6              617055        528686           85.68%            18 /  1 / 108887
   Total          3227947       2117874           65.61%            47 / 28 / 260774

Counting the nets named in the congestion report gave the cause. Besides the store broadcast (``cmd_wdata``), the
most frequent were ``u_result.rsp_data0`` and ``u_result.rsp_data2``, the responses of the two west partitions. The
result register loaded ``(data_q & keep) | rsp_data0 | rsp_data1 | rsp_data2 | rsp_data3``, which synthesis mapped to
one OR5 a bit next to the register at the east end, so every response ran there on its own. The west pair's pins
sit 130 um away from it, and 2,048 extra wires crossed the west half of the spine.

The RTL now ORs the west pair first, then the east pair, then the held contents (``rtl/gsu_result.sv``). Written
only as an order of operations (run r4), ABC still folded the chain into the same OR5 and the overflow rose to
297,695. With the intermediate buses kept (``keep`` on ``west_data`` and ``merged_data``), OR5 cells fell from 1,083
to 56, each bit's first OR gate is placed between the west pair's pins, and the overflow of run r5 fell to 111,813:

======================= ========== ========== ==========
Figure                  r3         r4         r5
======================= ========== ========== ==========
OR5 cells               1,113      1,083      56
M2 overflow             71,232     92,089     23,047
M4 overflow             75,363     82,604     35,307
M6 overflow             108,887    115,999    51,968
total overflow          260,774    297,695    111,813
SS worst slack placed   +4.8 ps    +32.0 ps   +14.6 ps
======================= ========== ========== ==========

The remaining overflow lies in the west half, in the spine and on M6 over the west partitions. There the store data
enters from the west pins (1,024 wires), the store broadcast leaves the store buffer for all four partitions (1,024),
and the merged west responses run east (1,024), beside the queue SRAMs' read data. This is the bisection that the plan
foresaw, and with M2, M4 and M6 as the only horizontal layers it is close to their capacity. The top now keeps 10% of
M6 and M7 in reserve rather than 25%, since only long straight wires run there over the partitions.

Runs r4 and r5 also have the plain column channel: its rows are removed except at its south end, where the buffers of
the south-edge ports stand. With a placement blockage instead, the endcaps of the channel rows failed detailed
placement's row check (1,080 cells).

Clock tree
----------

The first H-tree runs failed in the script: the tree builder had left two buffers on ``clk`` (the root of the 61 clock
gates, which it treats as macro sinks, and a chain of 20 delay buffers in front of the 1,197 ungated flops), and the
hook lost its shared values because ORFS sources it inside a procedure. The script now removes the builder's top
buffers down to the first level that has branches on both sides, and keeps its values global.

On the placement of run r4, with partition views written from the placed partition, repair after the tree started
from -493.6 ps (TNS -1,658 ns) at the partition command pins. Those views carry no clock insertion, so every partition
flop looked 243 ps earlier than it is. The views are now written from the partition's tree (``4_cts.odb``), which
gives the top the partition's insertion. A trial that built each half of the spine's tree from its own root before
the tree builder ran gave 466 to 609 ps of insertion from ``clk`` and 38 delay buffers, against 390 to 513 ps, and was
dropped.

On run r5 the west column centre lies over a queue SRAM, where there are no rows, and the spine taps overlapped their
column buffers, so the tree failed the placement check after repair. Each tree buffer now takes the free site nearest
its place. Before that stop, repair after the tree had brought setup from -233.2 ps to -57.2 ps. Every one of the 49
failing endpoints is a store buffer clock gate enable: the gates sit near the root of the spine's tree, and the
registers that compute their enables sit at its leaves, about 200 ps later. Hold repair had found 3,765 endpoints and
inserted 7,008 hold buffers, most of them on the partition returns, because the spine's registers are clocked later
than the partitions' (the spine's own tree is deeper than the partitions' 243 ps).

Run r6: clock gate clones
-------------------------

Run r6 is the same RTL and floorplan as r5, with the partition views written from the partition's tree (run 9,
``4_cts.odb``). Its first tree stopped in hold repair::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 7874 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Setup repair had left the same 49 store buffer gate enables failing (-44.3 ps), and hold repair had started from
-105.8 ps at 4,019 endpoints, most of them scan inputs in the store buffer and request registers. Trial trees on the
placed database (tree builder, H-tree and SRAM clocks, no repair, placement parasitics with the clock on M5, SS)
gave the arrivals at the spine's registers:

============================================= ============ ============ ============ ============
Trial                                         gates        gate mean    register     register
                                                           (ps)         mean (ps)    worst (ps)
============================================= ============ ============ ============ ============
flow as in r5                                 65           423          594 to 609   687
``-balance_levels``                           65           423          594 to 609   687
``-no_insertion_delay``                       65           461          560 to 655   696
gates cloned for 32 registers                 190          485          605 to 610   707
gates cloned for 16 registers                 376          518          634          743
gates cloned for 32, ``-no_insertion_delay``  190          451          519 to 577   596
============================================= ============ ============ ============ ============

The partitions' clock pins are at 229 ps and their registers about 255 ps further in, so near 485 ps. The spine's
gates each clock 150 to 313 registers (64 in the store buffer), and the tree builder delays the ungated registers to
match the gates' deep subtrees. With the gates cloned for groups of at most 32 nearby registers and no balancing of the
gates' own insertion, the spine comes closest to the partitions and stays under 600 ps. The flow now does both
(``flow/lib/clone_clock_gates.tcl`` before the tree, ``-no_insertion_delay`` in ``CTS_ARGS``), and hold repair may
add up to 40% of the instances. After repair the tree step ends at::

   tns max -255.44
   wns max -20.26
   worst slack min 1.97

with 6,427 hold buffers, against -54.1 ps, -1,673 ps and 7,161 buffers in r5. The failing endpoints are still store
buffer gate enables. With the repaired database the spine's registers are 546 ps from ``clk`` on average and 624 ps
at worst, so insertion is still over the 600 ps limit and the partitions' registers lead the spine's by about 60 ps
on average.

Run r6: global route
--------------------

The first global route of r6 ran the router's own loop three times: each time the rounds ended congested, the
router took the tree's non-default rule off another batch of clock nets (58 ``GRT-0273`` warnings a batch) and started
its rounds again, and after 50 minutes it was stopped. The rule now comes off every net before the route (385 nets),
and five rip-up rounds are run. That route then ended at::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              379738        255593           67.31%             7 /  1 / 9793
   M4              387583        305730           78.88%             8 /  1 / 22363
   M6              703974        523130           74.31%            15 /  1 / 49383
   Total          3612279       2039766           56.47%            34 / 23 / 88873

and the stage stopped once more at ``estimate_parasitics`` (EST-0005), this time after antenna repair, whose own
incremental route drops a congested route just as the flow's did. The kit has no antenna rules and no diode cell, so
the top skips antenna repair. The overflow (88,873 against 111,813 in r5) is still where r5 had it. Summed by 20 um
square, 78% of the congestion report's overflow lies west of x = 100 um, in the spine and over the west partitions at the height of their middle
rows, where M6 is the only horizontal layer. The nets named most often in the congestion report are the store
broadcast ``cmd_wdata`` (31,233 times), the store data input ``st_data`` (12,771), the merged west responses
``u_result.west_data`` (11,742) and the responses themselves (11,244). These four 1,024-bit buses cross the west half
side by side, which the floorplan's horizontal layers cannot carry, so the next pass has to move them apart: the
store buffer and the result merge to the middle of the spine, or the store data pins to the middle of the west edge
away from the queue SRAMs.

Run r6: detailed route
----------------------

Detailed routing started from that global route with nine threads. Its first round took 53 minutes and ended at::

   [INFO DRT-0199]   Number of violations = 191883.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0  11853    820   7535    258  10734    856   9862   1553  11612   1036   2471
   eolKeepOut           0  12927      0   8238      0  14368      0  22331      0  14962      0   3279

Shorts (58,600) and end-of-line keep-outs (76,100) make up 70% of them, spread over M2 to M6 as the overflow was. The
bound of one round was read wrongly: an end iteration of 1 starts a second round, which had not ended when the pass
stopped, so the top has no routed database, GDS, sign-off run, flat timing or final-netlist checks yet. The
partitions' abstracts and timing views for the top come from the partition's tree (``4_cts.odb``). Written again from
the routed partition, their clock latency will be lower, and the top's hold must then be read again.

The placement after the tree is drawn in ``top-cts.png`` (partitions light grey, queue SRAMs dark grey, store buffer
green, request input blue, sort red, rank pink, result merge cyan, AHB and core registers olive, issue black, key purple). The store
buffer's 3,072 flops fill the west half of the spine around the queue SRAMs, which is where the overflow lies.

Run r6 again: views, rip-up rounds and a lying-SRAM trial
---------------------------------------------------------

The partition's views were written again from its routed database (run 9, ``6_final.odb`` with its SPEF, one corner to
a session). Their clock to output is lower than the tree's views, for example 419.8 ps against 440.5 ps for
``rsp_data[0]`` at SS into 11.5 fF. The top's tree step on the same placement then gave a database identical byte for
byte to run r6's, with the same 6,427 hold buffers and the same -20.26 ps. No path through a partition pin is near a
repair threshold: the partitions' registers are clocked about 60 ps before the spine's, the responses have over
300 ps of hold slack, and the failing setup paths are the store buffer gate enables inside the spine.

A global route of that database with 25 rip-up rounds in place of 5 (variant ``gr25``) was stopped after 10 rounds
and 36 minutes. The sum of the congestion report's overflow fell from 37,302 after 5 rounds to 29,137 after 10, so the
router is still spreading the buses further from the spine, but at that rate the route would not be clean within the
pass.

A floorplan trial (variant ``fp2``) laid the five queue SRAMs down along the spine in two rows, three turned R270 with
their pins up and two turned R90 with their pins down, backs together at mid-height, and split the request pins into
one band above and one below them. The SRAMs then block M1 to M4 over 16.7 um of the spine's height instead of 28 um.
Detailed placement failed twice with 1,892 edge spacing and 302 padding violations left by legalization, and the
detailed improver stopped on them (``bad optional access`` in ``improve_placement``). The cause was not found, so the
trial has no global route figure, and the plan's upright pairs stay.

Run r6: detailed route to the end of its bound, and GDS
-------------------------------------------------------

Detailed routing ran again from run r6's global route (``make top-detail-route``, eight threads) with the end
iteration of 1, which is rounds 0 and 1. Round 0 gave the same 191,883 violations as before, and round 1 ended at::

   [INFO DRT-0199]   Number of violations = 126341.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   8090    668   5705    177   7421    241   3343    329  14913    564   2443
   eolKeepOut           0   8406      0   6959      0  13466      0   7936      0   9100      0   2847

The step took 2 h 16 min (peak 25.4 GB). Shorts (43,900) and end-of-line keep-outs (48,700) are still most of the
violations, and M6 shorts grew from 11,600 to 14,900 while every lower layer fell, which is the bisection over the
west partitions that global route already showed. The router was stopped at its bound, not at convergence: a third
of the violations went in one round, and no round can clear an overflow that the global route left.

Fill, the final report and the GDS merge with the partition's GDS (run 9) followed. The flow's final report, with its
own extraction at SS, reads::

   tns max -41567.38
   wns max -263.80
   Design area 48095 um^2 88% utilization.

and a hold miss of -97.2 ps from ``st_data[406]`` into the store buffer. Both come from the clock tree after routing:
the store buffer's lane clocks reach their flops at 746 ps, against 224 ps at the partition clock pins, because their
nets detour round the congestion (a lane clock buffer drives 51 fF with a 176 ps slew). After the clock tree the same
registers were at about 546 ps.

The final netlist would not compile in Icarus or Verilator, since the H-tree script had given three pairs of buffers
and nets the same name (``htree_column_west`` and so on), which Verilog does not allow. The script now names the nets
``*_clk``, and the six nets of run r6's final database were renamed to those names in a session of their own, which
wrote the database, DEF, netlist and SPEF again. The layout and GDS are unchanged by it.

Run r6: sign-off and the project's checks
-----------------------------------------

``signoff run signoff/gsu.toml --record`` ran on the final database with the partition's views and GDS of run 9, and
a second run with ``--only timing,placement,macros,grid,power,ir`` gave the extracted parasitics that flat timing
reads. The whole run ends in FAIL. It passes lock, design, bench, coverage, gatesim (22 items on the final netlist),
size, equiv, rtl, placement, grid, macros, power, parasitics and corners. Its misses::

   FAIL  slack        setup/func/SS: -0.2638 ns, u_regs.u_core.bound[16]$_DFF_P_/QN to u_req_in.fault_index[15]$_DFF_P_/D; 869 of 18650 endpoints miss, by 49.87 ns in all
                      hold/shift/SS: -0.12277 ns, scan_in[40] to u_store_buf.g_entry[0].g_lane[6].word_q[20]$_DFF_P_/SI; 162 of 25731 endpoints miss
                      hold/func/FF: -0.079617 ns, u_store_buf.g_entry[2].g_lane[6].word_q[25]$_DFF_P_/QN to u_store_buf.g_entry[0].g_lane[6].word_q[9]$_DFF_P_/SI; 880 of 18625 endpoints miss
   FAIL  electrical   slew/func/SS: 3238 pins over; worst u_req_in.u_gate.u_icg/SE 1.18 ns (at most 0.32)
                      capacitance/func/SS: 16 pins over; worst _45981_/Y 107.1 fF (at most 92.16)
   FAIL  ir           drop/VDD: 15.709 % (at most 2), 110 mV at u_bank2 (64.992, 42.66)
                      drop/VSS: 21.984 % (at most 2), 154 mV at hold19056 (2.403, 83.7)
   FAIL  lvs          shorts: 905 shorts: VDD to VSS to _00005_ to _00007_, req_index[218] to st_data[227], ...
   FAIL  routing      4 of 44 items passed (the router's leftover shorts, cut spacing and end-of-line violations)
   FAIL  structure    unread_input: 21 unread inputs not listed under [[allow]]
   FAIL  crossings    unlisted/func: 147 crossings with no [[crossing]] entry

The run ended at::

   SIGNOFF FAIL gsu (not signed off): 20 passed; failed: structure, crossings, routing, ir, drc, lvs, slack, clocks, electrical, levels, faults; not applicable: frozen, antenna, record

DRC drew 119 of the die's 594 windows and found 14,150 markers in 19 rules that stock blocks keep clean, led by
M4.S.2 (3,536), M5.S.2 (1,945), M4.AUX.3 (1,896) and M4.S.1 (1,488). Of the markers on the windows drawn, 65% lie
west of x = 80 um, round the queue SRAMs, where the router gave up. Clocks failed on port skew (139.8 ps at SS against 50 ps, 1,466 of 4,424 port registers) and
on a 162.9 ps clock slew at TT, both at the store buffer's lane clocks. Levels fails because the partition has not
passed a whole run, and the fault that delays a partition return cannot be judged while flat timing fails without it.
The run took 65 minutes at six cores, most of it in DRC.

Structure and crossings were gaps in the configuration, not in the design. The AHB inputs that no register reads
(``haddr[1:0]``, ``htrans[0]``, ``hwdata[30:17]``) and the base's top four bits are now listed, and the register
handshakes are listed as toggle synchronizers with the bound and snapshot as qualified held data, which sign-off
verified. A run of ``--only structure,crossings`` on the same database then passed both (7 of 7 and 10 of 10 items).

Power is 404 mW, of which the four partitions take 83.36 mW each from their own run, about 7 W/mm2 over the die
against the 2.8 W/mm2 that the plan took for the SRAMs alone. The drop is far over the top's 2% share on both rails.
Binned by 30 um tile from ``ir/VSS.voltage.csv`` and ``ir/VDD.voltage.csv``, the partitions' supply points sit 89 to
110 mV off their rail, the west third of the spine reaches 142 to 154 mV on VSS (47 to 87 mV on VDD), and the east
half of the spine stays within 8 to 49 mV. The partitions draw 120 mA each through M9 and M8 straps of 1.6 um, which
at 0.4 ohm a square on M9 come to about 7.5 ohm over a 30 um bump pitch. The M5 straps do run over the queue SRAMs (7 of each
rail's 49 cross them), so why the west third of the spine drops so much further than the east half on VSS is not
found yet. The next pass needs wide M8 and M9 straps under each bump row with feed points
over the bump's width, and a look at the west spine. The flow's own report, with the M9 straps as the source,
read 10.75%.

The slew misses start at the scan enable, whose net reaches every clock gate and scan flop of the spine: the worst
pins are clock gate test enables at 1.18 ns. The setup misses are register paths inside the spine, where the routed
clock tree delays the store buffer and request registers, and the hold misses are the store buffer's scan and data
inputs, whose clocks arrive late for the same reason.

``make flat-timing`` (both levels flat in OpenSTA with the sign-off parasitics of r6 and of partition run 9) ran
88 items and failed 30::

   FAIL func/SS/setup/spine_to_spine: worst -263.8 ps at u_req_in.fault_index[15]$_DFF_P_/D, 770 of 12918 endpoints failing
   FAIL func/SS/setup/spine_to_partition: worst -199.7 ps at u_bank2/rsp_data[857]$_DFF_P_/D, 2013 of 8684 endpoints failing
   FAIL func/SS/hold/port_to_spine: worst -117.4 ps at u_store_buf.g_entry[0].g_lane[6].word_q[22]$_DFF_P_/D, 672 of 3617 endpoints failing
   FAIL func/FF/hold/partition_to_spine: worst -9.0 ps at u_result.res_data[471]$_DFF_P_/D, 5 of 1040 endpoints failing
   FAIL func/SS/htree_taps: spread 30.0 ps, limit 15 ps (u_bank0/clk 282.9, u_bank1/clk 253.2, u_bank2/clk 283.3, u_bank3/clk 253.4, htree_tap_west 280.0, htree_tap_east 253.9 ps)
   FAIL func/SS/insertion: latest 793.8 ps over 15547 registers and 37 macros, limit 600 ps
   FAIL func/SS/skew: spread 284.0 ps over both levels (509.8 to 793.8 ps), limit 100 ps
   FAIL func/SS/boundary_skew: largest -250.5 ps over 25688 crossing paths, limit 100 ps
   PASS func/SS/setup/partition_to_spine: worst 76.7 ps at u_result.res_data[4]$_DFF_P_/D, 0 of 1040 endpoints failing
   PASS func/SS/hold/spine_to_partition: worst 185.7 ps at u_bank3/cmd_lanes_q[7]$_DFF_P_/D, 0 of 8684 endpoints failing

The H-tree is matched within each column (the west partitions and the west tap at 280.0 to 283.3 ps, the east ones
at 253.2 to 253.9 ps), but the west arm arrives 30 ps after the east one: its routed wire from the centre buffer runs
through the congested west half. The spine-to-partition misses are the partition's own reset path of run 9 seen flat.
Hold inside the partitions (-6.0 ps at FF) is run 9's miss at the SRAM write data.

``make scan-shift`` passed all 64 chains of the top on the final netlists (224 flops in the longest, 238 s).
``make xcheck-netlist`` failed as expected: on the gate netlists ``req_ready`` is unknown at 248 of 253 ``clk`` edges
after reset and every ``scan_out`` at all of them, so no request was taken and the result outputs were never checked.
The failure was expected where the registers of the reset handshakes, which have no reset, hold an unknown at
the gate level, but that cause has not been traced on this run. The targets script passed utilization at the start (48.2%), channels (9.072 um),
SLVT share (13.7%) and hold buffer area (7.81%) on the final database, 57.1% of the spine routed.

``make handoff`` then wrote the top's abstract and its Liberty views at SS, TT and FF (one corner to a session) from
the final database, and gathered GDS, LEF, Liberty, netlist, SPEF and SDC of both levels into ``build/handoff``. The
SDC of both levels sources the sign-off command's ``sdc.tcl`` for its clock arrival procedures, so an integrator needs
that file or the budgets written out as plain delays.

Global route capacity over the partitions
-----------------------------------------

Run r6's router report gave M6 far less room than its tracks: 864,858 original resources, against 1,557,750 for the
same die with the partitions taken out (PDN wires removed in both, 0.57 um gcells). Over a partition the congestion
report showed a horizontal capacity of 3 a gcell, where M6 alone has nearly 9 tracks. The partition's abstract
obstructs only M1 to M5, and a die holding one partition and nothing else reproduced it::

   partition abstract as written (M1 to M5)           M5 132,962    M6 226,860
   M5 obstruction taken out of the abstract           M5 297,624    M6 381,372
   same, with a routing blockage on M5 over it        M5 133,530    M6 381,372

So the global router derates the layer above a block's top obstruction by about 40%, while a routing blockage on the
same layer costs the layer above nothing. Detailed routing sees the real M6 tracks, but it follows guides that the
global route spread over the partitions at a third of their capacity, and r6's bands of M6 and V6 violations 35 um
inside the west partitions (``cmd_wdata`` above all) are where the global route put that overflow.

The top's flow now reads a copy of the abstract (``gsu_bank_flow.lef``, written beside it by
``flow/lib/write_views.tcl``) whose M5 obstruction covers only the 0.54 um strip along the pin edge, and
``flow/gsu/global_route.tcl`` blocks M5 over the rest of each partition with blockages that stop exactly at the
partition's 47 M5 supply straps, so that no top wire fits beside a strap where the M6 straps' vias land. The abstract
for hand-off still obstructs M1 to M5. A global route of r6's tree database with this change and the flow's settings
(trial ``grt-m5``, two threads, 6 min 10 s) ended at::

   M2              379738        224327           59.07%             5 /  1 / 2384
   M4              387583        260420           67.19%             7 /  1 / 5427
   M6             1286922        608698           47.30%             6 /  1 / 5839
   Total          4196919       2060921           49.11%            21 / 22 / 21786

====================== ========== ==========
Overflow               r6         grt-m5
====================== ========== ==========
M2                     9,793      2,384
M4                     22,363     5,427
M6                     49,383     5,839
total                  88,873     21,786
====================== ========== ==========

The overflow left lies in the spine at its west edge (x below 20 um) and round the second pair of queue SRAMs and the
fifth one (x from 52 to 83 um), where the SRAMs block M1 to M4 over 28 um of the spine's 48. The same derating falls
on M5 above the queue SRAMs, whose abstracts end at M4. The detailed route of this setting has not been run in a
trial. It comes first in the full run that follows.

Static drop of run r6, traced
-----------------------------

The drop was traced on r6's final database with the flow's own grid analysis (``analyze_power_grid``), the kit's sheet
and via resistances that sign-off uses (0.38 to 0.40 ohm a square from M6 to M9, 6.3 to 17.2 ohm a cut), the instance
powers of r6's sign-off run, 83.36 mW for each partition and one 1.6 um feed point a bump. Each trial removed the
grid and built it again with ``pdngen``. The first row reproduces sign-off's figures:

============================================================= ========= ========= ==================
Grid                                                          VDD       VSS       partition point
============================================================= ========= ========= ==================
as in r6                                                      15.49%    21.80%    89 to 110 mV
partition halo of 0.27 um towards the spine                   15.49%    13.93%
M8 and M9 straps 2.0 um wide, each rail every 6 um            10.59%    21.45%    74 mV
both                                                          10.59%    10.91%    74 mV
both, M6 straps every 5.4 um                                  5.15%     5.78%     36 mV
both, M6 and M7 straps every 5.4 um                           4.19%     4.81%     29 mV
both, M6 straps 0.544 um wide every 5.4 um                    4.81%     5.75%     34 mV
============================================================= ========= ========= ==================

With each partition's supply straps written as abutting 5.4 um pieces in the abstract that the top reads (the
same metal, so the same layout), the analysis spreads the partition's current along its straps instead:

============================================================= ========= ========= ==================
Grid, supply straps in pieces                                 VDD       VSS       partition point
============================================================= ========= ========= ==================
halo fix, M8 and M9 every 6 um                                1.28%     2.01%
same, M7 straps every 5.4 um                                  1.07%     1.87%
same, M6 and M7 straps every 5.4 um                           0.85%     1.41%     5.5 mV
============================================================= ========= ========= ==================

Three causes came out of it. The partitions' grid halo (0.54 um) stops the spine's M5 straps at the first row's lower
rail, which is VSS on both spine edges, so those two rails got no via to M5 anywhere west of the column channel and
carried the current of the spine's edge rows up to 130 um along M1 and M2. That alone was the 22% on VSS (150 mV at
``hold19056``, on the spine's lowest row at the west edge). M8 and M9 at 1.6 um and 0.4 ohm a square are the next
limit, and the kit allows them 2.0 um at most, so the fix is more straps, not wider ones. Last, the analysis puts
each partition's current on the middle of its M5 supply pins: in the trial with M6 every 5.4 um, 100 of u_bank1's
119 mA went up through the V5 vias of one 20 um band at its middle. The partition's drop is then set by the M6 and
M7 straps near that line, and with the best grid tried it is still 29 mV, against the 14 mV that the top's 2% share
allows. With the straps in pieces, the worst VSS point of the middle row is 13 mV at the west column buffer of the H-tree,
in the pin channel between the second and third queue SRAMs. A global route of the full run's tree database (r7,
below) with the grid built again cost 3,117 more overflowed edges with M7 straps every 5.4 um (16,858 against
13,741, most of it on M7, M5 and M3), while M8 and M9 carry no signal. The grid now takes the halo fix, the denser
M8 and M9 straps and the supply straps in pieces (``VIEW_FLOW_SUPPLY_PIECE``), and keeps M6 and M7 at 10.8 um, which
read 1.28% on VDD and 2.01% on VSS on r6. The rest of the VSS figure is one spot, the west column buffer of the
H-tree standing in an SRAM pin channel (14 mV), and every other 20 um tile of the spine stays within 8 mV.

Run r7: the full run at b5afd2f, to detailed route
--------------------------------------------------

``make signoff`` started from a clean checkout with an empty build folder at c8306c4, and went on at aa7db65 and
b5afd2f from the stamps of the stages that had not changed (the partition through its tree, and its tree views). The
top was built on those tree views, with the flow abstract and the M5 blockages of aa7db65. The tree step ended at::

   [INFO RSZ-0032] Inserted 5871 hold buffers.
   tns max -3.28
   wns max -3.28

against -20.26 ps and 6,427 hold buffers in r6. The global route took 11 min 41 s and ended at::

   M2              379602        221696           58.40%             6 /  2 / 1455
   M4              387583        254196           65.58%             6 /  1 / 3519
   M6             1285446        606958           47.22%             5 /  1 / 4755
   Total          4195307       2041952           48.67%            20 / 19 / 13953

Detailed routing, two rounds at eight threads, took 1 h 32 min (peak 24.8 GB)::

   [INFO DRT-0199]   Number of violations = 69401.
   [INFO DRT-0199]   Number of violations = 42997.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   2695    219   2266     79   2494     89   1063     55   2750    156   1205
   eolKeepOut           0   3523      0   2894      0   6053      0   2577      0   1897      0    693

=================================== ============ ============
Figure                              r6           r7
=================================== ============ ============
SS worst slack after the tree       -20.26 ps    -3.28 ps
hold buffers                        6,427        5,871
global route overflow               88,873       13,953
violations after round 0            191,883      69,401
violations after round 1            126,341      42,997
detailed route time                 2 h 16 min   1 h 32 min
=================================== ============ ============

The bands of violations inside the west partitions are gone. Of the 32,887 markers that the router's report lists
(it keeps at most 10,000 of a kind), 11,322 lie in one 20 um square at the west edge between y = 80 and 100 um, where
the spine meets the south-west partition, and 3,401 in the square above the spine's middle there. The global route's
overflow in that corner is mostly vertical, and the nets named most often are ``st_data`` (3,476), ``req_index``,
``cmd_wdata`` and the two west responses. The store data pins span 131 um of the west edge on M6, so about a third
of them lie over each west partition, and their wires climb on M7 into the spine within the first 20 um, where the
request pins, the port buffers, the first queue SRAM and the lowest lanes of the west partitions' pins already are.

The partition's detailed route of the same run had not ended when this record was written, so r7 has no fill, final
report, GDS, sign-off run, flat timing or final-netlist checks. Its stages through detailed route keep their stamps,
but the grid and abstract changes of 966a8a8 start the top again from synthesis in the next full run.

Trials on the west edge
-----------------------

Two floorplan trials from the same synthesized top (flow abstract, the grid with M7 straps every 5.4 um or the grid
of 966a8a8, six threads, the release's partition tree views) were taken towards global route to relieve the west
corner:

- ``sram-east``: the queue SRAMs 17.3 um further east, so that the first one no longer stands 11 um from the west
  pins.
- ``st-pitch``: the store data pins at one M6 track a bit (0.064 um) instead of two, a 66 um band that lies mostly
  in the spine's height, so that fewer of their wires climb in from over the partitions.

Both stopped in the clock tree step, when legalization could not place the hold buffers and store buffer flops near
the west edge::

   [INFO RSZ-0032] Inserted 6565 hold buffers.
   [INFO DPL-0035]  u_store_buf.g_entry\[1\].g_lane\[6\].word_q\[6\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

(305 cells unplaced in ``st-pitch``). The rows next to the west pins are full: hold repair puts its buffers on the
store data and request inputs there, because the input budgets start at 0 ns from the mean register clock and the
store buffer's gated lane clocks arrive later than that mean. The hold buffers at the west edge are therefore part
of the corner's congestion, and the next change is on the clock side (the store buffer's lane clocks nearer the mean
arrival) rather than in the pins or the macros.

On r7's tree database (placement parasitics, clock wires on M5, SS) the scan flops are clocked 541 ps after ``clk``
on average, the three store buffer entries at 568 to 571 ps, the request input registers at 551 ps, and the result
register early at 459 ps. So the store data and request inputs, whose budgets start at 0 ns from the mean, start
with 10 to 30 ps of hold debt for each of about 3,400 flops, and that is where the west edge's hold buffers come from.
Sign-off's clock check also holds the registers on port paths within 30 ps of that mean, which the result register
(82 ps early) misses and the store buffer (27 to 30 ps late) only just meets. Bringing the port registers of both
edges to the mean is therefore the next step for the tree, and for the west corner's hold buffers with it.

r8: the full run at 0fb46c4
---------------------------

r8 is the top of ``make signoff`` from an empty build folder at 0fb46c4, at seven threads, on the partition's tree
views, with run 12's GDS merged in and run 12's routed views for sign-off. The tree step inserted 6,046 hold buffers
and ended at 0.00 ps of setup slack. Global route ended over by 19,343 gcell edges (M6 6,379, M4 4,927, M3 2,345,
M2 2,197, M7 1,952, M5 1,543), against 13,953 in r7. Detailed routing was bounded at two rounds and left::

   [INFO DRT-0199]   Number of violations = 85494.
   [INFO DRT-0199]   Number of violations = 58351.

The route stage took 8,977 s and the final stage (fill, report, GDS merge) 657 s. ``signoff run signoff/gsu.toml``
did not end: after 1,211 s, with power done, its own process was stopped by the kernel for lack of memory::

   Out of memory: Killed process 17154 (python3) total-vm:50606340kB, anon-rss:45217652kB

The machine has 47 GB. By the stage stamps, the partition's sign-off ended at 13:25 and the top's was stopped at
13:35, and the project's checks start only after both, so the sign-off command's own process held 45 GB alone. Of the groups that had ended, slack failed (hold/shift/FF -0.071741 ns, 767 of
25731 endpoints, inside the store buffer's scan chain), macros failed on three differences between the partition's
LEF and the layout's (the M5 obstructions and the VDD and VSS pins, which the top's flow abstract changes on purpose),
and corners, coverage and power passed. The top's sign-off therefore has no verdict from this run. Flat timing,
both scan shift simulations, the four-state runs, the targets and the hand-off views then ran on r8 and run 12:
scan shift passed at both levels, the RTL four-state run passed, and flat timing, the netlist four-state run and the
targets failed and stand in ``signoff/pending`` with run r6's figures, not refreshed from this run in this stop.

r9: the full run at 1677ae7
---------------------------

r9 is the top of ``make signoff`` from an empty build folder on a new machine, at 1677ae7, whose flow is that of
0fb46c4. It repeated r8 through routing: 6,046 hold buffers and 0.00 ps of setup slack after the tree, global route
over by 19,343, and 85,494 and 58,351 violations after rounds 0 and 1. The route stage took 7,561 s and the final
stage 546 s, beside partition run 13.

Since r8's sign-off had been stopped by the kernel at 45 GB, the machine was given a 40 GB swap file before the run.
The command's own process outgrew it while the DRC windows ran, and two more swap files (50 GB and 15 GB) were added
by hand while it ran. It passed 136 GB (45 GB resident) 105 minutes after the power check ended, alone and still
busy after DRC had reported, and was still growing by about 0.8 GB a minute. By then 27 of its 34 checks had reported::

   FAIL  slack        33 of 43 items passed, 552 s
   OPEN  electrical   1 of 13 items passed, 546 s
   FAIL  macros       10 of 11 items passed, 1002 s
   OPEN  clocks       11 of 16 items passed, 2497 s
   OPEN  drc          3 of 22 items passed, 3768 s

and placement, size, grid, design, structure, equiv, crossings, coverage, parasitics, corners, power, bench, rtl,
gatesim, exceptions, constrained, sdc, mutants and rebuilt passed. Routing, ir, lvs, levels, goals, faults and record
had not reported when the run was stopped, so r9 has no verdict either.

Its misses, which r8 had shown only in part:

- setup/func/SS: -0.38382 ns, ``u_issue.sb_store`` to ``u_store_buf.g_entry[0].g_lane[1].word_q[24]``; 765 of 18650
  endpoints miss, by 82.5 ns in all (TT -0.15081 ns, FF -0.019914 ns).
- hold: -0.075075 ns at SS, -0.073901 ns at TT and -0.071741 ns at FF, in both modes, from one store buffer lane's
  register into the scan input of another (767 of 25731 endpoints at FF in shift mode).
- slew: 3,482 pins over at SS, worst 0.8453 ns at the test enables of the store buffer's clock gates, which hang on
  ``scan_en``; capacitance: 22 pins over, worst 121.1 fF against 92.16 fF.
- clocks: port skew 0.12637 ns at SS (1,373 of 4,424 port registers, ``u_store_buf.held[1]`` at 0.4962 against a
  mean of 0.6226), and clock slew 266.75 ps at TT at the store buffer's lane registers.
- macros: three differences between the hand-off abstract of the partition and the flow abstract that the top was
  built with, the M5 obstructions and the VDD and VSS pins, which the flow abstract changes on purpose.
- drc: markers in 19 rules on the 119 of 594 windows drawn, led by M4.S.2 (2,172), M5.S.2 (1,202), M4.AUX.3 (984),
  M4.S.1 (754) and M6.S.2 (510), at x = 20 to 30 um round the middle of the spine's west end.

The project's checks were run by hand on r9 and run 13 while the sign-off went on, with the scripts of the run.
Flat timing failed 30 of 88 items, all round the store buffer and the clock::

   FAIL func/SS/setup/spine_to_spine: worst -383.8 ps at u_store_buf.g_entry[0].g_lane[1].word_q[24]$_DFF_P_/D, 691 of 12918 endpoints failing
   FAIL func/SS/hold/port_to_spine: worst -97.6 ps at u_store_buf.g_entry[0].g_lane[1].word_q[34]$_DFF_P_/D, 345 of 3617 endpoints failing
   FAIL func/SS/setup/spine_to_partition: worst -133.7 ps at u_bank2/rsp_data[385]$_DFF_P_/D, 1623 of 8684 endpoints failing
   FAIL func/SS/htree_taps: spread 26.3 ps, limit 15 ps (u_bank0/clk 306.0, u_bank1/clk 280.0, u_bank2/clk 305.3, u_bank3/clk 279.7, htree_tap_west 300.9, htree_tap_east 280.3 ps)
   FAIL func/SS/insertion: latest 769.6 ps over 15547 registers and 37 macros, limit 600 ps
   FAIL func/SS/skew: spread 243.5 ps over both levels (526.1 to 769.6 ps), limit 100 ps

Scan shift passed all 8 chains of the partition and all 64 of the top on the final netlists, and the RTL four-state
run passed. The netlist four-state run failed as in r6 (``req_ready`` unknown at 248 of 253 ``clk`` edges), and the
targets passed 9 of 11 items: utilization at the start (49.4% and 48.2%), both channels (9.072 um), SLVT share (13.8%
and 13.7%), hold buffer area (7.17% with 2,997 buffers and 7.38% with 6,052) and the partition's drop (0.483%); the
top's drop and the sum have no figure without the top's ir check.

r10: the full run at d97ac1d, to detailed route
-----------------------------------------------

``make signoff`` was started from an empty build folder at d97ac1d, on a machine slower than the one of an earlier
start of the same run (the partition's placement took 759 s against 274 s). Its flow is that of 1677ae7, so it
repeats r9 and run 13, and it was run to reach the top's sign-off. After the partition's global route had repeated run
13 (overflow 252), its route was stopped by hand to free the cores for run 14 (below and in the partition's record),
and the signal stopped the rest of the run with it, the top in its placement. The top's stages were then taken on
to routing with the same stage commands and stamps. The top repeated r9: 6,046 hold buffers and a worst setup slack
of 0.00 ps after the tree, global route over by 19,343, and 85,494 and 58,351 violations after rounds 0 and 1. The
route stage took 8,659 s (detailed routing 2 h 4 min at seven threads, peak 28.2 GB). Without the partition's GDS
the top had no fill, GDS or sign-off run in r10.

The static drop of the top had no figure since r6, and r9's sign-off process had grown past 130 GB with routing, ir
and lvs still to report. The ir check was therefore run alone (``signoff run --only ir``) on r10's routed database,
with the sign-off configuration's bumps, limits and modes, the partition's tree views and its power of 83.36 mW. The
first attempt stopped at once, since the cells that the tree and repair steps add have their supply pins on no net
until the finish stage connects them::

   error run: the current of u_sort.g_stage[1].u_gate.u_icg_clone6, clkbuf_leaf_38_clk, clkbuf_leaf_40_clk and 7719 more cannot be counted, since their supply pins are on no supply net

With ``global_connect`` run on a copy of the database, the check ended in 553 s, and the sign-off process stayed
under 1.2 GB resident throughout::

   FAIL  ir           0 of 2 items passed, 553 s
         fail drop/VDD: 7.1713 % (at most 2), 50.2 mV at u_queue.g_macro[2].u_sram.u_macro (48.02, 107.088)
         fail drop/VSS: 7.1047 % (at most 2), 49.7 mV at u_queue.g_macro[1].u_sram.u_macro (37.5, 107.088)

So the ir check is not what outgrew the machine in r9, and no ``tool:`` row is written for it. The worst drop now
lies at the queue SRAMs in the spine's west end, whose 4 mW each reach the grid only through their M4 pins and the
M5 straps over them, and not at the partition points that the traces on r6 were about. That figure stands in
``signoff/pending`` as the top's static drop, from this run of the check alone and before fill.

The routing check was then run alone on the same database. It ended in 1,125 s, with the sign-off process at 1.6 GB
and each of its DRC strips in an OpenROAD session of about 6 GB, and failed on the router's leftovers in 36 of 40
items, led by end-of-line keep-outs on M2 (2,982) and M3 (2,610) and cut spacing on V3 to V6 (947 to 1,491 each).
For lvs, the top's finish stage was run on r10 with run 14's partition GDS merged in (same outline and pins as the
views that the top was built on), and the lvs check alone then ended in 540 s, with the process at 8.5 GB at most::

   FAIL  lvs          6 of 7 items passed, 540 s
         fail shorts: 743 shorts: VDD to VSS to _00008_ to _00015_, st_data[173] to st_data[242], net13492 to net15085 to st_data[157], ...

So none of the three checks that r9 had not reported outgrows the machine when run alone, and the cause of r9's
memory growth in the whole run is still open.

Delay cells for hold (trial ``hb``)
-----------------------------------

The hold buffers of r9 lay in the rows of the congested west edge. The platform's list of cells not to use bars
every cell with ``xp`` in its name, the delay cells HB1xp67 to HB4xp67 among them, so hold repair had only BUFx2,
which adds about 15 ps at FF. HB4xp67 adds about 36 ps at FF (70 ps at SS) in the area of a BUFx4. The tree step
now frees the delay cells for hold repair (``GSU_HOLD_CELLS``) and bars them again for a second pass with BUFx2,
which takes the endpoints where a delay cell would break setup (``flow/lib/post_cts.tcl``).

The trial ran the tree step and global route of the top on the placement of the run in progress (``3_place.odb`` of
the full run at d97ac1d, identical to r9's), at four threads, with the partition's tree views of that run. Hold
repair met its margin in the first pass, and the second pass found nothing::

   [INFO RSZ-0033] No hold violations found.
   tns max -20.90
   wns max -9.55
   worst slack min -4.98

============================== ============= =============
Figure                         r9            trial hb
============================== ============= =============
hold cells                     6,052         2,765
hold cell area                 441.4 um2     280.7 um2
SS worst slack after the tree  0.00 ps       -9.55 ps
hold slack after the tree      +4.02 ps      -4.98 ps
global route overflow          19,343        9,547
overflow at x < 40, y 80-120   6,704         1,251
============================== ============= =============

Global route ended at::

   M4              387487        251965           65.03%             7 /  0 / 2880
   M6             1285446        589656           45.87%             6 /  1 / 4130
   Total          4194425       1980679           47.22%            22 / 16 / 9547

The 40 um square at the west edge round the spine, where 6,704 of r9's overflowed edges lay, keeps 1,251. What is
left lies further east along the spine (x = 40 to 120 um). The small setup and hold misses after the tree come from
legalization after repair, and were not repaired in the trial. The trial was not routed in detail, and its figures
are not yet those of a full run.

Grid trials at the queue SRAMs
------------------------------

The ir check alone on r10 put the top's worst drop at the queue SRAMs (7.17% on VDD, 7.10% on VSS). On trial hb's
global route, each queue SRAM was crossed by only one or two M5 straps a rail of the core grid (0.12 um wide), which
collect its 4 mW from 18 M4 pin stripes a rail. Sign-off's ir check needs extracted parasitics, so the trials were
judged with OpenROAD's own analysis (``analyze_power_grid``) on copies of trial hb's global route with the grid
rebuilt, at SS, with the bump points of ``signoff/gsu.bumps.toml`` as sources, 4 mW an SRAM, 83.36 mW a partition and
the cells' power at an input activity of 0.2. That analysis reads the stock grid 1.6 points higher than sign-off did
on r10 (8.82% against 7.17%), so only its differences count here.

=========================================================== ========= =========
Grid                                                        VDD drop  VSS drop
=========================================================== ========= =========
stock grid, rebuilt (same as trial hb)                      8.82%     8.65%
four M5 straps a rail, 0.312 um, over each queue SRAM       4.51%     5.51%
the same at 0.504 um                                        4.23%     5.37%
0.312 um straps over the SRAMs and M7 straps every 5.4 um   3.23%     3.54%
=========================================================== ========= =========

The straps over the SRAMs are now in ``flow/gsu/pdn.tcl``: they cost M5 tracks over the SRAMs only, where the
overflow is horizontal. Wider straps gain little, since the rest of the drop lies in M6 and M7 between the SRAMs and
the bumps, and in the partitions' own current (the cells beside the SRAMs and the partition pins there read about
15 mV, 2.4%). Halving the M7 pitch takes the drop to about 3.5%, but doubles the M7 tracks held by the grid (from 11%
to 22%), where the store data climbs in from the west edge, so it waits for a global route that shows the room. A
trial that added M6 straps in the SRAM grid left them unconnected (PSM-0069) and was dropped. None of these gets the
top within its 2% share.
