.. ===========================================================================
.. specification.rst: floorplan, clocking, budgets and power plan
.. ===========================================================================

=============================
dunefield-prach specification
=============================

1. Design
=========

dunefield-prach is the 64-antenna eigenvalue PRACH detector of a 64T64R
massive-MIMO baseband SoC. It takes the short-preamble spectra of 64 antennas
from the FFT front end, correlates each with the configured root sequence and
forms 256-bin delay profiles. From the summed power it picks eight candidate
delays, measures the largest eigenvalue of the 64-antenna spatial covariance
at each candidate as a sum over eight groups of eight antennas, and reports
every candidate whose eigenvalue exceeds the noise threshold. A 528-bit uplink
sample bus from the fronthaul block to the equalizer passes through the block
with exactly three register stages.

The block is built in ASAP7 for core_clk at 1.125 GHz and is signed off at SS
(0.63 V, 100 C) and FF (0.77 V, 0 C). It has two levels. The hardened
partition ``prach_partition`` serves eight antennas and is placed eight times,
as ``u_partition_0`` to ``u_partition_7``. The top level ``dunefield_prach``
holds the spine logic, the pass-through and the eight partitions. Antenna
``a`` is served by partition ``a[5:3]`` as its local antenna ``a[2:0]``.

The ports, word formats, sequences and the exact arithmetic of every stage
are given in the interface specification. This document gives the
implementation plan and derives its sizes and margins. The main figures are
listed in the following table.

=============================== ======================= =====================
Figure                          Value                   Basis
=============================== ======================= =====================
Clock period                    0.888 ns (1.126 GHz)    target 1.125 GHz
Cells, partition                21,787 (synthesis)      run R15, plan 24,000
Cells, top level's own          16,051 (synthesis)      run R19, plan 20,500
Cells, whole block              190,347 (synthesis)     8 x 21,787 + 16,051
SRAM macros                     80                      8 x (8 + 2)
Cycles per occasion             35,961                  section 3, limit 48,000
Partition outline               112.86 x 112.86 um      section 5.1, frozen
Die                             265.7 x 490.1 um        section 5.3, frozen
Clock insertion delay           480 ps (budget)         limit 595 ps
Clock skew                      80 ps (budget)          limit 100 ps
Power at TT                     206 mW (est.)           section 9.1
Static IR drop per rail         2% (0.6% + 1.4%)        section 9.2
=============================== ======================= =====================

2. Units
========

The partition's units are listed in the following table in data-flow order,
with the region that each takes in the floorplan (section 5.2). Each engine
has its own clock gate.

================== ============================================= ======== ==================
Unit               Function                                      Cells    Region
                                                                 (est.)
================== ============================================= ======== ==================
sample_loader      root reference multiply, profile load         2,500    port side
ifft_engine        256-point inverse FFT in place, over the      5,000    band between the
                   eight profile memories                                 macro rows
power_streamer     per-bin power over the eight antennas         3,500    west mouth of band
covariance_engine  8 x 8 covariance over each candidate window   4,000    west mouth of band
eigen_engine       power method and Rayleigh quotient            5,000    port side
partition_control  occasion sequencer, memory arbitration,       4,000    port edge
                   port registers
profile_memory     fakeram7_256x32 wrapper, eight instances      macro    macro rows
covariance_memory  fakeregfile_128x64 wrapper, two instances     macro    macro rows
clock_gate         ICGx1_ASAP7_75t_R wrapper                     5        beside each engine
================== ============================================= ======== ==================

BUTTERFLY_UNITS is 1 or 2. It is set after the first synthesis to the value
whose cell count lies nearest the planned 24,000 cells. The Rayleigh quotient
is taken by a sequential divider.

The top level's own units are listed in the following table. They stand in
the spine at the places given in the table.

================ =============================================== ========= ========
Unit             Function                                        Place     Cells
                                                                           (est.)
================ =============================================== ========= ========
reset_pipeline   registered reset, equal depth to each partition north     100
ingress_router   port register, word decode, configuration       north to  2,000
                 shadow registers, sample distribution           centre
pass_through     528 bits, three register stages                 north,    1,600
                                                                 centre,
                                                                 south
power_combiner   eight-input adder of the power streams, total   centre    2,500
candidate_picker peak search and candidate broadcast             centre    2,500
eigen_combiner   sum of the eight partitions' eigenvalues        centre    1,500
detector         threshold, preamble and timing advance, metric  centre    2,500
report_queue     16-entry queue and port register                south     1,300
================ =============================================== ========= ========

2.1 Area plan of release 2.0
----------------------------

Release 1.1 holds far more logic than the estimates above: 41,053 cells in a
partition and 22,223 of the top's own at synthesis (44,646 and 34,170 as
placed, run R14). Release 2.0 takes that area back by architecture. The
function stays bit-exact with the model and every released vector, and the
ports of both levels keep their release 1.1 behaviour. The means are
multipliers time-shared over cycles that the occasion leaves free, state held
in the partition's own memories instead of in registers, and leaner control.
The memories stay eight 256 x 32 single-port and two 128 x 64 1R1W memories a
partition, and BUTTERFLY_UNITS stays 1.

The partition's units are listed in the following table with their cells at
synthesis. The release 2.0 figures are those of the merged RTL (run R15),
before scan and layout. Placement adds about 10% (runs R14 and R15).

================== ======== ============== ============== ========= ===========
Unit               Plan     Release 1.1    Release 2.0    Cycles    Worst stage
                   (cells)  cells (regs)   cells (regs)   added     (gates)
================== ======== ============== ============== ========= ===========
sample_loader      2,500    5,338 (768)    2,046 (193)    -4        19
ifft_engine        5,000    5,119 (731)    1,931 (306)    0         18
shared_multiplier  none     none           2,833 (204)    0         17
power_streamer     3,500    7,197 (735)    2,306 (292)    +772      23
covariance_engine  4,000    9,672 (1,239)  3,624 (253)    +1,275    21
eigen_engine       5,000    10,644 (1,691) 5,848 (1,036)  +6,418    22
partition_control  4,000    3,040 (1,116)  3,176 (1,116)  0         short
Total              24,000   41,053 (6,280) 21,787 (3,400) +8,461
================== ======== ============== ============== ========= ===========

The changes are the following.

1. The sample loader finds the root reference by discrete logarithms to base
   2 modulo 139 (2 is a primitive root, and 2^69 = -1). The logarithms of m
   and of ``t = m (m + 1) / 2`` come from two tables, and ``log p = log u +
   log t`` is a sum modulo 138. A logarithm of 69 or more stands for the
   negated residue, so the phase table holds 70 entries (69 and phase 0) and
   the sine is negated above the fold. The inverse search, the square table
   and the weight multiply of release 1.1 are gone.
2. The loader and the inverse FFT share one complex multiplier of three
   exact products, because the load of an occasion ends before its inverse
   FFT starts and the next load opens only after profile_free. The inverse
   FFT's claim, registered one stage ahead of use, selects its operands, and
   each engine keeps its own rounding and saturation. The multiplier's
   registers have their own clock gate, enabled whenever the loader's or the
   inverse FFT's is, so that the products in flight complete after either
   engine's last issue. The twiddle table holds
   the first octant, and angles from 64 to 127 turn the data a quarter turn
   instead.
