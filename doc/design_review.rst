Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and read only the requirements and the
plan. They worked concrete cases through it and reported the faults below, each with its failing case. A second pass
over the plan and the requirements added cases 16 to 20, again found by reading alone. The plan and the specification
carry every fix. The last column names the testbench run (``+test=NAME``), the model or the flow run that covers the
case, and its state on the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Load A reads lane 2 from bank 0, load B reads lane 2 from bank 1 one cycle later while bank 0 idles with its
       response register held. The OR merge returns A's bits in B's lane.
     - high
     - ``rsp_data`` is zero in every lane not set in ``rsp_lanes`` in every cycle, including idle and write cycles.
     - ``basic`` (A/B load pairs with opposite patterns from two banks, a store between them) and the zero check on every inactive lane of every beat in every run. Passes on RTL, and on the final netlists in the sign-off gatesim runs of partition run 9 and top run r6.
   * - 2
     - Store S with ``n`` of 1 reaches issue while its data has not arrived, and a load of the same element one cycle
       behind it advances. S is lost or overtaken.
     - high
     - The rank stage tests the store buffer's registered count and folds a store without data into the registered
       hold.
     - ``store_data`` (data 0 to 30 cycles late, store then load of one element) and the issue model. Passes.
   * - 3
     - A load with mask 0, or with every active index at or above the bound, sends no bank command, so ``res_valid``
       never rises and later tags are misread.
     - high
     - Every request takes at least one issue cycle, and a sideband from issue drives ``res_valid``.
     - ``lanes`` (all-masked load, all-faulting load, all-masked store, each followed by a normal request). Passes.
   * - 4
     - Mask 0x0001 with index 0xFFFF in lanes 1 to 15 sets ``res_fault`` and records lane 1.
     - medium
     - A lane faults only when its mask bit is set.
     - ``lanes`` (masked lanes with indices above the bound, FAULT unchanged). Passes.
   * - 5
     - A sender that offers each store with its data and waits for both handshakes gets about 0.27 stores per cycle.
     - medium
     - The store data port is decoupled from the request port, and the sender must not couple them.
     - ``stream`` and ``workload`` (``stream_cycles_per_request`` 1.0 with data offered ahead). Passes.
   * - 6
     - After two bound writes, a reset of ``hresetn`` alone leaves the toggle at 0, so the core keeps the old bound. A
       reset of ``rst_n`` alone loses the bound for good. A stale fault toggle is taken again after ``hresetn``.
     - high
     - Either reset clears both ends of every handshake, the bound is sent again after either reset, and ``req_ready``
       stays low until the core holds the register's bound.
     - ``core_reset`` and ``ahb_reset`` (one or two bound writes before each reset, a request between the bounds at the first ``req_ready``) and the handshake model. Passes.
   * - 7
     - With a release synchronizer on ``hresetn``, a bound write in the first cycle after release completes OKAY and is
       lost.
     - high
     - ``hresetn`` is timed as a synchronous input, without a release synchronizer.
     - ``ahb_reset`` (a BOUND write at the first ``hclk`` edge after release, then a read). Passes.
   * - 8
     - ``rst_n`` falls 300 ps after an edge with ``req_valid`` high, ``req_ready`` stays high to the next edge, and the
       request is taken and lost in reset.
     - high
     - The reset synchronizer's asynchronously cleared output gates ``req_ready``, ``st_ready`` and ``res_valid``.
     - ``core_reset`` (``rst_n`` at random phases, with an assertion on every edge with ``rst_n`` low). Passes.
   * - 9
     - With only the bound crossing into ``clk``, a fault clear can never re-arm the capture in ``clk``.
     - medium
     - The clear crosses by its own handshake, capture stays in ``clk``, and a clear applies to faults of requests
       accepted after it arrives.
     - ``registers`` (fault, clear and a second fault within 10 ns, expecting the second tag). Passes.
   * - 10
     - The kit's fakeregfile models are single-port and OR new data into the word, so a store of zeros over ones reads
       back ones, and the netlist cannot bind the pins.
     - high
     - The project's own models with the LEF's pins, write under mask, and a stated rule for a read and a write of one
       address at one edge.
     - ``basic`` (zeros stored over ones, then loaded) and the queue traffic of every run. Passes on RTL, and on the final netlists in the sign-off gatesim runs of partition run 9 and top run r6.
   * - 11
     - The top did not fit a 21 um spine at 59% utilization, with 28 um queue SRAMs.
     - high
     - The top is sized from counted flops and muxes, and the spine is sized at 48% of its own area.
     - Placement of the top (``runs/gsu``) and the floorplan check of the placed top. Open until the top's record lands.
   * - 12
     - Partition SRAMs facing the spine need 269 um of edge, and the planned outline gave 57% utilization.
     - high
     - R0 and MY pairs with shared pin channels along the far edge, and the partition sized from counted cells.
     - The partition's placement (``runs/gsu_bank/place.rst``, 50.0% utilization) and the floorplan check in CI. Passes.
   * - 13
     - Four compare-exchange levels in one sort stage need about 1,430 ps at SS.
     - high
     - Five register stages of two levels, for a load latency of 14 of 18 cycles (16 since the write select and
       broadcast registers, case 21 on).
     - Placed timing at SS of the top, and ``load_latency_cycles`` of ``workload`` (16). The latency passes; placed timing is in the top's record.
   * - 14
     - The top's 2% IR share fails with bumps 50 um apart.
     - high
     - Each rail's bumps every 30 um with one feed point per bump, and the strap widths and the M6 and M7 share for
       power written in the plan.
     - Static IR drop of the top with the bump sources. Fails: 15.7% (VDD) and 22.0% (VSS) at 404 mW in sign-off run r6. Traced on r6's layout, the grid of 966a8a8 (M8 and M9 straps of 2 um every 6 um, the partition halo fixed, the partitions' supply straps in pieces) reads 1.28% and 2.01%, not yet judged by sign-off (``runs/gsu/top-route.rst``).
   * - 15
     - The spine tap arrived one buffer stage early, about 50 ps against the 15 ps limit.
     - high
     - The spine taps are third leaves of the column buffers with matched wire and load, and the partition ports get
       hold budgets as well as setup budgets.
     - Tap arrivals at SS and FF from the flat timing script. Fails on run r6: each column's partition pins and tap lie within 3.3 ps, but the west arm is 30.0 ps later than the east at SS (25.0 ps at FF) after routing.
   * - 16
     - The buffer holds one beat, and two stores with ``n`` of 1 follow each other with the second beat late. Both pass
       a test against the held count, and the second writes stale data.
     - high
     - A store reserves its beat at the edge that issues its first cycle, and the test is made against the unreserved
       count.
     - ``store_data`` (the issue model's directed case: beat D1, stores S1 and S2, load L, late beat D2) and the issue model. Passes.
   * - 17
     - A two-entry store buffer holds each beat for three cycles, so stores stream at two thirds of a store per cycle
       at best.
     - high
     - Three entries, with ``st_ready`` a register that is high while at most two beats are held after the edge,
       counting the release at that edge. The issue model showed that a fourth entry would never fill under this
       rule.
     - ``stream`` (stores streamed with data ahead) and ``store_data`` (exactly three beats taken ahead of their stores). Passes.
   * - 18
     - A bound written while requests wait in the queue applied to requests accepted before the write, and a request
       accepted after a completed write could still see the old bound.
     - high
     - The index is compared before the queue, the entry holds the active and faulting masks, and a BOUND write
       completes only after the core acknowledges it.
     - ``bound`` (ten bound writes, each followed in the first cycle by a request between the old and new bound, and queued requests keeping the old bound). Passes.
   * - 19
     - Lane-sliced partition pins make 1,024 to 1,536 wires cross the partition's mid-width, against about 990 tracks
       on M4.
     - high
     - Data pins are ordered by bit, with the 16 lanes of each bit adjacent, in all four copies.
     - The partition's trial global route on M2 to M5 with bit-ordered pins: no overflow, 48% of resources used (``runs/gsu_bank/place.rst``). Passes.
   * - 20
     - The top's IR check had no figure for the four partitions' power.
     - medium
     - None needed in the limits. The sign-off command adds each hardened block's own measured power, its 32 macros at
       4 mW included, at the block's supply pins.
     - Static IR drop of the top with each partition's own power. Sign-off run r6 counted 83.36 mW for each partition, and the drop fails as under 14.

Write select and broadcast registers
------------------------------------

The change that registers the partition's write select and the whole partition command bus in the spine, for a load
latency of 16 cycles, was reviewed in the same way from the requirements, the implementation plan and the interface
specification alone. No fault was found in these cases: a read sampled one edge after a write to the same line, in
the partition and through the broadcast register, a reset of ``rst_n`` alone with writes in the broadcast, command and
select registers, the partition's chains (350 of 400 flops), the latency of 16 of 18 cycles, the 64 to 80 requests
taken before ``req_ready`` falls, the ``st_ready`` rule, the conflict count, fault capture and result order, and the
partition's added 216 um2 against its outline.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - The plan only requires the broadcast register's paths to be no longer than those of the old sources. A register
       beside the store buffer head at the west end meets that rule, yet it drives the same 260 um to the east
       partitions (510 ps by the plan's repeater figures) from a gated spine clock. With the 217 ps of skew that the
       first full pass measured, ``cmd_wdata`` then needs 727 ps against its input budget of 650 ps.
     - high
     - None yet. The placer puts the register between the store buffer and the partitions, and the first full run
       measures both paths. If they miss, each bit's flop is placed halfway between its west and east pins (67.6 um
       from each, farthest pin 92 um, about 265 ps) and the path from the head beat gets a budget of its own. The
       spine's registers are now clocked to the partitions' register time, which takes out the measured skew.
     - Flat timing at SS with extracted parasitics on the ``cmd_*`` pins of all four partitions. Open, because the
       plan has no figure with the register in place.
   * - 22
     - The broadcast register's 1,169 flops take 426 um2 as scan flops, 3.4% of the spine's 12,561 um2. The top then
       starts at about 51.7% (with the two added sideband stages) against the required 48%, in a frozen outline whose
       spine already overflows on M4 and M6. The plan counts the partition's added area but not the top's.
     - high
     - The outline is sized again once, after both new stages were synthesized (case 26): 5,452 um2 of top cells
       and 1,170 um2 of queue SRAMs in a spine of 187 rows give 48.4% at the start.
     - The targets check on the floorplan of the first full run at the new outline (``utilization_start``, within
       one point of 48%). Open until that run.
   * - 23
     - Run 15 missed hold by 20.1 ps at FF from the lane data registers through the AND-OR into the SRAM write data.
       The select register now drives these pins straight from flops, so with the same clock arrivals the miss grows
       by the AND-OR's delay on all 512 data pins. The plan leaves this to hold repair, with no count of buffers
       against the 10% limit.
     - medium
     - Hold repair after the tree uses the kit's delay cells, and the repair after routing follows. The hold buffer
       area is held under 10% of the partition's cells by the targets check. A clock leaf for the select register
       later than its SRAM's is the fallback.
     - Hold at FF after the partition's clock tree and routing, with the hold buffer area. Open.
   * - 24
     - A store with two lines in bank 0 whose beat is accepted at edge B, nine or more edges after the store, issues
       at B+1 and B+2 and has ``res_valid`` after B+8. The specification gives 7 cycles after the beat, or 16 after
       acceptance, for every late store.
     - low
     - The specification gives 6 + ``n`` cycles after the beat, or 15 + ``n`` after acceptance, for a store that
       waits at the rank stage with the unit otherwise idle.
     - The specification now gives 6 + ``n`` and 15 + ``n``. The bench's ``store_data`` test checks the exact result
       edge of idle stores with ``n`` of 1 and 2 at beat delays of 0 to 20 cycles, and of the loads that read them.
   * - 25
     - The plan still gives 223 or 224 flops in each of the top's 30 ``clk`` chains, and 49.4% and 48.2% at the start
       in the freeze table. With the new registers the top's chains hold about 263 or 264 flops, and the partition
       starts at about 51.6%.
     - low
     - The plan's scan and freeze figures are updated. Every chain stays under 400 flops.
     - The floorplan and scan check of the placed design (chains of at most 400 flops) in CI.

Revision after the first full pass
----------------------------------

The plan's revision after the first full pass (partition run 15, top run r11) was also reviewed from the requirements
and the revised plan alone. Its budgets were recomputed, and the IR split and the latency of 16 cycles held. These
faults were found and fixed in the revision.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 26
     - The new outline and the die-area goals were sized from run 15 and r11 without the revision's own register
       stages. With about 590 flops after the write select and 1,024 on the store broadcast, the partition starts at
       54.3% and the spine at 51.2%, and 77.0 or 76.6 um is no whole number of rows.
     - high
     - The outline is sized once, after both stages are synthesized, in whole sites and an even number of partition
       rows. The die-area goals are caps at the larger case (10,300 and 58,000 um2), and the project's targets check
       holds the utilization and the aspect.
     - Synthesis and floorplan at the new outline: the partition starts at 51.7% (131.004 x 77.76 um), and the top
       at 48.4% by count with a die 1.309 to 1 and 57,925 um2. The targets check on the full run at this outline is open.
   * - 27
     - Moving the queue SRAMs against one spine edge gains no track and covers about 1,230 pins of a west partition,
       715 of them facing the macro bodies with at most 570 M5 tracks left over them once the local grid is in.
     - high
     - The cluster keeps pin access bands to both partition edges, and its place comes from the congestion map by
       layer. The local grid's straps are counted against the same cut.
     - Congestion by layer round the cluster from r11's global route: 4,683 of 8,709 overflowed edges lie in the
       spine at x 13 to 85 um. A lying cluster at mid-spine reached 942 overflowed edges at placement against 3,203
       upright, but needs a new SRAM grid and is not yet in a full run. The local grid takes 20.4% of the M5, 14.7% of
       the M6 and 22.5% of the M7 tracks over the cluster. Open.
   * - 28
     - The H-tree's budget of 250 ps lay below r11's clean arm (272.7 to 275.8 ps), and four more spine leaves on the
       column buffers would add about 40 um of wire and load to them. The quarter-point taps lie 30 to 35 um from
       the column centres against a partition leaf's 24 um.
     - medium
     - The H-tree gets 275 ps. Each spine tap has its own buffer at the column centre, so the partition leaves keep
       their load, and the H-tree is routed and fixed before signal routing.
     - Tap arrivals at SS in the top's tree step: within 7.4 ps (226.2 to 233.5 ps at placement) in a trial on r11's
       placement. Flat timing of the full run at SS and FF is open, and the H-tree is not yet routed ahead of the
       signals.
   * - 29
     - A port register window of 30 ps either side of the mean kept the west edge's hold debt: in r7 the store buffer
       sat 27 to 30 ps late and the request registers 10 ps late, inside such a window, on about 3,400 input flops.
     - medium
     - One-sided windows: input port registers from 30 ps early up to the mean, output port registers from the mean
       up to 30 ps late.
     - The top's tree step aims input port registers at 15 ps before the target and output port registers at 15 ps
       after it. In the trial on r11's placement 1,001 of 3,372 input and 27 of 1,051 output port registers stayed
       outside their windows. Hold at the port registers and the west edge's hold cell count are open until the
       full run.

Byte-sliced partition macros
----------------------------

Partition run 16 routed globally with 1,393 overflowed gcell edges, 1,154 of them on M4 at mid-width, because each
SRAM held one element and half of every macro's data crossed the partition's middle to the pins of its bits. Each
macro now holds one byte of every element (plan, Addressing and Partition floorplan). The change was reviewed from
the requirements and the changed plan alone, with a bench of the partition at 8 and 4 elements a line. It found no
fault in storage, order, reset or pin timing, and these faults in the documents and the project's tests.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 30
     - The partition width moved from 131.004 to 130.896 um (a multiple of 0.432 um, so the top's channel stays
       9.072 um), and the plan and README still gave the old outline, core and SRAM channel.
     - medium
     - The freeze section, the partition and top floorplans and the README give the new outline.
     - The targets check and the floorplan check on the full run at the new outline.
   * - 31
     - The select register has nine write enable flops (eight slot enables and one for all macros), so 594 flops,
       and the partition 2,798, not 593 and 2,797.
     - low
     - The plan's counts are corrected. The chains stay at 350 flops.
     - Synthesis of the partition: 2,798 flops swapped to scan flops at the floorplan.
   * - 32
     - Byte ``m``'s pins do not lie at 16.2m to 16.2(m+1) um: the control pins take 61.6 to 68.8 um between bytes 3
       and 4, and the read enable, write enable and word address also run the whole width.
     - low
     - The plan gives about 15.3 um a byte and lists every signal that runs the whole width. Each macro's pin
       column lies inside its own byte's pin span.
     - Pin and macro positions read from the floorplan database of the full run.
   * - 33
     - The partition's setting for one tie cell on every constant macro pin gave the write masks as its reason, and
       no macro pin is constant now.
     - low
     - The setting is removed.
     - The floorplan stage of the full run.
   * - 34
     - Every write now enables all eight macros (in a partition bench, 10,432 macro write enables against 7,019
       for the same 449,216 mask bits). The macro's Liberty charges the write clock's energy on every edge, so no
       power report shows the change.
     - low
     - The plan says so, and the SRAM power figures are marked as estimates.
     - None: the macro views cannot show it.
   * - 35
     - The partition's own bench is built for 8 elements a line only, so the 4-element slots ``{line[7], offset}``
       have no project test.
     - low
     - Listed as a weakness. ``LINE_ELEMS`` stays at 8.
     - None in the project. The review's own bench passed at 4 elements a line (3,404 cycles).

Reset link between the clock domains
------------------------------------

The reset handshakes' loop flops had no reset, so the four-state check of the netlists failed. They were replaced by
a reset synchronizer of each domain's reset in the other domain, each release taken through a two-flop synchronizer
(``runs/gsu/reset-handshake.rst``). The change was reviewed from the requirements and the changed plan and interface,
with STA on a synthesized netlist and RTL benches of the register block.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 36
     - The other domain's reset reaches ordinary logic asynchronously: the reset synchronizer outputs ``core_up``
       (``hclk``) and ``ahb_up`` (``clk``) feed the link, refusal and clear terms of a domain that is not in reset,
       with 151 to 306 ps to the registers at SS. With ``rst_n`` falling 0.1 ns before an ``hclk`` edge while a BOUND
       write waits, a 150 ps split gives either a three-cycle ERROR or an OKAY write that has no effect.
     - high
     - Each domain uses a synchronized copy of the other's reset synchronizer output, and the synchronizer output
       itself only feeds that copy and the acknowledge.
     - The handshake model with the synchronized copies and the release stage (the copies alone failed it at
       515,235 states). The split-edge bench of the register block now ends in a clean two-cycle ERROR with BOUND
       unchanged either way. No layout has been built from it yet.
   * - 37
     - The bound of 1,000 ps from ``hresetn`` into the ``clk`` reset synchronizer counts the port's input delay of
       1,000 ps, so it leaves 13.8 ps on a synthesized netlist and -276.6 ps at r14's global route.
     - medium
     - A bound of 2,000 ps would break the locked limit of 1.0 ns on ``set_max_delay``, so ``hresetn`` reaches
       ``clk`` only through a register of ``hclk`` and the existing bound between the domains, and both exceptions
       are gone.
     - The early sign-off groups on a synthesized netlist (sdc 23 of 23, exceptions 3 of 3). r14's sign-off read
       -221.7 ps on the old constraint.
   * - 38
     - A glitch on ``hresetn`` that ``hclk`` never samples drops the core's link, and the AHB side never resends, so
       ``req_ready`` stays low until the next reset or BOUND write while STATUS reads 1.
     - medium
     - With ``hresetn`` registered, a pulse that no ``hclk`` edge samples has no effect anywhere, and the
       interface says so.
     - The glitch bench of the register block.
   * - 39
     - A BOUND write in the first ``hclk`` cycle after ``hresetn`` is sent in place of the resend, so ``req_ready``
       rises with the written bound while BOUND still reads the old one, not as the interface describes.
     - low
     - The interface and plan give the order that the RTL has.
     - The first-cycle bench of the register block: ``req_ready`` rises with the written bound.
   * - 40
     - At the first ``clk`` edge with ``hresetn`` low the core keeps its bound, and ``req_ready`` falls one edge later
       than the interface says.
     - low
     - The interface gives the edges that the RTL has.
     - Edges measured in RTL simulation of the register block.
   * - 41
     - After the fix, a one-cycle ``hresetn`` clears the core's fault record for 4 ``clk`` edges, and the fault of
       the last request accepted before ``req_ready`` falls arrives at the last of them. Where the fall of the reset
       synchronizer's output reaches its synchronized copy later than its release, the record is cleared for only 3
       edges, and a fault from before the reset stays in FAULT (a bench with 0.1 ns added on that path).
     - medium
     - The core keeps its record cleared for as long as the link is down, not only while its copy of the reset is
       low, and the interface now says that FAULT never shows the fault of a request accepted before ``req_ready``
       falls (the rule that the bench's ``ahb_reset`` run already assumed). A one-cycle ``hresetn`` now clears the
       record at 5 edges, or 4 when the fall reaches the copy late, and the last fault arrives at the last of them.
       The review of the change also found the conflict count unspecified while the reset is applied, and the
       interface now gives the edges at which it stays at zero.
     - ``make reset-link`` (Icarus, in CI and the full run, the fall of ``ahb_up`` into its ``clk`` copy delayed by 0
       and 0.1 ns, ten reset phases each): 10 of 10 pass at both delays, and 5 of 10 failed at 0.1 ns before the
       change. The conflict count's window is not tested by a bench.
   * - 42
     - A BOUND write abandoned by ``hresetn`` can still reach the core, which then checks requests against it for
       up to about two ``clk`` edges after the reset edge, where the interface says they see the old bound.
     - low
     - The interface states it. A toggle already in flight cannot be recalled.
     - Bench run ``abandoned_bound``: BOUND writes with ``hresetn`` low at one ``hclk`` edge 1 to 7 edges after the
       write starts, in both directions and three rounds (42 steps, a load accepted at every ``clk`` edge). It passes.
       With the toggle launched one ``hclk`` edge before the reset, loads met the abandoned value up to the fourth
       ``clk`` edge after the reset edge, the last one with ``req_ready`` high, which the interface allows, and every
       load after ``req_ready`` rose met 0x1000.
   * - 43
     - The bound compare reads a copy of the core's bound registered one edge later, beside the comparators (a
       timing fix after freeze). With a request accepted at every edge, the one accepted at the edge of the core's
       load is checked against the previous bound (60 of 60 BOUND writes in a review simulation), where the plan said
       that no request could see the lag. The interface did not say that the order is free while a BOUND write is in
       progress, which the argument needs, and the plan placed the load edge inside the write's data phase also after
       ``hresetn`` abandons the write.
     - low
     - The plan and the comment give the edge, and the interface states that the order is free while the write is in
       progress and names the abandoned value in the ``hresetn`` rules. No request accepted after a write ends or
       after either reset sees the old bound (first accept one edge after the copy has the resent bound).
     - The bench (15 of 15, it accepts either bound while a write is open) and the RTL four-state check, in both power-up
       orders. The review simulation of 300 writes at drifting phases and 400 with random resets is not in the
       repository.

