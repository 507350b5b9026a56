Clock structure trials
======================

The first full pass ended with the top's registers 512.1 to 831.2 ps from ``clk`` at SS (319.2 ps of skew over both
levels) and the H-tree taps 21.5 ps apart. The partitions' clock pins were at 272.7 to 294.2 ps and their own trees
added about 255 ps, while the spine's registers hung from two taps through clock gates that the tree builder balanced
deep. These trials rebuilt the tree step on the placed databases of r11 (top) and partition run 14, and stopped after
the tree and our own clock steps, without timing repair. Figures are slow-corner arrivals on placement parasitics
with the clock wires estimated on M5, from the tree step's own report (``flow/lib/clock_report.tcl``). The trial
scripts ran ORFS's ``do-cts`` with a report in place of the repair.

Top
---

ct1 built the H-tree ahead of the tree builder, with four spine taps (two at each column centre, each on its own
BUFx12, wired to the quarter points of the spine), every spine clock pin moved to the tap of its quarter, and the tree
builder limited to the four quarter nets and ``hclk`` (``-clk_nets``). The first attempt stopped with CTS-0056: the
gated net names carry the netlist's escaped brackets, which Tcl's list parsing dropped. The taps then landed within
7.4 ps, but registers behind clock gates came about 90 ps after the others, because the gates' own trees added two
buffer levels under each gate.

ct2 cloned the gates to groups of 16 registers on ICGx4 and gave the gated nets no tree of their own. ct3 moved every
gate one level up the tree, onto the net that fed its leaf buffer. That slowed the upper nets with 376 gate pins and
pushed the latest register to 640.6 ps, so it was dropped. ct4 then delayed every early register group to the
partitions' register time (their clock pins plus the middle of the partition model's clock tree path, 516 ps with
r11's views), with input port registers aimed 15 ps before it and output port registers 15 ps after it. Four passes
put in 394 clock cells (delay cells or a leaf buffer of their own), each sized from the delays measured in the pass
before.

=============== ============= ===================== ============= ============= ====================================
Trial           Tap spread    Spine registers       Gated mean    Ungated mean  Port registers outside the window
=============== ============= ===================== ============= ============= ====================================
r11 (routed)    21.5          512.1 to 831.2        n/a           n/a           2,025 of 4,424 (sign-off, 50 ps)
ct1             7.4           378.8 to 586.6        565 (a)       476 (a)       not read
ct2             7.4           396.7 to 528.9        481.6         429.5         3,048 in, 1,051 out
ct3             7.4           370.1 to 640.6        511.4         448.6         dropped
ct4             7.4           469.8 to 531.5        497.9         505.8         1,001 of 3,372 in, 27 of 1,051 out
=============== ============= ===================== ============= ============= ====================================

(a) From a separate analysis session with the platform's clock wire RC, which reads about 45 ps later than the tree
step's own report.

The taps are 226.2 to 233.5 ps, within the 275 ps budget. The tree step of ct4 read setup at -362.3 ps and hold at
-133.7 ps before timing repair, on r11's netlist without the broadcast register. The H-tree is not yet routed ahead of
the signals, and none of these figures comes from extracted parasitics.

Partition
---------

On partition run 14's placement the stock tree put two single-fanout buffers above the register tree to balance the
gated subtrees, and the SRAM clocks, hung at the flops' depth, came 40 to 60 ps after the flops. Building only ``clk``
(``-clk_nets clk``, ``-no_insertion_delay``), with the gates cloned to 16 registers on ICGx4 and the SRAM clocks one
level up the tree, took the registers from 234 to 350 ps to 215 to 277 ps. Moving the gates one level up gave 239 to
290 ps and was dropped. Balancing the partition's own registers to its gated ones added 26 cells and left the spread
where it was (217 to 282 ps), because the smallest delay in front of a leaf buffer measured 40 to 47 ps against gaps of
15 to 40 ps, so the partition keeps the tree without balancing.

