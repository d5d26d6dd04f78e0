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
and rows S1 to S6 from a second review of the fixed specification. Rows P1 to
P9 (partition) and T1 to T8 (top level and boundary) come from the review of
release 2.0's area plan (the specification, section 2.1), made in the same
way on the requirements and the plan alone before its RTL was merged. Rows
U1 to U4 come from the review of release 2.1's plan for the top's own cells
(the specification, section 2.2), made on the requirements, the analysis of
release 2.0's layout and the plan, with the trial layout of the plan to
read from. Rows X1 to X6 come from the review of release 2.2's crosstalk
estimate (the specification, section 10), made by working a hop between
two switching hops, scan_en into the far partitions and a top net over a
partition through the estimate by hand and by circuit simulation of the
extracted wires, on trial R21J. Rows Y1 to Y3 come from working release
2.2 against the standard's preamble definition (3GPP TS 38.211, section
6.3.3.1), against the front end's slowest stated rate with eight detections,
and against the order in which the sign-off reads parasitics and
constraints. Row Y4 comes from tracing release 2.3's partition pin misses
through its stage databases.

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
       sections 3 and 5.7). Release 2.3 counts the zones from the standard's
       cyclic shifts (row Y1).
     - test_zone_mapping_width_13, bench runs configs, edge and roots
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
   * - P1
     - The covariance engine read each bin vector once and took its
       operands from the profile memories' read data for 36 cycles, as if a
       memory kept its read data while not enabled. The kit's own model of
       fakeram7_256x32 makes the read data unknown after every cycle
       without a read, so from the second step of each vector every
       covariance entry and every eigenvalue would be unknown.
     - serious
     - The eight memories read the vector's bin in every cycle of its 36
       steps. The project's memory model now makes the read data unknown
       after a cycle without a read, as the kit's does (interface
       specification, section 8).
     - every partition and top bench run: with the corrected model and the
       earlier engine all twelve partition runs fail (run R15)
   * - P2
     - The plan gave the loader's logarithm sums modulo 69. For root 1 and
       bin 5 that gives phase 10 instead of 15, about half of all bins are
       wrong, and the sine's sign is lost at the fold.
     - moderate
     - The sums are modulo 138, a logarithm of 69 or more stands for the
       negated residue, and the phase table is folded at 69 with the sine
       negated above it (the specification, section 2.1).
     - bench run roots, every partition run (the RTL computes the sums
       modulo 138)
   * - P3
     - The interface specification said that power_data and eigen_data hold
       between beats because their engines' clocks stop when idle. In
       release 2.0 both engines run long before their beats and read the
       covariance memories, so the outputs could change.
     - moderate
     - Both output registers load only on a beat (interface specification,
       section 7.4).
     - every partition bench run, which checks both outputs between beats
   * - P4
     - The plan counted at most 23 gates a new stage, which predicts
       positive slack, yet quoted -67 ps at synthesis. The count left out
       the inverter behind each register's inverting output, and section 4
       gave the power method's products as 32 x 16 against 32 x 17.
     - moderate
     - The counts are stated without that inverter and the product width
       is corrected (the specification, section 4). Timing is judged on the
       placed and routed partition.
     - partition layout of run R15 (setup met at SS)
   * - P5
     - The power stream's start at step 774 of the sum pass rested on the
       register file's read-after-write behaviour, which was not stated, so
       a later pipeline stage could make beat 255 read a stale word.
     - moderate
     - The start is derived from the write of bin 255 at step 1,023 (the
       specification, section 2.1), and the register file's rule is stated
       (interface specification, section 8).
     - partition runs basic and full, which fail with the stream started
       one step earlier; runs limit_power and limit_stream
   * - P6
     - The slowest average ingress rate at which an occasion meets 48,000
       cycles falls from one word every 3.26 cycles in release 1.1 to one
       every 2.32 cycles, and the documents did not state the front end's
       rate. At one word every 3 cycles release 2.0 takes 54,078 cycles.
     - moderate
     - The specification (section 3) and the integration notes state the
       rate as a condition on the front end. The plan's load at one word a
       cycle stays the basis of the schedule. Release 2.3 restates the rate
       as 2.35 cycles a word (row Y2).
     - top bench run workload (36,282 cycles at one word a cycle, run R15;
       from release 2.3 at 2.35 cycles a word, row Y2)
   * - P7
     - The plan named no clock gate for the shared multiplier. On either
       engine's gate alone, the other engine's products or the last products
       in flight would be lost.
     - moderate
     - The multiplier's registers have their own gate, enabled whenever the
       loader's or the inverse FFT's is (the specification, section 2.1).
     - every partition bench run
   * - P8
     - After the sum pass every covariance word holds a power sum, so a slot
       that accumulated onto its first bin would add the sums into its
       entries.
     - minor
     - The first vector of each slot writes its words without reading them
       (the specification, section 2.1).
     - partition runs overlap and limit_covariance
   * - P9
     - The waits for the previous occasion's eigen phase had no stated value
       after a reset. If the phase counted as running, the first occasion
       after a reset would wait for ever.
     - minor
     - After a reset the eigen phase counts as ended (the specification,
       section 2.1).
     - partition runs reset and limit_eigen
   * - T1
     - The plan kept release 1.1's frozen outline of 135.6 um and die of
       311.2 x 581.0 um. With about 22,000 cells the partition would fill
       only 38% of its core against the 54% asked for, and the
       pass-through stages would stand about 286 um apart.
     - serious
     - The outline is derived again from the frozen netlist at 54% and the
       die from it (the specification, sections 5.1 and 5.3).
     - partition floorplan check in CI, die area goals of both
       configurations
   * - T2
     - The outline's derivation used 0.22 um2 a cell while its own table
       gave 0.152 um2, which would make the partition 12 um wider.
     - moderate
     - The outline is computed from the netlist's own cell areas with scan
       flops counted at their scan size (the specification, section 5.1).
     - partition floorplan of run R15
   * - T3
     - The picker replays only bins 0 to 9 after bin 255. A reader of the
       plan could not tell how bins 3 to 6 meet their left neighbours 251
       to 255, or whether two peaks could reach the one-comparator ring in
       adjacent cycles (S[253] = 200 with S[4] = 100; S[248] = 100 with
       S[0] = 90; S[250] = S[2] = 100).
     - moderate
     - No fault in the design. Bins 0 to 6 are decided in the replay,
       against bins 249 to 255, with the flags that they earned against
       bins 10 to 13 in the stream, so every bin is decided seven arrivals
       after its own and decisions stay at least eight cycles apart. The
       plan states this (the specification, section 2.1).
     - check-picker (the cases named, ties across the wrap and random
       streams weighted toward the wrap, against the model)
   * - T4
     - With the record kept at the detector, the plan did not say where a
       configuration word or a dropped count that belongs to the next
       occasion is held while the current one runs.
     - moderate
     - The router keeps the pending configuration and the running dropped
       count, and the detector takes an occasion's record at its end word
       (the specification, section 2.1).
     - bench runs configs, early_words and malformed
   * - T5
     - The reset is registered before its fan-out, so ingress_ready would
       fall one cycle after the first edge that samples the reset.
     - moderate
     - None needed. The ingress_ready register takes the reset pin itself,
       as in release 1.0 (the specification, section 7).
     - bench runs reset_mid and reset_min
   * - T6
     - The partition's port budgets were given without figures in the
       plan.
     - minor
     - The budgets are listed in the integration notes, section 9, and
       checked in all eight contexts.
     - check-budgets on the release layouts
   * - T7
     - The spine's wire count and the scan chain lengths were release 1.1's
       (300 return wires where the shared return path needs about 160, and
       chains of about 1,570 flops where release 2.0 has about 850).
     - minor
     - Both are given again for release 2.0 (the specification, section
       5.4, and the integration notes, section 7).
     - scan shift check of the release run
   * - T8
     - Admission counts a reservation until the trailer, which section 4.5
       called an open occasion although section 4.1 ends an occasion at
       its end word.
     - minor
     - The reservation lasts from an occasion's admission until its trailer
       is written (interface specification, section 4.5).
     - bench run short with +report_hold
   * - U1
     - The plan expected SDFHx4 hop registers on M5 to M7 to drive their
       210 um hops alone and save about 1,000 repeaters. The trial buffered
       1,020 of the 1,056 hops all the same, as too near the slew limit,
       and shrank 474 of the hop registers behind the repeaters. An RC
       ladder gives 256 ps at the far end on M5 and 181 ps on M7 at SS,
       against 320 ps.
     - moderate
     - The hops and their registers are held through the repairs on
       placement estimates, and each hop takes one repeater at its
       midpoint on global routes. Unbuffered hops of about 200 um failed
       the sign-off's slew limit at SS in the next trials (326 to 429 ps)
       where the estimate had read under 230 ps, so the repeater stays on
       every hop. The hops take 1,059 repeaters, against 1,560 at
       placement in release 2.0, a saving of about 500.
     - report-top-cells and the sign-off's electrical check of run R19
   * - U2
     - The early leaf was sized at SS, but hold on pass_in binds at FF,
       where the north stage leads the domain's mean by 14.6 ps against
       about 20 ps of derates on two latencies and 10 ps of uncertainty.
       Without hold cells pass_in[100] misses by 3.3 ps, and 436 of the
       528 paths go negative.
     - moderate
     - None in the clock. A larger lead would put the north stage about
       75 ps before the mean at SS, against the sign-off's 44.4 ps window
       for port registers. The expected saving is restated; about 1,040
       hold cells stay on the pass-through.
     - slack check at FF and report-top-cells of run R19
   * - U3
     - The plan kept every port buffer for the sign-off's rule of a buffer
       at each switching port. Each pass_in pin now meets the north
       stage's input inverter, which serves as the port's buffer, so 528
       buffers could go.
     - minor
     - pass_in's port buffers are taken out after they are inserted.
       Every other port meets a register or logic, or is driven from a
       register, so the rule's reason holds for them.
     - the sign-off's electrical check of run R19 (13 of 13 items pass)
   * - U4
     - The clock tree aims the early leaf 30 ps before its row's target,
       and builds about 46 ps. The north stage ends 39.9 ps from the mean
       at SS, 4.5 ps inside the sign-off's 44.4 ps window, and nothing in
       the flow reports it.
     - minor
     - The clock tree report gives the early sinks' lead on the spine
       flops' mean (33.0 ps by the estimate of run R19). The window is
       judged by the sign-off's clocks check, which read 41.0 ps in run
       R19.
     - the sign-off's clocks check (port skew at SS, TT and FF) of run R19
   * - X1
     - The SPEF reader charged each coupling to the second node of its
       line. Where the other net is written first, the victim became its
       own aggressor. On trial R21J that was 50% of all coupling: net
       _00079_ read 22.0 fF to itself, where its neighbours are _00074_
       (10.7 fF), _00073_ (6.5 fF) and _00071_ (4.2 fF).
     - major
     - A coupling is charged to whichever node lies on another net, and a
       coupling that joins a net to itself stops the check. The nets over
       the noise margin on R21L went from 192 to 451 at SS.
     - check-crosstalk of runs R21L, R22, R23, R24 and R25
   * - X2
     - The holding resistance leaves out the wire between the driver and a
       far coupling. Both hop couplings of hop_wire_105214 (11.45 and 11.26
       fF) sit behind 1,384 ohm of wire, against 1,192 ohm of holding.
       Held low at SS the estimate reads 184 mV, under the 195 mV margin,
       and a circuit simulation of the extracted wires reads 216 mV.
     - moderate
     - None in release 2.2. The estimate already fails on the hops, which
       this would add to. Listed open with the estimate.
     - open (signoff/pending, crosstalk_glitch)
   * - X3
     - Counting coupling twice does not bound two neighbours switching
       against a net at SS. On hop_wire_105214 a circuit simulation reads
       140.7 ps for a rising victim against 112.4 ps at twice the
       coupling, an equivalent factor of 2.74 (2.59 falling).
     - major
     - None in release 2.2. The setup bound is stated at a factor of 2,
       which release 2.2 meets by 13.6 ps (run R25). At 2.74 on every
       coupling the top misses by 48.6 ps on 60 endpoints (section 10.4,
       a probe of release 2.2's layout). A factor from a circuit calibration of
       the worst hop and ingress nets is the next step.
     - open (signoff/pending, crosstalk_bound_factors)
   * - X4
     - Counting no coupling does not bound a speed-up at FF. With both
       neighbours switching with it, hop_wire_105214 reads 27.9 ps against
       35.1 ps at no coupling, an equivalent factor of -0.18 (-0.28
       falling). The missing 7 to 9 ps exceed the worst flat hold slack of
       the bound, on a hop path (u_pass_through.centre_stage[114] SI).
     - major
     - None in release 2.2, whose hold bound at no coupling passes by 3.2
       ps (run R25), short of the 7 to 9 ps. Section 10.4 lists it.
     - open (specification, section 10.4)
   * - X5
     - The class of wires over partitions tested only each segment's
       midpoint. hop_wire_6505854 runs 10.33 um over a partition and was
       counted as 1.66 um. Its coupling to the partition's M5 wires is in
       neither SPEF.
     - minor
     - None in release 2.2. Section 10 lists the partition's inner wires
       under top routes as not estimated. In run R25, 9 top nets run over a
       partition by the class's test, none over the margin.
     - open (specification, section 10.4)
   * - X6
     - scan_en is held at 0 in func, so only the glitch estimate covers it,
       with a margin from input A of INVx1, NAND2x1 and NOR2x1, not the SE
       pin of the scan flops. Its receivers inside the partitions get no
       estimate. The worst scan_en net toward u_partition_3 and
       u_partition_7, net2914 (BUFx2, 11.14 of 13.26 fF coupled, mostly to
       hops), reads 191 mV against 231 mV at FF, so it does not fail.
     - minor
     - None in release 2.2. Listed with section 10.4. The net names
       changed in release 2.2's layout, and the net was not traced again.
     - check-crosstalk of run R22
   * - Y1
     - The zones were counted upward from bin 0 (zone z from the bin nearest
       256 z N / 139) and the zone was reported as the preamble index. The
       standard's preamble v is the root advanced by v N_CS samples, so it
       peaks at lag (d - v N) mod 139. Root 101, zone width 13, preamble 1
       at one sample peaks at bin 234 and was reported as preamble 9,
       advance 19, where the standard gives preamble 1, advance 2. Model,
       vectors and RTL agreed with each other, so every test passed.
     - serious
     - Preamble v of 1 or more starts at the bin nearest
       256 (139 - v N) / 139, and a detection takes the highest start at or
       below its bin. A bin below every start is preamble 0 with advance b
       (interface specification, section 5.7). Model, vectors and RTL
       changed together in release 2.3.
     - bench run roots (preambles of shift 1 to 15 on zone widths 7, 13,
       15, 20 and 70, with the expected figures typed in from the standard;
       fails on release 2.2's RTL), test_roots_case_matches_standard
   * - Y2
     - The detector swept the bins from 0 up to each detection's bin after
       the eigenvalues, one bin a cycle, which the schedule did not count.
       At the stated 2.32 cycles a word, with eight detections near bin
       255, an occasion took 49,536 cycles against 48,000. The stated rate
       itself came from 20,616 / 8,898 = 2.3169 rounded up, so the
       documents' own sum gave 48,027.
     - serious
     - The eight slots' preambles are found during the eigen phase, and
       the slot pass takes one cycle a slot. The slowest rate is restated
       from a measurement with eight detections as 2.35 cycles a word,
       rounded down (specification, section 3).
     - bench run workload at +word_cycles=2.35 (47,971 cycles between
       opening words; 48,060 at 2.36; fails on release 2.2's RTL)
   * - Y3
     - The flat and crosstalk checks read the constraints before the
       parasitics, so the register that every port delay counts from was
       chosen on clock wires without parasitics, and the flat sessions
       counted the partitions' flops in the mean, which the top's sign-off
       leaves out. Run R21 had measured a 23 ps shift from the same order in
       the final stage, more than the checks' margins. The flat check also
       only printed its count of drivers without parasitics.
     - moderate
     - Both checks read the parasitics first and time the ports from the
       register that the top's sign-off names in its constraints as read,
       or on a stage layout from the one that a session of the top alone
       picks, and fail where a run counts from another. The flat check
       fails on a loaded net without parasitics.
     - check-flat and check-crosstalk, each seen to fail on a bad input
       (run R26); figures on release 2.3's layout in run R28
   * - Y4
     - Release 2.3's layout missed the partition's assumed transition at
       two inputs (8.7 ps at FF against 6.9 ps) and its 5 fF load at three
       eigen_valid outputs (up to 7.0 fF). Timing repair after the clock
       tree moves cells along late paths, held ones too, and had taken pin
       buffers and drivers up to 50 um from their pins; the eigen_valid
       nets spanned under 15 um but fanned out to ten gates. Every sign-off
       run passed, since the sign-off times the partition by its views.
     - moderate
     - Pin buffers, drivers and load buffers are fixed in place once
       legalised, and an output also takes a load buffer for more than
       four loads (specification, section 2.5).
     - check-budgets (failed on release 2.3's layout in run R28, passes on
       release 2.4's in run R29)
