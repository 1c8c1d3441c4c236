.. ===========================================================================
.. record.rst : full image, first place-and-route attempts
.. ===========================================================================

==================================
Full Image, Place and Route Trials
==================================

1. Run
======

The full image (``mdp_top`` with ``PASS_THROUGH=0``) was synthesized with
yosys 0.69 (``read_slang``, ``synth_ecp5 -nowidelut``) and given to
nextpnr-ecp5 0.11.1 with the real constraints on seed 1. These trials allow
failing timing (``--timing-allow-fail``), because their aim was one placed
and routed image at full size. None of them reached routing, so no timing
figure exists for the full image.

2. Size
=======

The synthesized image needs the cells below. Three validators account for
about 34,500 of the 63,397 logic cells and 44,000 of the flip-flops.

=========================  =========  =========  ==========
Cell                       First      Second     Third
=========================  =========  =========  ==========
LUT4                       53,575     53,648     53,846
CCU2C                      3,269      3,274      3,276
TRELLIS_COMB (placer)      63,104     63,397     63,397
                           (75 %)     (75 %)     (75 %)
TRELLIS_FF                 63,863     60,839     60,839
                           (76 %)     (72 %)     (72 %)
DP16KD                     121        121        121
=========================  =========  =========  ==========

The second netlist drops the validators' cycle-6 copy of the checked row
(1,040 flip-flops each). The third also drops the clear from the 2,048
staging data flops of each validator, leaving them with a clock enable
alone.

3. Result
=========

Every attempt on the first three netlists failed in placement, and the two
on the fourth (section 5) had not finished, as below.

=======  ===========================  ========================================================
Netlist  Placer and options           Result
=======  ===========================  ========================================================
first    static                       still in strict legalisation of 96,066 cells after
                                      more than 2 hours, not finished
first    heap                         no legal placement for a validator staging flip-flop
                                      after 10,001 attempts
first    heap, placement timeout      the same cell, the same error
second   heap                         no legal placement for a validator staging flip-flop
second   heap, no control-set         the same cell, the same error
         awareness
second   heap, density beta 0.7       the same cell, the same error
second   static                       still in strict legalisation after about 1 hour
third    heap                         no legal placement for ``link2.deskew.position[11]``
fourth   heap                         still in the main analytical placer after 30 minutes,
                                      with an attempt limit of 154 million per cell, not
                                      finished
fourth   static                       still in strict legalisation of 86,473 cells after
                                      30 minutes, not finished
=======  ===========================  ========================================================

The heap placer's error is shown below.

.. code-block:: text

   ERROR: Unable to find legal placement for cell
   'link2.deskew.position_TRELLIS_FF_Q_11' of type 'TRELLIS_FF' after 10001
   attempts, check constraints and utilisation.

4. Cause
========

The failing cell moved from the validator staging to a link receiver once
the staging flops lost their clear, so no single cell is illegal. The device
is too full for the legaliser: 75 % of the logic cells and 72 % to 76 % of
the flip-flops, with many distinct clock-enable and reset sets, which a slice
(two flip-flops sharing clock, reset and enable) cannot mix. The estimate of
the requirements was 44,400 LUTs for the whole image, and the image uses
about 60,000 LUT positions. The validators are the largest share: one uses
about 11,600 LUT positions and 13,700 flip-flops against 5,500 LUTs
estimated, mostly for the 1,040-bit pipeline registers (RAM output, check,
shift, write data, beside the RAMs), the 2,048-bit snapshot capture and
the 2,048-bit host staging.

5. Next Steps
=============

The first step below was made after these trials. A fourth netlist with it
needs 52,124 LUT4 and 56,616 flip-flops (68 %). The others reduce the
validators further without changing their function.

* Share one snapshot capture register between the three validators in the
  snapshot publisher, which takes one channel at a time (4,223 flip-flops
  and 1,722 LUT4 fewer in the synthesized image). Made.
* Keep the host staging in one place for the three channels, or stream it
  from distributed RAM into the write-data register during a host write
  (4,160 flip-flops).
* Move the RAM output register of the 29 row columns into the block RAMs'
  own output register (REGMODE OUTREG) by instantiating them, because the
  RAM inference leaves it in the fabric (3,120 flip-flops).

6. Not Checked
==============

No timing, crossing or hold figure exists for the full image, and the
release sign-off of the full image on four seeds has not been attempted.
