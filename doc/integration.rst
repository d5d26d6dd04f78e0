.. ===========================================================================
.. integration.rst: notes for integrating the block into the SoC
.. ===========================================================================

===================================
dunefield-prach integration notes
===================================

1. Block
========

dunefield-prach is delivered as one hard block, ``dunefield_prach``, which
contains eight placements of the hardened partition ``prach_partition``. It
sits between the PRACH FFT front end and the report consumer, and between the
fronthaul block to its north and the equalizer to its south, whose 528-bit
sample bus it passes through in exactly three cycles. Its ports and their
behaviour are given in the interface specification, and its floorplan, clock
and power plan in the specification.

The die is 272.2 x 502.4 um (estimate until the outline is fixed at RTL
freeze, then as in the LEF view). The clock, reset, ingress, pass_in, scan_en
and scan_in pins lie on the north edge, and the report, pass_out and scan_out
pins on the south edge. The pass_in and pass_out pins of bit ``i`` share one
x position within the central spine, so the SoC can route the sample bus
straight through. The block uses M1 to M7 for signals and M8 and M9 for its
supply mesh, so the SoC routes nothing across it.

2. Views
========

``make handoff`` builds every view from a clean checkout. The views are
listed in the following table, with their paths under ``build/handoff/``.

=============================== ====================================== ====================
View                            File                                   Notes
=============================== ====================================== ====================
Layout, whole block             dunefield_prach.gds                    partition cell
                                                                       placed eight times
Layout, partition               prach_partition.gds
Abstract                        dunefield_prach.lef                    supply pins on M9
Abstract, partition             prach_partition.lef                    supply pins on M5
Timing model                    dunefield_prach_ss.lib,                SS, TT and FF
                                dunefield_prach_tt.lib,
                                dunefield_prach_ff.lib
Timing model, partition         prach_partition_ss.lib,                SS, TT and FF
                                prach_partition_tt.lib,
                                prach_partition_ff.lib
Netlist                         dunefield_prach.v, prach_partition.v   with scan
Parasitics                      dunefield_prach.spef,                  one RC set
                                prach_partition.spef
Constraints                     dunefield_prach_func.sdc,              func and shift
                                dunefield_prach_shift.sdc
Clock arrival by sink class     clock_arrival.txt                      SS and FF
=============================== ====================================== ====================

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).
The kit has one set of extraction rules, so there is one SPEF for each level.
Each Liberty view is written in a session with only its own corner loaded,
and from constraints without a driving cell on the clock port, so that the
SoC's own clock driver is counted once. The SRAMs have only a typical timing
view and are derated by 10% at SS and FF, so figures in the SS and FF views
that pass through an SRAM are estimates. The block's ports are timed against
the budgets of the specification, section 8.

3. Clock
========

core_clk enters on the north edge in the spine. It is the only clock, and
nothing in the block is asynchronous. The insertion delay from the pin to
any flop or SRAM clock pin is budgeted at 480 ps at SS, against a limit of
595 ps, and the skew across the whole domain at 80 ps, against 100 ps. The
Liberty views give the measured latency at each corner.

The port budgets count from the mean clock arrival at the block's port
registers, not from the pin. The SoC must therefore deliver core_clk to the
block's pin earlier than to its own registers that exchange data with the
block, by the block's latency to its port registers (about 480 ps at SS,
budget), so that both sides work on the same edge. The clock arrival table
gives the arrivals by sink class for each of the eight partitions and for
the spine.

4. Reset
========

core_rst_n is active low and synchronous to core_clk. It must be driven from
a register clocked by core_clk within the budget of 400 ps, and held low for
at least 16 cycles (RESET_MIN_CYCLES). The block can be reset alone at any
time, in mid-traffic too. The following rules apply to the SoC around a
reset (the interface specification, section 4.6, and the specification,
section 7).

* ingress_ready is low from the first edge that samples core_rst_n low, and
  stays low after the release until every partition has cleared its profile
  memories, about 270 cycles (estimate).
* The front end need not stop in mid-occasion. The block accepts and
  discards every word up to and including the first occasion end word after
  the reset, and reports nothing for it.
* report_valid is low during a reset, so a report word that was on offer is
  withdrawn without being taken. A consumer that is not reset with the block
  must allow for a lost word and for a missing trailer.
* Until a configuration word takes effect after reset, every occasion reports
  only a trailer with its unconfigured flag set.
* The pass-through is not reset. pass_out carries pass_in three cycles late
  through a reset.

5. Power and bumps
==================

