.. ===========================================================================
.. r03_partition_route.rst: partition clock tree, routing and sign-off
.. ===========================================================================

==================================================
R03: partition clock tree, routing and sign-off
==================================================

.. image:: images/r03_partition_route.png
   :width: 360

The placed partition of R02 was taken through the clock tree, hold repair,
routing, routed repair, fill and GDS at commit 2d8cf03 (``make partition``,
eight threads), and the sign-off command was run on it in full. Four runs of
the back end decided its settings, as the following table shows.

=== ========================================= ======== ========== ======== ========= ======= ==========
Run Change                                    Stage    WNS / TNS  Hold     Overflow  Markers Cell area
=== ========================================= ======== ========== ======== ========= ======= ==========
A   LVT tree, memory clock pins on leaves     cts      +25.7 / 0  -98 (1)  n/a       n/a     9,748 um2
B   SLVT tree, small buffer for each memory   cts      +19.9 / 0  -97 (1)  n/a       n/a     9,724 um2
C   BUFx12 for each memory clock pin          final    +2.2 / 0   +6.7     3 edges   3       9,931 um2
D   M5 closed over the memory pin edges       final    +0.6 / 0   +6.3     0         0       9,932 um2
=== ========================================= ======== ========== ======== ========= ======= ==========

(1) before hold repair. Times are in ps at SS for setup and FF for hold.

In run A the LVT tree reached 267 ps of insertion against the partition's
250 ps budget, so the tree was built of SLVT buffers. Hanging the memory clock
pins directly on register leaves gave 191 ps of slew there, and a small
buffer per memory left the memories 60 ps late, so each memory clock pin now
has its own BUFx12 on the parent net of the nearest register leaf. Run C left
three router markers at one covariance memory's ``wmask_in[62]`` pin beside
its M4 supply bar, which other router seeds and via-in-pin settings did not
clear. An M5 obstruction over each memory's pin edge during routing cleared
them in run D and is removed before the database is written.

The sign-off run of run D gave the figures in the following table.

==================== ================= =====================
Figure               Result            Limit
==================== ================= =====================
Setup slack          +3.6 ps SS        0
Hold slack           +3.3 ps FF        0
Insertion delay      195 ps SS         250 ps (budget)
Skew                 18 ps             25 ps (budget)
Clock pin slew       38.6 ps TT        60 ps
Router, DRC markers  0, 0              0
Static drop          0.28%             0.6%
Utilization          55.8%
Power (workload)     62.7 mW
Coverage (lines)     99.4%             90%
Coverage (branches)  99.0%             90%
==================== ================= =====================

Every check passed but two. ``mutants`` stays open at 24 of 30 (see the
pending list), and ``record`` failed because ``runs/signoff.csv`` had no row
yet, so the run was repeated with ``--record``. The worst setup and hold
paths are port paths against their budgets, not register-to-register paths.

.. code-block:: text

   hold/func/FF     0.003325 ns, scan_in[1] to u_eigen_engine.result[0][11]$_DFFE_PP_/SI
   setup/func/SS    0.003604 ns
   taps             12.42 um (at most 30); 0 cells are too far
   rtl              0 differences from the RTL in 64 random runs of 20000 cycles
