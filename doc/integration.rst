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

The releases and what each changed are listed in section 11. The main line
holds release 1.1's function, with the noise floor in the top's RTL.

An occasion takes 35,961 cycles of release 2.3's RTL when the front end
delivers one ingress word a cycle, with eight detections (run R27), against
27,878 in release 1.1. It meets the specification's 48,000 cycles while the
front end delivers an occasion's 8,898 words at no less than one word every
2.35 cycles on average, whatever the data (one every 3.26 cycles in release
1.1). The SoC must hold the front end to that rate.

The die is 265.734 x 490.050 um, fixed at release 2.0's RTL freeze from the
partition outline of 112.860 x 112.860 um (the specification, section 5.3).
Release 1.1's die was 311.202 x 581.040 um. The block
uses M1 to M7 for signals and M8 and M9 for its supply mesh, so the SoC
routes nothing across it. The partition routes on M1 to M5.

2. Views
========

``make handoff`` builds every view from a clean checkout into
``build/handoff/``. The partition's layout, abstract and timing models come
from its final stage, and the top's from its own final stage. The
netlists and parasitics come from the whole sign-off runs
``build/signoff/prach_partition_full`` and
``build/signoff/dunefield_prach_full``. A sign-off run is started only where
its outputs are missing, so ``make signoff`` must be run again after a layout
changes. The hand-off stops if a run's layout differs from the level's
current ``final.def`` in die area, component count or content, or if a
signal pin of ``prach_partition.lef`` lies off the west edge, or if its
obstructions leave out any of M1 to M5 or reach M6 and above. The views are
listed in the following table.

===================================== ================================================
File                                  Content
===================================== ================================================
``dunefield_prach.gds``               Layout of the block, with the partition cell
                                      ``prach_partition`` placed eight times and empty
``prach_partition.gds``               Layout of the partition, to be merged into
                                      ``dunefield_prach.gds``
``dunefield_prach_merged.gds``        Layout of the block with the partition's layout
                                      merged in
``gds_check.txt``                     Cell tree and partition placements of both block
                                      streams
``dunefield_prach.lef``               Abstract of the block, obstructions on M1 to M9
``prach_partition.lef``               Abstract of the partition, every signal pin on
                                      the west edge, obstructions on M1 to M5
``dunefield_prach_{SS,TT,FF}.lib``    Timing model of the block at each corner
``prach_partition_{SS,TT,FF}.lib``    Timing model of the partition at each corner
``dunefield_prach.v``                 Netlist of the block, with scan, partitions as
                                      instances of ``prach_partition``
``prach_partition.v``                 Netlist of the partition, with scan
``dunefield_prach_{SS,TT,FF}.spef``   Parasitics of the block's own wires
``prach_partition_{SS,TT,FF}.spef``   Parasitics of the partition
``dunefield_prach_{func,shift}.sdc``  Constraints of the block in each mode
``prach_partition_{func,shift}.sdc``  Constraints of the partition in each mode
``prach_partition_budgets.txt``       Port budgets of the partition (section 6)
``clock_arrival.txt``                 Clock arrival by sink class for each partition
                                      and the spine, at SS and FF
``MANIFEST.txt``                      Source, commit and SHA-256 of every file above
===================================== ================================================

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).
Each Liberty view is written in a session with only its own corner loaded,
from constraints without the port driving cells, so that the SoC's own
drivers are counted once. The SRAMs have only a typical timing view, which
the constraints derate by 10% at every corner, so arcs through an SRAM in the
SS and FF views are estimates. Each of those four files opens with a comment
that says so, and the manifest marks them. The kit has one set of extraction
rules, so the SS, TT and FF parasitics of each level are one extraction,
written three times. The block's ports are timed against the budgets of the
specification, section 8.

``scripts/check_handoff_gds.py`` reads both block streams and stops the
hand-off on any mismatch. In each stream the only top cell must be
``dunefield_prach``, and it must contain ``prach_partition``. The partition
cell must be empty in ``dunefield_prach.gds``, and in
``dunefield_prach_merged.gds`` it must equal ``prach_partition.gds`` cell by
cell and layer by layer in geometry. The partition must be placed exactly
eight times, at the positions and orientations of the components
u_partition_0 to u_partition_7 of the block's DEF (section 3).