3. The power streamer forms each bin's sum at two antennas a cycle, four
   cycles a bin, and writes the 256 sums into the two covariance memories.
   The stream reads them back at one bin a cycle, so that the 256 beats stay
   consecutive. Bin n's sum is written at step 4n + 3 of the sum pass, and
   the stream reads bin n at step s + n when it starts at step s. Bin 255
   limits the start, with a write at step 1,023, the memory's one cycle from
   write to read and the request and data registers on either side, which
   gives s = 774. The sum pass waits until the previous occasion's eigen
   phase has ended, because that phase reads the covariance memories, and
   after a reset the eigen phase counts as ended. The output register loads
   only on a beat, so power_data holds between streams.
4. The covariance engine has one pipeline for both memories in place of two
   lanes, and forms each entry from three exact products. It keeps no copy
   of the bin vector. The eight profile memories read the vector's bin in
   every cycle of its 36 steps, because a memory's read data is lost after a
   cycle without a read, and the engine takes its operands from the profile
   data register. The first vector of each slot writes its words without
   reading them, so the power sums left in the memories never enter a sum.
   The diagonal words take a second step four cycles after the first, which
   is the least distance at which the register file returns the new word.
5. The eigen engine runs the power method on one 32 x 17 multiplier with
   three products an entry. The vector and the row mantissas are held in
   rings that shift every cycle and need no enable. The numerator and
   denominator build up in the accumulators, and the division runs in place
   during the next slot's diagonal scan, and the last slot's in about 60
   cycles at the end of the phase. Each quotient is written to word 0 of its
   finished slot in the covariance memory, and the eight are read back and
   sent as consecutive beats at the end of the phase. The output register
   loads only on a beat, so eigen_data holds between occasions.
6. partition_control adds the eigen engine and the power streamer as the
   second and third users of the covariance memories' ports, behind the
   covariance engine.

The eigen engine misses its 5,000-cell plan by about 850 cells. The
multiplier and the 560 ring bits alone take about 2,100, and a multiplier of
half the width would add about 10,000 cycles. Every register in this flow
costs about two cells, because the scan flop has only an inverting output and
synthesis keeps the RTL's polarity.

The top level's own units are listed in the following table with their cells
when each is synthesized alone, and the registers of the flat top.

================ ======== ============= ============= =======================
Unit             Plan     Release 1.1   Release 2.0   Change
                 (cells)  cells (regs)  cells (regs)
================ ======== ============= ============= =======================
candidate_picker 2,500    8,448 (1,943) 6,254 (1,697) one comparator sorts a
                                                      ring of eight peaks
power_combiner   2,500    2,577 (793)   665 (120)     guard windows
                                                      subtracted in place
detector         2,500    2,556 (669)   1,791 (355)   beats reduced on
                                                      arrival, one record
eigen_combiner   1,500    1,046 (266)   495 (119)     pair sums beside the
                                                      rows, one adder tree
ingress_router   2,000    834 (295)     749 (252)     pending configuration
                                                      and dropped count only
report_queue     1,300    1,767 (555)   1,767 (555)   none
pass_through     1,600    3,168 (1,584) 3,168 (1,584) none
reset_pipeline   100      16 (8)        16 (8)        none
Top, flat        14,000   22,223        17,074        -57 cycles
                          (7,176)       (5,497)
================ ======== ============= ============= =======================

The partitions' power and eigenvalue beats share one return path, because a
partition never sends both in one cycle. Each row adds its two partitions'
beats between two row registers, so the centre receives four sums instead of
sixteen streams, and all eight power streams still meet their first adder in
the same cycle, one cycle after each partition's output register. The
picker's neighbour comparisons stay at one bin a cycle, and every bin is
decided seven arrivals after its own. Bins 0 to 6 are decided when the
stream replays bins 0 to 9 after bin 255, against bins 249 to 255, with the
flags that they earned against bins 10 to 13 in the stream, so that peak
decisions stay at least eight cycles apart and each insertion into the ring
ends before the next peak arrives. The router keeps the pending configuration and the running
dropped count, and the detector takes an occasion's record at its end word
and keeps it until the trailer, which admission allows because only one
occasion is open at a time. The top misses its plan because the pass-through alone takes
3,168 cells and the picker must hold about 1,700 bits of peaks, flags and
neighbours to follow the stream.

The longest new stages are the multipliers of the eigen engine (22 gates)
and the covariance engine (21), and the power streamer's accumulator (23),
all within the 25 gates of section 4. The worst slack of
the partition by the synthesis estimate is -41 ps against -120 ps in release
1.1, and of the top -67 ps against -126 ps (run R15).

2.2 Plan of release 2.1 for the top's own cells
-----------------------------------------------

Release 2.0 places 29,432 cells of the top's own (run R17), against the
estimate of 14,000 in the requirements. ``make report-top-cells`` traces
every cell that layout adds to the net that it serves and to the step and
rule that added it (``scripts/top_cells.py``). On release 2.0's layout (run
R18) it finds 12,230 added cells beside the 17,206 of synthesis:

================================= ======= ==========================================
Net class                         Cells   Largest parts
================================= ======= ==========================================
pass-through hops and ports       8,100   route stage 3,325, hold 2,159,
                                          placement 1,560, port buffers 1,056
ingress fan-out to the partitions 889
candidate broadcast               704
power/eigen return path           721
report path                       524
scan chains, scan_en, reset       1,055
clock                             237
================================= ======= ==========================================

By step, the route stage's repair added 5,738 buffers on nets that enter or
cross the partitions. These are the router's own crosstalk cures, which act
on any net that crosses or enters a partition,
although only 78 nets have global routes over a partition. Electrical
repair at placement added 2,800 buffers on 1,531 nets, 1,325 of them long
wires. Hold repair added 2,371 cells, 2,112 of them on the 528 north stage
inputs of the pass-through, whose pass_in ports have an input delay of 0 at
the domain's mean clock arrival while the north stage's row was clocked
about 30 ps after that mean. Synthesis writes 3,126 inverters that stand
alone behind a register's inverting output, 1,584 of them in the
pass-through, three for each bit, because the kit's scan flops have an
inverting output only. The spine's rows are 19.5% full at placement, so the
count follows wires and drive, not area.

The repairs at placement estimate every wire with the platform's one signal
wire setting, close to M3's resistance, so a net held to M6 and M7 was
repaired as if it ran on M3; release 2.0's second attempt (hop nets held to
M6 and M7) could not show any effect at placement for that reason. In this
release each fix is judged at a stage whose parasitics see it: the estimates
take the extraction rules, which give each layer its own resistance and
capacitance.

The fixes of release 2.1, written before its layout run, with the saving
expected of each, are listed in the following table. Only the top changes;
the partition keeps release 2.0's RTL, netlist, layout and views.

===================================== ======================================== ===================
Fix                                   Reason from the analysis                 Expected saving
===================================== ======================================== ===================
Route and placement repairs without   5,738 route-stage buffers and about 700  about 6,400 in all
the crosstalk cures                   long-wire cuts at placement; no limit    classes, most on
                                      of the specification asks for them       the pass-through
Pass-through stages hold the bus      three inverters a bit behind the scan    1,056 inverters
inverted (north, centre and south     flops' inverting outputs; one remains,   (synthesis)
stage store ~pass_in, pass_in and     ahead of the north stage
~pass_in)
Hop registers (north and centre       a x1 scan flop drove each 210 um hop     about 1,000
stages) as SDFHx4, hop nets on M5 to  through an inverter, with five or six    repeaters on the
M7, estimates from the extraction     repeaters at SS                          hops
rules
North stage on a leaf driver of its   2,112 hold cells on the north stage      about 1,700 hold
own, 30 ps ahead of its row at SS     inputs, where the row's clock is late    cells
                                      against the input delay's reference
===================================== ======================================== ===================

The following candidates were judged and not taken:

- Port buffers left off where a register stands at the pin: the sign-off's
  electrical check asks for a buffer or pad at each port that switches.
