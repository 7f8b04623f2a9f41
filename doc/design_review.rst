Design review
=============

The plan was reviewed for ordinary operation, limits and mode changes, and budgets, with each finding worked through a concrete case. A second reading of the plan added cases C1 to C4. Every finding changed the specification, and each has a test or run that covers it. A run named here is a run of the top testbench (``tb/tb_separator.sv``, ``+test=NAME``) unless the entry says otherwise.

========  ========  =============================================================  ============================================================  =====================================================
Finding   Severity  Failing case                                                   Fix                                                           Covered by
========  ========  =============================================================  ============================================================  =====================================================
R1        high      Engine clocks gated at the root and shut while idle, so a      Root gates held open during the core reset and for 4          ``core_reset`` (reset in mid-pass of each engine, then
                    core reset never reaches an engine on a running clock. A        cycles after it. ``rst_n`` asserts the engine's flip-flops    a new segment at the first free cycle), ``both_resets``
                    one-cycle ``job_start`` can be lost with the slot left owned.  asynchronously. No job in those cycles, and ``job_start``    and the four-state simulation after reset
                                                                                   held until ``job_busy``.
R2        high      ``ahb_hresetn`` through a synchronizer leaves the slave in     The AHB slave takes ``ahb_hresetn`` directly, timed with      ``ahb_reset`` and ``both_resets`` (access in the first
                    reset for two cycles after release, so a write in the first    recovery and removal checks.                                  cycle after release), recovery and removal slack in
                    cycle is lost with OKAY.                                                                                                     sign-off
R3        medium    A reset of one side clears held data that the other side is    The held address, data, direction and read data registers     ``both_resets`` (each reset in each cycle of a read and
                    still sampling: torn read data with OKAY, or a write that no   have no reset and load only under the handshake. The          a write crossing)
                    master issued.                                                 interface states the outcome of each access in flight.
R4        medium    A stop at pass 3 is undefined, because burst B has been        Earliest stop after pass 4, with D_X(p) = D_X(p-2) and        ``passes`` (cases early4, limit6 and r4_late), model
                    decided only once.                                             D_Y(p-1) = D_Y(p-3).                                          and RTL agree on the passes run
R5        medium    Samples misplaced by 8 (2.5 ms of arrival time), and the       Segment word j+4 is slot word j with samples 2j and 2j+1;     ``frames`` (case toa_ramp, exact time of arrival) and
                    half-word select on the wrong address bit.                     the half is chosen by bit 0 of the sample index.              the replay latency unit bench (every sample index)
R6        medium    A queued segment's tag, frequencies and start time have        The slot table keeps each slot's four header words until      ``full_queue`` (distinct tags and times, each record
                    nowhere to wait.                                               its record is sent.                                           matched to its segment)
R7        medium    ``smp_ready`` falls when the last free slot starts filling,    Word 0 is accepted only with a free slot, and ``smp_ready``   ``full_queue`` (where ``smp_ready`` falls and rises)
                    so a segment stalls at word 1 and the queue is one short.      stays high to the last word once a slot is taken.
R8        medium    The plan's core reads about 49% in the flow, and the row of    Starting utilization is taken over the whole design, with     ``scripts/utilization.py`` at the first floorplan and
                    four macros fits only above 0.39 mm2 of cells.                 the flow's figure beside it, and fallbacks for narrow cores.  ``scripts/check_floorplan.py`` in CI
C1        medium    A CONFIG write during a job changes the pass limit or a gain   Each engine copies CONFIG when it accepts a job and uses      ``registers`` (CONFIG written while a job runs, record
                    in mid-pass. A limit written below the current pass can hang   only the copy. Legal pass limits are 1 to 6, and 0 or 7       checked against the CONFIG it started with, and 0 and
                    the sequencer, and a changed gain gives decisions that the     store 6.                                                      7 read back as 6)
                    model cannot reproduce.
C2        medium    A core reset during a record cuts it short. The processor      After every release of the core reset the block sends an      ``core_reset`` (reset in mid-record, abort word checked
                    frames by ``res_last`` and joins the cut words to the next     abort word 0x5EB00001 with ``res_last``. Every record ends    before the next record)
                    record.                                                        in its trailer 0x5EB00012, so none ends in the abort word.
C3        medium    SRAM input hold is signed off on a typical-only model, and     Every SRAM input pin gets an extra hold margin, derived       The separator's constraints (hold uncertainty on the
                    write registers at the macro edges leave paths of little more  from the slow-to-typical delay ratio, at both corners.        SRAM clock pins), timed at both corners in sign-off
                    than a clock-to-output. Slow silicon needs the inputs held
                    longer.
C4        medium    A write promised to survive an AHB reset is lost when the      The interface states that a write not yet answered when the   ``both_resets`` (AHB reset in each cycle of a write
                    reset falls before the core sees the request, depending on     AHB reset asserts takes effect completely or not at all,      crossing, outcome read back)
                    clock phase.                                                   and that software must read back or write again.
========  ========  =============================================================  ============================================================  =====================================================

The review also worked through these points and found them sound: the replay latency of exactly 4 cycles, the half-cycle read stage with about 3.4 to 4.1 ns of setup slack at the slow corner on the typical-only SRAM model derated by 10%, the 9-cycle carrier loop, six passes within 13,200 cycles, the 200 ns minimum reset, the 12.5 ns bound on the crossings, the BCH field spans, the 13 scan chains, and the pin count on the south edge.