3. Placement and pins
=====================

The eight partitions stand in two columns of four on either side of a 40 um
spine. The west column is mirrored about the north-south axis (FN, MY in
GDS terms), so that the ports of every partition face the spine. Their
placements are given in the following table, as the lower left corner of
the placed outline in DEF terms.

============== ========== ========== =========== =====================
Instance       x (um)     y (um)     Orientation Scan chains
============== ========== ========== =========== =====================
u_partition_0  0.000      372.816    FN          4 to 7
u_partition_1  0.000      249.984    FN          8 to 11
u_partition_2  0.000      127.152    FN          12 to 15
u_partition_3  0.000      4.320      FN          16 to 19
u_partition_4  152.874    372.816    N           20 to 23
u_partition_5  152.874    249.984    N           24 to 27
u_partition_6  152.874    127.152    N           28 to 31
u_partition_7  152.874    4.320      N           32 to 35
============== ========== ========== =========== =====================

Every signal pin of the block lies within the spine, between x = 112.908
and 152.848 um. The pins are listed in the following table by edge, from west to
east where a group is interleaved with others.

============== ===== ===== ===== ===================== ====================
Pins           Edge  Layer Count x (um)                Order
============== ===== ===== ===== ===================== ====================
pass_in        north M5    528   112.908 to 152.748    bit i at 112.908 +
                                                       0.048 i
scan_in        north M7    36    112.912 to 152.848    spread over the edge
ingress_data   north M7    64    127.248 to 137.872
scan_en        north M7    1     129.808
ingress_valid  north M7    1     132.368
core_clk       north M7    1     132.880
ingress_ready  north M7    1     134.928
core_rst_n     north M7    1     135.696
pass_out       south M5    528   112.908 to 152.748    bit i at 112.908 +
                                                       0.048 i
scan_out       south M7    36    112.912 to 152.848    spread over the edge
report_data    south M7    32    126.992 to 142.608
report_ready   south M7    1     136.336
report_valid   south M7    1     136.464
============== ===== ===== ===== ===================== ====================

The pass_in and pass_out pins of bit ``i`` share one x position, so the SoC
can route the sample bus straight through the block on M5, bit 0 at the
west end. The LEF abstract gives the exact pin shapes.

In the partition's master orientation every signal pin lies on the west
edge on M4, with the clock pin at the middle of the edge, and the supply
pins are the partition's M5 straps, which run north to south over the whole
outline.

4. Supply
=========

The block has one supply, VDD and VSS, at 0.70 V typical. Its supply pins
are the M8 and M9 straps of the mesh, 1.6 um wide, each rail every 8 um with
VDD and VSS alternating, M8 east to west and M9 north to south over the
whole die. The SoC feeds them from its bump array on M9. M7, M6 and M5
straps carry the mesh down to the spine's cell rails and, over each
partition, to the partition's M5 strap pins (the specification, section
9.4). Static IR drop is limited to 2% per rail, of which 0.6% is taken
inside the partitions and 1.4% from the bumps to the partition pins. The
block's supply design rests on the assumption on the SoC's bump array given
in the following table, which the specification, section 9.3, derives.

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
Bumps                        72 VDD and 72 VSS, wherever a whole pad fits
                             on release 2.0's die (112 and 98 on release
                             1.1's)
Current per bump             4.1 mA on average on release 2.0's die
                             (estimate, 207.95 mW at 0.70 V over 72 bumps
                             a rail)
Feed points for sign-off     three points along each M9 strap of the bump's
                             rail under its pad
============================ ================================================

The sign-off configuration of the block lists the feed points, which
``scripts/bump_sources.py`` generates from this table (``make
bump-sources``, checked by ``make check-bump-sources``). The static drop
measured on this array is given in the targets table of the README. Any
other array, a coarser one in particular, must be checked with the block's
IR analysis before it is agreed.

