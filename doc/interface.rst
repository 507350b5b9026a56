Interface of the gather-scatter combining unit
==============================================

The unit ``gsu`` performs 16-lane indexed loads and stores of 64-bit elements on its own 32 KB memory. A request arrives
on the request port, its store data (if any) arrives on the store data port, and one result beat per request leaves on the
result port, in the order in which the requests were accepted. A 32-bit AHB-Lite slave on its own clock holds the index
bound, the fault status and a conflict-cycle counter. This page gives everything that is seen at the ports and registers,
and is the basis of the testbench and the reference model.

Clocks and resets
-----------------

============ ========= ================================================================================
Port         Clock     Function
============ ========= ================================================================================
``clk``      --        Core clock, 1.0 ns in functional mode, 10 ns in scan shift
``rst_n``    async     Core reset, active low, asserted asynchronously, released through a synchronizer
``hclk``     --        AHB clock, 1.6 to 2.5 ns, asynchronous to ``clk``, 10 ns in scan shift
``hresetn``  ``hclk``  AHB reset, active low, synchronous to ``hclk``
============ ========= ================================================================================

All timing below is in rising edges of the named clock. Cycle counts on the core ports are in ``clk`` cycles.
Timing is signed off with ``hclk`` at 2.0 ns. ``hclk`` may stop between AHB transfers while the core goes on working,
but after a core reset ``req_ready`` rises only once ``hclk`` runs again.

Request port (west edge, ``clk``)
---------------------------------

==================== ===== ========== ===============================================================
Signal               Dir   Width      Meaning
==================== ===== ========== ===============================================================
``req_valid``        in    1          A request is offered
``req_ready``        out   1          The unit takes the request at this edge if ``req_valid`` is high
``req_store``        in    1          1 for a store, 0 for a load
``req_tag``          in    8          Returned with the result beat
``req_base``         in    16         Base element address
``req_index``        in    256        Lane k index at bits 16k+15 to 16k
``req_mask``         in    16         Lane k takes part when bit k is set
==================== ===== ========== ===============================================================

A request is accepted at a rising edge of ``clk`` where ``req_valid`` and ``req_ready`` are both high. The sender may
change or drop an offered request that was not accepted.

Lane k of a request uses the element address ``(req_base + index_k) mod 4096``. The lane is *active* when its mask bit
is set and ``index_k`` is below the index bound (the ``BOUND`` register) as held by the core when the request is
accepted. A lane whose mask bit is set and whose index is at or above the bound is *faulting*. A lane whose mask bit is
clear is neither, whatever its index.

Store data port (west edge, ``clk``)
------------------------------------

=============== ===== ======= ===============================================================
Signal          Dir   Width   Meaning
=============== ===== ======= ===============================================================
``st_valid``    in    1       A store data beat is offered
``st_ready``    out   1       The unit takes the beat at this edge if ``st_valid`` is high
``st_data``     in    1024    Lane k data at bits 64k+63 to 64k
=============== ===== ======= ===============================================================

A beat is accepted at a rising edge of ``clk`` where ``st_valid`` and ``st_ready`` are both high, with ``st_data`` as
presented at that edge. The sender may change or drop an offered beat that was not accepted.

Store data beats are taken in order, and the i-th accepted beat belongs to the i-th accepted store request, including a
store that has no active lane. The port is decoupled from the request port. A beat may be accepted before its store
request (up to three beats are held) or any number of cycles after it. The sender must never make the store data
handshake wait for the request handshake, or the reverse. A store does not reach the memory until its beat has been
accepted, and requests behind a store wait for it. Lanes that are not active ignore their data.

Result port (east edge, ``clk``)
--------------------------------

=============== ===== ======= ====================================================================
Signal          Dir   Width   Meaning
=============== ===== ======= ====================================================================
``res_valid``   out   1       A result beat is present in this cycle
``res_tag``     out   8       The request's tag
``res_lanes``   out   16      The request's active lanes
``res_fault``   out   1       At least one lane of the request was faulting
``res_data``    out   1024    Lane k data at bits 64k+63 to 64k
=============== ===== ======= ====================================================================

The result port has no back-pressure. Every accepted request produces exactly one beat, and beats leave in acceptance
order. ``res_tag``, ``res_lanes``, ``res_fault`` and ``res_data`` are defined only while ``res_valid`` is high.

For a load, lane k of ``res_data`` holds the element at lane k's address if the lane is active, and zero otherwise.
For a store, ``res_data`` is zero. In both cases ``res_lanes`` shows the active lanes (for a store, the lanes whose data
was written or lost to a higher lane on the same element).

Memory semantics
----------------

