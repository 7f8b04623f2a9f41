Clean rebuilds
==============

Each run here is ``make signoff`` in a fresh clone of ``main``, with ``build/`` a link to an empty folder under ``/var/cache``, on this machine (15 cores, 47 GB), with the back end at its fixed 8 threads and ``signoff run`` at ``-j 8``. The duration is the wall time that ``/usr/bin/time -v`` gave for the whole target.

Commit 4282c49
--------------

The last routed top of the closure record before the trunk and the routed balance (``separator_closure.rst``, antenna margins). It took 1 h 30 min (1:29:45), with a peak of 6.2 GB. The separator's stages took 54 s (tree), 142 s (balance), 832 s (global route), 503 s (detailed route), 369 s (repair) and 47 s (finish).

==========================  =================================================================================
Step                        Result
==========================  =================================================================================
``signoff-engine``          SIGNOFF PASS, 28 passed; not applicable: frozen, macros, rebuilt, levels, goals,
                            faults
``signoff-separator``       SIGNOFF OPEN, 29 passed; open: clocks, electrical; not applicable: frozen,
                            rebuilt, faults
``check-macros-final``      PASS
``scan-shift``              PASS: 13 chains, 6,562 flip-flops, 142,488 ``scan_out`` bits and 137,802
                            flip-flop states compared, 0 wrong
``four-state``              PASS in all three power-up orders
``power-ratio``             FAIL: 254 of 256 read registers found; ratio 9.45% (4.85 mW idle against 51.26 mW)
``flat-timing``             FAIL: func setup -0.100 ns, func hold +0.048 ns
``flat-skew``               FAIL: 1.148 ns at ss_100C_1v60, 0.462 ns at ff_n40C_1v95
==========================  =================================================================================

Every figure equals the one that the incremental build of the same commit gave, and the sign-off's record check passed against ``runs/signoff.csv``, so the flow rebuilt that commit exactly from its committed files.

Release 1.0, commit 617f01a
---------------------------

The routed-balance top of the closure record. ``signoff run --release`` ran on both levels first, on the build from which the record was made (the same commit, built step by step), each with its own ``--out``:

==========================================================  ===========================================================
Run                                                         Verdict
==========================================================  ===========================================================
``signoff run signoff/engine.toml --release -j 4``          SIGNOFF PASS, 28 passed; not applicable: frozen, macros,
                                                            rebuilt, levels, goals, faults
``signoff run signoff/separator.toml --release -j 6``       SIGNOFF FAIL, 30 passed; failed: electrical (an open item
                                                            fails under the release bars); not applicable: frozen,
                                                            rebuilt, faults
==========================================================  ===========================================================

The release goes on from this database with its pending items: the electrical class (87 pins over the slew limit at ss), the read-register count of ``make power-ratio`` (255 of 256) and the views' read-back (outputs up to 3.5% late).

``make signoff`` from a fresh clone of commit 617f01a ran alongside the release runs. Its back end rebuilt both levels: the engine signed off again (SIGNOFF PASS, 28 passed), and the top's stages ran through to GDS (tree 35 s, balance 108 s, global route 574 s, detailed route 552 s, repair 1,245 s, finish 46 s), slower than in the first clean rebuild because the release runs, a local CI run and a trial shared the cores. The repair stage did not repeat the step-by-step build: its balance ended at 0.245 ns instead of 0.260 ns, and its antenna rounds left one net, ``net11361`` into ``ahb_hrdata[27]``, 15% over its met1 ratio. The step after them put a diode beside that gate three times, and the router connected none of them. The top's sign-off then failed on that open net (antenna, parasitics and routing), on hold at ff_n40C_1v95 (-0.023 ns from ``ahb_hwdata[21]`` into ``held_data[21]``, 5 endpoints in both modes), on the ``ahb_hclk`` port-register spread (0.856 ns against 0.75 ns, ``u_ahb_slave.state_q[0]`` at 2.647 ns against a mean of 3.503 ns, not traced), and it kept electrical open with 101 pins over at ss. Its verdict: SIGNOFF FAIL, 24 passed; failed: routing, antenna, lvs, parasitics, slack, clocks; open: electrical; not applicable: frozen, rebuilt, faults (LVS fails on the same open net).

==========================  ==========================================================================
Step                        Result in the clean rebuild of 617f01a
==========================  ==========================================================================
``signoff-engine``          SIGNOFF PASS, 28 passed
``signoff-separator``       SIGNOFF FAIL, 24 passed: antenna, lvs, parasitics and routing on
                            ``net11361``, hold (-0.023 ns), clocks on the ``ahb_hclk`` port-register
                            spread; electrical open (101 pins)
``check-macros-final``      PASS
``scan-shift``              PASS: 13 chains, 6,562 flip-flops, 0 wrong
``four-state``              PASS in all three power-up orders
``power-ratio``             FAIL: 255 of 256 read registers; ratio 10.30% (5.35 against 52.00 mW)
``flat-timing``             FAIL: func setup +0.030 ns, hold -0.022 ns
``flat-skew``               FAIL on the open net's missing parasitics; spread 0.562 ns at ss and
                            0.289 ns at ff
==========================  ==========================================================================

