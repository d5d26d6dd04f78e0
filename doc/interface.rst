.. ===========================================================================
.. interface.rst: ports, word formats and arithmetic
.. ===========================================================================

=======================================
dunefield-prach interface specification
=======================================

dunefield-prach takes short-preamble spectra for 64 antennas on a 64-bit
ingress port and reports detected preambles on a 32-bit report port. Everything
runs on core_clk. This document gives what is seen at the ports of the block
and of ``prach_partition``, and the exact integer arithmetic of every stage, so
that a testbench and the reference model can be written from it alone.

1. Conventions
==============

All buses are little-endian (bit 0 is the least significant). A complex value
is packed as ``{re, im}`` with the real part in the upper half. Signed values
are two's complement. ``x >>> n`` is an arithmetic shift right (floor
division by 2^n), and ``bitlen(x)`` is the number of bits of the unsigned value
x (``bitlen(0) = 0``). Every handshake is valid/ready: a word moves in a cycle
in which both are high at the rising edge of core_clk, and a valid sender holds
its word until it moves.

2. Top-level ports
==================

The block's ports are listed in the following table.

=============== ===== ===== ===============================================
Port            Dir   Width Function
=============== ===== ===== ===============================================
core_clk        in    1     the only clock, 1.125 GHz
core_rst_n      in    1     reset, active low, synchronous to core_clk
ingress_valid   in    1     ingress word valid
ingress_data    in    64    ingress word (section 3)
ingress_ready   out   1     ingress word accepted, from a register
report_valid    out   1     report word valid, from a register
report_data     out   32    report word (section 6), from a register
report_ready    in    1     report word taken
pass_in         in    528   uplink sample bus from the fronthaul block
pass_out        out   528   pass_in delayed by exactly three cycles
scan_en         in    1     scan shift enable
scan_in         in    36    scan chain inputs
scan_out        out   36    scan chain outputs
=============== ===== ===== ===============================================

Scan chain ``4p + 4`` to ``4p + 7`` belongs to ``u_partition_p``, and chains 0
to 3 to the spine. In the RTL the scan outputs are tied low and the chains are
stitched after placement.

3. Ingress words
================

The two top bits of an ingress word give its kind, as the following table
shows. Fields not listed are ignored.

======= ============== ========================================================
[63:62] Kind           Fields
======= ============== ========================================================
01      sample         antenna [61:56], bin [55:48], re [31:16], im [15:0]
10      configuration  root u [61:54], zone width [53:46], threshold factor
                       [45:30], occasion tag [29:22], noise floor exponent
                       F [20:16]
11      occasion end   none
00      malformed      none
======= ============== ========================================================

A sample is malformed when its bin is above 138. A configuration word is
malformed when its root is 0 or above 138, or its zone width is above 138.
Malformed words are accepted, dropped and counted (section 6). A malformed
word never opens an occasion.

The zone width is the cyclic-shift spacing N_CS in root-sequence samples. The
threshold factor is unsigned with 8 fractional bits. The occasion tag is
returned in the occasion's trailer. The noise floor exponent F is unsigned (0
to 31) and sets the smallest noise term that the threshold uses (section 5.7).
Release 1.0 ignores bits [20:16], which gives the same reports as F = 0.

4. Occasions
============

4.1 Normal operation
--------------------

An occasion is opened by its first sample or end word. Before the router
accepts that word it starts the eight partitions with the occasion's root and
waits ``ROOT_SETUP_CYCLES`` (160) cycles, while ingress_ready is low, for the
partitions to find the root's inverse. Samples are then accepted at up to one a
cycle, in any order. The occasion end word closes the occasion. Ingress stays
closed from the cycle after the end word is accepted until every partition has
finished with the occasion's samples and cleared its profile memories (section
7.3). Configuration words are accepted whenever ingress is open.

4.2 Which occasion a configuration applies to
---------------------------------------------

A configuration word accepted while no occasion is open applies to the next
occasion to open. One accepted while an occasion is open applies to the
occasion after it. Of several such words the last one applies. A configuration
stays in force for later occasions until another replaces it. Every field of
the word, the noise floor exponent included, applies to the same occasion.

4.3 Repeated and missing samples
--------------------------------

A bin of an antenna that receives no sample in an occasion holds zero. A
repeated sample for the same antenna and bin overwrites the earlier one.

4.4 Unconfigured occasions
--------------------------

Until a configuration word has taken effect after reset, occasions are
unconfigured. An unconfigured occasion is processed with root 1 and reports
only its trailer, with the unconfigured flag set, tag 0 and a detection count
of zero. Its dropped count and noise fields are filled as for any occasion.

4.5 Admission and report space
------------------------------

