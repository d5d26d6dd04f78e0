.. ===========================================================================
.. r02_partition_placement.rst: first placement of the partition
.. ===========================================================================

==========================================
R02: first placement of the partition
==========================================

.. image:: images/r02_partition_place.png
   :width: 360

The partition was floorplanned at 54% utilization, its flops swapped to scan
flops, globally placed, stitched into four chains of 1,570 flops, repaired and
legalized at commit 133fd6f (``make place``, four threads). The memory rows
lie along the north and south edges of the east half, with the IFFT engine's
region in the band between them and every port on the west edge. The results
at SS with scan flops, clock gates, 5% OCV, 27 ps of uncertainty and an ideal
clock are given in the following table.

======================== ==================
Item                     Result
======================== ==================
WNS at SS                +33.9 ps
TNS at SS                0
Worst hold at FF         -76 ps (before the clock tree)
Utilization              54.4%
Core                     133.43 x 133.38 um
SLVT cells               3,649 of 41,997 (8.7%)
Static drop, estimate    0.57% VDD, 0.55% VSS
======================== ==================

The hold misses lie almost all on port paths, whose -80 ps minimum budgets
put hold repair inside the partition as planned, and are left for the stage
after the clock tree. The drop figure is a vectorless estimate at 61 mW plus
the specified memory power, only 0.03 points under the partition's share, so
it is rechecked with the workload's activity at sign-off. Global routing,
the clock tree and hold repair were not run in this record.

.. code-block:: text

   Utilization: 54.4%
   worst slack max 33.87
   tns max 0.00
   Place: SLVT 3649 of 41997 cells (8.7 %)
