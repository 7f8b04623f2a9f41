Design review
=============

The plan was reviewed for ordinary operation, limits and mode changes, and budgets, with each finding worked through a concrete case. A second reading of the plan added cases C1 to C4. Every finding changed the specification, and each has a test or run that covers it. A run named here is a run of the top testbench (``tb/tb_separator.sv``, ``+test=NAME``) unless the entry says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 30 27

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Engine clocks gated at the root and shut while idle, so a core reset never reaches an engine on a running clock. A one-cycle ``job_start`` can be lost with the slot left owned.
     - Root gates held open during the core reset and for 4 cycles after it. ``rst_n`` asserts the engine's flip-flops asynchronously. No job in those cycles, and ``job_start`` held until ``job_busy``.
     - ``core_reset`` (reset in mid-pass of each engine, then a new segment at the first free cycle), ``both_resets``, and the four-state simulations of the final netlists (``make four-state``, ``make four-state-engine``)
   * - R2
     - high
     - ``ahb_hresetn`` through a synchronizer leaves the slave in reset for two cycles after release, so a write in the first cycle is lost with OKAY.
     - The AHB slave takes ``ahb_hresetn`` directly, timed with recovery and removal checks.
     - ``ahb_reset`` and ``both_resets`` (access in the first cycle after release), recovery and removal slack in sign-off
   * - R3
     - medium
     - A reset of one side clears held data that the other side is still sampling: torn read data with OKAY, or a write that no master issued.
     - The held address, data, direction and read data registers have no reset and load only under the handshake. The interface states the outcome of each access in flight.
     - ``core_reset``, ``ahb_reset`` and ``both_resets`` (each reset in each cycle of a read and a write crossing)
   * - R4
     - medium
     - A stop at pass 3 is undefined, because burst B has been decided only once.
     - Earliest stop after pass 4, with D_X(p) = D_X(p-2) and D_Y(p-1) = D_Y(p-3).
     - ``passes`` (cases early4, limit6 and r4_late), the model and RTL agree on the passes run
   * - R5
     - medium
     - Samples misplaced by 8 (2.5 ms of arrival time), and the half-word select on the wrong address bit.
     - Segment word j+4 is slot word j with samples 2j and 2j+1. The half is chosen by bit 0 of the sample index.
     - ``frames`` (case toa_ramp, exact time of arrival) and the replay latency unit bench (every sample index)
   * - R6
     - medium
     - A queued segment's tag, frequencies and start time have nowhere to wait.
     - The slot table keeps each slot's four header words until its record is sent.
     - ``full_queue`` (distinct tags and times, each record matched to its segment)
   * - R7
     - medium
     - ``smp_ready`` falls when the last free slot starts filling, so a segment stalls at word 1 and the queue is one short.
     - Word 0 is accepted only with a free slot, and ``smp_ready`` stays high to the last word once a slot is taken.
     - ``full_queue`` (where ``smp_ready`` falls and rises)
   * - R8
     - medium
     - The plan's core reads about 49% in the flow, and the row of four macros fits only above 0.39 mm2 of cells.
     - Starting utilization is taken over the whole design, with the flow's figure beside it, and fallbacks for narrow cores.
     - ``scripts/utilization.py`` at the first floorplan and ``scripts/check_floorplan.py``. The cells came in at 0.29 mm2, so the first floorplan's core was set by the macro rows at 43.4%. The floorplan at 45% (below) replaced it
   * - C1
     - medium
     - A CONFIG write during a job changes the pass limit or a gain in mid-pass. A limit written below the current pass can hang the sequencer, and a changed gain gives decisions that the model cannot reproduce.
     - Each engine copies CONFIG when it accepts a job and uses only the copy. Legal pass limits are 1 to 6, and 0 or 7 store 6.
     - ``passes`` (CONFIG written while two jobs run, each record checked against the CONFIG it started with) and ``registers`` (0 and 7 read back as 6)
   * - C2
     - medium
     - A core reset during a record cuts it short. The processor frames by ``res_last`` and joins the cut words to the next record.
     - After every release of the core reset the block sends an abort word 0x5EB00001 with ``res_last``. Every record ends in its trailer 0x5EB00012, so none ends in the abort word.
     - ``core_reset`` (reset in mid-record, abort word checked before the next record)
   * - C3
     - medium
     - SRAM input hold is signed off on a typical-only model, and write registers at the macro edges leave paths of little more than a clock-to-output. Slow silicon needs the inputs held longer.
     - Every SRAM input pin gets an extra hold margin, derived from the slow-to-typical delay ratio, at both corners.
     - The separator's constraints (a hold uncertainty of 0.142 ns on the SRAM clock pins), timed at both corners in the whole sign-off run of the routed top, where hold is met (+0.050 ns at ff_n40C_1v95, ``runs/separator_back_end.rst``)
   * - C4
     - medium
     - A write promised to survive an AHB reset is lost when the reset falls before the core sees the request, depending on clock phase.
     - The interface states that a write not yet answered when the AHB reset asserts takes effect completely or not at all, and that software must read back or write again.
     - ``ahb_reset`` and ``both_resets`` (AHB reset in each cycle of a write crossing, outcome read back)

