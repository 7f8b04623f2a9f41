Engine flow and constraints
===========================

The engine is hardened once and placed twice at the top, as ``u_engine0`` and ``u_engine1``, side by side in the band between the two rows of SRAMs. ``u_engine1`` is mirrored about the y axis. OpenROAD-flow-scripts (ORFS) synthesizes both levels, and the engine then goes through the project's own OpenROAD stages up to detailed placement. Each stage reads the database of the one before it and writes its own under ``build/engine/``.

Running the flow
----------------

You run every step from the root of the checkout. ``THREADS`` sets the thread count of each tool run (4 by default).

========================  ===================================================================
Target                    Result
========================  ===================================================================
``make synth-engine``     ``build/engine/1_synth.v``, with its cell count against the plan
``make synth-separator``  ``build/separator/1_synth.v``, with the engines as black boxes
``make place-engine``     ``build/engine/placed.odb``, through detailed placement
``make ci-engine-gpl``    the engine through global placement and its checks, at 4 threads
========================  ===================================================================

A stage runs again only when the content of its inputs changes. Each stage keeps a SHA-256 list of its scripts, the SDC and the database or netlist that it reads, and make compares the new list with the old one. Editing a comment in ``flow/engine/load.tcl`` therefore reruns every engine stage, and a synthesis that gives the same netlist reruns nothing after it. Synthesis follows the same rule, and its ORFS work folder under ``build/synth/`` is cleared whenever its inputs change.

==================  ==================================  ==================================
Stage               Script                              Database
==================  ==================================  ==================================
floorplan           ``flow/engine/floorplan.tcl``       ``build/engine/floorplan.odb``
power grid          ``flow/engine/pdn.tcl``             ``build/engine/pdn.odb``
scan insertion      ``flow/engine/scan.tcl``            ``build/engine/scan.odb``
global placement    ``flow/engine/global_place.tcl``    ``build/engine/global_place.odb``
detailed placement  ``flow/engine/detail_place.tcl``    ``build/engine/placed.odb``
==================  ==================================  ==================================

Logs go to ``build/engine/logs/`` and timing reports to ``build/engine/reports/``.

Synthesis
---------

Both levels use ``flow/common/synth.tcl``, a Yosys script of the project's own that ORFS runs as ``SYNTH_SCRIPT``. The settings that both levels share are in ``flow/common/synth.mk``, the engine's in ``flow/engine/config.mk`` and the separator's in ``flow/common/separator.mk``.

===========================  ==============================  ===============================================
Setting                      Value                           Reason
===========================  ==============================  ===============================================
``SYNTH_HIERARCHICAL``       1                               keeps the engine's units apart in the netlist
``SYNTH_MINIMUM_KEEP_SIZE``  1000                            flattens smaller modules into their parent
``ABC_AREA``                 1                               this ABC script maps for delay
``ADDER_MAP_FILE``           empty                           the full-adder map misses the period
``SYNTH_ARGS``               empty                           keeps the coarse ABC pass of ``synth``
clock gate                   ``sky130_fd_sc_hd__sdlclkp_4``  on register enables of 8 bits or more
``CORNERS``                  slow fast                       ss_100C_1v60 and ff_n40C_1v95 of the kit
===========================  ==============================  ===============================================

The three mapping settings were compared on the same engine RTL, through detailed placement.

===================================================  ===========  ============================
Mapping                                              Logic cells  Worst slack, register paths
===================================================  ===========  ============================
stock (LUT-based ABC script, full-adder map)         9,398        -14.63 ns
``ABC_AREA`` 1, no adder map, ``SYNTH_ARGS -noabc``  16,575       +4.73 ns
``ABC_AREA`` 1, no adder map (used)                  14,807       +2.43 ns
===================================================  ===========  ============================

The stock mapping builds the 24-bit sums as ripple-carry chains, and its worst path is the NCO's phase accumulator (``u_tracker/theta``). Leaving out the coarse ABC pass buys slack that the engine does not need, for 12% more cells, so the pass is kept.

Yosys ``clockgate`` replaces the enable of every group of 8 or more flip-flops that share a clock and an enable with a ``sdlclkp`` cell. Its test enable (``SCE``) is tied low at synthesis, and scan insertion moves it onto ``scan_en``. The clock gates that the RTL instantiates through ``rtl/separator/clock_gate.sv`` are kit cells, which synthesis keeps as they are.

At the separator, the engine is a black box (``SYNTH_BLACKBOXES``), so its netlist holds only the two instances and their ports. The SRAM is read from a run-time copy of its Liberty view without the 0.04 ns limit on its input pins, which no driver meets at the slow corner. ``flow/common/platform.py`` writes that copy, and a copy of the SRAM's LEF with a gate area on every input pin, to ``build/platform/``. It reads both from the PDK when it runs, so nothing of the kit is kept in the repository.