Memory power in the drop analysis is the specification's figure of 1.5 mW for
each 256x32 memory and 2.5 mW for each 128x64 register file. The kit's memory
views carry placeholder power of their own (3.0 and 6.1 mW an instance at
1.125 GHz), so sign-off reads copies of them without it, which
``scripts/memory_views.py`` writes at build time. An SoC analysis that uses
the kit's views unchanged will count the memories about three times over.

5. Clock
========

core_clk enters on the north edge in the spine. It is the only clock, and
nothing in the block is asynchronous. The insertion delay from the pin to
any flop or SRAM clock pin is limited to 595 ps at every corner, and the skew
across the whole domain to 100 ps. The Liberty views give the measured
latency at each corner.

The port budgets count from the mean clock arrival at the block's port
registers, not from the pin. The SoC must therefore deliver core_clk to the
block's pin earlier than to its own registers that exchange data with the
block, by the block's mean latency to its port registers (367 ps at SS and
227 ps at FF in run R29), so that both sides work on the same edge. The
pass-through's north stage is clocked up to 40 ps ahead of that mean.

Inside the block the clock reaches each partition's clock pin through the
trunk and H-tree of the spine. Its arrival is measured in the flat timing of
the block (``make check-clocks``) at the first cell pin on the partition's
core_clk net inside each instance, the input of the partition's clock root
buffer. The spine's net that feeds the pin is annotated from the block's
parasitics, and the short net from the pin to the buffer from the
partition's parasitics, read under each instance. The check fails if an
instance, its parasitics or its arrival is missing, or if the pin differs
from the one that the netlist gives. The first of the following tables lists
the arrivals, which are later for the two southern rows (u_partition_2, 3, 6
and 7) than for the northern ones. A partition placed in another top needs
the same arrival at its pin, within the 80 ps skew budget of its port
budgets (section 9), and adds 189 to 209 ps at SS (118 to 133 ps at FF, run R25) to
its sinks in its own timing.

.. include:: clock_arrival.rst

6. Reset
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
* At the first edge that samples core_rst_n low a handshake still completes
  on both ports: a report word on offer with report_ready high is taken, and
  an ingress word is lost to the reset. report_valid is low from that edge,
  so a report word on offer without report_ready is withdrawn without being
  taken. A consumer that is not reset with the block must allow for a lost
  word and for a missing trailer.
* Until a configuration word takes effect after reset, every occasion reports
  only a trailer with its unconfigured flag set.
* The pass-through is not reset. pass_out carries pass_in three cycles late
  through a reset.

7. Scan
=======

Scan is full and muxed, with 36 chains that shift at up to 200 MHz (the
shift mode, core_clk at 5.0 ns). The scan ports are listed in the following
table.

========== ===== ===== ======= ==============================================
Port       Dir   Width Edge    Function
========== ===== ===== ======= ==============================================
scan_en    in    1     north   shift enable, also the clock gates' test enable
scan_in    in    36    north   chain inputs
scan_out   out   36    south   chain outputs
========== ===== ===== ======= ==============================================

Chains 0 to 3 belong to the spine and chains ``4p + 4`` to ``4p + 7`` to
``u_partition_p``, and no chain crosses a partition boundary. In release
2.0 a partition's chain holds 850 flops. In releases 2.3 and 2.4 the spine's
chains 0 and 2 hold 1,402 flops and chains 1 and 3 hold 1,403 (scan shift
check of run R29), against 1,374 and 1,375 in releases 2.1 and 2.2. Release
1.1's partition chains held 1,570 flops and its spine chains 1,785 to 1,815,
so a test program for release 1.1 must be regenerated. The scan flops have only an
inverting output, so each chain inverts its data once for every flop in it.
In shift mode the scan ports of the block have budgets of 2.0 ns at 5.0 ns.
The port registers are in the chains, so ingress_ready, report_valid,
report_data and pass_out change with the chains' contents while scan_en is
high, and the SoC must ignore them then.

In func mode scan_en must be held low. The scan ports keep the 400 ps
budgets, but scan_in and scan_out are given a second cycle for setup,
because with scan_en low no scan data is captured at speed. Both
testbenches change scan_in at every clock edge in every func run, so that a
netlist which captured it would fail the run. The SoC must therefore read
scan_out only while shifting.

8. Power
========

