.. ===========================================================================
.. README.rst: table of layout runs
.. ===========================================================================

=====
Runs
=====

1. Run table
============

Every run that decided something is listed in the following table, with its
record. Slacks are at SS for setup and FF for hold, in ps. A dash marks a
figure that the run did not reach.

====== ================ ============ ========== ======== ========= ========= ===== =============
Run    Level            Stage        WNS        TNS      Hold      Overflow  DRC   Cell area um2
====== ================ ============ ========== ======== ========= ========= ===== =============
R01    prach_partition  synthesis    -120 (1)   -6,362   -         -         -     8,986 (2)
R02    prach_partition  placement    +33.9      0        -76 (3)   -         -     6,249
R03A   prach_partition  clock tree   +25.7      0        -98 (3)   -         -     9,748 (2)
R03C   prach_partition  final        +2.2       0        +6.7      3 edges   3     9,931 (2)
R03D   prach_partition  sign-off     +3.6       0        +3.3      0         0     6,509
R04    dunefield_prach  placement    -108.3     -1,020   -         -         -     -
R04A   dunefield_prach  final        +28.9      0        +6.1      0         0     -
R04C   dunefield_prach  sign-off     +23.6      0        +3.3      0         (4)   5,051
R05    both, flat       own checks   +13.3      0        +3.3      -         -     57,127 (5)
R06    prach_partition  sign-off     +3.6       0        +3.3      0         0     6,509
R07    dunefield_prach  sign-off     +23.6      0        +3.3      0         2,268 5,051
R08    prach_partition  sign-off     +3.6       0        +3.3      0         0     6,509
R08    dunefield_prach  final        +29.3      0        +6.1      0         0     5,056
R08    dunefield_prach  sign-off     +18.8      0        +6.1      0         0     5,056
R08    both, flat       own checks   +8.9       0        +6.1      -         -     57,132 (5)
R10    prach_partition  sign-off     +3.6       0        +3.3      0         0     6,509
R10    dunefield_prach  sign-off     +18.8      0        +6.1      0         0     5,056
R10    both, flat       own checks   +8.9       0        +6.1      -         -     57,132 (5)
R12    dunefield_prach  ECO          +11.5      0        +6.1      0         0     5,093
R13    prach_partition  sign-off     +3.6       0        +3.3      0         0     6,509
R13    dunefield_prach  ECO sign-off +18.0      0        +5.9      0         -     5,093
R14    prach_partition  sign-off     +3.6       0        +3.3      0         0     6,509
R14    dunefield_prach  sign-off     +18.8      0        +6.1      0         0     5,056
R14    dunefield_prach  ECO sign-off +18.0      0        +5.9      0         0     5,093
R14    both, flat       own checks   +8.9       0        +6.1      -         -     57,132 (5)
R14    both, flat (6)   own checks   +12.6      0        +5.9      -         -     57,169 (5)
R15    prach_partition  synthesis    -41 (1)    -        -         -         -     6,229 (2)
R15    dunefield_prach  synthesis    -67 (1)    -        -         -         -     -
R15    prach_partition  final (7)    +0.8       0        +0.2      0         0     6,770 (2)
R16    prach_partition  sign-off     +7.7       0        +0.6      0         0     3,342
R16    dunefield_prach  sign-off     +33.3      0        +5.7      0         0     4,140
R17    prach_partition  sign-off     +7.7       0        +0.6      0         0     3,342
R17    dunefield_prach  sign-off     +37.6      0        +5.5      0         0     4,139
R18    prach_partition  sign-off     +7.7       0        +0.6      0         0     3,342
R18    dunefield_prach  sign-off     +37.6      0        +5.5      0         0     4,139
R18    both, flat       own checks   +20.0      0        +5.5      -         -     30,876 (5)
R19A   dunefield_prach  sign-off (8) +38.2      0        +7.5      0         -     -
R19H   dunefield_prach  sign-off     +3.8       0        +7.4      0         0     3,517
R19H   both, flat       own checks   +10.8      0        +2.5      -         -     30,255 (5)
R20    prach_partition  sign-off     +7.7       0        +0.6      0         0     3,342
R20    dunefield_prach  sign-off     +3.8       0        +7.4      0         0     3,517
R20    both, flat       own checks   +3.7       0        +6.2      -         -     30,255 (5)
R21O   dunefield_prach  sign-off (9) +5.9       0        +5.6      0         -     -
R23    prach_partition  sign-off     +7.7       0        +0.6      0         0     3,342
R23    dunefield_prach  sign-off     +5.9       0        +5.6      0         0     3,910
R23    both, flat       own checks   -3.6       -10.5    +5.6      -         -     30,647 (5)
R24A   dunefield_prach  sign-off (9) +45.7      0        +4.4      0         -     -
R24B   dunefield_prach  sign-off (9) +45.8      0        +4.4      0         -     -
R24C   dunefield_prach  sign-off (9) +42.1      0        +5.5      0         -     -
R24    dunefield_prach  sign-off     +42.1      0        +5.5      0         0     3,912
R25    prach_partition  sign-off     +7.7       0        +0.6      0         0     3,342
R25    dunefield_prach  sign-off     +42.1      0        +5.5      0         0     3,912
R25    both, flat       own checks   +20.0      0        +5.5      -         -     30,650 (5)
R26    prach_partition  sign-off     +7.7 (10)  0        +0.6      -         -     -
R26    dunefield_prach  sign-off     +61.4 (10) 0        -1.4      -         -     -
R26    both, flat       own checks   +20.0 (10) 0        -1.4      -         -     -
R28C   dunefield_prach  sign-off (9) +49.5      0        +6.6      0         -     -
R28D   dunefield_prach  sign-off (9) +59.0      0        +6.6      0         -     -
R28    prach_partition  sign-off     +7.7       0        +0.6      0         0     3,342
R28    dunefield_prach  sign-off     +59.0      0        +6.6      0         0     3,899
R28    both, flat       own checks   +20.0      0        +6.2      -         -     30,636 (5)
R29A   dunefield_prach  sign-off (9) +49.3      0        +5.2      0         -     -
R29    prach_partition  sign-off     +7.7       0        +0.6      0         0     3,342
R29    dunefield_prach  sign-off     +49.3      0        +5.2      0         0     3,913
R29    both, flat       own checks   +20.0      0        +5.2      -         -     30,650 (5)
====== ================ ============ ========== ======== ========= ========= ===== =============