- Stored polarity of the picker, forwards and returns (about 1,540 lone
  inverters at synthesis besides the pass-through's, 870 of them in the
  picker): not taken in this release. Each unit's change rewrites its
  registers' function and needs its own proof, bench and mutant runs; the
  picker is also held by its check against the model. It stays the next
  candidate, with at most about 1,500 cells to gain.
- Units placed nearer the partitions: the spine is 40 um wide and each unit
  already sits at the rows that it feeds; the ingress and candidate nets
  reach all eight partitions from any place in the spine.
- The ingress router's word registers clocked early as the north stage is:
  42 endpoints with about 140 hold cells, whose downstream paths are short,
  so an early clock would move the hold cells behind them.

The expected result is about 19,000 to 20,000 cells of the top's own, still
above 14,000, because synthesis alone writes about 16,100.

A review of the plan on the requirements and the analysis (rows U1 to U4 of
the design review) found that the hop repair would save less than expected,
that the early leaf cannot cover hold at FF within the sign-off's window for
port registers, and that pass_in needs no port buffer once the north stage's
inverter stands at its pin. Run R19 carries the plan with the review's
fixes. Each hop now takes exactly one repeater at its midpoint on global
routes, because the estimates there read a hop's slew over 40% below the
sign-off's reading, and unbuffered hops of 200 um failed the sign-off's
slew limit at SS (326 to 429 ps against 320 ps).

2.3 Cells of the top's own in release 2.1
-----------------------------------------

Release 2.1's top places 20,298 cells of its own (run R19), against 29,432
in release 2.0 (run R18). The cells are compared by class and step in the
following table, from ``make report-top-cells`` on both layouts.

================================= ============== ============== ========================================
Cells                             Release 2.0    Release 2.1    Change and cause
================================= ============== ============== ========================================
Synthesis                         17,202         16,047         pass-through stored inverted, -1,155
Pass-through, added by layout     8,100          2,621          no crosstalk cures, one repeater a hop,
                                                                no pass_in port buffers, early north
                                                                stage clock
Ingress fan-out                   889            406            no crosstalk cures
Candidate broadcast               704            250            no crosstalk cures
Power/eigen return path           721            148            no crosstalk cures
Report path                       524            190            no crosstalk cures
Scan chains, scan_en, reset       1,055          406            no crosstalk cures
Clock                             237            230
Total as placed                   29,432         20,298         -9,134
================================= ============== ============== ========================================

The design needs about 20,300 cells of the top's own, not the 14,000 of
the requirements' estimate, which stays a listed miss. The breakdown of
run R19 is listed in the following table, and the plan for the top is
20,500 cells as placed.

=================================== ======== =============================================
Part                                Cells    Basis
=================================== ======== =============================================
Registers                           5,497    spine state, picker ring, pass-through
Combinational cells of synthesis    10,550   picker about 4,550 (section 2.1), one
                                             inverter a pass-through bit, 1,604 lone
                                             inverters behind registers, 903 of them
                                             in the picker
Port buffers                        702      every switching port but pass_in
Hop repeaters                       1,059    one a 210 um hop, 1,056 hops
Other electrical repair             1,038    ingress, scan_en and return fan-out
Hold cells                          1,222    1,038 on the pass-through, most on
                                             pass_in at FF
Clock tree                          230      leaf trees and trunk
Total                               20,298
=================================== ======== =============================================

The block then holds 8 x 23,797 + 20,298 = 210,674 cells as placed, against
about 206,000 in the requirements. Beyond release 2.1, stored polarity in
the picker, forwards and returns could take up to about 1,600 lone
inverters, which would bring the block to about 209,000.

2.4 Release 2.2 of the top
--------------------------

Release 2.2 changes the top's layout alone. Its RTL, the partition and the
ports are release 2.1's. Five changes answer the crosstalk estimate
(section 10), the partition's pin environment (section 4) and the spread of
the spine's leaf clocks. Each one's cost in cells of the top's own is
listed in the following table, from ``make report-top-cells`` on release
2.2's layout (run R25).

======================================== ======== ==================================================
Change                                   Cells    Reason
======================================== ======== ==================================================
Delay cells of the leaf drivers trimmed  0        the rows' spine flops stood 17 ps apart after
by threshold flavour, early leaf at a             routing, and the worst setup path of release 2.1
lead of 27 ps                                     ran between two of them
Centre forward stage held to a 60 um     0        its registers stood up to 390 um from the south
band at the die's middle                          partitions that they feed
A BUFx12f at every partition input, a    1,145    the partition is signed off with a buffer at each
BUFx6f driving it, and a BUFx4 at each            pin and 5 fF on each output, and release 2.1's
output whose net spans over 15 um                 inputs saw up to 177.6 ps against 15.2 ps at SS
Repair on the crosstalk bound after      985      sizing for setup with the top's coupling counted
routing, three rounds, both factors               twice at SS and hold cells with it counted as
read in one session; new hold cells               zero at FF, in one session, so that hold repair
driving over 20 um moved to 10 um short           keeps the setup bound of the paths it pads (620
of their loads                                    hold cells, 365 setup buffers); a hold cell
                                                  halfway along a hop drove its far half weakly
Hop repeaters BUFx6f in place of BUFx4,  0        hold repair had traded them down to BUFx2, whose
held against resizing                             weak hold let neighbours throw the quiet wire
======================================== ======== ==================================================

The top then places 22,712 cells of its own, against 20,298 in release
2.1, and the block 8 x 23,797 + 22,712 = 213,088. The plan for the top is
now 22,800 cells as placed. Of the top's 6,665 cells added by layout, hold
cells are 1,981 (1,802 on the pass-through), hop repeaters 1,061, the
partition pin buffers 1,145 and the port buffers 702. Release 2.2's first
release runs (R22 and R23) had two rounds of the bound repair, with the
factors read one at a time and no hold cell moved, and 22,655 cells.

2.5 Release 2.4 of the top
--------------------------

Release 2.4 changes the top's placement script alone. Release 2.3's layout
missed the partition's assumed pin transition at two inputs (8.7 ps at FF
against 6.9 ps) and its 5 fF output load at three eigen_valid outputs (up
to 7.0 fF). Timing repair after the clock tree moves cells along late
paths, held ones too, and had taken pin buffers and drivers up to 50 um
from their pins, so that a BUFx12f drove 33 um of wire to its pin. The
eigen_valid nets spanned under 15 um but fanned out to ten gates. Each pin
buffer, driver and load buffer is now fixed (FIRM) once legalised, and an
output also takes its load buffer when its net has more than four loads
(``partition_output_fanout``). The fan-out rule adds three buffers (1,148
pin cells). The top then places 22,265 cells of its own, and the block
8 x 23,797 + 22,265 = 212,641 (run R29), and every partition pin meets its
transition and load (section 4; the integration notes, section 9).

3. Occasion schedule and throughput
===================================

Every partition runs the phases of an occasion in lockstep with the others.
The router admits the next occasion only once the report queue has room for
all nine of its words (the interface specification, section 4.5), and that
room is left by the previous occasion's trailer. The trailer follows the
eigen phase, so the phases of one occasion run in series with those of the
next, and the eigen phase is part of every occasion's cycles. The cycles of
each phase are listed in the following table for releases 1.1, 2.0 and 2.3
with one butterfly unit and the ingress delivering one word a cycle.

