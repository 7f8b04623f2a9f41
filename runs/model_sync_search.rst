Frame sync search on all bit phases
===================================

The reference model was first run as the algorithm stood, with a bit-timing loop that starts every pass at n mod 8 = 7 and a sync search on that one phase. On 20 random collisions it decoded few frames.

.. code-block:: text

   $ python3 model/gen_cases.py --evaluate 20 --seed 7
   frames equal to the truth: 6 of 40
   syncs found in the last pass: 11 of 40
   collisions converged: 1 of 20

The misses followed the bursts' symbol phase. 10 of the 14 bursts with a first carrier sample within one sample of a multiple of 8 were found, against 1 of the other 26. Over the preamble, the timing error ``|D[n]| - |D[n-2]|`` is zero at an offset of two samples and pushes an offset of three towards the half-bit point, so the loop pulls in only from about one sample. A burst missed in pass 1 keeps tau = 0 and is missed again in every later pass. No CONFIG value moved this, because the gains do not change where the error is zero.

The tracker now searches the sync on all eight phases at once, with a 24-bit decision register and a level for each phase, and takes the sample of the run of hits with the largest level. The bit-timing loop starts at the sync. The stop rule compares only the frame's own bits, since the decisions after bit 112 of a short frame fall on noise and kept five collisions from converging.

===============================  =========  =========  ==================
Figure (20 collisions, seed 7)   Before     After      After, 100 (seed 11)
===============================  =========  =========  ==================
frames equal to the truth        6 of 40    39 of 40   189 of 200
syncs found in the last pass     11 of 40   40 of 40   199 of 200
collisions converged             1 of 20    17 of 20   85 of 100
===============================  =========  =========  ==================

The remaining misses are false syncs on the other burst's preamble where the two frequencies lie close together. They were not pursued.
