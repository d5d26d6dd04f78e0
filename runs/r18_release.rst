.. ===========================================================================
.. r18_release.rst: release 2.0 run at one commit
.. ===========================================================================

================================
R18: release 2.0 run
================================

Run R18 built both levels from a clean clone of commit 1d454e6
beside the locked limits, with an empty build folder and
an empty HOME. It ran the whole sign-off on the partition and on the top,
the own checks on both levels' sign-off layouts, the hand-off, and the
release runs of both configurations. The lock was compared in every run.
It is the release 2.0 run, and differs from run R17 only in the top's
recorded power (207.95 mW, each partition at its own run's figure) and in
the pending list's own rows. Every run of both levels ended SIGNOFF PASS with exit status 0, and every own check passed, so release 2.0 is signed off. The top's own cells as placed stay in the pending list as a target of the specification that is not met. A clean clone of the same
commit with an empty HOME passed CI (``.ci/run``) in 752 s while the release
runs shared the machine.

1. Sequence
===========

The steps, their times and the exit status and verdict line that each run
printed itself are listed in the following table.

========================================================= ===== ===== ======
Step                                                      Start End   Exit
========================================================= ===== ===== ======
``make partition top-gds memory-views`` (layouts)         07:02 07:15 0
``make partition-signoff``, whole run of the partition    07:15 07:23 0
``signoff run signoff/prach_partition.toml --release``    07:15 07:26 0
``make -o partition-signoff top-signoff``, whole run      07:23 07:52 0
``signoff run signoff/dunefield_prach.toml --release``    07:23 07:55 0
``make -k checks CHECKS_LAYOUT=signoff CHECKS_RUN=R18``   07:52 07:53 0
``make handoff CHECKS_RUN=R18``                           07:53 07:54 0
========================================================= ===== ===== ======

The verdict lines were the following, in the order of the table::

    SIGNOFF PASS prach_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prach_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dunefield_prach: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dunefield_prach: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The layouts of the clone equal those of the working checkout at the same
commit: the final DEF of the partition has MD5 8f292d21... and that of the
top c9804816....

2. Figures
==========

The main figures of the whole runs are compared with release 1.1 (run R14)
in the following table. Release 1.1's top figures are those of its ECO,
whose layout it handed off. Cell areas are in um2 and exclude the memories.

======================================== ================ ================ ================ ================
Figure                                   Partition 1.1    Partition 2.0    Top 1.1 (ECO)    Top 2.0
======================================== ================ ================ ================ ================
Cells at synthesis                       41,043           21,777           22,215           17,206
Registers                                6,280            3,400            7,176            5,497
Cells as placed                          44,646           23,797           34,477           29,432
Cell area                                6,509            3,342            5,093            4,139
Die area                                 18,378.4         12,737.4         180,820.8        130,222.9
Power (TT, workload)                     24.99 mW         23.09 mW         227.0 mW         207.95 mW
Setup SS / hold FF, func                 +3.6 / +3.3 ps   +7.7 / +0.6 ps   +18.0 / +5.9 ps  +37.6 / +5.5 ps
Setup SS, shift                          +712.9 ps        +702.5 ps        +1,076.7 ps      +1,136.6 ps
Static drop, worst rail                  0.28%            0.48%            1.07%            1.26%
Mutants, all / control                   83.3 / 90%       93.3 / 100%      93.3 / 90%       90 / 95%
Coverage, lines / branches               99.4% / -        99.8 / 99.5%     99.6 / 99.5%     99.5 / 99.3%
Occasion cycles                          -                -                27,878           36,282
======================================== ================ ================ ================ ================

3. Own checks
=============

The own checks on both levels' sign-off layouts (``make -k checks``) printed
the following lines.

::

    check-four-state: PASS (0 unknown values over 139069 cycles, 21 reports)
    check-passthrough: PASS (528 bits through 3 flops, 8 power streams reach the row registers after 1 flops and the full sum after 5, the last adder after 4, limit 4)
    check-scan prach_partition: PASS (4 chains of 850 to 850 flops shifted)
    check-scan dunefield_prach: PASS (36 chains of 850 to 1375 flops shifted)
    check-flat: PASS (worst setup 20.0 ps, worst hold 5.5 ps over 4 runs)
    check-clocks dunefield_prach: PASS (SS insertion 408 ps, skew 33 ps; FF insertion 263 ps, skew 33 ps)
    check-budgets: PASS (worst margin 71.2 ps at u_partition_0/scan_in[2] hold shift FF)
    check-clocks prach_partition: PASS (SS insertion 184 ps, skew 28 ps; FF insertion 115 ps, skew 19 ps)
    check-hold: PASS (prach_partition worst 6.2 ps, dunefield_prach worst 5.5 ps)
    check-cells: PASS (hold buffers 3.1 % of cell area, SLVT 10.4 % of cells)
    check-picker: PASS (2102 of 2102 streams, 68 of them cut by a reset, 15486366 cycles)

4. Hand-off
===========

``make handoff`` wrote 26 views and their manifest (``handoff: wrote
build/handoff/MANIFEST.txt with 26 views``). The GDS check found the
partition cell empty in the block's own stream, equal to the partition's
stream in the merged one, and placed eight times at the DEF's positions and
orientations (``result: PASS``). The clock arrival and budget tables in
``doc/`` were written again from these layouts.

5. Cells by unit
================

The partition's cells, registers and cell area as placed are listed by unit
below (``make report-units``). Cells that a layout step adds carry its name.

::

    Unit                           Cells  Registers   Area um2
    u_eigen_engine                 5,845      1,036      898.5
    u_covariance_engine            3,617        253      484.4
    u_partition_control            3,172      1,116      564.1
    u_shared_multiplier            2,783        204      369.6
    u_power_streamer               2,305        292      338.3
    u_sample_loader                2,041        193      243.8
    u_ifft_engine                  1,931        306      272.4
    (hold)                         1,329          0       91.7
    (load_slew)                      219          0       26.0
    (clock tree and other)           157          0       21.3
    (output)                          79          0        7.7
    (input)                           69          0        6.6
    u_covariance_memory_0             64          0        2.8
    u_covariance_memory_1             63          0        2.8
    (rebuffer)                        58          0        3.2
    (fanout)                          49          0        3.8
    (clkbuf_memory)                   10          0        2.3
    u_covariance_clock_gate            1          0        0.3
    u_eigen_clock_gate                 1          0        0.7
    u_ifft_clock_gate                  1          0        0.7
    u_loader_clock_gate                1          0        0.3
    u_multiplier_clock_gate            1          0        0.3
    u_power_clock_gate                 1          0        0.7
    Total                         23,797      3,400    3,342.2
    Memories and partitions, not counted: 10


The top holds 29,432 cells of its own as placed against the
specification's estimate of 14,000, which stays in the pending list. By step
they are listed below (``make report-units``). The first line holds the
clock tree and every combinational cell of the flat top.

::

    Unit                           Cells  Registers   Area um2
    (clock tree and other)        12,412        478    1,267.7
    (load_slew)                    8,258          0      675.5
    (hold)                         2,371          0      221.4
    u_candidate_picker             1,697      1,697      619.1
    u_pass_through                 1,584      1,584      583.1
    (input)                          632          0       62.7
    (output)                         598          0       59.0
    u_report_queue                   555        555      202.7
    u_detector                       355        355      129.5
    u_ingress_router                 252        252       91.9
    u_centre_return                  165        165       60.4
    u_power_combiner                 120        120       43.8
    u_eigen_combiner                 119        119       43.5
    (rebuffer)                       111          0       10.1
    u_upper_forward                  102        102       37.2
    u_centre_forward                  62         62       23.7
    (fanout)                          23          0        2.1
    u_reset_pipeline                   8          8        3.0
    (clock_leaf)                       4          0        1.0
    (clock_tap)                        4          0        1.0
    Total                         29,432      5,497    4,138.5
    Memories and partitions, not counted: 8

The top's logic is synthesized flat, so its combinational cells carry no
unit name, and only its registers are counted by unit. The synthesis of each
unit alone (the specification, section 2.1) puts about 6,250 cells in the
candidate picker and about 3,170 in the pass-through. The repeaters come
mostly from the pass-through's hops of up to 224 um and from the spine nets
that the router takes into and over the partitions. In a trial layout the
pass-through's hop nets were held to M6 and M7, whose resistance is about a
third of the lower layers', before electrical repair. The repair at
placement inserted the same 3,144 buffers as without it, so that attempt
took nothing back, and it was not carried further.

6. Not checked
==============

DRC is judged on the sign-off's sampled windows only, 36 of the
partition's 144 windows and 270 of the top's 1,350. Power and drop rest on the specification's memory figures, and paths through the
memories on their typical timing view, so they are estimates.
