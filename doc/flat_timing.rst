Flat timing and skew
====================

The separator is signed off with each engine read as a Liberty view, so sign-off never times a path inside an engine together with the top, and never sees the real clock arrival at the engines' registers. These scripts read both levels' final netlists and parasitics in one OpenSTA session instead. The engine netlist is linked under ``u_engine0`` and ``u_engine1``, and its SPEF is read once for each instance with ``read_spef -path``.

Running the checks
------------------

You run both checks from the root of the checkout. Each runs two ``sta`` sessions at a time, each on one thread.

=====================  ======================================================================
Target                 Report
=====================  ======================================================================
``make flat-timing``   ``build/flat/timing.txt``, setup and hold in both modes
``make flat-skew``     ``build/flat/skew.txt``, clock arrival at every sink at both corners
``make flat``          both, one after the other
=====================  ======================================================================

Each report lists the inputs with their SHA-256 and date, the sessions with their run times, and the figures, and it ends with one ``PASS`` or ``FAIL`` line. The target exits non-zero on ``FAIL``. The files of each session (log, worst paths, boundary paths as text and JSON, the annotation report) are kept in a folder of its own under ``build/flat/``.

Setup and hold are both timed and judged at ss_100C_1v60 with the max-RC SPEFs and at ff_n40C_1v95 with the min-RC SPEFs, each corner and mode in a session of its own. The mode is passed to ``flow/separator/separator.sdc`` as ``SIGNOFF_MODE``, and ``::clock_tree_built`` is set, so every clock is propagated. The SRAM is read from its typical view in ``build/platform/``, which the SDC derates.

Timing
------

The timing report gives the worst setup and hold slack and TNS for each mode at each corner. For each engine it gives the worst path in and the worst path out through its ports, and for core_clk paths at the slow corner the time that the top takes of the period. That figure counts from the mean clock arrival at the engine's registers, to the port for a path in and from the port to the capture for a path out, and it can be read against the 60% of the period that ``flow/engine/engine.sdc`` leaves to the top.

The top is also timed on the engine's own views (``engine_ss.lib``, ``engine_ff.lib``) in the same way, which is how sign-off reads it. The report compares the worst slack of both readings (setup at the slow corner, hold at the fast one), and ``build/flat/ports.txt`` lists the worst slack through every engine port in both. Set ``FLAT_COMPARE=0`` to leave this out.

Skew
----

The skew report gives the arrival of each clock's rising edge at every register clock pin and SRAM clock pin, including the sinks behind clock gates, by region (top, ``u_engine0``, ``u_engine1``, SRAM). It is read in the ``func`` mode. The SDC's derates are lifted for these figures, so that every sink is read at the same delay scale. The spread is the latest late arrival less the earliest early arrival, and the insertion delay is the latest arrival. The core_clk spread is held to 0.7 ns at both corners, and the ahb_hclk spread is given for information. The spread with the SDC's derates is given as well, for information.

Failures
--------

A check fails when any of these happens:

- an input file is missing,
- a session does not finish, exits with an error or runs out of time (``FLAT_TIMEOUT``, 1800 s),
- a session log holds an OpenSTA warning or error, for example an SDC object that matches nothing, a SPEF name that is not found or a module that does not link,
- a driver that has a load is left without parasitics, or with only part of its net annotated,
- a judged slack is negative (timing), or the core_clk spread is over the limit (skew).

Drivers without any load, such as spare tie cells and the clock tree's dummy loads, have no wire to extract, so they are counted but not held against the SPEF.

Other inputs
------------

Every path is a make variable, so you can point the checks at other files.

=============================  ==================================================
Variable                       Default
=============================  ==================================================
``FLAT_TOP_NETLIST``           ``build/separator/6_final.v``
``FLAT_TOP_SLOW_SPEF``         ``build/separator/6_final.slow.spef``
``FLAT_TOP_FAST_SPEF``         ``build/separator/6_final.fast.spef``
``FLAT_ENGINE_NETLIST``        ``build/engine/6_final.v``
``FLAT_ENGINE_SLOW_SPEF``      ``build/engine/6_final.slow.spef``
``FLAT_ENGINE_FAST_SPEF``      ``build/engine/6_final.fast.spef``
``FLAT_ENGINE_SLOW_VIEW``      ``build/engine/engine_ss.lib``
``FLAT_ENGINE_FAST_VIEW``      ``build/engine/engine_ff.lib``
``FLAT_SLOW_LIB``              the kit's ``sky130_fd_sc_hd__ss_100C_1v60.lib``
``FLAT_FAST_LIB``              the kit's ``sky130_fd_sc_hd__ff_n40C_1v95.lib``
``FLAT_SRAM_LIB``              the run-time copy of the SRAM's typical view
``FLAT_SDC``                   ``flow/separator/separator.sdc``
``FLAT_SKEW_LIMIT``            0.7 (ns)
``FLAT_OUT``                   ``build/flat``
=============================  ==================================================

