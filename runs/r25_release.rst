.. ===========================================================================
.. r25_release.rst: release 2.2 run at one commit
.. ===========================================================================

================================
R25: release 2.2 run
================================

Run R25 built both levels from a clean clone of commit 17679a7 beside the
locked limits, with an empty build folder and an empty HOME. It ran the
whole sign-off on the partition and on the top, the own checks on both
levels' sign-off layouts, the hand-off, and the release runs of both
configurations. The lock was compared in every run. Every sign-off run of
both levels ended SIGNOFF PASS with exit status 0, so release 2.2 is signed
off. Of the own checks, all passed but the crosstalk estimate, whose delay
bound passed and whose glitch estimate left 268 nets at SS and 212 at FF
over the noise margin; it stays open in the pending list with the top's
own cells as placed (22,712).

1. Sequence
===========

The steps, their times and the exit status and verdict line that each run
printed itself are listed in the following table.

========================================================= ===== ===== ======
Step                                                      Start End   Exit
========================================================= ===== ===== ======
``make partition top-gds memory-views`` (layouts)         04:43 04:55 0
``make partition-signoff``, whole run of the partition    04:55 05:04 0
``signoff run signoff/prach_partition.toml --release``    04:55 05:09 0
``make -o partition-signoff top-signoff``, whole run      05:04 05:45 0
``signoff run signoff/dunefield_prach.toml --release``    05:04 05:54 0
``make -k checks CHECKS_LAYOUT=signoff CHECKS_RUN=R25``   05:45 05:48 2
``make handoff CHECKS_RUN=R25``                           05:48 05:50 0
``make top-picture picture``                              05:50 05:50 0
``make report-top-cells``, ``make report-units``          05:50 05:50 0
========================================================= ===== ===== ======

The verdict lines were the following, in the order of the table::

    SIGNOFF PASS prach_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prach_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dunefield_prach: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dunefield_prach: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make -k checks`` ended with exit status 2 on ``check-crosstalk`` alone
(section 3). The partition's final DEF has MD5 8f292d2189a1..., the same
as in run R18, so its layout and views are release 2.0's. The top's final
DEF has MD5 4a7d5d2382f8..., the same as run R24's and trial R24C's.

2. Figures
==========

The main figures of the whole runs are compared with release 2.1 (run R20)
in the following table. Cell areas are in um2 and exclude the memories.

======================================== ================ ================ ================
Figure                                   Partition 2.2    Top 2.1          Top 2.2
======================================== ================ ================ ================
Cells at synthesis                       21,777           16,051           16,051
Registers                                3,400            5,497            5,497
Cells as placed                          23,797           20,298           22,712
Cell area                                3,342            3,517            3,912
Wire length                              159,847 um       420,075 um       437,217 um
Power (TT, workload)                     23.09 mW         207.48 mW        208.93 mW
Setup SS / hold FF, func                 +7.7 / +0.6 ps   +3.8 / +7.4 ps   +42.1 / +5.5 ps
Static drop, VDD / VSS                   0.38 / 0.48%     1.26 / 1.34%     1.31 / 1.30%
Port registers from the mean, SS         14.4 ps          41.0 ps          39.2 ps
Clock slew, TT                           41.0 ps          -                47.5 ps
Mutants, all / control                   93.3 / 100%      90 / 95%         90 / 100%
Coverage, lines / branches               99.8 / 99.5%     99.5 / 99.3%     99.5 / 99.3%
======================================== ================ ================ ================

