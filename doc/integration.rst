Integration notes
=================

The burst separator is a hard block with its own outline, pins and supply straps. You place it as one macro and connect its streams, its AHB slave, its clocks and resets, and its scan ports. This note lists what the chip must provide and what the block hands over.

Views
-----

``make views`` builds the hand-off views from the routed database into ``build/views/``.

=====================  ==============================================================
View                   Use
=====================  ==============================================================
``separator.gds``      layout, with both engines and the SRAMs
``separator.lef``      abstract for placement and routing at the chip level
``separator_ss.lib``   timing model at ss_100C_1v60, written in a session of its own
``separator_tt.lib``   timing model at tt_025C_1v80, written in a session of its own
``separator_ff.lib``   timing model at ff_n40C_1v95, written in a session of its own
``separator.v``        netlist with scan
``separator_*.spef``   parasitics at the slow, typical and fast corners
``separator.sdc``      constraints, functional and shift modes
=====================  ==============================================================

Pins and edges
--------------

=================  =======  ===============================================================
Group              Edge     Note
=================  =======  ===============================================================
``smp_*``          west     the channelizer is adjacent, 5.0 ns of the period outside
``res_*``          east     the payload processor is across the die, 6.25 ns outside
``ahb_*``          south    12.5 ns of input delay, 11.25 ns of output delay
``core_clk``,      south    core clock and asynchronous reset, at the south centre
``core_rst_n``
``scan_in``        west     scan chain inputs
``scan_out``       east     scan chain outputs
=================  =======  ===============================================================

The supply pins are the met5 straps at the west and east edges of the block, where the chip's rings run. The block uses met1 to met4 for signals, so you can route over it on met5 only along its own straps.

Clocks and resets
-----------------

``core_clk`` runs at 80 MHz and ``ahb_hclk`` at 40 MHz, with no phase relation between them. Both run at 20 MHz in scan shift. ``core_rst_n`` can be asserted at any time and must stay low for at least 200 ns. ``ahb_hresetn`` is the AHB system reset, which your bus must release on an ``ahb_hclk`` edge, and it must stay low for at least 8 cycles of ``ahb_hclk``.

Hold ``scan_en`` and ``test_mode`` low in functional mode. ``test_mode`` holds both resets released inside the block.

Payload processor
-----------------

The processor frames records by ``res_last``. After every core reset the block sends one abort word (0x5EB00001) with ``res_last``. The processor must discard every word received since the previous ``res_last`` up to and including that word, because a record that the reset cut short never gets its own last word.

Software
--------

Program CONFIG before you enable traffic, or leave its reset value. A write to CONFIG takes effect from the next job, because each engine copies it when it starts. After an AHB reset, read back any register that you wrote just before it, because an interrupted write takes effect either completely or not at all.
