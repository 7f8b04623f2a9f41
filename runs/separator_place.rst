Separator placement
===================

The separator was placed on its designed floorplan with the engine's routed abstract (``build/engine/engine.lef``) and its slow timing view, through ``make place-separator``. Timing is at ss_100C_1v60 with 5% derates, ideal clocks and placement parasitics, and the SRAM is timed by its typical-only view derated by 10%, so every figure here is an estimate.

=====================================  =====================================
Figure                                 Value
=====================================  =====================================
core                                   2,980.80 x 1,988.32 um
utilization over the whole design      43.4%
flow's own figure                      48.4%
worst setup slack, core_clk            +1.68 ns (``u_slot_manager/state_q``)
worst setup slack, crossings           +4.71 ns against 12.5 ns
half-cycle read stage                  +5.15 ns (2 ns required)
worst hold slack, placement estimate   +0.070 ns
=====================================  =====================================

.. code-block:: text

   max_delay/setup group core_clk
   u_slot_manager/state_q[11]$_DFFE_PN0P_/D (sky130_fd_sc_hd__dfrtp_1)   11.76   10.08    1.68 (MET)
   read_data[243]$_DFFE_PP_/D (sky130_fd_sc_hd__dfxtp_4)   11.84    6.68    5.15 (MET)

A trial global route of the placed block left 10 overflows on met2, at the mouths of the channels beside the south row, and read -2.41 ns on the register read path into ``held_read_data`` with global-route parasitics and no repair. That path runs from the AHB side's held address through the register file's decode and read multiplexer to the core side's held read data, which the crossing bounds at 12.5 ns. It takes about 8.5 ns at placement and loses another 6 ns to detours around the crowded south centre, where all ten overflows lie. ``ahb_hrdata[8]`` misses by 0.88 ns there too. These are the first paths to look at before the top's clock tree and routing, which have not been run, and no timing repair ran in these stages.

The utilization is under the 45% target because the cells came in at 0.29 mm2 against the plan's 0.46 mm2. At 45% and 3:2 the core would be 2,926 um wide, narrower than the 2,980 um that the macro rows need, so the core is held at that width. The item stays open in ``signoff/pending``.
