.. ===========================================================================
.. design_review.rst: review findings, fixes and covering tests
.. ===========================================================================

=============================
dunefield-prach design review
=============================

The specification was reviewed before design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the partition boundary and the corners, the clock and power plans, and the
design's own hazards. Only faults shown by a failing case were kept. Each
was then fixed in the specification or the interface specification, or its
reason for no fix was written down. Rows R1 to R13 come from the first review
and rows S1 to S6 from a second review of the fixed specification.

Each row names the bench run (``+test=NAME`` of the top testbench), the model
test in ``tests/test_model.py`` or the flow result that covers it. A run
marked planned has not been made yet. The findings are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Case
     - Finding and failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The root reference applied the time-domain root sequence to spectra.
       For root 22 and a preamble delayed by 17 samples the profile's peak
       was 2 to 4 times its mean instead of about 127, on every root, so
       nothing was detected.
     - serious
     - The reference at bin k is the conjugate of the root's 139-point DFT,
       read from the table at ``(v k) mod 139`` with v the inverse of u
       (interface specification, section 5.1).
     - test_reference_is_conjugate_root_spectrum, bench run roots
   * - R2
     - Taking the eight largest bins put several candidates on one peak.
       With two preambles at delays of 40.3 and 100.6 samples, the second
       6 dB weaker, the first was reported five times and the second three
       times, and a fourth preamble would have been missed.
     - serious
     - The candidates are the eight largest peaks, a peak being the largest
       bin within seven on either side, with empty slots flagged
       (interface specification, section 5.4).
     - test_unequal_preambles_one_detection_each, bench run multi
   * - R3
     - One set of configuration registers served two occasions in flight.
       Occasion N was thresholded and decoded with the factor, zone width
       and tag of N+1, because N's eigenvalues arrive while N+1 loads.
     - serious
     - At its end word each occasion's tag, factor, zone width and dropped
       count enter a two-entry record queue, from which the detector reads
       them.
     - test_dropped_count, bench runs configs and malformed (both with
       +stall=1)
   * - R4
     - The report queue could overflow. With report_ready low and seven
       words queued, a short occasion was admitted while the one before was
       still in its eigen phase, and 18 words met 16 entries.
     - serious
     - Each open occasion reserves nine entries, and an occasion opens only
       while the free entries less the reserved ones are at least nine
       (interface specification, section 4.5).
     - bench run short (+report_hold=1)
   * - R5
     - profile_free reaches the router several cycles late after an end
       word. Samples of the next occasion, or a second end word, were
       accepted in that window and written into memories in use by the
       inverse FFT.
     - serious
     - Ingress closes in the cycle after an end word is accepted and reopens
       only on a new free event from all eight partitions.
     - bench run early_words
   * - R6
     - Zero data divided by zero. A silent partition gave a 0/0 Rayleigh
       quotient, which a restoring divider returns as all ones (eight false
       detections). An empty occasion gave a zero noise estimate, and zone
       width 0 a division by zero.
     - serious
     - The eigenvalue is 0 when the denominator is 0, a detection must lie
       strictly above a threshold whose noise term is at least one LSB, and
       zone width 0 is one zone (interface specification, sections 5.6 and
       5.7).
     - test_silent_partition_gives_zero, bench run edge
   * - R7
     - An engine whose clock gate was shut at the first reset edge never saw
       the synchronous reset. It kept random or unknown state, and its valid
       bits could be unknown after reset.
     - serious
     - Every clock gate is enabled while its engine's local reset is
       asserted, and the minimum reset length includes the cycle that this
       takes (specification, section 7).
     - bench run reset_min, on the RTL and on the netlists from random
       starts
   * - R8
     - A reset of the block alone in mid-traffic. The registered
       ingress_ready stayed high for a cycle after the reset was sampled,
       and after reset the tail of the interrupted occasion was taken as a
       whole occasion under the reset configuration.
     - moderate
     - ingress_ready takes the reset pin itself. After reset the router
       discards every word up to and including the first end word, and
       occasions report only an unconfigured trailer until a configuration
       takes effect (interface specification, sections 4.4 and 4.6).
     - test_discard_after_reset, test_unconfigured_occasions, bench runs
       reset_mid and unconfigured
   * - R9
     - The engine band between the macro rows was overfull. Its 12,500
       cells needed 2,029 um2 in a band of 1,978 um2, while the port side
       sat at 30% density.
     - serious
     - Only the inverse FFT engine and the memory-side registers stay in the
       band, the power streamer and covariance engine move to its west
       mouth, and every region is sized to at most 65% density
       (specification, section 5.2).
     - run R02: the first partition placement, whose picture shows the
       band holding the inverse FFT region alone (5,119 cells at 65%)
   * - R10
     - The top's IR share of 1.4% fails at a 50 um bump pitch with
       alternating rails. The SRAMs alone put 2.9 W/mm2 over the stacked
       macro rows, and drops measured on the kit at that pitch scale to 1.7
       to 2.4% there.
     - serious
     - The specification estimates the power and derives from it the bump
       pitch per rail, the feed points on the straps and the M8 and M9
       strap widths (specification, section 9). The integration notes state
       them as an assumption on the SoC.
     - runs R03 and R06 (partition drop 0.28%, passed), R04 and R07 (top
       drop up to 2.76% against 1.4%, failed in the spine's end rows and
       edges) and R08 (top drop 1.07% VDD and 1.00% VSS, passed, with M5
       straps at 5 um per rail and an M6 strap in each end row)
   * - R11
     - The skew budget left out the OCV spread (35 ps at 5% over the 355
       ps of clock path not common to both ends) and the corner tracking of delay cells against wire
       (about 17 ps at FF), and its sum exceeded 100 ps.
     - moderate
     - Skew and insertion delay are judged at each corner on propagated
       arrivals without derates, which the slack already carries. The spine
       clusters are fed from the H-tree, and the budget carries a
       corner-tracking term (specification, section 6.2).
     - the clock arrival table at SS and FF for the eight instances and the
       spine, on the sign-off layouts of runs R03 and R04 (run R05) and of
       run R08 (451 ps of insertion and 36 ps of skew at SS, 296 ps and 42
       ps at FF; make checks)
   * - R12
     - The locked cell counts of 48,000 and 28,000 allow up to three times
       the estimates under sign-off's size check. Choosing BUTTERFLY_UNITS
       by the cell count nearest 24,000 could add a second unit that
       throughput does not need.
     - moderate
     - None. The locked count bounds synthesis and is not a size target,
       the planned 24,000 and 14,000 cells are tracked, and the 54% outline
       bounds the area. A second unit is within the accepted range and
       shortens every occasion, so it serves the function.
     - run R01: 41,053 cells with one butterfly unit and 44,803 with two,
       so one unit is kept
   * - R13
     - The functional port budgets applied only in func, so in shift the
       catch-all entry gave pass_in and pass_out 400 ps against 490 and 445
       ps.
     - minor
     - The ingress, report and pass-through budgets apply in both modes
       (specification, section 8).
     - the early sdc check in both modes, at both levels in CI
   * - S1
     - The power method from a fixed start vector returns zero when a strong
       preamble gives a rank-one covariance orthogonal to that vector, so
       the preamble is missed.
     - serious
     - The start vector is nonzero only at the index of the largest
       diagonal entry (interface specification, section 5.6). This takes one run a slot,
       where starting from each of the eight unit vectors would take eight.
     - test_eigenvalue_rank_one_alternating_phase,
       test_eigenvalue_with_silent_antenna, top bench run edge and partition
       bench run full (full scale, antenna phases alternating 0 and 180
       degrees)
   * - S2
     - The zone width had no unit, and zones did not start on whole bins, so
       the preamble index and timing advance of a detection were not
       defined.
     - serious
     - The zone width is counted in root-sequence samples, and each zone
       starts at the bin nearest its exact start (interface specification,
       sections 3 and 5.7).
     - test_zone_mapping_width_13, bench runs configs and edge
   * - S3
     - The noise estimate included the preambles' own bins. A strong
       preamble raised the threshold and hid a weaker one in the same
       occasion.
     - moderate
     - The bins within three of each candidate are left out of the noise
       estimate (interface specification, section 5.4).
     - test_weak_preamble_beside_strong, test_candidates_ties_wrap_and_noise,
       bench run multi
   * - S4
     - A 32-bit eigenvalue overflows on strong signals, so a full-scale
       preamble wraps to a small value and is missed.
     - serious
     - Eigenvalues are 36 bits and their sum over the partitions 39 bits
       (interface specification, sections 5.5 and 5.6).
     - test_full_scale_does_not_wrap, bench run edge
   * - S5
     - The top's IR check had no current for the partitions, so it would
       pass on the spine's own current.
     - serious
     - None in the configuration. Sign-off's default power for a hardened
       block is that of the block's own run, so the top's run includes the
       partitions' current, drawn at their M5 pins.
     - runs R04, R07 and R08: the top's ir check counts each partition
       with the power of its own run (62.7 mW in R04, 24.99 mW from R06 on,
       once the memory views carry the specified power alone)
   * - S6
     - It was not defined which occasion a configuration word applies to,
       and the partitions had no time to find the root's inverse before the
       first sample arrived.
     - moderate
     - A configuration applies to the next occasion to open, or to the one
       after an open occasion (interface specification, section 4.2). The
       router holds ingress for ROOT_SETUP_CYCLES (160) after starting the
       partitions (interface specification, section 4.1).
     - test_configuration_applies_to_next_opening, bench runs configs and
       early_words