================================================ ============ ============ ============
Phase                                            Release 1.1  Release 2.0  Release 2.3
================================================ ============ ============ ============
root setup (ROOT_SETUP_CYCLES)                   160          160          160
load: 64 x 139 samples, configuration, end word  8,898        8,894        8,894
inverse FFT: 8 stages of 1,024 butterflies       8,320        8,320        8,320
power sums and stream                            264          1,036        1,036
candidate pick and broadcast                     20           20           20
covariance: 64 vectors, two memories             1,034        2,309        2,309
clear of the profile memories                    256          256          256
profile_free to ingress open (est.)              10           10           10
eigen phase                                      8,869        15,287       15,287
preamble search, during the eigen phase          -            -            0 (2,040 max)
Total per occasion (estimate)                    27,831       36,292       36,292
Measured at one word a cycle                     27,878 (R14) 36,282 (R15) 35,961 (R27)
================================================ ============ ============ ============

The release 2.0 and 2.3 figures come from the merged RTL in the top
testbench. Their load ends four cycles earlier than release 1.1's because the
loader's pipeline is shorter. The eigen phase takes the same 15,287 cycles on
every occasion, because nothing in it depends on the data. The totals are
estimates summed from the phases; the measured row is the figure, and the
difference between the two is not broken down by phase.

The detector finds the eight slots' preambles while the eigen phase runs,
because the candidate bins and the zone width are known from the noise
estimate on, about 15,000 cycles before the eigenvalues. The search takes at
most 255 cycles a slot (the interface specification, section 5.7, gives the
mapping). The detector waits for it before its first slot and then takes one
cycle a slot whatever the data. The release 2.3 figure is measured on three
occasions of eight detections each, at zone widths 55 and 13 and with most
peaks at bins 199 to 255, and is the same on each of them within one cycle.

One stage of the inverse FFT takes 1,040 cycles with one unit (1,024
butterflies and 16 cycles of drain). A butterfly needs two reads and two
writes of one single-port profile memory. Interleaved over the eight
memories, one unit uses half of each memory's cycles and two units use all
of them, so a third unit would gain nothing.

Cycles per occasion are counted between the acceptance of the opening words
of consecutive occasions in a sustained workload, with the report port
always ready, and the figure is the largest such interval. The phases other
than the load take 27,878 - 8,898 = 18,980 cycles of release 1.1's measured
occasion, so an occasion met 48,000 cycles while the front end delivered the
8,898 words at no less than one word every 3.26 cycles on average. In
release 2.3 the other phases take 35,961 - 8,898 = 27,063 cycles with eight
detections, which leaves 20,937 cycles for the load, or one word every 2.353
cycles. The stated slowest rate is one word every 2.35 cycles on average,
for which 27,063 + 8,898 x 2.35 = 47,973 cycles. The top testbench's run
test=workload delivers its words at exactly that mean rate
(``+word_cycles=2.35``) and measures 47,971 cycles between opening words
(``bench_occasion_cycles``), against 48,060 at 2.36 cycles a word (run R27).
A 0.5 ms slot holds 562,500 cycles, which is 20 occasions of release 1.1 and
15 of release 2.3 at one word a cycle, against the 8 needed for two
carriers.

4. Timing
=========

The period of 0.888 ns is judged at SS with 5% OCV on cells and nets and 10%
on the SRAMs, whose only timing view is typical. What is left of a stage for
logic and wire is derived in the following table for a register-to-register
path inside a partition.

=============================================================== ===========
Item                                                            ps
=============================================================== ===========
Period                                                          888
Setup uncertainty                                               -27
Clock-to-output, DFFHQNx1 LVT at SS, 68 ps with 5% late derate  -71
Setup, SDFHx1 LVT at SS (est.)                                  -35
OCV on about 100 ps of clock path not common to both ends       -10
Left for logic and wire, derated                                745
Left before the 5% derate                                       710
=============================================================== ===========

At about 28 ps for an LVT NAND2 with a fanout of two at SS, 710 ps holds about
25 gates. A 16 x 16 multiply therefore takes two stages and a complex multiply
three, the third holding the sum, rounding and saturation. Wider products,
such as the 32 x 17 products of the power method, are split so that no stage
holds more than about 25 gates. A gate count leaves out the inverter behind
each register's inverting output, which adds one gate to most stages. Synthesis maps to LVT and RVT, and SLVT is
used only by timing repair, within 32% of all cells.

SRAM inputs come straight from registers and SRAM outputs go straight into
registers placed beside the macro. A memory read leaves about 575 ps for the
wire to its register (218 ps access, derated by 10%), and a write about 730
ps, so neither limits the clock. The macros need 50 ps of hold at every
corner. At FF that is about 30 ps of added delay on each of the 496 macro
inputs of a partition, or up to three small buffers each. The resulting 1,500
buffers are 2.8% of the cell area (estimate), against the limit of 10% for
hold buffers. These figures rest on the typical-only SRAM model and are
estimates.

Paths between the spine and a partition start and end at registers. Spine
pipeline registers stand at most 250 um apart. On these paths about 355 ps
of the clock path is not common to both ends, so OCV takes about 35 ps of the
stage, which leaves about 720 ps for a path that holds only wire. The
partition's port budgets are one set, valid in all eight placed contexts. Its
inputs take a negative minimum delay, and its outputs a minimum delay, that
cover the spine-to-partition skew of the south pair. Hold repair on those paths then
lands inside the partitions and not in the spine, whose vertical tracks the
pass-through fills.

The partition's sign-off drives each input from a BUFx4_ASAP7_75t_R at the
pin and loads each output with 5 fF. In every placed context an input must
therefore see no slower transition at its loads inside the partition than
that buffer gives them in the partition's own timing (14.5 to 15.9 ps at SS
and 6.4 to 7.2 ps at FF, by pin), and an output must carry no more than 5
fF beyond the partition. These limits belong to the same set of budgets as
the arrivals, and ``make check-budgets`` measures both in all eight
contexts at SS and FF on the flat timing of the extracted layouts.

5. Floorplan
============

5.1 Partition outline
---------------------

The partition outline is near square and is sized for 54% utilization,
counted as cells, taps and macros over the core. The planned 24,000 cells
are taken at 0.16 um2 a cell, which is typical of a pipelined ASAP7 netlist
after scan insertion in which about a fifth of the cells are scan flops
(SDFHx1 0.36 um2, NAND2 0.06 um2, full adder 0.20 um2). The outline is
derived in the following table.

========================================================= ===============
Item                                                      um2
========================================================= ===============
Profile memories, 8 x 8.36 x 42.0                         2,809.0
Covariance memories, 2 x 8.36 x 33.6                      561.8
Cells, 24,000 x 0.16 (est.)                               3,840
Taps, about 3,500 x 0.029 (est.)                          100
Total                                                     7,311
Core at 54%                                               13,539
Outline, 430 rows of 0.27 um and 2,150 sites of 0.054 um  116.1 x 116.1
========================================================= ===============

The outline of 116.1 x 116.1 um gives 54.2% on the estimate. At each RTL
freeze the outline is computed again in the same way from the frozen
netlist, with every register counted at the size of its scan flop and the
taps counted ahead, and is then fixed. Release 1.0's netlist of 41,053
cells gave 133.434 x 133.38 um of core and a die of 135.594 x 135.54 um.
Release 2.0's frozen netlist (commit 0d533a2) gives the outline derived in
the following table.

========================================================= ===============
Item                                                      um2
========================================================= ===============
Memories, 8 x 8.36 x 42.0 + 2 x 8.36 x 33.6               3,370.8
Cells, 21,787 at their scan size (0.146 um2 a cell)       3,174.3
Taps, about 2,610 counted ahead at 0.029 um2              76.1
Total                                                     6,621.2
Core at 54%, snapped to sites and rows (110.7 x 110.7 um) 12,254.5
Die with a 1.08 um margin (112.86 x 112.86 um)            12,737.4
========================================================= ===============

