Interface
=========

The burst separator has three interfaces and a test port. Samples arrive on a 32-bit valid/ready stream from the channelizer, results leave on a 32-bit valid/ready stream to the payload processor, and software controls the block over a 32-bit AHB-Lite slave. Everything in this document can be seen at the ports, and it is what the testbench checks.

Ports of the separator
----------------------

A transfer on either stream takes place on a rising edge of ``core_clk`` with valid and ready both high. The source may lower ``smp_valid`` before its word is taken.

================  =====  ==========  =====================================================
Port              Dir    Clock       Use
================  =====  ==========  =====================================================
core_clk          in                 core clock, 80 MHz
core_rst_n        in     async       core reset, active low
smp_valid         in     core_clk    sample stream word valid
smp_ready         out    core_clk    sample stream ready
smp_data[31:0]    in     core_clk    segment word
smp_last          in     core_clk    last word of a segment
res_valid         out    core_clk    result stream word valid
res_ready         in     core_clk    result stream ready
res_data[31:0]    out    core_clk    result record word
res_last          out    core_clk    last word of a record
ahb_hclk          in                 AHB clock, 40 MHz, asynchronous to core_clk
ahb_hresetn       in     ahb_hclk    AHB reset, active low, released on an ahb_hclk edge
ahb_hsel          in     ahb_hclk    slave select
ahb_haddr[11:0]   in     ahb_hclk    byte address
ahb_htrans[1:0]   in     ahb_hclk    transfer type
ahb_hwrite        in     ahb_hclk    write
ahb_hsize[2:0]    in     ahb_hclk    transfer size
ahb_hwdata[31:0]  in     ahb_hclk    write data
ahb_hready        in     ahb_hclk    transfer done on the bus
ahb_hreadyout     out    ahb_hclk    slave ready
ahb_hresp         out    ahb_hclk    response, 1 for ERROR
ahb_hrdata[31:0]  out    ahb_hclk    read data
scan_en           in     static      scan shift enable
test_mode         in     static      test mode, holds the resets released
scan_in[12:0]     in     shift       scan chain inputs
scan_out[12:0]    out    shift       scan chain outputs
================  =====  ==========  =====================================================

In functional mode ``scan_en`` and ``test_mode`` are held low. The scan chains are described in the specification. Each ``scan_out`` bit follows the last flip-flop of its chain, so it has no meaning in functional mode, and the bits whose last flip-flop has no reset stay unknown until that flip-flop is first loaded.

Segments
--------

A segment is 1,028 words with ``smp_last`` high on the last word only.

======  ======================================================================
Word    Content
======  ======================================================================
0       tag, returned unchanged as word 0 of the result record
1       coarse frequency of burst A, bits 23:0, signed; bits 31:24 are ignored
2       coarse frequency of burst B, in the same format
3       start time, the time of sample 0 in sample periods
4-1027  samples: word j+4 holds sample 2j in bits 15:0 and sample 2j+1 in bits 31:16
======  ======================================================================

A frequency is in units of the sample rate over 2^24, so one unit is 3,200/2^24 Hz and the range is -1,600 Hz to +1,600 Hz. Each 16-bit sample holds I in its low byte and Q in its high byte, both as two's complement.

The block accepts word 0 of a segment only while a buffer slot is free. Once word 0 has been accepted, ``smp_ready`` stays high until the word with ``smp_last`` has been accepted. Between segments ``smp_ready`` is low while every slot is taken, and it is low while the core is in reset.

A segment of any other length is dropped and counted in ``DROPPED``, and its slot is freed:

* If ``smp_last`` comes with a word before word 1027, that word ends the segment.
* If word 1027 comes without ``smp_last``, the block goes on accepting words and discards them up to and including the next word with ``smp_last``. The segment is counted in ``DROPPED`` and its slot is freed at word 1027, and STATUS bit 6 stays set until the word with ``smp_last``.

A dropped segment produces no result record.

Result records
--------------

