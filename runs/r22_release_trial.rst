.. ===========================================================================
.. r22_release_trial.rst: first release 2.2 run, top clocks failed
.. ===========================================================================

==================================================
R22: first release 2.2 run, port-register window
==================================================

Run R22 built both levels from a clean clone of commit 12fb1a0 beside the
locked limits, with an empty build folder and an empty HOME, and ran the
same sequence as run R20. The top's final DEF (MD5 c7dfc2b1...) equals that
of trial R21N in the working checkout, and the partition's (8f292d21...)
equals release 2.1's.

1. Verdicts
===========

The runs printed the following verdict lines.

============================================= ==== ===========================================================
Run                                           Exit Verdict
============================================= ==== ===========================================================
partition, whole                              0    SIGNOFF PASS prach_partition: 29 passed
partition, release                            0    SIGNOFF PASS prach_partition: 29 passed
top, whole                                    2    SIGNOFF FAIL dunefield_prach: 28 passed; failed: clocks, record
top, release                                  1    SIGNOFF FAIL dunefield_prach: 28 passed; failed: clocks, record
============================================= ==== ===========================================================

The top's clocks check failed on one item::

    fail port_skew/func/SS/core_clk: 0.046528 ns (at most 0.0444),
    u_pass_through.north_stage[250]$_DFF_P_/CLK at 0.3173, mean 0.3638;
    29 of 1649 port registers over

The trials of run R21 ran the timing and electrical groups only, so none
of them read the window.

2. Cause and fix
================

The rows' delay cells were now trimmed to their targets, but the early
leaf still ended on a whole delay cell, and stood 4.2 ps ahead of its own
target at CTS (314.7 against 318.9 ps), 34.4 ps ahead of the spine flops'
mean where release 2.1's stood 33.0 ps ahead. The early leaf's cells are now
trimmed like the rows', at a lead of 27 ps in place of 30 (commit 84bebec).
On the resulting layout (trial R21O) the clocks group passed 10 of 10 items,
setup +5.9 ps and hold +5.6 ps.

The own checks found two faults of the project's scripts on the new layout.
``check-cells`` did not know the partition pin buffers' names, and failed
on them as buffers of no known step. ``make handoff`` refused the top's
sign-off layout, whose export writes the centre forward group's members in
reverse order. Both scripts were corrected (commit f3fa61f); on R22's
layouts ``check-cells`` then passed (hold buffers 2.9% of the cell area,
SLVT 10.3% of the cells), and the hand-off's comparison matched in die
area, 91,932 components and content, and still failed on a copy of the DEF
with one register moved.

3. Own checks
=============

The other own checks on R22's layouts printed the following lines.

::

    check-flat: PASS (worst setup 20.0 ps, worst hold 5.4 ps over 4 runs)
    check-clocks dunefield_prach: PASS (SS insertion 407 ps, skew 82 ps; FF insertion 265 ps, skew 61 ps)
    check-budgets: PASS (worst arrival margin 72.5 ps at u_partition_7/config_root[0] setup func SS)
    check-hold: PASS (prach_partition worst 6.2 ps, dunefield_prach worst 5.4 ps)
    check_crosstalk: FAIL top func setup at SS: WNS -30.0 ps; top func hold at FF: WNS -2.5 ps; ...;
        flat func setup at SS: WNS -10.1 ps; ...; 435 nets over the noise margin at SS; 392 nets over the noise margin at FF