The project's own scripts ran in the clone in parallel, started by hand once its final netlist stood, rather than one after another as ``make signoff`` runs them, so that their results were ready with the top's sign-off. The release therefore goes on from the step-by-step build of the same commit, which the records above judge (SIGNOFF OPEN on electrical), and the diode step was taken out of the repair stage afterwards. A clean rebuild with that change followed (below).

Commit 343b158
--------------

The release commit with the diode step taken out, run as ``make signoff`` in a fresh clone from start to end (1 h 41 min, 1:41:12, peak 6.3 GB), beside trials of the repair stage at 8 threads for most of its run. The separator's stages took 35 s (tree), 98 s (balance), 574 s (global route), 553 s (detailed route), 1,043 s (repair) and 42 s (finish).

==========================  ==========================================================================
Step                        Result in the clean rebuild of 343b158
==========================  ==========================================================================
``signoff-engine``          SIGNOFF PASS, 28 passed
``signoff-separator``       SIGNOFF FAIL, 27 passed: antenna (``net11361`` into ``ahb_hrdata[27]``,
                            ratio 3,398 against 2,948 on met1), hold at ff_n40C_1v95 (-0.024 ns from
                            ``ahb_hwdata[21]`` into ``held_data[21]``, 5 endpoints), clocks on the
                            ``ahb_hclk`` port-register spread (0.875 ns against 0.75 ns,
                            ``u_ahb_slave.state_q[0]`` at 2.625 ns against a mean of 3.5 ns);
                            electrical open (101 pins over at ss, worst ``place8270/A`` 1.145 ns)
``check-macros-final``      PASS
``scan-shift``              PASS: 13 chains, 6,562 flip-flops, 0 wrong
``four-state``              PASS in all three power-up orders
``power-ratio``             FAIL: 255 of 256 read registers; ratio 10.29% (5.35 against 52.01 mW)
``flat-timing``             FAIL: func setup +0.036 ns, hold -0.022 ns
``flat-skew``               PASS: 0.561 ns at ss, 0.284 ns at ff
==========================  ==========================================================================

Without the diode step the antenna net is no longer open, so routing, LVS and parasitics pass, and the other misses are those of the clean rebuild of 617f01a, within 0.02 ns. The detailed routes that both clean rebuilds and the step-by-step build gave the repair stage are the same file, byte for byte. The repair stage's first balance round measured the same leaves in all three (core clock 6.048 to 8.210 ns, target 7.904 ns, 517 cells in), and the runs part from its second round on (7.757 to 8.164 ns in the first clean rebuild, 7.768 to 8.232 ns in this one), so the stage does not repeat from one run to the next, and the step-by-step build of 617f01a is one draw of it. Its misses are each within 0.1 ns of a limit: the hold repair's margin of 0.05 ns does not cover what the antenna rounds after it change, and the ``ahb_hclk`` leaves begin the balance 1.48 ns apart, so that its three rounds end 0.23 ns apart with the port registers spread wider (not traced further).


Commit 2710491
--------------

The repair stage with the split on extracted slew, the read detours taken out and the gates padded in the routed balance (``separator_closure.rst``), run as ``make signoff`` in a fresh clone from start to end: 1 h 56 min (1:55:59), peak 6.2 GB, beside a trial of the flow at 4 threads for most of its run. The separator's stages took 40 s (tree), 106 s (balance), 564 s (global route), 552 s (detailed route), 1,745 s (repair) and 43 s (finish).

==========================  ==========================================================================
Step                        Result in the clean rebuild of 2710491
==========================  ==========================================================================
``signoff-engine``          SIGNOFF PASS, 28 passed; not applicable: frozen, macros, rebuilt, levels,
                            goals, faults
``signoff-separator``       SIGNOFF PASS, 31 passed; not applicable: frozen, rebuilt, faults
``check-macros-final``      PASS
``scan-shift``              PASS: 13 chains, 6,562 flip-flops, 142,488 ``scan_out`` bits and 137,802
                            flip-flop states compared, 0 wrong
``four-state``              PASS in all three power-up orders
``power-ratio``             PASS: 11.66% (6.14 against 52.65 mW), 256 of 256 read registers
``flat-timing``             PASS: func setup +0.068 ns, hold +0.043 ns; shift setup +4.766 ns
``flat-skew``               PASS: 0.597 ns at ss (insertion 8.390 ns), 0.241 ns at ff (3.075 ns)
==========================  ==========================================================================

``make signoff`` ended with "every step passed". The top's sign-off figures: setup +0.259 ns at ss_100C_1v60 (shift +4.766 ns), hold +0.043 ns at ff_n40C_1v95, no pin over the slew, capacitance or fanout limits (worst slew 0.583 ns at an SRAM address pin), no antenna net, no DRC violation, the port registers within 0.089 ns (``core_clk``) and 0.078 ns (``ahb_hclk``) of their mean at ss, a drop of 0.29%, 18,579 cells in 181,487 um2, and its record check passed against the figures of the step-by-step build. The repair stage's antenna repair needed five of its six rounds here (2, 6, 2 and 1 nets after the first four), where the step-by-step build needed two.