The review also worked through these points and found them sound: the replay latency of exactly 4 cycles, the half-cycle read stage with about 3.4 to 4.1 ns of setup slack at the slow corner on the typical-only SRAM model derated by 10%, the 9-cycle carrier loop, six passes within 13,200 cycles, the 200 ns minimum reset, the 12.5 ns bound on the crossings, the BCH field spans, the 13 scan chains, and the pin count on the south edge.

Floorplan at 45%
----------------

The outline was frozen at 45% over the whole design, which narrows the core to 2,926.98 um, below the 2,980.4 um that the first arrangement of the macro rows needed. The new arrangement (the floorplan document, macro rows and channel widths) was read afresh with only the requirements, the specification and that section at hand, and its figures were checked against the kit's LEF, Liberty and track files. Each finding is listed with what it changed and where it is checked.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 30 27

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - must fix
     - The section placed the port 1 side pins near the read edge. ``addr1[6:2]`` sit 68 to 97 um from the write edge and ``addr1[8:7]`` on the write edge, so two more nets per macro run from the band down the channel east of it, and the channel between columns 2 and 3 needs 4 gcells, not 3.
     - The pin table and the crossing counts were corrected (63, 118 and 37 nets). The minimum channels are now 41.4, 96.6 and 27.6 um and the narrowest core 2,898.0 um. The built widths did not change.
     - ``make check-floorplan`` (channels against the minima), and the trial global route at placement (no overflow)
   * - F2
     - must fix (answered)
     - The SRAM's Liberty limits ``addr0``, ``addr1`` and ``wmask0`` to 0.04 ns of slew, which no buffer meets at the outer columns' side pins, 147 to 191 um from the nearest row.
     - The limit is already set aside: the flow reads a copy of the view without it, the SDC holds every pin to 0.75 ns, and the pins are listed under the sign-off's macro pins with the reason. The margins need no rows for it.
     - ``electrical`` in the whole sign-off run, which holds the pins to 0.75 ns at ss_100C_1v60
   * - F3
     - fix
     - The die has 5,066 um2 in hand against the outline goal, and the script that derives the core stopped only on a core that is too narrow. A growth of the synthesized area by 1.5% would have pushed the die over unnoticed until the floorplan check.
     - ``scripts/utilization.py`` reads the goal from the limits and stops when the derived die exceeds it.
     - ``scripts/utilization.py --limits``, seen to fail with the goal lowered to 5,800,000 um2, and the die area check of ``make check-floorplan``
   * - F4
     - note
     - A gap of exactly 200 um between the engines would leave their replay edges 0.05 um off a gcell line.
     - The snapped engine origins put both replay edges on gcell lines (1373.10 and 1573.20 um) and on the site grid.
     - ``make check-floorplan`` and the floorplan log
   * - F5
     - watch
     - The router floors each layer's adjustment per gcell edge, which gives about 1.90 vertical tracks per um rather than 1.95.
     - The difference is stated in the floorplan document. No space is within 3% of its minimum.
     - Trial global route at placement and the global route stage (overflow and congestion report)
   * - F6
     - watch
     - The SRAM's met4 pins sit on a 0.68 um grid, so not all of them lie on the 0.92 um met4 tracks, and ``addr1[7]`` and ``addr1[8]`` are 0.30 um apart.
     - None in the floorplan. The detailed router reaches them off track.
     - Detailed routing (no violations left) and the sign-off's DRC

That reading could not check the power grid's straps in the margins, the write bus's composition, the AHB pin count or the engine's pins, because they lay outside those documents. These are covered by the global route and by ``make check-floorplan``.

