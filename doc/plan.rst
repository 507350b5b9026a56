Gather-scatter combining unit: implementation plan
==================================================

The unit sits in each vector core between the vector sequencer on its west side and the register file write port on
its east side. It takes one 16-lane indexed load or store of FP64 elements per cycle and holds 32 KB in four bank
partitions (4,096 elements). Requests are queued, their lane addresses are sorted so that lanes on the same bank line
sit next to each other, and an issue stage sends each bank at most one line per cycle. It is built in the ASAP7 kit at
1.0 GHz (SS, 0.63 V, 100 C) as two levels. What is seen at the ports and registers is in the interface specification
(``doc/interface.rst``).

============ =============== ===================================================================================
Level        Module          Contents
============ =============== ===================================================================================
partition    ``gsu_bank``    one bank: 8 KB in eight ``fakeregfile_128x64``, write select, read scatter
top          ``gsu``         request queue in five ``fakeregfile_64x64``, key, sort, rank, issue, store buffer,
                             result merge, AHB registers, and four ``gsu_bank`` instances ``u_bank0`` to ``u_bank3``
============ =============== ===================================================================================

Addressing
----------

An element address is ``(req_base + index) mod 4096``. The package parameter ``LINE_ELEMS`` sets the line size. With 8
elements a line, the low 3 bits are the element offset, the next 2 bits the bank and the top 7 bits the line within
the bank (128 lines). A line is kept in all eight macros of its bank at the address given by the line: macro ``m``
holds byte ``m`` of every element, and the element at offset ``e`` takes word bits ``8e`` to ``8e+7``. With 4 elements a
line, a bank has 256 lines, and slot ``{line[7], offset}`` of the word at address ``line[6:0]`` holds the element.
Consecutive lines go to consecutive banks, so a unit-stride request of 16 elements touches at most three lines, in
three different banks, when ``LINE_ELEMS`` is 8.

The bound check is made on the index, not the address, when the request enters the queue (see below).

Pipeline
--------

Edges are counted from the edge that accepts the request. With the queue empty and no bank conflict, a load returns
16 cycles after acceptance, against the limit of 18. Two of the four stages that the limit left spare went to flat
timing after the first full pass: the broadcast register on the spine (edge 11) and the partition's select register
(edge 13). The other two are still spare.

====== ================= ================= ===========================================================================
Edge   Stage             Module            Function
====== ================= ================= ===========================================================================
0      accept            ``gsu_req_in``    request input register at the west edge
1      check, queue      ``gsu_req_in``,   per-lane compare of the index with the local bound copy, fault record, write of the entry
       write             ``gsu_queue``     (index 256, base 12, active 16, faulting 16, tag 8, store 1; 309 bits) to the tail
2      queue read        ``gsu_queue``     macro read of the head entry
3      key               ``gsu_key``       per-lane adder and key ``{inactive, bank, line}`` with the lane tag
                                           ``{lane, offset}``
4-8    sort              ``gsu_sort``      Batcher odd-even merge sort of 16 keys, 10 compare-exchange levels in five
                                           register stages of two levels each