The two builds of the commit part from the repair stage's second balance round on (core clock 8.144 to 8.537 ns against 8.147 to 8.536 ns), as before. The largest differences are in the flat clock figures at ss: the core-domain skew is 0.597 ns here against 0.400 ns in the step-by-step build, with 0.103 ns left to its limit, and the insertion 8.390 ns against 8.192 ns. The slack figures moved by less than 0.08 ns. The views' read-back is not a step of ``make signoff`` and was not run in the clone; on the step-by-step build it still fails on the outputs (``signoff/pending``).

The release bars then ran on the clone's database, each level with its own ``--out``:

==========================================================  ===========================================================
Run                                                         Verdict
==========================================================  ===========================================================
``signoff run signoff/engine.toml --release -j 4``          SIGNOFF PASS, 28 passed; not applicable: frozen, macros,
                                                            rebuilt, levels, goals, faults
``signoff run signoff/separator.toml --release -j 8``       SIGNOFF PASS, 31 passed; not applicable: frozen, rebuilt,
                                                            faults
==========================================================  ===========================================================

Commit 2710491 is the first that signs off under the release bars at both levels from a clean checkout. The views' read-back stays open beside it (``signoff/pending``).

Commit 9085a8a, two clean runs
------------------------------

The repair as stages of their own, the views without the output loads counted twice and the power dumps rewritten, run as ``make signoff`` in two fresh clones side by side, each with ``build/`` an empty link and an empty ``HOME``: 1 h 53 min (1:52:47) and 1 h 51 min (1:50:49), peak 6.3 GB each. The separator's stages took 36 s (tree), 111 s (balance), 480 s (global route), 417 s (detailed route), 1,836 s (the eight repair stages) and 44 s (finish) in the first.

``scripts/compare_builds.py`` on the two build folders found every result the same, byte for byte: the engine's GDS, netlist, DEF, three SPEF files and three views, every database of the top from ``routed.odb`` to ``eco.odb``, its GDS, netlist, DEF and three SPEF files, and its hand-off views. Both sign-off reports hold the same verdicts and the same figures at both levels, run times aside.

==========================  ==========================================================================
Step                        Result in both clean runs of 9085a8a
==========================  ==========================================================================
``signoff-engine``          SIGNOFF PASS, 28 passed; not applicable: frozen, macros, rebuilt, levels,
                            goals, faults
``signoff-separator``       SIGNOFF FAIL, 29 passed; failed: electrical (33 pins over 0.75 ns at ss
                            on three nets, worst ``u_formatter/_3141_/A2`` 0.863 ns), record
                            (``excepted_endpoints`` 522 against 526); not applicable: frozen,
                            rebuilt, faults
``check-macros-final``      PASS
``scan-shift``              PASS: 13 chains, 6,562 flip-flops, 0 wrong
``four-state``              PASS in all three power-up orders
``power-ratio``             PASS: 12.51% (6.67 against 53.34 mW)
``flat-timing``             PASS: func setup +0.091 ns, hold +0.017 ns; shift setup +5.819 ns
``flat-skew``               PASS: 0.520 ns at ss (insertion 8.570 ns), 0.201 ns at ff (3.149 ns)
``views``                   written
``views-readback-engine``   PASS: every compared port within 0.001 ns
``views-readback``          PASS: every compared port within 0.007 ns; ``core_rst_n``, ``scan_en`` and
                            ``test_mode`` not compared
==========================  ==========================================================================

