.. ===========================================================================
.. r14_release.rst: release 1.1 run at one commit
.. ===========================================================================

================================
R14: release 1.1 run
================================

Run R14 built both levels and the noise-floor ECO from a clean clone of
commit 51dc468 with an empty build folder and an empty HOME, on a machine
whose build folders held nothing from earlier runs. It ran the whole
sign-off on the partition, on release 1.0's top and on the ECO, the own
checks on both tops, the hand-off, and the release runs of all three
configurations. It is the release 1.1 run, and it replaces run R13, which
did not finish. Neither level is signed off: the partition's mutants stay at
25 of 30 against 26, so the partition is OPEN, both tops' levels checks
follow it, and the release runs fail on those items alone.

1. Changes since R13
====================

* The cell-class check (``check-cells``) counts the ECO's cells as logic:
  ``eco_N``, the added logic's cells named after synthesis's ``_N_``, and
  ``eco_operand_inverter_BIT``, the inverters that give a threshold leaf its
  operand's polarity. In R13 it stopped on ``eco_226``. A buffer or
  inverter under any other name still fails it: on a copy of the ECO's
  final DEF with ``eco_226`` renamed ``eco_x226`` the check ends
  ``check-cells: FAIL (...; eco_x226 (INVx2_ASAP7_75t_SL): buffer or
  inverter of no known step)`` with exit status 1, and on the DEF itself
  it passes.
* CI runs the two levels' source checks and the partition's layout chain
  side by side (``make -j 3``, sign-off runs at seven threads). A trial of
  ``.ci/run`` in a clean clone of 51dc468 with an empty HOME, with nothing
  else running, passed in 565 s; the same trial at c2e2a7b, where the
  steps ran one after another, took 699 s while a 6-thread mutants run
  shared the machine.
* The partition's mutants were run once more by the sign-off's own proof
  (``--only mutants -j 6`` with its own output folder, 183 s): the same
  five survivors (5, 20, 22, 23 and 29), 25 of 30, and every proof again
  under ``prlimit --cpu=20`` (52 proofs) or ``--cpu=13`` (11 analyses), as
  in R11. The pending row names this fifth attempt.

2. Commands and times
=====================

The steps of ``make signoff`` were started one by one, so that the release
runs could go beside the whole runs. The commands and their times (UTC) are
given in the following table.

======================================================================== ======== ======== ======
Command                                                                  Start    End      Result
======================================================================== ======== ======== ======
``make partition top-gds eco-gds eco-synth memory-views`` (layouts)      21:42:05 21:47:04 pass
``make partition-signoff SIGNOFF_THREADS=9``                             21:47:04 22:04:27 OPEN
``signoff run signoff/prach_partition.toml --release -j 4``              21:47:04 22:11:44 FAIL
``make -o partition-signoff top-signoff SIGNOFF_THREADS=4``              22:04:27 23:10:57 OPEN
``make -o partition-signoff eco-signoff SIGNOFF_THREADS=4``              22:05:57 23:14:30 OPEN
``signoff run signoff/dunefield_prach_eco.toml --release -j 3``          22:11:44 23:41:43 FAIL
``signoff run signoff/dunefield_prach.toml --release -j 3``              22:29:25 23:56:33 FAIL
``make -k checks CHECKS_LAYOUT=signoff CHECKS_RUN=R14``                  23:14:30 23:18:01 pass
``make handoff CHECKS_RUN=R14``                                          23:18:01 23:19:37 pass
``make top-picture picture eco-picture``                                 23:19:37 23:20:23 pass
======================================================================== ======== ======== ======

The layout flow ran with its pinned eight threads. The release run of
release 1.0's top was first started at 22:05:57 beside three other runs;
the machine's memory then stood at 38 of 47 GB, so that run was stopped
after three minutes, before any verdict, and started again at 22:29:25
once the whole runs had passed their larger steps. The peak in use
afterwards was 36 GB. The results in the table are the runs' verdict
lines; the wrapper that started the second release run of release 1.0's
top logged the status of its own date command and not the run's.

The lock check found no locked limits beside the clone when the whole runs
of the partition, the top and the ECO and the partition's release run
started, and was not applicable in them. The ECO's and the top's release
runs compared the lock and passed it, and ``--only lock`` runs of all three
configurations in the same clone passed it afterwards.

3. Sign-off verdicts
====================

