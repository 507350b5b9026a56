Integration notes
=================

The unit ``gsu`` is a hard block of 275.184 x 210.33 um in ASAP7. It contains four copies of the bank partition
``gsu_bank`` (130.896 x 77.76 um, each with eight ``fakeregfile_128x64`` SRAMs) about a horizontal spine, and five
``fakeregfile_64x64`` queue SRAMs at the west end of the spine. The chip takes the whole unit as one block: its
abstract, its timing models and its assembled GDS. The partition's own views are handed over as well, because the
top is built and signed off on them and they are what a flat timing run of both levels reads.

``make handoff`` writes every view from the final database of each level, and the SPEF and the clock arrivals in the
SDC from the sign-off run of that same database. It stops if the database of the sign-off run is not the final one.
The figures on this page are from the seventh full run, partition run 25 and top run r18 (``make signoff`` at
c5e6f54 with the H-tree hold of d9cef62, ``runs/index.rst``), unless a figure names another run, and are replaced by
those of the release run. Nothing is signed off yet. The partition ends in SIGNOFF PASS and the top in SIGNOFF OPEN,
with every miss of the top listed in ``signoff/pending``.

Views
-----

``make handoff BUILD=<run> HANDOFF=<folder>`` writes one folder per level. ``BUILD`` defaults to ``build`` and
``HANDOFF`` to ``build/handoff``. On the databases of run 25 and r18 it took 544 s with three threads, and the wall
time of each step goes to ``times.txt``.

============================== ================================ ==========================================================
View                           Files                            Source
============================== ================================ ==========================================================
GDS                            ``gsu_bank.gds``, ``gsu.gds``    the final GDS; the top's has the partition's GDS merged in
Netlist                        ``gsu_bank.v``, ``gsu.v``        the final netlist, without supply ports
SPEF at SS, TT and FF          ``<level>_<corner>.spef``        the sign-off run's extraction (one rule set in ASAP7, so
                                                                the three are alike)
Liberty, functional mode       ``<level>_<corner>.lib``         ``write_timing_model`` at SS, TT and FF on the final
                                                                database, the corner's SPEF and the functional SDC, one
                                                                corner loaded in each session
Liberty, scan shift mode       ``<level>_shift_<corner>.lib``   the same with the shift SDC
LEF abstract                   ``gsu_bank.lef``, ``gsu.lef``    ``write_abstract_lef`` in the SS session
SDC by mode and corner         ``<level>_<mode>_<corner>.sdc``  ``scripts/handoff_sdc.tcl`` from the flow's SDC and the
                                                                sign-off run's clock arrivals
============================== ================================ ==========================================================

Corners are the kit's SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C) libraries. The kit has one SRAM
view, a typical one, which is used at every corner with a 10% derate either way (see Estimates). The unit's Liberty
is written with the partition's Liberty of the same mode and corner.

Each Liberty model serves one mode, and a model leaves out the arcs that its mode's constraints disable. Both
functional SDCs hold ``scan_en`` at 0, so no functional model has a check at ``scan_en``. At ``scan_in`` the levels
differ:

- The unit's functional SDC makes ``scan_in`` and ``scan_out`` false paths, so by its constraints the unit's
  functional model has no check at ``scan_in`` either.
- The partition's functional SDC times its eight ``scan_in`` bits with the command budgets, 600 ps and 20 ps (see the
  partition port table), so the partition's functional model has a setup and a hold check at each ``scan_in`` bit.
  In the partition's hand-off of run 25 these checks have the same values as the shift model's at every bit and
  corner.
- The shift models, written from the shift SDC, have setup and hold checks at every ``scan_in`` bit and at
  ``scan_en``.

Time scan shift with the shift model and functional mode with the functional one.

``make handoff`` ends with the read-back (``scripts/handoff_readback.py``), which compares what the sign-off command
does not:

- the LEF's pins and each corner's Liberty pins against the netlist's ports, by name, direction and bus width, and
  that every LEF pin has a shape and the supply pins are ``VDD`` (power) and ``VSS`` (ground);
- that the Liberty gives each clock pin its internal insertion as minimum and maximum clock tree paths, and that
  each shift model has a setup and a hold check at every ``scan_in`` bit and at ``scan_en``;
- that each SDC sources no file of the flow or of the sign-off command, and that OpenSTA reads all six of a level on
  its netlist without a warning;
- that every macro and partition instance of each level's final DEF is placed exactly once in the GDS, at its DEF
  place and orientation, with no other instance of those cells, that the partition cell in the top's GDS has the
  box, shapes and instances of the partition's own GDS, and that the unit holds 37 SRAMs (five in the top and eight in
  each of four partitions).

It does not compare pin geometry with the layout, the partition in the top's GDS by XOR, timing values of the
Liberty, or the SPEF. The SRAM cells in the GDS are empty, because the kit has no layout for them, so only their
placement is read. ``make handoff-readback-planted`` shows that the read-back fails on a copy of the views that
``tests/cases/handoff_planted.py`` makes: ``rsp_valid`` turned into an input and ``cmd_line[6]`` left out of the
partition abstract, a port that does not exist in one partition SDC, the setup and hold checks taken out at
``scan_en`` in the partition's shift model at TT, and one partition placed twice and one queue SRAM taken out of the
top's GDS. ``make handoff HANDOFF_LEVELS=gsu_bank`` hands off and reads back the partition alone, and the planted
target takes the same setting. The whole hand-off was last built from run 25 and r18. There the read-back passes
38 of 38 items, and on the planted copy it fails the five items that hold a planted fault, each naming it. On the
partition of run 24 alone it passed 18 items and failed three on the planted copy.

Pins
----

Every partition pin is on its south edge, which faces the spine. ``u_bank0`` and ``u_bank1`` are placed R0 in the
north, ``u_bank2`` and ``u_bank3`` MX in the south, so lane k's pins of the four copies line up in x.

============================================= ===== ========================================= =========================
Partition pins                                Edge  Layers                                    Note
============================================= ===== ========================================= =========================
``cmd_*``, ``rsp_*``, ``scan_*``, ``rst_n``   south M3 (1,288 pins) and M5 (868 pins) on      ordered by bit: bit b of
                                                    every second track                        the 16 lanes of
                                                                                              ``cmd_wdata`` beside bit
                                                                                              b of ``rsp_data``
``clk``                                       south M5, x = 65.436 um                         middle of the edge
``VDD``, ``VSS``                              any   M5 straps 0.12 um wide, a pair every      whole height
                                                    5.4 um (24 a rail)
============================================= ===== ========================================= =========================

========================================================== ===== ====== ==============================================
Unit pins                                                  Edge  Layer  Interface
========================================================== ===== ====== ==============================================
``req_*`` (299 pins)                                       west  M4     request
``st_valid``, ``st_ready``, ``st_data``                    west  M6     store data
``res_valid``, ``res_tag``, ``res_lanes``, ``res_fault``   east  M4     result control
``res_data``                                               east  M6     result data
``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``h*``          south M7     clocks, resets and AHB-Lite
``scan_en``, ``scan_in``, ``scan_out``                     south M7     scan
``VDD``, ``VSS``                                           any   M9     straps 2.0 um wide, each rail every 6.0 um
========================================================== ===== ====== ==============================================

``clk`` is at x = 137.616 um, in the middle of the south edge, with ``rst_n`` and ``scan_en`` just west of it and
``hclk`` and ``hresetn`` just east.

Abstracts
~~~~~~~~~

The partition abstract obstructs M1 to M5 over its whole area and gives ``VDD`` and ``VSS`` as its M5 straps, written
as abutting 5.4 um pieces. The top's own flow and its sign-off both read this abstract, and the top's global route
stops if the abstract leaves any part of M5 open over the partition.