After placement, the clock tree, hold repair and routing the core holds 55%
(run R15), and the routed partition holds 23,912 cells without taps, fill
and memories, against the specification's 24,000.

5.2 Partition layout
--------------------

In the master orientation every port lies on the west edge, on M4, and the
clock pin lies at the middle of that edge. The profile memories and
covariance memories stand in two rows along the north and south edges of the
east part. Each row holds four profile memories and one covariance memory in
R0 or MX, with their pins facing west into 4 um channels, so a row is 5 x
8.36 + 5 x 4 = 61.8 um wide and 42 um tall. In release 2.0's core of 110.7
um the band between the rows is about 61.8 x 24.7 um.

Each region is sized from its cells' area to at most 65% density, and the
first placement confirms it before the outline is fixed. The band takes only
the inverse FFT engine, which in release 2.0 is 1,931 cells or 271.1 um2 in a
region of 417 um2 at its east end. The shared multiplier, the power streamer
and the covariance engine sit at the band's west mouth, and the sample
loader, the eigen engine and partition_control between them and the port
edge, in the west part of about 48.9 x 110.7 um. The partition routes on M1
to M5, and its supply pins are its M5 straps.

5.3 Die
-------

Two columns of four partitions stand on either side of a central spine 40 um
wide. The west column, ``u_partition_0`` to ``u_partition_3`` from north to
south, is mirrored about the spine (MY), so that its ports also face the
spine. The east column, ``u_partition_4`` to ``u_partition_7``, is in R0. The
channels between stacked partitions are 10 um and hold no cells. A band of 4
um at the north and south edges keeps the partitions off the die edge and
leaves room for the top's port pins and their buffers. The die is derived in
the following table.

=============== =================================== ===========
Direction       Sum                                 um
=============== =================================== ===========
Width           2 x 116.1 + 40                      272.2
Height          4 x 116.1 + 3 x 10 + 2 x 4          502.4
=============== =================================== ===========

Release 1.0's frozen outline of 135.594 x 135.54 um gave a die of 311.202 x
581.040 um. Release 2.0's outline of 112.86 x 112.86 um (section 5.1) gives
a die of 265.734 x 490.050 um (130,224 um2): two partitions and a 40.014 um
spine across, and four rows on a pitch of 122.832 um (9.972 um channels,
rounded to the M4 pitch so that the partitions' pins stay on the top's
tracks) with margins of 4.32 um at the north and south edges.

The partition rows of release 2.0 lie at the heights given in the following
table, measured from the south edge of the die. The centre of the die
(245.0 um) falls in the channel between rows 1 and 2.

====== ==================== ================= ============
Row    Partitions           y (um)            Clock tap y
====== ==================== ================= ============
0      u_partition_0, 4     372.8 to 485.7    429.25
1      u_partition_1, 5     250.0 to 362.8    306.41
2      u_partition_2, 6     127.2 to 240.0    183.58
3      u_partition_3, 7     4.3 to 117.2      60.75
====== ==================== ================= ============

The top routes signals on M1 to M7 and uses M8 and M9 for supply only.

5.4 Spine
---------

The spine holds, from north to south, the ingress port registers, the reset
pipeline and the first pass-through stage, then at the centre the second
stage, the power combiner, the candidate picker, the eigen combiner and the
detector, and at the south end the third stage and the report queue. In
release 2.0 the three pass-through stages stand 210 um apart, each 35 um
from its die edge. With 230 um the north stage stood 15 um from the edge,
beyond the last row of VDD bumps, and the static drop of VDD there was
1.72% against the top's share of 1.4% (run R16). The pass_in and pass_out
pins of bit ``i`` share one x position. Planned at one pin a track on M5,
each set takes 25.3 um of the spine's 40 um edge.

The busiest horizontal cut through the spine lies between row 1 and the
centre. The vertical wires that cross it in release 2.0 are estimated in the
following table. Every pass-through bit crosses every cut once. The power
and eigenvalue beats share one return path, on which rows 0 and 1 each send
one pair sum of 37 bits with its valid bits.

======================================================== ==========
Group                                                    Wires
======================================================== ==========
Pass-through                                             528
Samples, root, start, end and candidates, both ways      140 (est.)
Pair sums, valid bits and profile_free, 2 x (37 + 3 + 2)  84
Ingress from the north port registers to the router      66
Reset, scan enable and scan chains                       30 (est.)
Clock trunk at double width and spacing                  3
Total                                                    about 850
======================================================== ==========

The vertical layers in M2 to M7 are M3, M5 and M7. Their tracks in 40 um are
given in the following table, with the share assumed free of straps and of
the spine cells' pin access.

====== ========== ======== ============ ==================
Layer  Pitch (um) Tracks   Share usable Usable tracks
====== ========== ======== ============ ==================
M3     0.036      1,111    50%          555
M5     0.048      833      80%          666
M7     0.064      625      80%          500
Total             2,569                 1,721
====== ========== ======== ============ ==================

The busiest cut uses about half of the usable tracks (estimate), against 62%
in release 1.1. The spine keeps its width of 40 um for release 2.0's
shorter die, because its width is set by the pass-through's 528 pins on M5
(25.3 um) and by the cells that land in it, which are the spine's own logic,
the repeaters of the 230 um pass-through hops and the hold repair of the
spine-to-partition paths (section 4).

6. Clocks
=========

6.1 Distribution
----------------

core_clk is the only clock. It enters at the north edge in the spine. A
placed trunk runs down the spine on M7 to the centre of the die and splits
there into a vertical H-tree. Its first branch points lie 126.1 um north and
south of the centre, and its four row taps lie at the clock tap heights of
section 5.3, each 189.15 um of wire from the centre. Each row tap feeds the
clock pins of the west and east partitions of its row on M6. Trunk nets use
double width and spacing.

Inside a partition the tree starts at the clock pin, and the engine clock
gates sit near its root. The SRAM clock pins hang on the register tree and
not on a separate macro tree, so that a memory and the registers beside it
have nearly the same latency on the profile-to-covariance paths. The top's
own flops are grouped in leaf clusters, each fed from the H-tree and not from
the clock pin, whose latency is matched to the trunk plus the partition's
published insertion delay. The port registers at the north and south ends
are fed from clusters of equal latency, so their arrivals stay near their
mean, from which the port budgets count.

6.2 Budget
----------

The clock budget at SS is given in the following table.

======================================================= ========== ==========
Item                                                    Budget     Limit
======================================================= ========== ==========
core_clk pin to partition clock pin                     230 ps
Partition clock pin to flop or SRAM clock pin           250 ps
Insertion delay, core_clk pin to any sink               480 ps     595 ps
Skew inside a partition                                 25 ps
Mismatch of the trunk and H-tree                        15 ps
Matching of the spine leaf clusters                     25 ps
Corner tracking of delay cells against wire             15 ps
Skew over the whole domain                              80 ps      100 ps
======================================================= ========== ==========

The budget leaves 115 ps of margin on insertion delay and 20 ps on skew.
Insertion delay and skew are judged at each corner on propagated arrivals
without the OCV derates, which the slack checks already carry. The domain
includes the SRAM clock pins and the spine flops. A table of clock arrival by
sink class (partition flops, SRAM clock pins, spine flops) for each of the
eight instances, at SS and FF, shows that the budget is met.