9      rank              ``gsu_rank``      line-step marks and the pending-element mask of the request, which take
                                           ``n`` cycles (busiest bank's lines, at least 1)
10     issue             ``gsu_issue``     per-bank command registers for cycle ``c`` of ``n``
11     broadcast         ``gsu``           the whole partition command bus registered again in the spine, with the
                                           store buffer's head beat as ``cmd_wdata``
12     bank command      ``gsu_bank``      partition input registers at its spine edge
13     select            ``gsu_bank``      write select, macro write enables, address, lanes and lane macros
                                           registered, for reads and writes alike
14     memory            ``gsu_bank``      SRAM read or write, both at this edge
15     bank response     ``gsu_bank``      read data scattered to the 16 lanes, registered at the spine edge
16     result            ``gsu_result``    OR of the four responses per lane into the result register at the east edge
====== ================= ================= ===========================================================================

The bound compare was moved ahead of the queue so that the order of a bound write and a request is set by their
handshakes, as a user expects. A request accepted after the write's data phase ends sees the new bound, and requests
already queued keep the check they had. The entry holds active and faulting lane masks (309 of the five macros' 320 bits) in place of the
request's mask.

The compare reads a copy of the bound that ``gsu_req_in`` registers at every edge, with no enable and no reset, beside
its comparators. The core's bound register sits with the AHB registers behind its own clock gate, and its late clock and
the long wire to the 16 comparators left too little of the cycle for the compare and the lowest-faulting-lane tree. The
copy takes a new bound one edge after the core, so a request accepted at the edge of the core's load is checked
against the previous bound. That edge lies inside the write's data phase, where the order is free: the data phase
ends at least 6 ns (six ``clk`` edges) after the load, because the acknowledge leaves in a snapshot at that edge or
later, passes the two flops of the snapshot synchronizer, is taken by the handshake rules at the next ``hclk`` edge,
and the data phase ends one ``hclk`` edge later. After either reset the core loads the resent bound and raises its
ready at the same edge, ``req_ready`` rises one edge later and the first request is accepted one edge after that, when
the copy already holds the bound. A write abandoned by ``hresetn`` can still reach the core in the few edges before
``req_ready`` falls, as the interface describes.

The sort carries the 10-bit key and the 7-bit lane tag, never the data. Inactive lanes sort last. After the sort, the
lanes of one line are adjacent, and the lines of one bank are in ascending order, so the rank stage needs only
neighbour compares.

Rank and issue control
~~~~~~~~~~~~~~~~~~~~~~

The rank register holds one request ``R`` for its ``n`` issue cycles, numbered ``c`` from 0. In a cycle in which ``R``
is valid and may go, the issue register takes cycle ``c`` of ``R`` at the next edge: for each bank ``b`` the line whose
rank is ``c`` in that bank, the mask of active lanes on that line, the 16 lane offsets (shared by every bank) and a
sideband of tag, store, fault, first cycle (``c = 0``) and last cycle (``c = n - 1``). A bank with no line of rank ``c``
gets no command. A request with no active lane still takes one issue cycle, with no bank command.

The ranks are never counted. ``R`` keeps a mask of its sorted elements that are still pending, and a line-step mark on
each element whose line differs from the element below it in the same bank. In each cycle every bank takes its lowest
pending line, which is its line of rank ``c``, and those elements leave the mask. The cycle is the last (``c = n - 1``)
when no bank holds two pending lines. This took the rank stage from about 690 ps of logic with counted ranks to 500 ps.

``R`` may go unless it is a store without a reserved data beat. A store reserves a beat when it is in the rank register
and the store buffer's registered count of unreserved beats is above zero. The reservation is taken at the edge that
issues the store's first cycle, so two stores back to back can never pass on one beat. The head beat is popped at the
edge at which the broadcast register captures the store's last cycle, which is when the issue register holds that
cycle. The head beat therefore feeds the broadcast register for exactly the cycles that the issue register holds the
store. A store whose beat comes late issues its first cycle at the edge after the beat is accepted, so its result
beat follows 7 cycles after the beat, or 16 after its own acceptance if that is later.

``hold`` is a register. It is high when, after this edge, ``R`` is valid and will not take its last issue cycle at the
next edge: either ``c < n - 1`` (some bank keeps two pending lines), or ``R`` is a store that holds no reservation and the unreserved count after this edge
is zero. Every stage from the queue read to the rank register advances only while ``hold`` is low, through clock gate
enables, and the queue macro's read enable is low while ``hold`` is high so that its output is kept. The store test
uses the buffer's counts after the same edge, so a beat accepted at that edge counts.

The store buffer has three 1,024-bit entries. ``st_ready`` is a register, high when at most two beats are held after the
edge. In a stream of stores with ``n`` of 1, a beat is held from the edge before its store's rank cycle to the edge after
its issue cycle, so two beats are held after every edge and a third can always be taken. Stores then stream at one a
cycle when data is offered ahead of need, and a fourth entry would never fill.

The conflict counter adds one for every issue cycle with ``c > 0``.

Broadcast register
~~~~~~~~~~~~~~~~~~

The four partitions take ``cmd_valid``, ``cmd_write``, ``cmd_line``, ``cmd_lanes``, ``cmd_offset`` and ``cmd_wdata``
from one register in the spine, loaded at edge 11 from the issue register and the store buffer's head beat. The first
full pass measured -326 ps from the head beat to the partitions' store data registers, 217 ps of it skew across the
boundary, and with the register every partition input starts at a flop. Its 1,024 data flops load only when some bank
gets a write command, through 16 clock gates of four bit positions of all 16 lanes each, the order of the partitions'
data pins. The narrow fields load every cycle, and only the four valid bits are reset. The register adds 1,169 flops
and one cycle to every request.

Partition
~~~~~~~~~

A command registered at edge 12 passes the write select into the select register at edge 13, writes or reads the SRAMs
at edge 14, and is answered at edge 15. For a write, each element ``e`` takes the data of the highest lane in
``cmd_lanes`` whose offset is ``e``. Every macro is written, under a mask that holds the byte of each element that a
lane names. For a read, all eight macros are read, and each lane selects its element's eight bytes by its offset at edge
15. The response register loads every
cycle: data only in lanes that were read, zero elsewhere. ``cmd_wdata`` is taken into its register only when
``cmd_valid`` and ``cmd_write`` are high, behind a clock gate.

Run 15 missed setup by 82.0 ps at SS from ``cmd_offset_q`` through the 16-to-1 write select into the SRAM write data,
while the lane data registers, which reach the same pins through only the AND-OR, missed hold by 20.1 ps at FF. The
select register takes the select out of the SRAM's cycle. It holds the 512 bits of selected element data (one clock
gate per element, enabled by a write that names the element), the eight slot write enables with the element and
group selects already applied, which drive the macros' write masks, one write enable for all macros, the read enable, the word address, and what the read side needs later (``cmd_lanes``,
the lane macros and the valid bit). Reads pass it as well, so commands reach the SRAMs in the order in which they were
sampled, and a read sampled one edge after a write to the same line reads the written word. The SRAM pins are now
driven straight from flops, so the write data's hold at FF is left to the repair after the clock tree.

