Burst separator specification
=============================

The burst separator takes a segment in which two first-generation 406 MHz beacon bursts overlap in one channel, and separates them by successive cancellation. It is part of the receiver of a small-satellite search-and-rescue payload and is built on sky130hd at 80 MHz. There is one separator on the chip. Collisions are rare, so the block is idle for most of an orbit and its clocks are gated to keep idle power low.

Each of two engines replays a stored segment once a pass, subtracts the burst that it currently knows best, and tracks the other burst in the residual. After at most six passes, or when the decisions stop changing, the formatter sends both frames with their BCH flags, time and frequency of arrival, and level. What is seen at the ports is specified in the interface document, and this document specifies everything inside the block.

Signals
-------

A segment is 2,048 complex samples at 3.2 ksps (640 ms), with 8-bit I and Q. A burst is 160 ms (512 samples) of unmodulated carrier followed by a frame of 112 or 144 bits at 400 bps, biphase-L, with a phase deviation of ±1.1 rad. A bit is 8 samples, so a short frame is 896 samples and a long one 1,152. Bits 1 to 15 of every frame are ones (the preamble) and bits 16 to 24 are the frame synchronization pattern 000101111, as in Cospas-Sarsat C/S T.001, section 3 (message format). Bit 25 is the format flag, 1 for a long frame. Bits 25 to 144 carry the message and its BCH parity (interface document, result records).

In biphase-L a one is sent as +1.1 rad for the first half of the bit and -1.1 rad for the second half, and a zero the other way round.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Level
     - Unit
     - Job
   * - separator
     - capture
     - header parse, length check, slot write port
   * - separator
     - slot_manager
     - slot states and header words, queue in arrival order, engine assignment
   * - separator
     - slot_bank
     - two ``sram_512x32`` wrappers for one slot, their read and write registers
   * - separator
     - replay_crossbar
     - per slot the read address from its owning engine, per engine a data mux
   * - separator
     - formatter
     - BCH syndromes, record assembly, round robin between engines
   * - separator
     - ahb_slave
     - AHB-Lite slave in the ``ahb_hclk`` domain
   * - separator
     - handshake_ahb, handshake_core
     - four-phase crossing of register accesses
   * - separator
     - register_file
     - CONFIG, STATUS and the counters, in the core domain
   * - separator
     - reset_sync, sync_2ff, clock_gate
     - wrappers around the reset synchronizer, the two-stage synchronizer and the ``sky130_fd_sc_hd__sdlclkp`` cell
   * - engine
     - replay_reader
     - sample address, unpacking
   * - engine
     - regenerator
     - rebuilds the other burst and subtracts it
   * - engine
     - tracker, symbol_sync
     - derotation, carrier loop, frame sync, bit-timing loop, decisions
   * - engine
     - estimator
     - amplitude, phase, frequency and timing of the tracked burst, refined each pass
   * - engine
     - pass_sequencer
     - pass order, stop rule, job start and end, record to the formatter

Engine algorithm
----------------

This section defines every value that reaches a port, exactly. The reference model (``model/``) implements it and produces the expected records. All arithmetic is on integers. ``>>`` is an arithmetic shift right (rounding towards minus infinity), and a value taken modulo 2^24 is a 24-bit two's complement number where it is used as signed.

Burst state
~~~~~~~~~~~

The estimator holds the following state for each burst b (A and B). It is set at the start of a job and updated at the end of every pass that tracks b.

=========  ======  ====================================  ============================
Name       Bits    Meaning                               At job start
=========  ======  ====================================  ============================
f_b        24 s    frequency, sample rate / 2^24         coarse frequency from header
phi_b      24      phase at sample 0, one turn = 2^24    0
a_b        8       amplitude, in sample steps            0
tau_b      11      index of the first carrier sample     0
known_b    1       sync has been found in some pass      0
found_b    1       sync was found in b's last pass       0
same_b     1       decisions equal those of b's          0
                   previous pass
d_b        120     frame bits 25 to 144                  0
=========  ======  ====================================  ============================

Passes
~~~~~~

Pass p (from 1) tracks burst X = A for odd p and X = B for even p, and subtracts the other burst Y. A pass processes samples n = 0 to 2047 in order, one per cycle. x_I[n] and x_Q[n] are the signed bytes of sample n.