Release 2.0's shorter die and smaller partition shorten both parts. The
partition's own tree takes 184 ps at SS from its clock pin (115 ps at FF),
and the whole domain 408 ps at SS with 33 ps of skew (263 ps and 33 ps at
FF, run R18). The spine's leaf clusters of every row are delayed to the
partitions' published insertion, so the gap between spine flops and
partition flops does not widen toward the south pair: at SS the spine flops
of rows 0 to 3 arrive within 9 ps of their target.

7. Reset
========

core_rst_n is active low and synchronous to core_clk. It is registered at the
north edge, carried down the spine through a pipeline of equal depth to every
partition, and registered again inside each partition before its local
fan-out, so every partition leaves reset in the same cycle. Every clock gate
is enabled while its engine's local reset is asserted, so gated registers
see the reset. Only control and valid state is reset. No port accepts a
transfer while the logic behind it is in reset. The behaviour at each port
during a reset and right after it is given in the following table.

============================ =============================== ===================================
Port                         During reset                    After core_rst_n rises
============================ =============================== ===================================
ingress_ready                low from the first edge that    low until every partition has
                             samples core_rst_n low          cleared its profile memories, then
                                                             high
ingress_valid, ingress_data  ignored                         words up to and including the
                                                             first occasion end are accepted and
                                                             discarded
report_valid, report_data    report_valid low                report_valid low until the first
                                                             occasion after the discarded one
                                                             reports
report_ready                 ignored                         as in operation
pass_in, pass_out            not reset, pass_out carries     unchanged
                             pass_in three cycles late
scan_en, scan_in, scan_out   as in operation                 as in operation
============================ =============================== ===================================

The rules above and the minimum length are set in the interface
specification, section 4.6. The minimum of 16 cycles (RESET_MIN_CYCLES)
covers the five-cycle reset pipeline to the partitions, one cycle for every
clock gate to open and the clearing of every valid bit. When each valid
register clears in the first cycle of its local reset these take seven
cycles, and the rest is margin. The first occasion after reset is
unconfigured until a configuration word takes effect (the interface
specification, section 4.4).

8. Modes and scan
=================

The block has the two timing modes given in the following table.

====== ================== ==================== ==============================
Mode   core_clk           scan_en              Covers
====== ================== ==================== ==============================
func   0.888 ns           0 by case analysis   operation and at-speed capture
shift  5.0 ns (200 MHz)   free, timed as input scan shift and scan_en changes
====== ================== ==================== ==============================

Setup uncertainty is 27 ps and hold uncertainty 10 ps in both modes. The port
budgets are external delays counted from the mean clock arrival at the port
registers, and are given in the following table. The functional budgets hold
in both modes. Minimum external delays are 0 ps on every port. Every port is
driven by BUFx4_ASAP7_75t_R and loaded with 5 fF.

================================================ ============= ============
Ports                                            func          shift
================================================ ============= ============
ingress_valid, ingress_data, ingress_ready       400 ps        400 ps
report_valid, report_data, report_ready          355 ps        355 ps
pass_in                                          490 ps        490 ps
pass_out                                         445 ps        445 ps
core_rst_n                                       400 ps        400 ps
scan_en, scan_in, scan_out                       400 ps        2.0 ns
================================================ ============= ============

Scan is full and muxed. Flops are swapped to scan flops after the floorplan
and stitched by location after a first global placement. Each partition has
four chains and the spine four, 36 in all, and no chain crosses a partition
boundary. The numbering of the chains is given in the interface
specification, section 2. The clock gates take scan_en as their test enable,
so every engine clock runs during shift. SDFHx1 has only an inverting output,
so a chain inverts its data once for every flop, and the scan shift
simulation must allow for each chain's length. Release 2.0's partition has
3,400 flops, so a partition chain holds 850 and shifts in 4.3 us at 200 MHz.
The spine's 5,497 flops make its four chains the longest, about 1,375 flops
and 6.9 us each.

9. Power
========

9.1 Estimate
------------

The power is estimated at TT (0.70 V, 25 C), the corner at which sign-off
judges power and IR drop. Each SRAM is taken at the figure that sign-off adds
for it, 1.5 mW for a fakeram7_256x32 and 2.5 mW for a fakeregfile_128x64. The
logic of 24,000 cells a partition and 206,000 in all is estimated from two
assumptions. The average activity is 0.2 output toggles per cell per cycle,
clock buffers and gating included, and a toggle takes 1.5 fJ at 0.70 V,
internal energy and wire load together (about 3 fF switched). The estimate is
given in the following table.

================================ ============================ ========= ===========
Item                             Basis                        Partition Whole block
================================ ============================ ========= ===========
SRAMs                            8 x 1.5 + 2 x 2.5 mW         17.0 mW   136 mW
Logic and clock (est.)           cells x 0.2 x 1.5 fJ x       8.1 mW    69.5 mW
                                 1.125 GHz
Leakage (est.)                   LVT and RVT, SLVT up to 32%  0.04 mW   0.3 mW
Total (est.)                                                  25.1 mW   206 mW
================================ ============================ ========= ===========

The top's own 14,000 cells take 4.7 mW of the logic figure. At 0.70 V the
block draws about 294 mA on each rail. Leakage at SS is about seven times
that at TT and is still small.

The power density over the die is 1.5 W/mm2 on average and 1.9 W/mm2 over a
partition (estimate). The macro rows of stacked partitions face each other
across the 10 um channels, so they form bands of 61.8 x 94 um along the east
and west edges of the die. Each band holds one row of each of two
partitions, 17 mW of SRAM power in 5,809 um2, which is 2.9 W/mm2, or 4.1
A/mm2 at 0.70 V. These bands set the supply design.

9.2 IR drop shares
------------------

Static IR drop is limited to 2% per rail in total, split as 0.6% inside a
partition and 1.4% from the bumps to the partition pins, because the drops of
the two levels add. Sign-off's IR check uses the supply of the typical
corner, 0.70 V, unless its configuration names another, so the shares are
4.2 mV and 9.8 mV. At the SS supply of 0.63 V they would be 3.8 mV and 8.8 mV.

The partition's share covers the drop from its M5 straps to the cell rails
and macro pins. With M5 straps about 5.4 um apart per rail, an M1 and M2 rail
carries current over at most 2.7 um, and the partition's drop is estimated at
well under 1 mV (estimate, on an assumed strap pitch). The top's share
covers the M8 and M9 mesh, the via stacks down to the partitions' M5 straps,
and those straps between the mesh's crossings.

9.3 Bumps and straps
--------------------

Supply enters through the SoC's bump array on M9. The assumed bump pad is 16
um square. Each rail's bumps lie on a square grid of pitch p, with the other
rail's bumps at the centres of its squares. Sign-off is given each bump as
feed points on the M9 straps of its rail under the pad.

The M8 straps run east to west and the M9 straps north to south, each rail
every 8 um with VDD and VSS alternating, so that at least two straps of each
rail lie under every pad wherever it falls. The layers' resistances are 8.4
and 8.9 ohm/um at the minimum width of 0.04 um (0.34 and 0.36 ohm/square),
and sign-off reads M9 at about 0.4 ohm/square, which the estimate takes for
both layers. Straps of width w at a same-rail pitch s then act as a sheet of
0.4 s / w ohm/square.

The mesh drop is estimated for a square cell of side p fed at its centre.
The cell is taken as a disk of the same area, of radius b = p / sqrt(pi), fed
over a radius r0 of 5 um, which is what two straps under a pad give at the
worst alignment. With a bump current I = J p^2 at the band's current density
J of 4.1 A/mm2 and a mesh of sheet resistance R, the drop from the feed to
the worst point is::

    dV = (I R / 2 pi) (ln(b / r0) - (1 - r0^2 / b^2) / 2)

