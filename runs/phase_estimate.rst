Phase estimate over a wrapped cacc
==================================

Release 1.2 separated ordinary collisions bit for bit as its specification said, but its phase estimate was wrong, and the reference model and the RTL followed it. This record gives the failing test that is the reason for changing the engine's RTL after freeze, the cause, the fix, and the layout and sign-off that followed.

Failing test
------------

``phase_wrap`` is one short burst of amplitude 110 whose header frequency (0x00592BDD, 1,114.64 Hz) is 9 Hz below the burst's, with the reset CONFIG. The bench's ``passes`` run sends it after the stop-rule cases, compares its record with the corrected model's and requires burst A below level 160 and B's frame bits to differ from A's. It is part of an existing run because the sign-off tool allows a bench twelve runs. On the estimator of release 1.2 (commit ``1f8cb07``), with the case files of that release and the new segment, the run fails::

   443.719 us  phase_wrap#4 word 1 (status): 0x000000c1, expected 0x00000061
   443.719 us  phase_wrap#4 word 4 (level): 0x000000dd, expected 0x0000006b
   443.719 us  phase_wrap#4 word 12 (level): 0x000000e6, expected 0x00000001
   443.719 us  BENCH FAIL phase_wrap#4: burst A level 221 (limit 160), burst B repeats A's frame bits 25 to 112

Thirteen record words differ. With the regenerated cases the old estimator fails earlier in the same run, on ``early4``. On the corrected RTL all 12 runs pass, and ``phase_wrap`` gives burst A at level 107 after six passes.

Cause
-----

SC summed cacc[n] over the window as signed 24-bit numbers, but cacc is a phase and wraps at 2^23. The model's trace of ``phase_wrap``, pass 1, with the old rule (``separator_model.py trace phase_wrap --pass 1``):

========  ==========  =================
Sample    cacc        Phase (turns)
========  ==========  =================
810       0xC13240    -0.245, first of the window
1063      0x6C9540    +0.424, centre
1100      0x98A260    -0.404, past the wrap
1319      0x2F9500    +0.186, last of the window
========  ==========  =================

The pass ended with n_s = 807 and SC = -162,391,200, so Cm was -0.019 turn, while the phase at the centre was +0.424 turn. Pass 2 regenerated A almost half a turn off, which doubled A instead of removing it, and the tracker of B locked onto the doubled A. A window of 160 ms turns half a turn for a header error of 3 Hz, so any burst whose header is a few hertz off, or whose phase lies near half a turn from the pass's start, can hit it.

Fix
---

SC now sums P[n], which starts at cacc[n_e + 1] and adds each later step cacc[n] - cacc[n-1] as a signed 24-bit number, modulo 2^33 (specification, Estimates). The model keeps P directly. The RTL keeps the two halves of the 33-bit sum and a 9-bit count of the turns of cacc across its wrap point, set from the signs of cacc, of the previous cacc and of their difference, and adds 2^24 times the count into the upper half one cycle late, with the carry that it already took there. No cycle is added to the pass. For ``phase_wrap`` the corrected sum is 3,797,031,776 modulo 2^33, so Cm is +0.442 turn.

==================================  ======================  ======================
Reference model                     Release 1.2 rule        Unwrapped phase
==================================  ======================  ======================
``phase_wrap``                      4 passes, converged,    6 passes, A at 107,
                                    A at 221, B a copy      B at 1, frames differ
Generated cases whose record        \-                      11 of 18
changes
Evaluation, 100 random collisions   189 of 200 frames       196 of 200 frames
==================================  ======================  ======================

The case search picked new segments for limit3, limit6 and r4_late, and the model document's case table follows the new manifest.

Layout and sign-off
-------------------

The change needs the engine hardened again and the top laid out again. ``make signoff`` ran in a fresh clone of 02f7097, with ``build/`` an empty link and an empty ``HOME``. The clone was brought to the testbench commits while its engine stages ran, which changed no input of a stage. The engine's new logic, 35 flip-flops and a 24-bit subtraction per engine, costs 332 cells at synthesis and no setup:

==============================  ======================  ======================
Engine, sign-off                Release 1.2             Corrected estimate
==============================  ======================  ======================
cells at synthesis              15,392                  15,724
logic cells after routing       14,825                  15,157
setup, ss_100C_1v60             +1.437 ns               +1.578 ns
hold, every corner              +0.098 ns               +0.105 ns
mutants caught                  28 of 30, 19 of 20      28 of 30, 19 of 20
==============================  ======================  ======================

The engine's sign-off passed every check but ``record``, whose recorded cell count and wire length were release 1.2's. The top's flow ended with setup +0.360 ns and hold +0.088 ns, and its sign-off failed on two checks besides ``record``::

   FAIL  design       13 of 14 items passed
           fail bench/runs: 13 runs (at most 12)
   FAIL  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 1 pins over; worst scan_out[12] 0.7963 ns (at most 0.75)

The first came from the separate ``phase_wrap`` run, which then moved into the ``passes`` run. The second is an output port 1.9 mm from the last repeater of its global route, which the flow's extraction put at 0.685 ns. The split passes took only instance pins as loads, so the port stayed over 0.6 ns through all four passes (each reported one pin over the limit). From aba9fe7 an output port is a load like any other. On a copy of this build the fourth pass put a ``buf_8`` on the port's net, and after the antenna and finish stages the port read 0.25 ns. The run was stopped in its DRC check, and the build was taken on from its routed database with the split passes run again (``release.rst``, release 1.3).
