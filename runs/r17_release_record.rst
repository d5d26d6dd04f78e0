.. ===========================================================================
.. r17_release_record.rst: second release 2.0 run, failed on its record
.. ===========================================================================

==============================================
R17: second release 2.0 run, record of power
==============================================

Run R17 built both levels from a clean clone of commit e21925e beside the
locked limits, with an empty build folder and an empty HOME, and ran the
whole and release runs of both configurations, the own checks and the
hand-off. Its layouts equal those of run R18 (final DEF MD5 8f292d21... for
the partition and c9804816... for the top).

The partition passed both runs, each ending with exit status 0::

    SIGNOFF PASS prach_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's whole run passed every check but the record, with exit status 2::

    fail power_mw: 207.95, recorded as 23.253 (within 0.465)
    SIGNOFF FAIL dunefield_prach (not signed off): 29 passed; failed: record

The top's figures had been recorded by a run with ``--only`` in a working
checkout whose partition sign-off folder did not match the partition's GDS,
so that run counted each partition at its Liberty power alone. Recorded
again with the partition's own run beside it, the top's power is 207.95 mW,
each partition at its run's 23.09 mW. The top's release run was stopped
without a verdict (exit status 143) once the record was known to fail. The
own checks and the hand-off ended with exit status 0, and their results are
those of run R18.

The static drop of the top was 1.26% on the worst rail with the pass-through
stages 210 um from the centre, where run R16 had 1.72% with 230 um.
