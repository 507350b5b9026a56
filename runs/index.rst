Runs
====

Every run that decided something, with its record. Figures are at SS in functional mode, from placement with ideal
clocks up to the first full pass. Figures of partition run 9 and top run r6 come from their sign-off runs, with
extracted parasitics, the worst hold over all corners and modes, and the router's violation count after its last
round.

========= ========== ================ ========= ========= =========== ============= ========= ========================
Level     Run        Stage reached    WNS (ps)  TNS (ps)  Hold (ps)   GR overflow   DRC       Area (um2, cells/total)
========= ========== ================ ========= ========= =========== ============= ========= ========================
gsu_bank  1          global placement -0.59     -1.47     not read    not run       not run   n/a
gsu_bank  2          global placement -0.63     -1.43     not read    not run       not run   n/a
gsu_bank  3          global placement +52.6     0         not read    not run       not run   n/a
gsu_bank  4, 5       detailed place   failed    n/a       n/a         not run       not run   DPL-0036, DPL-0033
gsu_bank  6          global placement +62.1     0         +19.8 (FF)  0 (trial)     not run   n/a
gsu_bank  7          global placement +56.3     0         +19.1 (FF)  not run       not run   2,768 / 5,015
gsu       spine 38   global placement +42.6     0         not read    325,297       not run   see record
gsu       spine 48   global placement +2.9      0         not read    197,328       not run   see record
gsu       final      global placement 0 (met)   0         met (FF)    220,264       not run   see record
gsu       r3         global placement +4.8      0         +0.5 (FF)   not run       not run   5,345 (cells)
gsu_bank  9          GDS, sign-off    -88.7     -3,967    -5.9 (FF)   0             116       3,050 / 5,297
gsu       r6         GDS, sign-off    -263.8    -49,870   -122.8      88,873        126,341   6,000 / 7,170
gsu_bank  10         global route     stopped   n/a       n/a         n/a           not run   incremental route, 2 h 10 min
gsu       grt-m5     global route     n/a       n/a       n/a         21,786        not run   r6's tree database
gsu       r7         detailed route   -3.28     -3.28     met (tree)  13,953        42,997    see record
gsu_bank  11         detailed route   0.00      0         met (tree)  252           2,723     5,097 (cells and SRAMs)
gsu_bank  12         GDS, sign-off    -86.6     -5,948    -9.2 (FF)   252           3,839     see record
gsu       r8         GDS, sign-off    record    record    record      19,343        58,351    see record
gsu_bank  13         GDS, sign-off    -86.6     -5,948    -15.0 (FF)  252           3,839     3,049 / 5,296
gsu       r9         GDS, sign-off    -383.8    -82,500   -75.1       19,343        58,351    5,978 / 7,148
gsu       r10        detailed route   0.00      0         +4.0 (tree) 19,343        58,351    r9 repeated
gsu       hb         global route     -9.55     -20.9     -5.0 (tree) 9,547         not run   see record
gsu_bank  14         GDS, sign-off    -82.0     -3,915    -20.1 (FF)  0             259       3,063 / 5,310
gsu_bank  tree-grt   global route     +16.3     0         -16.5 (GR)  23            not run   see record
gsu_bank  15         GDS, sign-off    -82.0     -3,915    -20.1 (FF)  0             259       3,063 / 5,310
gsu       r11        GDS, sign-off    -239.3    -24,900   -107.6      8,743         23,660    5,827 / 6,997
gsu       ct4        clock tree       -362.3    -55,470   -133.7      not run       not run   r11's placement, no repair
gsu       grt-hand   global route     n/a       n/a       n/a         7,933         not run   r11's tree database
gsu_bank  16         detailed route   0 (tree)  0         +10.2 (CTS) 1,393         12,302    2,944 / 5,191 placed
gsu       r12        global route     -199.8    -6,448    -81.2 (GR)  8,529         not run   5,760 / 6,930 placed
gsu_bank  17         GDS, sign-off    -25.2     -117      -6.5 (FF)   0             4         3,233 / 5,480
gsu       r13        global route     -5.1      -56       +2.6 (CTS)  6,025         not run   5,756 / 6,926 placed
gsu       q-east     global route     n/a       n/a       n/a         31,294        not run   queue SRAMs east
gsu       q-lying    global route     n/a       n/a       n/a         9,480         not run   queue SRAMs lying
gsu_bank  eco-17     repair, route    -37.0     -407      +10.0       n/a           0         run 17's routed database
gsu_bank  18         GDS, sign-off    +19.8     0         -3.1 (FF)   0             0         3,226 / 5,473
gsu_bank  19         GDS, sign-off    +15.8     0         -4.7 (FF)   0             0         3,229 / 5,476
gsu_bank  20         SIGNOFF PASS     +2.3      0         +9.6        0             0         3,292 / 5,539
gsu       r14        GDS, sign-off    -413.7    -77,230   -85.4       4,829         14,075    6,304 / 7,474
gsu       gr30       global route     n/a       n/a       n/a         164           not run   r14's tree database
gsu       clk-m67    global route     n/a       n/a       n/a         20,523        not run   three rounds, clocks M6-M7
gsu       clk-m27    global route     n/a       n/a       n/a         21,039        not run   three rounds, as before
gsu_bank  21         SIGNOFF PASS     +2.3      0         +9.6        0             0         3,292 / 5,539
gsu       r15        GDS, sign-off    -582.1    -187,100  -98.1       391           404       6,347 / 7,517
gsu_bank  22         sign-off         +4.6      0         +18.2       0             0         3,282 / 5,529
gsu       lvt        global route     -19.0     -495      +4.6 (tree) 347           not run   r15's placement
gsu       htree-pre  H-tree route     n/a       n/a       n/a         n/a           not run   13 nets held, lvt's tree
gsu_bank  23         GDS, sign-off    +4.6      0         +18.2 (FF)  0             0         3,282 / 5,529
gsu       r16        detailed route   -3.0      -18.7     +4.2 (tree) 355           461       stopped: H-tree wires lost
gsu       eco-r15    detailed route   -111.6    -28,600   -6.0        371           260,134   r15 routed, stopped
gsu_bank  24         GDS, sign-off    +4.6      0         +18.2 (FF)  0             0         3,282 / 5,529
gsu       r17        detailed route   -10.7     -151.2    +3.4 (tree) 465           895       stopped: H-tree wires lost
gsu_bank  25         GDS, sign-off    +4.6      0         +18.2 (FF)  0             0         3,282 / 5,529
gsu       r18        GDS, sign-off    -706.8    -163,700  -49.8       526           953       6,340 / 7,510
========= ========== ================ ========= ========= =========== ============= ========= ========================