The via stacks and the partitions' M5 straps between the M8 crossings are
taken as under 1 mV (estimate), which is added to every case. The drop for
straps of 1.6 um at 8 um (R = 2.0 ohm/square) and for half that width is
given in the following table against the top's share of 9.8 mV. The table
gives each rail's pitch, the current of one bump, the formula's second
factor, the mesh drop for each strap width and the total for 1.6 um.

============ ========== ======= =============== =============== ===============
Pitch (um)   Bump (mA)  Factor  Mesh, 0.8 um    Mesh, 1.6 um    Total, 1.6 um
============ ========== ======= =============== =============== ===============
40           6.6        1.03    4.4 mV          2.2 mV          3.2 mV (0.45%)
50           10.4       1.25    8.2 mV          4.1 mV          5.1 mV (0.73%)
60           14.9       1.42    13.5 mV         6.8 mV          7.8 mV (1.11%)
70           20.3       1.57    20.4 mV         10.2 mV         11.2 mV (1.60%)
============ ========== ======= =============== =============== ===============

A pitch of 40 um per rail and straps of 1.6 um on M8 and M9 are chosen.
The estimate of 3.2 mV then leaves 6.6 mV, two thirds of the share, as margin
for what it leaves out (uneven current under the macro pins, the feed points'
own resistance and sign-off's via resistances). A pitch of 50 um would keep
the estimate near half the share, and 70 um fails. The width of 1.6 um is
below the layers' maximum of 2.0 um and leaves 2.4 um to the other rail's
strap, more than the 1.0 um spacing that wide metal needs. Over the die this
is about 85 bumps per rail, each carrying 3.4 mA on average and 6.6 mA over
the macro bands (estimate). The figures rest on the power estimate and the
typical-only SRAM figures, and the IR check of the first full sign-off
replaces them.

9.4 Spine and partition straps
------------------------------

The spine's cells reach the mesh through M7 straps at 10 um per rail, M6
straps at 10.8 um per rail and M5 straps at 5 um per rail, placed so that a
strap of each rail lies within 4 um of each spine edge. The rows at the two
ends of the core get one more M6 strap each, VDD at the south end and VSS at
the north end, because the regular M6 pitch leaves them up to 8 um from a
strap of that net. The port buffers and the pass-through flops crowd those
rows and the spine's edges, and with M5 straps at 10 um per rail the M1 and
M2 rails between straps raised the top's drop to 2.0% (VDD) and 2.8% (VSS)
in run R07, although the mesh estimate above holds away from the spine.
With the straps described here, run R08 reads 1.07% (VDD) and 1.00% (VSS).

Over each partition, M6 and M7 straps at the spine's pitches carry the
partition's M5 straps up to the M8 mesh. Vias stacked straight from M5 to M8
would leave M6 pads taller than the 0.64 um that M6 allows across its
direction, and V7 cuts without M7 enclosure.

10. Crosstalk
=============

10.1 What is read
-----------------

The sign-off times the top and the partition on their extracted SPEF, read
with OpenROAD's ``read_spef``, which counts every coupling capacitance as
grounded. No check of the sign-off reads the delay that a switching
neighbour adds or the glitch on a quiet net. The partition is routed with
the router's crosstalk cures and the top without them since release 2.1
(section 2.3). The top's own crosstalk estimate, ``make check-crosstalk``
(``scripts/check_crosstalk.tcl`` and ``scripts/check_crosstalk.py``), reads
the sign-off's extracted parasitics of the routed top and of the flat
design, and is part of ``make checks``. It is an estimate and a bound, not a
sign-off analysis.

10.2 Delay bound
----------------

Setup is timed at SS with every coupling capacitance of the top counted
twice, as if each neighbour switched against the net, and hold at FF with
the coupling counted as zero, as if each switched with it. Both modes are
timed, on the top with the partition's timing views and flat with the
partition's netlist and SPEF under each instance. The partition's own
coupling keeps the factor of its sign-off, 1, because the bound is on the
top's wires. A negative slack fails the check. The report gives the worst
paths of each run and, for each net on them with over 1 fF of coupling,
the stage delay, the coupling and its share of the net's capacitance.

10.3 Glitch estimate
--------------------

Every top net with a load is judged, held low and held high, at SS and FF.
The peak is Vp = VDD x sum(Rh x Cc / (Rh x Ctot + t)) over the neighbours,
capped at VDD x Cc / Ctot, where Cc is each coupling, Ctot the net's
capacitance with its pins, t the neighbour's output transition and Rh the
driver's holding resistance, taken as the slope of its delay table against
load divided by ln 2. Every neighbour is taken to switch at once. The noise
margin is the least over INVx1, NAND2x1 and NOR2x1 in the three flavours of
the kit's cell netlists and BSIM-CMG models, from the unity-gain points of
their transfer curves under a slow ramp (``scripts/noise_margin.py``). The
margins are listed in the following table.

====== ======== ============ ============ ========================
Corner VDD      Low margin   High margin  Limiting cell
====== ======== ============ ============ ========================
SS     0.63 V   195 mV       234 mV       NAND2x1 SL, NOR2x1 SL
FF     0.77 V   231 mV       289 mV       NAND2x1 SL, NOR2x1 SL
====== ======== ============ ============ ========================

Results are given by the net classes of ``make report-top-cells``.

10.4 What is left out
---------------------

The estimate leaves out timing windows and logic correlation, so constant
nets (scan_en and the reset in func mode) count as aggressors and every
neighbour switches at the worst moment. The sign-off extracts one set of
wires for every corner, so the FF figures rest on the SS capacitance. The
partition's inner wires under top routes are in neither SPEF, since the top
is extracted against the partition's abstract. The glitch estimate covers
top nets only, sees the partition's receivers through their pin
capacitance, and applies one DC margin to every receiver. The design review
(rows X2 to X6) shows where the bound and the estimate are not yet bounds:
two neighbours switching against a hop act as a factor of 2.7 at SS, and
with it as -0.2 at FF, and the wire between a driver and a far coupling is
not counted in the holding resistance. Counted at 2.74 on every coupling,
release 2.2's top misses setup at SS by 48.6 ps on 60 endpoints, 12 of
the worst 20 on ingress and configuration inputs of the partitions (a
probe of run
release 2.2's layout, trial R24C, with the check's script, not part of
``make checks``). The
timer takes no factor under 0, so the speed-up at FF was not probed.

10.5 Results
------------

The estimate on the sign-off extractions of releases 2.0 to 2.4 is given
in the following table, in ps for the bounds with the failing endpoints in
brackets, and as nets over the noise margin for the glitch estimate. R23 is
release 2.2's second release run, whose layout was replaced (section 10.6);
R25 is release 2.2, R28 release 2.3 and R29 release 2.4. From release 2.3 the port delays of
every run count from the sign-off's own reference register (the design
review, row Y3); the earlier figures counted from registers picked before
the parasitics were read. Shift mode meets both bounds with over 0.9 ns of
setup slack and the same hold slack as func in each release.

======================================== ============ ============= ============ ============ ============ ============
Figure                                   2.0 (R18)    2.1 (R20)     R23          2.2 (R25)    2.3 (R28)    2.4 (R29)
======================================== ============ ============= ============ ============ ============ ============
Setup bound, top, SS, coupling x2        +24.7        -127.2 (70)   -28.7 (4)    +13.6        +6.6         +8.6
Hold bound, top, FF, coupling x0         +5.5         -14.8 (84)    +1.3         +3.2         +4.0         +5.0
Setup bound, flat, SS                    +19.9        -124.5 (70)   -33.3 (4)    +13.6        +6.6         +8.6
Hold bound, flat, FF                     +5.5         +1.4          +1.3         +3.2         +4.0         +5.0
Glitch, nets over margin, SS / FF        293 / 175    211 / 153     444 / 386    268 / 212    327 / 240    295 / 260
======================================== ============ ============= ============ ============ ============ ============