The unit's abstract obstructs M1 to M9 over its whole area, since the unit routes on M1 to M7 and its grid takes M8
and M9. Its supply pins are the M9 straps only. The abstract writer gives a supply pin every shape of its net, down
to the M1 rails and every via of the grid, which the chip does not connect to, so the handed-off abstract keeps only
the M9 shapes.

Clocks
------

======== ======== ===================== ============== ============== ==============================================
Level    Clock    Mean arrival at the   TT             FF             Liberty clock tree path at SS (min / max,
                  registers, SS                                       rising edge)
======== ======== ===================== ============== ============== ==============================================
gsu_bank ``clk``  201.0 ps              146.7 ps       116.4 ps       143.4 / 208.8 ps
gsu      ``clk``  374.9 ps              280.7 ps       227.4 ps       169.7 / 419.1 ps
gsu      ``hclk`` 163.8 ps              119.0 ps       95.4 ps        78.5 / 157.9 ps
======== ======== ===================== ============== ============== ==============================================

The mean arrivals are from the sign-off runs of run 25 and r18, from the clock port to the registers of the level's
own logic. The partition's registers count from the partition's ``clk`` pin, so the unit's mean arrival leaves out the
partitions. The clock tree paths are the Liberty's ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, the
earliest and latest register arrival with the 5% derates of the SDC. They let a parent tool place the internal
insertion without the netlist. They are from the Liberty models written from the final databases of run 25 and r18.

The Liberty models are written without a driving cell on the clock ports, because a timing model counts that driver
into every arc. They also have no source latency, since the parent's tree supplies it.

Inside the unit, ``clk`` runs as an H-tree on M6 and M7 from the south pin to the four partition clock pins and four
spine taps, and the spine's own tree hangs from the taps. In flat timing of r18 with partition run 25 the partition
pins and taps are reached at 188.6 to 193.9 ps at SS (118.9 to 124.0 ps at FF), and the registers of both levels lie
between 351.8 and 447.6 ps after the unit's ``clk`` pin at SS (213.7 to 281.4 ps at FF). That is within the
specification's 15 ps of tap spread, 600 ps of insertion and 100 ps of skew. A chip tree that balances the unit
against other blocks should take the insertion from the Liberty of the release run, not from these figures.

``hclk`` is asynchronous to ``clk`` and reaches only the AHB registers of the top. The two clocks meet only at
toggle handshakes through two-flop synchronizers, which the unit's SDC bounds with ``set_max_delay 1000
-ignore_clock_latency`` and no hold check. The chip must not balance them against each other.

Resets and scan at the ports
----------------------------

``rst_n`` is asserted asynchronously and released through a two-flop synchronizer in ``clk``. It has no port budget.
The SDC bounds it with ``set_max_delay 1000 -ignore_clock_latency`` and no hold check. ``req_ready``, ``st_ready`` and
``res_valid`` are low in every cycle with ``rst_n`` low, whatever the clock does, and through the third ``clk`` edge
after it rises. ``hresetn`` is synchronous to ``hclk`` and is timed as an AHB input with 1.0 ns of input delay. The
partition's ``rst_n`` is a synchronous input from a register of the top and never reaches a chip pin.

``scan_en`` must be low in functional mode, where it is held at 0 by case analysis and also keeps every clock gate's
test enable low. The 64 chains shift at 100 MHz on both clocks (10 ns periods in shift mode), chains 0 to 61 on
``clk`` and 62 and 63 on ``hclk``. In functional mode the unit's ``scan_in`` and ``scan_out`` are false paths. Scan
outputs are defined only once a chain has been loaded. The ports and the chain order are in ``doc/interface.rst``.

Port budgets and the hand-off SDC
---------------------------------

