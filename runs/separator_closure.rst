Separator closure
=================

These runs took the top to its frozen outline at 45% and rebuilt its clock tree, from placement through routing, extraction and a whole sign-off run. Timing at the top rests on the SRAM's typical-only view derated by 10%, so every figure here is an estimate. Flow figures are at ss_100C_1v60 for setup and ff_n40C_1v95 for hold, with 5% derates. Skew figures come from ``make flat-skew``, with derates lifted.

Floorplan at 45%
----------------

The outline goal fixes the die at 5,825,000 um2 at most, and 45% over the whole design gives a core of 2,926.98 x 1,952.96 um on the site and row grid. The columns moved onto the 6.9 um gcell grid, with channels of 6, 15 and 6 gcells, and the outer columns' side pins are reached through the die margin (the floorplan document, macro rows). Three placements led to the one that stands.

===========================================  ===================  ===================  ===================  ===================
Figure                                       first floorplan      45%, gates free      45%, port gates      45%, density 0.50
                                                                                       in the strips
===========================================  ===================  ===================  ===================  ===================
core (um)                                    2,980.80 x 1,988.32  2,926.98 x 1,952.96  same                 same
die area (um2)                               6,032,322            5,819,934            same                 same
utilization over the whole design            43.4%                44.95%               44.95%               44.95%
trial global route overflow at placement     0                    8                    0                    0
setup at placement                           +1.392 ns            +1.615 ns            +1.394 ns            +1.515 ns
setup of ``core_clk`` at the trial global    +0.625 ns            +0.832 ns            +0.521 ns            +0.83 ns
route
global route after the tree and repairs      no overflow          not run              5 gcells over        no overflow
===========================================  ===================  ===================  ===================  ===================

With the SRAM port gates left to the placer, three of them stood 400 to 700 um from their macro's clock pin. The floorplan now places each in its port's register strip beside the pin. At a placement density of 0.60 the global route after the clock tree and its repairs overflowed by one track in five gcells of the formatter's and the slot manager's clusters, which the delay cells and repair buffers had filled. The band is less than a tenth full, so the target density went to 0.50, after which every global route of the stage was free of overflow. The first global route stage at density 0.50 read -0.302 ns of setup (TNS -0.86 ns), against -0.159 ns in the first full pass, with the longer clock latency of the balanced tree.

.. code-block:: text

   check_floorplan: PASS utilization: 44.95% of the core over the whole design, target 45%
   check_floorplan: PASS die area: 2947.22 x 1974.72 um, 5,819,934 um2 against 5,825,000 um2
   check_floorplan: PASS channels: 41.4, 103.5, 41.4 um against 41.4, 96.6, 27.6
   check_floorplan: PASS column edges: 8 of 8 side edges on the 6.9 um grid

Clock tree
----------

The first full pass left the top's sinks at 3.24 to 6.21 ns at ss behind 76 clock gates, with 2.50 ns of flat skew at ss and 0.88 ns at ff. Three changes were tried on the tree stage at placement, each judged by the arrivals at every gate and sink.

========================================================  ==========================  ====================================
Tree stage                                                Top's sinks at ss           Result
========================================================  ==========================  ====================================
tree builder alone, clusters bounded by its own options   3.47 to 6.36 ns             gate clock pins up to 1.6 ns of slew
the builder's insertion delay model on                    up to 8.29 ns               later, dropped
repeaters on every leg over 300 or 400 um                 up to 8.52 ns               later, dropped
leaves split to 150 um and 16 pins, port gates placed     3.13 to 6.54 ns             kept
========================================================  ==========================  ====================================

The builder hangs gates that lie up to 1.4 mm apart on one leaf buffer, and its dummy loads hid one such leaf from the first split: a leaf in the band at (812, 520) um drove slot 3's south write gates in the south-east corner through 1.9 mm of wire and 0.61 pF. Both are fixed in ``flow/separator/cts.tcl``. The formatter's datapath gate feeds 14 more gates, so the two datapath gates hang on the root net.

The balance stage then delays every early branch to the latest one, at each gate whose whole subtree is early and then at each leaf. Padding at the leaves only, with the datapath gates on the root net, left capture's gate enable 0.75 ns short of setup, which padding at the gates removed. Legalizing only at the end made some leaves 0.6 ns later, so each round is legalized before it is timed.