The top's run "final" used the final RTL without scan flops, and r3 the same RTL with scan flops. Runs r7 and 11 are
the full run of ``make signoff`` at b5afd2f: their slack is the flow's after the tree, the DRC column holds the
router's count after its last finished round (round 1 for r7, round 10 for run 11, whose routing was still going when
the table was written), and neither has reached GDS or sign-off yet. Trial grt-m5 is a global route of r6's tree
database with the flow abstract and M5 blockages of aa7db65. Runs 13 and r9 are ``make signoff`` from an empty build folder at 1677ae7, which repeats the flow of 0fb46c4, and
their figures come from their sign-off runs; r9's sign-off was stopped before its routing, ir and lvs checks reported. Run r10 is the top of ``make signoff`` at d97ac1d, which repeated r9 through detailed routing (its slack and hold
are the tree step's) and went no further, and trial hb is the tree step and global route of the same placement with
the delay cells for hold. Run 14 is the partition on the same placement with the delay cells, taken to sign-off by
the stage targets, with its figures from its sign-off run. Runs 15 and r11 are ``make signoff`` from an empty build
folder at 8be1de6, the first full run that reached the sign-off command whole at both levels and in both modes; run
15 repeated run 14. Trial tree-grt is the partition's tree step with a second repair on global-route parasitics,
taken to global route, with its hold slack from that repair.
Records:
``gsu_bank/place.rst`` (partition runs to placement), ``gsu_bank/route.rst`` (partition runs 9 to 17, trial tree-grt and the repair after routing), ``gsu/top-place.rst`` (top runs to placement), ``gsu/top-route.rst`` (top runs r4 to r18, with the trials on r6, trial hb, the grid trials, trial cluster-grid and trial grt-hand), ``gsu/clock.rst`` (the clock structure trials), ``gsu/reset-handshake.rst`` (the reset handshake attempts), ``mutants.rst`` (the first
mutant run and the partition's survivors). The Murphi model runs are recorded in ``model/murphi/README.rst``.

Run 16 and r12 are the second full run, ``make signoff`` at a7f94bd (the top's stages run by hand from the same
checkout after the floorplan fix), with the closure's RTL, outline and clock structure. Run 16's DRC column holds the
router's count after round 4 of nine and its slack is the tree step's; r12's figures are from global route with its
hold at SS on global-route parasitics. Neither had finished detailed routing when the table was written. Trial ct4 is
the top's tree step on r11's placement without repair (``runs/gsu/clock.rst``), and trial grt-hand a global route of
r11's tree database on the hand-off abstract (``runs/gsu/top-route.rst``).

Run 17 and r13 are the third full run, ``make signoff`` at 3a778c6, with byte-sliced partition macros, the
130.896 um partition and the gate clones in compact groups. Run 17's figures come from its sign-off run (at b49fd47,
which changes no file of its layout), with the router's count after nine rounds in the DRC column; sign-off's DRC
passed every judged rule. r13's figures are the tree step's, with its global-route overflow. r13 was stopped at
detailed routing, and r14 is the same top built again at b49fd47 with the new reset link, taken to sign-off by
``make signoff`` at cd103cf with run 17, its figures from that sign-off run (hold in shift mode at SS, the router's
count after two rounds). Trials q-east and q-lying moved the queue SRAMs
(``runs/gsu/top-route.rst``), and eco-17 is the repair after routing on run 17's routed database
(``runs/gsu_bank/route.rst``).
Runs 18 to 20 are the partition alone in a clone of the repository, with the settings of aaf0d36 (run 18 at six
threads and without the shift-mode slew repair) and run 20 with the hold margin of 4ad30be, each taken to sign-off
(``runs/gsu_bank/route.rst``).