The logic cells below leave out buffers, delay cells and tie cells, and count each copy of a module.

====================  ===========  ==============  ==========  ===========
Level                 Logic cells  Plan            Flip-flops  Clock gates
====================  ===========  ==============  ==========  ===========
engine                14,807       14,000 (106%)   2,336       14
separator, own logic  6,772        9,000 (75%)     1,890       76
====================  ===========  ==============  ==========  ===========

Constraints
-----------

``flow/engine/engine.sdc`` serves both modes. It takes the mode from the Tcl variable ``SIGNOFF_MODE``, else from the environment variable of that name, else ``func``.

======  =======  =======  =========  ==============================
Mode    Period   scan_en  test_mode  Port delay (60% of the period)
======  =======  =======  =========  ==============================
func    12.5 ns  0        0          7.5 ns
shift   50 ns    1        1          30 ns
======  =======  =======  =========  ==============================

The only clock is ``core_clk``, the gated clock from the top, with an uncertainty of 0.4 ns for setup and 0.05 ns for hold. Every input is driven by ``sky130_fd_sc_hd__buf_4``, the clock included, and every output carries 10 fF. Cells and nets are derated by 5% early and late.

Every port but the clock, ``scan_en`` and ``test_mode`` is registered at the engine's edge. The engine owns 40% of the period on each side of such a port, so each input and output delay is 60% of the period, with a minimum of 0. The delays count from the mean clock arrival at the engine's registers, through ``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``, so they stay right once the tree is built. ``scan_en`` and ``test_mode`` carry the same delays, although they are held by case analysis in both modes.

The only exceptions are the four case analyses on ``scan_en`` and ``test_mode``. Note that ``test_mode`` drives nothing inside the engine at present.

The flow times the ``func`` mode. The scan shift paths get their hold repair after the clock tree, and that stage must time the ``shift`` mode as well.

Floorplan
---------

The outline follows from the cell area at synthesis. The target is a final utilization of at most 68%, which is about what routes cleanly on met1 to met4 in this kit. Scan flip-flops add about 13% to the cell area, taps take 1.7% of the core, and the clock tree, repair and hold buffers are expected to add up to 8 points. A starting utilization of 50% then ends near 0.50 × 1.13 + 0.017 + 0.08 = 0.66.

=========================  ================  ===========  ===========
Step                       Cell area (um2)   Utilization  With taps
=========================  ================  ===========  ===========
synthesis                  111,437           49.8%        51.5%
scan insertion             126,055           56.3%        58.0%
global placement           126,738           56.6%        58.3%
=========================  ================  ===========  ===========

The core is square. The band between the SRAM rows is about 1.0 mm high, so a square engine of about 480 um leaves over 200 um above and below it for the read registers along the macros and for the routing into the crossbar. The die is the core plus 5.52 um on the left and right and 5.44 um at the bottom and top. Its width is a whole number of met4 pitches (0.92 um) and its height a whole number of rows (2.72 um). The copy mirrored about the y axis then keeps every pin and strap on the top's tracks. With the current netlist, the die is 483.92 by 484.16 um.

Pins
~~~~

Pins are placed by ``flow/engine/floorplan.tcl`` in bus order, evenly along part of one edge, on met2 at the north and south and on met3 at the east. Pins on the north and south edges keep their side in the mirrored copy. The east edge faces the crossbar in both copies, because the crossbar lies between the two engines.

=======  ================================================================  ================
Edge     Pins                                                              Span of the edge
=======  ================================================================  ================
east     ``rep_valid``, ``rep_addr``, ``rep_data``                         20% to 80%
north    ``out_valid``, ``out_last``, ``out_ready``, ``out_data``          20% to 80%
south    ``scan_*``, ``test_mode``, ``job_*``, ``cfg_*``, ``rst_n``        5% to 85%
south    ``core_clk``                                                      92%
west     none
=======  ================================================================  ================

The south percentages run from west to east in the engine's own frame, so ``core_clk`` lies near the crossbar in both copies, next to the root of the core clock at the south centre. The record to the formatter leaves by the north edge and the job and register settings arrive by the south edge, which divides the top's traffic between the two channels beside the engines.

Power grid
----------

The grid has met1 rails on every row and met4 straps, 1.6 um wide, every 46 um for each net, from 11.5 um into the core. The straps run the whole height of the die and are the block's supply pins, ``vccd1`` and ``vssd1``. The engine has nothing on met5, where the top lays its own straps and joins them to the engine's met4.

The engine's share of the static drop is 1% of 1.8 V (18 mV). As an estimate, a vectorless power analysis at the typical corner with an activity of 0.2 on every input gave 41 mW, or about 0.1 mA for each 1,000 um2 of core. A met1 rail fed from straps 46 um apart then drops about 0.02 mV at its middle, and each via stack from met1 to met4 carries about 13 uA, or 0.1 mV through about 8 ohm. Both are far below the share, and sign-off's ir check measures the real figure.

