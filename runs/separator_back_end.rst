Separator back end
==================

These runs took the top from its placed database through scan, the clock tree and routing. Timing is at ss_100C_1v60 for setup and ff_n40C_1v95 for hold, with 5% derates and the SRAM's typical-only view derated by 10%, so every figure at this level is an estimate until sign-off extracts the layout.

Scan swap lost the register regions' places
-------------------------------------------

The first placement with the top's scan stitched read -5.07 ns at ``u_engine1/rep_data[11]``, against +1.68 ns before scan. The path showed a read register driving 0.665 pF with a slew of 9.7 ns into a buffer at (26, 63) um, in the far south-west corner.

.. code-block:: text

   2    0.665    9.661    7.280    7.280 ^ read_data[203]$_DFFE_PP_/Q (sky130_fd_sc_hd__sdfxtp_1)
   2    0.102    0.807    3.787   11.067 ^ u_replay_crossbar/place17911/X (sky130_fd_sc_hd__buf_2)
                                   -5.074   slack (VIOLATED)

208 cells lay within 100 um of the core's origin. ``scan::replace`` builds each scan flip-flop as a new instance, so the read and write registers that the floorplan had placed and held in their regions came back at the origin, were held there through global placement and pulled the crossbar after them. Global placement now puts each region member back into its group, at its place and with its status, after the swap. Placed setup then read +1.88 ns.

Clock tree against the engines' insertion delay
-----------------------------------------------

The first tree was built with the builder's default, which balances the top's sinks against each engine's insertion delay from its Liberty view (1.49 to 1.87 ns at ss_100C_1v60). It put chains of up to ten ``clkbuf_16`` on some branches.

===================================  ==================  ==================
Tree                                 Latency, slow       Spread, slow
===================================  ==================  ==================
balanced to the engines' views       3.03 to 8.51 ns     3.99 ns
top only, root gates on the root     3.69 to 6.32 ns     2.63 ns
===================================  ==================  ==================

The second tree is built for the top's own sinks, with the engines' root gates taken off the clock net, and the gates are then hung on the root buffer's output, next to it. The engines' clock pins are reached at 2.58 ns, so their registers arrive at 4.07 to 4.45 ns, inside the top's spread. The top's own spread comes from its 76 clock gates, each with a small tree of its own, which the builder does not balance against each other. Core-domain skew is therefore not met by this tree.

Global route overflow at the SRAM edges
---------------------------------------

Global routing of the second tree did not converge. After 20 congestion iterations 118 edges stayed one track over, mostly on met2.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            504617         86188           17.08%             1 /  0 /  3
   met2            570979         70518           12.35%             0 /  1 / 108
   met3            572608         56272            9.83%             2 /  0 /  5
   met4            363660         23837            6.55%             0 /  1 /  2

Every congested gcell lay in one of two rows, 30 at y = 510.6 um and 10 at y = 1911.3 um, and the nets through them were the SRAM pins' own nets (``read_data``, ``write_data``) and the cells in the first register rows. Those are the gcells that the south macros' read edges (511.40 um) and the north macros' write edges (1913.04 um) cut into from below. The north read edges (1496.50 um) and south write edges (94.86 um) cut their gcells by the same depths from above, and none of those overflowed, although their registers and pins are laid out in the same way. The router reduces a gcell's capacity toward the gcell above it for a blockage in it, so a gcell cut from below by a macro is nearly closed to the wires that leave its pins and cells upward.

Nothing that changed only the router's settings helped.

===========================================================  ==================
Global route setting                                         Overflow
===========================================================  ==================
layer adjustments 0.6, 0.45, 0.2, 0.15, at placement         53
layer adjustments 0.5, 0.3, 0.1, 0.1                         127 (10 iterations)
as above, 0 on met2 and met4 within 7 um of each SRAM edge   141 (10 iterations)
grid origin moved by 0.8 or 1.74 um                          127 (no change)
the second global router (``-use_cugr``)                     2,607
===========================================================  ==================

With the overflow allowed, the stage reached antenna repair, which put in 2,927 diodes, and the incremental route after it stopped with GRT-0232. The floorplan now keeps every gcell that an SRAM edge cuts into free of cells, with a hard blockage from each macro edge to the next gcell boundary beyond it, and starts the register strips past that boundary.

Rows cut at the SRAM edges
--------------------------

With the rows cut 6.10 um back from every SRAM edge, a trial global route of the placed top had no overflow, and neither had the global route stage after the clock tree and its repairs. Setup read -0.368 ns (TNS -2.92 ns) with global-route parasitics after repair, and hold +0.075 ns.

Detailed routing then kept 14 met1 spacing faults through all 64 of its iterations, every one at x = 1400.70 um, the east side of ``u_engine0``.

.. code-block:: text

   violation type: Metal Spacing
           bbox = (1400.7000, 765.7350) - (1400.9400, 765.9650) on Layer met1

Eight cells abutted the engine there (buffers, two clock buffers and a capture register). The engine's abstract obstructs met1 right up to its edge, so each put met1 pins within 0.14 um of the obstruction, and no route could clear them. Each antenna round of the stage ran the router's 64 iterations again, and the run was stopped.

Cells off the engines' sides
----------------------------