The report queue holds 16 words. Each occasion reserves nine entries (eight
detections and the trailer) from its admission until its trailer is
written. An occasion is opened only while the free entries less the reserved
ones are at least nine. Report words are therefore never dropped, and a
stalled report port backpressures ingress. With 16 entries at most one
occasion is open at a time, so the next occasion is admitted only after the
previous trailer, and the detector holds the tag, factor, zone width, floor
and dropped count of one occasion only.

4.6 Reset
---------

core_rst_n is sampled on every rising edge and must be held low for at least
``RESET_MIN_CYCLES`` (16) cycles. This covers the reset pipeline to the
partitions (5 cycles), one cycle for every clock gate to open, and the
clearing of every valid bit. During reset and until every partition has
cleared its profile memories (256 cycles after the partition leaves reset),
ingress_ready and report_valid are low. ingress_ready is low from the first
rising edge that samples core_rst_n low. At that edge a handshake still
completes on both ports. The report word is taken. The ingress word is lost
to the reset and does not end the discard that follows it.

After reset the router discards every ingress word up to and including the
first occasion end word, because the front end may have been in the middle of
an occasion. Those words are accepted (ingress_ready high once the partitions
are free) but neither counted nor reported, and a configuration word among
them is ignored. The discarded end word does not close ingress. Reset
clears the configuration, the noise floor exponent with the other fields, so
occasions are unconfigured (section 4.4) until a configuration word accepted
after reset takes effect. The pass-through is not
reset.

5. Processing
=============

5.1 Root reference and profile load
-----------------------------------

For root u (1 to 138) the partition finds v with ``(u * v) mod 139 = 1``. For a
sample of bin k (0 to 138) with value ``y = re + j im``::

    m  = (v * k) mod 139
    t  = (m * (m + 1) / 2) mod 139
    p  = (u * t) mod 139
    c  = ROOT_COS[p],  s = ROOT_SIN[p]
    zr = re * c + im * s
    zi = im * c - re * s
    out_re = sat16((zr + 2^14) >>> 15)
    out_im = sat16((zi + 2^14) >>> 15)

``ROOT_COS[p] = round(32767 cos(2 pi p / 139))`` and ``ROOT_SIN[p] =
round(32767 sin(2 pi p / 139))``, rounded half away from zero, and ``sat16``
limits to -32768 and 32767. This multiplies by ``x_u[(v k) mod 139]``, which is
the conjugate of the root's 139-point DFT at bin k up to a constant. The result
is written to the antenna's profile memory at address k. Addresses 139 to 255
hold zero.

5.2 Inverse FFT
---------------

Each antenna's 256 words are transformed in place by a radix-2 decimation in
frequency inverse FFT of eight stages. Stage s (0 to 7) has span
``h = 128 >> s``. For every group start g (a multiple of 2h) and q from 0 to
h - 1, with ``a = x[g + q]``, ``b = x[g + q + h]`` and ``e = q << s``::

    x[g + q]     = ((a_re + b_re + 1) >>> 1, (a_im + b_im + 1) >>> 1)
    d            = (a_re - b_re, a_im - b_im)
    pr           = d_re * TW_COS[e] - d_im * TW_SIN[e]
    pi           = d_re * TW_SIN[e] + d_im * TW_COS[e]
    x[g + q + h] = (sat16((pr + 2^15) >>> 16), sat16((pi + 2^15) >>> 16))

``TW_COS[e] = round(32767 cos(2 pi e / 256))`` and ``TW_SIN[e] = round(32767
sin(2 pi e / 256))`` for e from 0 to 127, rounded as above. Every stage of an
antenna completes before the next begins. After stage 7, delay-profile bin n
stands at address ``bitrev8(n)``. A sequence delayed by d samples peaks near
bin ``256 d / 139``.

5.3 Power stream
----------------

For each bin n from 0 to 255 the partition sends::

    P[n] = sum over antennas a of (re_a^2 + im_a^2),   re_a, im_a at bitrev8(n)

which is at most 35 bits. The top adds the eight partitions' streams bin by
bin into ``S[n]`` (at most 38 bits) and the total ``T = sum of S[n]``.

5.4 Candidates and noise
------------------------

Bin n is a peak when ``S[n] > 0`` and, for every d from 1 to 7 and each
neighbour ``m = (n + d) mod 256`` and ``m = (n - d) mod 256``, either
``S[n] > S[m]``, or ``S[n] = S[m]`` and ``n < m``. Peaks are therefore at
least eight bins apart. The candidates are the eight peaks of largest S, in
slot order 0 to 7 by decreasing S, ties to the lower bin. Slots without a peak
are empty and carry bin 0.