Core clock tree
---------------

The core clock tree of the clock tree section was read afresh before it was built, with only the specification at hand and the kit's Liberty and SRAM views to check its figures. Each finding is listed with what it changed and where it is checked.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 30 27

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - K1
     - high
     - Every port gate stands at its macro, so the tree above the gates reaches all four quadrants and keeps running when the block is idle: 36 ``clkbuf_16`` and about 7 pF of wire, 2.34 mW at tt_025C_1v80 by the reading's own estimate.
     - None before the build. The idle figure is measured on the built tree by part (the power breakdown record), and a gate in front of each quadrant would be an RTL change after the freeze, which that table would have to call for.
     - ``make power-ratio`` and ``make power-breakdown`` on the new tree
   * - K2
     - high
     - A delay cell in front of a whole leaf net drives 0.05 to 0.08 pF: ``clkdlybuf4s25_1`` gives 1.25 ns and 1.04 ns of slew at 0.065 pF, and moves 0.22 ns for each extra 0.02 pF of wire, which routing adds after the balance.
     - The first cell in front of a set of loads is a clock buffer at their centre, and each delay cell drives one clock buffer input. The section now says so.
     - The balance stage's report, ``make tree-check`` and the clock slew of the sign-off run
   * - K3
     - high
     - Padding every top sink to the engine's latest register (3.80 ns) leaves 0.30 ns of the 0.7 ns skew limit for what routing adds to the top's sinks.
     - An engine counts as a leaf at its mean insertion delay, so the top's sinks are balanced to the middle of the engine's own spread. The section now says so.
     - ``make flat-skew`` at ss_100C_1v60 and ff_n40C_1v95
   * - K4
     - medium
     - The formatter's datapath gate drives 14 gates: 0.154 pF on an ``sdlclkp_4`` gives 0.87 ns and 0.71 ns of slew, and no delay cell can be padded there.
     - Below every gate the loads are split into groups of at most 16 within 150 um behind clock buffers, gates counted as loads, and a gate whose loads spread over more than 450 um drives them through a ``clkbuf_16`` beside it.
     - The tree stage's report and the clock slew of the sign-off run
   * - K5
     - medium
     - The wire from each engine gate to its engine's clock pin was not in the budget, and at 600 um it gives 0.68 ns of slew at the pin, against the 0.3 ns at which the engine's insertion delay was measured.
     - The placed engine gates stand 100 and 170 um from their engines' clock pins (``u_engine0`` at 1334.1, 744.6 um and ``u_engine1`` at 1611.9, 744.6 um), and the balance times each pin with its wire. The section states the 200 um bound.
     - The tree stage's report and ``make flat-skew``
   * - K6
     - medium
     - An engine gate open only while the engine holds a job would stop the clock in the cycle that raises ``job_start``.
     - No change. The enable is ``start_q | busy_q`` with the reset hold (slot manager), so the gate opens with ``job_start`` (finding R1).
     - ``core_reset`` and every run that hands jobs to both engines
   * - K7
     - medium
     - Nothing bounds a band driver's load: 30 sinks over about 1,400 by 300 um need about 0.52 pF, which gives 0.86 ns and 0.78 ns of slew on a ``clkbuf_16``.
     - A band driver takes at most 8 sinks, at their centre and clear of the engines, and a quadrant has as many band drivers as that needs.
     - The tree stage's report (sinks of each driver)
   * - K8
     - low
     - The SRAM's only view is typical and gives ``dout1`` a falling-edge arc, so a read register clocked up to 0.7 ns after its macro has no modelled hold window at the next rising edge.
     - No change to the tree. The read register's hold is timed against the view's arc in sign-off, and the typical-only view stays an estimate.
     - Hold in the sign-off run (an estimate on the typical-only view)
   * - K9
     - low
     - ``scan_en`` opens every port gate in shift, so the macros take clock edges with random chip selects, about 8.8 mW at 20 MHz by the reading's estimate.
     - No change. It concerns shift power and the RTL's test enable, not this tree, and is left open.
     - Not covered
   * - K10
     - low
     - The levels disagreed: four hubs with one quadrant driver each, but eight quadrant drivers.
     - Each quadrant hub drives both quadrant drivers and the band drivers of its quadrant. The table was corrected.
     - The tree stage's report (driver counts)