Every port budget counts from the mean clock arrival at the level's registers, which the sign-off command expresses
with a reference pin of its own procedures. The hand-off SDC stands alone, so ``scripts/handoff_sdc.tcl`` writes
each delay as a number from the ideal clock edge at the clock port, with the clocks propagated:

- input delay = budget + mean arrival A (both ``-max`` and ``-min``);
- output delay = budget - A.

For example, ``cmd_wdata`` has a 650 ps input budget in the partition, and A is 201.0 ps at SS, so the SS file gives
``set_input_delay -max 851.0``. ``res_data`` has a 450 ps output budget at the top, and A is 374.9 ps at SS, so the
SS file gives ``set_output_delay -max 75.1``. The data must then be at the pin 924.9 ps after the edge at ``clk``,
because the register that launched it is clocked 374.9 ps after that edge. A varies by corner (201.0 to 116.4 ps in
the partition, 374.9 to 227.4 ps at the top), so one number for all corners would either move a hold check at SS by
the difference (147.5 ps at the top) or hide one at FF, and the SDC is therefore written for each mode and corner. The
sign-off run itself times the ports from the register nearest the mean, which in run 25 and r18 lies within 1 ps of
it for both clocks at SS. The generator also drops the clock ports' driving cell, as the Liberty models do, and keeps
every exception and its comment from the flow's SDC.

Without the driver the registers are clocked earlier, but A is not measured again, which is a known fault of the
generator. The flow's SDCs give every input a ``BUFx4`` driving cell, the clock ports too except when views are
written, and A comes from the sign-off run of those SDCs. With the hand-off netlist, SPEF and SS file of run 25 and
r18 read into OpenSTA without derates, the registers' mean arrival is 188.4 ps in the partition, 373.9 ps for ``clk``
at the top and 124.8 ps for ``hclk``, that is 12.6, 1.0 and 39.0 ps before the A written in the files. The port checks
of those files are shifted by as much, so an input loses that margin on setup and gains it on hold, and an output the
other way round. The TT and FF files were not measured.

========================================= ============ =========== ========================== ==========================
Partition port                            Budget max   Budget min  SS / TT / FF max (ps)      SS / TT / FF min (ps)
========================================= ============ =========== ========================== ==========================
``rst_n`` (in)                            300          20          501.0 / 446.7 / 416.4      221.0 / 166.7 / 136.4
``cmd_*`` but ``cmd_wdata`` (in)          600          20          801.0 / 746.7 / 716.4      221.0 / 166.7 / 136.4
``cmd_wdata`` (in)                        650          20          851.0 / 796.7 / 766.4      221.0 / 166.7 / 136.4
``rsp_*`` (out)                           600          0           399.0 / 453.3 / 483.6      -201.0 / -146.7 / -116.4
``scan_in``, ``func``                     600          20          as ``cmd_*``               as ``cmd_*``
``scan_out``, ``func``                    600          0           as ``rsp_*``               as ``rsp_*``
``scan_en``, ``scan_in``, ``shift``       1000         0           1201.0 / 1146.7 / 1116.4   201.0 / 146.7 / 116.4
``scan_out``, ``shift``                   1000         0           799.0 / 853.3 / 883.6      -201.0 / -146.7 / -116.4
========================================= ============ =========== ========================== ==========================

The partition budgets split one cycle at SS with OCV (970 ps after uncertainty) between the top's wire from its
register across the spine and the partition's path to its first register, as derived in ``doc/plan.rst``
(Partition port budgets). In shift mode the command and response ports keep their functional budgets.

============================================ ============ =========== ============================= ========================
Unit port                                    Clock        Budget      SS / TT / FF max (ps)         SS / TT / FF min (ps)
                                                          max / min