With C the set of filled slots and ``W = sum over c in C of sum over d from -3
to 3 of S[(bin_c + d) mod 256]``, the noise estimate is::

    noise = floor((T - W) / (256 - 7 * |C|))

5.5 Covariance
--------------

For each slot c the window is the eight bins ``bin_c - 4`` to ``bin_c + 3``,
modulo 256. With x_a the profile value of antenna a at a window bin, every
partition accumulates over the eight window bins, for i < j::

    R_re[i][j] = sum of ((re_i re_j + im_i im_j) >>> 4)
    R_im[i][j] = sum of ((im_i re_j - re_i im_j) >>> 4)
    R[i][i]    = sum of ((re_i^2 + im_i^2) >>> 4)

and ``R[j][i]`` is the conjugate of ``R[i][j]``. Each sum fits 32 bits signed.
Covariance memory ``l`` (0 or 1) holds slots ``4l`` to ``4l + 3``, 32 words a
slot at address ``32 (c mod 4) + w``. Words 0 to 27 hold the upper triangle
(0,1), (0,2) ... (0,7), (1,2) ... (6,7) as ``{R_re, R_im}``; words 28 to 31
hold the diagonal in pairs ``{R[2i][2i], R[2i+1][2i+1]}`` for i = w - 28.

5.6 Largest eigenvalue
----------------------

Each partition runs eight matrix-vector products per slot. The start vector
v0 has ``2^14`` at index j, where ``R[j][j]`` is the largest diagonal entry
(lowest index on ties), and zero elsewhere. For t from 1 to 7, ``w = R v`` is
formed exactly and normalized::

    L     = max over the 16 parts x of w of bitlen(x >= 0 ? x : -x - 1)
    v     = L > 15 ? w >>> (L - 15) : w << (15 - L)

so that v fits 16 bits signed. The eighth product ``w = R v`` gives::

    num = sum over i of (v_re[i] w_re[i] + v_im[i] w_im[i])
    den = sum over i of (v_re[i]^2 + v_im[i]^2)
    eig = (den = 0 or num <= 0) ? 0 : min(floor(num / den), 2^36 - 1)

Starting at the strongest antenna's column avoids the zero first product that
a fixed start vector gives on a rank-one covariance orthogonal to it. A
silent partition gives zero. The top sums the eight partitions' values per
slot into ``E[c]`` (at most 39 bits).

5.7 Detection
-------------

A filled slot of a configured occasion is a detection when::

    E[c] * 256 > factor * max(noise, 2^F)

with F the noise floor exponent of the occasion's configuration. F = 0 floors
the noise term at one LSB, which is the rule of release 1.0.

The preamble index and timing advance of a detection at bin b follow from
the zone width N, taken as the cyclic shift N_CS of the unrestricted set
(3GPP TS 38.211, section 6.3.3.1). Preamble v, for v from 0 to V - 1 with
``V = floor(139 / N)``, is the root sequence advanced cyclically by v N
samples. After the root reference and the inverse FFT, preamble v received
with a delay of d samples therefore peaks near bin
``256 ((d - v N) mod 139) / 139``. Preamble 0 starts at bin 0, and preamble v
of 1 or more starts at bin::

    start_v = floor((512 (139 - v N) + 139) / 278)

which is the nearest bin to ``256 (139 - v N) / 139``. The starts fall as v
rises. A detection belongs to the preamble whose start is the highest at or
below b, and its timing advance is b less that start, in profile bins. For
example, with N = 13 preamble 1 starts at bin 232 and preamble 9 at bin 41, so
a detection at bin 234 is preamble 1 with timing advance 2.

Every bin below the start of preamble V - 1 belongs to preamble 0, so a
detection there is reported as preamble 0 with timing advance b. This includes
a preamble 0 received with a delay of N samples or more, as long as its peak
stays below that start. When N is 0 there is one preamble, and every
detection is preamble 0 with timing advance b. The same holds for N of 70 or
more, where V is 1.

6. Report words
===============

Each occasion produces its detections in slot order, then one trailer, in
occasion order. The two top bits give the kind, as the following table shows.

======= ========= ==========================================================
[31:30] Kind      Fields
======= ========= ==========================================================
01      detection preamble index [29:22], timing advance [21:14], metric
                  [13:0]
10      trailer   unconfigured [29], tag [28:21], detection count [20:17],
                  dropped count [16:12], noise [11:0]
======= ========= ==========================================================