The block draws about 206 mW at TT by the specification's estimate, 136 mW of
it in the 80 SRAMs, or about 294 mA on each rail at 0.70 V. The sign-off
power check reads the figures given in the following table on the top
testbench's sustained workload. Both rest on the specification's SRAM figures
and are estimates.

======================== ============== ====================================
Item                     Power at TT    Source
======================== ============== ====================================
One partition            23.09 mW       partition sign-off, run R29
Whole block              209.65 mW      top sign-off, run R29, each partition
                                        at its own run's figure
SRAMs, whole block       136 mW         80 instances at 1.5 or 2.5 mW
======================== ============== ====================================

The SRAM rows put 2.9 W/mm2 on bands along the east and west edges of the
die. Leakage at SS is about seven times that at TT and is still small.

9. Partition port budgets
=========================

The partition's port budgets are one set, valid in all eight placed
contexts, and count from the mean clock arrival at the partition's
registers. Its inputs and outputs take a negative minimum delay of -80 ps,
the largest spine-to-partition clock offset, so that hold repair on those
paths lands inside the partitions. In shift mode the scan ports take 3.5 ns
of the 5.0 ns period, because the spine's scan_en and scan_in trees add up
to 1.1 ns at SS to the block's own scan budgets of 2.0 ns. They matter to the SoC only if the
partition is reused elsewhere. The budgets are listed in the following table
by port group. Every port is driven by BUFx4_ASAP7_75t_R and loaded with 5
fF, and ``prach_partition_budgets.txt`` in the hand-off gives the same set.
In a placed context an input pin must therefore see no slower transition
than that buffer gives it in the partition's own timing, and an output pin
no more than 5 fF beyond the partition, at SS and FF. The transition limits
are per pin and stand in the partition budget table of the checks
(``doc/partition_budgets.rst``), not in the hand-off file.

=========================================== ===== ======= ============ ============
Ports                                       Dir   Mode    Minimum      Maximum
=========================================== ===== ======= ============ ============
core_rst_n, sample_*, config_root,          in    func,   -80 ps       500 ps
occasion_start, occasion_end,                     shift
candidate_valid, candidate_bin
profile_free, power_valid, power_data,      out   func,   -80 ps       500 ps
eigen_valid, eigen_data                           shift
scan_en, scan_in                            in    shift   -80 ps       3.5 ns
scan_out                                    out   shift   -80 ps       3.5 ns
=========================================== ===== ======= ============ ============

.. include:: partition_budgets.rst

Release 2.4's layout meets these limits at every pin of the eight
partitions (``make check-budgets`` of run R29): input transitions reach 4.4
ps at FF against limits of 6.7 ps and more, and output loads 3.0 fF against
5 fF. Inside the block each input pin is driven by a BUFx12f beside it, fed
by a BUFx6f, and each output whose net spans over 15 um or has more than
four loads is loaded by a BUFx4; these cells are fixed in place once
legalised. An output without a load buffer is not held, so a later layout
change could add loads to it; the check shows that.

10. What was not checked
========================

The items in the following table were not checked, or were checked only in
part, and rest on the stated assumption.

================================ =============================================
Item                             Extent
================================ =============================================
DRC                              on the sign-off command's sampled windows only
                                 (36 of 144 in the partition, 270 of 1,350 in
                                 the block, run R29); the rest of each die was not run
                                 through the deck
SRAM timing                      typical views only, derated at SS and FF, so
                                 every path through an SRAM is an estimate
SRAM layout and LVS              the kit's SRAMs have no layout; they are
                                 black boxes at their LEF pins in the GDS and
                                 in the connectivity check, which traces metal
                                 to pins and extracts no devices
Power and IR drop                at TT on the bench workload, with the SRAMs at
                                 the specification's figures (estimates), on
                                 the assumed bump array of section 4
Electromigration                 not checked; the kit gives no current limits
Crosstalk                        the sign-off grounds every coupling
                                 capacitance; the top's own estimate
                                 (``make check-crosstalk``) bounds setup with
                                 the top's coupling counted twice and hold
                                 with none, which release 2.2 meets, and
                                 estimates glitches with every neighbour
                                 switching at once, which 268 top nets fail
                                 at SS; timing windows and the partition's
                                 inner wires under top routes are left out
                                 (the specification, section 10)
