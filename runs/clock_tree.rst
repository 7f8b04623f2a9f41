Core clock tree for idle power
==============================

Idle power of release 1.1 by part
---------------------------------

``make power-breakdown`` splits the idle window of ``make power-ratio`` by part of each clock's network, at tt_025C_1v80 with the typical SPEF of both levels. It was run on the first clean build of release 1.1 (commit 2113210). Every one of the 104 clock gates is closed in the window, so the parts behind the gates draw only leakage. OpenSTA books a net's switching power on its driver, so each part carries the wires and pin loads that it drives. The registers that no gate stops are grouped by unit, and their figure is their own internal power, which is mostly the clock pin's.

===========================================  ======  ========  =====
Part                                         Cells   Idle mW   Share
===========================================  ======  ========  =====
trunk to the root (4 trunk buffers, root)    5       0.183     2.7%
root to the gates (tree builder)             107     2.002     30.0%
split and repair buffers                     16      0.969     14.5%
balance buffers above the gates              311     0.978     14.6%
balance delay cells above the gates          213     1.282     19.2%
clock gates                                  59      0.130     1.9%
leaf buffers of the registers no gate stops  34      0.289     4.3%
registers that no gate stops                 105     0.394     5.9%
AHB clock tree and its registers             201     0.161     2.4%
everything behind a gate                     3,095   0.006     0.1%
data logic, engines and the rest             47,089  0.289     4.3%
standard cells in all                                6.683
===========================================  ======  ========  =====

The registers that no gate stops, by unit: slot manager 35 (0.130 mW), formatter 23 (0.086 mW), replay crossbar 18 (0.068 mW), the four slot banks 4 each (0.061 mW), capture 3, core reset 2, core handshake 2 and six of the top's own (0.049 mW together).

Most of the idle power (4.23 of 6.68 mW, 63%) is the tree between the root and the gates with the balance's cells in front of the gates and leaves, and the clock buffers that the routing repair put in its long legs. The registers that no gate stops draw 0.39 mW, 6% of idle, so gating them is not called for, and the RTL stays as frozen. This table is the before column of the new tree.

``make power-breakdown`` was seen to fail on a dump that annotates no pin (``BREAKDOWN FAIL: ... annotates no pin``), and it fails when its parts do not add up to the window's standard-cell power.

The plan
--------

The specification's clock tree section gives the plan: a trunk, a root and about 38 more ``clkbuf_16`` placed by query from the floorplan in the channels and along the read edges and write strips, the gates and leaf buffers hung on them by quadrant and line, and every delay that the balance still needs below the gates. The plan was reviewed before it was built (findings K1 to K10 in the design review). The figures below come from scratch builds of the new tree, each from the placed database of the release 1.1 build, through routing and the flow's own reports, ``make flat-skew`` and ``make power-ratio``.

First build
-----------

The tree was built as planned, balanced on placement estimates, and routed without a routed balance.

=========================================  ================  =============
Figure                                     Release 1.1       First build
=========================================  ================  =============
idle standard-cell power                   6.68 mW           3.69 mW
full-load standard-cell power              53.35 mW          49.55 mW
core insertion, flat, ss_100C_1v60         8.56 ns           5.05 ns
core skew, flat, ss / ff                   0.459 / 0.202     1.236 / 0.429
setup ss / hold ff, flow's final report    +0.252 / +0.016   +0.576 / +0.086
cells / standard-cell area                 18,863 /          17,099 /
                                           182,908 um2       166,325 um2
=========================================  ================  =============

The idle target was met at the first build: the tree above the gates (68 cells) drew 1.95 mW, the balance's cells above gates 0.40 mW, the leaf buffers and registers that no gate stops 0.66 mW. The skew was not. On the extracted layout the sinks spread from 3.81 to 5.05 ns at ss, where the balance had left them 4.38 to 4.59 ns apart on its estimates. Three causes were found in the routes:

- Gates that the placer had left against an engine's side or far from their registers (``u_slot_manager/_1365_`` at the west side of ``u_engine1``, ``_378_`` 600 um north of its registers) had nets that routed two to three times their length round the engine: ``clock_tree_band_1_south_east_net`` 2,248 um for 709 um of half-perimeter, the leaf net of ``_378_`` 2,708 um for 759 um. Their sinks came out up to 1.17 ns later than estimated.
- A band driver's sinks lay on both sides of ``u_engine1``, and the wire from the root to the formatter's datapath gate ran round the engine (1,516 um for 887 um).
- Placement estimates took met3's 0.235 fF/um for the clock, where the extracted tree wires carry 0.176 fF/um on average, so the long branches came out 10 to 28% faster than estimated, and short leaves on met1 and met2 up to 0.5 ns faster.

