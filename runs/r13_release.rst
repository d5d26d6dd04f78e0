.. ===========================================================================
.. r13_release.rst: release 1.1 run at one commit
.. ===========================================================================

================================
R13: release 1.1 run
================================

Run R13 built both levels and the noise-floor ECO from a clean clone of
commit 777729c with an empty build folder and an empty HOME, ran the whole
sign-off on the partition and on the ECO, the own checks and the hand-off,
and the release runs of both configurations. It is the release 1.1 run.
Neither level is signed off: the partition's mutants stay at 25 of 30
against 26 (run R11), so the partition is OPEN, the ECO's levels check
follows it, and the release runs fail on those items.

1. Commands and times
=====================

The steps of ``make signoff`` were started one by one, so that the release
runs could go beside the whole runs. The commands and their times (UTC) are
given in the following table.

================================================================ ========= ======= ======
Command                                                          Start     End     Result
================================================================ ========= ======= ======
``make partition-signoff SIGNOFF_THREADS=14``                    18:11     18:57   OPEN
``make top-gds eco-gds eco-synth`` (layouts)                     18:37     18:47   pass
``make eco-signoff SIGNOFF_THREADS=7``                           18:47     running -
``signoff run signoff/dunefield_prach_eco.toml --release -j 6``  18:47     running -
``signoff run signoff/prach_partition.toml --release -j 2``      18:58     running -
``make -k checks-levels`` on the ECO's sign-off outputs          20:08     20:13   see 3
================================================================ ========= ======= ======

The whole sign-off of release 1.0's top configuration,
``signoff/dunefield_prach.toml``, and its release run were not run again at
this commit. Its layout was rebuilt and is byte-identical to run R10's (and
so are the partition's and the ECO's to R12's), so R10's verdicts on it
stand, but the eight-hour session could not hold four top-level DRC runs.
``make -k checks`` therefore failed its release 1.0 half for want of that
run's outputs, and its ECO half ran on the ECO's sign-off outputs.

2. Sign-off verdicts
====================

The verdict lines are the following::

    SIGNOFF OPEN prach_partition (not signed off): 28 passed; open: mutants

The ECO's whole run had passed every check it had ended at 20:20: lock,
design, bench (15 items), coverage, mutants (26 of 30, 18 of 20 in
control), gatesim, size, structure, equiv, rtl, crossings, frozen (0
changes to ports, pins, pin order, outline and placement), placement, grid,
routing, power, ir (0.90% VDD, 0.94% VSS), lvs, corners, parasitics, slack,
clocks, electrical, sdc, constrained and exceptions. DRC was still running.

The ECO's layout, partition layout and patched synthesis were
byte-identical to those of R12 on the working machine.

3. Own checks on the ECO
========================

The own checks ran on the ECO's sign-off outputs::

    check-four-state: PASS (0 unknown values over 96981 cycles, 21 reports)
    check-passthrough: PASS (528 bits through 3 flops, 8 power streams reach the adder after 3 flops)
    check-scan dunefield_prach: PASS (36 chains of 1570 to 1815 flops shifted)
    check-flat: PASS (worst setup 12.6 ps, worst hold 5.9 ps over 4 runs)
    check-clocks dunefield_prach: PASS (SS insertion 451 ps, skew 35 ps; FF insertion 297 ps, skew 41 ps)
    check-budgets: PASS (worst margin 28.7 ps at u_partition_7/sample_data[27] setup func SS)
    check-hold: PASS (prach_partition worst 5.5 ps, dunefield_prach worst 5.9 ps)
    check-cells: FAIL (hold buffers 3.1 % of cell area, SLVT 9.2 % of cells; eco_226 (INVx2_ASAP7_75t_SL): buffer or inverter of no known step)

check-cells fails because its classes do not know the ECO's cells; it stays
a listed miss.

4. Hand-off
===========

``make handoff`` was not reached before this record was written.

5. Not run or open
==================

* Partition mutants, 25 of 30 against 26. The ECO's levels check and the
  release runs stay open or fail with it.
* Release 1.0's top configuration was not run at this commit (section 1).
* DRC ran on the sign-off's sampled windows only.
* CI (``.ci/run`` in a clean clone with an empty HOME) passed at commit
  777729c in 1,988 s and at commit 42f4342 in 2,155 s, both while this run
  used every core, so its time alone at these commits was not measured. It
  was 955 s at commit 4c984b2 on an idle machine, and the ECO adds its
  patch and its design and bench checks.
