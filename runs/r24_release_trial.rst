.. ===========================================================================
.. r24_release_trial.rst: third release 2.2 run and the trials before it
.. ===========================================================================

=======================================================
R24: third release 2.2 run, with the bound repair fixed
=======================================================

Run R24 built both levels from a clean clone of commit e672d25 beside the
locked limits, with an empty build folder and an empty HOME, and ran the
same sequence as run R20. Its layouts come from the fixes of the bound
repair that the trials in section 2 judged, and the top's sign-off record
was renewed on the same layout before it (``signoff run ... --record
--only placement,routing,power,slack,constrained,exceptions``, commit
e672d25). Every sign-off run of both levels passed. The own checks failed
on ``check-cells``, whose script did not know the name of a new hold cell,
and on the crosstalk estimate's glitch count. The script was corrected and
the release was run again at the new commit (run R25).

1. Verdicts
===========

============================================= ==== ===========================================================
Run                                           Exit Verdict
============================================= ==== ===========================================================
partition, whole                              0    SIGNOFF PASS prach_partition: 29 passed
partition, release                            0    SIGNOFF PASS prach_partition: 29 passed
top, whole                                    0    SIGNOFF PASS dunefield_prach: 30 passed
top, release                                  0    SIGNOFF PASS dunefield_prach: 30 passed
============================================= ==== ===========================================================

The partition's final DEF has MD5 8f292d21... (release 2.0's) and the
top's 4a7d5d23..., that of trial R24C below.

``make -k checks CHECKS_LAYOUT=signoff CHECKS_RUN=R24`` printed::

    check-flat: PASS (worst setup 20.0 ps, worst hold 5.5 ps over 4 runs)
    check-clocks dunefield_prach: PASS (SS insertion 407 ps, skew 73 ps; FF insertion 264 ps, skew 58 ps)
    check-budgets: PASS (worst arrival margin 52.7 ps at u_partition_4/config_root[0] setup func SS)
    check-hold: PASS (prach_partition worst 6.2 ps, dunefield_prach worst 5.5 ps)
    FAIL hold_end7890 (BUFx2_ASAP7_75t_R): buffer or inverter of no known step
    check_crosstalk: FAIL 268 nets over the noise margin at SS; 212 nets over the noise margin at FF

with the four-state, pass-through, scan, partition clock and picker lines
as in run R20. hold_end7890 is the hold cell that the final stage puts at
the end of a hop that a hop register drives directly; ``check-cells`` now
counts hold_endN as a hold buffer (commit 17679a7), and on R24's layouts
it then passes (hold buffers 3.0% of the cell area, SLVT 10.2% of the
cells).

2. Trials before the release
============================

The layout was judged on four trials in the working checkout, each a rerun
of the top's final stage on R23's routed database (R24D from placement),
with the partition unchanged, the sign-off's slack, electrical and clocks
groups (``signoff run ... --only slack,electrical,clocks``), and
``make check-crosstalk check-flat`` on the sign-off's layout and
parasitics of the trial. The changes are in the bound repair of the top's
final stage (``flow/dunefield_prach/final.tcl``).

===== ======================================================= ========== ========= ========== ============ ============ ===========
Trial Change on R23's flow                                    Setup SS   Hold FF   Clock slew Bound setup  Bound hold   Glitch SS /
                                                              sign-off   sign-off  TT         top / flat   top / flat   FF
===== ======================================================= ========== ========= ========== ============ ============ ===========
R23   (release run at f3fa61f, for reference)                 +5.9       +5.6      42.3       -28.7/-33.3  +1.3/+1.3    444 / 386
R24A  both factors in one session; every new hold cell        +45.7      +4.4      60.9       +7.0/+7.0    -6.6/-6.6    227 / 168
      moved to its loads; three rounds                                             (fail)
R24B  R24A, only cells driving over 20 um moved; a hold       +45.8      +4.4      66.0       +6.0/+6.0    +4.5/+4.5    230 / 177
      cell at each end of a held hop                                               (fail)
R24C  R24B, cells moved to 10 um short of their loads         +42.1      +5.5      47.5       +13.6/+13.6  +3.2/+3.2    268 / 212
R24D  R24C with BUFx12f hop repeaters                         -          -         -          -            -            -
===== ======================================================= ========== ========= ========== ============ ============ ===========

R24A's hold bound missed on two ends that a hop register drives directly,
u_pass_through.centre_stage[32] D (-6.6 ps) and u_candidate_picker.value[303]
SI (-4.2 ps). The hop nets are held through hold repair, which could not
pad them; R24B pads such an end with a BUFx2 at the end itself. R24A's and
R24B's clock slew misses are the centre stage's leaf nets, rerouted on lower
layers among the moved hold cells (the specification, section 10.6). R24D
stopped at the route stage with router markers left and was not judged.
R24C's final DEF (MD5 4a7d5d23...) is the one that run R24 rebuilt.
