.. ===========================================================================
.. r28_release.rst: release 2.3 layout trials and release run
.. ===========================================================================

====================================
R28: release 2.3 trials and release
====================================

Release 2.3 changes the detector in the spine (commit f9fc5e1), so the top
was synthesized and laid out again on release 2.0's partition, whose final
DEF rebuilt byte for byte (MD5 8f292d21...). Four trial layouts of the top,
R28A to R28D, were built in working checkouts, and run R28 then built and
judged both levels from a clean clone of commit 545c3e1. Release 2.2's top
was rebuilt at commit 4632c02 on the same machine and gave run R25's final
DEF again (MD5 4a7d5d23...), so the flow repeats exactly and the trials
differ by their inputs alone.

1. Trials
=========

The trials are listed in the following table. The bound columns are the
final stage's own reading of the crosstalk bound (coupling x2 at SS for
setup, x0 at FF for hold), in ps.

====== ======= ========================================= ============ ============= ==========================
Trial  Commit  Change                                    Bound setup  Router        Result
                                                         / hold       markers
====== ======= ========================================= ============ ============= ==========================
R28A   f787095 release 2.2's flow on the new netlist     -            358, 13,357   final extraction stopped
R28B   5bc62ce no move into a 10 um window with 100      -            0 in round 1  stopped in round 2: at
               hold cells (60 in a second copy)                        (at 60)      100 the limit never bound
R28C   c8d48c5 moves step back out of the stage bands    -8.1 / +3.0  0             bound setup missed
               and out of windows over 70% full
R28D   7538dc9 double spacing on the 65 ingress wires    +6.6 / +3.6  0             release layout
====== ======= ========================================= ============ ============= ==========================

R28A took 760 hold cells on the pass-through's centre stage against 421 in
release 2.2. The first round of the bound repair left 358 router markers,
the second 13,357 (``more nets than tracks`` at 128, 214 um), and
extraction then stopped::

    [ERROR RCX-0577] 1315 faults of the layout; no parasitics are kept.

Between 10 um windows of x 110 to 160 um at y 210 to 220 um, 142 to 178 hold
cells stood in each, against at most 99 in a window of release 2.2's centre.
A probe of the first round on the route stage's database dumped the hold
cells after repair, after the moves and after legalisation. The 389 moved
cells had targets at y 239 to 249 um, inside the centre stage's band, a
region whose rows the legaliser keeps for the stage's registers, and
legalisation took them a median of 40 um down past the band. R28B's count of
hold cells per window did not bind at 100, as no target window held that
many (389 moves as in R28A); at 60 it left out 45 moves, and both copies
were stopped for the probe's finding. R28C's
moves step back along each wire out of the bands and out of windows over
70% full. In the probe the 301 moved cells then stood a median of 0.24 um
(at most 1 um) from their targets, at y 270 to 290 um, north of the band as
in release 2.2, and every round of R28C routed without a marker.