============================================ ============ =========== ============================= ========================
``req_*``, ``st_*`` inputs                   ``clk``      400 / 0     774.9 / 680.7 / 627.4         374.9 / 280.7 / 227.4
``req_ready``, ``st_ready``                  ``clk``      400 / 0     25.1 / 119.3 / 172.6          -374.9 / -280.7 / -227.4
``res_*``                                    ``clk``      450 / 0     75.1 / 169.3 / 222.6          -374.9 / -280.7 / -227.4
AHB inputs, ``hresetn``                      ``hclk``     1000 / 0    1163.8 / 1119.0 / 1095.4      163.8 / 119.0 / 95.4
``hreadyout``, ``hrdata``, ``hresp``         ``hclk``     1000 / 0    836.2 / 881.0 / 904.6         -163.8 / -119.0 / -95.4
``scan_in[61:0]`` (in)                       ``clk``      1000 / 0    1374.9 / 1280.7 / 1227.4      374.9 / 280.7 / 227.4
``scan_out[61:0]`` (out)                     ``clk``      1000 / 0    625.1 / 719.3 / 772.6         -374.9 / -280.7 / -227.4
``scan_in[63:62]``, ``scan_out[63:62]``      ``hclk``     1000 / 0    as the AHB ports              as the AHB ports
``scan_en`` (``shift``)                      ``clk``      1000 / 0    as ``scan_in[61:0]``          as ``scan_in[61:0]``
``rst_n``                                    none         bound       ``set_max_delay 1000``        no hold check
============================================ ============ =========== ============================= ========================

The scan ports carry these delays in both modes, and the functional ports keep theirs in shift mode. The figures
above are from the hand-off SDC of run 25 and r18, and the release run's SDC carries its own.

Power
-----

The partition draws its current through its M5 supply straps, and the top's grid reaches them with M6 straps (0.288
um every 10.8 um a rail). The unit takes its supply from the bumps through its M9 straps (2.0 um every 6.0 um a
rail), with one feed point per bump and each rail's bumps every 30 um. The chip must put a bump of each rail at
least every 30 um over the unit, on the feed points in ``signoff/gsu.bumps.toml``.

The 3% static drop limit is shared out between the levels, because their drops add:

========= =========== ===================== ===================================================================
Level     IR share    Measured              Note
========= =========== ===================== ===================================================================
gsu_bank  0.75%       0.558% (3.9 mV)       below its M5 supply pins, at 83.7 mW (run 25 sign-off)
gsu       2.25%       2.481% VSS, 1.649%    from the feed points to the partition pins and spine cells (r18
                      VDD                   sign-off), VSS worst at a clock buffer of the spine's tree at
                                            (44.2, 90.7 um), VDD in ``u_bank3`` at (207.7, 39.0 um)
all       3%          3.039%                sum of the worst of both levels
========= =========== ===================== ===================================================================

The top's check counts each partition at its own measured power, drawn at its M5 pins, and each SRAM at 4 mW. The
unit drew 408.8 mW in the sign-off power run of r18. The analysis puts a block's current at the middle of each
supply pin shape, so the partition abstract gives each M5 strap as abutting 5.4 um pieces, and a partition's current
enters the top's grid along the whole strap. The top's VSS drop of 17.4 mV is 0.23 points over its share and makes
the sum 0.04 points over 3%. Both misses are listed in ``signoff/pending``, and the drop of the release run is from
the release run.

Estimates
---------

The kit's SRAM Liberty (``fakeregfile_64x64``, ``fakeregfile_128x64``) is a typical view, used at every corner with
a 10% derate either way. Every timing figure at an SRAM pin is therefore an estimate, in the partition and on the
top's paths into and out of the queue SRAMs. The ports of both levels are registered, so the port arcs of the Liberty models
start or end at port registers and do not reach an SRAM.

The unit's own sign-off timing reads the partition's Liberty, and its IR drop draws each partition's measured power
at the M5 pins of its abstract, so both are estimates as well. Each SRAM is taken at 4 mW, not from a power view.
Flat timing of both levels with extracted parasitics (``make flat-timing``) is the judge of the paths across the
boundary.