Tables
~~~~~~

``SIN[k] = floor(511 * sin(2*pi*k/1024) + 0.5)`` and ``COS[k] = SIN[(k + 256) mod 1024]``, for k from 0 to 1023. The table is generated by ``scripts/gen_sincos.py``.

Regeneration
~~~~~~~~~~~~

If known_Y is 0, the regenerated sample g[n] is zero. Otherwise, with k = n - tau_Y and L = 144 if d_Y[25] is 1, else 112:

* The burst is present where 0 <= k < 512 + 8L. Elsewhere g[n] is zero.
* The modulation m[n] is 0 for k < 512. For k >= 512, j = k - 512 is the offset into the frame, bit i = (j >> 3) + 1 and half h = (j >> 2) and 1. The bit value v is 1 for i <= 15, bit i - 16 of 000101111 (from the left) for 16 <= i <= 24, and d_Y[i] above. m[n] is +1 if v xor h is 1, else -1.
* The carrier phase is rho[0] = phi_Y and rho[n+1] = (rho[n] + f_Y) mod 2^24.
* Phi[n] = (rho[n] + m[n] * 2937195) mod 2^24, where 2,937,195 is 1.1 rad. q = Phi[n] >> 14.
* g_I[n] = (a_Y * COS[q]) >> 9 and g_Q[n] = (a_Y * SIN[q]) >> 9.

The residual is r_I[n] = x_I[n] - g_I[n] and r_Q[n] = x_Q[n] - g_Q[n], 10 bits signed.

Carrier loop
~~~~~~~~~~~~

The tracker's NCO starts at theta[0] = phi_X, and with t = theta[n] >> 14, c = COS[t] and s = SIN[t]:

* z_I[n] = (r_I[n]*c + r_Q[n]*s) >> 9 and z_Q[n] = (r_Q[n]*c - r_I[n]*s) >> 9.
* The phase detector output is e[n] = z_Q[n].
* The loop filter gives v[n] = ((e[n] << kp) + I[n]) mod 2^24 with I[0] = 0 and I[n+1] = (I[n] + (e[n] << ki)) mod 2^24.
* theta[n+1] = (theta[n] + f_X + v[n-8]) mod 2^24, with v[k] = 0 for k < 0.
* The correction sum is cacc[0] = 0 and cacc[n+1] = (cacc[n] + v[n-8]) mod 2^24, so that theta[n] = phi_X + n f_X + cacc[n].

kp and ki are CONFIG's kp_shift and ki_shift as the engine copied them. The correction from sample n reaches the phase of sample n + 9: this is the loop delay of 9 cycles (below), and the gains allow for it.

With the carrier component of a derotated burst of amplitude a being a cos(1.1) e^(j theta_err), the detector gain is about 0.45a per radian. One phase step of the NCO is 2 pi / 2^24 rad. For a = 50 and the reset gains (kp 11, ki 5), the loop has a natural frequency of about 8.4 Hz and a damping factor of about 0.53. The 9-cycle delay costs about 13 degrees of phase at the crossover, which leaves about 40 degrees of phase margin. A weaker burst gives a slower loop with more margin.

Frame sync
~~~~~~~~~~

H[n] = z_Q[n] + z_Q[n-1] + z_Q[n-2] + z_Q[n-3] and D[n] = H[n-4] - H[n], with z_Q and H zero before sample 0. D[n] is the integrate-and-dump metric of a bit that ends at sample n.

The bit phase is unknown at the start of a pass, so the tracker searches the frame synchronization on all eight phases at once. For each phase k (0 to 7) it keeps a 24-bit register R_k of decisions and a level E_k, all zero at the start of the pass. At every sample n before the sync is found, with k = n mod 8:

1. R_k = (2 R_k + b) mod 2^24, where b is 1 if D[n] > 0, else 0.
2. ``E_k = E_k - (E_k >> 2) + |D[n]|``, 17 bits.
3. n is a hit if R_k differs from 0xFFFE2F (bits 1 to 24 of a frame) in at most 2 bits.

