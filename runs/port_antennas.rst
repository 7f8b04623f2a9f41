Wire on the engine's pins
=========================

A measurement of the top's GDS of release 1.3 that counts the wire and gates inside the macros found one net over the met3 side-area limit, while sign-off's antenna check had passed: ``net170`` into ``place7644/A`` (a ``buf_4`` at the top), at a ratio of 1,248 against 400. That net runs from ``u_engine1/scan_out[1]`` to the buffer, and its wire at the top is short. The rest lies inside the engine, in its routed DEF:

.. code-block:: text

   - scan_out[1] ( PIN scan_out[1] ) ( output166 X ) + USE SIGNAL
     + ROUTED met2 ( 46690 340 0 ) ( * 1020 )
     NEW met3 ( 46690 1020 ) ( 237820 * )
     NEW met1 ( 242190 352070 ) ( 245410 * )
     NEW met3 ( 237820 331500 ) ( 242190 * )
     NEW met4 ( 237820 1020 ) ( * 331500 )

The port buffer ``output166`` stood 550 um from its pin on the south edge. The router took the net up to met4 near the buffer and back down to 191 um of met3 along the edge, so the met3 on the pin reaches the buffer's drain only through met4 and is unprotected while met3 is made. At the top that met3 joins the buffer's gate (0.2475 um2) through the top's short route: 305.8 um2 of side area from the engine and a little from the top. The engine abstract cannot state this wire. A test block in OpenROAD whose output pin carried ``ANTENNAPARTIALMETALSIDEAREA 300 LAYER met3`` gave the same met3 ratio (10.63) at its load as one without, so OpenROAD reads no partial metal area from a macro pin, and the gate area that the abstract gives each input does not reach an output.

Timing-driven placement had pulled four port buffers far from their pins: ``scan_out[1]`` 550 um, ``scan_out[3]`` 378 um, ``scan_out[0]`` 294 um and ``job_busy`` 282 um. The next were ``out_data[26]`` at 59 um and ``out_data[28]`` and ``out_data[29]`` at 46 um.

Fix
---

Global placement now places each port buffer at its pin and holds it there while the rest is placed (``flow/engine/global_place.tcl``). The long wire then lies between the buffer and the logic, on a net that lies wholly inside the engine, where the engine's own antenna check sees its driver and gate. ``make port-antennas`` (``scripts/port_antennas.py``, described in the flow document under Views for the top) measures the unjoined wire on every pin of the routed engine and fails on any output with more than 0.1 um of it beyond its pin shape.

=======================  ==========================================  ===========================
Pin                      Engine of release 1.3                       Engine of commit c701052
=======================  ==========================================  ===========================
``scan_out[1]``          191.1 um of met3 (305.8 um2 of side area)   none
``out_data[26]``         16.3 um of met2 (11.4 um2)                  none
``out_data[29]``         13.6 um of met2 (9.5 um2)                   none
``out_data[28]``         11.6 um of met2 (8.1 um2)                   none
``job_busy``             2.5 um of met3 and 0.7 um of met2           none
``scan_out[0]``          0.7 um of met3                              none
``core_clk`` (input)     181.2 um of met3 that reaches no gate       169.3 um of met3
=======================  ==========================================  ===========================

The figures come from ``make port-antennas`` on the engine's ``6_final.def`` of each build. On the new engine the port buffers stand within 16 um of their pins after legalization, and the flow's figures after routing are func setup +1.476 ns at ss_100C_1v60 and hold +0.108 ns at ff_n40C_1v95 (release 1.3: +1.578 and +0.105 ns at sign-off).

What was not checked
--------------------

The project has no measurement of the GDS with the macros' inside, so the top's GDS was not measured again in that way. ``make port-antennas`` reads only the engine's routed DEF. The wire inside the SRAMs is not measured, and ``core_clk``'s met3 is judged harmless only because, at the top, its net joins no gate besides the engine's own (the flow document, Views for the top).
