.. ===========================================================================
.. r16_release_trial.rst: first release 2.0 run at one commit
.. ===========================================================================

=======================================
R16: first release 2.0 run, stopped
=======================================

Run R16 built both levels from a clean clone of commit 35d18bd
beside the locked limits, with an empty build folder and
an empty HOME, and started the whole and release runs of both
configurations. The layouts of the clone were bit for bit those of the
working checkout (final DEF MD5 8f292d21... for the partition and 25545d52...
for the top). It decided two changes and was stopped before its own checks
and hand-off, because the release needs both changes at one commit.

1. Partition
============

The whole run and the release run of the partition passed every check but
``record``, 28 in all, with the lock compared. The record still held release
1.1's figures::

    fail cell_area_um2: 3342.2, recorded as 6509.5 (within 130)
    fail synth_cells: 21777, recorded as 41043 (within 821)
    fail power_mw: 23.087, recorded as 24.988 (within 0.5)
    SIGNOFF FAIL prach_partition (not signed off): 28 passed; failed: record

Both runs ended with exit status 1 or 2 from the run itself. The
partition's figures were then written to ``runs/signoff.csv`` by a run with
``--record`` on the same layout.

2. Top
======

The whole run of the top failed the static drop of VDD::

    fail drop/VDD: 1.7194 % (at most 1.4), 12 mV at input289 (114.183, 485.19)

The drop was worst on the spine's top row of cells, where the 528 input
buffers of pass_in and the north pass-through stage stood, 15 um from the
die edge and 25 um beyond the last row of VDD bumps (at y = 460 um on the
40 um grid). Every other 20 um band of the die stayed at or under 1.26%.
With the pass-through stages 210 um from the centre instead of 230 um, the
north stage stands 35 um inside the edge and the drop of the same
configuration's ``--only ir`` run is 1.07% (VDD and VSS within 1.4%). The
top's release run was stopped once that was known, without a verdict (exit
status 143), and the whole run was left to finish its DRC for information.

A stale congestion report was also found: the router writes none when
nothing overflows, so in a working checkout the route stage could read an
earlier run's report and stop on 689 gcells that no longer overflowed. The
stage now removes the reports before it routes. A clean build, as in R16, is
not affected.

3. Not run
==========

The own checks, the hand-off and the top's release run were not run on
commit 35d18bd.
