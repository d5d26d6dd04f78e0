.. ===========================================================================
.. r20_release.rst: release 2.1 run at one commit
.. ===========================================================================

================================
R20: release 2.1 run
================================

Run R20 built both levels from a clean clone of commit 502e2a3
beside the locked limits, with an empty build folder and
an empty HOME. It ran the whole sign-off on the partition and on the top,
the own checks on both levels' sign-off layouts, the hand-off, and the
release runs of both configurations. The lock was compared in every run.
Every run of both levels ended SIGNOFF PASS with exit status 0, and every
own check passed, so release 2.1 is signed off. The top's own cells as
placed (20,298) stay in the pending list against the specification's
estimate of 14,000.

1. Sequence
===========

The steps, their times and the exit status and verdict line that each run
printed itself are listed in the following table.

========================================================= ===== ===== ======
Step                                                      Start End   Exit
========================================================= ===== ===== ======
``make partition top-gds memory-views`` (layouts)         16:11 16:24 0
``make partition-signoff``, whole run of the partition    16:24 16:33 0
``signoff run signoff/prach_partition.toml --release``    16:24 16:36 0
``make -o partition-signoff top-signoff``, whole run      16:33 17:13 0
``signoff run signoff/dunefield_prach.toml --release``    16:33 17:22 0
``make -k checks CHECKS_LAYOUT=signoff CHECKS_RUN=R20``   17:13 17:15 0
``make handoff CHECKS_RUN=R20``                           17:15 17:16 0
``make top-picture picture``                              17:16 17:16 0
``make report-top-cells``, ``make report-units``          17:16 17:17 0
========================================================= ===== ===== ======

The verdict lines were the following, in the order of the table::

    SIGNOFF PASS prach_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prach_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dunefield_prach: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dunefield_prach: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's final DEF has MD5 8f292d2189a1..., the same as in run R18,
so its layout and views are release 2.0's. The top's final DEF has MD5
423d6c00ceb8..., the same as run R19's last layout in the working checkout.

2. Figures
==========

The main figures of the whole runs are compared with release 2.0 (run R18)
in the following table. Cell areas are in um2 and exclude the memories.

======================================== ================ ================ ================
Figure                                   Partition 2.1    Top 2.0          Top 2.1
======================================== ================ ================ ================
Cells at synthesis                       21,777           17,206           16,051
Registers                                3,400            5,497            5,497
Cells as placed                          23,797           29,432           20,298
Cell area                                3,342            4,139            3,517
Wire length                              159,847 um       426,099 um       420,075 um
Power (TT, workload)                     23.09 mW         207.95 mW        207.48 mW
Setup SS / hold FF, func                 +7.7 / +0.6 ps   +37.6 / +5.5 ps  +3.8 / +7.4 ps
Static drop, VDD / VSS                   0.38 / 0.48%     1.26% (worst)    1.26 / 1.34%
Port registers from the mean, SS         14.4 ps          -                41.0 ps
Mutants, all / control                   93.3 / 100%      90 / 95%         90 / 95%
Coverage, lines / branches               99.8 / 99.5%     99.5 / 99.3%     99.5 / 99.3%
======================================== ================ ================ ================

The block's power is mostly the memories' and the partitions', so the
top's 9,134 fewer cells change it by 0.47 mW.

3. Own checks
=============

The own checks on both levels' sign-off layouts (``make -k checks``) printed
the following lines.

::

    check-four-state: PASS (0 unknown values over 139069 cycles, 21 reports)
    check-passthrough: PASS (528 bits through 3 flops, 8 power streams reach the row registers after 1 flops and the full sum after 5, the last adder after 4, limit 4)
    check-scan prach_partition: PASS (4 chains of 850 to 850 flops shifted)
    check-scan dunefield_prach: PASS (36 chains of 850 to 1375 flops shifted)
    check-flat: PASS (worst setup 3.7 ps, worst hold 6.2 ps over 4 runs)
    check-clocks dunefield_prach: PASS (SS insertion 410 ps, skew 70 ps; FF insertion 265 ps, skew 50 ps)
    check-budgets: PASS (worst margin 9.9 ps at u_partition_3/sample_data[12] setup func SS)
    check-clocks prach_partition: PASS (SS insertion 184 ps, skew 28 ps; FF insertion 115 ps, skew 19 ps)
    check-hold: PASS (prach_partition worst 6.2 ps, dunefield_prach worst 7.9 ps)
    check-cells: PASS (hold buffers 2.8 % of cell area, SLVT 10.1 % of cells)
    check-picker: PASS (2102 of 2102 streams, 68 of them cut by a reset, 15486366 cycles)

The worst budget margin fell from 71.2 ps (R18) to 9.9 ps: sample_data[12]
of u_partition_3 arrives at 490.1 ps against the 500 ps setup budget at SS,
where the latest spine input of R18 arrived at 403.5 ps. The skew grew from
33 to 70 ps at SS because the pass-through's north stage is clocked ahead of
the spine (the earliest sink, 339.5 ps against 373.2 ps for other spine
flops). The clock arrival and budget tables in ``doc/`` were written again
from these layouts.

4. Hand-off
===========

``make handoff`` wrote 26 views and their manifest (``handoff: wrote
build/handoff/MANIFEST.txt with 26 views``). The GDS check found the
partition cell empty in the block's own stream, equal to the partition's
stream in the merged one, and placed eight times at the DEF's positions and
orientations (``result: PASS``). The partition's views in the hand-off
equal those of run R18 byte for byte (LEF, netlist, Liberty at three
corners, budgets and constraints), except the SPEF files, whose header
dates differ, and the GDS, which has the same size and differs in 1,194
bytes of its structures' time stamps.

5. Cells of the top
===================

``make report-top-cells`` on R20's layouts reads::

    Final layout: 20,298 own cells (16,047 from synthesis, 4,251 added by layout)
    pass-through hops and ports            2,621  every switching port is buffered 528, hold 1,038, slew on the hop's global route 1,055
    ingress fan-out to the partitions        406  every switching port is buffered 66, fan-out 4, hold 111, slew or capacitance 2, slew or wire length, span over 100 um 223
    candidate broadcast                      250  fan-out 140, hold 57, slew or capacitance 15, slew or wire length, span over 100 um 38
    power/eigen return path                  148  fan-out 29, hold 3, slew or capacitance 47, slew or wire length, span over 100 um 69
    report path                              190  every switching port is buffered 34, fan-out 78, hold 11, slew or capacitance 4, slew or wire length, span over 100 um 63

The largest lines of ``make report-units`` for the top are the following.

::

    Unit                           Cells  Registers   Area um2
    (clock tree and other)        11,249        478    1,208.6
    u_candidate_picker             1,697      1,697      619.2
    u_pass_through                 1,584      1,584      669.8
    (hold)                         1,222          0      107.2
    (hop_repeater)                 1,059          0      108.1
    (load_slew)                      977          0       93.2
    (output)                         598          0       59.0
    u_report_queue                   555        555      202.6
    (input)                          104          0       10.0
    (fanout)                          61          0        5.9
    Total                         20,298      5,497    3,517.5

The first line holds the clock tree and every combinational cell of the
flat top. The partition's table is R18's, since its layout is the same.

The routed partition and the routed top of this run are
``images/r20_partition_route.png`` and ``images/r20_top_route.png``.

6. Not checked
==============

DRC is judged on the sign-off's sampled windows only. Power and drop rest
on the specification's memory figures, and paths through the memories on
their typical timing view, so they are estimates. The top's sign-off setup
margin (+3.8 ps) and the north stage's place in the port-register window
(3.4 ps inside it) are thin, and nothing but the sign-off reads them.
