.. ===========================================================================
.. r12_noise_floor_eco.rst: noise-floor ECO on release 1.0's routed top
.. ===========================================================================

==============================================
R12: noise-floor ECO on release 1.0's routed top
==============================================

The detection rule gains a configured noise floor (the interface
specification, section 4.2), made as an ECO on release 1.0's routed top at
commit 3415a1d. The runs below were made on the working tree between commits
f6cf043 and 03e1f9d, with release 1.0's databases rebuilt by make and found
equal to run R10's (final DEF and SPEF of both levels compared byte for
byte). The partition is not touched.

1. Patched logic and budget
===========================

The RTL patch (``eco/rtl.patch``) adds 36 registers to the spine: five each
for the router's pending, active and record copies of F, five data bits of
the upper spine stage, ten in the detector's two-entry record queue, and the
occasion's exponent and floor decision (five and one). The added logic,
written against release 1.0's registers in ``eco/noise_floor_cells.sv``,
synthesizes to 264 cells. The threshold's operand can need one inverter for
each of its 39 bits, where a load read the estimate inverted, and repair was
allowed a fifth more, so the configuration's budget of added cells is 360.

2. First attempts
=================

The first layout computed the floor comparison in the multiply cycles, from
the occasion's exponent register through a 39-bit compare and a multiplexer
into the shift-and-add threshold. Its worst path, from
``u_detector.floor_exponent[1]`` to ``u_detector.threshold[28]``, missed by
31 ps at placement and by 37 ps after routing, against +85.9 ps on the same
endpoints in release 1.0. The estimate is settled when an occasion starts
and holds until its trailer, so the comparison was registered beside the
exponent at the occasion's start (``floor_binds``).

The second layout met timing, but sign-off's equivalence check found 24
threshold registers whose next state differed from the patched RTL. The
layout kept release 1.0's zero guard behind the new operand and changed only
the operand's low 32 bits, which is the same function in every reachable
state, but the proof starts from any register state (``floor_binds`` set
with bits 32 to 38 of the estimate set, or clear with a zero estimate). The
RTL now states the guard behind the operand, as the layout builds it, and
the operand covers all 39 bits. equiv then passed.

3. Result
=========

The third layout placed 307 cells and rerouted 447 nets. The cells added are
given by type in the following table.

================================== =====
Cells                              Count
================================== =====
SDFHx1, SDFHx2, SDFHx3 (registers) 36
INVx1, INVx2                       101
AO and OA gates                    84
AND, OR, NAND and NOR gates        61
OAI and AOI gates                  25
BUFx2, BUFx3 (repair)              4
================================== =====

No start cell was moved, removed or resized (DEF components compared with
release 1.0's), and four added cells were legalized more than 4 um from
their targets. The placed cells and their locations are listed in
``build/eco/reports/eco_cells.txt`` by ``make eco-layout``, and the
rerouted nets in ``eco_nets.txt`` beside it. The operand pins found were 98,
and 195 other leaf pins of the estimate kept it. Each new register sits on
its nearest neighbour's clock leaf (ten leaf nets gained a register) and
ahead of that neighbour in its chain. Repair touched the added cells alone:
four buffers, 99 resized added cells and no hold buffer. The router ended
with no violation after five passes.

The touched paths at SS (setup) and FF (hold) are given in the following
table, from the ECO's own extraction.

=========================================== =========== ===========
Path                                        Release 1.0 ECO
=========================================== =========== ===========
Setup into the threshold registers          +85.9 ps    +11.5 ps
Hold into the threshold registers           +29.7 ps    +29.7 ps
Setup into the new registers                -           +44.1 ps
Hold into the new registers                 -           +32.3 ps
Worst setup of the whole top                +29.3 ps    +11.5 ps
Worst hold of the whole top                 +6.1 ps     +6.1 ps
=========================================== =========== ===========

The worst path after the ECO runs from ``u_detector.floor_binds`` through
the operand multiplexer and the shift-and-add to ``u_detector.threshold[40]``.
Sign-off's checks on this layout, run with ``--only equiv,frozen,goals,slack``
and their own output folder, gave the following lines.

::

    PASS  frozen       5 of 5 items passed, 116 s
    PASS  equiv        6 of 6 items passed, 157 s
    PASS  slack        36 of 36 items passed, 278 s
    figures: period_ns=0.888 setup_slack_ns=0.018044 hold_slack_ns=0.005926

Scan shift through all 36 chains passed on the second layout's netlist
(chains of 1,570 to 1,815 flops). The whole sign-off of the ECO level, its
own checks and the hand-off from its layout are in the release run, R13.

.. image:: images/r12_eco_cells.png
   :width: 600

The picture shows the spine in two panels, the north half on the left. The
ECO's cells are red and the rerouted nets yellow over the faint start
layout. The router's copies stand at the north edge, the upper stage's five
bits midway, and the detector's queue, exponent and operand logic at the
centre.

4. Not checked
==============

The frozen table does not compare connectivity, so the moved operand pins
rest on the equivalence checks. Timing here is the ECO script's own at SS
and FF in func mode; both modes and corners are judged in R13.