A clock net of a hub that a repair stage had split also broke the detailed router's connectivity check (DRT-0206) when it was routed again under the wide rule, and one register's reset pin lost its access points in the repair's incremental route (DRT-1231), which stopped the stage.

Second build
------------

The enable gates moved to the centre of their loads before the tree was built (28 of them), the band drivers took sinks on one side of the engines only, the balance added to each sink its difference between a trial global route and the placement estimate (0.07 to 0.89 ns), and the repair stages took the wide rule off. The repair's detailed route clears a pin without access by taking up the wires round it and routing again. On the extracted routed layout before the repair, the sinks spread 4.17 to 6.74 ns at ss. All but one gate's leaves lay within 4.17 to 5.15 ns; the outlier was a ``clkbuf_4`` that the balance had put in front of five leaf buffers over 270 um, which routed to 0.54 pF and gave 1.72 ns with 2.5 ns of slew. The route after the global route stage's repair also once ended with one wire over in a gcell at an SRAM's read pin (GRT-0116), which 100 congestion iterations removed.

Third build
-----------

The third build added the routed balance round (one stage, ``eco_balanced_1``), sized the first clock buffer in front of a set of loads by their spread as well as their number, and hung the formatter's datapath hub beside the south quadrant hubs, so that its wire runs along the south read edge and up past ``u_engine1``. On the extracted layout before the round the core clock's leaves spread 4.03 to 4.89 ns at ss. The round took 10 delay cells out of late leaves, upsized 29 leaf buffers whose sinks saw more than 0.2 ns of slew, and put 15 cells below 8 gates and 177 on early leaves, which left the leaves 4.43 to 4.68 ns (``reports/eco_balanced.txt``).

=========================================  ================  =============
Figure                                     Release 1.1       Third build
=========================================  ================  =============
idle standard-cell power                   6.68 mW           3.64 mW
full-load standard-cell power              53.35 mW          49.60 mW
core insertion, flat, ss / ff              8.56 / 3.16 ns    4.81 / 1.74 ns
core skew, flat, ss / ff                   0.459 / 0.202     0.595 / 0.276
setup ss / hold ff, flow's final report    +0.252 / +0.016   +0.525 / +0.087
=========================================  ================  =============

``make flat-skew`` passed. On the flat layout the top's sinks lie 4.22 to 4.46 ns at ss and the engines' registers 4.43 to 4.81 ns, so most of the spread is the engines' own 0.38 ns. With the layers' capacitance, 17 of the 40 branches above the gates came out more than 10% faster than estimated; with the fitted capacitance, one did (``clock_tree_read_north_west``, 0.476 ns estimated, 0.419 ns extracted, +13.6%). ``make power-ratio`` failed on its read-register count, 255 of 256: ``dout1[26]`` of slot 1's south macro reached ``read_data[122]`` through two long-wire repeaters, because an antenna diode on the pin's net hid the chain from the split pass's detour search, which also ran in its first pass only.

A fourth build, with the fitted capacitance in the estimates, stopped in the hold stage on DRT-0206 (``clock_tree_hub_south_east_net``, one of its nine pins not reached after the incremental route). The router names the net only on its standard output, which the flow does not capture, so the repair's detailed route now takes up the wires of every net of the tree above the gates after that error and routes them again. A scratch build met the error once more, in the first split pass, and went on that way. The tree's buffers are also held in place after the tree stage, so that no later legalization moves them.

Clean runs of e8ad967
---------------------

