.. ===========================================================================
.. r15_area_recovery.rst: release 2.0 RTL and trial partition layouts
.. ===========================================================================

========================================
R15: release 2.0 RTL and trial layouts
========================================

Run R15 merged the area recovery of release 2.0 (the specification, section
2.1), checked it against both locked benches, the model tests and the
mutants, and laid out the partition three times in a scratch checkout to
settle hold repair before the layout scripts changed. The RTL is commit
0d533a2, which is release 2.0's RTL freeze.

1. Synthesis
============

The cells and registers of each unit at synthesis are listed in the
following table, for release 1.1 (run R14) and release 2.0 (``make synth``
at 0d533a2, the shared multiplier kept as a module of its own).

================== =============== =============== ========
Unit               Release 1.1     Release 2.0     Plan
================== =============== =============== ========
eigen_engine       10,644 (1,691)  5,848 (1,036)   5,000
covariance_engine  9,672 (1,239)   3,624 (253)     4,000
power_streamer     7,197 (735)     2,306 (292)     3,500
sample_loader      5,338 (768)     2,046 (193)     2,500
ifft_engine        5,119 (731)     1,931 (306)     5,000
shared_multiplier  none            2,833 (204)     none
partition_control  3,040 (1,116)   3,176 (1,116)   4,000
Partition          41,053 (6,280)  21,787 (3,400)  24,000
Top, flat          22,223 (7,176)  17,074 (5,497)  14,000
================== =============== =============== ========

The synthesis estimate of the partition's worst slack is -41 ps (-120 ps in
release 1.1), and of the top's -67 ps (-126 ps).

2. Function
===========

Both benches pass on commit 0d533a2 (``signoff run --only
lock,design,bench``): the partition's twelve runs and the top's twelve. The
top's workload run gives ``FIGURE occasion_cycles 36282`` against 27,878 in
release 1.1, which is 772 cycles for the power sums, 1,275 for the
covariance phase and 6,418 for the eigen phase, less 4 in the loader and 57
in the spine. The model tests pass (44).

The partition's mutants (``--only mutants,coverage``) score 28 of 30
(93.3%) and the control draw 20 of 20. The survivors are the
``!eigen_start`` term of ``covariance_ready``, which never decides because
no occasion's candidates are ready in the one cycle after the covariance
phase, and a state bit of the eigen engine's request decode, whose extra
diagonal reads only overwrite values after their last use. Release 1.1's
pending row for the partition's mutants is removed.

The top's mutants score 27 of 30 (90%) and the control draw 19 of 20
(95%). The locked top bench holds the sign-off's maximum of twelve runs, so
no top-level run can be added for the survivors, which are the following.

* The picker's ``arrive`` flag with its reset value stuck at 1. It shows
  only when the index, which has no reset, happens to hold 269 after a
  reset.
* The clock gate of one partition's loader held open, which changes no
  port, because the loader holds its state by its own control.
* One valid bit of the centre return stage stuck at 1. The eight
  partitions run in lockstep, so the other rows carry the same beats and
  hide it, as in release 1.1.
* The detector's ``slot[0]`` inverted where ``slot_filled`` is read (control
  draw). It needs an occasion with an odd number of filled slots whose last
  slot is a detection, which no run of the locked bench has.

Review finding P1 was checked with the memory model that loses its read
data after a cycle without a read: the covariance engine before the fix
failed all twelve partition runs, and the engine after it passes them.

3. Trial layouts of the partition
=================================

The partition was laid out from the merged RTL three times. The floorplan
derived a core of 110.7 x 110.7 um at 54% from the netlist's cells at their
scan size and the memories. The figures are listed in the following table
(placed cells without taps, fill and memories, as sign-off counts them).

========================================= ======= ======= ====== =========
Hold repair                               Setup   Hold    Hold   Placed
                                          SS ps   FF ps   cells  cells
========================================= ======= ======= ====== =========
buffers only                              +0.5    +2.4    1,827  24,265
delay cells                               +1.0    -3.6    1,253  23,693
delay cells, scan inputs at shift timing  +0.8    +0.2    1,326  23,912
========================================= ======= ======= ====== =========

With buffers alone the partition held 265 cells more than the 24,000 of the
specification. The kit's delay cells (HB1xp67 to HB4xp67) were barred with
the other weak cells. One of them stands in for two or three buffers, so
hold repair needed 1,253 cells instead of 1,827. The failing paths then ran
from scan_in to the first flop of each chain::

    -80.00   24.30 ^ input external delay
     16.40   41.42 ^ input66/Y (BUFx4_ASAP7_75t_R)
     26.89   68.31 ^ hold1958/Y (HB3xp67_ASAP7_75t_R)
     ...
             -3.57   slack (VIOLATED)

A delay cell takes about three times as long at SS as at FF, and the flow,
with scan_en free, timed scan_in at the operating period with its 500 ps
budget, so the repair stopped where the SS setup of that path ran out
(by the repair's own message). scan_in changes only at the shift clock, like scan_en, and the
sign-off's shift mode times it at 5.0 ns. The flow's SDC gives scan_in the
same five-period setup as scan_en, with hold on the launching edge, and the
third layout met both corners with 88 cells to spare.

4. Not run
==========

No sign-off run was made on these layouts, which come from a scratch
checkout. The top was not laid out.