Every legalization now pads a cell that abuts an engine two sites off it (36 cells after the clock tree, 4 after the global route's repairs). Global routing again had no overflow, with setup at -0.159 ns (TNS -0.68 ns) and hold at +0.079 ns, and detailed routing reached no violation.

The three antenna rounds of the stage put in 489, 159 and 89 diodes and left 7 nets, each into a met4 address pin of an SRAM.

.. code-block:: text

   Net: u_slot\[2\].u_slot_bank.u_bank0/net7348
     Pin:   u_slot\[2\].u_slot_bank.u_bank0/u_macro/addr1[8] (sky130_sram_2kbyte_1rw1r_32x512_8)
       Layer: met4
         Partial area ratio: 14315.73
         Required ratio: 9407.24 (Side area) (VIOLATED)

The stage stopped on them, without writing its database. It now keeps the routed database and leaves the nets to sign-off's antenna check, and the run was repeated from the global route.

Setup misses of this size come from the clock tree rather than from logic. The worst path runs from ``smp_last`` on the west edge to ``u_slot_manager/state_q``, whose clock arrives 2.3 ns before the register that sets the ports' mean arrival. Detailed routing was started with that miss, because the first full pass of the top was wanted before the tree is rebuilt.

First full pass
---------------

The repeated run kept its routed database with the 7 antenna nets, found nothing for the repair stage to move (diodes, whose only met1 is the supply rails, may abut an engine), filled, extracted and streamed the GDS. The flow's own figures after extraction were +0.095 ns of setup at ss_100C_1v60 and +0.051 ns of hold at ff_n40C_1v95, in the ``func`` mode.

The whole sign-off run (``signoff run signoff/separator.toml -j 8``) first failed crossings, with 445 crossings and no ``[[crossing]]`` entry, and structure, on ``ahb_htrans[0]``, which the slave does not decode. With the handshake, reset and held-register crossings listed and the unread bit allowed, both passed (7 of 7 items each) and the run was started again.

==================  ============  ============  ============  ============
Mode                Setup, ss     Hold, ss      Setup, ff     Hold, ff
==================  ============  ============  ============  ============
func                +0.096 ns     +0.403 ns     +3.848 ns     +0.050 ns
shift               +5.850 ns     +0.403 ns     +10.392 ns    +0.050 ns
==================  ============  ============  ============  ============

Slack, corners, parasitics, sdc, constrained, exceptions, placement, routing, grid, ir (0.27% against 2%), power, drc (36 minutes, the engine and SRAMs as checked black boxes), lvs, levels, goals, macros, equiv, rtl, crossings, structure, bench, gatesim, coverage and mutants passed, 27 checks in all. The SRAM inputs were timed with their extra 0.092 ns of hold uncertainty at both corners and met it. Three checks failed, all in the layout:

.. code-block:: text

   FAIL  antenna      fail nets: 7 nets break an antenna rule: u_capture.word_data[28] on met1 at place8396/A (ratio 752.30, at most 400.00), ...
   FAIL  electrical   fail slew/func/ss_100C_1v60: 1081 pins over; worst u_slot[0].u_slot_bank.u_write0.write_enable$_DFF_PN0_/CLK 1.481 ns (at most 0.75)
                      fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_slot[1].u_slot_bank.u_bank1/u_macro/dout1[15] 105.3 fF (at most 27.56)
   FAIL  clocks       fail port_skew/func/ss_100C_1v60/core_clk: 1.4781 ns (at most 0.5), u_slot_manager/state_q[3]$_DFFE_PN0P_/CLK at 3.42, mean 4.898

The project's own scripts ran on the same netlists and parasitics.

===========================  ==================================================================  =======
Script                       Result                                                              Verdict
===========================  ==================================================================  =======
``make scan-shift``          13 chains, 6,562 flip-flops, 9,309 bits compared, 0 mismatches      PASS
``make four-state``          5 control outputs known at every edge from 369.8 ns, ID 0x5EB50001  PASS
``make power-ratio``         idle 2.82 mW against 47.94 mW at full load, 5.9%                    PASS
``make flat-timing``         setup +0.345 ns, hold -0.016 ns (``smp_data[0]``, read flat)        FAIL
``make flat-skew``           2.496 ns at ss_100C_1v60, 0.881 ns at ff_n40C_1v95                  FAIL
``make check-macros-final``  every macro in the release list                                     PASS
===========================  ==================================================================  =======

Every miss comes from the top's clock tree. Its 76 gated subtrees reach their registers between 3.24 and 6.21 ns at ss_100C_1v60, which the port-skew check and the flat skew both see, and which costs the input paths into the slot manager their budget. The slew misses come from the tree's macro-sink leaves. The builder puts the SRAM port gates and the slots' ``pending_q`` and ``write_enable`` registers on a tree of their own, and one of its leaves, ``clknet_4_5__leaf_core_clk``, drives 12 sinks over 1.4 by 0.64 mm from a single ``clkbuf_16``, which gives 1.48 ns at the far end in slot 0's write channel. ``repair_clock_nets`` buffers only the wire from the clock port to the root. The next work is a tree whose gated branches are balanced to a common latency, with the engines' internal insertion delay taken into it, and a diameter bound on the macro sinks' clusters (``-macro_clustering_max_diameter``).

The verdict was SIGNOFF FAIL. Besides the three checks above, record stopped with an error, because ``runs/signoff.csv`` had no row for the separator, and an error is not covered by the pending list. The figures were then recorded from the checks that give them (``signoff run signoff/separator.toml --only size,bench,placement,routing,slack,power --record``), so the next whole run compares against that row. A whole run after the recording has not been made.