The valid bits, the read enable and the write enables are reset, the data and address flops are not. At an edge
with ``rst_n`` low the command and select registers take nothing, and the response is cleared through the lane selects
as before. The SRAMs have no reset term, so a write that is in the select register at the first edge with ``rst_n``
low is still done at that edge, while the write sampled one edge later is dropped.

Result
~~~~~~

The sideband leaves the issue register with every issue cycle and is delayed by five registers to meet the responses,
one for the broadcast register and four for the partition.
The result register loads the OR of the four responses at a first cycle and ORs them in at later cycles. ``res_valid``
is the delayed last-cycle flag. ``res_lanes`` collects ``rsp_lanes`` in the same way. ``res_valid`` is never taken from
``rsp_valid``, so requests with no bank command still produce their beat.

The OR is written in the order of the floorplan: ``rsp_data`` of ``u_bank0`` and ``u_bank2`` first, then ``u_bank1``,
then ``u_bank3``, and last the held register contents. Synthesis keeps that order, so the placer puts each bit's first
OR gate between the west pair's pins and only one 1,024-bit bus runs east. Written as one expression that starts from
the register, every response ran to the east edge on its own, and a global route of the placed top (run r3) showed
these 4,096 wires with the store broadcast as the main users of the 260,774 gcell overflows.

Clocks, resets and modes
------------------------

========= =========== =========================== ============= ================
Clock     Port        Functional                  Scan shift    Uncertainty
                                                                setup / hold
========= =========== =========================== ============= ================
``clk``   ``clk``     1.0 ns                      10 ns         30 ps / 10 ps
``hclk``  ``hclk``    2.0 ns, asynchronous to     10 ns         60 ps / 10 ps
                      ``clk``
========= =========== =========================== ============= ================