``FLAT_LEVEL=engine`` times the engine alone on ``flow/engine/engine.sdc``, which is how the scripts were brought up before the top was routed. ``FLAT_TRIAL=1`` reads a top netlist without its parasitics, such as ``build/separator/placed.v``. The top then has no clock tree, so its clocks are kept ideal and are propagated only from the first cells inside each engine. The engines' clocks are cleared of every delay above them, including the drive delay of the clock port. A trial always ends in ``FAIL``.

Use another ``FLAT_OUT`` for such runs, so that the sign-off reports in ``build/flat/`` stay as they are::

    make flat FLAT_LEVEL=engine FLAT_OUT=build/flat/engine
    make flat FLAT_TOP_NETLIST=build/separator/placed.v FLAT_TRIAL=1 FLAT_OUT=build/flat/trial

Seeing a check fail
-------------------

Each kind of failure can be shown on the engine alone with bad inputs of your own under ``build/flat/bad/``::

    mkdir -p build/flat/bad
    n=$(grep -c '^\*D_NET' build/engine/6_final.slow.spef)
    awk -v keep=$((n / 2)) '/^\*D_NET/ {count++} count <= keep' build/engine/6_final.slow.spef > build/flat/bad/half.slow.spef
    { cat flow/engine/engine.sdc; echo 'set_load 0.010 [get_ports out_dta*]'; } > build/flat/bad/unmatched.sdc
    sed 's/func { set period 12.5 }/func { set period 9.0 }/' flow/engine/engine.sdc > build/flat/bad/short_period.sdc
    sed 's/^module engine (/module engine_renamed (/' build/engine/6_final.v > build/flat/bad/renamed.v

Then run the check on one of them, with an output folder of its own:

=======================================================  ==========================================
Make variables (with ``FLAT_LEVEL=engine``)              Failure
=======================================================  ==========================================
``FLAT_ENGINE_SLOW_SPEF=build/flat/bad/no_such.spef``    missing input, before any session
``FLAT_ENGINE_SLOW_SPEF=build/flat/bad/half.slow.spef``  loaded drivers left unannotated
``FLAT_SDC=build/flat/bad/unmatched.sdc``                OpenSTA warning for a port not found
``FLAT_ENGINE_NETLIST=build/flat/bad/renamed.v``         the design does not link
``FLAT_SDC=build/flat/bad/short_period.sdc``             negative func setup slack (timing)
``FLAT_SKEW_LIMIT=0.3``                                  core_clk spread over the limit (skew)
``FLAT_TIMEOUT=4``                                       every session runs out of time
=======================================================  ==========================================

For example::

    make flat-skew FLAT_LEVEL=engine FLAT_SKEW_LIMIT=0.3 FLAT_OUT=build/flat/fail_limit

Limits
------

Note these differences from sign-off when you read the reports:

- The SRAM has a typical view only, which the SDC derates by 10%.
- The port budget helper ``at_mean_arrival`` leaves out block masters only when it runs in OpenROAD. In these ``sta`` sessions it counts the SRAM clock pins, and in a flat session it also counts the engines' registers. The reference register for the top's port budgets, and with it every port constraint of the top, can therefore move against sign-off. The report gives the register chosen and the mean arrival of each group of registers, so that you can see by how much.
- The view sessions read the engine's Liberty views in ``sta`` with the same SDC. They stand in for sign-off's reading but are not sign-off's own reports.
- The skew spread is taken over every sink of the clock, whether or not two sinks share a path, which is stricter than the skew between related registers.
- The top's share of a boundary path is read at the first pin inside the engine (path in) or the last one (path out), so it holds the part of the port's net that lies inside the engine.
