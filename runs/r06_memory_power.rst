.. ===========================================================================
.. r06_memory_power.rst: memory power views and partition re-run
.. ===========================================================================

==============================================
R06: memory power views and partition re-run
==============================================

.. image:: images/r03_partition_route.png
   :width: 360

The layout of R03 was not changed. The top's drop miss of R04 came from the
power that the sign-off command gave each partition, so the partition's whole
sign-off run was repeated at commit 02432e9 with memory views that carry the
specified memory power alone (``signoff run signoff/prach_partition.toml -j
12 --record``).

1. Cause
========

The sign-off power check adds ``power.macro_mw`` of the limits (1.5 mW for a
256x32 memory, 2.5 mW for a 128x64 register file) to whatever the memory's
Liberty view states. The kit's fake memories state an energy of 1.345 on each
clock edge of each clock pin (one on the 256x32 memory, a read and a write
clock on the register file), which at 1.125 GHz is 3.03 mW and 6.06 mW an
instance, and 128.9 uW of leakage. The R03 run read, per
partition:

.. code-block:: text

   u_covariance_memory_0.u_macro  fakeregfile_128x64  internal 6.06 mW  leakage 0.13 mW
   u_profile_memory_0.u_macro     fakeram7_256x32     internal 3.03 mW  leakage 0.13 mW
   macro_power_mw 54.72 of power_mw 62.66

The specification takes the memories at 1.5 and 2.5 mW for the drop target,
so the Liberty power was counted twice over.

2. Fix
======

``scripts/memory_views.py`` writes copies of the kit's two memory Liberty
files into ``build/memories/`` with every ``internal_power`` group removed
and the cell leakage set to zero, and fails when it finds no such group.
Timing arcs, pins and limits stay as the kit gives them. Both sign-off
configurations name these copies under ``[[macro]]``, and the make targets
that run the sign-off command build them first. A Liberty file with no
leakage entry was fed to the script once and it stopped with an error.

3. Result
=========

The run ended SIGNOFF OPEN with 26 checks passed and only ``mutants`` open,
as before. The figures that changed are given in the following table.

==================== ============ ============ ==========
Figure               R03          R06          Limit
==================== ============ ============ ==========
Power (workload)     62.66 mW     24.99 mW
Memory power         54.72 mW     17.03 mW     17.0 mW
Static drop VDD      0.28%        0.27%        0.6%
Static drop VSS      0.28%        0.28%        0.6%
Setup slack          +3.6 ps SS   +3.6 ps SS   0
Hold slack           +3.3 ps FF   +3.3 ps FF   0
Mutants (all)        24 of 30     24 of 30     85%
==================== ============ ============ ==========

The partition's own drop hardly moves, because its worst point lies on the
memory clock buffers far from the M5 pins, not in the memories. The top
draws each partition's power from this run, which is the purpose of the
change (R07).

.. code-block:: text

   total       24.99 mW on the run test=basic, mode func, corner TT
   drop/VDD    0.26914 % (at most 0.6), 1.88 mV at clkbuf_memory1180 (84.456, 93.15)
   drop/VSS    0.28029 % (at most 0.6), 1.96 mV at clkbuf_memory1176 (84.456, 42.66)
   mutants     80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

The benches of this run also drive scan_in with new data at every edge (see
R07). Glitch power is left out by the power check, and the memories' power
is the specification's estimate, so both figures above are estimates.
