.. ===========================================================================
.. r27_preamble_search.rst: preamble mapping and the slowest ingress rate
.. ===========================================================================

==================================================
R27: preamble mapping and the slowest ingress rate
==================================================

Run R27 measured the detector of release 2.2 and of release 2.3 in the top
testbench, on the vectors of commit 767b345, under the sign-off's bench
(``signoff run signoff/dunefield_prach.toml --only design,bench``) and by
repeating the workload's run from its command file with other
``+word_cycles`` values.

1. Preamble index
=================

Release 2.2 counted zones upward from bin 0 and reported the zone as the
preamble index, where TS 38.211 advances preamble v by v N_CS samples. The
run roots now holds preambles of shift 1 to 15 on zone widths 7, 13, 15, 20
and 70, whose expected preamble and advance are typed into the vector
generator from the standard. On release 2.2's RTL it fails with lines such
as the following::

    got 4244d925 (detection preamble 9, timing advance 19 ...), expected 40409925 (detection preamble 1, timing advance 2 ...)
    got 4042527b (detection preamble 1, timing advance 9 ...), expected 4200927b (detection preamble 8, timing advance 2 ...)
    got 40425206 (detection preamble 1, timing advance 9 ...), expected 40085206 (detection preamble 0, timing advance 33 ...)
    got 405351cd (detection preamble 1, timing advance 77 ...), expected 403391cd (detection preamble 0, timing advance 206 ...)

The first two are root 101 at zone width 13 (preamble 1) and root 13 at
zone width 15 (preamble 8), the third a preamble 0 delayed past its zone,
the fourth zone width 70, where only preamble 0 exists. Every other top run
fails on release 2.2's RTL too, because every regenerated top case holds
preambles of shift 1 or more. On release 2.3's RTL (commit f9fc5e1 and on)
all twelve runs pass, in 13.0 s of simulation together.

2. Occasion time
================

The workload holds three occasions of 64 antennas with eight detections
each (factor 0), at zone widths 55, 13 and 55, the first two with every
peak at bins 199 to 255. The cycles between the acceptance of consecutive
opening words and from each end word to its trailer are listed in the
following table. Release 2.2's figures were taken against a copy of the
reports written with its own mapping, so that the run reaches its figure.

============================ ================ ================
Figure, cycles               Release 2.2 RTL  Release 2.3 RTL
============================ ================ ================
Opening words, 1 word/cycle  37,793           35,961
Opening words, 2.32 a word   49,536 (fails)   47,704
Opening words, 2.35 a word   -                47,971
Opening words, 2.36 a word   -                48,060 (fails)
End word to trailer          28,733 to 27,908 26,901 to 26,900
============================ ================ ================

With release 2.3 the other phases take 35,961 - 8,898 = 27,063 cycles, so
48,000 cycles leave 20,937 for the load, or 2.353 cycles a word. The rate is
stated as 2.35, for which the sum gives 47,973, and the workload runs at
``+word_cycles=2.35``. The measured interval is two cycles under the sum,
because the gap after the end word falls while ingress is closed anyway.
The bench does not check its own pacing against the mean. It rests on the
gap rule, which the 11,743 cycles between the intervals at 1 and 2.32
cycles a word bear out (8,898 x 1.32 = 11,745).
