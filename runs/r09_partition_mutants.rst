.. ===========================================================================
.. r09_partition_mutants.rst: partition testbench against the survivors
.. ===========================================================================

=====================================================
R09: partition testbench against the mutant survivors
=====================================================

The partition's whole sign-off run of R08 caught 24 of the 30 drawn mutants,
where 26 are needed. Each of the six survivors was taken up again with a test
in the partition testbench, and the sign-off command was run on the working
tree after commit f131b3e with ``--only design,bench,mutants,coverage`` and
``-j 6``. The RTL and the draw are unchanged.

1. Survivors
============

The six survivors of R08 are listed in the following table.

====== ============================ ===============================================
Number Place                        Change
====== ============================ ===============================================
5      partition_control.sv:175     ``!eigen_start`` dropped from covariance_ready
18     eigen_engine.sv:410          bitlen 27 read as 31 in length_im
20     partition_control.sv:305     eigen_clock_enable stuck at 1
22     eigen_engine.sv:76           product[2] stuck at 0 in ``product == 4'd8``
23     partition_control.sv:302     ``!local_rst_n`` stuck at 1 in ifft_clock_enable
29     eigen_engine.sv:191          tag_row_last[2] reset to 1
====== ============================ ===============================================

2. Changes
==========

In the three occasions of ``part_quadrature``, 136 of the 768 possible
windows hold a product whose imaginary part is 27 bits long. In those windows,
and in every window of the other cases, the power method had settled, so the
Rayleigh quotient moved by less than one LSB when a vector lost bits. A
fourth occasion was added to that case. Two preambles of equal amplitude, 1.5
samples apart, leave the power method unsettled after eight products, and the
eight candidates are sent on bins 35 to 42 across both peaks, which the
interface allows. The products in these windows are 28 to 31 bits long, and
the model gives eigenvalues of 39,419 to 47,986. The interface
specification, section 7.2, now states that any eight bins may be sent.

The testbench now checks power_data and eigen_data in every cycle in which
their valid bits are low. The frozen RTL holds both between beats, because
their engines stop their clocks when idle. power_data keeps the last power
beat and changes only in the seven cycles before the next first beat, while
the streamer pipeline fills (five in the runs). eigen_data keeps the slot 7
beat until the next occasion's first beat. The rule is given in the interface
specification, section 7.4, and noted in the model beside the partition's
beat lists. Both checks were seen to fail on a bad input. With a lead of four
cycles in place of seven the basic run reported
``power_data left 00001ebe7 5 cycles before the next stream``, and with the
held eigenvalue inverted in its bit 0 it reported
``eigen_data changed from 00000003b to 00000003a between occasions``.

3. Other attempts
=================

For the five survivors left, the mutated netlist of the sign-off run was
built with a copy of the testbench that prints every port output in every
cycle, and each run was compared with the run without a mutant. The stimuli
were the runs of section 2 and the following legal cases:

- a reset 1 to 9,901 cycles after the first occasion's candidates, every
  150 cycles (67 points in the covariance, the power method, the division and
  the eigenvalue beats),
- a reset 1 to 11,701 cycles after the first occasion_end, every 300 cycles
  (40 points in the inverse FFT, the power stream and the candidates), each
  with its next occasion_start at the first cycle after profile_free rises,
- the basic, full, overlap, quadrature and silent cases with seeds 2 to 7,
  which draw other sample gaps and candidate delays.

The earliest timings that the interface allows were already in the runs. The
basic and overlap runs send the first candidate in the cycle after the last
power beat, and every run sends occasion_start in the first cycle after
profile_free rises. In all 137 stimuli on which the run without a mutant
passes, none of the five mutants changed any output in any cycle. The two
control survivors (106 and 109) did not either.

4. Causes
=========

The outcome for each survivor is listed in the following table.

====== ========= ==============================================================
Number Outcome   Cause
====== ========= ==============================================================
18     caught    the new occasion of test=quadrature, slots 2 to 6 off by 1 to
                 6 LSB
5      survived  eigen_start is high only in the cycle after covariance_done,
                 about 36 cycles after profile_release, while the phase is
                 PHASE_CLEAR for 256 cycles. PHASE_CANDIDATES cannot be reached
                 in that cycle, so the term is redundant logic.
20     survived  the eigen engine's registers that reach a port (result, the
                 divider, eigen_valid) move only on divide_done or eigen_valid,
                 and every other register is written before it is read in the
                 next phase. A free-running clock changes no output.
22     survived  product counts 0 to 8 and returns to 0 after 8, so the
                 compare differs from the original only at 12. The compare is
                 redundant logic.
23     survived  the inverse FFT engine's requests are used only in
                 PHASE_IFFT, its pipeline is empty whenever its gate closes,
                 and its data registers are loaded before use. A free-running
                 clock changes no output.
29     survived  the gate closes in the cycle after reset, so the bit waits
                 in tag_row_last[2] until the next eigen_start. It reaches
                 stage 6 four cycles later, in product 0, where tag_product[6]
                 is still clear and the bit is never read.
====== ========= ==============================================================

Three attempts were made on each of the five survivors left: the every-cycle
output checks, the resets at 107 points with an occasion right after each, and
the seeds of other timing. None can be reached by a legal input, and the
sign-off's proof, limited to about a minute, did not decide them on a design
of this size.

5. Results
==========

The figures before and after are given in the following table. The bench
wall time is the sign-off's rtl_simulation_s, the sum over the seven runs.

========================== ================== ==================
Figure                     R08                R09
========================== ================== ==================
Mutants, all               24 of 30 (80%)     25 of 30 (83.3%)
Mutants, control           18 of 20 (90%)     18 of 20 (90%)
Lines                      99.4%              99.4%
Branches                   99.0%              99.0%
Bench wall time            0.485 s            0.359 s
Simulated time, 7 runs     209 us             220 us
========================== ================== ==================

The sign-off command's lines for R09 were the following.

.. code-block:: text

   PASS  design       14 of 14 items passed, 29 s
   PASS  bench        10 of 10 items passed, 40 s
   PASS  coverage     3 of 3 items passed, 41 s
   OPEN  mutants      1 of 2 items passed, 263 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   SIGNOFF PARTIAL prach_partition (not signed off): 3 passed; open: mutants

The caught mutant's run reported the following.

.. code-block:: text

   ERROR cycle 56728: eigen beat 26 (occasion 3, slot 2): got 00000b324, expected 00000b31f
   ERROR cycle 56730: eigen beat 28 (occasion 3, slot 4): got 00000b814, expected 00000b80e
   BENCH FAIL: 5 errors in test quadrature

The top's testbench passed unchanged on the new interface text
(``--only design,bench``, 14 of 14 items). The model's tests passed (32),
and the generated vectors of every case but ``part_quadrature`` are unchanged.

6. Open
=======

The partition's mutants stay at 25 of 30, one short of the limit, and the row
in the pending list stands with that figure and the five causes above. The
bench's new checks and occasion were not run on the netlists (gatesim), which
only a whole run checks.