(1) the synthesis estimate before sizing. (2) with the memories.
(3) before hold repair. (4) the DRC deck was stopped after 63 of 378
windows. (5) all cells of the block, eight partitions and the spine.
(6) on the noise-floor ECO's layout of the top. (7) release 2.0's RTL in a
scratch checkout, with the delay cells and the scan inputs' shift timing,
the third of three trial layouts. (8) timing and electrical groups only;
R19B to R19G are in their record. (9) timing, electrical and clocks groups
only; R21A to R21N, R24D and R28A to R28B are in their records. (10) slack and
electrical checks only, on a top of the preamble search whose final stage
stopped in extraction.
The DRC column counts markers in rules that stock blocks do not break, on
the windows that the deck ran.

2. Records
==========

- ``r01_partition_synthesis.rst``: first synthesis of the partition and the
  choice of one butterfly unit.
- ``r02_partition_placement.rst``: first placement of the partition.
- ``r03_partition_route.rst``: clock tree, routing and the first whole
  sign-off run of the partition.
- ``r04_top_route.rst``: placement, clock trunk, routing and sign-off of the
  top, with its drop miss.
- ``r05_own_checks.rst``: flat timing, clock arrival table, cell shares,
  scan shift, pass-through and four-state checks on the sign-off layouts.
- ``r06_memory_power.rst``: memory views with the specified memory power
  alone, and the partition's sign-off run on them.
- ``r07_top_signoff.rst``: the first whole sign-off run of the top, with
  its drop and DRC misses and the scan ports' evidence.
- ``r08_grid_fixes.rst``: spine straps, partition via stacks and memory
  vias, and the sign-off runs of both levels and the own checks after them.