The nets over the margin at SS are given by class in the following table.

======================================== ============ ============= ============ ============ ============
Class                                    2.0 (R18)    2.1 (R20)     2.2 (R25)    2.3 (R28)    2.4 (R29)
======================================== ============ ============= ============ ============ ============
Pass-through hops and ports              239          132           164          191          153
Ingress fan-out to the partitions        17           6             48           49           56
Candidate broadcast                      2            2             9            16           19
Power/eigen return path                  3            20            20           39           25
Report path                              1            12            9            13           16
Scan chains and scan_en                  28           39            17           19           26
Reset                                    0            0             1            0            0
Clock                                    0            0             0            0            0
Not classed                              3            -             -            -            -
Of these, wires over partitions          0            0             0            -            0
Total                                    293          211           268          327          295
======================================== ============ ============= ============ ============ ============

The router's crosstalk cures in release 2.0 bought the delay bound, at
5,738 buffers. They did not keep the glitch estimate under its margin,
because most of their buffers were BUFx2 cells on pass-through nets.
Release 2.2 meets both delay bounds without the cures, at the top and
flat, with the 985 cells of the bound repair (section 10.6). The cures are
therefore not needed for the delay bound, which release 2.2 meets by
repair on the extracted wires at a sixth of their cells. They are not the
cure for the glitch estimate either, which failed with them in release
2.0.

Release 2.2's 268 nets over the margin at SS are driven by about 83 BUFx6f
hop repeaters (on the second half of a hop), about 70 BUFx2 cells (hold
cells and repair buffers), about 37 hop registers' SDFHx4 outputs (on the
first half of a hop) and about 34 synthesized INVx1 and INVx2 cells on the
ingress fan-out, the rest by other cells, as the estimate's net list of
run R25 gives them (its ratios are rounded to three decimals, so the
counts by driver are given to within a few nets). The hop nets among them
have 60 to 86% of their capacitance coupled (81% at the median), where even the kit's largest scan flop holds the net
with 1.9 to 2.3 kOhm at SS. The margin is the DC margin of the weakest
receiver, and every neighbour switches at once and in one direction, so
the estimate reads the worst case of a bus that switches together. What
would clear the remaining classes is spacing on the hop wires and a
stronger driver on each ingress inverter; neither was made in release 2.2
(section 10.6). The glitch estimate stays open in
``signoff/pending`` with these figures.

10.6 Fixes and their cells
--------------------------

The fixes that release 2.2 makes for the bound and the estimate, each
judged on routed and extracted layouts, are listed in the following table
with their cells of the top's own (``make report-top-cells`` of run R25).
The run names are those of the run records.

============================================ ====== ===================================================
Fix                                          Cells  Effect
============================================ ====== ===================================================
Hop repeaters BUFx6f, held against resizing  0      hold repair had traded them down to BUFx2 (R21J,
                                                    R21K); 1,061 repeaters as before
Repair on the bound after routing: setup at  365    setup bound from -127.2 ps (release 2.1) to +13.6
SS with the coupling counted twice                  ps (R25)
Hold cells of the same repair, coupling      619    hold bound from -14.8 ps (release 2.1) to +3.2 ps
counted as zero at FF                               (R25)
Both factors read in one session, SS at x2   0      hold repair no longer pads a shared wire whose
and FF at x0                                        setup at twice the coupling then misses: R23's
                                                    -28.7 ps on the ingress mode paths, and its flat
                                                    setup of -3.6 ps, were such a cell
New hold cells driving over 20 um moved to   0      415 cells moved (327 and 88 in the first two
10 um short of their loads                          rounds); glitch at SS from 444 nets (R23) to 268,
                                                    BUFx2 drivers over the margin from about 290
                                                    to about 70
A hold cell at the end of a held hop         1      the hop nets are held through hold repair, so an
                                                    end that a hop register drives directly is padded
                                                    at the end
Release 2.3: a hold cell's move steps back   0      the centre stage's hold cells had targets in its
along its wire out of the stage bands and           band, whose rows the legaliser keeps for the
out of windows over 70% full                        stage, and moved 40 um past it into one strip;
                                                    the route then left 13,357 markers and the final
                                                    extraction stopped (section 10.7)
Release 2.3: double spacing on the 65        0      the ingress router's mode paths from
ingress wires behind the port buffers               ingress_data[51] had missed the setup bound by
                                                    7.7 ps on a 130 um wire 69% coupled; bound
                                                    setup +6.6 ps (R28)
============================================ ====== ===================================================

Two trials moved the hold cells all the way to their loads. In the second
(R24B) 22 BUFx2 nets of the pass-through stayed over the margin against
42, but the cells packed among the centre stage's registers, and the
sign-off read 66.0 ps of clock slew at TT against its limit of 60. In the
first (R24A, 60.9 ps) one leaf net of the centre stage had been routed
again with 17 of its 46 um on M6 and M7 moved down to M2 to M5, 5 um
longer in all, and read 68 ps at its sinks at SS against 52 ps in R23. 10 um short of the
loads the worst clock slew was 47.5 ps. A trial with BUFx12f hop
repeaters (R24D) left router markers at the route stage and was stopped
before any extraction.

10.7 Release 2.3
----------------

Release 2.3 changes the detector in the spine (the interface specification,
section 5.7), so the top is synthesized and laid out again, with 16,133
cells at synthesis against 16,051. With release 2.2's flow the new netlist
took 760 hold cells on the centre stage of the pass-through against 421,
and the first round of the bound repair left 358 router markers beside the
stage, the second 13,357, after which the final extraction stopped on the
shorts. A probe of the first round showed that the moved cells' targets lay
in the stage's band and that legalisation took them a median of 40 um
down past it. Stepping back along each wire out of the bands and out of
placement windows over 70% full leaves them a median of 0.24 um from their
targets, north of the band as in release 2.2, and every round then routes
without a marker. That layout met the hold bound but missed the setup bound
by 7.7 ps on three mode registers of the ingress router, whose path starts
with 130 um of wire from ingress_data[51]'s port buffer at 69% coupling.
Setup repair with more effort, with pin swaps and with its default sequence
left it at -8.1 ps, and a repeater halfway along the wire made it -15.9 ps,
because a hold cell's branch stays on the same wire. Double spacing on the
ingress wires meets the bound at +6.6 ps. The glitch count at SS rose from
268 to 327 nets, mostly on the pass-through (191) and the return path (39).
The top places 22,372 cells of its own (1,841 hold cells, 1,713 of them on
the pass-through), and the block 8 x 23,797 + 22,372 = 212,748 (run R28).

10.8 Release 2.4
----------------

Release 2.4 fixes the partition pin cells in place (section 2.5) and
changes nothing else. Its bounds are +8.6 ps for setup and +5.0 ps for
hold, at the top and flat, and 295 nets at SS and 260 at FF are over the
margin, against 327 and 240 in release 2.3 (run R29). Of the 295 at SS
about half (150) are driven by BUFx2 cells, 53 by BUFx6f hop repeaters and
47 by INVx1 and INVx2 cells. Counted at 2.74 on every coupling (section
10.4), the top misses setup at SS by 76.2 ps on 112 endpoints, the worst on
u_partition_7/sample_valid through the ingress fan-out and on the
detector's state register (a probe of run R29's sign-off layout with the
check's script, not part of ``make checks``), where release 2.2 missed by
48.6 ps on 60.