==========================================  ================  ================
Arrivals of the core clock, both levels     ss_100C_1v60      ff_n40C_1v95
==========================================  ================  ================
balance stage, placement parasitics         0.39 ns spread    0.17 ns spread
global route stage, routed parasitics       1.57 ns spread    0.61 ns spread
routed and extracted (``make flat-skew``)   1.21 ns spread    0.48 ns spread
first full pass, extracted                  2.50 ns spread    0.88 ns spread
==========================================  ================  ================

The balance holds on placement parasitics but not after routing. The tree's branches to the write strips and the far corners detour around the SRAMs, and the global router's routes are longer than the placement estimate by more than the tolerance. With routed parasitics the root trunk alone took 2.3 ns at ss through 0.67 pF.

A third attempt balanced the tree again after the first global route, with routed parasitics and an incremental route after each round. Right after it the core clock spread 0.82 ns (derated), but the latency rose to about 12 ns at ss, the repairs and routes after it spread the sinks to 2.05 ns again, and setup fell to -1.207 ns at the end of the stage. That attempt was not routed and is not in the flow.

Routing and repair
------------------

========================================  ==================  ==================
Figure                                    first full pass     this run
========================================  ==================  ==================
setup, ss_100C_1v60, flow's figure        +0.095 ns           +0.227 ns
hold, ff_n40C_1v95, flow's figure         +0.051 ns           +0.044 ns
antenna nets after routing                7                   2
flat setup, func (``make flat-timing``)   +0.345 ns           -0.130 ns
flat hold (``make flat-timing``)          -0.016 ns           +0.044 ns
flat skew, ss and ff                      2.496, 0.881 ns     1.212, 0.477 ns
========================================  ==================  ==================

Global route repaired at a slew margin of 50% first, which added 1,573 buffers and resized 3,080 cells. The incremental route after it ran its maze router for over half an hour, and a whole route then overflowed in the formatter's cluster. At 30% the repair added 625 buffers and the whole routes had no overflow. The detailed route repaired antennas in four rounds at a ratio margin of 50% (623, 77, 18 and 5 violations found) and left 2 nets.

Once extracted, the routed top missed hold by 0.187 ns at ff on the register file's read path into ``held_read_data``, whose clock arrived 0.8 ns after the register file's at ff in the global route stage, while the two were balanced at ss. The repair stage added 123 hold buffers on the extracted parasitics and routed the changed nets again (+0.044 ns). Its first attempt extracted in the routing session and stopped the router on the non-orthogonal patches that extraction leaves (DRT-1010), so extraction now runs in a session of its own.

The long net at ``dout1[15]`` of slot 1's south macro, 105 fF in the first full pass, has the same cause in this run. The read register stands 7 um from the pin, but a met4 supply strap of the core grid starts 8 um above it (x = 1067.78 to 1069.38 um), so the global router left the pin by a detour and the repair buffered the detour with six repeaters. ``dout1[26]`` of the same macro has two for the same reason. No other ``dout1`` net has a repeater. The fix is in the power grid, keeping the core's met4 straps off the read edges' pins, and it has not been run.

SRAM input margins
------------------

``make sram-margin`` times every SRAM input pin on the routed top in a session of its own for each corner, with the SDC's 0.092 ns SRAM hold window in the clock pins' uncertainty. ``wmask0`` and ``web0`` are tied to constants and have no checks.

=========  ======  =========================  =========================
Class      Pins    Hold, ss_100C_1v60         Hold, ff_n40C_1v95
=========  ======  =========================  =========================
addr0      72      +0.378 ns                  +0.088 ns
addr1      72      +1.493 ns                  +0.399 ns
din0       256     +0.395 ns                  +0.097 ns
csb0       8       +0.671 ns                  +0.140 ns
csb1       8       +1.896 ns                  +0.575 ns
=========  ======  =========================  =========================

The figures are the same in both modes. With ``MARGIN_REQUIRED=0.5`` the target fails on ``addr0`` and ``din0``.

Whole sign-off run
------------------

``signoff run signoff/separator.toml -j 8 --record`` on this database took 19 minutes and gave SIGNOFF OPEN: 27 checks passed, among them slack (setup +0.233 ns, hold +0.036 ns), drc, lvs, ir, goals (the die area among them), gatesim, equiv and mutants, and antenna, clocks and electrical stayed open. ``signoff run signoff/engine.toml -j 4 --record`` gave SIGNOFF PASS in 13 minutes.

