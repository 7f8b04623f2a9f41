Engine back end
===============

The first run of the engine's back end, from the detailed-placed database through the clock tree, showed ``scan_en`` driving 2,351 pins from one buffer with a slew of 50.8 ns. Both modes hold ``scan_en`` by case analysis, and ``repair_design`` leaves a constant net alone, so global placement never buffered it. The clock tree stage now lifts the case analysis while ``repair_design`` runs, which puts 61 buffers on the net. The hold repair in the same stage added 177 delay cells, mostly on the reset path from ``rst_n``, which made the recovery check the worst setup-type path.

The second run went through routing with no global-route overflow, no router violations after three antenna rounds, and the final database, GDS and views. The whole sign-off run of the engine then gave these figures (``signoff run signoff/engine.toml -j 8``).

=====================  ===========  ===========  ===========  ===========
Corner, mode           Setup (ns)   Hold (ns)    Recovery     Removal
=====================  ===========  ===========  ===========  ===========
ss, func               +1.881       +0.556       +1.291       +1.032
ff, func               +3.803       +0.108       +3.347       +0.388
ss, shift              +17.106      +0.556       +16.291      +1.032
ff, shift              +18.803      +0.108       +18.347      +0.388
=====================  ===========  ===========  ===========  ===========

drc, lvs, routing, antenna, grid, ir (0.012% drop against the engine's 1%), power (16.6 mW on the workload), clocks, slack and electrical passed. The registers at the ports lie within 0.248 ns of their mean clock arrival, against 0.3 ns, which leaves little room.

Four checks failed, none of them in the layout:

.. code-block:: text

   structure  fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   equiv      4 of 50 outputs differ ... scan_out[0..3]; 2080 of 2336 registers' next states differ
   rtl        30 of 2352 registers' next states differ from the RTL: u_tracker.u_symbol_sync.phase_levels[1][0] ...
   record     runs/signoff.csv has no row for engine

The configuration now lists the scan insertion under ``[[inserted]]`` and the engine's unread ``test_mode`` under ``[[allow]]``. For rtl, synthesis had split the unpacked array ``phase_levels`` into two 60-bit memories whose bit names no longer map to the array's entries. The array and its neighbour ``phase_decisions`` are now packed vectors, which keeps one name for each bit. The back end and the sign-off run were started again on that RTL (``signoff run signoff/engine.toml -j 8 --record``), and the engine signed off.

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 670 s
           note: not a full proof: 12 of 7098 compare points rest on 20000 random cycles (u_tracker.metric[10], ...)
   PASS  drc          3 of 3 items passed, 788 s
   SIGNOFF PASS engine: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

==========================  ==============  ==============
Figure                      Second run      Third run
==========================  ==============  ==============
setup slack (worst)         +1.291 ns       +1.437 ns
hold slack (worst)          +0.108 ns       +0.098 ns
cell area                   139,996 um2     140,169 um2
power on the workload       16.6 mW         16.57 mW
verdict                     FAIL            PASS
==========================  ==============  ==============

The figures of the third run are in ``runs/signoff.csv``. The rtl check rests on random cycles for 12 of its 7,098 compare points, the bits of the derotation sums, which the proof did not decide.