Commit e8ad967 holds the tree of the fourth build. Two ``make signoff`` runs of it in fresh clones, side by side (1:56:38 and 1:54:20), gave the same results byte for byte at both levels (``scripts/compare_builds.py``: BUILDS MATCH, with 100 of 100 of the top's sign-off figures the same), although the repair's detailed route met DRT-0206 in both and routed the tree's nets again. Every step passed but two. The top's sign-off failed on ``clocks``: 16 clock pins see 157 ps of slew at tt_025C_1v80, over the 150 ps limit, all on ``clock_eco_balance_184``, a ``clkbuf_8`` that the routed balance round put in front of 16 of the formatter's registers. Its ``record`` check failed too, as expected, because the new layout moves the recorded figures (cell area 168,011 against 182,908 um2, excepted endpoints 554 against 524, power and wire length). ``make tree-check`` failed on 2 of 40 branches. The engine gave SIGNOFF PASS with 28 checks, its record check among them.

==============================================  ================  ======================================
Figure                                          Release 1.1       Clean runs of e8ad967
==============================================  ================  ======================================
idle standard-cell power (``power-ratio``)      6.68 mW           3.69 mW (target 4.0 mW)
full-load standard-cell power                   53.35 mW          49.58 mW (target 53.35 mW)
core insertion, flat, ss_100C_1v60              8.56 ns           4.80 ns (target 5.5 ns)
core insertion, flat, ff_n40C_1v95              3.16 ns           1.74 ns
core skew, flat, ss / ff                        0.459 / 0.202 ns  0.650 / 0.280 ns (limit 0.7 ns)
top setup at ss / hold at ff, sign-off          +0.254 / +0.015   +0.277 / +0.070 ns
flat timing, setup / hold                       +0.111 / +0.016   +0.105 / +0.070 ns
clock slew, sign-off at tt                      within 150 ps     157 ps on 16 pins (fails)
branches within 10% of their estimate           (no check)        38 of 40
top cells / standard-cell area                  18,863 / 182,908  17,457 / 168,011 um2
clock buffers (all ``clkbuf``) and their area   2,035 / 21,872    1,203 / 13,913 um2
delay cells ``clkdlybuf4s25`` and ``s50``       244 / 2,443       120 / 1,201 um2
SRAM input hold margin at ff, worst class       +0.096 ns         +0.104 ns (``din0``)
==============================================  ================  ======================================

The two branches off their estimate were ``clock_tree_read_north_west`` (+13.3%, estimated slower than extracted) and ``clock_tree_band_0_north_east`` (-11.7%). The ``clkdlybuf4s15_1`` cells (79 and 78) are the repair's hold buffers on data paths and are left out of the delay cells.

Idle power of the new tree by part, from ``make power-breakdown`` on the first run:

===========================================  ======  ========  =====
Part                                         Cells   Idle mW   Share
===========================================  ======  ========  =====
trunk buffer and root                        2       0.138     3.7%
hubs, quadrant, band and stretch drivers     69      1.824     49.4%
balance buffers above the gates              87      0.226     6.1%
balance delay cells above the gates          47      0.272     7.4%
clock gates                                  59      0.129     3.5%
leaf buffers of the registers no gate stops  31      0.261     7.1%
registers that no gate stops                 105     0.394     10.7%
AHB clock tree and its registers             177     0.143     3.9%
everything behind a gate                     2,569   0.006     0.2%
data logic, engines and the rest             46,707  0.299     8.1%
standard cells in all                                3.690
===========================================  ======  ========  =====

The balance's cells above the gates are those of the leaves of the registers that no gate stops, which take the delay of a gate and its leaf buffers in front of their own leaf buffer.

Leaf buffer size after the clean runs
-------------------------------------

The first clock buffer that the balance puts in front of more than 8 loads is now a ``clkbuf_16``. On a copy of the first run's build, from the routed balance round on (its earlier stages are the same, so the copy took their databases as they stood), the worst core clock pin saw 144.6 ps at tt (an engine's clock pin), the flat skew was 0.604 ns at ss (insertion 4.790 ns) and 0.267 ns at ff, the flow's final report gave setup +0.286 ns and hold +0.066 ns, and ``make tree-check`` failed on one branch (``clock_tree_band_0_north_east``, -11.8%). Its clean runs follow.

Clean runs of a262f3d and 2aba603
---------------------------------

Both clean runs of a262f3d, which holds the leaf buffer fix, stopped in the first antenna stage: one enable net stayed over its met1 ratio through all six diode rounds (``runs/release.rst``). Commit 2aba603 puts a buffer in front of a gate that still breaks the rule after the rounds, and nothing else. Its two clean runs are the release 1.2 runs. The figures below are the first run's; the second gave the same results byte for byte.

