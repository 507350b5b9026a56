gsu_bank: clock tree, routing and first sign-off
================================================

Run 9 took the partition from synthesis to GDS at full size (``make bank-finish``, eight threads through the clock
tree and ten for routing), with the scan flops, the clock tree of ``flow/gsu_bank/clock.tcl`` and the power grid to
M5. Timing is at SS in functional mode unless a line says otherwise.

Clock tree
----------

The SRAM clock pins are taken off ``clk`` before the tree builder runs and hung on the register tree afterwards, each
on a BUFx12 of its own fed from the net above the nearest ungated leaf buffer. The tree step ends with the port
budgets read again on the built tree and timing repaired with both corners loaded::

   [INFO RSZ-0046] Found 1641 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3043 hold buffers.
   tns max 0.00
   wns max 0.00
   worst slack min 9.91

Nearly all of the hold endpoints are SRAM inputs, whose view asks for about 50 ps of hold at every corner. The
registers are 260 to 293 ps from the clock port at SS (placement parasitics, with the port's BUFx4 driver), and the
SRAM clock pins up to 345 ps.

Global route
------------

With the platform's 25% reserve on every layer, global routing ended 12 tracks over on M4, in two gcells at x = 67.8
um where the read data of six SRAMs crosses the middle of the partition::

   violation type: Horizontal congestion
   	srcs: net:net4995 net:g_macro\[1\].u_sram.read_data\[59\] net:g_macro\[5\].u_sram.read_data\[14\] ...
   	comment: capacity:16 usage:17 overflow:1

The flow's incremental route after power recovery then dropped every route, and the stage stopped at
``estimate_parasitics`` (EST-0005). M4 now keeps 22% in reserve (``flow/gsu_bank/global_route.tcl``), and the route
ended without overflow in 4.5 minutes:

======= ========== ========= ======== ==========
Layer   Resource   Demand    Usage    Overflow
======= ========== ========= ======== ==========
M2      213,758    117,115   54.8%    0
M3      275,452    150,278   54.6%    0
M4      212,728    111,871   52.6%    0
M5      201,712    76,000    37.7%    0
======= ========== ========= ======== ==========

Detailed route
--------------

Detailed routing was bounded at ten rounds, with a violation report after each. After the first round the
violations lay all over the logic below the SRAMs (y = 0 to 40 um), most of them end-of-line keep-outs and shorts on
M2, with none clustered at the spine-edge pins or in the pin channels. They then fell steadily:

======= ============ ========== ======= ============ ==========
Round   Violations   Minutes    Round   Violations   Minutes
======= ============ ========== ======= ============ ==========
0       27,242       15.5       5       841          7.8
1       13,644       20.0       6       480          6.2
2       13,532       20.5       7       366          4.9
3       3,323        17.3       8       282          5.3
4       1,552        10.9       9       188          6.9
======= ============ ========== ======= ============ ==========

The last round ended at 120 (29 shorts on M2, 39 end-of-line keep-outs and 16 spacing errors on M2 to M4), after
2 hours 1 minute in all. The trend says that the platform's usual round limit would have cleared them.

Sign-off of the routed partition
--------------------------------

The final report read a static drop of 0.34% (against the partition's 1% share) and 5,319 um2 of cells and macros
at 53% of the core. ``signoff run signoff/gsu_bank.toml`` on this database read::

   FAIL  slack        setup/func/SS: -0.088725 ns (at least 0), rst_n to rsp_data[857]$_DFF_P_/D; 114 of 5064 endpoints miss
                      hold/func/FF: -0.005948 ns (at least 0), g_wdata[4].g_lane[6].wdata_q[2]$_DFF_P_/QN to g_macro[5].u_sram.u_macro/wdata_in[18]
   FAIL  electrical   slew/func/SS: 185 pins over; worst place5332/A 0.4108 ns (at most 0.32)
   PASS  ir           2 of 2 items passed
   PASS  power        power_mw=83.363

The flow does no repair after the tree (``SKIP_INCREMENTAL_REPAIR``), so the routed wires show up only here. The
worst path is the reset folded into the read selects: an AND3x1 drives nine loads with a 376 ps slew, and a buffer
after it sees 410 ps. That run also found the flow's naming gaps: ``1_synth.v`` was not written for the partition
and the GDS was not streamed by ``do-finish``, so the checks that read them could not run. Both are in
``flow/gsu_bank/bank.mk`` now, and the configuration lists the scan ports under ``[[inserted]]``.

A scripted ECO on the routed database was tried next: parasitics extracted, ``repair_design`` and ``repair_timing``
for setup and for hold, only new and resized cells legalized, and the wires of every net on a changed cell destroyed
before an incremental global route and detailed routing. The repair itself found 22 slew violations (5 buffers),
brought 215 setup endpoints to +0.035 ps by its own estimate with 60 resized cells, and added 192 hold buffers for 103
endpoints, which put 581 nets back into routing. Detailed routing then re-routed the whole partition and stood at
680,012 violations a third of the way through its first round, so the run was stopped and the partition stays as
routed. The cause is not found yet. The global router does hold the routes after the database is read (a session
that reads it and runs an empty incremental route keeps them), so the next pass looks at what the detailed router is
given. The ECO stays open, and the figures above are the partition's.

Run 10: repair at global route
------------------------------

Run 10 started from run 9's tree (``4_cts.odb``) with repair at global route switched on, after reading where the
flow and sign-off part. With global-route parasitics, run 9's own database already showed the reset path at
-53.1 ps (sign-off: -88.7 ps) and slews up to 344 ps (sign-off: 411 ps), and the tree step had timed the port budgets
from a register chosen on placement parasitics. The run therefore repaired with a fifth of the slew and capacitance
limits in hand and 60 ps of setup margin, and took the tree's non-default rules off before the route. The repair
itself went well::

   [INFO RSZ-0034] Found 11 slew violations.
       final |  0 |  48 |  1 |  0 |  1 | +0.0% |  60.101 |  0.0 |  0.0 |  0 | g_wdata\[1\].u_gate.u_icg/ENA
   [INFO RSZ-0046] Found 543 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 564 hold buffers.

Setup went from -3.7 ps to +60.1 ps against the margin with 48 resized cells, and hold was repaired to its 10 ps margin
for 1.8% more area. The incremental global route after the hold repair then ran in maze routing
(``FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::endIncremental``) for 2 h 10 min without ending, and was
stopped. The 564 buffers went in where the SRAM write data pins and their channels are already the most crowded part
of the partition. Repair at global route is off again, the margins stay for the repair after placement and after the
tree, and the partition's figures are still run 9's. The next pass repairs the routed database instead, following the
ECO recipe in which the wires of each touched net are destroyed and the detailed router is given only those nets.

Run 11: the full run at b5afd2f
-------------------------------

Run 11 is the partition of ``make signoff``, from an empty build folder at c8306c4, with the slew, capacitance and
setup margins of run 10 for the repair after placement and after the tree, and six threads. The tree step ended at
0.00 ps of setup slack with 2,997 hold buffers (5,015 um2 of cells and macros at placement). The first global route,
at aa7db65, ended over by 252 gcell edges after 30 rounds, against none in run 9::

   M2              213754        122577           57.34%             2 /  0 / 48
   M4              212728        112907           53.08%             2 /  0 / 161
   Total           903646        483843           53.54%             5 /  3 / 252

and the stage then stopped::

   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   Estimate parasitics...
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The antenna repair had found nothing to repair, but its own incremental route still dropped every route, as it did at
the top in r6. The kit has no antenna rules and no diode cell, so the partition's route hook now switches antenna
repair off (b5afd2f), and the stage ran again from the same tree database. The overflow lies in the middle of the
partition, from the pin edge up to the SRAMs at x = 50 to 90 um, and the nets that the congestion report names most
often are the SRAM read data, ``cmd_wdata`` and ``rsp_data``. The control pins (``cmd_line``, ``cmd_offset``,
``cmd_lanes``, ``cmd_valid``, ``rst_n``) sit at the middle of the pin edge beside the clock, and their registers fan
out to all eight SRAMs and across the whole write select.

Detailed routing converged more slowly than in run 9, round by round at six threads:

======= ============ ============ ============
Round   run 9        run 11       run 11 time
======= ============ ============ ============
0       27,242       35,549       15 min
1       13,644       21,287       20 min
2       13,532       21,059       22 min
3       3,323        9,755        34 min
4       1,552        6,879        19 min
5       841          5,794        14 min
6       480          4,801        11 min
7       366          4,287        10 min
8       282          3,839        12 min
9       188          3,537        16 min
10      120          2,723        22 min
======= ============ ============ ============

Most of the violations lie between the pin edge and the SRAMs (y below 40 um). After round 7 all but 12 of the 4,287
were at x = 50 to 100 um, a third of them in the two 10 um squares next to the pin edge at x = 70 to 90 um, under the
control pins, and the nets named most often were the SRAM read data, ``cmd_wdata`` and ``rsp_data``. Every bit slice
of the write select and the read scatter needs that bit of all eight SRAMs, so the SRAMs' read and write data cross
the partition's middle on M2 and M4.

The margins changed little before routing: after the tree the partition had 5,097 um2 and 2,997 hold buffers, against
5,095 um2 and 3,043 in run 9. Run 11 also routes its clock nets without the tree's non-default rule and at six
threads, and its global route ended over by 252 where run 9's ended clean, so which of these slows the router is not
known. Run 11 had reached round 10 (2,723 violations, 3 h 17 min) when this record was written, and its end
iteration is 30.

Run 12: the full run at 0fb46c4
-------------------------------

Run 12 is the partition of ``make signoff`` from an empty build folder at 0fb46c4, at eight threads, with detailed
routing bounded at nine rounds (0 to 8) so that it ends beside the top's route. Global route and the first rounds
repeated run 11 exactly (overflow 252; 35,549, 21,287, 21,059, 9,755 and 6,879 violations after rounds 0 to 4). The
route stage took 10,654 s and left 3,839 violations after round 8::

   [INFO DRT-0199]   Number of violations = 3839.

``signoff run signoff/gsu_bank.toml`` ran whole in both modes (1,244 s) and ended::

   SIGNOFF FAIL gsu_bank (not signed off): 21 passed; failed: drc, clocks, record; open: routing, lvs, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, goals

Its own lines for the misses:

- setup/func/SS: -0.08655 ns, ``cmd_offset_q[36]`` to ``g_macro[3].u_sram.u_macro/wdata_in[57]``; 289 of 5064
  endpoints miss, by 5.948 ns in all.
- output_setup/func/SS: -0.031331 ns to ``scan_out[7]``.
- hold/func/FF: -0.009213 ns, 86 of 5064 endpoints; hold/shift/FF: -0.014982 ns, 90 of 7284 endpoints.
- slew/func/SS: 402 pins over; worst ``_35756_/A2`` 0.4693 ns (at most 0.32).
- lvs shorts: 189 shorts, VDD to VSS among them, the router's leftovers.
- port_skew/func/SS/clk: 0.063776 ns (at most 0.05), 128 of 2155 port registers over.
- routing: 4 of 27 items passed (cut shorts on V2 to V4, cut spacing on V3, the router's leftovers); drc: 3 of 10
  items passed.

The figures of ``signoff/pending`` are still run 9's and were not refreshed from this run in this stop; the record
item fails for that reason among others, and is open.

Run 13: the full run at 1677ae7
-------------------------------

Run 13 is the partition of ``make signoff`` from an empty build folder on a new machine, at 1677ae7, whose flow is
that of 0fb46c4. It repeated run 12 to the violation: global route over by 252, 35,549 violations after round 0 and
3,839 after round 8. The route stage took 9,606 s (peak 12.1 GB), finish 246 s and the views 139 s. Sign-off ran
whole in both modes and ended as run 12 did::

   SIGNOFF FAIL gsu_bank (not signed off): 21 passed; failed: drc, clocks, record; open: routing, lvs, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, goals

Its slack, slew, skew, routing and LVS lines equal run 12's. DRC found 177 markers in seven rules (M4.S.2 108,
M4.AUX.3 24, V4.S.1-2-3 24, M5.S.2 12, M4.S.1 6, V3.S.2 2, V3.S.1 1), all where the router left violations. The record
item fails on wire length only (286,270 um against run 9's 272,860 in ``runs/signoff.csv``). ``signoff/pending`` now
carries run 13's figures, and ``make signoff`` renews ``runs/signoff.csv`` from each whole run.

Repair after routing, on run 13
-------------------------------

Extraction drops the router's patches from the database it runs on. The script of run 9's ECO was not kept, so
whether it extracted in the session that then routed is not known. This trial (``make bank-eco-again``, ``flow/lib/eco_extract.tcl`` and
``flow/lib/eco_repair.tcl``) extracts in a session of its own, and the repair session reads the SPEF. Its timing
matched sign-off's::

   worst slack max -86.55
   worst slack min -11.35
   [INFO RSZ-0034] Found 71 slew violations.
   [INFO RSZ-0038] Inserted 19 buffers in 71 nets.
   [INFO RSZ-0046] Found 372 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 658 hold buffers.

Setup repair is left out of the script. In trials of the script on a small routed block from the installed flow's
examples, the resizer's setup repair stopped at RSZ-0074 (a net's tree built from the global route did not reach all
its pins), and without an open incremental global route it crashed in the router's net callback. The same trials
showed a router run on a database with extracted parasitics losing pin connections, which is why extraction has a
session of its own. Legalization of the 677 new cells moved neighbours by 0.3 um on average and 10.3 um at most,
and raised the wire length estimate by 5%. The router then had to work over much of the partition again: its first round stood at
26,350 violations halfway through, 13 minutes in, against 3,839 before the ECO. It was stopped there, to leave the
machine's memory to the top's sign-off, so the trial has no routed result. The next try places the buffers with a
small displacement limit, so that fewer nets lose their wires.

Run 14: delay cells for hold
----------------------------

Run 13's tree step put 2,997 BUFx2 hold buffers in, and 2,454 of them lay in the 20 um next to the pin edge, most on
the store data inputs (904 driven straight from a ``cmd_wdata`` pin). Those rows held cells at 71% to 89% of their
area, and that is where run 13's global route overflowed. The input budgets start 20 ps after the mean clock arrival,
so with OCV each store data path needs some 30 to 60 ps at FF, and a BUFx2 gives about 15 ps. The platform's list of
cells not to use bars the delay cells with the rest of the ``xp`` cells, although HB4xp67 gives 36 ps at FF in the
area of a BUFx4. The tree step now frees them for hold repair and then bars them again for a second pass with BUFx2,
which takes the endpoints where a delay cell would break setup (``GSU_HOLD_CELLS``, ``flow/lib/post_cts.tcl``). In
the first trial, with the delay cells alone, 121 endpoints at the SRAM write data were left at -29 ps.

Run 14 started from the placement of the full run at d97ac1d (identical to run 13's) and was taken to sign-off by the
stage targets of ``flow/gsu_bank/bank.mk`` and the flow's own, at eight threads, with ``GSU_HOLD_CELLS`` set as
``flow/gsu_bank/config.mk`` now sets it. The tree step ended at::

   [INFO RSZ-0046] Found 1463 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 344 hold buffers.
   [INFO RSZ-0046] Found 121 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 301 hold buffers.
   tns max 0.00
   wns max 0.00
   worst slack min 9.97

with 2,059 HB4xp67 and 304 BUFx2 (232.3 um2) where run 13 had 2,997 BUFx2 (218.5 um2). The resizer's count of
344 for the first pass is not the number of delay cells that the database holds after it, and the cause was not
looked into. Global route then ended
without overflow, with 5% less demand (457,650 against 483,843) and M3 at 53.9% against 61.1%::

   M2              213754        117543           54.99%             0 /  0 /  0
   M4              212728        112412           52.84%             0 /  0 /  0
   Total           903646        457650           50.64%             0 /  0 /  0

Detailed routing, bounded at nine rounds as before, took 1 h 44 min (peak 12.0 GB) and converged as run 9 did:

======= ============ ============
Round   run 13       run 14
======= ============ ============
0       35,549       27,990
1       21,287       14,195
2       21,059       14,043
3       9,755        3,907
4       6,879        1,878
5       5,794        1,012
6       4,801        626
7       4,287        365
8       3,839        259
======= ============ ============

``signoff run signoff/gsu_bank.toml`` ran whole in both modes on this database (1,198 s at six jobs)::

   SIGNOFF FAIL gsu_bank (not signed off): 22 passed; failed: slack, clocks, record; open: routing, drc, lvs, electrical; not applicable: frozen, antenna, rebuilt, levels, goals

Clocks and record fail only on three pending rows under which nothing fails any more (port skew, now 48.4 ps against
50 ps, output setup to ``scan_out[7]`` and the wire length record); the rows are removed.

=============================== =================== ===================
Figure                          run 13              run 14
=============================== =================== ===================
setup at SS                     -86.6 ps (289)      -82.0 ps (210)
setup TNS                       -5.95 ns            -3.92 ns
hold, worst                     -15.0 ps (FF)       -20.1 ps (FF)
slew pins over at SS            402                 217
port skew at SS                 63.8 ps             48.4 ps
router violations               3,839               253
DRC markers                     177 in 7 rules      7 in 3 rules
LVS shorts                      189                 47
wire length                     286,270 um          274,293 um
static drop                     0.48%               0.48%
=============================== =================== ===================

The worst setup path is still ``cmd_offset_q[36]`` into the write data of ``g_macro[3]``. Hold is worse at FF: 71
endpoints at the SRAM write data miss by up to 20.1 ps, which the tree step had met with 10 ps to spare on placement
parasitics, and five ``cmd_lanes`` inputs miss by 12.2 ps at SS. Both, and the slew, are for the repair after routing,
which is not in the full run yet. Scan shift passed all eight chains of run 14's final netlist (42 s). The top has
not been built on run 14's views, so there is no flat timing of it.

Repair after routing, on run 14
-------------------------------

The repair script now records every cell's master and place before repair, sets the unchanged cells LOCKED while
the new and resized cells are legalized, and removes the wires of every net on a new, resized or moved cell before the
router runs (``flow/lib/eco_repair.tcl``). On a copy of run 14's routed database, at eight threads, its timing again
matched sign-off's and the repair ran as before::

   worst slack max -81.96
   worst slack min -23.03
   [INFO RSZ-0034] Found 44 slew violations.
   [INFO RSZ-0038] Inserted 17 buffers in 44 nets.
   [INFO RSZ-0046] Found 274 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 687 hold buffers.
   [INFO FLW-0970] 742 cells new, resized or moved; wires of 1387 nets removed

Legalization moved the new cells by 5.9 um at most. The router's first round still worked over the whole partition
and stood at 74,554 violations at 90% of it, against 259 before the repair, so the trial was stopped there and has
no routed result. Locking the neighbours did not keep the router local, and the cause is not found. The full run
still has no repair after routing.

Run 15: the partition of the full run at 8be1de6
------------------------------------------------

``make signoff`` at 8be1de6 (full run r11) built the partition from an empty build folder at eight threads. Its
flow is run 14's, and it repeated run 14 exactly: the same hold repair in the tree step, global route without
overflow and a clock slack of -15.619 ps, 27,990 violations after the first round of detailed routing and
259 after the ninth, and the same sign-off figures::

   fail setup/func/SS: -0.081958 ns (at least 0), cmd_offset_q[36]$_DFF_P_/QN to g_macro[3].u_sram.u_macro/wdata_in[61]; 210 of 5064 endpoints miss, by 3.915 ns in all
   fail hold/func/FF: -0.020139 ns (at least 0), g_wdata[1].g_lane[2].wdata_q[1]$_DFF_P_/QN to g_macro[1].u_sram.u_macro/wdata_in[5]; 71 of 5064 endpoints miss, by 0.4018 ns in all
   SIGNOFF OPEN gsu_bank (not signed off): 22 passed; open: routing, drc, lvs, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, goals, record

Every miss is on the pending list with run 14's figure, so the verdict is OPEN.

Repair on global-route parasitics (trials grt-repair and tree-grt)
------------------------------------------------------------------

Run 14's tree step met setup with its 60 ps margin and hold with 10 ps on placement parasitics, yet the same
database read -15.6 ps of setup at global route and -82.0 ps at sign-off, and its SRAM write data missed hold by
20.1 ps at FF. The route stage skips its own repair (``SKIP_INCREMENTAL_REPAIR``) since run 10, whose incremental
global route after that repair ran for over two hours.

Trial ``grt-repair`` ran the route stage on run 14's tree database at four threads with that repair switched on.
With global-route parasitics the write data missed hold by 40.2 ps (387 endpoints) and setup by 23.1 ps. The repair
took setup to +41.9 ps with 92 resized cells, and hold to -6.5 ps with 10 buffers::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -23.125 |      -55.0 |     -114.5 |    387 | g_macro\[5\].u_sram.u_macro/wdata_in[2]
    final |       0 |      92 |        1 |      0 |     2 |    +0.0% |   41.874 |        0.0 |        0.0 |      9 | g_wdata\[1\].u_gate.u_icg/ENA
    final |       3 |      10 |            0 |    +1.7% |  -6.532 | -18.367 | g_macro[1].u_sram.u_macro/wdata_in[7]

The incremental global route after it then ran for over 20 minutes, as in run 10, and the trial was stopped.

The tree step therefore now makes a global route of its own after its repair on placement parasitics, repairs setup
and hold again on that route's parasitics with the delay cells free, and legalizes, and the route stage routes again
from scratch (``GSU_REPAIR_ROUTE_TCL`` in ``flow/gsu_bank/config.mk``, ``flow/lib/post_cts.tcl``). Trial
``tree-grt`` ran the tree step and the route stage's global route that way at two threads, on run 14's placement:

=============================== ============ ============
Figure at global route          run 14       tree-grt
=============================== ============ ============
setup slack                     -15.6 ps     +16.3 ps
hold slack (write data)         -40.2 ps     -16.5 ps
resized cells (second repair)   none         172
hold cells (second repair)      none         10
overflow                        0            23 (M2)
routing demand                  457,650      478,463
=============================== ============ ============

Hold repair stops at RSZ-0064 at the write data: each SRAM write data pin is reached both by the short path from
the lane data registers and by the long path from the element offsets through the write select, and a buffer at the
pin delays both.

The trial's global route was then routed in detail at fourteen threads (run 15: eight), bounded at nine rounds as in
the flow. It ended with more violations than run 15, so the second repair costs routing:

=========== ======= ======= ======= ======= ======= ======= ======= ======= =======
Round       0       1       2       3       4       5       6       7       8
=========== ======= ======= ======= ======= ======= ======= ======= ======= =======
run 15      27,990  14,195  14,043  3,907   1,878   1,012   626     365     259
tree-grt    32,057  17,457  17,982  5,762   3,007   1,974   1,363   1,123   852
=========== ======= ======= ======= ======= ======= ======= ======= ======= =======

The routed trial was not extracted or signed off, so its timing after routing is not known. Whether the change stays
is for the next full run's partition, at its fixed eight threads, to show.

Repair after routing (trials ``eco-1`` and ``eco-2``)
-----------------------------------------------------

Earlier trials of a repair on the routed partition sent the detailed router over much of it. Counting the nets with
wires after each step of the old sequence on run 14's routed database gave the cause::

   loaded:                 signal nets 24826, with wire 24826
   after the edits:        signal nets 25567, with wire 24180
   after -end_incremental: signal nets 25567, with wire 16107

The incremental global route reads ``-allow_congestion`` afresh on every call, and without it takes every net through
an overflowed gcell as dirty and destroys its detailed wires: 8,073 untouched nets besides the 1,387 that the script
had opened. Both calls now pass the flag, and the stage stops (FLW-0971) if more nets lack wires than it changed. The
stage (``flow/lib/eco_repair.tcl``) now repairs slew and capacitance, setup and hold on the routed parasitics of both
corners, legalizes only new and resized cells, removes the wires of every net whose pins changed, and routes.

In ``eco-2`` the repair took setup from -81.96 ps (TNS -7.79 ns) to +0.98 ps and hold at FF from -20.14 ps to
+10.01 ps before routing, with 37 resized cells, 595 hold cells and 19 slew buffers, and left 1,238 nets to route. The
router then stopped twenty minutes in with DRT-1231 (``rsp_data[159]$_DFF_P_/SE`` without an access point) on a
scan-enable net that was not touched. Its wire ends on a pin at the edge of a round-0 work area, where the router
computes pin access again for every pin. The stage now writes a checkpoint before routing and, on DRT-1231, removes
that net's wires and routes again from it. The second attempt passed round 0 with 19,566 violations and round 1 with
6,468, and then ended without a result during round 2, so the stage has not yet run to its end and has no timing
after routing. The 595 hold cells stand in the bottom 20 um beside the pin edge, where the original global route
already overflowed, and 70% of the violations after round 1 lie there. A hold margin of 6 ps in place of 10 ps would
still cover the 4 to 6 ps that flat timing loses and should cut the cell count. That is not yet tried.

Run 16: the second full run at a7f94bd
--------------------------------------

Run 16 is the partition of the second full run, with the write select registered ahead of the SRAMs, the new
outline (131.004 x 77.76 um, 288 rows) and the tree built on ``clk`` alone with the gates cloned to 16 registers on
ICGx4. Synthesis, floorplan and placement took 114, 177 and 671 s, and the targets check read 51.7% at the start and
52.1% placed. The tree step took 267 s, met setup on placement parasitics and hold by +10.19 ps with 1,614 hold cells,
and the partition's slow model gives a clock tree path of 173.0 to 279.0 ps from its pin (run 15's tree views: 216.1
to 314.5 ps).

Global route ended over by 1,393 gcell edges, where runs 14 and 15 had none::

   M2  217   M3  16   M4  1,154   M5  6   Total  1,393

Nearly all is horizontal, at x 50 to 80 um across the whole height (590 of it at x 60 to 70 um), over the SRAM
columns at y 60 to 77 um as well, and the nets named are the SRAMs' read data and the write select's element data.
The partition is 3.6 um less tall than before for the same horizontal demand, and its middle holds the control pins,
the clock and the select register. Its router went from 46,646 violations after round 0 to 29,480, 30,271, 16,779 and
12,302 after rounds 1 to 4 (run 15: 27,990, 14,195, 14,043, 3,907), and had not ended when this record was written, so run
16 has no sign-off yet. The overflow was known before detailed routing started, since the full run does not stop on
it. The congestion at the SRAM columns is for the next floorplan: the SRAMs' read data and the element data cross the
columns horizontally on M4, which the macros leave open.

Run 17: byte-sliced macros, the third full run
----------------------------------------------

Run 16's overflow came from the data flow, not the outline. Each SRAM held one element, and the data pins are ordered
by bit, so half of every macro's 64 data bits crossed the partition's middle to reach the pins of its bits, about 512
wires through the cut at x = 65 um. Each macro now holds one byte of every element (``rtl/gsu_bank.sv``): macro ``m``
serves bits ``8m`` to ``8m+7``, whose pins lie below its own pin channel, writes enable every macro under slot masks,
and reads gather the bytes. The partition is also 130.896 um wide (a multiple of the 0.432 um pin track pitch, so the
top's channel stays 9.072 um), the gates are cloned by halving the register box (groups of 16 within 20 um), and the
partition balances its ungated registers to the gated mean (``runs/gsu/clock.rst``). Run 17 is ``make signoff`` at
3a778c6, and its sign-off ran at b49fd47, which changes no file of the partition's layout.

Synthesis, floorplan and placement took 57, 82 and about 360 s, and the targets check read 52.2% at the start. The
tree step put in 1,594 hold cells and met setup and hold (+10.06 ps) on placement parasitics. Global route, against run 16:

======= ====================== ======================
Layer   Run 16 overflow/usage  Run 17 overflow/usage
======= ====================== ======================
M2      217                    0 (46.9%)
M3      16                     0 (51.8%)
M4      1,154                  0 (30.5%)
M5      6                      0 (28.6%)
Total   1,393                  0, 264,588 um of wire
======= ====================== ======================

Global-route parasitics gave setup +32.5 ps and no hold miss. Detailed routing, still bounded at nine rounds, took 23
minutes at eight threads (run 15: 2 h 1 min)::

   round   0       1      2      3    4   5   6   7   8
   run 17  17,516  4,689  4,599  374  79  18  8   4   4
   run 16  46,646  29,480 30,271 16,779 12,302 (not ended)

The four left are two M2 shorts and two M3 spacing errors at x 46.6 um, y 27.3 um and at x 95.3 um. Sign-off of the
routed partition (``signoff run``, SIGNOFF FAIL, only because the drc row in ``signoff/pending`` no longer matched a
miss)::

   FAIL  drc          3 of 4 items passed: nothing failed under the pending row gsu_bank:drc:*, which must go
                      (12,160 markers in 12 rules that stock blocks break too, not judged)
   OPEN  routing      4 of 7 items passed (the four router leftovers)
   OPEN  lvs          6 of 7 items passed (2 shorts: net5027 and net4662 to net5031 on M2)
   OPEN  slack        32 of 36 items passed: setup -25.2 ps at SS (rst_n into rsp_data[445], 14 of 6,876
                      endpoints, TNS -117 ps); hold -0.4 ps at SS, -2.8 ps at TT, -6.5 ps at FF in shift mode
                      (scan_in[1] into a lane data register's scan input, 1 or 2 endpoints)
   OPEN  electrical   11 of 13 items passed: 116 pins over the 320 ps slew limit at SS, the worst the
                      select data gates' test enables (379.8 ps, scan_en)
   PASS  ir           2 of 2 items passed
   PASS  coverage, mutants, bench, gatesim, equiv, crossings, clocks, sdc, power, grid, placement, goals

DRC, IR, the clocks and every function group pass, and the partition's own bench covers 100% of its lines and
branches. The setup miss is the synchronous ``rst_n`` into the read scatter: it gates the 16 lane selects, each of
which fans out to 64 bits spread across the whole width, and a 39-load buffer and its wire take 195 ps into one
AO22. The misses that remain are for the repair after routing.

Repair after routing on run 17
------------------------------

The repair stage (``make bank-eco-again``) ran to its end for the first time, on a copy of run 17's routed database
at four threads. It removed the wires of 35 of the 67 nets that it changed, and the detailed router took them from
460 violations to none in six rounds, so the incremental route now works. Its timing did not improve:

======================================= ============ ============ ============ ===========
Repair                                  Setup at SS  TNS at SS    Hold at FF   Slew misses
======================================= ============ ============ ============ ===========
routed, before (second extraction)      -37.0 ps     -372 ps      +5.7 ps      116 at SS
slew 10%, setup 0, hold 10 ps           -37.0 ps     -407 ps      +10.0 ps     111 at SS
slew 30%, setup 40 ps, hold 10 ps,      -45.1 ps     -1,655 ps    +9.1 ps      148 at SS,
and a shift-mode hold pass                                                     31 at FF
======================================= ============ ============ ============ ===========

The resizer judges the nets it works on by its own estimate, not by the routed parasitics read from SPEF. On the same
routed database it found 6 slew misses and setup at -14.0 ps with the placement estimate, 232 slew misses and
+23.9 ps with the global-route estimate, while the extracted wires gave 116 and -37.0 ps. Its fixes are placed
for the estimate, and larger margins only added cells whose own wires then missed. The stage therefore stays out of
the full run. It can also repair hold under the shift constraints (``ECO_SHIFT_SDC``), which the partition's make
fragment does not set yet. The misses of run 17
are to be fixed before routing instead, where their cause is: nets that span the partition's width.

Runs 18 and 19: the partition's misses at their cause
-----------------------------------------------------

Run 17's misses share one cause: nets that span the partition's width, which the placement estimate makes shorter
and quicker than the routed wires. The synchronous ``rst_n`` gates the 16 lane selects of the read scatter, each of
which reaches 64 bits across the width, scan_en reaches the select data gates' clones across it, and the lane
selects carry 33 loads over 55 um. Run 18 (a clone of 3a778c6 with the changes of aaf0d36 except the shift-mode
slew repair, six threads) gave the reset 300 ps of the cycle in place of 400 (the top's side is sized at 270 ps),
kept two fifths of the slew limit in hand instead of one, repaired hold once more under the shift constraints, and
let the router run to its own end:

================================== ================================ ================================
Sign-off item                      Run 17                           Run 18
================================== ================================ ================================
setup at SS                        -25.2 ps, 14 endpoints           +19.8 ps (rst_n into rsp_data[831])
hold                               -6.5 ps at FF in shift mode      -3.1 ps at FF in both modes,
                                                                    2 endpoints (a scan chain step)
slew over 320 ps at SS             116 pins (379.8 ps on scan_en)   99 pins (451.5 ps on scan_en)
router violations, shorts          4 after nine rounds, 2 shorts    0 after eight rounds (32.6 min), 0
static drop                        0.558%                           0.558% (VSS), 0.40% (VDD)
================================== ================================ ================================

Its sign-off failed only on the port budget check, which still held the reset at 400 ps (now 300 in
``signoff/gsu_bank.toml``), and on the pending rows that no longer matched a miss. The shift-mode hold pass found
nothing, because the functional case analysis on scan_en stayed in force when the shift constraints were read, and
the slew on scan_en grew. Run 19 therefore frees scan_en for that pass and repairs slew and capacitance there too.

Run 19 (the clone with all of aaf0d36's partition settings, eight threads) freed scan_en for the shift-mode pass,
which then repaired four more nets and one hold endpoint. Its sign-off passed every check but one, with the pending
rows of run 17 left over (which fail once their checks pass)::

   slack        setup +15.8 ps at SS (rst_n into the read scatter); hold -4.7 ps at FF in both modes, 7 of
                6,876 endpoints, all scan chain steps (rsp_data[454] into the scan input of rsp_data[197])
   electrical   no pin over the slew limit (worst 287.2 ps), none over capacitance
   routing      no violation, 16,413 after round 0 and none after round 7 (25.1 minutes)
   lvs          no short
   drc, ir (0.558% on VSS, 0.40% on VDD), clocks, crossings, equiv, rtl, bench, gatesim, coverage, mutants,
   power, sdc, constrained, exceptions, grid, placement, faults   pass

1,561 hold cells take 4.93% of the cell area. The seven scan chain steps went through the repair after the tree with
more than its 10 ps of hold margin on placement parasitics, and routed they miss by up to 4.7 ps, so the margin is
20 ps from the next run (run 20).

Run 20 repeated run 19 with the hold margin at 20 ps (the partition settings of 4ad30be, in the same clone, eight
threads, from the tree step). The final database holds 2,183 hold cells, 6.76% of the cell area (run 19: 1,561 and
4.93%), the router went from 16,478 violations after round 0 to none after round 7, and the partition's sign-off
ended in SIGNOFF PASS, 29 groups passing::

   slack        setup +2.3 ps at SS, hold +9.6 ps, 36 of 36 items
   electrical   13 of 13, routing 6 of 6, lvs 7 of 7, drc 3 of 3
   ir           0.558% on VSS and 0.40% on VDD against 0.75%
   SIGNOFF PASS gsu_bank: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The lock group was not applicable in the clone, because the clone lies outside the folder that holds the locked
limits; the limits it read are the committed copies. This is the partition's first SIGNOFF PASS. It was not part of
a full run, so the top has not yet been built or signed off on it.


Run 21: the fourth full run
---------------------------

Run 21 is the partition of ``make signoff`` at ef0147a, from an empty build folder, with run 20's settings. Its stages
through the tree views had run at fa0ac0d, whose partition files are the same, and the full run went on from their
stamps after a restart for the top's route settings. The router went from 16,478 violations after round 0 to none,
and the sign-off ended as run 20's did, figure for figure::

   PASS  lock         2 of 2 items passed
   PASS  slack        36 of 36 items passed (setup +2.3 ps at SS, hold +9.6 ps at FF)
   SIGNOFF PASS gsu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

This is the partition's first SIGNOFF PASS in a full run, so the top's levels check can count it.

Run 22: LVT clock cells
-----------------------

Run 22 took run 21's placement through the tree step, routing and sign-off with LVT clock buffers and gates (the
trial of ``runs/gsu/clock.rst``), in a clone of the repository at the commit that makes them the default, eight
threads. The router ended with no violation after its seventh round, and every sign-off group passed but record, which
compares the figures with the clone's own copy of ``runs/signoff.csv`` from run 17 (setup -25.2 ps then)::

   fail setup_slack_ns: 0.0046, recorded as -0.025215 (within 0.02)
   SIGNOFF FAIL gsu_bank (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

============================== ================ ================
Figure (sign-off)              run 21 (RVT)     run 22 (LVT)
============================== ================ ================
setup at SS                    +2.3 ps          +4.6 ps
hold at FF                     +9.6 ps          +18.2 ps
clock latency at SS            260.6 ps         201.0 ps
clock skew                     67.6 ps          56.8 ps
port skew                      45.2 ps          36.9 ps
clock slew                     31.7 ps          27.9 ps
cell area                      3,292.5 um2      3,282.2 um2
leakage at TT                  1.107 mW         1.108 mW
static drop                    0.558%           0.558%
============================== ================ ================

The partition's clock latency at SS is now within the 250 ps that the plan gives it, and nothing else got worse.

Run 23: the fifth full run
--------------------------

Run 23 is the partition of ``make signoff`` at 1240489, the first full run with the LVT clock cells. Its stages
through the tree were those of be23d7e (the restart at 1240489 found them current), and only the views changed with
the restart, which now write the supply straps in pieces (``runs/gsu/top-route.rst``). The router ended with no
violation after its seventh round, the route stage took 1,723 s at eight threads beside the top, and sign-off took
570 s::

   SIGNOFF PASS gsu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every figure equals run 22's: setup +4.6 ps at SS, hold +18.2 ps, clock latency 201.0 ps, clock skew 56.8 ps, port
skew 36.9 ps, clock slew 27.9 ps, cell area 3,282.2 um2 and static drop 0.558%, so the flow repeats at a fixed
thread count from the same placement.

Run 24: the sixth full run
--------------------------

Run 24 is the partition of ``make signoff`` at c24e7cd, from an empty build folder on a new machine. Its stages
through the tree ran first from a clone at e4fb81e, whose partition files are the same, and the full run went on
from their stamps. Only the views changed, which now hold a scan shift model beside the functional one at each
corner (``gsu_bank_shift_<corner>.lib``, written from the shift SDC). The router ended with no violation, the route
stage took 1,543 s at eight threads beside the top, and sign-off took 531 s::

   SIGNOFF PASS gsu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every figure equals run 23's: setup +4.6 ps at SS, hold +18.2 ps, cell area 3,282.2 um2, static drop 0.558%, and
``runs/signoff.csv`` did not change. The faults group passed four of four, with the new fault ``unlisted_target``,
which runs the target check through the full run's step counter on a copy with every cell swapped to SLVT::

   FAIL gsu_bank/slvt_share                      100.0%     limit 25.0%          23770 of 23770 cells, ...
   targets: 3 items, 1 failed
   === targets: gsu_bank/slvt_share is not in signoff/pending
   === targets: FAILED in 1 s

On the clean copy the same command passed (``targets: 3 items, 0 failed``). Before this change a failing target
check counted as listed whenever ``signoff/pending`` had a row keyed ``targets``, whatever item failed.

The top of this run had no final database, so the hand-off was run for the partition alone (``make handoff
HANDOFF_LEVELS=gsu_bank``, 119 s at three threads). The read-back passed 18 of 18 items, among them the new check of
each shift model::

   PASS gsu_bank/liberty_ports/shift_ss/scan_checks: setup and hold checks on all 9 scan inputs
   PASS gsu_bank/liberty_ports/shift_tt/scan_checks: setup and hold checks on all 9 scan inputs
   PASS gsu_bank/liberty_ports/shift_ff/scan_checks: setup and hold checks on all 9 scan inputs
   handoff read-back: 18 passed, 0 failed

The functional models have checks at the eight ``scan_in`` bits, which the partition's functional SDC times with the
command budgets, and none at ``scan_en``, which it holds at 0. Their ``scan_in`` pin groups, compared as text with
the shift models' after the run, are the same at every bit and corner. ``make handoff-readback-planted
HANDOFF_LEVELS=gsu_bank`` failed the three items that hold a planted fault, among them the shift model at TT with its
checks at ``scan_en`` taken out::

   FAIL gsu_bank/liberty_ports/shift_tt/scan_checks: no setup and hold check on 1 of 9 scan inputs: scan_en
   handoff read-back: 15 passed, 3 failed
   the read-back failed on every planted fault

Run 25: the seventh full run
----------------------------

Run 25 is the partition of ``make signoff`` at c5e6f54 with the H-tree hold of d9cef62 in the working tree (the top's
route stage only), from an empty build folder on a new machine. Its files are those of run 24. Its stages took
77 s (synthesis), 101 s (floorplan), 401 s (placement), 198 s (tree), 1,806 s (route), 168 s (finish), 151 s (views)
and 677 s (sign-off)::

   SIGNOFF PASS gsu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every figure equals run 24's (setup +4.6 ps at SS, hold +18.2 ps, 21,338 cells at synthesis, 83.7 mW), and
``runs/signoff.csv`` did not change.