The first hit n1 with 703 <= n1 <= 1528 starts a run, which goes on while the following samples are hits, up to 7 samples. n_s is the sample of the run with the largest E_k, the earliest one on a tie. The sync is then found, and its bit ends at n_s. The run ends at the first sample that is not a hit, or at the sample after its seventh, and that sample, n_e, takes no further part in the search. The limit of 7 keeps the first symbol end after the sync, n_s + 8, later than n_e.

The limits keep the burst inside the segment (n_s - 703 is its first carrier sample) and leave room for the estimator's window. The level picks the centre of the run, because the metric of a one-sample timing error still gives the right decisions but a smaller magnitude.

Bit timing and decisions
~~~~~~~~~~~~~~~~~~~~~~~~

After the sync, a down-counter s makes the symbol ends, starting as if n_s had been one: s[n_s + 1] = 7. The timing accumulator A_t (18 bits signed) and the pending adjustment adj start at zero. At each sample n after the run has ended:

1. If s[n] is 0, n ends a symbol. The decision is 1 if D[n] > 0, else 0. Then s[n+1] = 7 + adj and adj = 0. Otherwise s[n+1] = s[n] - 1.
2. If n >= n_s + 9 and s[n-1] is 0, the timing error is ``e_t = |D[n]| - |D[n-2]|`` and A_t = A_t + e_t. If A_t >= T, adj = +1 and A_t = 0. Otherwise, if A_t <= -T, adj = -1 and A_t = 0.

T is CONFIG's timing_threshold. A positive error means that the late window gives the larger metric, so the next symbol is lengthened by one sample. The first 120 decisions after n_s become d_new[25] to d_new[144] in order. Decisions not reached by the end of the pass are zero.

Estimates
~~~~~~~~~

Over the window n = n_e + 1 to n_s + 512, the estimator sums SC of the unwrapped phase P[n] and SI of I[n] into 33-bit sums, and SA of ``|D[n]|`` at the symbol ends inside the window. cacc[n] and I[n] are the values used for sample n, before its own update. P[n_e + 1] is cacc[n_e + 1] as a signed 24-bit number, and each later P[n] is P[n-1] plus the step cacc[n] - cacc[n-1] taken as a signed 24-bit number. P therefore follows the phase continuously where cacc wraps past 2^23 inside the window. SC is kept modulo 2^33, and I[n] is summed as a signed 24-bit number. The window starts after the run has ended, so it holds 505 to 511 samples, and the sums are still scaled as 512.

At the end of a pass in which the sync was found, with Cm = SC >> 9, Im = SI >> 9 and nc = n_s + 256:

* f_X = (f_X + Im) mod 2^24
* phi_X = (phi_X + Cm - Im * nc) mod 2^24
* a_X = min(255, (SA * 1149) >> 19), since the metric of a clean bit is about 8 a sin(1.1)
* tau_X = n_s - 703
* same_X = known_X and (d_new = d_X) over bits 25 to L, where L is 144 if d_new[25] is 1 and 112 otherwise, then d_X = d_new, known_X = 1 and found_X = 1

At the end of a pass in which it was not found, found_X = 0, same_X = 0 and the rest of X's state is kept.

The phase update places the new estimate of the phase on the tracked phase at the centre of the window, with the corrected frequency.

Stop rule
~~~~~~~~~

After pass p, the separation ends if p equals the pass limit, or if p >= 4 and same_X and same_Y are both 1. Then each burst has been decided twice against a refined estimate of the other: D_X(p) = D_X(p-2) and D_Y(p-1) = D_Y(p-3). Converged is 1 if the second condition holds. With a pass limit below 4 the stop rule never applies.

Engine record
~~~~~~~~~~~~~

The engine then sends 13 words to the formatter, with ``out_last`` on word 12.

=====  ================================================================
Word   Content
=====  ================================================================
0      bit 0 converged, bits 3:1 passes run, bit 4 found_A, bit 5 found_B
1      a_A in bits 31:24, tau_A in bits 10:0
2      f_A sign-extended
3-6    d_A, bit 25 in bit 31 of word 3, bits 121 to 144 in bits 31:8 of word 6
7-12   burst B, as words 1 to 6
=====  ================================================================

The formatter computes the syndromes, adds the tag and start time from the slot's header, and sends the result record of the interface document.

Pipeline
--------

Engine cycle budget
~~~~~~~~~~~~~~~~~~~

