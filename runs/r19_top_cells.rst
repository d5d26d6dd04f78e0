.. ===========================================================================
.. r19_top_cells.rst: third attempt on the top's own cells
.. ===========================================================================

===========================================
R19: third attempt on the top's own cells
===========================================

Run R19 laid out the top with the fixes of release 2.1's plan (the
specification, section 2.2) in the working checkout, judged each layout at
placement and global route by ``make report-top-cells`` beside release
2.0's (run R18), and carried the last one to a whole sign-off run of the top
with ``--record``. The partition's layout was not rerun: its final DEF keeps
MD5 8f292d21..., as in R18. The top places 20,298 cells of its own against
29,432, and the whole run ended ``SIGNOFF PASS dunefield_prach: 29 passed``.

1. Analysis
===========

``make report-top-cells`` (``scripts/top_cells.py``) traces every cell that
layout adds to the net that it serves, and names the step, the stage and
the rule. On R18's layout it gives 12,230 added cells beside 17,202 from
synthesis. The route stage's repair inserted 5,738 buffers in 5,590 nets,
which its log gives as nets into or over the partitions. These are the
router's crosstalk cures, which no limit asks for. Placement
repair adds 2,800 buffers, 1,325 of them for long wires, hold repair 2,371,
2,112 of them on the pass-through's pass_in inputs, and synthesis writes
1,584 inverters behind the pass-through's registers. A probe of the route
stage with the cures off inserted no buffer. The plan that these findings
gave, with the saving expected of each fix, is the specification's section
2.2, written before the first layout below.

2. Layouts
==========

Each layout ran ``make top-final`` from the same synthesized netlist
(16,059 cells by the synthesis log, 16,051 by the sign-off's count) and was
judged by ``make report-top-cells`` and ``signoff run --only timing`` with an
``--out`` of its own. The layouts and their results are listed in the
following table.

====== ========================================= ======== =================================
Layout Change                                    Cells    Sign-off timing and electrical
====== ========================================= ======== =================================
R19A   the plan as written                       20,817   pass (setup +38.2, hold +7.5 ps)
R19B   the review's fixes: pass_in without port  19,379   slew fails on 100 pins at SS,
       buffers, hops held through every repair            worst 428.9 ps (limit 320)
R19C   route-stage repair free on the hops       20,241   5 pins over, worst 329.1 ps
R19D   one repeater on hops over 270 ps by the   19,801   1 pin over, 336.9 ps
       global-route estimate
R19E   R19D with routed slew repair at a 30%     19,786   3 pins over, 338.1 ps
       margin
R19F   hops over 230 ps                          20,099   6 pins over, 326.2 ps
R19G   one repeater on every hop                 20,293   slew passes, setup -4.7 ps
R19H   R19G with routed setup repair 10 ps in    20,298   pass (setup +3.8, hold +7.4 ps)
       hand
====== ========================================= ======== =================================

The review (design review, rows U1 to U4) was made on R19A. R19B held the
hop nets and their registers through every repair, because the repairs on
placement estimates buffered hops that met the slew limit as too near it.
Sign-off then read the unbuffered hops up to 35% slower than the flow's own
extraction (centre_stage[70]/D: 337 ps against 249 ps at SS) and over 40%
above the estimate on global routes (south_stage[139]/D: 326 ps where the
estimate had read under 230 ps), and the gap differed from hop to hop,
so no threshold on the estimate separated the hops that need a repeater.
R19D to R19F tried thresholds each derived from the gap that the previous
one showed. R19G gives every hop one BUFx4 at its midpoint instead, which
passes. Its one setup miss (u_centre_return.data_out[112] to
u_eigen_combiner.quad_sum[75], -4.7 ps) is read 7 ps worse by sign-off than
by the flow's extraction, so R19H keeps 10 ps in hand in routed repair.

The added cells of R18, R19A and R19H are listed by class and by the stage
that first holds them in the following table (place / clock tree / route).
Placement and global route show each fix: the cures' buffers go from the
route stage, and the pass-through's placement cells fall to its 528 output
port buffers once its hops are held.

================================= ====================== ==================== ====================
Class                             R18                    R19A                 R19H
================================= ====================== ==================== ====================
Pass-through hops and ports       2,616 / 1,054 / 4,430  1,998 / 517 / 507    528 / 796 / 1,297
Ingress fan-out                   346 / 61 / 482         295 / 76 / 86        295 / 58 / 50
Candidate broadcast               186 / 6 / 512          193 / 17 / 47        193 / 3 / 53
Power/eigen return path           151 / 6 / 564          145 / 0 / 5          145 / 0 / 3
Report path                       162 / 34 / 328         179 / 8 / 18         179 / 6 / 4
Scan chains, scan_en, reset       457 / 61 / 537         404 / 2 / 2          398 / 2 / 6
Clock                             0 / 237 / 0            0 / 271 / 0          0 / 230 / 0
Added by layout                   12,230                 4,770                4,251
Synthesis                         17,202                 16,047               16,047
Total as placed                   29,432                 20,817               20,298
================================= ====================== ==================== ====================

R19H also has 5 hold cells from the final stage. By step it adds 1,059 hop
repeaters, 1,038 other repair buffers, 702 port buffers, 1,222 hold cells
and 230 clock cells. ``make report-top-cells`` on R19H reads::

    Final layout: 20,298 own cells (16,047 from synthesis, 4,251 added by layout)
    pass-through hops and ports            2,621  every switching port is buffered 528, hold 1,038, slew on the hop's global route 1,055

3. Sign-off
===========

``signoff run signoff/dunefield_prach.toml --record`` on R19H took 19.8
minutes with 10 threads and ended::

    PASS  electrical   13 of 13 items passed, 70 s
    PASS  slack        36 of 36 items passed, 71 s
    PASS  clocks       10 of 10 items passed, 295 s
    PASS  ir           2 of 2 items passed, 494 s
    PASS  mutants      2 of 2 items passed, 1018 s
    SIGNOFF PASS dunefield_prach: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures were written to ``runs/signoff.csv``. The main ones against R18
are listed in the following table.

============================== ============= =============
Figure                         R18           R19
============================== ============= =============
Cells at synthesis             17,206        16,051
Cell area                      4,138.5 um2   3,517.5 um2
Wire length                    426,099 um    420,075 um
Setup SS / hold FF             +37.6 / +5.5  +3.8 / +7.4 ps
Power at TT, workload          207.95 mW     207.48 mW
Static drop, worst rail        1.26%         1.34% (VSS)
Port registers from the mean   -             41.0 ps at SS (limit 44.4)
Mutants, all / control         90 / 95%      90 / 95%
============================== ============= =============

The own checks on R19H's stage layouts (``make -k checks``) all passed,
with flat setup +10.8 ps and hold +2.5 ps, insertion 402 ps and skew 68 ps
at SS, hold buffers 2.8% of the block's cell area and SLVT 10.1% of its
cells. check-cells was seen to fail on a copy of the DEF in which one hop
repeater was renamed ``hop_spare_04330`` ("buffer or inverter of no known
step").

4. Not checked
==============

The thresholds of R19D to R19F were judged by sign-off's slew alone; a hop
that passes by a few ps in R19H is not read again at other corners than
sign-off's. The 30% routed slew margin of R19E found fewer nets than the
10% of R19D, which was not followed up, because R19G took it out of use.
The north stage's lead stays 3.4 ps inside the sign-off's window for port
registers, with no check of the flow's own.