R28C met the sign-off (setup +49.5 ps, hold +6.6 ps) but missed the bound on
three mode registers of the ingress router::

    u_ingress_router.mode[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1201.37 1209.43   -8.06 (VIOLATED)
       3   51.76   16.32   27.02  884.13 v input48/Y (BUFx12f_ASAP7_75t_SL)
       1    1.25   29.23  147.92 1032.05 v _26890_/Y (AO32x1_ASAP7_75t_SL)

The port buffer of ingress_data[51] stands at the north edge (y 474 um) and
drives 130 um of wire to the mode decode (y 346 um) and to a hold cell
beside it, with 69% of the wire's capacitance coupled. Probes of the bound
repair on R28C's final database left it at -8.1 ps with effort high, with
pin swaps and with the default sequence, and a repeater halfway made it
-15.9 ps, because the hold cell's branch keeps the long wire on the port
buffer (123.9 ps of slew at the repeater). R28D gives the 65 ingress wires
behind the port buffers double spacing on M2 to M7 at the route stage, and
its bound ended at +6.6 ps setup and +3.6 ps hold, with the sign-off's setup
+59.0 ps and hold +6.6 ps (``--only slack,electrical,clocks``).

2. Release run
==============

The steps, their times and the exit status and verdict line that each run
printed are listed in the following table.

========================================================= ===== ===== ======
Step                                                      Start End   Exit
========================================================= ===== ===== ======
``make partition top-gds memory-views`` (layouts)         14:31 14:47 0
``make partition-signoff``, whole run of the partition    14:47 14:59 0
``signoff run signoff/prach_partition.toml --release``    14:47 15:00 0
``make -o partition-signoff top-signoff``, whole run      14:59 15:34 0
``signoff run signoff/dunefield_prach.toml --release``    15:00 15:34 0
``make -k checks CHECKS_LAYOUT=signoff CHECKS_RUN=R28``   15:34 15:37 2
``make handoff CHECKS_RUN=R28``                           15:37 15:39 0
``make top-picture picture``                              15:39 15:39 0
``make report-top-cells``, ``make report-units``          15:39 15:39 0
========================================================= ===== ===== ======

The verdict lines were the following, in the order of the table::

    SIGNOFF PASS prach_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prach_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dunefield_prach: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dunefield_prach: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's final DEF has MD5 35f7a39e32e8..., the same as trial R28D's. The
sign-off record (``runs/signoff.csv``) was renewed on R28D's layout with the
partition's whole run beside it, so that the block's power counts the
partitions (209.51 mW; 24.9 mW without them), and the record check passed.
``make -k checks`` ended with exit status 2 on two checks::

    check-budgets: FAIL (worst arrival margin 63.1 ps at u_partition_0/config_root[4] setup func SS;
        u_partition_0/config_root[4]: slew 7.5 ps in func at FF, limit 6.7 ps)
    check_crosstalk: FAIL 327 nets over the noise margin at SS; 240 nets over the noise margin at FF

The other checks passed: four-state, pass-through, scan (1,402 and 1,403
flops in the spine's chains), flat (+20.0 / +6.2 ps), clocks, hold, cells
(hold 2.9%, SLVT 10.0%) and picker.

3. Figures
==========

The main figures of the whole runs are compared with release 2.2 (run R25)
in the following table. Cell areas are in um2 and exclude the memories.

======================================== ================ ================ ================
Figure                                   Partition 2.3    Top 2.2          Top 2.3
======================================== ================ ================ ================
Cells at synthesis                       21,777           16,051           16,133
Registers                                3,400            5,497            5,610
Cells as placed                          23,797           22,712           22,372
Cell area                                3,342            3,912            3,899
Wire length                              159,847 um       437,217 um       435,505 um
Power (TT, workload)                     23.09 mW         208.93 mW        209.51 mW
Setup SS / hold FF, func                 +7.7 / +0.6 ps   +42.1 / +5.5 ps  +59.0 / +6.6 ps
Static drop, VDD / VSS                   0.38 / 0.48%     1.31 / 1.30%     1.36 / 1.26%
Port registers from the mean, SS         14.4 ps          39.2 ps          39.9 ps
Clock slew, TT                           41.0 ps          47.5 ps          45.7 ps
Mutants, all / control                   93.3 / 100%      90 / 100%        90 / 100%
Coverage, lines / branches               99.8 / 99.5%     99.5 / 99.3%     99.6 / 99.4%
Occasion (bench_occasion_cycles)         -                36,282 (1/cycle) 47,971 (2.35)
======================================== ================ ================ ================

The own checks' figures on the top are given in the following table, in ps.
Release 2.3's count the ports from the sign-off's own reference register
(run R26).

======================================== ============ ============
Check                                    2.2 (R25)    2.3 (R28)
======================================== ============ ============
Flat setup SS / hold FF                  +20.0 / +5.5 +20.0 / +6.2
Crosstalk setup bound SS, top / flat     +13.6        +6.6
Crosstalk hold bound FF, top / flat      +3.2         +4.0
Glitch, nets over the margin, SS / FF    268 / 212    327 / 240
Budgets: worst arrival margin            52.7         63.1
Budgets: pins over transition or load    0            5
======================================== ============ ============

The five budget misses are two partition inputs whose pin drivers are fed
over about 50 um by a BUFx2 of the slew repair (7.5 and 8.7 ps at FF against
6.7 and 6.9 ps) and three eigen_valid outputs whose short nets fan out to
ten return-path gates without a load buffer (5.7 to 7.0 fF against 5 fF).
They stay open in ``signoff/pending`` (partition_pin_budgets), and were not
fixed in this release. The DRC runs read the sign-off's sampled windows, 36
of 144 in the partition and 270 of 1,350 at the top.

4. Not run
==========

The top's layout fixes were judged on one netlist, and the probes of the
bound repair on R28C's database alone. The crosstalk bound's equivalent
factor (2.74) was not probed on release 2.3's layout.
