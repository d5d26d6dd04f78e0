.. ===========================================================================
.. r01_partition_synthesis.rst: first synthesis of the partition
.. ===========================================================================

==========================================
R01: first synthesis of the partition
==========================================

The partition was synthesized at 0.888 ns with the SS LVT and RVT libraries,
once for each value of BUTTERFLY_UNITS, at commit 133fd6f (``make synth``).
The counts are given in the following table.

================ ======== ========= ==============
BUTTERFLY_UNITS  Cells    Registers Planned cells
================ ======== ========= ==============
1                41,053   6,280     24,000
2                44,803   6,789     24,000
================ ======== ========= ==============

One unit lies nearer the plan, so BUTTERFLY_UNITS is 1. Both counts are well
above the planned 24,000 and below the specification's ceiling of 48,000
cells. The excess is function, not padding: the power streamer forms 16
squares a cycle (about 7,100 cells), and the covariance and eigen engines need
about 9,100 and 9,600 cells for their two-stage multipliers and accumulators.
The outline therefore follows the real netlist at 54% utilization and grows
from the plan's 116 um to 133.4 um. The report's own lines were:

.. code-block:: text

   cells 41053
   registers 6280
   area 8986.181
   worst slack -120.5233
   slacks are by ideal clocks and wires by fan-out alone, before any repair

The negative slack is the tool's estimate before sizing and is closed by
placement (R02). Nothing beyond synthesis was run in this record.