==============================================  ================  ======================================
Figure                                          Release 1.1       Release 1.2, clean runs of 2aba603
==============================================  ================  ======================================
idle standard-cell power (``power-ratio``)      6.68 mW           3.68 mW (target 4.0 mW)
full-load standard-cell power                   53.35 mW          49.64 mW (target 53.35 mW)
core insertion, flat, ss_100C_1v60              8.56 ns           4.68 ns (target 5.5 ns)
core insertion, flat, ff_n40C_1v95              3.16 ns           1.69 ns
core skew, flat, ss / ff                        0.459 / 0.202 ns  0.626 / 0.245 ns (limit 0.7 ns)
top setup at ss / hold at ff, sign-off          +0.254 / +0.015   +0.541 / +0.101 ns
clock slew, sign-off at tt                      within 150 ps     106 ps at worst
branches within 10% of their estimate           (no check)        38 of 40
top cells / standard-cell area                  18,863 / 182,908  17,382 / 168,573 um2
clock buffers (all ``clkbuf``) and their area   2,035 / 21,872    1,192 / 14,685 um2
delay cells ``clkdlybuf4s25`` and ``s50``       244 / 2,443       93 / 931 um2
==============================================  ================  ======================================

The two branches off their estimate were ``clock_tree_write_inner_south_east`` (-11.8%, estimated faster than extracted) and ``clock_tree_band_2_south_east`` (-11.0%). In the clean runs of e8ad967 they were two others, ``clock_tree_read_north_west`` (+13.3%) and ``clock_tree_band_0_north_east`` (-11.7%): the tree's placement moved with the commit after it, and the errors of the 40 branches spread from -12% to +10% either way. The ``clkdlybuf4s15_1`` cells (70) are the repair's hold buffers on data paths and are left out of the delay cells.

Idle power of the release 1.2 tree by part, from ``make power-breakdown`` on the first run (the parts add up to 3.6821 mW):

===========================================  ======  ========  =====
Part                                         Cells   Idle mW   Share
===========================================  ======  ========  =====
trunk buffer and root                        2       0.141     3.8%
hubs, quadrant, band and stretch drivers     69      1.841     50.0%
balance buffers above the gates              78      0.201     5.5%
balance delay cells above the gates          40      0.237     6.4%
clock gates                                  59      0.129     3.5%
leaf buffers of the registers no gate stops  31      0.282     7.7%
registers that no gate stops                 105     0.394     10.7%
AHB clock tree and its registers             163     0.150     4.1%
everything behind a gate                     2,568   0.006     0.2%
data logic, engines and the rest             46,667  0.302     8.2%
standard cells in all                                3.682
===========================================  ======  ========  =====

The estimate of the tree's wires
--------------------------------

The tree's clock wires were estimated three ways against the extracted layout at ss_100C_1v60, each over the same 40 branches above the gates:

- The layers' own capacitance (met3 0.235 fF/um): 17 of 40 branches more than 10% faster than estimated, on the third build.
- One capacitance fitted to the extracted tree wires, 0.176 fF/um at the max rules and 0.151 fF/um at the min rules, which the flow uses: 38 of 40 within 10% in the clean runs of e8ad967 and of 2aba603, the worst at +13.3% and -11.8%.
- A capacitance for each direction, fitted to the routed wires of the copy of the first e8ad967 build by least squares over the 40 nets (met3 0.162 and met4 0.178 fF/um at the max rules): timed on that copy's placement against its extraction, 39 of 40 came within 10%, but ``clock_tree_band_0_north_east`` went from -11.8% to -13.8% and the whole spread moved 2 to 3 points towards the negative side. It was not built into the flow.

The cause is in the wires. On that copy the extracted capacitance of the 40 nets ran from 0.118 fF/um (``clock_tree_hub_north_west_net``, 744 um of met3 alone along the macros' read edge) to 0.223 fF/um (``clock_tree_band_0_north_east_net``, among the registers of the east band), with the neighbours that each wire has once routed, and ``clock_tree_band_0_north_east_net`` was routed 562 um long for 371 um of half-perimeter, 77 um south and back round a crowded stretch of met3. Neither is known at placement. The ``make tree-check`` target stays at 10%, and it fails.

``runs/separator_layout.png`` is the first release 1.2 run's GDS (``make picture-separator``).

Open
----

- ``make tree-check`` fails on 2 of 40 branches (-11.8% and -11.0%), which is why ``make signoff`` does not end with every step passed.
- The top's sinks lie up to 0.2 ns before the engines' mean at ss, so the flat skew (0.626 ns) is closer to its 0.7 ns limit than release 1.1's (0.459 ns).
- The K9 finding of the review (SRAM port gates open in scan shift) is not addressed.