.. code-block:: text

   OPEN  electrical   fail slew/func/ss_100C_1v60: 569 pins over; worst clkbuf_0_core_clk/A 2.571 ns (at most 0.75)
                      fail capacitance/func/ss_100C_1v60: 1 pins over; worst core_clk 538.8 fF (at most 353.4)
   OPEN  antenna      fail nets: 2 nets break an antenna rule: net8060 on met1 at place8059/A (ratio 593.37, at most 400.00),
                      net8872 on met4 at ahb_hrdata[28]$_DFFE_PN0P_/D (ratio 5165.89, at most 4869.08)
   OPEN  clocks       fail port_skew/func/ss_100C_1v60/core_clk: 0.75497 ns (at most 0.5); 20 of 123 port registers over
                      fail slew/func/tt_025C_1v80: 158.64 ps (at most 150), u_slot_manager/freq_b_q[60]$_DFFE_PP_/CLK; 26 of 1890 pins over
   SIGNOFF OPEN separator (not signed off): 27 passed; open: antenna, clocks, electrical

Of the 567 slew violations at ss, 480 are antenna diodes on the nets that they load. The detailed route's repair at a ratio margin of 50% put in 7,700 diodes, 8,362 in all with the global route's, and up to 86 on one net (``net6621``, a ``buf_4`` with one load and 412 um of wire). The rest are the clock trunk, 1 mm from the port to the root buffer at the centre with ten diodes on it, which loads the port with 539 fF and gives the root 2.57 ns of slew, and two leaves of the tree's fourth level that still span 2 mm and 1 mm. The ``dout1[15]`` net no longer breaks the capacitance limit.

The project's own scripts on the same netlists: ``make scan-shift`` and ``make four-state`` (all three orders) passed, ``make sram-margin`` and ``make check-macros-final`` passed, ``make flat-timing`` failed on setup (-0.130 ns from ``res_ready`` to ``u_slot_manager/state_q[7]``, hold +0.044 ns), ``make flat-skew`` failed at ss (1.212 ns) and met the limit at ff (0.477 ns), and ``make power-ratio`` failed. Its ratio is 9.39% (4.81 mW idle against 51.23 mW at full load), under the 15% limit, but it found 254 of the 256 read registers, because the two ``dout1`` nets of slot 1's south macro reach theirs through chains of repeaters, and the check expects at most one buffer.

Trunk repeaters, tried
~~~~~~~~~~~~~~~~~~~~~~

``repair_clock_nets -max_wire_length 400`` was tried on the tree stage to buffer the trunk. It buffered 28 clock nets, not only the trunk, with ``buf`` cells that the balance stage does not follow as part of the tree, so capture's datapath gate lost its padding: its clock pin stayed at 2.04 ns while its enable came from ports timed against 8.31 ns, and the global route stage read -2.829 ns of setup. The change was taken out and that run was stopped after global route.

Antenna margins
---------------

The last run started again from the same global route (the same placement, tree and global route stage as above), with the detailed route's antenna repair back at a ratio margin of 30% for four rounds (90, 11, 2 and 1 violations found) and the repair stage repairing every net left over without a margin (10, 3 and 1 found, none left). The repair stage added 116 hold buffers. Without a margin the repair reaches only the nets that break the rule: at 50% it took 542 nets in the same place.

==========================================  ==================  ==================
Figure                                      hold by ECO         antenna margins
==========================================  ==================  ==================
cells after routing, with diodes            20,952              18,084
antenna nets (sign-off)                     2                   0
slew violations at ss_100C_1v60             569                 392
capacitance violations                      1 (the clock pin)   2 (the clock pin,
                                                                ``held_address[5]``)
