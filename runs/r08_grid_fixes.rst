.. ===========================================================================
.. r08_grid_fixes.rst: spine straps, partition stacks and memory vias
.. ===========================================================================

======================================================
R08: spine straps, partition stacks and memory vias
======================================================

.. image:: images/r08_top_route.png
   :width: 200

The three misses of R07 were mended in the supply grids, the top was built
again from its floorplan, and both levels were run through the sign-off
command in full at commit 71eed52 (``make views gds``, then ``make top-gds``
with the partition's views, ``signoff run`` on the partition with ``-j 10``
and on the top with ``-j 14``, both with ``--record``).

1. Changes
==========

The changes and the miss that each one answers are listed in the following
table.

================================================ ===================================
Change                                           Miss of R07
================================================ ===================================
Spine M5 straps at 5 um per rail instead of 10,  drop in the port-buffer rows and
with a pair within 4 um of each spine edge       the pass-through bands
One M6 strap of VDD in the south end row and     drop in the end rows, up to 8 um
one of VSS in the north end row                  from an M6 strap of one net
M6 and M7 straps over each partition, at the     M6.W.2 and V7.M7.EN.1 in the
spine's pitches, in place of M5 to M8 stacks     partitions' via stacks
Supply vias removed where a memory's M4 bar      M4.S.2 at the memories' pin edge
meets a pin within 48 nm (ten a partition)
================================================ ===================================

The strap pitches were chosen on the routed top of R07 by building its
grid again in the router's own tool and solving its drop with sign-off's
instance powers and feed points. That estimate read 14.7 and 20.8 mV for
the grid of R07 (sign-off 14.3 and 19.3 mV) and 6.9 and 6.9 mV for the
new spine straps. Edge straps alone, or end-row straps alone, left 10.9 and
10.6 mV, because the M1 and M2 rails between straps 5 um apart carry up to
4.5 mV. The M6 and M7 straps over the partitions were judged by the kit's
deck on eight 10 um windows of the new GDS (partition stacks at both
columns, the spine's two ends, a memory pin edge and a partition corner),
which found no rule beyond those of stock blocks. The same method found six
M6.W.2 markers in one such window of the GDS of R07.

The partition's final stage removes the memory vias after fill and before
the database is written. Its layout and timing did not otherwise change.

2. Results
==========

The partition's run ended SIGNOFF OPEN as in R06, with 26 checks passed and
only ``mutants`` open (24 of 30). Its timing, power and drop figures are
those of R06 (setup +3.6 ps, hold +3.3 ps, 24.99 mW, 0.27% and 0.28%), and
grid, ir, lvs and drc passed after the via removal.

The top's flow reported +29.3 ps of setup and +6.1 ps of hold after its
final stage, with no router violation. A first whole run of the top stopped
after its ir check, because the two pending rows for the drop now failed as
stale (the drop items themselves passed). The rows were removed and the run
was started again. Its ir check had read the following.

.. code-block:: text

   VDD  Worstcase IR drop: 7.46e-03 V  Percentage drop: 1.07 %
   VSS  Worstcase IR drop: 7.01e-03 V  Percentage drop: 1.00 %

The worst VDD point is now at the pins of ``u_partition_0`` (7.5 mV, against
3.6 mV in R07), because the partitions reach the mesh at the crossings of
the M6 and M7 straps rather than at every M5 and M8 crossing. The worst VSS
point lies in the spine at (174.3, 518.9) um, in the north pass-through band.
With the partition's own 0.28% the total stays under 2%.

The second whole run of the top ended SIGNOFF OPEN, with 28 checks passed
and only ``levels`` open, because the partition's own run is OPEN
(mutants). drc passed on 378 of the die's 1,888 windows. The figures are
given in the following table against R07.

==================== ================== ================== ==========
Figure               R07                R08                Limit
==================== ================== ================== ==========
Setup slack          +23.6 ps SS        +18.8 ps SS        0
Hold slack           +3.3 ps FF         +6.1 ps FF         0
Static drop VDD      2.04% (14.3 mV)    1.07% (7.5 mV)     1.4%
Static drop VSS      2.76% (19.3 mV)    1.00% (7.0 mV)     1.4%
DRC beyond stock     2,268 markers      0                  0
Power (workload)     226.8 mW           226.9 mW
Mutants (all)        26 of 30           26 of 30           85%
Coverage             99.6% and 99.5%    99.6% and 99.5%    90%
==================== ================== ================== ==========

.. code-block:: text

   drop/VDD   1.0654 % (at most 1.4), 7.46 mV at u_partition_0 (67.872, 508.698)
   drop/VSS   1.0009 % (at most 1.4), 7.01 mV at load_slew1960 (174.339, 518.94)
   setup/func/SS  0.018758 ns, ingress_data[50] to u_ingress_router.mode[1]$_DFFE_PP_/D
   hold/func/FF   0.006086 ns
   deck       ran 258 rules; 292828 markers lie in 13 rules that stock blocks
              break too, and are not judged
   SIGNOFF OPEN dunefield_prach (not signed off): 28 passed; open: levels

The project's own checks on the layouts of these two runs (``make -k checks
CHECKS_LAYOUT=signoff``) all passed, with the figures in the following table.

=================================== =================== ===================
Check                               R05                 R08
=================================== =================== ===================
Flat setup, worst of SS             +13.3 ps            +8.9 ps
Flat hold, worst of FF              +3.3 ps             +6.1 ps
Insertion delay, SS and FF          449.6 and 295.8 ps  450.5 and 296.0 ps
Skew over the domain, SS and FF     33.5 and 39.7 ps    35.5 and 41.5 ps
Hold buffers, share of cell area    3.1%                3.1%
SLVT, share of cells                8.9%                9.0%
Scan shift                          36 chains           36 chains
Pass-through, power streams         3 and 3 flops       3 and 3 flops
Four-state run                      0 unknown values    0 unknown values
=================================== =================== ===================

Flat timing still reads 214 drivers without parasitics. Each of them drives
a net with no load (205 CON and 8 SN outputs of full adders that nothing
reads, and one tie cell), which the netlists of both levels show, so no
timed path crosses them.