Scan                             chains shifted in simulation through every
                                 chain; no test patterns were generated and no
                                 fault coverage was measured
================================ =============================================

11. Releases
============

Each release rebuilds from its own commit with ``make signoff``, ``make -k
checks`` and ``make handoff`` in a clean checkout, and is judged by the run
named in the following table.

======= ======= ===== ==========================================================
Release Commit  Run   Change
======= ======= ===== ==========================================================
1.0     3415a1d R10   first release
1.1     51dc468 R14   noise floor in the detection rule, as an ECO on release
                      1.0's routed top (bits [20:16] of the configuration word)
2.0     1d454e6 R18   area taken back by architecture, with release 1.1's
                      function and ports; new outline and die
2.1     502e2a3 R20   the top's own cells as placed from 29,432 to 20,298,
                      with release 2.0's function, ports, die and partition
2.2     17679a7 R25   the top's own crosstalk estimate and a repair on its
                      bound, buffers at every partition pin, trimmed spine
                      leaves; release 2.1's function, ports, die and partition
2.3     545c3e1 R28   preamble index and timing advance by the cyclic shifts of
                      TS 38.211, the preamble found during the eigen phase,
                      slowest ingress rate 2.35 cycles a word; new top layout,
                      release 2.0's partition
2.4     d3d9bd8 R29   partition pin cells fixed in place, a load buffer also by
                      fan-out; release 2.3's RTL, ports, die and partition
======= ======= ===== ==========================================================

Release 1.1 adds a configured noise floor to the detection rule. Bits [20:16]
of the configuration word, which release 1.0 ignores, carry an exponent F,
and a filled slot is a detection when its eigenvalue times 256 exceeds the
factor times the larger of the noise estimate and 2^F (the interface
specification, section 4.2). F = 0 gives release 1.0's rule. The trailer
still reports the estimate itself. At commit 51dc468 the change is an ECO
stage on release 1.0's routed top, with its RTL, bench and vector changes
kept as patches. The main line holds those changes in its own sources, so
the top is synthesized and laid out with the noise floor from the start.
The spine's scan chains 2 and 3 in release 1.1 hold the ECO's 36 registers
(section 7), and a test program for release 1.0 must be regenerated for
them.

Release 2.0 keeps release 1.1's ports, word formats, detection rule and
sequences, and the function is bit-exact with release 1.1's (the same
vectors pass). What changes for an integrator is listed in the following
table.

=================== ==========================================================
Item                Change in release 2.0
=================== ==========================================================
Outline             die 265.734 x 490.050 um in place of 311.202 x 581.040 um
                    (section 1), partition 112.860 um square in place of
                    135.594 x 135.540 um
Pins                same names, layers, edges and order; x positions move with
                    the narrower die (section 3)
Occasion            36,282 cycles at one ingress word a cycle in place of
                    27,878; the front end must deliver an occasion's words at
                    one every 2.32 cycles or faster (section 1)
Timing model        new Liberty views of the block and the partition, written
                    from release 2.0's layouts; the port budgets are unchanged
Power and supply    new figures (section 8) and a smaller bump array on the
                    same 40 um grid (section 4)
Scan                same 36 chains and ports; new chain lengths (section 7)
=================== ==========================================================

Release 2.1 changes the top's layout and one unit of its RTL, and nothing
that the SoC sees of the block's function. The pass-through's stages hold
the bus inverted, so the scan flops drive each hop without an inverter, and
pass_out is still pass_in three cycles later in the same bit order. The
partition's RTL, netlist, layout and views are release 2.0's. What changes
for an integrator is listed in the following table.

=================== ==========================================================
Item                Change in release 2.1
=================== ==========================================================
Outline and pins    none: the same die, pin names, layers and positions
Partition           none: release 2.0's views and layout (final DEF MD5
                    8f292d21...)
Timing model        new Liberty views of the block from release 2.1's
                    layout; pass_in now meets an inverter at each pin in place
                    of a buffer, so its pin capacitance is the inverter's; the
                    port budgets are unchanged and met