The three slow nets were each under 0.6 ns when the split ran and were slowed by the stages after it. The hold stage's new routes took ``u_formatter/_0671_``, an ``o21ai_0`` into one load, from 23 to 53 um and from 0.56 to 0.86 ns, and a ``buf_12`` leg of 1.45 mm with 29 diodes (``net8243``) from 0.46 to 0.79 ns. The antenna repair's rounds at a 10% margin put 11 diodes on a 1.24 mm SRAM address net (``addr1[8]`` of slot 2's north macro) and took it from 0.49 to 0.81 ns. The commit after it extracts the hold stage's result and runs a third split pass on it, and follows the antenna repair with a fourth split pass and a second antenna pass without a margin. On a copy of this build's balanced database, that tail left no pin over 0.75 ns at ss and no antenna net, with setup +0.252 ns and hold +0.016 ns in the flow's own report. The record check failed on a count that the new draw moved, so ``runs/signoff.csv`` was recorded again from the first run's build (``signoff run --record``).

Release 1.1, commit 2113210 with its record in b48f240
------------------------------------------------------

The repair with its third and fourth split passes and the second antenna pass, run as ``make signoff`` in two fresh clones side by side, each with ``build/`` an empty link and an empty ``HOME``: 2 h 1 min (2:01:25) and 2 h 1 min (2:01:40), peak 6.3 GB each. The separator's stages took 29 s (tree), 106 s (balance), 565 s (global route), 469 s (detailed route), 2,128 s (the eleven repair stages) and 35 s (finish) in the first. ``scripts/compare_builds.py`` on the two build folders gave:

.. code-block:: text

   engine/6_final.gds                   same      ec33c22204677a8a
   engine/6_final.slow.spef             same      5ab68c082f1e014a
   engine/engine_ss.lib                 same      7dde883074f2b6f8
   separator/routed.odb                 same      6b406a6c6a11ce6b
   separator/eco_balanced_1.odb         same      3980be52dc2012bb
   separator/eco.odb                    same      8f383c4ab334c75f
   separator/6_final.gds                same      70001040270702db
   separator/6_final.v                  same      45bc277d80d3be3e
   separator/6_final.slow.spef          same      c55eb7fe7ccf3eae
   views/separator_ss.lib               same      0517d26eaee51068
   engine verdict same: PASS / PASS
   engine figures: 92 of 92 the same (run times left out: rtl_simulation_s)
   separator verdict same: FAIL / FAIL
   separator figures: 100 of 100 the same (run times left out: rtl_simulation_s)
   BUILDS MATCH

==========================  ==========================================================================
Step                        Result in both clean runs of 2113210
==========================  ==========================================================================
``signoff-engine``          SIGNOFF PASS, 28 passed; not applicable: frozen, macros, rebuilt, levels,
                            goals, faults
``signoff-separator``       SIGNOFF FAIL, 30 passed; failed: record (``excepted_endpoints`` 524
                            against the 522 recorded from 9085a8a); not applicable: frozen,
                            rebuilt, faults
``check-macros-final``      PASS
``scan-shift``              PASS: 13 chains, 6,562 flip-flops, 142,488 ``scan_out`` bits and 137,802
                            flip-flop states compared, 0 wrong
``four-state``              PASS in all three power-up orders
``power-ratio``             PASS: 12.53% (6.68 against 53.35 mW), 984 of 984 SRAM pins and 256 of 256
                            read registers from the dump
``flat-timing``             PASS: func setup +0.111 ns, hold +0.016 ns; shift setup +5.815 ns
``flat-skew``               PASS: 0.459 ns at ss (insertion 8.560 ns), 0.202 ns at ff (3.155 ns)
``views``                   written
``views-readback-engine``   PASS: every compared port within 0.001 ns at all three corners
``views-readback``          PASS: every compared port within 0.007 ns; ``core_rst_n``, ``scan_en`` and
                            ``test_mode`` not compared
==========================  ==========================================================================

The top's sign-off figures: setup +0.254 ns at ss_100C_1v60 (shift +5.813 ns), hold +0.015 ns at ff_n40C_1v95, no pin over the slew, capacitance or fanout limits (worst slew 0.602 ns at an SRAM address pin), no antenna net, no DRC violation, the port registers within 0.256 ns (``core_clk``) and 0.074 ns (``ahb_hclk``) of their mean at ss, a drop of 0.28%, 18,863 cells in 182,908 um2. The record check compares counts exactly, and the last two split passes moved the number of endpoints that the exceptions reach from 522 to 524, so ``runs/signoff.csv`` was recorded again from the first run's build (``signoff run --record``) and committed on its own, which changes no input of the build. With that file both builds were judged again:

==================================================================  ===========================================================
Run                                                                 Verdict
==================================================================  ===========================================================
first build, ``signoff run signoff/engine.toml --release -j 4``     SIGNOFF PASS, 28 passed; not applicable: frozen, macros,
                                                                    rebuilt, levels, goals, faults
first build, ``signoff run signoff/separator.toml --release -j 8``  SIGNOFF PASS, 31 passed; not applicable: frozen, rebuilt,
                                                                    faults
second build, ``signoff run signoff/separator.toml -j 4``           SIGNOFF PASS, 31 passed, the record
                                                                    check among them; not applicable: frozen,
                                                                    rebuilt, faults
==================================================================  ===========================================================

Each run had its own ``--out``, and they ran while the two ``make signoff`` runs finished their last steps. The engine's record check had passed in both ``make signoff`` runs, because its figures did not move. The SRAM input margins (``make sram-margin``, run on the first build after its ``make signoff``) are +0.102 ns (``addr0``), +0.096 ns (``din0``), +0.172 ns (``csb0``), +0.184 ns (``addr1``) and +0.325 ns (``csb1``) at ff_n40C_1v95 beyond the 0.092 ns window.

Release 1.1 is commit b48f240: the build of 2113210, which is the same for every input, with the figures that its sign-off is held to.

Commit 422b867 on a second machine
----------------------------------

``make signoff`` of 422b867, which changes only a run record after b48f240, ran in a fresh clone on a second machine of the same kind, with ``build/`` an empty link. It took 1 h 42 min and passed every step, and it reproduced the release builds byte for byte, by the sha256 prefixes that ``scripts/compare_builds.py`` prints: the engine's GDS ec33c222 and Liberty 7dde8830, the top's ``routed.odb`` 6b406a6c, ``eco_balanced_1.odb`` 3980be52, ``eco.odb`` 8f383c4a, GDS 70001040 and netlist 45bc277d. Both levels gave SIGNOFF PASS (28 and 31 checks, the record checks among them) with the same figures: setup +0.254 ns, hold +0.015 ns, flat skew 0.459 ns, idle 6.68 mW (12.53%). The SPEF files differ only in their ``*DATE`` line, which follows the commit's time. The final top holds 463 ``clkbuf_16``, 545 ``clkbuf_2``, 482 ``clkbuf_1`` and 323 delay cells.

Commit e8ad967, the new clock tree
----------------------------------

The commit that builds the core clock tree from the floorplan (``clock_tree.rst``). Two ``make signoff`` runs in fresh clones, side by side, took 1:56:38 and 1:54:20 (peak 6.2 GB each) and gave the same results byte for byte at both levels (``scripts/compare_builds.py``: BUILDS MATCH, 92 of 92 engine and 100 of 100 top figures the same). The separator's stages took 48 s (tree), 222 s (balance), 941 s (global route), 827 s (detailed route), 1,222 s for the nine repair stages and 33 s (finish), with the two runs sharing the machine.

==========================  ==========================================================================
Step                        Result in both clean runs of e8ad967
==========================  ==========================================================================
``signoff-engine``          SIGNOFF PASS, 28 passed, the record check among them
``signoff-separator``       SIGNOFF FAIL, 29 passed; failed: ``clocks`` (16 pins at 157.22 ps of slew
                            at tt_025C_1v80, limit 150 ps) and ``record`` (cell area, excepted
                            endpoints, power and wire length moved)
``check-macros-final``      PASS
``scan-shift``              PASS: 13 chains, 6,562 flip-flops, 142,488 ``scan_out`` bits and 137,802
                            flip-flop states compared, 0 wrong
``four-state``              PASS in all three power-up orders
``power-ratio``             PASS: 7.44% (3.69 against 49.58 mW), 984 of 984 SRAM pins and 256 of 256
                            read registers from the dump
``power-breakdown``         done: the parts add up to 3.6902 mW
``flat-timing``             PASS: func setup +0.105 ns, hold +0.070 ns; shift setup +5.774 ns
``flat-skew``               PASS: 0.650 ns at ss (insertion 4.795 ns), 0.280 ns at ff (1.742 ns)
``tree-check``              FAIL: 2 of 40 branches more than 10% off their estimate
``views``                   written
``views-readback-engine``   PASS: every compared port within 0.001 ns at all three corners
``views-readback``          PASS: every compared port within 1% or 0.01 ns (largest 0.011 ns,
                            ``scan_out[12]`` at ss); ``core_rst_n``, ``scan_en`` and ``test_mode`` not
                            compared
==========================  ==========================================================================

The top's sign-off figures: setup +0.277 ns at ss_100C_1v60 (shift +5.773 ns), hold +0.070 ns at ff_n40C_1v95, the port registers within 0.177 ns (``core_clk``) and 0.143 ns (``ahb_hclk``) of their mean at ss, a drop of 0.26%, 17,457 cells in 168,011 um2. ``signoff run --record`` was not committed and ``signoff run --release`` was not run, because the ``clocks`` check fails. On the first build, ``make sram-margin`` gave +0.130 ns (``addr0``), +0.104 ns (``din0``), +0.191 ns (``csb0``), +0.332 ns (``addr1``) and +0.491 ns (``csb1``) at ff_n40C_1v95 beyond the 0.092 ns window, and ``READBACK_DERATES=1 make views-readback`` failed as it must, with the views' input constraints optimistic by up to 0.41 ns (setup) and 0.31 ns (hold) at ss.

Release 1.1 stays the signed-off release.

Commit a262f3d, the leaf buffer sized for its loads
---------------------------------------------------

The commit after e8ad967 that puts a ``clkbuf_16`` in front of more than 8 clock loads. Two ``make signoff`` runs in fresh clones, side by side, both stopped after 1:15:42 and 1:15:49 in the repair's first antenna stage. The engine gave SIGNOFF PASS with 28 checks in both, and both builds were the same up to the stage that stopped (the engine's GDS ec33c222 and the top's ``eco_split_3.odb`` 0601f896 in each). The separator's stages took 36 s (tree), 183 s (balance), 649 s (global route), 351 s (detailed route) and 1,428 s for the six repair stages that ran.

The antenna stage found 29 nets over their ratio after the third split pass and left one after its six rounds: ``net7315``, the enable of the clock gate ``_368_``, which ran 162 um on met1 along the south write strip into the gate's ``GATE`` pin and stayed at a met1 side-area ratio of 733 against 400. Each of the last three rounds put one more diode on it, and the router joined none of them to the gate's met1 piece, so the stage stopped with one violation against none after routing, and every step after it failed for want of the final layout. Commit 2aba603 puts a buffer beside a gate that still breaks the rule after the rounds (``doc/floorplan.rst``, routing repair). On a copy of the first run's build, the stage run again from ``eco_split_3.odb`` put one ``buf_8`` in front of ``_368_/GATE``, moved no other cell, routed its two nets again and ended with no antenna violation (558 s).

Release 1.2, commit 2aba603 with its record in 9230b0e
------------------------------------------------------

The new clock tree with the antenna stage's buffers, run as ``make signoff`` in two fresh clones side by side, each with ``build/`` an empty link and an empty ``HOME``: 2 h 3 min (2:02:31) and 2 h 1 min (2:01:26), peak 6.3 GB each, while a copy of the a262f3d build was taken on from its antenna stage to the top's sign-off on the same machine. The separator's stages took 44 s (tree), 217 s (balance), 794 s (global route), 400 s (detailed route), 1,748 s for the nine repair stages and 40 s (finish) in the first. ``scripts/compare_builds.py`` on the two build folders gave (excerpt):

.. code-block:: text

   engine/6_final.gds                   same      ec33c22204677a8a
   engine/engine_ss.lib                 same      7dde883074f2b6f8
   separator/routed.odb                 same      aa6688b5602a7926
   separator/eco_balanced_1.odb         same      a61d6d2704f6e292
   separator/eco_antennas.odb           same      7dafdbebe14f69de
   separator/eco.odb                    same      eb04f54c5425c460
   separator/6_final.gds                same      e0683f25f7aa9bd5
   separator/6_final.v                  same      fc53baed3b18cdf5
   separator/6_final.slow.spef          same      4e06376d88363fa5
   views/separator_ss.lib               same      ee191c0038b95b45
   engine verdict same: PASS / PASS
   engine figures: 92 of 92 the same (run times left out: rtl_simulation_s)
   separator verdict same: FAIL / FAIL
   separator figures: 100 of 100 the same (run times left out: rtl_simulation_s)
   BUILDS MATCH

==========================  ==========================================================================
Step                        Result in both clean runs of 2aba603
==========================  ==========================================================================
``signoff-engine``          SIGNOFF PASS, 28 passed, the record check among them
``signoff-separator``       SIGNOFF FAIL, 29 passed; failed: ``clocks``, only on the pending row
                            ``separator:clocks``, under which nothing failed any more; open:
                            ``record`` (the figures of release 1.1); not applicable: frozen,
                            rebuilt, faults
``check-macros-final``      PASS
``scan-shift``              PASS: 13 chains, 6,562 flip-flops, 142,488 ``scan_out`` bits and 137,802
                            flip-flop states compared, 0 wrong
``four-state``              PASS in all three power-up orders
``power-ratio``             PASS: 7.42% (3.68 against 49.64 mW), 984 of 984 SRAM pins and 256 of 256
                            read registers from the dump
``power-breakdown``         done: the parts add up to 3.6821 mW
``flat-timing``             PASS: func setup +0.346 ns, hold +0.101 ns; shift setup +4.323 ns
``flat-skew``               PASS: 0.626 ns at ss (insertion 4.680 ns), 0.245 ns at ff (1.686 ns)
``tree-check``              FAIL: 2 of 40 branches more than 10% off their estimate
                            (``clock_tree_write_inner_south_east`` -11.8%,
                            ``clock_tree_band_2_south_east`` -11.0%)
``views``                   written
``views-readback-engine``   PASS: every compared port within 0.001 ns at all three corners
``views-readback``          PASS: every compared port within 1% or 0.01 ns (largest 0.011 ns,
                            ``scan_out[12]`` at ss); ``core_rst_n``, ``scan_en`` and ``test_mode`` not
                            compared
==========================  ==========================================================================

The top's sign-off figures: setup +0.541 ns at ss_100C_1v60 (shift +4.321 ns), hold +0.101 ns at ff_n40C_1v95, the worst clock pin at 106 ps of slew at tt_025C_1v80, no pin over the slew, capacitance or fanout limits, no antenna net, no DRC violation, the port registers within 0.130 ns of their mean at ss, a drop of 0.26%, 17,382 cells in 168,573 um2. ``runs/signoff.csv`` was recorded again from the first run's build (``signoff run --record``, which changed cell area, excepted endpoints 524 to 530, timed endpoints, hold and setup slack, power and wire length) and committed on its own (9230b0e), which changes no input of the build, and the next commit took the ``clocks`` and ``record`` rows off the pending list and left the tree check's row. With those files both builds were judged again:

==================================================================  ===========================================================
Run                                                                 Verdict
==================================================================  ===========================================================
first build, ``signoff run signoff/engine.toml --release -j 4``     SIGNOFF PASS, 28 passed; not applicable: frozen, macros,
                                                                    rebuilt, levels, goals, faults
first build, ``signoff run signoff/separator.toml --release -j 6``  SIGNOFF PASS, 31 passed; not applicable: frozen, rebuilt,
                                                                    faults
second build, ``signoff run signoff/separator.toml -j 4``           SIGNOFF PASS, 31 passed, the record
                                                                    check among them; not applicable: frozen,
                                                                    rebuilt, faults
==================================================================  ===========================================================

Each run had its own ``--out``. On the first build after its ``make signoff``, ``make sram-margin`` gave +0.104 ns (``addr0``), +0.120 ns (``din0``), +0.195 ns (``csb0``), +0.368 ns (``addr1``) and +0.499 ns (``csb1``) at ff_n40C_1v95 beyond the 0.092 ns window, and ``READBACK_DERATES=1 make views-readback`` failed as it must, with the views' input constraints optimistic by up to 0.401 ns (setup, ``res_ready``) and 0.330 ns (hold, ``scan_in[11]``) at ss.

Release 1.2 is commit c2d5bc6: the build of 2aba603, which is the same for every input, with the figures that its sign-off is held to. The tree check's miss stays open (``clock_tree.rst``).

Release 1.3, commit 16cacf5 with its record in e94914c
------------------------------------------------------

The corrected phase estimate (``phase_estimate.rst``) with output ports split on extracted slew. The first build is the fresh-clone build of 02f7097 taken on by ``make signoff`` in a clone of 16cacf5: the hashes kept the engine and the top's stages up to the routed database, and the split passes, balance, hold, antenna and finish stages ran again. It took 1 h 31 min (1:31:18, peak 6.4 GB), with the separator's repair stages at 244 s, 120 s, 293 s, 171 s, 145 s, 431 s, 111 s and 121 s and the finish at 63 s. The first split pass took 38 nets, among them the one into ``scan_out[12]`` (0.709 ns).

==========================  ==========================================================================
Step                        Result in the first build of 16cacf5
==========================  ==========================================================================
``signoff-engine``          SIGNOFF FAIL, 27 passed; failed: ``record`` (release 1.2's figures)
``signoff-separator``       SIGNOFF FAIL, 30 passed; failed: ``levels`` (the engine's verdict above);
                            not applicable: frozen, rebuilt, faults
``check-macros-final``      PASS
``scan-shift``              PASS: 13 chains, 6,632 flip-flops, 144,686 ``scan_out`` bits and 139,272
                            flip-flop states compared, 0 wrong
``four-state``              PASS in all three power-up orders
``power-ratio``             PASS: 7.57% (3.79 against 50.08 mW), 984 of 984 SRAM pins and 256 of 256
                            read registers from the dump
``power-breakdown``         done: the parts add up to 3.7915 mW
``flat-timing``             PASS: func setup +0.214 ns at ss and +4.045 ns at ff, hold +0.392 ns at
                            ss and +0.076 ns at ff; shift setup +5.811 and +10.317 ns, hold as func
``flat-skew``               PASS: 0.618 ns at ss (insertion 4.695 ns), 0.247 ns at ff (1.696 ns)
``tree-check``              FAIL: 3 of 41 branches more than 10% off their estimate
                            (``clock_tree_read_north_west`` +13.3%, ``clock_tree_hub_north_west``
                            +10.4%, ``clock_tree_read_north_east`` +10.2%)
``views``                   written; all six hand-off SDC files read back within 0.0001 ns of the
                            working constraints at 186 ports
``views-readback-engine``   PASS: every compared port within 0.002 ns at all three corners
``views-readback``          PASS: every compared port within 1% or 0.01 ns (largest 0.008 ns,
                            ``scan_out[12]`` at ss); ``core_rst_n``, ``scan_en`` and ``test_mode`` not
                            compared
==========================  ==========================================================================

The top's sign-off figures: setup +0.370 ns at ss_100C_1v60 (shift +5.811 ns), hold +0.076 ns at ff_n40C_1v95 and +0.392 ns at ss, the worst clock pin at 122 ps of slew at tt_025C_1v80, no pin over the slew, capacitance or fanout limits, no antenna net, no DRC violation, the port registers within 0.188 ns of their mean at ss, a drop of 0.26%, 17,406 cells in 167,941 um2. ``signoff run --record`` on this build (engine SIGNOFF PASS, 27 passed; separator SIGNOFF PASS, 30 passed, the record check aside) wrote ``runs/signoff.csv``, which was committed on its own (e94914c) and changes no input of the build. With it the first build was judged again:

==================================================================  ===========================================================
Run                                                                 Verdict
==================================================================  ===========================================================
first build, ``signoff run signoff/engine.toml --release -j 4``     SIGNOFF PASS, 28 passed; not applicable: frozen, macros,
                                                                    rebuilt, levels, goals, faults
first build, ``signoff run signoff/separator.toml --release -j 6``  SIGNOFF PASS, 31 passed, the record check among them;
                                                                    not applicable: frozen, rebuilt, faults
==================================================================  ===========================================================

The engine's run wrote to its default ``--out``, which the top's ``levels`` check reads, and the top's to one of its own. On the first build after its ``make signoff``, ``make sram-margin`` gave +0.149 ns (``addr0``), +0.089 ns (``din0``), +0.203 ns (``csb0``), +0.284 ns (``addr1``) and +0.479 ns (``csb1``) at ff_n40C_1v95 beyond the 0.092 ns window, and ``READBACK_DERATES=1 make views-readback`` failed as it must, with the views' input constraints optimistic by up to 0.407 ns (setup, ``res_ready``) and 0.310 ns (hold, ``scan_in[10]``) at ss.

``make signoff`` also ran from start to end in a fresh clone of aba9fe7, with ``build/`` an empty link and an empty ``HOME``, brought to 16cacf5 while its engine stages ran (that commit changed only ``make views`` and documents). It took 2 h 19 min (2:18:47, peak 6.3 GB) beside the first build's own runs. Its steps gave the same results as the first build's, and its sign-off failed only where the first build's did before the record: ``record`` in the engine and ``levels`` at the top. ``scripts/compare_builds.py`` on the two build folders gave (excerpt):

.. code-block:: text

   engine/6_final.gds                   same      40bc51c48e2d4ce7
   engine/6_final.slow.spef             DIFFERENT 03373610f0f3fbd7 ca444f07e670e334
   engine/engine_ss.lib                 same      8c24d0f8854b6f80
   separator/routed.odb                 same      ce3fdc4636925060
   separator/eco_split_1.odb            same      9fe852e0fbaaad7d
   separator/eco.odb                    same      b8ad06fd714c8be6
   separator/6_final.gds                same      30dc2fb9758da69a
   separator/6_final.slow.spef          same      0b0b86e5cd991eda
   views/separator_ss.lib               same      7262c8b1b1189d4c
   views/separator_func_ss.sdc          same      e14db73d5530576f
   engine verdict DIFFERENT: PASS / FAIL
   engine figures: 92 of 92 the same (run times left out: rtl_simulation_s)
   separator verdict same: FAIL / FAIL
   separator figures: 100 of 100 the same (run times left out: rtl_simulation_s)
   BUILDS DIFFER (4 items)

The engine's three SPEF files differ only in their ``*DATE`` line, which follows the commit's time (02f7097 for the first build's engine, aba9fe7 here). The engine verdicts differ because the first build's is the ``--release`` run above.

Judged with the record of e94914c, the second build gave SIGNOFF PASS at both levels: ``signoff run signoff/engine.toml --release -j 6`` 28 passed, and ``signoff run signoff/separator.toml --release -j 8`` 31 passed, the record check among them.

Release 1.3 is the build of 16cacf5, with the figures that its sign-off is held to in e94914c. The tree check's miss stays open in ``signoff/pending``.

Build of commit c701052, engine port buffers at their pins
----------------------------------------------------------

The engine holds every port buffer at its pin during global placement (``port_antennas.rst``), so both levels were laid out again. ``make signoff`` ran from start to end in a fresh clone of c701052, with ``build/`` an empty link and an empty ``HOME``. It took 4 h 10 min (14,970 s) by the shell's clock, of which the top's global route took 56 min (3,338 s) and its detailed route 25 min; a CI run and this record's own runs shared the machine in its last two hours. The commits after c701052 change no input of the build: they add ``make port-antennas-separator`` and documents.

=============================  ==========================================================================
Step                           Result in the build of c701052
=============================  ==========================================================================
``signoff-engine``             SIGNOFF PASS, 28 passed, the record of release 1.3 among them
``port-antennas``              PASS: none of 50 outputs carries unjoined wire; ``core_clk`` listed with
                               169.3 um of met3 that reaches no gate below met4
``signoff-separator``          SIGNOFF FAIL, 30 passed; failed: ``record`` (setup +0.777 ns against the
                               recorded +0.370 ns, wire 1.828e6 um against 1.781e6 um)
``port-antennas-separator``    FAIL: 15 of 82 outputs carry unjoined wire, ``scan_out[9]`` 882.9 um of
                               met3 (the step ran by hand on this build; it was added after c701052)
``check-macros-final``         PASS
``scan-shift``                 PASS: 13 chains, 6,632 flip-flops, 144,686 ``scan_out`` bits and 139,272
                               flip-flop states compared, 0 wrong
``four-state``                 PASS in all three power-up orders
``power-ratio``                PASS: 7.28% (3.66 against 50.20 mW), 984 of 984 SRAM pins and 256 of 256
                               read registers from the dump
``power-breakdown``            done: the parts add up to 3.6556 mW
``flat-timing``                PASS: func setup +0.730 ns at ss and +4.183 ns at ff, hold +0.408 ns at
                               ss and +0.077 ns at ff; shift setup +4.484 and +9.867 ns, hold as func
``flat-skew``                  PASS: 0.594 ns at ss (insertion 4.724 ns), 0.223 ns at ff (1.696 ns)
``tree-check``                 FAIL: 4 of 40 branches more than 10% off their estimate
                               (``clock_tree_write_inner_south_east`` -13.0%,
                               ``clock_tree_band_0_north_east`` -10.9%, ``clock_tree_read_north_west``
                               +10.8%, ``clock_tree_write_south_east`` -10.4%)
``views``                      written; all six hand-off SDC files read back within 0.0001 ns of the
                               working constraints at 186 ports
``views-readback-engine``      PASS: every compared port within 0.001 ns at all three corners
``views-readback``             PASS: every compared port within 1% or 0.01 ns (largest 0.017 ns,
                               ``scan_out[12]`` hold at ss); ``core_rst_n``, ``scan_en`` and
                               ``test_mode`` not compared
=============================  ==========================================================================

The top's sign-off figures: setup +0.777 ns at ss_100C_1v60 (shift +4.484 ns), hold +0.077 ns at ff_n40C_1v95 and +0.408 ns at ss, the worst clock pin at 120 ps of slew at tt_025C_1v80, no antenna net, no DRC violation, the port registers within 0.163 ns of their mean at ss, a drop of 0.26%, 17,392 cells in 169,196 um2. The engine's: setup +1.475 ns, hold +0.108 ns, a drop of 0.013%, 16,427 cells in 141,945 um2.

``signoff run signoff/separator.toml --record -j 6`` on this build gave SIGNOFF PASS, 30 passed, the record check aside, and wrote the top's new figures to ``runs/signoff.csv``, which was committed on its own. The engine's rows were left as release 1.3 recorded them, because its new figures meet them. The ``--release`` runs, a second clean build and ``make sram-margin`` were not run on this build.
