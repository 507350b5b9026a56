Mutants on the first passing bench
==================================

``signoff run signoff/gsu.toml --only mutants -j 4`` ran on the RTL of commit 1729587, the first with every bench run
passing, and took 506 s. It drew 30 mutants over all modules and 20 in control logic. The benches caught 28 of the 30
(bar 26) and 19 of the 20 (bar 14), so the check passed::

   PASS  mutants      2 of 2 items passed, 506 s
     note: survivor 9 (all): rtl/gsu_clock_gate.sv:9: ... test_enable stuck at 1 at pin SE of u_bank1.g_wdata[15].u_gate.u_icg
     note: survivor 10 (all): rtl/gsu_core_regs.sv:244: u_regs.u_core.bound_seen_q stuck at 0
     note: survivor 102 (control): rtl/gsu_core_regs.sv:231: '&& (!snapshot_sent_q' stuck at 1, in the logic of u_regs.u_core.send

We read each survivor against the specification to find a better test. None was found, because none changes an
output that the specification fixes.

Survivor 9
   The store-data gate of one bit group in bank 1 stays open, so its 64 flops load on every cycle instead of only for
   writes. The write select reads them only in a write cycle, which loads them anyway, so no output differs. It is a
   power-saving enable whose extra loads nothing uses.

Survivor 10
   With the core's bound-seen flop stuck at 0, the core takes the held bound again at every edge while the synchronized
   request toggle is 1. The held data changes only at a launch, together with the toggle, so the core can take a new
   bound up to two edges before its toggle arrives. Only a request accepted in those edges could tell, and the
   specification leaves the order free for requests accepted while a BOUND write is in progress.

Survivor 102
   The core sends a snapshot at every acknowledge instead of only when its content changed. The copies in ``hclk`` are
   then refreshed more often with the same values, which no register read can tell apart.

CI runs mutants at the top level on every landing from now on.