The block draws about 206 mW at TT (estimate), 136 mW of it in the 80 SRAMs,
or about 294 mA on each rail at 0.70 V. The sign-off power check of run R08
reads 227 mW on the bench's workload, with the SRAMs at the same 136 mW. The SRAM rows put 2.9 W/mm2 on bands
along the east and west edges of the die. Static IR drop is limited to 2% per
rail, of which 0.6% is taken inside the partitions and 1.4% from the bumps to
the partition pins. The block's supply design rests on the assumption on the
SoC's bump array given in the following table, which the specification,
section 9.3, derives.

============================ ================================================
Item                         Assumption
============================ ================================================
Supply nets                  VDD and VSS, judged at TT (0.70 V)
Bump pad                     16 um square, landing on M9
Pitch per rail               40 um, on a square grid
Other rail                   at the centres of the grid's squares, 28.3 um
                             from its neighbours
Alignment                    VDD bump centres at (20 + 40 i, 20 + 40 j) um
                             from the die's south-west corner, VSS at
                             (40 + 40 i, 40 + 40 j) um
Bumps per rail               about 85
Current per bump             3.4 mA on average, 6.6 mA over the SRAM bands
                             (estimate)
Feed points for sign-off     three points along each M9 strap of the bump's
                             rail under its pad
M9 straps                    1.6 um wide, north to south, each rail every 8 um,
                             VDD and VSS alternating
M8 straps                    1.6 um wide, east to west, each rail every 8 um,
                             VDD and VSS alternating
Drop to the partition pins   3.2 mV (estimate) against 9.8 mV; sign-off
                             of run R08 reads 7.5 mV (VDD) and 4.8 mV (VSS)
                             at the partitions and 7.0 mV (VSS) in the spine
============================ ================================================

The sign-off drop on this array leaves about 2.3 mV of the share, so any
other array, a coarser one in particular, must be checked with the block's
IR analysis before it is agreed.

Memory power in the drop analysis is the specification's figure of 1.5 mW for
each 256x32 memory and 2.5 mW for each 128x64 register file. The kit's memory
views carry placeholder power of their own (3.0 and 6.1 mW an instance at
1.125 GHz), so sign-off reads copies of them without it, which
``scripts/memory_views.py`` writes at build time. An SoC analysis that uses
the kit's views unchanged will count the memories about three times over.

6. Partition port budgets
=========================

The partition's port budgets are one set, valid in all eight placed
contexts, and count from the mean clock arrival at the partition's port
registers. Its inputs take a negative minimum delay, and its outputs a
minimum delay, that cover the spine-to-partition skew of the south pair, so
that hold repair on those paths lands inside the partitions. They matter to
the SoC only if the partition is reused elsewhere. The budgets are listed in
the following table by port group.

========================================== ===== ========================================
Ports                                      Dir   Budget                                  
========================================== ===== ========================================
core_rst_n                                 in    see constraints/prach_partition_func.sdc
sample_valid, sample_antenna, sample_bin   in    see constraints/prach_partition_func.sdc
sample_data                                in    see constraints/prach_partition_func.sdc
config_root, occasion_start, occasion_end  in    see constraints/prach_partition_func.sdc
candidate_valid, candidate_bin             in    see constraints/prach_partition_func.sdc
profile_free                               out   see constraints/prach_partition_func.sdc
power_valid, power_data                    out   see constraints/prach_partition_func.sdc
eigen_valid, eigen_data                    out   see constraints/prach_partition_func.sdc
scan_en, scan_in                           in    see constraints/prach_partition_shift.sdc
scan_out                                   out   see constraints/prach_partition_shift.sdc
========================================== ===== ========================================

7. Scan
=======

Scan is full and muxed, with 36 chains that shift at up to 200 MHz. The scan
ports are listed in the following table.

========== ===== ===== ======= ==============================================
Port       Dir   Width Edge    Function
========== ===== ===== ======= ==============================================
scan_en    in    1     north   shift enable, also the clock gates' test enable
scan_in    in    36    north   chain inputs
scan_out   out   36    south   chain outputs
========== ===== ===== ======= ==============================================

Chains 0 to 3 belong to the spine and chains ``4p + 4`` to ``4p + 7`` to
``u_partition_p``, and no chain crosses a partition boundary. In shift mode
the scan ports have budgets of 2.0 ns at 5.0 ns. In func mode they keep the
400 ps budgets, but scan_in and scan_out are given a second cycle for setup,
because scan_en is low and no scan data is captured at speed. Both
testbenches change scan_in at every clock edge in every func run, so that a
netlist which captured it would fail the run. The SoC must therefore read
scan_out only while shifting. The scan flops have only an
inverting output, so each chain inverts its data once for every flop in it.
A partition's chain holds 1,570 flops and a spine chain 1,785. The port registers are in the chains, so ingress_ready,
report_valid, report_data and pass_out change with the chains' contents
while scan_en is high, and the SoC must ignore them then.