The verdict lines are the following::

    SIGNOFF OPEN prach_partition (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN dunefield_prach (not signed off): 28 passed; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF OPEN dunefield_prach_eco (not signed off): 29 passed; open: levels; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF FAIL prach_partition (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL dunefield_prach_eco (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults
    SIGNOFF FAIL dunefield_prach (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

The first three are the whole runs and the others the release runs, in
which nothing may stay open. The open items are::

    OPEN  mutants      1 of 2 items passed, 637 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    OPEN  levels       0 of 1 items passed, 0 s
            build/signoff/prach_partition_full/report.json says OPEN

The ECO's goals pass: cells moved 0 (at most 0), cells removed 0 (at most
0), cells added 307 (at most 360), with 464 nets rerouted, 0 cells resized
and the frozen table (ports, pins, pin order, outline and every start
cell's placement) unchanged. Every check of the three whole runs other than
those above passed, DRC among them, on the sign-off's 378 sampled windows
of each top and 40 of the partition, with 0 markers in the rules that stock
blocks do not break.

4. Figures
==========

The main figures of the whole runs are given in the following table.

======================================== ================ ================ ================
Figure                                   prach_partition  dunefield_prach  ECO
======================================== ================ ================ ================
Setup SS / hold FF, func                 +3.6 / +3.3 ps   +18.8 / +6.1 ps  +18.0 / +5.9 ps
Setup SS, shift                          +712.9 ps        +1,086.4 ps      +1,076.7 ps
Static drop VDD / VSS                    0.27 / 0.28%     1.07 / 1.00%     1.07 / 1.00%
Power (TT, workload)                     24.99 mW         226.9 mW         227.0 mW
Placed cells / cell area                 44,646 / 6,509   34,170 / 5,056   34,477 / 5,093
Mutants, all / control                   83.3 / 90%       86.7 / 90%       93.3 / 90%
Coverage, lines                          99.4%            99.6%            99.6%
Occasion cycles                          -                27,878           27,878
======================================== ================ ================ ================

Cell areas are in um2. The ECO's mutants are those of the patched RTL with
the bench of commit 42f4342 (28 of 30).

5. Own checks
=============

The own checks ran on the layouts, netlists and parasitics that the whole
sign-off runs wrote, first on release 1.0's top and then on the ECO's::

    release 1.0
    check-four-state: PASS (0 unknown values over 96981 cycles, 21 reports)
    check-passthrough: PASS (528 bits through 3 flops, 8 power streams reach the adder after 3 flops)
    check-scan dunefield_prach: PASS (36 chains of 1570 to 1785 flops shifted)
    check-flat: PASS (worst setup 8.9 ps, worst hold 6.1 ps over 4 runs)
    check-clocks dunefield_prach: PASS (SS insertion 451 ps, skew 36 ps; FF insertion 296 ps, skew 42 ps)
    check-budgets: PASS (worst margin 29.6 ps at u_partition_7/sample_data[27] setup func SS)
    check-hold: PASS (prach_partition worst 5.5 ps, dunefield_prach worst 6.1 ps)
    check-cells: PASS (hold buffers 3.1 % of cell area, SLVT 9.0 % of cells)

    ECO (release 1.1)
    check-four-state: PASS (0 unknown values over 96981 cycles, 21 reports)
    check-passthrough: PASS (528 bits through 3 flops, 8 power streams reach the adder after 3 flops)
    check-scan dunefield_prach: PASS (36 chains of 1570 to 1815 flops shifted)
    check-flat: PASS (worst setup 12.6 ps, worst hold 5.9 ps over 4 runs)
    check-clocks dunefield_prach: PASS (SS insertion 451 ps, skew 35 ps; FF insertion 297 ps, skew 41 ps)
    check-budgets: PASS (worst margin 28.7 ps at u_partition_7/sample_data[27] setup func SS)
    check-hold: PASS (prach_partition worst 5.5 ps, dunefield_prach worst 5.9 ps)
    check-cells: PASS (hold buffers 3.1 % of cell area, SLVT 9.0 % of cells)

Both halves also passed check-scan on the partition (4 chains of 1,570
flops) and check-clocks on the partition (SS insertion 209 ps, skew 20 ps;
FF insertion 133 ps, skew 15 ps). In the ECO's layout the spine's chains
hold 1,785, 1,785, 1,791 and 1,815 flops: the 36 new registers joined
chains 2 and 3. The ECO's spine holds 15,038 functional cells and 7,176
scan flops, against 14,771 and 7,140 in release 1.0's.

6. ECO and layouts
==================

The ECO's stage wrote the same figures as run R12: 307 cells added (36
registers, 228 cells of added logic, 39 operand inverters and 4 repair
buffers), 447 nets in its own list of rerouted nets (464 by the sign-off's
count, which also counts nets whose wires the router moved), the
threshold's worst setup slack +85.9 ps before and +11.5 ps after, and a
router report with 0 violations. The picture of its cells,
``build/eco/eco_cells.png``, is byte-identical to
``images/r12_eco_cells.png``. The MD5 sums of this run's layouts, for
comparison with later builds, are the following::

    7fedd002c0765f2f7023552559ade703  build/prach_partition/final.def
    85dab8d4fce3eb4e7aee13289f65ff5c  build/dunefield_prach/final.def
    43515f5953756f7c6ce66f6182b445c9  build/eco/final.def
    6e51fc00c59868e48317a162fa8cb4e4  build/eco/synth/synth.v

The generated tables ``doc/clock_arrival.rst`` and
``doc/partition_budgets.rst`` were written by this run's checks and differ
from R13's only in the run's name.

.. image:: images/r14_top_route.png
   :width: 320

The picture is release 1.0's routed top as ``make top-picture`` draws it;
the ECO's 307 cells lie in the spine (``images/r12_eco_cells.png``).

7. Hand-off
===========

``make handoff`` wrote 26 views into ``build/handoff/`` from the ECO's
layout and the partition's, with the manifest naming commit 51dc468 and
the two generated tables of section 6 as changed. The GDS check passed on
the three streams, with the eight placements of ``prach_partition`` in the
referenced stream at their DEF positions.

8. Not run or open
==================

* Partition mutants, 25 of 30 against 26. Both tops' levels checks and all
  release runs stay open or fail with it.
* DRC ran on the sign-off's sampled windows only.
* The release run of release 1.0's top was stopped once for memory and run
  again (section 2).