Trial gr30 is the global route of r14's tree database with thirty rounds of rip-up, and clk-m67 and clk-m27 are
three-round probes of the same database with and without the clock nets on M6 and M7 (``runs/gsu/top-route.rst``).
Runs 21 and r15 are the fourth full run, ``make signoff`` at ef0147a from an empty build folder, with their figures
from their sign-off runs (r15's hold at SS in functional mode, its DRC column the router's count after six rounds).
The run ended 35 passed and 2 failed, 4 h 2 min after its restart (4 h 41 min after its first start) (``runs/gsu/top-route.rst``). Run 22 is run 21's placement with LVT clock cells, taken to sign-off in a clone (all
groups passed but record, which compared against the clone's older figures), and trial lvt the top's tree step and
global route on r15's placement with LVT clock cells and run 22's tree views, its slack from the tree step
(``runs/gsu/clock.rst``, ``runs/gsu_bank/route.rst``).
Run 23 and r16 are the fifth full run, ``make signoff`` at 1240489 (restarted from be23d7e), with the LVT clock cells
and the H-tree held before the signal route. Run 23's figures come from its sign-off run. r16's slack is the tree
step's, its DRC column the router's count after six rounds. Its route stage stopped after the detailed route because
the router had dropped the held H-tree wires, so r16 has no routed database, sign-off or flat timing
(``runs/gsu/top-route.rst``).
Trial eco-r15 is the repair after routing on a copy of r15's routed database, its slack the resizer's own on the
placement estimate, its overflow the incremental global route's and its DRC column the router's count after its
first round, where it was stopped (``runs/gsu/top-route.rst``).
Run 24 and r17 are the sixth full run, ``make signoff`` at c24e7cd from an empty build folder on a new machine, with
shift-mode timing models beside the functional ones. Run 24's figures come from its sign-off run and equal run 23's.
r17's slack is the tree step's and its DRC column the router's count after six rounds. Its route stage stopped as
r16's did, so r17 has no routed database (``runs/gsu/top-route.rst``, ``runs/gsu_bank/route.rst``).
