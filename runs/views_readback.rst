Views read-back
===============

Every run here is on the build of commit 2710491's step-by-step layout: copies of its routed and extracted databases of both levels (``6_final.odb``, the three SPEF files and the netlists), its hand-off views and its platform copies, in a scratch build folder. Neither back end was run. On the views as they stood, ``make views-readback`` and ``make views-readback-engine`` gave exactly the figures of that build's own reports. At each corner 67 of the separator's 82 outputs and all 50 of the engine's were over the 1% limit, and on the separator the five rows of ``core_rst_n``, ``scan_en`` and ``test_mode`` failed as well.

Output arc against the block's path
-----------------------------------

The block side is ``report_checks -format full_clock_expanded -fields {slew cap input_pins}`` in a read-back session at ss_100C_1v60 with the derates lifted, and the view side is the same report on the view. For ``ahb_hrdata[0]`` the columns are cap (pF), slew, delay and time (ns):

.. code-block:: text

   block  0.1125  0.0000  0.0000  0.0000 ^ ahb_hclk (in)
   block          0.1208  0.0007  2.8808 ^ ahb_hrdata[0]$_DFFE_PN0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
   block  0.0401  0.5318  0.9721  3.8529 ^ ahb_hrdata[0]$_DFFE_PN0P_/Q (sky130_fd_sc_hd__sdfrtp_1)
   block  0.0308  0.4698  0.7880  4.6415 ^ output97/X (sky130_fd_sc_hd__clkdlybuf4s15_1)
   block          0.4698  0.0046  4.6461 ^ ahb_hrdata[0] (out)
   view   0.1125  0.0000  0.0000  0.0000 ^ ahb_hclk (in)
   view   0.0308  0.4734  4.8026  4.8026 ^ u_block/ahb_hrdata[0] (separator)

   separator_ss.lib, pin ahb_hrdata[0], capacitance 0.0158, cell_rise
   index_1("0.00050,  0.00148,  0.00440,  0.01304,  0.03869,  0.11473,  0.34028")
   values("4.48133,4.49379,4.52649,4.61738,4.88491,5.68060,8.02960")

The engine's ``rep_addr[0]`` at the same corner:

.. code-block:: text

   block          0.0703  0.0010  1.6429 ^ rep_addr[0]$_DFFE_PN0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
   block  0.0126  0.1644  0.7495  2.3923 v rep_addr[0]$_DFFE_PN0P_/Q (sky130_fd_sc_hd__sdfrtp_1)
   block  0.0116  0.0589  0.2999  2.6932 v output154/X (sky130_fd_sc_hd__buf_4)
   block          0.0589  0.0004  2.6936 v rep_addr[0] (out)
   view   0.0116  0.0609  2.7260  2.7260 v u_block/rep_addr[0] (engine)

   engine_ss.lib, pin rep_addr[0], capacitance 0.0016, cell_fall
   index_1("0.00050,  0.00183,  0.00668,  0.02442,  0.08925,  0.32624,  1.19248")
   values("2.68797,2.69470,2.71350,2.75857,2.87046,3.22696,4.51330")

The clock segment is the same on every side. The clock port's slew is 0 in the session that writes the view, in the block session and in the view session, because none of the three has a driving cell. Source latency is 0 on all three, and no CRPR enters an arrival. The arc contains the whole network latency, 2.8808 ns to the register. The tables have a load index only, and the read-back looks them up inside its range, at 30.8 fF for ``ahb_hrdata[0]`` (the pin's 15.8 fF and the 15 fF ``set_load``). The segment that differs is the load. At the pin's own 15.8 fF the table gives 4.646 ns, which is the block's arrival with the whole 30.8 fF, and at 1.6 fF the engine's table gives 2.694 ns, the block's arrival with 11.6 fF. The table starts from the arrival with the port load and adds the driver's delay for that load a second time. That gives 0.157 ns for the ``clkdlybuf4s15_1`` drivers of ``ahb_hrdata`` (10.4 ns/pF for 15 fF) and 0.032 ns for the engine's ``buf_4`` (10 fF). With the derates kept on both sides the offsets stay (``ahb_hrdata[0]`` +0.164 and +0.141 ns, ``rep_addr[0]`` +0.034 and +0.038 ns), so no derate causes them. Each view holds one table per edge, so the earliest and the latest arrival move together. The offset follows the ``set_load`` and the driver and not the port net, so moving the drivers beside their pins could not remove it.