The metric and the noise field are short floating-point forms of E[c] and of
the noise estimate. The noise field carries the estimate itself, also where
the floor 2^F is larger. For a value x with ``L = bitlen(x)`` and a mantissa
of M bits (8 for the metric, 6 for noise), the field is ``{L, mant}``, with L
in 6 bits and ``mant`` the M bits below the leading one:
``(x >> (L - M - 1)) mod 2^M`` when ``L > M + 1``, else
``(x << (M + 1 - L)) mod 2^M``. Zero gives zero.

The dropped count is the number of malformed words accepted since the
previous occasion's end word, up to and including this occasion's end word,
held at 31. An unconfigured occasion reports tag 0.

7. Partition ports
==================

7.1 Ports
---------

Every port of ``prach_partition`` is registered inside it next to its
spine-facing edge. Its ports are listed in the following table.

================= ===== ===== ================================================
Port              Dir   Width Function
================= ===== ===== ================================================
core_clk          in    1     clock
core_rst_n        in    1     reset from the spine pipeline
sample_valid      in    1     one sample for this partition
sample_antenna    in    3     local antenna
sample_bin        in    8     bin, 0 to 138
sample_data       in    32    ``{re, im}``
config_root       in    8     root, valid with occasion_start
occasion_start    in    1     one-cycle pulse: a new occasion opens
occasion_end      in    1     one-cycle pulse: the occasion's samples are in
profile_free      out   1     profile memories cleared and free
power_valid       out   1     power stream beat
power_data        out   36    P[n], bins 0 to 255 in consecutive cycles
candidate_valid   in    1     candidate beat
candidate_bin     in    8     bin of slot 0 to 7: eight candidate beats, in
                              slot order, with or without idle cycles between
                              them
eigen_valid       out   1     eigenvalue beat
eigen_data        out   36    eigenvalue of slot 0 to 7 in consecutive beats
scan_en           in    1     scan shift enable
scan_in           in    4     scan chain inputs
scan_out          out   4     scan chain outputs
================= ===== ===== ================================================

7.2 Sequence
------------

1. profile_free is high. The spine sends occasion_start with config_root.
   profile_free is low from the edge after the one that samples
   occasion_start.
2. No sample arrives in the 160 cycles after occasion_start. Samples then
   arrive at up to one a cycle, with no backpressure, followed by
   occasion_end.
3. The partition runs the inverse FFT. Once the previous occasion's eigen
   phase has ended, it forms the power sums and sends 256 power beats on
   consecutive cycles.
4. The spine sends eight candidate beats, in slot order, with or without idle
   cycles between them. The partition may receive them at any time after its
   last power beat. Any eight bins may be sent, unsorted and with repeats,
   and each gives its slot's window as in section 5.5.
5. Once the previous occasion's eigenvalues have been sent, the partition forms
   the covariances, releases the profile memories and clears them in 256
   cycles, then raises profile_free. It sends the eight eigenvalue beats when
   the power method ends, which may be after profile_free rises.

After reset the partition clears its profile memories and then raises
profile_free. The partition registers core_rst_n once, so profile_free,
power_valid and eigen_valid are low from the second edge that samples
core_rst_n low, and profile_free rises at the 257th edge after the first edge
that samples it high. Every phase after occasion_end lasts a fixed number
of cycles, and each wait is for an event that the eight partitions see in the
same cycle, so they stay in lockstep.

7.3 Latency across the spine
----------------------------

Samples, occasion_start, occasion_end and candidates reach every partition
with the same latency, and power and eigenvalue beats return with the same
latency. A partition never sends a power beat and an eigenvalue beat in the
same cycle, so both share one return path, on which each row adds its two
partitions' beats. The eight power streams reach these adders in the same
cycle, one cycle after each partition's output register.

7.4 Outputs between beats
-------------------------

power_data and eigen_data are not reset. They are driven from output
registers that load only on a beat, so they hold between beats. What each carries while its
valid bit is low is given in the following table.

=========== =================================================================
Port        While the valid bit is low
=========== =================================================================
power_data  the last beat of the previous stream, except in the seven cycles
            before the first beat of a stream, in which the power pipeline
            fills and the value is unspecified
eigen_data  the last beat (slot 7) of the previous occasion, until the first
            beat of the next
=========== =================================================================

After power-up and after a reset both are unspecified until their next beat.

8. Memories
===========

Each partition holds eight profile memories (fakeram7_256x32, one port, read
data one cycle after the address) and two covariance memories
(fakeregfile_128x64, one read port and one write port, read data one cycle
after the address). A profile memory's read data is undefined after a cycle
without a read. The register file keeps its read data until its next read,
and a read of the word being written in the same cycle returns the old word,
so a written word can be read from the next cycle on. The RTL reaches them
only through the wrappers
``profile_memory`` and ``covariance_memory``, and gates clocks only through
``clock_gate`` (ICGx1_ASAP7_75t_R).
