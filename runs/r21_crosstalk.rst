.. ===========================================================================
.. r21_crosstalk.rst: crosstalk bound, pin transitions and spine leaves
.. ===========================================================================

==================================================
R21: crosstalk bound, pin transitions, spine leaves
==================================================

Run R21 is the development of release 2.2's top in a working checkout, on
release 2.1's partition (final DEF unchanged). Thirteen layouts of the top,
R21A to R21M, were judged by the sign-off's timing and electrical groups
(``signoff run --only slack,electrical``), by ``make check-budgets`` and,
from R21H on, by ``make check-crosstalk`` on the sign-off's own extraction.

1. Starting point
=================

The crosstalk estimate (specification, section 10) read release 2.1's top
(run R20) as follows, in ps, with the SPEF reader of commit 7ce9b9d.

===================================== ========== ========
Figure                                Release    Release
                                      2.0 (R18)  2.1 (R20)
===================================== ========== ========
Setup bound, top, coupling x2, SS     see R22    -127.2
Hold bound, top, coupling x0, FF      see R22    -14.8
Setup bound, flat, SS                 see R22    -124.5
===================================== ========== ========

The worst setup paths ran from ``u_centre_forward.data_out`` through four
repair buffers to ``u_partition_3/sample_data[12]`` and
``u_partition_7/sample_data[12]``, 370 um away, whose nets are 40 to 72%
coupling. The worst hold paths ran from ``ingress_data`` into
``u_ingress_router.word``. The first measurement of the partition's pin
environment found every one of the 552 partition inputs above the
transition that the partition's sign-off assumes (a BUFx4 at the pin, 14.5
to 15.9 ps at SS), up to 177.6 ps (``u_partition_7/sample_valid``), and nine
outputs above the 5 fF load, up to 10.1 fF (``u_partition_7/scan_out[0]``).

2. Trials
=========

Each trial's change and figures are listed in the following table. Cells are
the top's own as placed, in the sign-off's copy of the layout. The glitch
counts of R21H to R21L were read before the SPEF reader was corrected
(design review, row X1), so they are low by about half and only compare
among themselves.

====== ============================================ ====== ====== ======= ======= ====== ========== ========
Trial  Change                                       Setup  Hold   Bound   Bound   Flat   Budgets    Cells
                                                                  setup   hold    setup
====== ============================================ ====== ====== ======= ======= ====== ========== ========
R20    release 2.1                                  +3.8   +7.4   -127.2  -14.8   -124.5 552 fail   20,298
R21A   spine leaves trimmed by flavour              +64.4  +6.5   -       -       -      -          20,341
R21B   a BUFx6f at every partition input            +27.1  +0.4   -91.6   -8.1    -      70 fail    20,876
R21C   centre forward band, BUFx8 at inputs         +39.4  +6.9   -87.0   -11.4   -      1,048 fail 21,002
R21D   BUFx12f at inputs                            +8.3   +5.1   -       -       -      219 fail   21,120
R21E   a BUFx6f driving each input buffer           +14.9  +5.4   -       -       -      pass       21,436
R21F   bound repair on this session's extraction    +14.4  +5.4   -67.3   +1.5    -      pass       21,635
R21H   long wires kept whole in extraction          +15.4  +5.4   -64.8   +1.2    -47.9  pass       21,624
R21I   bound repair on the open extractor's SPEF    +39.9  +5.4   -40.8   -3.4    -23.0  pass       22,623
R21J   BUFx6f hop repeaters, no downsizing          +33.3  +5.5   -25.5   -0.1    -4.8   pass       22,459
R21K   hop repeaters held against hold repair       +33.8  +5.4   -18.3   -4.1    +1.7   pass       22,708
R21L   two rounds of bound repair                   +28.0  +5.4   -30.6   -3.1    -10.1  -          22,811
R21M   R21L with 25 ps of bound setup margin        +28.2  +5.4   -28.1   -3.7    -7.6   -          22,856
R21N   constraints read again after each SPEF       +31.5  +5.4   -30.0   -2.5    -10.1  pass       22,733
R21O   early leaf trimmed, lead 27 ps               +5.9   +5.6   -28.7   +1.3    -33.3  pass       22,655
====== ============================================ ====== ====== ======= ======= ====== ========== ========

