Core clock tree for idle power
==============================

Idle power of release 1.1 by part
---------------------------------

``make power-breakdown`` splits the idle window of ``make power-ratio`` by part of each clock's network, at tt_025C_1v80 with the typical SPEF of both levels. It was run on the first clean build of release 1.1 (commit 2113210). Every one of the 104 clock gates is closed in the window, so the parts behind the gates draw only leakage. OpenSTA books a net's switching power on its driver, so each part carries the wires and pin loads that it drives. The registers that no gate stops are grouped by unit, and their figure is their own internal power, which is mostly the clock pin's.

========================================  =====  ========  =====
Part                                      Cells  Idle mW   Share
========================================  =====  ========  =====
trunk to the root (4 trunk buffers, root)  5     0.183     2.7%
root to the gates (tree builder)          107    2.002     30.0%
split and repair buffers                  16     0.969     14.5%
balance buffers above the gates           311    0.978     14.6%
balance delay cells above the gates       213    1.282     19.2%
clock gates                               59     0.130     1.9%
leaf buffers of the registers no gate      34     0.289     4.3%
stops
registers that no gate stops              102    0.396     5.9%
AHB clock tree and its registers          201    0.161     2.4%
everything behind a gate                  3,095  0.006     0.1%
data logic, engines and the rest          47,089 0.289     4.3%
standard cells in all                            6.683
========================================  =====  ========  =====

The registers that no gate stops, by unit: slot manager 35 (0.130 mW), formatter 23 (0.086 mW), replay crossbar 18 (0.068 mW), the four slot banks 4 each (0.061 mW), capture 3, core reset 2, core handshake 2 and six of the top's own (0.049 mW together).

Most of the idle power (4.23 of 6.68 mW, 63%) is the tree between the root and the gates with the balance's cells in front of the gates and leaves, and the clock buffers that the routing repair put in its long legs. The registers that no gate stops draw 0.40 mW, 6% of idle, so gating them is not called for, and the RTL stays as frozen. This table is the before column of the new tree.

``make power-breakdown`` was seen to fail on a dump that annotates no pin (``BREAKDOWN FAIL: ... annotates no pin``), and it fails when its parts do not add up to the window's standard-cell power.

The plan
--------

The specification's clock tree section gives the plan: a trunk, a root and 36 ``clkbuf_16`` placed by query from the floorplan in the channels and along the read edges and write strips, the gates and leaf buffers hung on them by quadrant and line, and every delay that the balance still needs below the gates. The plan was read by a reviewer before it was built (findings K1 to K10 in the design review). The figures below come from scratch builds of the new tree, each from the placed database of the release 1.1 build, through routing and the flow's own reports, ``make flat-skew`` and ``make power-ratio``.

First build
-----------

The tree was built as planned, balanced on placement estimates, and routed without a routed balance.

=========================================  ==============  =============
Figure                                     Release 1.1     First build
=========================================  ==============  =============
idle standard-cell power                   6.68 mW         3.69 mW
full-load standard-cell power              53.35 mW        49.55 mW
core insertion, flat, ss_100C_1v60         8.56 ns         5.05 ns
core skew, flat, ss / ff                   0.459 / 0.202   1.236 / 0.429
setup ss / hold ff, flow's final report    +0.252 / +0.016 +0.576 / +0.086
cells / standard-cell area                 18,863 /        17,099 /
                                           182,908 um2     166,325 um2
=========================================  ==============  =============

The idle target was met at the first build: the tree above the gates (68 cells) drew 1.95 mW, the balance's cells above gates 0.40 mW, the leaf buffers and registers that no gate stops 0.66 mW. The skew was not. On the extracted layout the sinks spread from 3.81 to 5.05 ns at ss, where the balance had left them 4.38 to 4.59 ns apart on its estimates. Three causes were found in the routes:

- Gates that the placer had left against an engine's side or far from their registers (``u_slot_manager/_1365_`` at the west side of ``u_engine1``, ``_378_`` 600 um north of its registers) had nets that routed two to three times their length round the engine: ``clock_tree_band_1_south_east_net`` 2,248 um for 709 um of half-perimeter, the leaf net of ``_378_`` 2,708 um for 759 um. Their sinks came out up to 1.17 ns later than estimated.
- A band driver's sinks lay on both sides of ``u_engine1``, and the wire from the root to the formatter's datapath gate ran round the engine (1,516 um for 887 um).
- Placement estimates took met3's 0.235 fF/um for the clock, where the extracted tree wires carry 0.176 fF/um on average, so the long branches came out 10 to 28% faster than estimated, and short leaves on met1 and met2 up to 0.5 ns faster.

A clock net of a hub that a repair stage had split also broke the detailed router's connectivity check (DRT-0206) when it was routed again under the wide rule, and one register's reset pin lost its access points in the repair's incremental route (DRT-1231), which stopped the stage.

Second build
------------

The enable gates moved to the centre of their loads before the tree was built (28 of them), the band drivers took sinks on one side of the engines only, the balance added to each sink its difference between a trial global route and the placement estimate (0.07 to 0.89 ns), and the repair stages took the wide rule off. The repair's detailed route clears a pin without access by taking up the wires round it and routing again. On the extracted routed layout before the repair, the sinks spread 4.17 to 6.74 ns at ss. All but one gate's leaves lay within 4.17 to 5.15 ns; the outlier was a ``clkbuf_4`` that the balance had put in front of five leaf buffers over 270 um, which routed to 0.54 pF and gave 1.72 ns with 2.5 ns of slew. The route after the global route stage's repair also once ended with one wire over in a gcell at an SRAM's read pin (GRT-0116), which 100 congestion iterations removed.
