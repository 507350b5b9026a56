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
     - Five register stages of two levels, for a load latency of 14 of 18 cycles.
     - Placed timing at SS of the top, and ``load_latency_cycles`` of ``workload`` (14). The latency passes; placed timing is in the top's record.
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