Requests take effect in acceptance order. A load sees every store of the requests accepted before it, and no store
accepted after it. When several active lanes of one store name the same element, the highest such lane's data is
written. When several active lanes of one load name the same element, each of them receives it. Faulting lanes make no
access. The memory is not cleared by either reset.

Throughput and latency
----------------------

A request occupies the bank issue stage for ``n`` cycles, where ``n`` is the largest number of distinct lines that its
active lanes name in any one bank, and at least 1. A bank is ``address[4:3]`` and a line within it is ``address[11:5]``
(eight elements a line). With no store waiting for data, requests are accepted and completed at one per cycle while
every request has ``n`` of 1, and each further line in the busiest bank adds one cycle.

A load accepted with the unit idle and with ``n`` of 1 has its result beat 16 cycles later: accepted at edge 0,
``res_valid`` is high after edge 16. The specification's limit is 18 cycles. A store whose data beat is already
held behaves the same. A store whose beat comes late waits at the rank stage, and requests behind it wait too. With
the unit otherwise idle, its ``res_valid`` is high 6 + ``n`` cycles after the edge that accepts the beat, or 15 + ``n``
cycles after its own acceptance, whichever is later (7 and 16 for ``n`` of 1).

The queue holds 64 requests. While the issue stage is stalled (for example by a store whose data has not come), at
least 64 and at most 80 further requests are accepted before ``req_ready`` falls. ``st_ready`` is high in a cycle when at
most two beats are held after the edge that starts it, counting that edge's take and release, so data offered ahead of
need streams at one beat per cycle.

AHB-Lite slave (south edge, ``hclk``)
-------------------------------------

=============== ===== ======= ===============================================================
Signal          Dir   Width   Meaning
=============== ===== ======= ===============================================================
``hsel``        in    1       Slave select
``haddr``       in    12      Byte address
``htrans``      in    2       NONSEQ and SEQ start a transfer; IDLE and BUSY do not
``hwrite``      in    1       Write transfer
``hsize``       in    3       Only 3'b010 (word) is supported
``hwdata``      in    32      Write data, in the data phase
``hready``      in    1       Previous transfer complete on the bus
``hreadyout``   out   1       Low to extend the data phase
``hrdata``      out   32      Read data, valid in the last cycle of the data phase
``hresp``       out   1       1 for ERROR (two-cycle response)
=============== ===== ======= ===============================================================

A transfer starts when ``hsel``, ``htrans[1]`` and ``hready`` are high at an ``hclk`` edge. Its data phase ends at the
first later edge with ``hreadyout`` high. A transfer with ``hsize`` other than word gets an ERROR response and has no
effect. The ERROR response is the usual two cycles: ``hresp`` high with ``hreadyout`` low, then ``hresp`` high with
``hreadyout`` high.

Registers
---------

Only bits 11 to 2 of ``haddr`` are decoded. Unlisted words read as zero and ignore writes, with an OKAY response.
Writes to CONFLICTS and STATUS are ignored with an OKAY response as well.

=========== ========== ====== ========= ===================================================================
Offset      Name       Access Reset     Fields
=========== ========== ====== ========= ===================================================================
0x000       BOUND      RW     0x1000    [16:0] index bound; [31:17] read as zero
0x004       FAULT      RW1C   0         [31] valid, [27:24] lane, [23:16] tag, [15:0] index; writing bit 31 as 1 clears
0x008       CONFLICTS  RO     0         [31:0] replay cycles counted by the core
0x00C       STATUS     RO     0         [0] core ready: out of reset and holding the value of BOUND
=========== ========== ====== ========= ===================================================================

BOUND
   A write takes effect in the core before its data phase ends, because ``hreadyout`` is held low until the core
   acknowledges the new value. A request accepted after that edge is checked against the new bound. For requests
   accepted while the write is in progress the order is free. Requests accepted earlier keep the result of the check
   against the bound they saw, wherever they are in the queue. A write gets an
   ERROR and has no effect if ``hclk`` sees the core reset (see Resets) before the acknowledge arrives. The core can
   enter reset after it has taken the value and before its acknowledge reaches ``hclk``. The write then completes
   OKAY if its acknowledge reaches ``hclk`` before ``hclk`` sees the reset, and the core gets the value again by the
   resend. Otherwise it ends in ERROR as above, and at the rated clocks no request checked against the value it left
   in the core reaches the memory before the reset drops it.

   After ``hresetn``, the ``hclk`` side first sends a bound at the sixth ``hclk`` edge with ``hresetn`` high. A write
   whose address phase is at one of the first four ``hclk`` edges with ``hresetn`` high waits for the link and is sent
   in place of the reset value, so ``req_ready`` rises with the written value and never with 0x1000. A later write may
   find 0x1000 sent first. ``req_ready`` then rises about 14 ns after ``hresetn`` rises, and the write's value follows.

