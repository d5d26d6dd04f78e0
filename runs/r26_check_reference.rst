.. ===========================================================================
.. r26_check_reference.rst: port reference of the flat and crosstalk checks
.. ===========================================================================

=====================================================
R26: port reference of the flat and crosstalk checks
=====================================================

The top's constraints count every port delay from the register that
``at_mean_arrival core_clk`` picks, the one nearest the mean clock arrival
as the constraints are read. Run R26 compares the register and the figures
of ``make check-flat`` and ``make check-crosstalk`` before and after commit
b57a24f, on one layout and with the same sign-off parasitics
(``CHECKS_LAYOUT=signoff``). The partition's final DEF (MD5 8f292d21...) is
that of releases 2.0 to 2.2. The top's (MD5 42da845a...) is a layout of the
detector's preamble search merged at f787095, whose final stage stopped in
its own extraction (RCX-0577, 1,315 faults of the layout) after the third
bound repair round had left 12,174 router markers. That top is no release
layout, and its figures serve this comparison only. The README's figures
(flat +20.0 / +5.5 ps, bound +13.6 / +3.2 ps) rest on run R25's top, which
was not rebuilt here.

1. Cause
========

The sign-off reads each level in one session per mode and corner (SS, TT
and FF), with that corner's cell views, the partition's Liberty view of
that corner, the parasitics and then the constraints. In its constraints as
read (``timing/MODE/CORNER/effective.sdc`` of the runs below), every port
delay of both modes counts from ``u_pass_through.centre_stage[171]`` at
all three corners. The checks differed from it in two ways.

- ``check_flat.tcl`` and ``check_crosstalk.tcl`` read the constraints before
  the parasitics, so the register was picked on clock wires without
  parasitics and kept after the SPEFs were read.
- The flat sessions hold the partition's netlists, so the mean also counted
  the partition's flops and memories (32,890 clock pins against the top's
  5,610) and lay 11.9 ps later at SS and 16.7 ps later at FF. With the
  order fixed alone, a flat session picked
  ``u_power_combiner.total_low[23]`` at SS and
  ``u_detector.metric_mantissa[44]`` at FF.

The flat sessions therefore counted the ports from a memory clock pin of
``u_partition_0`` at SS, and the top view of the crosstalk bound from
``u_pass_through.centre_stage[391]`` at SS and
``g_row[0].u_pair.data_out[9]`` at FF. ``check_flat.py`` also read the count
of drivers without parasitics and only printed it.

2. Fix
======

Every session of the checks reads the parasitics first and the constraints
after them, with ``::clock_tree_built`` set as before. A new session of
the top alone (``scripts/check_reference.tcl``, target ``check-reference``)
reads the top's netlist, the partition's view of the corner and the top's
SPEF, then the constraints, once for each mode and corner, and writes the
register that they picked to ``reference/MODE_CORNER.txt``.
``scripts/reference_sdc.py`` writes a copy of the constraints in which the
line ``set outside [at_mean_arrival core_clk]`` names that register, and
fails unless the line stands exactly once. The flat runs and both views of
the crosstalk bound read that copy. The partition's own runs read their own
constraints, in the new order.

Every session reads the port delays' reference pins back from the timer
(``write_sdc``) and logs them. ``check_flat.py`` and ``check_crosstalk.py``
fail where a run's pin differs from the reference file, or the file from
the pin that the top's session picked, and where a net with a load has no
parasitics.

The top view of the crosstalk bound was first left to pick its register
itself, after the order fix. It picked other registers, because the
coupling factor (2 at SS, 0 at FF) moves the clock arrivals, and the check
failed on it::

    check_crosstalk: FAIL top:func:setup: port delays count from u_pass_through.centre_stage[301]$_DFF_P_/CLK,
        the top's sign-off session from u_pass_through.centre_stage[171]$_DFF_P_/CLK;
        top:func:hold: port delays count from g_row[0].u_return.data_out[17]$_DFF_P_/CLK, ...

Both views now read the copy.

3. Runs
=======

The sign-off runs and the checks were the following.

::

    signoff run signoff/dunefield_prach.toml --only slack --out build/sig_slack -j 4
    signoff run signoff/prach_partition.toml --only slack,electrical --out build/sig_part -j 4
    signoff run signoff/dunefield_prach.toml --only slack,electrical --out build/sig_top -j 4
    make -k check-crosstalk check-flat CHECKS_LAYOUT=signoff \
        CHECKS_SIGNOFF_dunefield_prach=build/sig_top CHECKS_SIGNOFF_prach_partition=build/sig_part \
        CHECKS_DIR=build/checks_before CHECKS_THREADS=4
    make -k check-crosstalk check-flat check-partition-runs check-budgets check-clocks check-hold \
        check-partition-clocks CHECKS_LAYOUT=signoff CHECKS_DOCS= ... CHECKS_DIR=build/checks_after