Power and supply    207.48 mW for the block in place of 207.95 mW (section
                    8); the same bump array
Scan                the same 36 chains, ports and lengths; the pass-through's
                    north and south stages capture the complement of the bus
                    in func mode, so test patterns must be regenerated from
                    release 2.1's netlist
Clock               the pass-through's north stage is clocked from its own
                    leaf driver about 40 ps ahead of the spine's mean at SS;
                    insertion and skew stay within their limits (section 5)
=================== ==========================================================

Release 2.2 changes the top's layout alone. Its RTL, function, ports, pin
positions and die are release 2.1's, and so are the partition's RTL,
netlist, layout and views. What changes for an integrator is listed in the
following table.

=================== ==========================================================
Item                Change in release 2.2
=================== ==========================================================
Outline and pins    none: the same die, pin names, layers and positions
Partition           none: release 2.0's views and layout (final DEF MD5
                    8f292d21...); inside the block each of its input pins is
                    now driven by a BUFx12f and each output with a net over
                    15 um loaded by a BUFx4, so its pins see the transition
                    and load that its own sign-off assumed (section 9)
Timing model        new Liberty views of the block from release 2.2's
                    layout; the port budgets are unchanged and met
Power and supply    208.93 mW for the block in place of 207.48 mW (section
                    8); the same bump array
Scan                none: the same 36 chains, ports, lengths and order;
                    the buffers that layout added change no captured value
Clock               the spine's leaf drivers are trimmed by threshold
                    flavour, so its rows' flops stand closer in time; the
                    mean latency to the port registers is given in section 5
Crosstalk           the top is routed without the router's crosstalk cures,
                    as in release 2.1, and now meets its own delay bound;
                    the glitch estimate still fails (section 10)
=================== ==========================================================

Release 2.3 changes the detection report and the top's layout. The ports,
word formats, pin positions, die and the partition's RTL, netlist, layout
and views are release 2.2's. What changes for an integrator is listed in
the following table.

=================== ==========================================================
Item                Change in release 2.3
=================== ==========================================================
Detection words     the preamble index and timing advance follow the cyclic
                    shifts of TS 38.211 (the interface specification, section
                    5.7): for a zone width other than 0 and a preamble other
                    than 0 both fields differ from release 2.2's, and a bin
                    below every preamble's start reads as preamble 0
Occasion            35,961 cycles at one ingress word a cycle whatever the
                    data, and 48,000 while the front end delivers an
                    occasion's words at one every 2.35 cycles or faster
                    (section 1), where release 2.2 could exceed 48,000 at its
                    stated 2.32 with eight detections at high bins
Partition           none: release 2.0's views and layout (final DEF MD5
                    8f292d21...)
Timing model        new Liberty views of the block from release 2.3's
                    layout; the port budgets are unchanged and met
Power and supply    209.51 mW for the block in place of 208.93 mW (section
                    8); the same bump array
Scan                the same 36 chains and ports; the spine's chains hold
                    the detector's new registers, so test patterns must be
                    regenerated from release 2.3's netlist
Crosstalk           the 65 ingress wires behind the north-edge port buffers
                    are routed at double spacing; the top meets its own
                    delay bound, and the glitch estimate still fails
                    (section 10)
=================== ==========================================================

Release 2.4 changes the top's layout alone. Its RTL, function, ports, pin
positions and die are release 2.3's, and so are the partition's RTL,
netlist, layout and views. What changes for an integrator is listed in the
following table.

=================== ==========================================================
Item                Change in release 2.4
=================== ==========================================================
Outline and pins    none: the same die, pin names, layers and positions
Partition           none: release 2.0's views and layout (final DEF MD5
                    8f292d21...); inside the block every partition pin now
                    sees the transition and load that the partition's own
                    sign-off assumes (section 9)
Timing model        new Liberty views of the block from release 2.4's
                    layout; the port budgets are unchanged and met
Power and supply    209.65 mW for the block in place of 209.51 mW (section
                    8); the same bump array
Scan                the same 36 chains, ports and lengths (the order of the
                    flops in each chain was not compared)
Crosstalk           the top meets its own delay bound; the glitch estimate
                    still fails (section 10)
=================== ==========================================================