FAULT
   The core records the first faulting request: its tag, the lowest faulting lane and that lane's index. Later faults
   are not recorded while valid is set. A write with bit 31 set clears the record, with ``hreadyout`` held low until the
   core acknowledges. A fault of a request accepted after the clear's data phase ends is recorded. For requests accepted while the clear is in progress the order is free. A write
   with bit 31 clear has no effect. A clear while the core is in reset gets an ERROR. A read returns the core's record
   as copied into ``hclk``. A change in the core waits at most for the copy in flight to be acknowledged and for its
   own copy to cross, so the copy lags the core by at most 7 ``hclk`` cycles plus 2 ``clk`` cycles, with one cycle
   more for each synchronizer whose first flop misses (16 ns with ``hclk`` at 2.0 ns and ``clk`` at 1.0 ns).

CONFLICTS
   Adds one in every issue cycle after a request's first (``n - 1`` for each request), so a read during a request's
   replay shows part of its ``n - 1``. It wraps at 2^32. A read returns a copy that lags the core by at most 7
   ``hclk`` cycles plus 2 ``clk`` cycles, with one cycle more for each synchronizer whose first flop misses, as for
   FAULT. It reads zero after either reset until the core sends its first copy.

STATUS
   Bit 0 is high when the core holds the bound that BOUND shows and no bound transfer is in progress, so it is low
   during a BOUND write as well as after either reset until the resent bound has reached the core. ``req_ready`` is low
   from either reset until the core holds the resent bound.

Resets
------

``rst_n`` alone (core reset)
   The core stops at once. ``req_ready``, ``st_ready`` and ``res_valid`` are low in every cycle in which ``rst_n`` is
   low, whatever the clock does, and stay low through the third ``clk`` edge after it rises. ``st_ready`` is high
   after that edge, so a beat can first be accepted at the fourth. Queued and in-flight requests and held store data
   beats are dropped without result beats. A store that was in flight may or may not have been written, one element
   at a time, so each element that it names holds afterwards either its old value or the value that the store would
   have written. A store whose data beat had not been accepted writes nothing. The fault record and the conflict
   counter are cleared in the core. ``hclk`` sees the core reset through a two-flop synchronizer, at the third
   ``hclk`` edge after ``rst_n`` falls, or the fourth if the first flop misses the fall. From that edge STATUS[0] is
   low, and FAULT and CONFLICTS read zero until the core sends new copies.

   A BOUND write or a FAULT clear that is waiting at that edge, or that starts at or before the second ``hclk`` edge
   after the core leaves reset, gets an ERROR. The core leaves reset at the second ``clk`` edge after ``rst_n`` rises,
   and each of these edges comes one later where a synchronizer's first flop misses. A later transfer waits for the
   link and completes OKAY. For example, with ``rst_n`` falling 0.3 ns after ``hclk`` edge 0 while a BOUND write
   waits, the transfer ends at edge 5 after the two ERROR cycles that follow edges 3 and 4. BOUND keeps its value and
   is sent to the core again, and ``req_ready`` rises only when the core holds it.
   Reads are answered.

``hresetn`` alone (AHB reset)
   The registers return to their reset values at the first ``hclk`` edge with ``hresetn`` low. From that edge
   ``hreadyout`` is high and ``hresp`` low while ``hresetn`` stays low, and a transfer in progress is abandoned. The
   core gets the reset from an ``hclk`` register that samples ``hresetn``, through a reset synchronizer and a two-flop synchronizer in ``clk``. At
   the third ``clk`` edge after the first ``hclk`` edge with ``hresetn`` low, or the fourth if the first flop misses
   the change, the core clears its fault record and its conflict count and stops holding a bound, and ``req_ready``
   falls one edge later. The record stays clear until ``req_ready`` rises again, so FAULT never shows the fault of a
   request accepted before ``req_ready`` falls. The count stays at zero up to the fourth ``clk`` edge after the first
   ``hclk`` edge with ``hresetn`` high, or the fifth if the first flop misses the change, so requests that leave the
   issue stage until then add nothing to it. A pulse on ``hresetn`` that no ``hclk`` edge samples has no effect. The
   core keeps its bound value and the requests already accepted, and a request accepted while ``req_ready`` is still
   high is checked against the old bound, or against the value of a BOUND write that the reset abandoned if that value
   reached the core first. The reset value of BOUND is then sent again, and ``req_ready`` rises when the core holds it.
   A transfer that starts at the first edge with ``hresetn`` high is taken normally. A BOUND write in that cycle waits
   for the link and is sent in place of the reset value, as described under BOUND.