The first checks ran at commit 4632c02, the second at b57a24f. The
partition's sign-off passed its slack check (setup +7.7 ps at SS, hold
+0.6 ps at FF). The top's failed it on one hold path inside the spine::

    fail hold/func/FF: -0.001421 ns (at least 0), u_centre_forward.data_out[45]$_DFF_P_/QN
        to u_centre_forward.data_out[1]$_DFF_P_/SI; 1 of 11764 endpoints miss

The top's session of ``check-reference`` read the same setup and hold as
the sign-off to within 0.9 ps (+60.6 ps against +61.4 ps at SS), and picked
``u_pass_through.centre_stage[171]`` in all four sessions.

4. Figures
==========

The flat figures of ``check-flat`` are given in the following table, in
ps. The worst setup at SS and the worst hold at FF lie on paths without a
port (``u_sample_loader.u_rounding.product_re[7]`` in every partition,
and the sign-off's hold miss), so they stay as they were.

====== ====== =============== =============== ============== ==============
Mode   Corner Setup before    Setup after     Hold before    Hold after
====== ====== =============== =============== ============== ==============
func   SS     +20.0           +20.0           +25.6          +25.6
func   FF     +212.0          +220.2          -1.4           -1.4
shift  SS     +1,227.1        +1,226.0        +25.6          +25.6
shift  FF     +2,094.6        +2,102.8        -1.4           -1.4
====== ====== =============== =============== ============== ==============

The bounds of ``check-crosstalk`` are given in the following table, in
ps. The top view's hold miss before the fix was an artefact of its
register. Its worst end, ``u_pass_through.north_stage[209]`` from pass_in,
went from -3.4 to +6.3 ps, as the ports now count from a register whose
early arrival is 9.8 ps later.

====== ====== ====== ====== ========== ==========
View   Mode   Check  Corner Before     After
====== ====== ====== ====== ========== ==========
top    func   setup  SS     +9.4       +9.4
top    func   hold   FF     -3.4       +6.3
top    shift  setup  SS     +909.5     +906.0
top    shift  hold   FF     -3.4       +6.3
flat   func   setup  SS     +9.4       +9.4
flat   func   hold   FF     +6.2       +6.2
flat   shift  setup  SS     +928.3     +919.3
flat   shift  hold   FF     +6.2       +6.2
====== ====== ====== ====== ========== ==========

The registers that the port delays counted from are given in the following
table. The pins before the fix were read in sessions of the present scripts'
order, with ``write_sdc`` after the constraints. They are the same in both
modes.

================== ====== ====================================================== ================================================
Session            Corner Before                                                 After
================== ====== ====================================================== ================================================
flat, both checks  SS     ``u_partition_0/u_profile_memory_1.u_macro/clk``       ``u_pass_through.centre_stage[171]$_DFF_P_/CLK``
flat, both checks  FF     ``u_partition_0/u_partition_control.``                 ``u_pass_through.centre_stage[171]$_DFF_P_/CLK``
                          ``candidate_bins[14]$_DFFE_PP_/CLK``
top, crosstalk     SS     ``u_pass_through.centre_stage[391]$_DFF_P_/CLK``       ``u_pass_through.centre_stage[171]$_DFF_P_/CLK``
top, crosstalk     FF     ``g_row[0].u_pair.data_out[9]$_DFF_P_/CLK``            ``u_pass_through.centre_stage[171]$_DFF_P_/CLK``
top, sign-off      all    ``u_pass_through.centre_stage[171]$_DFF_P_/CLK``       (not changed)
================== ====== ====================================================== ================================================

The partition's own runs (``check-partition-runs``) changed with the order
alone, as given in the following table, in ps.

====== ====== ============= ============= ============= ============= ===================================================
Mode   Corner Setup before  Setup after   Hold before   Hold after    Register after
====== ====== ============= ============= ============= ============= ===================================================
func   SS     -0.2          +2.8          +25.6         +25.6         ``u_covariance_engine.u_lane.k2[22]$_DFF_P_/CLK``
func   FF     +185.1        +192.5        +6.2          +0.6          ``u_eigen_engine.step[0]$_SDFFE_PP0P_/CLK``
shift  SS     +694.2        +701.6        +25.6         +25.6         ``u_covariance_engine.u_lane.k2[22]$_DFF_P_/CLK``
shift  FF     +1,058.9      +1,066.3      +6.2          +0.6          ``u_eigen_engine.step[0]$_SDFFE_PP0P_/CLK``
====== ====== ============= ============= ============= ============= ===================================================

Before the fix they counted from ``u_partition_control.profile_address[48]``
at SS and from the clock pin of ``u_covariance_memory_1`` at FF. The hold
after the fix equals the partition's sign-off (+0.6 ps). The register is
not the sign-off's (``u_sample_loader.u_rounding.product_re[12]`` at SS,
``u_eigen_engine.imaginary_mantissa[2][4]`` at FF). At SS the two lie
0.016 and 0.025 ps from the router's mean, closer than the two timers agree on
arrivals (section 7).

5. Seen to fail on a bad input
==============================

Each changed check was given a bad input once, with the following results.

