.. ===========================================================================
.. r29_release.rst: release 2.4 pin cells, trial and release run
.. ===========================================================================

=========================================
R29: release 2.4 pin cells and release
=========================================

Release 2.3's layout missed the partition's own pin assumptions at five pins
(``make check-budgets`` of run R28): two inputs at 7.5 and 8.7 ps of
transition at FF against 6.7 and 6.9 ps, and three eigen_valid outputs at
5.7 to 7.0 fF against 5 fF. Release 2.4 changes the top's placement script
alone (commit d3d9bd8). The RTL is release 2.3's, the partition rebuilt byte
for byte (final DEF MD5 8f292d21...), and run R29 built and judged both
levels from a clean clone of d3d9bd8.

1. Cause
========

The two input pins' cells were read from R28's stage databases
(``place.odb`` to ``final.odb``). The place stage had left the pin buffer of
u_partition_0/config_root[4] at (115.0, 437.9) um and its driver at
(114.0, 438.2) um, beside the pin at x 112.8 um. In ``cts.odb`` they stood at
(137.4, 430.9) and (145.7, 426.9) um, 29 and 43 um away, and stayed there to
the end, so the BUFx12f drove 32.9 um of wire to the pin. The driver of
u_partition_7/candidate_bin[0] had moved 52 um and its pin buffer 29 um,
whose wire to the pin was 29.3 um. Between the two databases 2,739 cells had
moved by over 1 um, up to 237 um, though the area near the pins was
nearly empty (65 um2 of cells in the 1,000 um2 of spine beside partition
0's input pins in the final layout).

A probe ran the clock tree stage's script on R28's ``place.odb`` with the
places of those cells printed after each step. They stayed put through the
trunk, its legalisation, the leaf trees and the latency trim, and moved in
the step ``repair_design`` and ``repair_timing -setup`` under the held
hops. That repair moves cells along late paths and after new logic, held
ones too, since holding stops resizing and buffering but not moves. A second
copy of the probe set the 1,145 pin cells FIRM first: they kept their places
through the stage, whose own figures read setup +37.3 ps and hold +5.4 ps
against +34.6 and +7.0 ps without.

R28's three eigen_valid outputs had no load buffer, because their nets
spanned under the 15 um at which layout adds one, and fanned out to ten
AO32x1 gates of the return path and a fan-out buffer.

2. Change
=========

Release 2.4's placement script (``flow/dunefield_prach/place.tcl``) makes
two changes:

- After the pin cells are legalised, each pin buffer, driver and output
  load buffer is set FIRM, so that no later legalisation or repair moves
  it.
- An output pin also takes its load buffer when its net has more than four
  loads at that point (``partition_output_fanout``), as well as when it
  spans over 15 um.

The fan-out rule added load buffers on eigen_valid of u_partition_2, 3 and 4
(1,148 pin cells against 1,145). In the new layout eigen_valid of
u_partition_1 and 5 drive one INVx2 each, since the repair built the return
path's logic differently. Their nets are not held, so a later repair could
still add loads to an unbuffered output; ``make check-budgets`` would show
it.

3. Trial
========

Trial R29A built the top at d3d9bd8 in a working checkout. Its final DEF
(MD5 856661b5...) is the one that run R29 rebuilt. The trial's figures are
listed in the following table. The own checks read the stage layouts, the
partition on its final database with estimated parasitics. R28's layout was
read the same way for the comparison.

======================================== ============== ==============
Figure                                   R28, stage     R29A, stage
======================================== ============== ==============
check-budgets                            FAIL (5 pins)  PASS
Worst input transition at FF             8.7 ps         4.5 ps
Worst output load at FF                  7.0 fF         2.9 fF
Crosstalk setup bound, top, SS           -11.0 ps       -8.3 ps
Glitch, nets over the margin, SS / FF    149 / 128      171 / 154
======================================== ============== ==============

In stage mode both layouts miss the setup bound, on the power combiner's
bin decode in R29A (-8.3 ps, a path between spine registers with 48 ps of
skew against it), and ``make check-flat`` fails there on the estimate's
constant nets, as the README states. The sign-off's timing and layout
groups (``make top-signoff-layout``) then passed on R29A: setup +49.3 ps,
hold +5.2 ps.

4. Release run
==============

The steps, their times and the exit status and verdict line that each run
printed are listed in the following table.

========================================================= ===== ===== ======
Step                                                      Start End   Exit
========================================================= ===== ===== ======
``make partition top-gds memory-views`` (layouts)         17:12 17:30 0
``make partition-signoff``, whole run of the partition    17:30 17:44 0
``signoff run signoff/prach_partition.toml --release``    17:30 17:46 0
``make -o partition-signoff top-signoff``, whole run      17:44 18:19 0
``signoff run signoff/dunefield_prach.toml --release``    17:46 18:20 0
``make -k checks CHECKS_LAYOUT=signoff CHECKS_RUN=R29``   18:19 18:22 2
``make handoff CHECKS_RUN=R29``                           18:22 18:23 0
``make top-picture picture``                              18:23 18:23 0
``make report-top-cells``, ``make report-units``          18:23 18:24 0
========================================================= ===== ===== ======

The verdict lines were the following, in the order of the table::

    SIGNOFF PASS prach_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prach_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dunefield_prach: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dunefield_prach: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared the run with R28's record, within 2%, and passed.
The record was then renewed from R29's layout in the release clone, with
the partition's whole run beside it (``signoff run ... --only
placement,routing,power,slack,constrained,exceptions --record``).
``make -k checks`` ended with exit status 2 on one check::

    check_crosstalk: FAIL 295 nets over the noise margin at SS; 260 nets over the noise margin at FF