core_clk port registers around their mean   0.755 ns            0.726 ns
clock-pin slew at tt_025C_1v80              158.6 ps, 26 pins   162.8 ps, 13 pins
setup, ss_100C_1v60 (flow's figure)         +0.227 ns           +0.243 ns
hold, ff_n40C_1v95 (flow's figure)          +0.044 ns           +0.048 ns
flat setup and hold                         -0.130, +0.044 ns   -0.100, +0.048 ns
flat skew, ss and ff                        1.212, 0.477 ns     1.148, 0.462 ns
==========================================  ==================  ==================

.. code-block:: text

   OPEN  electrical   fail slew/func/ss_100C_1v60: 392 pins over; worst clkbuf_0_core_clk/A 2.587 ns (at most 0.75)
                      fail capacitance/func/ss_100C_1v60: 2 pins over; worst core_clk 542.5 fF (at most 353.4),
                      held_address[5]$_DFFE_PP_/Q 370 fF (at most 341.5)
   OPEN  clocks       fail port_skew/func/ss_100C_1v60/core_clk: 0.72584 ns (at most 0.5), u_slot_manager/state_q[9] at 8.641, mean 7.915
                      fail slew/func/tt_025C_1v80: 162.76 ps (at most 150), u_slot_manager/freq_b_q[60]$_DFFE_PP_/CLK; 13 of 1890 pins over

The first whole run on this database failed only because the pending list still held the antenna row, which the check then had nothing to open. The row was taken out, and the run was made again: ``signoff run signoff/separator.toml -j 8 --record`` took 17 minutes and gave SIGNOFF OPEN, with 28 checks passed (antenna among them, setup +0.248 ns, hold +0.042 ns) and clocks and electrical open.

.. code-block:: text

   SIGNOFF OPEN separator (not signed off): 28 passed; open: clocks, electrical; not applicable: frozen, rebuilt, faults, record

SRAM input margins on that database, beyond the 0.092 ns window: ``addr0`` +0.376 and +0.087 ns, ``addr1`` +1.445 and +0.379 ns, ``din0`` +0.395 and +0.094 ns, ``csb0`` +0.672 and +0.144 ns, ``csb1`` +1.874 and +0.562 ns at ss_100C_1v60 and ff_n40C_1v95. The half-cycle read stage keeps +4.43 ns at ss, on the ``dout1[15]`` path.

Trunk, pin clearance and the routed balance
-------------------------------------------

The next run started again from the power grid, with three changes, and its repair stage was rebuilt in steps on the routed database until it ran through. Timing rests on the SRAM's typical-only view, so the figures are estimates.

- Power grid: each of the 848 SRAM pins on a macro's top or bottom edge holds a met4 obstruction 2 um wider than the pin and 20 um deep while the grid is built, so that no core strap starts in a pin's column just beyond it (``flow/separator/power.tcl``).
- Tree stage: four ``clkbuf_16`` split the 1 mm trunk from the ``core_clk`` pin to the root buffer into legs of 253 um, at (1452.5, 20.2), (1452.5, 273.1), (1452.5, 526.0) and (1452.5, 778.8) um, up the south centre channel (``flow/separator/cts.tcl``).
- Repair stage: the slew repair on the loaded routes, the clock buffers on the nets still over 0.6 ns, the balance on the extracted layout in three rounds, and the removal of hold buffers that setup cannot afford (``flow/separator/eco.tcl``; the floorplan document, routing).

The balance stage left the core clock 0.32 ns apart on placement parasitics (7.008 to 7.327 ns at ss, 950 delay cells in all). The global route stage read -1.089 ns of setup: every path that missed ran from ``res_ready``, behind a 1.2 ns hold buffer that the stage's hold repair had put in, into the formatter's clock gate ``_4932_`` and the slot manager's state. Extracted after routing, with the trunk in, the core clock's leaves spread 0.825 ns (6.475 to 7.299 ns), against 1.18 ns in the run before.

The repair stage's steps, as run on that routed database:

=====================================================  ====================================================================
Step                                                   What it did
=====================================================  ====================================================================
slew and capacitance on the loaded routes              564 pins over the slew limit and 8 over capacitance; 42 and 5 nets
                                                       repaired with 47 buffers and 28 resized cells
clock nets over 0.6 ns                                 5 ``clkbuf_16``: one on an ``ahb_hclk`` leaf (1.48 ns), three on
                                                       core clock nets (0.75 to 0.94 ns), one on an engine gate's leg
balance round 1                                        16 leaf buffers upsized; leaves 6.048 to 8.210 ns; target 7.904 ns,
                                                       1 cell out, 517 in (and 1 out, 24 in on ``ahb_hclk``)
balance round 2                                        7.755 to 8.159 ns; 9 out, 26 in
balance round 3                                        7.815 to 8.089 ns; 7 in; left at 7.829 to 8.089 ns (0.260 ns), and
                                                       ``ahb_hclk`` at 3.877 to 4.163 ns
hold                                                   ``hold11697`` out (0.345 ns at ff with 0.465 ns of hold slack through
                                                       it, on a path 1.017 ns short of setup); 38 hold buffers in
antennas                                               28 and 7 nets, then none
=====================================================  ====================================================================

The steps were found one by one. The first balance took the leaves out of the order that it meant to: two ``clkbuf_1`` put in front of leaf buffers in the crowded write strips, legalized away from them, made a leaf 0.95 ns later where the median promised 0.35 ns, so the smallest step is now a ``clkbuf_2`` and the balance runs three rounds, each timed on the layout that the round before routed. ``remove_buffers`` stopped in the incremental route (GRT-0703), and destroying a cell after the router had run in the session crashed the router's pin access, so the stage leaves the cells it takes out unconnected and the finish stage removes them. ``repair_timing -setup`` crashed on the extracted parasitics, which led to taking out the hold buffers instead. The resizer reads no extracted parasitics here (EST-0027): a ``repair_design`` on them found 41 violations where sign-off found 223 pins, and on the loaded routes it found 564. Diodes put beside the gates that still broke the antenna rule, with their nets routed again from the start, moved the violations to other nets. Placed with every other cell held and the nets' wires kept, they were not needed in the last run, whose rounds left no antenna net, but in the clean rebuild of the release commit (``release.rst``) the router did not connect such a diode, which left ``net11361`` open, so that step was taken out of the flow after the release.

Two runs of the repair stage from the same routed database at 8 threads differed by 1 ps in the first round's measurements, and their results by up to 0.05 ns of leaf arrival and by one antenna net after three rounds, so the stage does not repeat exactly.

==========================================  =================  ==============================
Figure                                      antenna margins    this run
==========================================  =================  ==============================
cells after routing, with diodes            18,084             18,972
setup, ss_100C_1v60 (flow's figure)         +0.243 ns          +0.216 ns
hold, ff_n40C_1v95 (flow's figure)          +0.048 ns          +0.039 ns
setup and hold at sign-off                  +0.248, +0.042 ns  +0.214, +0.038 ns
flat setup and hold (``make flat-timing``)  -0.100, +0.048 ns  +0.041, +0.039 ns
flat skew, ss and ff (``make flat-skew``)   1.148, 0.462 ns    0.565, 0.288 ns
core_clk port registers around their mean   0.726 ns           0.117 ns
clock-pin slew at tt_025C_1v80              162.8 ps, 13 pins  none over 150 ps
slew violations at ss_100C_1v60             392                87
capacitance violations                      2                  0
read registers in ``make power-ratio``      254 of 256         255 of 256
power ratio, idle against full load         9.45%              10.41% (5.42 against 52.07 mW)
half-cycle read stage at ss (estimate)      +4.43 ns           +2.84 ns
==========================================  =================  ==============================

``signoff run signoff/separator.toml -j 8 --record`` on this database gave SIGNOFF OPEN, with 29 checks passed (clocks among them, setup +0.214 ns, hold +0.038 ns, antenna, drc, lvs, a drop of 0.29%) and electrical open. ``make flat-timing``, ``make flat-skew``, ``make sram-margin`` and ``make check-macros-final`` passed; ``make power-ratio`` failed only on its read-register count.

.. code-block:: text

   OPEN  electrical   fail slew/func/ss_100C_1v60: 87 pins over; worst clock_bound_49532/A 1.598 ns (at most 0.75)
                      fail slew/func/tt_025C_1v80: 3 pins over; worst clock_bound_49532/A 1.113 ns
                      fail slew/func/ff_n40C_1v95: 2 pins over; worst clock_bound_49532/A 0.787 ns
   PASS  clocks       port_skew/func/ss_100C_1v60/core_clk: 0.1165 ns (at most 0.5); 0 of 123 port registers over
   SIGNOFF OPEN separator (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, faults, record

SRAM input margins beyond the 0.092 ns window (``make sram-margin``): ``addr0`` +0.265 and +0.052 ns, ``addr1`` +1.028 and +0.266 ns, ``din0`` +0.268 and +0.051 ns, ``csb0`` +0.595 and +0.101 ns, ``csb1`` +1.312 and +0.377 ns at ss_100C_1v60 and ff_n40C_1v95. The half-cycle read stage keeps +2.84 ns at ss against the 2 ns that the specification asks for, on the ``dout1[15]`` path of slot 1's south macro, whose net still detours (see below); it kept +4.43 ns in the run before.

Split on extracted slew
-----------------------

The 87 pins that the last whole run left over the slew limit at ss lie on thirteen nets, read on its final database with the slow parasitics:

======================================  =====  ================================================================
Net                                     Pins   Cause
======================================  =====  ================================================================
``clknet_4_5__leaf_core_clk``           61     2.9 mm of met3 and met4 to four group buffers around slot 0's
                                               north macro, with 56 antenna diodes on it; 0.78 ns already at
                                               its ``clkbuf_16``
``clknet_1_0__leaf_ahb_hclk``           6      3.9 mm round the east end of the south macro row for loads
                                               150 um apart: the leaf runs from the south centre channel to the
                                               band below the macros, and clock nets route on met3 and met4
                                               only, whose vertical tracks in the channel the AHB bus takes
``clock_eco_repeater_1_net11741``       5      2.5 mm of met3 and met4 in the upper tree
nine signal nets, five of them in the   14     1.5 to 1.9 mm each, more than half of it on met1 and met2,
replay crossbar                                behind a ``buf_12``, ``buf_16`` or ``clkbuf_16`` of the repairs
one SRAM address net                    1      0.77 ns at ``addr1[7]``
======================================  =====  ================================================================

The repair on the loaded routes had passed every one of them: it judges the routes with the platform's layer resistance at the typical corner, and a long met1 or met2 route at ss_100C_1v60 comes out about twice as slow once extracted (``net11372``, 1.8 mm behind a ``buf_16``: 1.145 ns at its load against 0.353 ns at its driver).

Changes to the repair stage (``flow/separator/eco.tcl``), each on the cause above:

- Split on extracted slew: after the first extraction, each net with a load over 0.6 ns at ss gets a buffer half way from its driver to the centre of those loads, outside the macros, in front of the loads nearer to it than to the driver; a ``buf_8`` on a signal net and a ``clkbuf_16`` on a clock net, and two buffers, one for each half, on a clock net whose loads lie more than 400 um apart. The net's antenna diodes guarded its old route, so they are left unconnected for the finish stage, and the antenna rounds at the end guard the new routes. A second pass runs on the layout that the first routed and extracted.
- Clock nets that the stage routes again may use met2 for their vertical wires.
- Read detours: an SRAM read pin whose net runs through two or more long-wire repeaters to a single load within 50 um is joined to that load again. On a copy of the stage's database the incremental route then joined ``dout1[15]`` of slot 1's south macro to ``read_data[111]`` with 15 um of wire, where the detour ran to the macro's west end and back through eight repeaters.
- Gate padding in the routed balance: a clock gate whose leaves all lie before the target takes the common part of their delay at its clock pin, as in the balance stage. Padded at the leaves alone, the gates stayed where they were while the split put 0.6 ns into the upper tree, and the path from ``res_ready`` into the formatter's gate ``_4932_`` missed setup by 0.70 ns (in the run before this one, stopped after its finish stage).
- The delay cells that the balance may take out are followed through a clock gate that drives a single leaf: the latest core clock leaf, an SRAM write clock, kept a 0.53 ns delay cell of the balance stage in front of its gate.
- Hold is repaired at a margin of 0.1 ns instead of 0.05 ns, and the antenna repair runs up to six rounds, the last four at a ratio margin of 10%: three rounds without a margin left two nets 2% and 84% over their side-area ratio in a trial of the split.

The runs that led to these changes, all from the same detailed routes: the split alone put the core clock's target at 8.56 ns with 781 delay cells, and its finish stage read -0.702 ns of setup at the formatter's gate; a run that stopped in its balance on a cell that an earlier removal in the same chain had taken out (now skipped); and a trial that moved the output ports' drivers beside their pins, for the views' read-back, which stopped the next resizer call (RSZ-0074) because the incremental router could not rebuild the moved nets. That move is not in the flow.

The repair stage's steps on this run:

=====================================================  ====================================================================
Step                                                   What it did
=====================================================  ====================================================================
slew and capacitance on the loaded routes              as before: 564 pins over the slew limit and 8 over capacitance
clock nets over 0.6 ns on the loaded routes            5 ``clkbuf_16``, as before
split, pass 1                                          50 nets over 0.6 ns at ss, 54 buffers (8 of them ``clkbuf_16`` on
                                                       four clock nets), ``dout1[15]`` joined to its register with 8
                                                       repeaters out; none over the limit after it
split, pass 2                                          6 nets still over 0.6 ns, 7 buffers
balance round 1                                        leaves 6.047 to 8.906 ns; target 8.294 ns; 13 cells out, 133 in at
                                                       43 gates, 212 on the leaves (15 on ``ahb_hclk``)
balance rounds 2 and 3                                 8.147 to 8.536 ns, then 8.192 to 8.481 ns; 22 out, 42 in; left at
                                                       8.208 to 8.481 ns (0.273 ns), and ``ahb_hclk`` at 3.504 to 3.672 ns
hold                                                   ``hold11697`` out (on a path 0.959 ns short of setup); 197 hold
                                                       buffers in at the 0.1 ns margin
antennas                                               40 nets, then 3, then none
=====================================================  ====================================================================

==========================================  =================  ==============================
Figure                                      routed balance     this run
==========================================  =================  ==============================
cells after routing, with diodes            18,972             18,521
cell area                                   181,353 um2        181,288 um2
setup, ss_100C_1v60 (flow's figure)         +0.216 ns          +0.256 ns
hold, ff_n40C_1v95 (flow's figure)          +0.039 ns          +0.036 ns
setup and hold at sign-off                  +0.214, +0.038 ns  +0.257, +0.035 ns
flat setup and hold (``make flat-timing``)  +0.041, +0.039 ns  +0.144, +0.036 ns
flat skew, ss and ff (``make flat-skew``)   0.565, 0.288 ns    0.400, 0.254 ns
core clock insertion, flat, ss and ff       7.99, 2.97 ns      8.19, 3.08 ns
core_clk port registers around their mean   0.117 ns           0.097 ns
ahb_hclk port registers around their mean   not recorded       0.090 ns
clock-pin slew at tt_025C_1v80              none over 150 ps   125.2 ps at worst
slew violations at ss_100C_1v60             87                 0 (worst 0.585 ns, an SRAM
                                                               address pin)
read registers in ``make power-ratio``      255 of 256         256 of 256
power ratio, idle against full load         10.41%             11.68% (6.15 against 52.65 mW)
half-cycle read stage at ss (estimate)      +2.84 ns           +4.84 ns
==========================================  =================  ==============================

``signoff run signoff/separator.toml -j 6 --record`` on this database gave SIGNOFF PASS, with all 30 checks passed, after the rows for electrical and the power ratio came out of ``signoff/pending``; the run before it, with the rows still in, failed only on the electrical row, under which nothing failed any more. ``make flat-timing``, ``make flat-skew``, ``make sram-margin``, ``make power-ratio`` and ``make check-macros-final`` passed on it. ``make views-readback`` still fails, on the outputs (0.8 to 3.5% late at ss, up to 4.9% at ff) and on ``core_rst_n``, ``scan_en`` and ``test_mode``, as before.

.. code-block:: text

   PASS  electrical   slew/func/ss_100C_1v60: 0 pins over; worst u_slot[2].u_slot_bank.u_bank0/u_macro/addr1[8] 0.5852 ns (at most 0.75)
   PASS  clocks       port_skew/func/ss_100C_1v60/core_clk: 0.096767 ns (at most 0.5); 0 of 123 port registers over
   PASS  antenna      0 nets break an antenna rule
   SIGNOFF PASS separator: 30 passed; not applicable: frozen, rebuilt, faults, record

Worst paths in the flow's report of the same database (``build/separator/reports/final.txt``), required and actual time in ns:

.. code-block:: text

   setup, core_clk, ss_100C_1v60
   u_formatter/_4932_/GATE (sky130_fd_sc_hd__sdlclkp_4)                  18.01   17.75    0.26 (MET)
   _378_/GATE (sky130_fd_sc_hd__sdlclkp_4)                               17.24   16.89    0.35 (MET)
   u_slot_manager/state_q[8]$_DFFE_PN0P_/D (sky130_fd_sc_hd__sdfrtp_1)   18.91   18.43    0.48 (MET)
   hold, core_clk, ff_n40C_1v95
   u_slot_manager/slot_tag[1]$_DFFE_PP_/SCD (sky130_fd_sc_hd__sdfxtp_1)   2.97    3.01    0.04 (MET)
   u_slot_manager/slot_tag[25]$_DFFE_PP_/SCD (sky130_fd_sc_hd__sdfxtp_1)  3.01    3.05    0.04 (MET)

SRAM input margins beyond the 0.092 ns window (``make sram-margin``): ``addr0`` +0.397 and +0.102 ns, ``addr1`` +0.889 and +0.207 ns, ``din0`` +0.399 and +0.104 ns, ``csb0`` +0.663 and +0.117 ns, ``csb1`` +1.251 and +0.329 ns at ss_100C_1v60 and ff_n40C_1v95. The split made the core clock 0.2 ns later at ss than in the run before, and the gates' padding kept the gated enables in step with it.

Timing rests on the SRAM's typical-only view, so the figures above are estimates. The repair stage does not repeat exactly from one run to the next (``release.rst``), so these figures are one draw of it; the clean rebuild of this commit is recorded in ``release.rst``.

What remains
------------

On the step-by-step build of the split, the top signs off (SIGNOFF PASS, 30 passed), every class closed at its cause, and the project's own scripts pass except the views' read-back. ``make signoff`` from a clean checkout of the same commit, 2710491, gave SIGNOFF PASS at both levels and passed every step (``release.rst``). One item stays in ``signoff/pending``:

- Views: outputs 0.8 to 3.5% late at ss in the Liberty views, and up to 4.9% at ff, against the 1% that ``make views-readback`` allows; ``core_rst_n`` under ``set_max_delay -ignore_clock_latency`` and ``scan_en`` and ``test_mode``, with input delays on both clocks, cannot be carried by a Liberty arc. The output misses are a near-constant offset, the same on the latest and the earliest arrival (``ahb_hrdata[0]`` +0.157 and +0.148 ns at ss). Three looks at them are recorded. A copy of the view with the output pin's capacitance set to zero came out 2% early instead. Moving the drivers beside their pins in the repair stage stopped the next resizer call (RSZ-0074), because the incremental router could not rebuild the moved nets. The same move before the global route, on a copy of the flow at 4 threads and not in it (81 drivers moved, to within about 20 um of their pins), brought the view's pin capacitance at ``ahb_hrdata[0]`` from 15.8 fF down to 2.2 fF, and the output still came out 0.157 ns late at ss (68 outputs over the limit, up to 3.9% at ss and 5.2% at ff; that copy also missed setup by 0.616 ns on its longer nets to the drivers). The lumped port net is therefore not the cause, and the cause is not found.

The repair stage does not repeat exactly from one run to the next, from the same detailed routes. Its misses in the two clean rebuilds of the release commit lay within 0.1 ns of their limits, and its hold margin and antenna rounds were raised for that reason; how far apart two runs of the present stage come out has not been measured beyond the step-by-step build and the clean rebuild.

State before the split
~~~~~~~~~~~~~~~~~~~~~~

The clock tree met every clock check and the flat skew at both corners, and flat timing passed. Three items stayed in ``signoff/pending``.

- Electrical: 87 pins over the slew limit at ss, against 392 in the run before and 569 in the one before that (three runs at three causes: diode margins, then the trunk, then the repair on the loaded routes). Most lie on clock legs that the repair stage buffers once each: a net over 0.6 ns gets one ``clkbuf_16``, and a leg such as the one into ``clock_bound_49532`` (an ``ahb_hclk`` group buffer) stays at 1.6 ns with eleven diodes on it. A third attempt, on a copy of the repair stage and not in the flow, put a chain of ``clkbuf_16`` every 250 um on each leg longer than 250 um of the same five clock nets: 59 buffers, after which the core clock's leaves spread 3.1 ns (6.22 to 9.34 ns at ss) and the first balance round set its target at 9.03 ns, 1.1 ns later than in the run above, with 857 delay cells. The leg into ``clock_bound_49532`` was not among the legs over 250 um by its pins, and the copy stopped in its balance on an error of its own (a cell call on a missing driver), so it gave no sign-off figure. The legs that break the limit are long by their routes rather than by their pins, so the next step is to choose the legs and place their buffers by the routed wire, and to balance after them as now. About ten signal nets into and inside the replay crossbar, at 0.83 to 1.14 ns, were not traced.
- Power ratio: 255 of 256 read registers. ``dout1[15]`` of slot 1's south macro still runs to the macro's west end and back to its register 7 um away, through eight repeaters. The straps were not its cause: the global router takes the gcells that the macro's top edge cuts as nearly closed to vertical wires, and this pin's gcell above is full. A blockage that keeps the repair's buffers out of the read strips' first rows, or a lower met4 adjustment over the read edges, was not tried.
- Views: outputs 1 to 3.5% late in the Liberty views. On the read path of ``ahb_hrdata[0]`` the routed block sees 0.040 pF on the output buffer, a ``clkdlybuf4s15_1``, while the view gives the output pin a capacitance of 0.0247 pF, the net inside the block, which the reader adds to the external load; with that capacitance set to zero in a copy of the view, the output came out 2% early instead. The view lumps a net that the block sees as distributed, which matters most behind weak output drivers. Strong output buffers at the pins were not tried.

State before the routed balance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three attempts at the flat core-domain skew are recorded above: the tree builder alone (2.50 ns at ss in the first full pass), the designed tree with its balance on placement parasitics (1.15 ns), and a balance on routed parasitics (not routed, setup -1.21 ns). The cause that stands is the same for the skew, the port-register spread and most of the slew: the balance is made on placement parasitics, and the branches that detour around the SRAMs come out longer once routed. The next step is a tree whose long branches to the write strips run in the channels by construction, with their lengths matched, and a trunk buffered with clock buffers that the balance stage follows. The power grid's met4 straps over the south row's ``dout1`` pins are the cause of the two long read nets and of the power run's read-register count. Neither was run.