Outputs during and after a reset
   The control outputs are ``req_ready``, ``st_ready``, ``res_valid``, ``hreadyout`` and ``hresp``. Each of them is 0
   or 1 at every edge from the first edge with its domain's reset low onwards, once both resets have been applied
   after power-up, whatever state the flops powered up in, and stays so through either reset alone later.
   ``res_tag``, ``res_lanes`` and ``res_fault`` are defined at the edges where ``res_valid`` is high. ``scan_out``
   shows the last flop of each chain and is defined only once the chain has been loaded in shift mode. In shift mode
   the control outputs of a clock follow the chains that run through their registers, and flops that no reset clears
   (``res_data``, for one) shift through them, so they too are defined only once that clock's chains have been loaded.

First cycle after a reset
   After ``rst_n`` rises, the first request can be accepted at the first edge where ``req_ready`` is high, and is
   treated like any other. After ``hresetn`` rises, the first transfer is taken at the first edge.

Scan
----

============== ===== ======= ===============================================================
Signal         Dir   Width   Meaning
============== ===== ======= ===============================================================
``scan_en``    in    1       Shift enable; also the test enable of every clock gate
``scan_in``    in    64      Chain inputs
``scan_out``   out   64      Chain outputs
============== ===== ======= ===============================================================

``scan_en`` must be low in functional mode. Chains 0 to 31 run through the four bank partitions (chains 8b to 8b+7 in
bank b), chains 32 to 61 through the core logic of the top level, and chains 62 and 63 through the ``hclk`` logic.
Chains hold at most 400 flops each. Scan flops in ASAP7 have an inverting output, so a chain may invert its data.

Bank partition ``gsu_bank``
---------------------------

The partition is seen only inside the unit, but its ports are specified here because it is built and timed on its own.
It holds 128 lines of eight 64-bit elements. Everything is in ``clk``.

================= ===== ======= ======================================================================
Signal            Dir   Width   Meaning
================= ===== ======= ======================================================================
``rst_n``         in    1       Synchronous reset, active low, from a register of the top level
``cmd_valid``     in    1       A command for this bank
``cmd_write``     in    1       1 to write, 0 to read
``cmd_line``      in    7       Line within the bank
``cmd_lanes``     in    16      Lanes that take part
``cmd_offset``    in    48      Lane k element offset at bits 3k+2 to 3k (shared by all banks)
``cmd_wdata``     in    1024    Lane k store data at bits 64k+63 to 64k (shared by all banks)
``rsp_valid``     out   1       A command was served three cycles ago
``rsp_lanes``     out   16      Lanes served by that command
``rsp_data``      out   1024    Lane k read data
``scan_en``       in    1       Shift enable
``scan_in``       in    8       Chain inputs
``scan_out``      out   8       Chain outputs
================= ===== ======= ======================================================================

A command sampled at edge t has its write select registered at edge t+1, accesses the memory at edge t+2, and its
response is held after edge t+3. Reads pass the select stage as well, so commands reach the memory in the order in
which they were sampled. For a read,
lane k of ``rsp_data`` is element ``cmd_offset[k]`` of line ``cmd_line`` when ``cmd_lanes[k]`` is set. For a write,
each element that some lane in ``cmd_lanes`` names is written with the data of the highest such lane, and
``rsp_data`` is zero. ``rsp_lanes`` is ``cmd_lanes`` of the command, and zero with no command. ``rsp_data`` is zero in
every lane not set in ``rsp_lanes`` in every cycle, including cycles with no command and cycles that write, so the top
level merges the four responses with an OR. A read sampled one edge after a write to the same line sees the write.
``rsp_valid`` is set for every command, read or write, including one with no lane set. The ``cmd_*`` fields other
than ``cmd_valid`` have no effect in a cycle without a command.

At an edge with ``rst_n`` low no command is taken, and after it ``rsp_valid``, ``rsp_lanes`` and ``rsp_data`` are
zero, so commands in flight give no response. A write sampled two edges before the first edge with ``rst_n`` low is
still written at that edge, and a write sampled at the edge just before it is not written. The memory keeps its
contents through a reset, and a reset of one cycle is enough.

SRAM models
-----------

The unit uses ``fakeregfile_64x64`` and ``fakeregfile_128x64`` macros, each with one read port and one write port on
the same clock. The project's models have the macros' pins: ``rclk``, ``ren_in``, ``raddr_in``, ``rdata_out``,
``wclk``, ``wen_in``, ``waddr_in``, ``wdata_in`` and ``wmask_in``. A write at an edge with ``wen_in`` high stores
``wdata_in`` in the bits set in ``wmask_in``. A read at an edge with ``ren_in`` high gives the word on ``rdata_out``
218 ps after the edge, and ``rdata_out`` holds while ``ren_in`` is low. A read and a write of the same address at the
same edge return the old word.