A pass takes 2,048 cycles of samples, the replay and loop pipelines' fill, and the estimator's wrap-up. The engine starts a pass at most 2,110 cycles after the previous one, so six passes take at most 12,660 cycles. The job hand-over takes at most 4 cycles, the record 13 and the formatter at most 40 before word 0 leaves, so a separation takes at most 12,717 cycles against the limit of 13,200, and a pass at most 2,110 against 2,200.

Replay path
~~~~~~~~~~~

Word w (0 to 1,023) of slot s lies in bank w[9] of that slot at macro address w[8:0]. Bank 0 is the north macro of column s and bank 1 the south one. Port 0 only writes, with all four mask bits set, and port 1 only reads. The engine reads each word twice, once for each sample, with ``rep_addr`` = n >> 1 for sample n.

=====  ==========================================  ====================
Edge   Register                                    Where
=====  ==========================================  ====================
0      ``rep_addr`` and ``rep_valid``              engine output
1      macro address latch, through the slot mux   SRAM port 1
2      read register, 32 bits for each macro       slot_bank
3      replay input register, after the 8:1 mux    engine input
4      unpacked sample register                    engine replay_reader
=====  ==========================================  ====================

The latency from ``rep_addr`` to the unpacked sample is exactly 4 cycles. The macro gives read data after the falling edge that follows edge 1, so the read register has half a cycle (6.25 ns) after the macro's clock-to-output of 0.38 to 0.53 ns at the typical corner. The read register is placed within 100 um of the macro's dout1 pins, and this stage must keep 2 ns of setup slack at the slow corner as a margin on the typical-only model. The bank select is registered twice in the top and used only in the mux before edge 3, never in the half-cycle stage.

Memory map of the change
~~~~~~~~~~~~~~~~~~~~~~~~

The frozen architecture kept each slot in one 1024x32 1RW+1R macro, which the memory release has withdrawn. Each slot is now two ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros.

=====================  ==============================================  =====================
Withdrawn macro        Replacement, 512x32                             Slot words
=====================  ==============================================  =====================
slot s, 1024x32        ``u_slot[s].u_slot_bank.u_bank0.u_macro``       0 to 511 (north)
                       ``u_slot[s].u_slot_bank.u_bank1.u_macro``       512 to 1,023 (south)
=====================  ==============================================  =====================

The replay latency is measured in the replay unit testbench (``make test``) at 4 cycles, as before the change. The build generates the release list from the installed kit, and ``scripts/check_macros.py`` fails when a netlist holds a macro outside it.

Carrier loop
~~~~~~~~~~~~

The loop runs from the NCO phase register through the table (2 cycles), the derotation multiply (3), the phase detector (1) and the loop filter (2) back into the NCO (1), for 9 cycles against the limit of 10. Each multiplier is at most 10 by 10 bits and is pipelined so that no stage has more than about seven full-adder delays. The NCO's adder closes in one cycle. The loop delay is measured in the tracker unit testbench at 9 cycles.

Clocks and resets
-----------------

=========  =========  ==============  =====================================================
Clock      Port       Period          Uncertainty
=========  =========  ==============  =====================================================
core_clk   core_clk   12.5 ns         0.4 ns setup, 50 ps hold
ahb_hclk   ahb_hclk   25 ns           0.8 ns setup, 50 ps hold, asynchronous to core_clk
=========  =========  ==============  =====================================================

In scan shift both clocks run at 50 ns. Every clock gate is a ``sky130_fd_sc_hd__sdlclkp`` behind the ``clock_gate`` wrapper, with its test enable on ``scan_en``.

* Each engine's clock is gated at the root of the core tree and runs while the engine holds a job, while the core reset is asserted and for 4 cycles after its release.
* Each macro port has its own gate, open only in the cycle before the port is addressed.
* The formatter and capture's datapath have their own gates, and synthesis adds gates on register enables of 8 bits or more.

Clock tree
~~~~~~~~~~

The core clock tree is built from the floorplan rather than by a general tree builder, so that its latency follows from the floorplan and its balance holds once routed. The block is idle for most of an orbit with every gate closed, so the part of the tree above the gates is kept to the wires and buffers that reach the gates, and whatever delay the balance still needs stands below the gates, where it stops when they close.

