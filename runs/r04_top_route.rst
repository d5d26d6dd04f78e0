.. ===========================================================================
.. r04_top_route.rst: top placement, clock trunk, routing and sign-off
.. ===========================================================================

======================================================
R04: top placement, clock trunk, routing and sign-off
======================================================

.. image:: images/r04_top_route.png
   :width: 200

.. image:: images/r04_top_centre.png
   :width: 320

The top was placed on the routed partition's views of R03, given its clock
trunk and H-tree, routed, merged to GDS and run through the sign-off command
at commit 07e013d (``make top-final top-gds top-picture``, eight threads).
The die follows the frozen partition outline: two 135.594 um partitions on
either side of a 40.014 um spine, and four rows of 135.54 um with 9.996 um
channels, give 311.202 x 581.040 um. The runs that decided the flow are
listed in the following table (slack in ps, setup at SS and hold at FF).

======================================= ========== ========= ========= ======== ===
Run                                     Stage      WNS       Hold      Overflow DRC
======================================= ========== ========= ========= ======== ===
placed partition views                  place      -108.3    -         -        -
views of the partition after its tree   cts        -262.9    +7.4      -        -
same, routed                            route      -177      +6.3      1 gcell  0
routed partition views (A)              final      +28.9     +6.1      0        0
trunk width fixed, names fixed (C)      final      +28.0     +3.5      0        0
C at sign-off                           sign-off   +23.6     +3.3      0        0
======================================= ========== ========= ========= ======== ===

The placed partition's view had no clock tree, so its clock pin loaded the
top with 815 fF and every partition path arrived 1,080 ps late. With views
from the clocked and then the routed partition, the worst paths became the
partitions' scan chains, which run up to 520 um of spine between the scan
ports and a partition. Those ports take a second setup cycle in func mode,
where scan_en is held low (see the constraints), and every other path met.
An M6 to M7 global-route adjustment of 0.10 cleared the last overflowing
gcell. The trunk's double width of 0.064 um is not a legal M6 or M7 width, so
the router had fallen back to the minimum, and the trunk now uses 0.16 um at
twice the minimum spacing.

The clock pins of the eight partitions arrive at 199 to 200 ps at SS, against
the 230 ps budget, and every spine flop lies on one of four leaf clusters
whose delay chains match the partitions' published insertion. The own check
of clock arrival on the sign-off layouts reads 450 ps of insertion at SS (limit 595
ps) and 33 ps of skew (limit 100 ps) over the whole domain. The spine holds 34,168 of its own
cells (31,780 logic, 2,107 hold buffers), hold buffers take 3.3% of its cell
area and SLVT 6.0% of its cells.

The sign-off run passed lock, design, bench, coverage, mutants, gatesim,
size, equiv, rtl, structure, crossings, placement, macros, grid, routing,
lvs, power, parasitics, corners, slack (36 of 36), clocks, electrical, sdc,
constrained and exceptions. Two items failed:

.. code-block:: text

   ir  drop/VDD  2.07 % (14.5 mV, at most 1.4 %), near (136.9, 5.7) um
   ir  drop/VSS  2.67 % (18.7 mV, at most 1.4 %), near (174.3, 576.2) um

Each partition draws 62.7 mW in its own run, against the 25 mW that the
40 um bump pitch and the 1.6 um M8 and M9 straps of the specification were
sized for, and the partitions' pins alone see up to 12.2 mV of the top's
9.8 mV share. Of each partition's 62.7 mW, 54.7 mW is memory power:
the sign-off power check counts the fake memories' own Liberty internal
power (37.7 mW a partition) and adds the specified 1.5 and 2.5 mW a macro (17
mW) to it. With the specified memory power alone a partition would draw
about 25.7 mW, close to the estimate. The next step is memory views whose
power is the specified figure, and then a denser bump array or a heavier
mesh if the drop still exceeds the share. Both items stand in the pending
list.
The drc check had judged 63 of its 378 windows when the run was stopped,
after about 50 minutes, so drc, levels, goals, faults and record were not
reached in this run. The partial markers included rules that stock blocks
do not break (M4.W.5 near x = 164.7 um, y = 265 to 268 um, M5.W.5, M2.S.2,
M2.S.6 and M3.A.1); they are not yet diagnosed.