The modes are ``func`` and ``shift``. ``hresetn`` is timed as a synchronous input of ``hclk`` with 1.0 ns of input
delay, so the AHB registers leave reset at the first ``hclk`` edge after it rises, and that edge's transfer is taken.
``rst_n`` is asserted asynchronously and released through a two-flop synchronizer in ``clk``, bounded by
``set_max_delay 1.0`` as an asynchronous input. The core gets ``hresetn`` as sampled by an ``hclk`` register, which
clears a reset synchronizer in ``clk``. That crossing starts at a register, so the one-period bound between the domains
covers it, and the port keeps its plain input delay with no exception of its own. Registers use synchronous resets,
because no ASAP7 scan flop has an asynchronous reset. The synchronizer's asynchronously cleared output also gates
``req_ready``, ``st_ready`` and ``res_valid``, so none is high in a cycle with ``rst_n`` low. The partitions get their
reset from a top register.

Values cross between the domains only by toggle handshakes with held data: the bound into ``clk``, the fault clear into
``clk``, and one snapshot of the fault record and the conflict counter into ``hclk``. Either reset clears both ends of
every handshake, so each reset also reaches the other domain, through a reset synchronizer there. After either reset
ends, the ``hclk`` side sends the bound again, and ``req_ready`` stays low until the core holds the bound that the
register shows. A write of BOUND or of a FAULT clear holds ``hreadyout`` low until the core acknowledges, and gets an
ERROR while the core is in reset.

The handshakes follow the Murphi model in ``model/murphi/handshake.m`` flop for flop. There is no reset round, and every
flop of the link is known after both resets. ``hresetn``, registered in ``hclk`` (``ahb_reset_n_q``), is the
asynchronous reset of ``u_ahb_reset_sync`` in ``clk``, and the core's synchronized reset is that of
``u_core_reset_sync`` in ``hclk``. Their outputs (``ahb_up``, ``core_up``) are cleared without a clock, so no logic
reads them directly, as some flops could see the clear one edge before others. Each side reads the other's reset through
a ``gsu_sync`` that its own reset clears (``ahb_running`` in ``clk``, ``core_running`` in ``hclk``), so all its flops
apply that reset at the same edge, the third after it is asserted or the fourth. A second reset synchronizer behind each
output (``u_ahb_release_sync``, ``u_core_release_sync``) rises two edges after it, once the running copy has been low,
and the other side takes this release into its acknowledge (``core_reset_ack`` in ``hclk``, ``ahb_reset_ack`` in
``clk``), which only its own reset clears. In ``hclk`` the acknowledge stays cleared for one edge after ``hresetn``
rises, because the release falls only after the registered reset has gone through ``clk`` and back, on paths that the
constraints bound to a few ns. A side therefore links again only after its reset has been applied on the other side and
released there. It links one edge after it is out of reset, its running copy is high and its acknowledge is high, so the
toggle synchronizers have flushed what the other side cleared. The acknowledges of the bound and the clear travel in the
core's snapshot, and the bound is resent after either reset. The rules are listed in the model's notes. The model
assumes nothing about the clock ratio, but its faults arrive at the check stage, while the RTL records a fault one edge
later. Unit tests found that with ``hclk`` faster than ``clk`` (700 ps against 1 ns, with heavy jitter) a request taken
just before an AHB reset reached the core could be recorded after the reset's clear, and a bench with the reset's fall
reaching ``ahb_running`` 0.1 ns late showed the same at the specified clocks. The core therefore keeps its fault record
cleared for as long as its link is down. With the reset one edge late, the fault of the last request taken before
``req_ready`` falls arrives at the last edge of that window, with no edge to spare.

Synchronizers are two-flop cells behind ``gsu_sync``, clock gates are ``ICGx*`` cells behind ``gsu_clock_gate`` with
their test enable on ``scan_en``, and the SRAMs are behind ``gsu_sram_64x64`` and ``gsu_sram_128x64``.