- A flat run at func SS with the partition's SPEF read under
  ``u_partition_1`` twice and never under ``u_partition_0`` (the router's timer on
  ``scripts/check_flat.tcl`` with that CHECK_SPEFS, then
  ``scripts/check_flat.py``) failed with exit 1::

      FAIL func SS: 25638 loaded nets without parasitics

  The present scripts on the same input printed 25,738 unannotated drivers
  and failed only on a hold miss at the ingress ports (-3.5 ps).
- The reference file of func SS in a copy of the checks folder, edited to
  name ``g_row[0].u_pair.data_out[9]$_DFF_P_/CLK``, and
  ``make -k -o check-reference check-flat check-crosstalk`` on that folder
  failed both checks (exit 2)::

      check-flat: FAIL (...; func:SS: the top's reference session picked
          u_pass_through.centre_stage[171]$_DFF_P_/CLK, the reference file names g_row[0].u_pair.data_out[9]$_DFF_P_/CLK)
      check_crosstalk: FAIL func:SS: the top's reference session picked u_pass_through.centre_stage[171]$_DFF_P_/CLK, ...

- ``scripts/reference_sdc.py`` on copies of the func constraints without the
  line, with it twice and with it spaced otherwise failed with exit 1::

      reference_sdc: FAIL build/checks_bad_sdc/no_call.sdc holds the line
          'set outside [at_mean_arrival core_clk]' 0 times, not once

  A reference file of another corner and a missing one failed as well.
- ``make check-flat`` against a missing sign-off folder of the top stopped
  in ``check-flat-runs`` (exit 2) with ``reference_sdc: FAIL
  .../reference/func_SS.txt is missing; the reference session stopped or
  was not run``.

6. Run times
============

Each sign-off run took 101 to 104 s with 4 threads. A reference session
took 1.6 s and a flat run 7 to 8 s in the router's timer. The checks before the fix
took 1 min 58 s, and the seven targets after it 2 min 8 s, most of it in
the noise margins and the glitch estimate.

7. Not checked and open
=======================

- On stage layouts with estimated parasitics (``make check-flat`` without
  ``CHECKS_LAYOUT``), check-flat now fails. The estimate leaves out the
  constant nets, 247 at the top (the scan_en tree, which the func
  constraints hold at 0) and 266 in each partition (128 TIEHIx1 and 6
  TIELOx1 outputs and the scan_en tree), which the sign-off's extraction
  holds.
- The register is picked on arrivals that match to a few hundredths of a
  picosecond. At the top the first and second candidates lie 0.017 ps
  apart at SS and 0.019 ps at FF (``centre_stage[171]`` and
  ``centre_stage[190]``), so the router's timer and the sign-off could part on another
  layout. Release 2.3's layout showed such a parting (section 8), and the
  checks now take the sign-off's own register on sign-off layouts.
- With ``CHECKS_TIMER="sta -no_splash -exit"`` the reference sessions read
  the sign-off's setup and hold exactly and picked the same register, and
  the flat setup at func SS read +28.6 ps against the router's +20.0 ps. On
  ``u_sample_loader.u_rounding.product_re[7]`` the router's timer times the rising
  path 20 ps slower than OpenSTA (AO32x1 ``_3018_`` at a 165 ps input slew,
  96.4 against 79.9 ps), and the partition's sign-off reads that end at
  +38.4 ps. A like difference puts the partition's eigen_data[32] output
  at +2.8 ps in the router's timer and +20.4 ps in the sign-off. The flat ports
  section of ``check_flat.tcl`` stops in sta (``pin objects do not have a
  instance property``), so sta gave no figures beyond the slack. In sta
  the top view's setup bound at coupling x2 read +61.4 ps, its grounded
  figure, against the router's +9.4 ps. That was not followed up.
- The top's layout failed the sign-off's hold (-1.4 ps at FF), and the
  crosstalk estimate fails on its glitch count (252 nets at SS, 185 at FF),
  as before the fix. Neither is a fault of the checks.

8. Sign-off's own register
==========================

On release 2.3's top (trial C of run R28, commit c8d48c5) the reference
session picked ``u_pass_through.centre_stage[408]`` at SS where the
sign-off's constraints as read (``timing/func/SS/effective.sdc`` of its run)
name ``centre_stage[256]``, 0.087 ps apart in clock arrival, and the same
register at FF (``centre_stage[413]``). The crosstalk setup bound read -6.4
ps with the session's register and -7.7 ps with the sign-off's. From commit
36a2bde, with ``CHECKS_LAYOUT=signoff``, the reference session reads the
sign-off's constraints of its mode and corner, takes the one register that
they name, and logs its own pick beside it::

    REFERENCE session picked u_pass_through.centre_stage[408]$_DFF_P_/CLK, sign-off
        u_pass_through.centre_stage[256]$_DFF_P_/CLK, clock arrivals 0.087 ps apart

A copy of those constraints with one reference pin changed to
``centre_stage[257]`` stopped the session (exit 1)::

    Error: check_reference.tcl, 63 build/bad_ref/effective.sdc counts the port delays from 2 registers, not one

On stage layouts the session's own pick stands, as above.