R21G read the bound's SPEF once for both corners in place of once a corner,
and gave -68.8 ps, as R21F did. A trial with the hops on M6 and M7 at twice the spacing overflowed one
gcell of M3 at global route, and with the lower layers' adjustment cut to
0.22 left 2,390 router markers, so the spacing was dropped.

3. Causes and fixes
===================

Spine leaves. Each row's delay chain ahead of its leaf driver stopped once
it was within half a cell (10 ps) of its target, which left row 3's spine
flops 17 ps after row 0's after routing. Each delay cell now takes the
threshold flavour that brings its cluster's mean nearest the target, and
the clusters end within 1.5 ps of their targets at CTS (R21A). The early
leaf keeps its whole cells, on which its lead was set.

Partition inputs. The top drives 16.5 fF of wire on average into each
partition input. A buffer at the pin restores the edge, but a buffer's edge
slows with its input's, and a single BUFx6f, BUFx8 or BUFx12f still missed
the partition's figure at FF on tens to hundreds of pins (R21B to R21D). A
BUFx6f placed beside each BUFx12f pin buffer sharpens the long net's edge,
and every pin then meets the assumption in all eight contexts (R21E). The
pin buffers cost 1,145 cells with the outputs' buffers.

Centre forward. ``u_centre_forward`` feeds every partition. Its registers
were pulled north by their sources, up to 390 um from the south rows. An
inclusive region of 60 um at the die's middle holds them (R21C), and the
worst budget margin rose from 9.9 to 69.8 ps.

Bound repair. After routing, the final stage sizes cells for setup on the
top's parasitics with every coupling counted twice, pads hold with none, and
routes the cells that moved. This session's extraction splits a long wire
into segments, where the sign-off's keeps it whole with the load at its far
end, and read the same ingress net 51 ps faster (R21F, R21H). The repair
therefore reads the open extractor's SPEF of the routed DEF (R21I). Hold
repair then traded hop repeaters down to BUFx2 for delay, whose weak hold let
neighbours throw the quiet hop wire, so the repeaters are BUFx6f and held
against resizing (R21J, R21K). A second round repairs what the rerouting
changed (R21L). The repair still read the bound 20 to 30 ps better than the
check did on the sign-off's extraction of the same layout, so neither a
second round nor a larger margin (R21M) closed it. The open extractor's SPEF
of the routed DEF timed exactly as the sign-off's (-30.6 ps on R21L), and
the difference lay in the session: the ports' delays count from the mean
clock arrival as it stood when the constraints were read, 23 ps early on the
estimated clock wires. The repair now reads the constraints again after each
SPEF (R21N), and the bound's misses fell to 3 setup endpoints and 1 hold
endpoint. R21N is the layout of the release run R22, and R21O that of R23
(``r22_release_trial.rst``).

R21N and R21O list the glitch counts of the corrected reader: 435 and 444
nets over the margin at SS. 300 of R21N's are driven by hold cells that the
bound's hold repair put behind the hop repeaters (specification, section
10.5).

4. Seen to fail on a bad input
==============================

``check-budgets`` was given the flat runs' environment files of release
2.1's layouts with every pin set to the partition's own figure, and passed.
With one pin's transition raised from 15.26 to 40 ps it failed (exit 1)::

    FAIL u_partition_5/sample_data[3]: slew 40.0 ps in func at SS, limit 15.3 ps

A file with a pin reading ``none`` failed with ``no load in func at FF``,
and a missing file failed as missing.

``check-crosstalk`` was given release 2.0's top SPEF with the coupling of
``clock_south`` raised twentyfold in a copy, and failed (exit 2)::

    clock     239   251   319   1.36   1  clock_south
    check_crosstalk: FAIL top func setup at SS: WNS -1591.0 ps; ...

A sign-off folder without parasitics failed with ``top_func_setup.log has no
figures``.

5. Not checked
==============

The trials were judged by the sign-off's timing and electrical groups only.
DRC, LVS, IR drop and the other groups ran in the release run R22.