Both clocks enter at the south centre of the block, in the channel between the second and third macro columns. Every position below is found by query from the ``core_clk`` pin, the macros and the engines. All buffers above the gates are ``clkbuf_16``.

=====  ======================================  ==========================================  ==========================================
Level  Buffers                                 Place                                       Drives
=====  ======================================  ==========================================  ==========================================
1      trunk, 1                                in the centre channel, 20 um inside the     the trunk up the centre channel to the
                                               pin                                         root, about 970 um
2      root, 1                                 centre channel, middle of the central band  the four quadrant hubs, the engine hub and
                                                                                           the datapath hub
3      quadrant hubs, 4                        centre channel, 20 um inside the read edge  the two quadrant drivers and the band
                                               of the north or south macro row             drivers of one quadrant
3      engine hub                              beside the root                             both engine gates
3      datapath hubs, 2                        below each datapath gate, 10 um clear of    that datapath gate
                                               the engines' south edge
4      quadrant drivers, 8 (two a quadrant)    on the read edge, at the channel between    read driver: the two read-edge stretch
                                               the two macro columns of that half          drivers; write driver: the two write-strip
                                                                                           stretch drivers, up or down that channel
4      band drivers, 1 to 3 a quadrant         at the centre of up to 8 band sinks on one  the gates and leaf buffers of the band
                                               side of the engines, 10 um clear of them
5      stretch drivers, 16                     the middle of each half of a read edge or   the gates, SRAM port gates and leaf
                                               write strip in one quadrant                 buffers of their stretch, about 730 um
=====  ======================================  ==========================================  ==========================================

Before the tree is built, every enable gate that stands more than 150 um from the centre of its loads moves to that centre, clear of the engines. The placer leaves some gates up to 600 um from their registers or squeezed against an engine's side, and their nets then ran up to three times their length round the engine once routed. The engine gates, the datapath gates and the SRAM port gates stay where they are. A gate or leaf buffer within 150 um of its quadrant's read edge or write strip then hangs on that line's stretch driver, and every other one is a band sink. The band drivers hang one level higher than the stretch drivers, because most band gates lie further from their registers, and each takes sinks on one side of the engines only, so that its net never runs round an engine. The registers that no gate stops are grouped by quadrant and line into leaves of at most 16 clock pins within 150 um, each behind a ``clkbuf_4`` or ``clkbuf_8`` at its centre, and that buffer is the sink.

No gate stays near the root for its enable's timing, since an earlier gate clock leaves its enable less time, not more. The datapath and engine gates hang on level 3 for their registers' depth, and capture's datapath gate, clocked 1.44 ns after the pin at ss_100C_1v60, has the tightest enable of the 76 gates: from ``smp_valid``, whose input delay is referred to the port registers at about 4.65 ns, through an input buffer, two repeaters and six gates to its ``GATE`` pin, with +0.376 ns in the flow's own timing of the release 1.2 layout (extracted, without the derate). The engine gates and the datapath gates hang on level 3. Each engine's own tree reaches its registers 1.57 to 1.90 ns after its pin at ss_100C_1v60, and each engine gate stands within 200 um of its engine's clock pin. The formatter's datapath gate feeds 14 enable gates, so its registers lie two gates deep, and capture's datapath gate drives registers at the west edge 1.6 mm from it. A datapath hub stands below its gate on the engines' south edge, so that the wire from the root runs down the gap between the engines and along their edge instead of round an engine.

Below each gate, its loads are split into leaves of at most 16 clock pins within 150 um, each behind a clock buffer, and a gate whose loads spread over more than 450 um drives them through a ``clkbuf_16`` beside it.

The trunk, root, hub and quadrant driver nets run on met4 (vertical) and met3 (horizontal) under a non-default rule of double width and double spacing, and a routing repair that routes one of them again uses the default rule. Signals stay on met1 to met4, and every clock net is routed on met3 and met4. Placement estimates of clock wires use each corner's met3 resistance for horizontal wires and met4 resistance for vertical ones, and the capacitance that extraction gives the tree's routed wires, 0.176 fF/um with the kit's max rules and 0.151 fF/um with its min rules (the layers' own figure for met3 is 0.235 fF/um, which made the long branches 10 to 28% slow). Every branch above the gates must come within 10% of its extracted delay at ss_100C_1v60 (``make tree-check``).