Each separated segment produces one record of 18 words, with ``res_last`` on word 17. The words for burst A are followed by the same words for burst B.

=======  =====================================================
Word     Content
=======  =====================================================
0        tag from segment word 0
1        burst A status
2        burst A time of arrival, in sample periods
3        burst A frequency, sign-extended from 24 bits
4        burst A level, bits 7:0
5-8      burst A frame bits 25 to 144
9        burst B status
10-16    burst B words, as words 2 to 8
17       trailer, always 0x5EB00012
=======  =====================================================

========  =========================================================================
Status    Meaning
========  =========================================================================
0         sync found: the burst's frame synchronization was found in its last pass
1         long frame: frame bit 25 (the format flag) is 1
2         BCH-1 error: the syndrome of frame bits 25 to 106 is not zero
3         BCH-2 error: long frame and the syndrome of bits 107 to 144 is not zero
6:4       passes run, 1 to 6 (the same in both status words)
7         converged: the stop rule ended the separation (the same in both words)
31:8      zero
========  =========================================================================

The time of arrival is the start time plus the index of the burst's first carrier sample, modulo 2^32. The frequency and level are the estimator's final values for the burst, in the units of the specification. Frame bit 25 is in bit 31 of the first frame word, and the bits follow in order of transmission, so the fourth frame word holds bits 121 to 144 in bits 31:8 and zero in bits 7:0. Bits 1 to 24 (preamble and frame synchronization) are not sent, because they are fixed. The frame bits of a short frame beyond bit 112 are the engine's decisions on whatever lay there, and you should ignore them. A burst whose sync was never found has frame bits of zero.

The syndromes are those of the codes in Cospas-Sarsat C/S T.001, Specification for Cospas-Sarsat 406 MHz Distress Beacons, Annex B (BCH error-correcting codes):

* BCH-1 (82,61): the codeword is bits 25 to 106, bit 25 the coefficient of x^81, and g(x) = x^21+x^18+x^17+x^15+x^14+x^12+x^11+x^8+x^7+x^6+x^5+x+1.
* BCH-2 (38,26): the codeword is bits 107 to 144, bit 107 the coefficient of x^37, and g(x) = x^12+x^10+x^8+x^5+x^4+x^3+1.

The block does not correct errors. It flags them, and the payload processor decides.

Abort word
~~~~~~~~~~

After every release of the core reset, the block sends one word of 0x5EB00001 with ``res_last`` before any record. A record that a core reset cut short never gets its last word, so you must discard every word received since the last ``res_last``, up to and including the abort word. No record ends in 0x5EB00001, because every record ends in its trailer.

Order and timing
~~~~~~~~~~~~~~~~

Records leave in the order in which the engines finish, except that when both engines have a record waiting, the formatter takes the engine that did not send the previous record, and engine 0 after a reset. A record is sent whole before the next one starts. ``res_valid``, once high, stays high with the word unchanged until ``res_ready`` is high.

For a segment that finds an engine free and the result stream ready, word 0 of its record is sent at most 13,200 cycles after the segment's last word was accepted, and each pass takes at most 2,200 cycles. The testbench reports both figures.

Buffer slots
------------

The block has four slots. A slot is free, filling, queued, owned by engine 0 or 1, or reporting.

* A segment takes the lowest-numbered free slot at its word 0.
* A complete segment is queued. Queued slots go to the engines in order of arrival, each to the lowest-numbered idle engine.
* The slot is freed when the last word of its record has been accepted, or at once if the segment is dropped.
* Capture and an engine never own the same slot, so a read and a write of one slot never meet.

With two segments being separated and one filling, one more can wait in the queue.

Registers
---------

The registers are 32 bits wide at byte addresses on the AHB slave. Only word transfers (``ahb_hsize`` of 2) at aligned addresses are supported. Any other size or alignment gets an ERROR response with no effect.

