.. ===========================================================================
.. r11_partition_mutant_proofs.rst: partition mutants under a longer proof
.. ===========================================================================

================================================
R11: partition mutants under the sign-off's proof
================================================

Run R09 left five survivors among the partition's 30 drawn mutants, 25
caught where 26 are needed. The reasoning and the 137 stimuli of R09 show
that none of them changes an output under legal inputs. The sign-off command
replaces a mutant that its own proof shows to change no output, and in R09
that proof stopped undecided on all five. The configuration key
``patience`` multiplies the command's time-outs, so the partition's
configuration was given ``patience = 8`` and the command was run on the
working tree after commit 4c984b2 with ``--only mutants -j 8`` and its own
output folder. The RTL, the draw and the testbench are unchanged.

1. Result
=========

The run took 273 s and gave the same verdicts as R09, as the following
lines of its report show.

::

    OPEN  mutants      1 of 2 items passed, 273 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
        note: survivor 5 (all): rtl/partition_control.sv:175: u_partition_control.eigen_start stuck at 0 in '!eigen_start'
        note: survivor 20 (all): rtl/partition_control.sv:305: u_partition_control.eigen_clock_enable stuck at 1
        note: survivor 22 (all): rtl/eigen_engine.sv:76: u_eigen_engine.product[2] stuck at 0 in 'product == 4'd8'
        note: survivor 23 (all): rtl/partition_control.sv:302: '!local_rst_n' stuck at 1 in 'ifft_start || ifft_busy || !local_rst_n'
        note: survivor 29 (all): rtl/eigen_engine.sv:191: bit 1 of a constant inverted in 'if (!rst_n) begin'

The proof decided none of the five survivors. No mutant was replaced, so
no replacement was drawn and none needed a test. Each survivor's proof
command, kept beside its log in the run's ``mutants/proofs`` folder, runs
the prover under ``prlimit --cpu=20``, which is the limit that the same
commands carried in R09 without the key. The proof logs are empty, so each
proof was stopped by that CPU limit. The analysis for mutants that only
change idle memory pins ran under 13 s of CPU for each mutant. The key
therefore does not reach the mutant proofs, and no setting of the
configuration gives them longer.

2. Outcome
==========

The pending row for ``prach_partition:mutants:all`` stays, with the figure
of 25 of 30, and now names this fourth attempt and the limit that it met.
Its reason starts with ``tool:``, since the longer proof that the key was
set for cannot be had from the configuration. The R09 reasoning for each
survivor stands in for the proof. ``patience = 8`` stays in the
configuration with a comment that gives this result. CI runs the same
mutants check, and its time did not change, because the proofs' limit did
not.

3. Not checked
==============

Whether a longer proof would decide the five survivors was not tried
outside the sign-off command, because the project writes no copy of its
checks.