- ``r09_partition_mutants.rst``: the partition testbench against the six
  mutant survivors, with output hold checks between beats.
- ``r10_release.rst``: the closure and release 1.0 run of both levels at one
  commit from a clean clone, with the own checks, the hold and cell classes
  and the hand-off.
- ``r11_partition_mutant_proofs.rst``: the partition's mutants with a longer
  time-out for the sign-off's proof, which the proof did not take.
- ``r12_noise_floor_eco.rst``: the noise-floor ECO on release 1.0's routed
  top, its added cells, rerouted nets and touched paths.
- ``r13_release.rst``: a first release 1.1 run at one commit, which did
  not finish.
- ``r14_release.rst``: the release 1.1 run at one commit, with the whole and
  release runs of all three configurations, the own checks and the
  hand-off.
- ``r15_area_recovery.rst``: release 2.0's RTL against both benches and the
  mutants, and three trial layouts of its partition that settled hold
  repair.
- ``r16_release_trial.rst``: a first release 2.0 run at one commit, stopped
  once it had shown the stale record and the top's drop at the north edge.
- ``r17_release_record.rst``: a second release 2.0 run, whose top failed
  only its record of power.
- ``r18_release.rst``: the release 2.0 run at one commit, with the whole and
  release runs of both configurations, the own checks and the hand-off.
- ``r19_top_cells.rst``: the third attempt on the top's own cells, its
  layouts judged by class beside R18, and the whole sign-off run of the
  last one.
- ``r20_release.rst``: the release 2.1 run at one commit, with the whole and
  release runs of both configurations, the own checks and the hand-off.
- ``r21_crosstalk.rst``: the top's crosstalk estimate on releases 2.0 and
  2.1, and the trial layouts of release 2.2 judged on it.
- ``r22_release_trial.rst``: a first release 2.2 run at one commit, whose
  top failed the port registers' clock window.
- ``r23_release_trial.rst``: a second release 2.2 run, whose top failed
  only its stale record, with the flat and bound setup misses of its own
  checks and their cause.
- ``r24_release_trial.rst``: the trials of the fixed bound repair and a
  third release 2.2 run, which passed every sign-off run and failed the
  cell check on a new cell name.
- ``r25_release.rst``: the release 2.2 run at one commit, with the whole and
  release runs of both configurations, the own checks and the hand-off.
- ``r26_check_reference.rst``: the register that the flat and crosstalk
  checks count the top's port delays from, before and after it was taken
  from a session like the top's sign-off, and from the sign-off's own
  constraints on sign-off layouts.
- ``r27_preamble_search.rst``: the preamble index of TS 38.211 and the
  occasion time at the slowest front-end rate, measured on releases 2.2 and
  2.3 RTL.
- ``r28_release.rst``: release 2.3's trial layouts (hold cell moves out of
  the stage bands, spaced ingress wires) and its release run at one commit.
- ``r29_release.rst``: release 2.4, the partition pin cells that timing
  repair had moved from their pins, the trial layout that fixes them in
  place, the release run at one commit and a probe of the crosstalk bound at
  a factor of 2.74.

3. RTL freeze
=============

Release 1.0's RTL is frozen at commit 0b040e5, the last commit that changed
``rtl/`` before it.
The routed partition of R03 and its own checks (flat timing, clock arrival
table, cell shares, scan shift, four-state run) called for no RTL change.
From freeze on, coverage runs in CI, and a later RTL change needs a reason
from a report, a review or a failing test.

Release 2.0 declares its own RTL freeze at commit 0d533a2, whose RTL passed
both benches and the mutants and whose partition laid out within the
specification's 24,000 cells in run R15. The partition's outline is fixed
from that netlist at 54% (112.86 x 112.86 um). A later RTL change again
needs a reason from a report, a review or a failing test.

Release 2.3 changes the detector's RTL after release 2.0's freeze, for the
reason of two failing tests: bench run roots with preambles made from
TS 38.211, and bench run workload at the slowest stated front-end rate
(run R27). The partition's RTL is unchanged.
