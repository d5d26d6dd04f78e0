.. ===========================================================================
.. r07_top_signoff.rst: whole sign-off run of the top
.. ===========================================================================

======================================
R07: whole sign-off run of the top
======================================

.. image:: images/r04_top_route.png
   :width: 200

The routed top of R04 (layout unchanged) was run through the sign-off command
in full at commit 3df952d, after the partition's run of R06 (``signoff run
signoff/dunefield_prach.toml -j 11 --record``). It took 71 minutes, most of
them in the DRC deck on 378 of the die's 1,888 windows. This is the first
whole run of the top that reached every check.

1. Verdict
==========

The run ended SIGNOFF FAIL with 26 checks passed, ``drc`` failed, and ``ir``
and ``levels`` open. The levels check is open because the partition's own
run is OPEN (mutants). The drc check found three rules that stock blocks do
not break.

.. code-block:: text

   fail rule/M4.S.2: 12 of 'Min. horizontal spacing between M4 : 40nm'
        at (34.12, 553.36) in dunefield_prach, (277.04, 125.97) ...
   fail rule/M6.W.2: 1888 of 'Max. vertical width of M6 : 640nm'
        at (176.99, 62.32), (179.69, 62.32), (182.39, 62.32) ...
   fail rule/V7.M7.EN.1: 368 of 'Min. enclosure of V7 by M7 on at least two
        opposite sides : 11nm' at (177.18, 59.10) ...
   note: the deck ran on 378 of the die's 1888 windows
   note: 263642 markers lie in 13 rules that stock blocks break too

The M6.W.2 and V7.M7.EN.1 markers lie in the via stacks that joined each
partition's M5 straps straight to the M8 mesh. Over a 0.12 um strap, the
stack's M6 pad was 0.054 x 1.536 um (taller than the 0.64 um that M6 allows
across its direction) and its M7 pad no wider than the V7 cuts, whose end
cuts sat flush with it. The M4.S.2 markers lie inside the partitions, at the
pin edge of the profile memories in the column at x = 101.412 um. There a
partition M5 strap crosses the memory's M4 supply bar, and the M4 enclosure
of its via stands 37 nm from the wire on the neighbouring pin. The
partition's own run leaves out every M4 marker inside a memory's pin area
as the abstract's own (its window reports hold 54 such M4.S.2 markers, none
of them counted), and its 40 sampled windows need not cover these places.
The top's run reads the partition from its GDS, where the memory has no
layout, and counts them.

The partial markers of R04 (M4.W.5, M5.W.5, M2.S.2, M2.S.6, M3.A.1) were in
the 0.6 um margin that each window carries around it, and none of them
appears among the markers that touch a window.

2. Static drop
==============

With each partition at the 24.99 mW of its own run, the top draws 227 mW, but
the drop hardly moved from R04.

.. code-block:: text

   drop/VDD  2.0391 % (at most 1.4), 14.3 mV at input599 (136.863, 575.91)
   drop/VSS  2.7609 % (at most 1.4), 19.3 mV at input612 (174.312, 575.1)
   note: static, with ideal supplies: VDD at the 672 points of power.sources;
         VSS at the 588 points of power.sources

The drop of R04 was therefore not the partitions' doing. The partitions' own pins see at
most 3.6 mV (VDD) and 4.9 mV (VSS). Every pin above the share belongs to the
spine, and the worst lie in the port-buffer rows of the die's north and south
ends and in the pass-through band at y = 520 um. The profile of the drop
across the spine in those rows, read from ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``, is given in the following table.

====================== ============================ ============================
Rows                   VDD, west edge to east edge  VSS, west edge to east edge
====================== ============================ ============================
y 570 to 581 um        14.3 to 5.8 mV               11.1 to 19.3 mV
y 520 to 540 um        11.2 to 5.9 mV               6.9 to 12.0 mV
y 300 to 310 um        4.0 to 2.6 mV                3.2 to 5.0 mV
y 0 to 12 um           14.3 to 7.8 mV               5.7 to 10.6 mV
====================== ============================ ============================

The spine's M5 straps stood at 10 um per rail, so the west edge had no VDD
strap within 7.5 um and the east edge no VSS strap, and the M1 and M2 rails
between straps carried the port buffers' and pass-through flops' current
over up to 5 um. In the end rows the last M6 strap of one net stopped up to
8 um short. R08 gives the grid change that followed.

3. Scan ports in the operating mode
===================================

The exceptions check lists the two-cycle setup on scan_in and scan_out
(``constraints/dunefield_prach_func.sdc``, lines 87 to 90) as needing the
project's proof or assertion. Both benches now change scan_in at every clock
edge in every func run. All 22 gate-level runs of the top (synthesized and
final netlists, three random starts and all ones) passed with it, and so did
the partition's. To see the bench fail, the top bench was built on the routed
top netlist with the simulator's Verilator mode and the kit's cell models,
and run with and without ``+scan_enable_at=3000``, which raises scan_en for
four cycles. The results are given in the following table.

=============================================== =========== =====================
Run                                             Wall time   Result
=============================================== =========== =====================
short, partitions as RTL                        6 min 27 s  BENCH PASS
short, +scan_enable_at=3000                     12 s        BENCH FAIL, 20 errors
edge, partitions as RTL                         4 min 43 s  BENCH PASS
edge, +scan_enable_at=3000                      19 s        BENCH FAIL, 20 errors
short, partitions as their routed netlist       28 min      BENCH PASS
short, same, +scan_enable_at=3000               47 s        BENCH FAIL, 20 errors
=============================================== =========== =====================

.. code-block:: text

   ERROR cycle 3001: pass_out differs from pass_in of three cycles before, first at bit 1
   ERROR cycle 3272: occasion 2 admitted while 10 report words of earlier occasions were untaken
   BENCH FAIL: 20 errors in test short

The failing runs stop at the error limit within 450 cycles, and every error
comes from the spine's chains, so no failing run shows a partition chain's
own effect. The run with all 36 chains present passes. The bench's process
ends with status 0 after BENCH FAIL, so only its last line tells the result
(sign-off reads that line).

4. Other checks
===============

.. code-block:: text

   slack     36 of 36 items passed
   gatesim   22 of 22 items passed
   power     each prach_partition counts with the 24.99 mW of its own run
   mutants   2 of 2 items passed (survivors listed in the report)
   lvs       traced to their pins, and not checked inside: prach_partition