=======  ==========  ======  ==========  ==================================================
Offset   Name        Access  Reset       Content
=======  ==========  ======  ==========  ==================================================
0x000    ID          RO      0x5EB50001  block identifier
0x004    CONFIG      RW      0x040005B6  engine settings, below
0x008    STATUS      RO      0x00000000  activity, below
0x00C    SEGMENTS    RO      0           segments stored, modulo 2^32
0x010    DROPPED     RO      0           segments of the wrong length, modulo 2^32
0x014    RECORDS     RO      0           records sent, abort words excepted, modulo 2^32
0x018    SCRATCH     RW      0           no function
=======  ==========  ======  ==========  ==================================================

Writes to the read-only registers have no effect and get OKAY. Reads of other addresses return zero and writes to them have no effect, both with an OKAY response.

========  =================  =====  ===========================================================
CONFIG    Field              Reset  Use
========  =================  =====  ===========================================================
2:0       pass_limit         6      most passes for one segment; legal values 1 to 6
3         reserved           0      reads zero
7:4       kp_shift           11     proportional gain of the carrier loop, as a shift
11:8      ki_shift           5      integral gain of the carrier loop, as a shift
15:12     reserved           0      reads zero
31:16     timing_threshold   1024   threshold of the bit-timing loop
========  =================  =====  ===========================================================

A write of 0 or 7 to ``pass_limit`` stores 6. Each engine copies CONFIG when it accepts a job and uses only its copy until the job ends, so a write during a job takes effect from the next job that starts after the write has completed.

========  =============================================================
STATUS    Meaning
========  =============================================================
3:0       slot n is not free, for slots 0 to 3 only
5:4       engine n holds a job
6         a segment is being received
7         a record or abort word is waiting on the result stream
31:8      zero
========  =============================================================

Counters count in the core cycle in which the event happens. A read returns the value in the core cycle in which the read is performed, so an event in that same cycle is counted in the next read.

Bus timing
~~~~~~~~~~

Every access crosses into the core clock domain and back, so the slave inserts wait states (``ahb_hreadyout`` low) in every transfer. An ERROR response takes two cycles: ``ahb_hresp`` high with ``ahb_hreadyout`` low, then both high. IDLE and BUSY transfers get a zero-wait OKAY. The slave accepts an address phase in the first ``ahb_hclk`` cycle after ``ahb_hresetn`` rises. ``ahb_hclk`` may stop between transfers.

Resets
------

Both resets are active low.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Reset
     - Minimum
     - Effect alone
   * - core_rst_n
     - 200 ns
     - clears capture, the slot table, the engines, the formatter, the registers and the counters; queued segments are lost
   * - ahb_hresetn
     - 8 cycles of ahb_hclk
     - clears the AHB slave's control state only

While the core is in reset, ``smp_ready`` and ``res_valid`` are low, and the AHB slave answers every access with ERROR. An access that gets ERROR because the slave sees the core in reset has no effect. The core is seen to be in reset by the AHB slave until at most 6 ``ahb_hclk`` cycles after ``core_rst_n`` rises, and ``smp_ready`` rises at most 12 core cycles after ``core_rst_n`` rises.

The outcome of an access in flight depends on where the reset falls:

* Core reset during a register access: the access gets ERROR, unless it ends within 4 ``ahb_hclk`` cycles of the reset's assertion, when it may get OKAY because the core performed it before the reset (a read then returns the value from before the reset). A write may or may not have taken effect before the reset, and the reset clears the register anyway.
* AHB reset during a write: the write takes effect either completely or not at all, depending on whether the core side saw the request before the AHB side withdrew it. You must read the register back, or write it again, after an AHB reset.
* AHB reset during a read: the read has no effect on the core.
* AHB reset alone never disturbs the streams, the engines or the registers.

A record that was being sent when the core reset came is cut short. The abort word that follows the reset tells the payload processor to discard its words.

Test mode
---------

With ``test_mode`` high both resets are held released inside the block. With ``scan_en`` high every flip-flop shifts along its chain at 20 MHz.