Scan is full scan with chains of at most 400 flops, separate for each clock domain. Each partition has eight chains,
brought out to top-level scan ports 8b to 8b+7. The top has 30 chains in ``clk`` (ports 32 to 61, about 263 flops
each since the broadcast register) and two in ``hclk`` (ports 62 and 63, 66 and 67 flops). Chains are stitched by location after global placement,
each in a vertical strip that starts and ends at the south edge. The 18 synchronizer flops stay plain flops and are on
no chain, so no chain ends on a synchronizer's first stage.

Partition floorplan
-------------------

The partition is 130.896 x 77.76 um (2,424 sites, 288 rows of 0.27 um, an even count so that the mirrored copies keep
their rails), with the core two rows in from every edge (129.816 x 76.68 um, 9,954 um2). The width is a multiple of
0.432 um, the common pitch of the M3 and M5 pin tracks, so the east copies sit on the top's tracks with the channel
at 9.072 um. In its own coordinates the spine is to the
south, and every pin is on the south edge.

The eight SRAMs (8.36 x 33.6 um, every pin on M4 along one long side) stand along the far edge, away from the spine,
in four pairs. Each pair is an MY macro on the west and an R0 macro on the east, so that their pin sides face a shared
channel. The pairs repeat every 32.454 um and touch back to back, which leaves 15.734 um for each channel, and the
macros' bottom edge is at 43.584 um, on the M4 grid, so the macro pins lie on M4 tracks. Each channel carries about 420
pins (two macros of 7 + 7 + 64 + 64 + 64 + 4 signals), so it has no rows, and soft blockages keep the placer's cells out
of it. Facing the macros to the spine instead would need them turned R90, or 269 um of edge.

The 2,157 signal pins are ordered by bit, not by lane. For each bit position b, bit b of the 16 lanes of ``cmd_wdata``
sits next to bit b of the 16 lanes of ``rsp_data``, so the write select and the read scatter of one bit stay local. Cut
at mid-width, a lane-sliced order would make every lane's data cross to the macros and back, 1,024 to 1,536 wires
against about 990 free M4 tracks in the 47 um below the macros. With the bit order and one element a macro, the eight
elements of each bit still crossed, about 512 wires, and run 16's global route ended 1,393 gcell edges over, 1,154 of
them on M4 at mid-width. Each macro therefore holds one byte of every element, so macro ``m`` serves bits ``8m`` to
``8m+7``, whose 256 pins take about 15.3 um of edge below it, and no data wire crosses the middle. The control pins
lie between bytes 3 and 4. Only the lane offsets, the element selects, the slot write enables, the read and write
enables and the word address run the whole width. Every write enables all eight macros. The macro's Liberty charges
its write clock's energy on every edge whatever the enable, so no power figure shows this, and SRAM power is an
estimate. The control pins and ``clk`` sit in the middle of the edge (``clk`` on M5 at x = 65.436 um).
Pins use every second track of M3 (1,288 pins) and of M5 (869 pins with ``clk``), keep a free track beside each M5
supply strap, and average 0.057 um apart. Lane k's pins line up in x in all four copies, because the south copies are mirrored about x.

Sizes and margins
~~~~~~~~~~~~~~~~~

The first synthesis (8 elements a line) gave 19,639 cells and 2,512 um2 of standard cells: 2,204 flops, 12,581 logic
cells, 1,276 inverters, 3,560 buffers and 16 clock gates. With 4 elements a line it gave 15,563 cells and 2,049 um2, so
``LINE_ELEMS`` stays at 8, the value nearest the 26,000 cells that the plan expected. After the swap to scan flops
(0.3645 um2 each in place of 0.2916) and placement, the partition holds 19,672 cells, 756 taps and 2,247 um2 of SRAM,
and its utilization is 50.0% of the core against the starting 52%. The plan's estimate of 3,100 um2 of cells was high,
because the 512-bit write select and the 1,024-bit scatter map to AND-OR cells of 0.11 to 0.13 um2 each.