Cause
-----

OpenSTA reduces each net's parasitics with its port load at the first timing update, which ``read_sdc`` starts where the port budgets measure the mean clock arrival. ``write_timing_model`` sets the port loads aside and asks for new delays, but the reductions stay as they were. One engine session at ss_100C_1v60 shows it on ``rep_addr[0]``:

======================================  ===========
Step                                    Arrival
======================================  ===========
the SDC's 10 fF load                    2.6936 ns
``set_load 0.1``                        2.8833 ns
SPEF read again                         2.8892 ns
``set_load 0``                          2.8892 ns
SPEF read again                         2.6610 ns
======================================  ===========

Fix
---

``flow/engine/views.tcl`` and ``flow/separator/views.tcl`` now set the output loads to zero and read the SPEF again after ``read_sdc``, before ``write_timing_model``. The engine's output tables moved 0.03 to 0.04 ns earlier at ss_100C_1v60, and the separator's ``ahb_hrdata`` tables 0.157 ns earlier. The separator's views were written again with the new engine views. The read-back now takes the ports that no Liberty arc carries, with their reasons, from ``flow/handoff.mk``, and prints their rows as not compared. ``make views-readback-late`` reads the engine's views with the ``rep_addr[0]`` tables scaled by 1.05 and passes only when the read-back fails on that port.

Worst offset over the compared outputs, derates lifted (the inputs were within 0.0005 ns before and after):

=========  ============  ==============  ==============  ==============  ==============
Level      Corner        Max, before     Min, before     Max, after      Min, after
=========  ============  ==============  ==============  ==============  ==============
engine     ss_100C_1v60  +0.045 ns       +0.043 ns       -0.001 ns       -0.001 ns
engine     tt_025C_1v80  +0.028 ns       +0.024 ns       -0.001 ns       -0.001 ns
engine     ff_n40C_1v95  +0.020 ns       +0.019 ns       -0.001 ns       -0.001 ns
separator  ss_100C_1v60  +0.157 ns       +0.157 ns       -0.007 ns       -0.007 ns
separator  tt_025C_1v80  +0.098 ns       +0.098 ns       -0.006 ns       -0.006 ns
separator  ff_n40C_1v95  +0.073 ns       +0.073 ns       -0.004 ns       -0.003 ns
=========  ============  ==============  ==============  ==============  ==============

In relative terms the separator went from 3.8% at ss_100C_1v60 and 4.9% at ff_n40C_1v95 to 0.2% at most, and the engine from 2.0% to 0.1%. Both read-backs pass at all three corners, with ``core_rst_n``, ``scan_en`` and ``test_mode`` listed as not compared. ``make views-readback-late`` passed: the read-back failed with ``rep_addr[0]`` +0.134 and +0.130 ns at ss_100C_1v60 and +0.047 and +0.045 ns at ff_n40C_1v95, the only rows over the limit. A not-compared entry that names no pin of the block was seen to fail the read-back.

With ``READBACK_DERATES=1`` every output of both levels stays within 0.008 ns, but every input fails. A cell-delay derate scales the view's output arcs and leaves its setup and hold constraints as written, so the views are optimistic at the inputs by up to 0.54 ns at ss_100C_1v60 on the separator (``scan_in[11]``) and 0.35 ns on the engine (``scan_en``). That is a property of nominal views and is left as it is. The integration notes give the margin.

Release runs
------------

``make signoff`` now writes the views and reads them back at both levels. In both clean builds of commit 2113210 (``release.rst``) both read-backs passed at all three corners, every compared port within 0.007 ns at the top and 0.001 ns in the engine, with the three ports above listed as not compared.

Not checked
-----------

The runs before the release runs did not run the back end, ``make views`` or ``make signoff``, and rewrote nothing under the main tree's ``build/``. The views were written by the same commands as the ``views`` and ``views-engine`` rules, run by hand on the copies. Every stage of the separator's back end hashes the engine's slow view, so rewriting the engine's views starts the separator's back end again from its floorplan. A plain OpenSTA session on the routed top, not the sign-off command, gave the same worst hold slack in each clock group with the new engine views as with the old ones (+0.04 ns for ``core_clk`` at ff_n40C_1v95), and hold through ``rep_addr`` fell from +0.20 to +0.19 ns. The views were not tried in a chip-level run.