=================== ===================== ==================== =============================================
Trial               Registers (ps)        SRAM clock pins      Note
=================== ===================== ==================== =============================================
run 14 (stock tree) 260 to 350            338 to 350           analysis with the platform's clock wire RC
clk only, clones    214.7 to 276.5        235.1 to 244.4       taken
gates one level up  238.7 to 290.2        235.1 to 244.4       dropped
balanced            217.0 to 282.0        235.1 to 244.4       dropped
=================== ===================== ==================== =============================================

The partition's insertion stays over the 250 ps budget by about 27 ps at placement. The full run measures both levels
with extracted parasitics.

Third full run: compact gate groups
-----------------------------------

The tree step of r13's placement (the early stages of this run, with the gates still cut in strips) put the spine's
gated registers 59 to 98 ps after their gates, against about 25 ps for an ICGx4 with 16 nearby loads. The groups
were the cause. Strips of x split a gate's registers by count, so a gate whose registers run along the spine got
groups 43 um across at the median and 150 um at worst (``g_broadcast[0]``, store buffer lanes 6 to 8). The clones
now halve the register box across its longer side until a group has at most 16 registers within 20 um (40 um in the
spine, where a gate's registers lie along it). Moving the gates one level up the tree was tried again on top of
this and dropped for the same reason as ct3: with 1,574 gate pins on the upper nets the spine's latest register
went to 700.8 ps.

Trials on the placed databases at the tree step, slow corner, placement parasitics with the clock wires on M5:

====================================== ===================== ============= ============= =========================
Trial                                  Registers (ps)        Gated mean    Ungated mean  Note
====================================== ===================== ============= ============= =========================
top, strips, gates one level up        419.0 to 566.6        493.3         453.6         early stage of the run
top, 20 um groups, gates one level up  446.1 to 700.8        525.8         467.7         dropped
top, 40 um groups                      418.0 to 520.6        489.0         445.2         taken
r13, 40 um groups, balanced            417.3 to 507.5        484.7         444.0         full run, 2,095 hold cells
partition, strips                      213.0 to 305.6        278.0         226.6         run 17's placement
partition, strips, gates up            213.0 to 320.2        268.7         235.0         dropped
partition, 20 um groups, gates up      214.0 to 311.2        264.5         242.8         dropped
partition, 20 um groups                213.0 to 289.8        277.0         228.2
partition, 20 um groups, balanced      224.2 to 289.8        276.2         272.4         taken
run 17, 20 um groups, balanced         219.1 to 286.9        272.4         269.1         full run, 1,594 hold cells
====================================== ===================== ============= ============= =========================

With compact groups the partition's own balance works where it did not before: the ungated registers are delayed up
to the gated mean with 132 clock cells, and the two means lie within 4 ps. A few leaf buffers that also drive
gates still carry early registers (48 drivers more than 10 ps off). The partition's insertion is now about 287 ps at
placement, 37 ps over the plan's 250 ps budget. Its tap-to-register insertion in the top is read from the
partition's slow tree view (184.2 to 257.2 ps), which with the clock pins at 232.5 ps gives 416.7 to 489.7 ps, so
the registers of both levels lie within 417.3 to 507.5 ps at the tree step, 90.2 ps apart, against 416.9 to 564.2 ps
on the spine alone in r12. The taps are 7.4 ps apart. These are placement figures; the flat timing script on the
routed levels is the measure.

The top's output port registers stay 11 to 51 ps before the mean (window 0 to +30 ps), because the smallest delay
cell measured 36 to 46 ps in front of a leaf buffer against the 26 ps that they lack. The input port registers
lie from 38 ps early to 30 ps late around the mean, and 2,966 of 3,372 are outside their window, most of them
late and behind gates.

Flat timing of r14 with partition run 17
----------------------------------------

The flat timing script on the routed r14 with run 17's routed partitions, extracted parasitics, 88 items of which 26
fail:

============================ ========================= =========================
Figure                       SS                        FF
============================ ========================= =========================
tap arrivals                 380.7 to 414.8 ps (34.1)  251.3 to 277.8 ps (26.5)
latest register (insertion)  745.0 ps                  467.1 ps
skew over both levels        151.3 ps (593.7 to 745.0) 100.9 ps (366.1 to 467.1)
largest boundary skew        -101.9 ps                 -77.1 ps
============================ ========================= =========================

Against r11 (taps 21.5 ps apart, insertion 831.2 ps, skew 319.2 ps at SS) the skew has halved, but the routed
H-tree is about 150 ps slower than the tree step's estimate (taps at 230.4 to 234.3 ps on placement parasitics),
and the west arm is the slower one: both west partition pins at 400.7 and 401.0 ps against 380.7 and 381.5 ps in the
east, and the west inner spine tap at 414.8 ps. The H-tree's wires are still routed with the signals, through the
congested west half of the spine, which is the west-east difference that the plan asked to be found. Routing the
H-tree first on M6 and M7 with fixed wires is the next clock step. Sign-off's port skew fell from 168.6 to 67.1 ps
at SS and its clock slew from 144.5 to 71.9 ps at TT.

LVT clock cells (tree-step trials on run 21's and r15's placements)
-------------------------------------------------------------------

Every clock buffer and gate was RVT, the first flavour that the platform lists. The partition's tree of run 21 has
four buffer levels from the pin to the leaves at 45 to 60 ps each (208.5 ps to the leaf of its latest register), a
clock gate clone of 43.5 ps on the gated registers, and on the ungated output registers the balance's delay cell and
split buffer (86 ps) that bring them up to the gated mean. The trials ran the tree step again on the same placements
with LVT buffers (BUFx12, BUFx8, BUFx4), LVT gate clones (ICGx4) and LVT SRAM clock buffers, and at the top LVT H-tree
buffers too. The partition's own views of the LVT tree were written for the top's trial. Figures are the tree step's
clock report at SS on placement parasitics:

=================================== ===================== ===================== ==================
Partition (run 21's placement)      RVT (run 21)          LVT buffers           LVT buffers, gates
=================================== ===================== ===================== ==================
registers from the clock pin        222.2 to 293.4 ps     179.7 to 241.1 ps     170.2 to 227.1 ps
mean                                274.7 ps              221.2 ps              209.3 ps
hold cells                          2,084                 2,132                 2,123
setup and hold after repair         met                   met                   met
=================================== ===================== ===================== ==================

=================================== ===================== =====================
Top (r15's placement)               RVT (r15)             LVT
=================================== ===================== =====================
taps                                227.1 to 234.4 ps     180.4 to 186.8 ps
partition registers                 460.4 ps              359.9 ps
spine registers                     417.2 to 510.0 ps     328.1 to 397.9 ps
hold cells                          2,095                 1,419
setup after repair (WNS, TNS)       -3.2 ps, -20.0 ps     -19.0 ps, -494.5 ps
=================================== ===================== =====================

The partition now meets its 250 ps budget at placement, and the top's registers of both levels lie within 328 to
412 ps, against 417 to 510 ps. Hold cells at the top fell by a third, because the input port registers are clocked
about 100 ps earlier against the same port budgets. The setup left after the top's repair (-19.0 ps) was not
traced. Both levels now use the LVT cells (``GSU_CLOCK_BUFFER``, ``GSU_CLOCK_GATE`` and ``CTS_BUF_LIST``), from
the next full run on.

The top's trial went on through the global route with thirty rounds and the clock nets on M6 and M7, and ended 347
gcell edges over (M7 144, M6 97, M4 76), against 391 for r15 with RVT clock cells. The partition with LVT clock cells
was taken to sign-off as run 22 (``runs/gsu_bank/route.rst``): clock latency 201.0 ps at SS, setup +4.6 ps, hold
+18.2 ps.

Flat timing of r15 with partition run 21
----------------------------------------

The flat timing script on the fourth full run, extracted parasitics of both levels:

============================ ========================= =========================
Figure                       SS                        FF
============================ ========================= =========================
tap arrivals                 340.4 to 449.1 ps (108.8) 215.6 to 301.2 ps (85.7)
latest register (insertion)  779.1 ps                  486.2 ps
skew over both levels        225.7 ps (553.4 to 779.1) 158.7 ps (327.5 to 486.2)
largest boundary skew        -182.3 ps                 -135.5 ps
============================ ========================= =========================

The east arm now reaches its partition pins and taps at 340.4 to 343.2 ps at SS (r14: 380.7 to 381.5 ps), which is
what the clock nets' own layers gained. The west arm reaches them at 440.7 to 449.1 ps (r14: 400.7 to 414.8 ps),
because the net from the centre buffer to the west column buffer was routed with 408 um of wire round the spine
(``runs/gsu/top-route.rst``), and its 410 ps slew at the column buffer costs another 115 ps in that buffer. Every
failing flat item traces back to it: the west partitions and the west half of the spine are clocked about 105 ps
late, so the boundary paths from the west spine into the east partitions lose that much (-607.5 ps at SS into
``u_bank1``'s store data registers). The fix is the plan's own: lay the H-tree's wires down on M6 and M7 and fix them
before the signal route, with the LVT buffers of the trials above.

H-tree routed ahead of the signal route
---------------------------------------

``flow/gsu/htree_route.tcl`` now runs at the start of the top's global route stage. It gives the 13 H-tree nets
(``clk`` to the root buffer and every net that an H-tree buffer drives) straight guides on M6 and M7 with a stack of
guides at each pin, and the detailed router routes them while no other net has a guide. The nets are then marked
special, so the global router leaves them out and the detailed router takes their wires as fixed shapes, because
fixed wire status alone does not stop the router from moving them. ``flow/gsu/detail_route_post.tcl`` makes them
ordinary nets again after the detailed route, with the same wires, for extraction and sign-off.

Trial htree-pre ran the script on the tree database of trial lvt (r15's placement, LVT clock cells) with 8 threads,
in 282 s, most of it the router's pin access. The held wires, read back from the saved database:

=============================== ===================================== =====================
Net                             Wire                                  r15 (routed)
=============================== ===================================== =====================
``htree_root_clk`` (trunk)      102.1 um M7, 1.4 um below             n/a
``htree_centre_clk`` (arms)     144.9 um M6 for a 138 um span         408.4 um (M6, M7)
partition leaves                24.4 to 25.0 um M7 (``u_bank2`` also
                                5.0 um M6), ``u_bank0`` 24.5 um M3
                                and 4.7 um M4
spine taps                      30.8 to 41.1 um M6
=============================== ===================================== =====================

Only ``u_bank0``'s leaf left M7. It went down to M3 beside the partition's pin, which costs that leaf a few
picoseconds of wire resistance against the other three; the cause has not been traced. Not yet run: the global and
detailed route of the whole top with the held nets, and flat timing on them. The timing graph in the same session
as the marking crashed once in a probe's own arrival report after a parasitics read (signal 11 in
``get_property arrival_max_rise``), and with the nets special the placement estimate gives them no wire, so tap
arrivals read in the global route stage are without the H-tree's wire. Both are to be checked in the next top route.

In the fifth and sixth full runs (r16 and r17, ``runs/gsu/top-route.rst``) the held nets came through the global
route unchanged, but the detailed route lost them: the router reads a special net's routing only from its special
wiring and deletes the ordinary wire of every net that is not fixed when it writes its result. The hold now copies
each H-tree wire into special wiring, which the detailed router keeps as fixed shapes, and detaches the wire itself,
and ``detail_route_post.tcl`` attaches it again after the detailed route. The router's patches are copied from the
wire's raw encoding, since neither the path iterator nor the decoder's rectangle accessor gives them in Tcl. In r18
the top routed to the end with the held wires back on their nets. Flat timing of r18 with partition run 25 put the
partition pins and taps at 188.6 to 193.9 ps at SS (5.3 ps apart, 5.1 ps at FF), the latest register at 447.6 ps and
the skew over both levels at 95.8 ps (67.7 ps at FF), within the 15 ps, 600 ps and 100 ps of the specification, against
108.8 ps, 779.1 ps and 225.7 ps in r15.