Latency budget at ss_100C_1v60, from the kit's slow Liberty at 0.3 ns input slew, with met3 at 0.235 fF/um and met4 at 0.164 fF/um (the kit's max rules, a bound above the tree's extracted 0.176 fF/um), before the 5% derate:

============================================  ==================  ============  ================
Stage                                         Load                Delay         Arrival at end
============================================  ==================  ============  ================
trunk buffer, 970 um of met4                  0.17 pF             0.50 ns       0.50 ns
root, 2 x 455 um of met4 and 6 inputs         0.20 pF             0.53 ns       1.03 ns
quadrant hub, 730 um of met3 and a band       0.25 pF             0.58 ns       1.61 ns
quadrant driver, up to 1,230 um               0.23 to 0.29 pF     0.58 ns       2.19 ns
stretch driver, about 730 um                  0.19 pF             0.53 ns       2.72 ns (gate)
gate ``sdlclkp_4``, leaf buffers              0.05 to 0.08 pF     0.58 ns       3.30 ns
leaf buffer ``clkbuf_8``, 16 clock pins       0.07 pF             0.43 ns       3.73 ns (sinks)
engine: hub, gate, own tree (1.57 to 1.90)                                      3.38 to 3.73 ns
============================================  ==================  ============  ================

The stretch gates' registers at about 3.7 ns are the latest branch of the budget. A band or datapath gate that drives its loads through its own ``clkbuf_16`` reaches them about 0.5 ns later, which its one level higher takes back. With the 5% derate, the padding's overshoot and the wires' own delay, the insertion target is at most 5.5 ns at ss_100C_1v60, measured by ``make flat-skew``.

Every register and SRAM clock pin of both levels must see the core clock within 0.7 ns at ss_100C_1v60 and at ff_n40C_1v95. After the tree is built, a trial global route with the routing stage's settings times every sink on routed parasitics, and each sink's arrival is taken as its placement estimate plus that difference, which was 0.07 to 0.89 ns. Without it, the leaves beside the engines and in the centre channel came out up to 1.2 ns later once routed than the balance had made them. The latest leaf sets the target. An engine is a leaf whose sinks lie its mean insertion delay behind its pin, so the top's sinks are balanced to the middle of the engine's own spread. Each earlier gate takes its delay at its output, in front of all its loads, and each leaf the rest in front of its leaf buffer, so the delay is behind the gate. Only the leaves of the registers that no gate stops are padded above a gate. The first cell in front of a set of loads is a clock buffer at their centre, and each delay cell drives one clock buffer input, so that a delay cell's delay does not depend on the leaf's wire. The balance is made once, before routing. The routed layout is checked against it, and delay cells are not moved after routing.

``ahb_hclk`` keeps a tree of the tree builder over its own sinks, balanced the same way.

``core_rst_n`` is asserted asynchronously and released through a two-stage reset synchronizer. The engines get the synchronized reset on ``rst_n``. ``ahb_hresetn`` resets the AHB slave directly and is timed with recovery and removal checks, because the bus releases it on an ``ahb_hclk`` edge. ``test_mode`` holds both resets released.

The minimum length of the core reset, 200 ns, covers the synchronizer (2 core cycles), the flag's synchronizer into the AHB domain (2 AHB cycles) and the return of the handshake to idle (4 AHB cycles). No job is handed to an engine in the 4 cycles after release.

Register crossing
~~~~~~~~~~~~~~~~~

A register access crosses by a four-phase handshake. The AHB side holds address, data and direction and raises a request. The core side synchronizes it, performs the access, holds the read data and raises an acknowledge. Each side returns to idle only after it sees the other side idle. The held registers have no reset and load only under the handshake, so that a reset of one side never changes data that the other side is still sampling. The core reset state reaches the AHB side through a synchronizer as a flag. These are the only crossings, apart from the core reset input.

Each crossing has ``set_max_delay -ignore_clock_latency`` of 12.5 ns (one core period) with ``set_false_path -hold``.

Modes
~~~~~

