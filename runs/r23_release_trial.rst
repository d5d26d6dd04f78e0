.. ===========================================================================
.. r23_release_trial.rst: second release 2.2 run, record item failed
.. ===========================================================================

==============================================
R23: second release 2.2 run, sign-off record
==============================================

Run R23 built both levels from a clean clone of commit f3fa61f beside the
locked limits, with an empty build folder and an empty HOME, and ran the
same sequence as run R20: the layouts, the whole and release sign-off runs
of both levels, ``make -k checks CHECKS_LAYOUT=signoff``, ``make handoff``,
the pictures and the cell reports. The partition's final DEF (MD5
8f292d21...) equals release 2.1's and the top's (MD5 d2fdb85f...) that of
trial R21O.

1. Verdicts
===========

============================================= ==== ===========================================================
Run                                           Exit Verdict
============================================= ==== ===========================================================
partition, whole                              0    SIGNOFF PASS prach_partition: 29 passed
partition, release                            0    SIGNOFF PASS prach_partition: 29 passed
top, whole                                    2    SIGNOFF FAIL dunefield_prach: 29 passed; failed: record
top, release                                  1    SIGNOFF FAIL dunefield_prach: 29 passed; failed: record
============================================= ==== ===========================================================

The top failed the record item alone::

    fail cell_area_um2: 3909.7, recorded as 3517.5 (within 70.3)
    fail wire_length_um: 4.36e+05, recorded as 4.2008e+05 (within 8.4e+03)

The recorded figures were release 2.1's. Release 2.2 adds 1,145 partition
pin buffers and the bound repair's cells on purpose, and the record had not
been run again on its layout. Every other item passed: setup +5.9 ps at
SS, hold +5.6 ps at FF, port registers inside their window.

2. Own checks
=============

``make -k checks`` on R23's sign-off layouts printed the following lines
(the four-state, pass-through, scan and picker lines as in run R20).

::

    check-flat: FAIL (worst setup -3.6 ps, worst hold 5.6 ps over 4 runs; func SS: setup -3.6 ps, 3 endpoints)
    check-clocks dunefield_prach: PASS (SS insertion 407 ps, skew 73 ps; FF insertion 264 ps, skew 58 ps)
    check-budgets: PASS (worst arrival margin 70.6 ps at u_partition_4/config_root[0] setup func SS)
    check-hold: PASS (prach_partition worst 6.2 ps, dunefield_prach worst 5.6 ps)
    check-cells: PASS (hold buffers 2.9 % of cell area, SLVT 10.2 % of cells)
    check_crosstalk: FAIL top func setup at SS: WNS -28.7 ps; flat func setup at SS: WNS -33.3 ps;
        444 nets over the noise margin at SS; 386 nets over the noise margin at FF

3. Cause of the flat and bound misses
=====================================

Both misses end on ``u_ingress_router.mode[0..2]`` (and ``ingress_ready``
in the bound), from the port ingress_data[63]. Its input tree carried
hold8062, a BUFx2 that the bound's hold repair had put on the tree's
shared wire (50.9 ps at SS), in front of both the mode decode and the
branch to ``u_ingress_router.word[63]``. The repair ran in a session that
read the extraction with the coupling counted as zero at both corners, so
it weighed the cell against setup without any coupling. With the coupling
counted twice the mode path missed by 28.7 ps (33.3 ps flat). With the
coupling grounded, as the sign-off reads it, the flat timing missed by 3.6
ps, where the top's own timing through the partition's views met it. At FF with no coupling word[63]'s hold
slack was 32.4 ps with the cell in place, of which the cell gave 18.6 ps
(probe of the R23 layout, not part of the checks). Run R24 carries the fix.

4. Glitch
=========

Of the 444 nets over the margin at SS, 289 were driven by BUFx2 cells, most
of them hold cells that the bound's hold repair inserted halfway along the
hops behind the hop repeaters, so that each drove the far half of a
heavily coupled wire (up to 20 fF of 24 fF coupled, holding resistance 3.5
kOhm at SS). Run R24 carries the fix.
