Memory map
==========

Each buffer slot of the separator holds a 640 ms segment of 1,024 32-bit words. The frozen architecture kept a slot in one 1024x32 1RW+1R macro, which the memory release has withdrawn. Each slot is now two ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, one for each half of the slot. This note gives you the mapping, where each macro stands, and what the change does to the replay path.

Banks
-----

Word w of slot s (0 to 1,023) lies in bank w[9] of that slot, at macro address w[8:0]. Bank 0 is the north macro of column s and bank 1 the south one. Port 0 of a macro only writes, with its four mask bits and ``web0`` tied to constants, and port 1 only reads. Each withdrawn macro (slot s, 1024x32) maps onto the two instances of its slot in the table, which ``scripts/memory_map.py`` writes from the final layout (``build/separator/6_final.def``). An orientation of FS is the flipped north row (MX), with its read edge facing the band.

=========================================  ====  ====  ===========  ===========  ===========  ====================
Instance                                   Slot  Bank  Slot words   Bank select  Orientation  Origin (um)
=========================================  ====  ====  ===========  ===========  ===========  ====================
``u_slot[0].u_slot_bank.u_bank0/u_macro``  0     0     0 to 511     w[9] = 0     FS           (13.800, 1462.000)
``u_slot[0].u_slot_bank.u_bank1/u_macro``  0     1     512 to 1023  w[9] = 1     N            (13.800, 94.860)
``u_slot[1].u_slot_bank.u_bank0/u_macro``  1     0     0 to 511     w[9] = 0     FS           (738.300, 1462.000)
``u_slot[1].u_slot_bank.u_bank1/u_macro``  1     1     512 to 1023  w[9] = 1     N            (738.300, 94.860)
``u_slot[2].u_slot_bank.u_bank0/u_macro``  2     0     0 to 511     w[9] = 0     FS           (1524.900, 1462.000)
``u_slot[2].u_slot_bank.u_bank1/u_macro``  2     1     512 to 1023  w[9] = 1     N            (1524.900, 94.860)
``u_slot[3].u_slot_bank.u_bank0/u_macro``  3     0     0 to 511     w[9] = 0     FS           (2249.400, 1462.000)
``u_slot[3].u_slot_bank.u_bank1/u_macro``  3     1     512 to 1023  w[9] = 1     N            (2249.400, 94.860)
=========================================  ====  ====  ===========  ===========  ===========  ====================

The script takes slot and bank from the instance names (``u_slot[s].u_slot_bank.u_bank<b>/u_macro``) and fails when an instance breaks that rule, when a slot or bank is missing or placed twice, or when bank 0 does not stand north of bank 1. It was seen to fail on a copy of the placed DEF with one SRAM removed.

Replay path
-----------

An engine reads each word twice, once for each sample, with ``rep_addr`` = n >> 1 for sample n. The address reaches the macro of the right bank through the slot multiplexer, and the bank select, registered twice, picks the read register of that bank before the replay input register.

=====  ==========================================  ====================
Edge   Register                                    Where
=====  ==========================================  ====================
0      ``rep_addr`` and ``rep_valid``              engine output
1      macro address latch, through the slot mux   SRAM port 1
2      read register, 32 bits for each macro       slot bank
3      replay input register, after the 8:1 mux    engine input
4      unpacked sample register                    engine replay reader
=====  ==========================================  ====================

==========================================  ==========  =====================================================
Figure                                      Value       Where it is measured
==========================================  ==========  =====================================================
replay latency, read address to sample      4 cycles    replay unit testbench (``make test``), both engines,
                                                        8,192 samples from both banks and both halves
carrier loop delay                          9 cycles    tracker unit testbench (``make test``)
pass length                                 2,081       top testbench, ``+test=workload``, which the cycle
                                            cycles      budget of the specification fixes with a replay
                                                        latency of 4
==========================================  ==========  =====================================================

The top testbench sees the replay path only through the pass length and the records, because it makes no reference into the design. Sign-off's gate-level check runs every run of the top testbench on the synthesized netlist, where the workload run passes from four starting states with the same 2,081-cycle pass. No run of the top testbench was made on the final routed netlist. The final netlists are run only by the scan and four-state benches, whose four-state run separates the ``strong`` segment in one pass and checks its record word for word.

Half-cycle read stage
---------------------

The macro gives read data after the falling edge that follows edge 1, so the read register has half a cycle after the macro's clock-to-output. The specification asks for 2 ns of setup slack in this stage at the slow corner, as a margin on the SRAM's typical-only view. On the routed top with its extracted parasitics at ss_100C_1v60, the worst path through a ``dout1`` pin keeps 4.84 ns (into ``read_data[120]``). ``dout1[15]`` of ``u_slot[1].u_slot_bank.u_bank1``, whose net ran through eight repeaters along a detour and kept 2.84 ns, now reaches ``read_data[111]`` directly, since the repair stage takes such detours out (``runs/separator_closure.rst``, split on extracted slew). These figures rest on the typical-only SRAM view derated by 10%, so they are estimates.

The worst path is the one ``dout1`` net that leaves its macro through six repeaters. A met4 supply strap of the core grid starts 8 um above that pin (``dout1[26]`` of the same macro has two repeaters for the same reason), so the global router left the pin by a detour and the repair buffered the detour. The read register itself stands 7 um from the pin.

Release check
-------------

``make check-macros-final`` holds both final netlists to the list of macros that the installed kit ships, and passes with eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` instances. ``make check-macros-withdrawn`` runs the same check on a copy of the final top netlist in which one macro of slot 0 keeps the withdrawn 1024x32 shape (``sky130_sram_4kbyte_1rw1r_32x1024_8``), and passes only when the check fails on it, which it does with one macro outside the release list.