======  ========  =========  ==============================
Mode    scan_en   test_mode  Clocks
======  ========  =========  ==============================
func    0         0          12.5 ns and 25 ns
shift   1         1          both 50 ns
======  ========  =========  ==============================

Sizes
-----

The plan estimated 14,000 cells for each engine and 9,000 for the separator's own logic. The measured figures at synthesis are in the README. The slot count is a parameter, ``SLOTS``, set to 4 (eight macros). The requirements accept 3 to 5.

Levels
------

The design has two levels. ``engine`` is hardened once and placed twice, as ``u_engine0`` and ``u_engine1``, the second mirrored about the y axis. ``separator`` is the top, with the SRAMs, its own logic and both engines.

Engine ports
~~~~~~~~~~~~

Every engine port but the clock, ``scan_en`` and ``test_mode`` is registered at the engine's edge.

======================  =====  =============================================================
Port                    Dir    Use
======================  =====  =============================================================
core_clk                in     the gated clock from the top
rst_n                   in     synchronized core reset, asynchronous assert
job_start               in     job hand-over, held until ``job_busy`` is high
job_freq_a[23:0]        in     coarse frequency of burst A
job_freq_b[23:0]        in     coarse frequency of burst B
job_busy                out    the engine holds a job, until its record's last word is taken
cfg_pass_limit[2:0]     in     CONFIG.pass_limit
cfg_kp_shift[3:0]       in     CONFIG.kp_shift
cfg_ki_shift[3:0]       in     CONFIG.ki_shift
cfg_timing_threshold    in     CONFIG.timing_threshold, 16 bits
[15:0]
rep_addr[9:0]           out    replay word address
rep_valid               out    replay read request
rep_data[31:0]          in     replay word, 3 cycles after ``rep_addr``
out_valid               out    engine record word valid
out_ready               in     formatter ready
out_data[31:0]          out    engine record word
out_last                out    last word of the engine record
scan_en                 in     scan shift enable
test_mode               in     test mode
scan_in[3:0]            in     scan chain inputs
scan_out[3:0]           out    scan chain outputs
======================  =====  =============================================================

The engine registers ``out_ready`` like every other input, so a record word is taken in a cycle in which ``out_valid`` is high and ``out_ready`` was high in the cycle before. The formatter counts words the same way.

An engine accepts a job when it is idle and ``job_start`` is high. It copies the job's frequencies and the four ``cfg_*`` values, raises ``job_busy`` and starts pass 1. The top lowers ``job_start`` when it sees ``job_busy`` and raises it again for another job only after it has seen ``job_busy`` low. ``job_busy`` falls after the engine record's last word has been taken.

Engine port budgets
~~~~~~~~~~~~~~~~~~~

The engine's own constraints give it 40% of the period on each side of every registered port (5 ns), so the top owns the rest of each boundary path.

Design for test
---------------

Scan is full, with sky130 scan flip-flops. The SRAMs are not scanned.

=======  ===========  ====================================
Chains   Level        Ports
=======  ===========  ====================================
0-3      u_engine0    scan_in[3:0], scan_out[3:0]
4-7      u_engine1    scan_in[7:4], scan_out[7:4]
8-11     separator    core domain
12       separator    AHB domain
=======  ===========  ====================================

No chain holds two clocks, is longer than 1,000 flip-flops or ends on a synchronizer's first stage. In the RTL the scan outputs are tied low, and scan insertion connects them.

Power intent
------------

The block has one supply, ``vccd1`` and ``vssd1`` at 1.8 V, with the standard cells and the SRAMs on it. Full load is both engines iterating while capture streams a segment into a third slot. Idle is no segment held, with the engines, the macro ports and the formatter stopped at their gates, capture waiting for a header and ``ahb_hclk`` running. Idle standard-cell power must be at most 15% of full load. The static drop limit of 3% per rail is shared, 1% to the engine and 2% to the top, with each SRAM taken at 6 mW.

RTL freeze
----------

The RTL is frozen at commit ``c541b2f`` (the sync search's phase registers kept as packed vectors), which is the RTL that both levels were taken to GDS and sign-off from. None of the first full pass's reports called for an RTL change: its misses come from the top's clock tree and routing. After the freeze, an RTL change needs a reason from a report, a review or a failing test, and that reason is written in the change's run record.