The select register adds 594 flops: 512 of element data, nine write enables, the read enable, the valid bit, seven of
address, 16 of lanes and 48 of lane macros. A Yosys synthesis (``read_slang``, the kit's RVT cells at TT, no buffering)
counts them directly:

================ ========= ========= ============ ==========================================
RTL              Flops     Clock     Cells        Scan
                           gates                  (8 chains)
================ ========= ========= ============ ==========================================
before           2,204     16        13,485       276 flops a chain
with select      2,798     24        14,472       350 flops a chain, under the limit of 400
================ ========= ========= ============ ==========================================

The cell count of this synthesis is lower than the flow's, which buffers and repairs, so only the difference counts.
The 594 scan flops take about 217 um2, which the resized outline already allows for.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is timed from the mean clock arrival at the partition's registers. A path across the boundary
must fit one cycle at SS with 5% OCV, which is 970 ps after the 30 ps setup uncertainty, and the port delay splits it
between the top and the partition. We size the top's side as a register driving a wire with a BUFx4 repeater about
every 37 um. At SS with OCV the register costs about 125 ps and each segment about 57 ps, so 100 um of spine takes
about 270 ps and 260 um about 510 ps. The partition's side was measured on the placed partition.

==================================== ======================= ========== ========== =========== =====================
Ports                                Top end                 Top path   Budget     Partition   Partition path
                                                                                   share
==================================== ======================= ========== ========== =========== =====================
``rst_n``                            reset register, 100 um  270 ps     300 in     670 ps      595 ps (read selects)
``cmd_valid`` ``cmd_write``          issue register at mid-  270 ps     600 in     370 ps      170 ps (gate enable)
``cmd_line`` ``cmd_lanes``           spine, 100 um
``cmd_offset``
``cmd_wdata``                        store buffer head at    510 ps     650 in     320 ps      75 ps
                                     the west end, 260 um
``rsp_valid`` ``rsp_lanes``          merge and result        515 ps     600 out    370 ps      215 ps
``rsp_data``                         register, 260 um
==================================== ======================= ========== ========== =========== =====================

The reset budget was 400 ps until run 17 missed setup by 25.2 ps at SS from ``rst_n`` through the read selects, which
span the partition's width, so the partition's path is about 595 ps routed. The top's side is sized at about 270 ps.

Every ``cmd_*`` pin is now driven from the broadcast register. The budgets were not changed, and the top paths in the
table are those of the earlier sources (issue register and store buffer head), which the register's placement must not
exceed.

Hold budgets are 20 ps on inputs and 0 on outputs. The top's quickest path to a pin, a register and one buffer, is about
55 ps at FF, so 20 ps leaves margin. In shift mode the scan ports take 1.0 ns in and out, as at the top.

Top floorplan
-------------

The die is 275.184 x 210.33 um, 1.308 times as wide as it is tall. The partitions fill the four corners of the core: two
partition widths, a column channel of 9.072 um (168 sites, under the 10 um limit) and an edge margin of 2.16 um on
each side give the width, and two partition heights, the spine and the margins give the height. ``u_bank0`` and
``u_bank1`` are placed R0 in the north with their pins on their south edge, and ``u_bank2`` and ``u_bank3`` MX in the
south, so every partition faces the spine. Request and store data pins are on the west edge, results on the east
edge, and the AHB, clock, reset and scan pins on the south edge, with ``clk`` in the middle.

The spine is 187 rows (50.49 um) tall since the closure's outline (see RTL freeze). Before it, it was 178 rows. The planned 38 um came from 3,600 um2 of top cells, but the synthesized top has
31,672 cells and 4,387 um2 without SRAMs, most of it the store buffer's 3,072 flops and the sort, and with scan flops
it would have filled a 38 um spine to 55.5%, where global routing overflowed on every horizontal layer. At 48 um the
placed top with scan flops is at 45.8% of the spine and channels. The queue SRAMs (8.36 x 28 um) stand upright at the
west end as two R0 and MY pairs and one single macro. Even with the taller spine, global routing of the placed top still
overflows on M4 and M6 (the store broadcast eastward and the returns toward the result register, and over the west
partitions, where M6 is the only horizontal layer), which is the next floorplan problem.

The partition abstracts obstruct M1 to M5, so the top routes over them on M6 and M7, and the grid takes M8 and M9 up
to the bump array, with each rail's bumps every 30 um and one feed point per bump. The top's own flow reads the
hand-off abstract, which obstructs M1 to M5 over the whole partition, and its global route stage stops if the abstract
leaves any part of M5 open over the partition.

Clock tree and power budgets
----------------------------

The H-tree is a script of its own (``flow/gsu/htree.tcl``), and it is built before the tree builder runs. From ``clk``
at mid-south a root buffer drives a trunk north through the column channel to a buffer at the spine centre, whose two
arms run along the spine to a buffer at each column centre, under the partitions' clock pins. Each column buffer
drives four leaf buffers placed beside it. Two of them drive the north and south partitions' clock pins over about
24 um of wire. The other two are spine taps, whose wires run 30 to 35 um along the spine to a buffer at a quarter point
of that half. Every H-tree buffer is an LVT BUFx12 at a fixed site, and the script finds the partitions, their clock
pins and the column centres in the database.

The taps match the partition pins because both are driven by the same kind of buffer at the column centre, from the
same column net. The extra 6 to 11 um of a tap's wire cost about a picosecond on the clock layers, against the 15 ps
limit on tap arrivals. A tap taken straight from the centre buffer would skip the column buffer and its 72 um of
wire and arrive about 50 ps early, so the taps hang below the column buffer.

The partitions' clock pins and the queue SRAMs' clock pins are taken off ``clk`` first. The H-tree script then moves
every spine register and clock gate to the quarter point nearest to it, and the tree builder makes only the four
quarter trees below the quarter-point buffers (and the tree of ``hclk``). The tree builder leaves the H-tree as it is.
After the tree, each SRAM gets a BUFx12 of its own (LVT, as every clock buffer), fed from the net that feeds the
nearest register leaf buffer, so that it sits at the depth of the flops. Hung straight on a leaf net, the partition's
SRAMs were clocked 240 ps after its flops at SS (their two clock pins are 25 fF each, 32 um from the nearest row).
The spine's registers are then matched to the partitions' own insertion, read from the partition's slow model, with
delay cells in front of the cells that drive the early ones. After the tree the SDC is read again, so the port budgets
count from the mean register arrival on the built tree, and timing is repaired with both corners loaded.

Clock buffers and clock gates are LVT at both levels. With RVT cells the partition's registers sat 222 to 293 ps
from its clock pin at SS (placement estimates, clock wires on M5), over the 250 ps that the budget gives the
partition. With LVT buffers (BUFx12, BUFx8 and BUFx4) and LVT gates they sit 170 to 227 ps from the pin, with as
many hold cells. The clock cells are a few hundred of the 120,000, so their leakage does not count. Each of the spine's
clock gates clocked 150 to 313 registers (64 in the store buffer), and the tree builder delayed the ungated registers
to match the gates' deep subtrees, so the spine's registers sat about 100 ps after the partitions' and hold repair ran
out of buffers. Each gate is now cloned before the tree for groups of at most 16 nearby registers
(``flow/lib/clone_clock_gates.tcl``), and the tree builder no longer balances the gates' own insertion. A clone has the
gate's clock, enable and test enable, so the gated clocks are unchanged. On r15's placement with LVT clock cells the
taps are 180 to 187 ps from ``clk``, the partitions' registers about 360 ps and the spine's 328 to 398 ps at SS
(placement estimates). The figures from extracted parasitics are in the flat timing report of each full run.

The static drop limit of 3% of the supply is shared out because the drops of the two levels add: 0.75% inside a
partition, below its M5 supply pins, and 2.25% from the bumps to the partition pins, the SRAMs and the spine cells.
The split was 1% and 2% until the first full pass, whose partition drew 0.48% and whose top drew 7.16% at the queue
SRAMs, which now have a local grid of M5, M6 and M7 straps at half the core grid's pitch. Each SRAM is taken
at 4 mW, which alone is about 2.8 W/mm2 over the die. With each rail's bumps 50 um apart the top's drop scales to about
2.8%, over its 2% share, so the top uses a 30 um pitch with one feed point per bump on the M9 straps under it. The top's check counts each partition at its own measured power, its 32 SRAMs included, drawn at its M5 pins.

The partitions drew 83.4 mW each in the first full pass, so the die runs at about 7 W/mm2, and M7 to M9 have about
0.4 ohm a square. The grid therefore has these straps, VDD and VSS alternating:

====== ============ ===================== ==============================================
Layer  Width (um)   Pitch a rail (um)     Role
====== ============ ===================== ==============================================
M5     0.12         5.4                   rails of the spine, queue SRAM pins
M6     0.288        10.8                  onto the partitions' M5 supply pins
M7     0.544        10.8                  vertical, 12% of the tracks
M8     2.0          6.0                   horizontal, the kit's widest strap
M9     2.0          6.0                   under the bump columns, one feed point a bump
====== ============ ===================== ==============================================

M6 keeps 93% of its tracks for the buses over the partitions. The partitions' halo towards the spine is half a row,
so that the M5 straps reach the VSS rail of the spine's edge rows. The grid analysis puts a block's current at the
middle of each supply pin shape, so the flow's abstract gives each partition strap as 5.4 um pieces, which spreads the
partition's current along the strap as its rails draw it.

RTL freeze
----------

The RTL is frozen from commit 31ae882, the result merge in floorplan order that the top's global route asked for.
The first full pass (partition run 9, top run r6) called for no other RTL change: the clock gate enables and the
spine's insertion are mended in the clock tree flow, and the remaining congestion of the spine's west half is a
floorplan and pin-order problem. Any later RTL change needs a failing test or a report that asks for it, and the
bench must keep 90% of lines and branches covered, which CI checks from the freeze on.

At freeze the outline is the one that 52% utilization of the partition and 48% of the spine give at the start:

=========== ======================= ================ =============================
Level       Die (width x height)    Placeable area   Utilization at the start
=========== ======================= ================ =============================
gsu_bank    126.144 x 81.0 um       9,995 um2        49.4% (cells and SRAMs)
gsu         265.68 x 214.38 um      12,561 um2       48.2% (spine and channels)
=========== ======================= ================ =============================

The first full pass at this outline (partition run 15, top run r11) asked for two RTL changes after freeze, each with a
sign-off line as its reason. The partition's write select left the SRAM's cycle (setup -82.0 ps at SS into the SRAM
write data, with hold -20.1 ps at FF at the same pins), and the store broadcast got a register in the spine (flat setup
-326.3 ps from the store buffer into the partitions, 217 ps of it boundary skew). Load latency rose from 14 to 16
cycles. The frozen outline had also come from a partition at 49.4% and a die 1.24 to 1, against 52% and 1.3 to 1, so
the outline was sized once more after both stages were synthesized. The corrected planned sizes at synthesis are about
20,900 cells a partition (2,901 um2 with scan flops) and 32,500 cells for the top's own logic (5,452 um2). The
partition then needs 9,900 um2 of core for 52%, and the spine 13,796 um2 for 48%. With the channel at 9.072 um and the
edge margin at 2.16 um, the die is 1.30 times as wide as tall when the partition is about 131 um wide:

=========== ======================= ================ =============================
Level       Die (width x height)    Placeable area   Utilization at the start
=========== ======================= ================ =============================
gsu_bank    130.896 x 77.76 um      9,954 um2        52.2% (synthesis and floorplan, run 17)
gsu         275.184 x 210.33 um     13,676 um2       48.4% (by count, 187 spine rows)
=========== ======================= ================ =============================

The partition is 2,424 sites wide and 288 rows tall, an even count. The lock's die-area goals (10,300 and 58,000 um2)
are caps: with 190 spine rows the die would come to 58,102 um2, so the spine has 187 rows, and the dies are 10,178
and 57,879 um2.