Scan insertion
--------------

``flow/common/scan.tcl`` holds the procedures that both levels use, and ``flow/engine/scan.tcl`` calls them.

#. Every flip-flop is rebuilt as its kit scan twin (``dfrtp`` to ``sdfrtp``, ``dfxtp`` to ``sdfxtp`` and so on), with ``SCE`` on ``scan_en``. Every ``sdlclkp`` gets its ``SCE`` on ``scan_en`` too.
#. A placement without timing gives every cell a location.
#. The flip-flops of each clock domain are ordered along vertical stripes, up one stripe and down the next, and the order is cut into balanced chains.
#. Each chain runs from ``scan_in[n]`` through ``SCD`` and ``Q`` to ``scan_out[n]``, and the tie cells that drove the scan outputs are removed.
#. Every chain is walked again from its input port and checked.

The domain of a flip-flop is the port that its clock comes from, through buffers, inverters and clock gates. A chain never holds two domains, and a falling-edge flip-flop stops the stage. A flip-flop whose ``Q`` feeds only the ``D`` input of another is always followed by that flip-flop in its chain, so a synchronizer's first stage is never the end of a chain and never feeds a third flip-flop. The stage stops on a chain longer than 1,000 flip-flops.

=======  ================  ==============
Chains   Ports             Flip-flops
=======  ================  ==============
0-3      ``scan_in[3:0]``  584 each
=======  ================  ==============

The rebuilt flip-flops keep their names, and ``build/engine/scan_chains.txt`` lists every chain in shift order for the scan simulation.

Placement
---------

Global placement first removes the synthesis buffers and puts a ``buf_4`` on every port that switches, then places for timing and routability at a target density of 0.65, and ends with ``repair_design``. Detailed placement legalizes with one free site on each side of every tie cell, mirrors cells to shorten wires and checks the result.

The timing below is setup at ss_100C_1v60 with the 5% derates, ideal clocks and wire parasitics estimated from placement. The goal at this point is a worst slack of -0.625 ns or better.

======================  ==============  ==========  ==================================
Stage                   Worst slack     TNS         Worst between registers
======================  ==============  ==========  ==================================
global placement        +2.54 ns        0           +2.67 ns
detailed placement      +2.43 ns        0           +2.43 ns
======================  ==============  ==========  ==================================

The worst register path starts at ``u_tracker/u_symbol_sync/sample_valid``, which is decoded with the window into ``window`` in ``u_estimator``. That signal selects ``correction_upper`` and then runs through the three-input add of the upper half of the window sum into ``u_estimator/correction_high[15]``, 9.2 ns in all. ``integrator_high`` has the same structure and follows close behind. Compute ``window`` a cycle ahead and register it in the estimator if this path ever limits. The worst path from a port is the recovery check from ``rst_n`` through its buffer tree (+2.51 ns after detailed placement), and the worst output is a ``scan_out`` pin at +3.2 ns.

Checks in CI
------------

``make ci-engine-gpl`` runs synthesis and the engine stages through global placement at 4 threads, then ``flow/engine/check.tcl`` on the placed database in both modes. It fails when:

* ``check_setup`` reports anything, such as an unconstrained endpoint or a port without a delay,
* a macro is unplaced, lies outside the core or overlaps another,
* a supply pin of any cell is not on a net of its kind, or ``check_power_grid`` finds a grid shape that is not connected,
* any warning or error appears in the logs of synthesis, of the stages or of the checks.

``flow/common/check_logs.py`` reads the logs. Three messages are accepted: Yosys's note that it reads the clock gate cells as black boxes, and the placer's warnings of the fanout of ``core_clk`` and ``scan_en``, which the clock tree and ``repair_design`` buffer after global placement. An SDC object that matches nothing shows as an OpenSTA warning, so it fails the check.

With the current RTL, the whole target takes about 2 minutes 10 seconds from a clean build, most of it in the two placements. On a small stand-in netlist, the checks were seen to fail on an SDC without output delays (check_setup), on an SDC with a false path from a port that does not exist (log), and on a database with one cell's ``VPWR`` disconnected (supply).

The early sign-off run on the placed database is

.. code-block:: sh

   signoff run signoff/engine.toml --early build/engine/placed.odb --out build/signoff_early_engine

and it gave SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and sdc passed in both modes.

What is not done yet
--------------------

The clock tree, timing and hold repair, routing and the engine's abstract and timing views are not part of this flow yet. No slack above has seen a clock tree or extracted parasitics, and the ``shift`` mode has been checked by check_setup and the early sign-off run only.