The top's setup slack grew because the bound repair sizes cells for setup
with the top's coupling counted twice. Its cells grew by the 1,145 buffers
at the partition pins and the bound repair's 985 cells (the specification,
section 2.4). The DRC runs read the sign-off's sampled windows, 36 of 144 in
the partition and 270 of 1,350 at the top.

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
    check-clocks dunefield_prach: PASS (SS insertion 407 ps, skew 73 ps; FF insertion 264 ps, skew 58 ps)
    check-budgets: PASS (worst arrival margin 52.7 ps at u_partition_4/config_root[0] setup func SS)
    check-clocks prach_partition: PASS (SS insertion 184 ps, skew 28 ps; FF insertion 115 ps, skew 19 ps)
    check-hold: PASS (prach_partition worst 6.2 ps, dunefield_prach worst 5.5 ps)
    check-cells: PASS (hold buffers 3.0 % of cell area, SLVT 10.2 % of cells)
    check-picker: PASS (2102 of 2102 streams, 68 of them cut by a reset, 15486366 cycles)
    check_crosstalk: FAIL 268 nets over the noise margin at SS; 212 nets over the noise margin at FF

The budgets now hold the partition pins' transitions and loads: the worst
input transition was 8.2 ps at SS against 15.9 ps for its group (u_partition_7,
sample_data[12]), and the largest output load 3.2 fF at FF against 5 fF.
The crosstalk estimate's bounds and its glitch count by class are given
in the following excerpt of its report (``build/checks/crosstalk.txt``).

::

    View   Mode   Check  Corner Coupling    WNS ps      TNS ps Endpoints
    top    func   setup  SS            2      13.6         0.0         0
    top    func   hold   FF            0       3.2         0.0         0
    flat   func   setup  SS            2      13.6         0.0         0
    flat   func   hold   FF            0       3.2         0.0         0

    SS: VDD 0.63 V, noise margin low 195 mV (NAND2x1_ASAP7_75t_SL), high 234 mV (NOR2x1_ASAP7_75t_SL)
    Class                                  Nets  Low mV High mV Worst/margin  Over
    pass-through hops and ports            6023     283     348         1.49   164
    ingress fan-out to the partitions      2380     283     344         1.47    48
    candidate broadcast                    7058     235     295         1.26     9
    power/eigen return path                4237     290     352         1.50    20
    report path                            3533     278     318         1.43     9
    scan chains and scan_en                 703     249     315         1.34    17
    reset                                    57     180     235         1.00     1
    clock                                   298      83     111         0.47     0
    Total                                 24289                                268

The clock arrival and budget tables in ``doc/`` were written again from
these layouts.

4. Hand-off
===========

``make handoff`` wrote 26 views and their manifest (``handoff: wrote
build/handoff/MANIFEST.txt with 26 views``), and the GDS check passed
(``result: PASS``). The views equal those of run R24 byte for byte, except
the SPEF files, whose header dates differ, the GDS files, whose structures'
time stamps differ, and the manifest that lists them.

5. Cells of the top
===================

``make report-top-cells`` on R25's layouts reads::

    Final layout: 22,712 own cells (16,047 from synthesis, 6,665 added by layout)
    pass-through hops and ports            3,388  every switching port is buffered 528, hold 1,802, slew on the hop's global route 1,057, ...
    ingress fan-out to the partitions      1,281  ..., hold 106, setup 23, ..., the partition's assumed pin transition and load 864
    candidate broadcast                      613  ..., hold 45, setup 166, ..., the partition's assumed pin transition and load 144
    power/eigen return path                  287  ..., hold 12, setup 116, ..., the partition's assumed pin transition and load 9
    report path                              257  ..., hold 15, setup 60, ...
    scan chains and scan_en                  523  ..., the partition's assumed pin transition and load 112
    reset                                     19  ..., the partition's assumed pin transition and load 16
    clock                                    297  clock tree 297

The routed top of this run is ``images/r25_top_route.png``; the
partition's picture is R18's (``images/r20_partition_route.png`` shows the
same layout).

6. Not checked
==============

DRC is judged on the sign-off's sampled windows only. Power and drop rest
on the specification's memory figures, and paths through the memories on
their typical timing view, so they are estimates. Crosstalk is read by the
project's own estimate only, which leaves out timing windows and the
partition's inner wires under top routes (the specification, section
10.4); its glitch count fails.