The other checks passed: four-state, pass-through, scan (1,402 and 1,403
flops in the spine's chains), flat (+20.0 / +5.2 ps), clocks, budgets (worst
arrival margin 81.4 ps), hold, cells (hold 2.9%, SLVT 10.1%) and picker.

5. Figures
==========

The main figures of the whole runs are compared with release 2.3 (run R28)
in the following table. Cell areas are in um2 and exclude the memories.

======================================== ================ ================ ================
Figure                                   Partition 2.4    Top 2.3          Top 2.4
======================================== ================ ================ ================
Cells at synthesis                       21,777           16,133           16,133
Cells as placed                          23,797           22,372           22,265
Hold cells                               1,329            1,841            1,838
Cell area                                3,342            3,899            3,913
Wire length                              159,847 um       435,505 um       436,005 um
Power (TT, workload)                     23.09 mW         209.51 mW        209.65 mW
Setup SS / hold FF, func                 +7.7 / +0.6 ps   +59.0 / +6.6 ps  +49.3 / +5.2 ps
Static drop, VDD / VSS                   0.38 / 0.48%     1.36 / 1.26%     1.36 / 1.28%
Port registers from the mean, SS         14.4 ps          39.9 ps          37.1 ps
Clock slew, TT                           41.0 ps          45.7 ps          46.5 ps
Mutants, all / control                   93.3 / 100%      90 / 100%        90 / 100%
Coverage, lines / branches               99.8 / 99.5%     99.6 / 99.4%     99.6 / 99.4%
Occasion (bench_occasion_cycles)         -                47,971 (2.35)    47,971 (2.35)
======================================== ================ ================ ================

The own checks' figures on the top are given in the following table, in ps.

======================================== ============ ============
Check                                    2.3 (R28)    2.4 (R29)
======================================== ============ ============
Flat setup SS / hold FF                  +20.0 / +6.2 +20.0 / +5.2
Crosstalk setup bound SS, top / flat     +6.6         +8.6
Crosstalk hold bound FF, top / flat      +4.0         +5.0
Glitch, nets over the margin, SS / FF    327 / 240    295 / 260
Budgets: worst arrival margin            63.1         81.4
Budgets: pins over transition or load    5            0
Budgets: worst input transition, FF      8.7          4.4
Budgets: worst output load, FF           7.0 fF       3.0 fF
======================================== ============ ============

At SS the glitch estimate's 295 nets are 153 pass-through hops and ports,
56 ingress fan-out, 26 scan, 25 return path, 19 candidate broadcast and 16
report path. About half (150) are driven by BUFx2 cells, 53 by BUFx6f hop
repeaters and 47 by INVx1 and INVx2 cells (the estimate's net list; its
ratios are rounded to three decimals, so the counts by driver hold to
within a net). The DRC runs read the sign-off's sampled windows, 36 of 144
in the partition and 270 of 1,350 at the top.

6. Probe of the bound's factor
==============================

The design review (row X3) reads an equivalent factor of 2.74 on a hop
between two switching hops at SS. The check's own script
(``scripts/check_crosstalk.tcl``, top view, func, SS) was run once more on
R29's sign-off layout with ``CHECK_COUPLING=2.74`` and the reference register
of the check's run (u_ingress_router.sample_data[13]), not as part of
``make checks``::

    CROSSTALK view top mode func corner SS check setup coupling 2.74 wns -76.2 tns -2848.8 violations 112

The worst endpoints are u_partition_7/sample_valid (-76.2 ps, through the
ingress fan-out and its pin driver) and the detector's state register
(-75.3 ps). Release 2.2's layout had missed by 48.6 ps on 60 endpoints at
that factor (trial R24C). The factor was measured on one hop, not on these
nets, and the hold side was not probed, since the timer takes no factor
under 0.

7. Not run
==========

The cause was probed on the clock tree stage alone. The two pins' cells
stood in R28's route and final databases where the clock tree stage had
left them; other cells' moves in those stages were not probed. Only one
layout was built for release 2.4.
