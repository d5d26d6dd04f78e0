# dunefield-prach

dunefield-prach is the 64-antenna eigenvalue PRACH detector of a 64T64R
massive-MIMO baseband SoC, built in ASAP7 for core_clk at 1.125 GHz. It
correlates the short-preamble spectra of 64 antennas with the configured root
sequence, forms delay profiles, picks eight candidate delays from the summed
power, measures the largest eigenvalue of the spatial covariance at each
candidate and reports every candidate above the noise threshold. Eight
hardened partitions (`prach_partition`, eight antennas and ten SRAMs each)
stand around a spine (`dunefield_prach`) that also carries a 528-bit uplink
bus through exactly three register stages.

<img src="runs/images/r29_top_route.png" width="320" alt="routed dunefield_prach">

The routed top of run R29 (release 2.4): eight partitions in two columns, the
west column mirrored, around a 40 um spine on a 265.7 x 490.1 um die. Each
partition holds eight profile memories and two covariance memories on its
far side, with every port facing the spine. The picture leaves out the
supply mesh and draws each partition's memories from the partition's own
layout. In the spine, registers are white, other logic cells grey and signal
wires coloured by layer.

**Release 2.4.** Release 2.4 changes the top's placement script alone, so
that every partition pin sees the transition and load that the partition's
own sign-off assumes, which release 2.3's layout missed at five pins. Timing
repair after the clock tree had moved held pin buffers and drivers up to
50 um from their pins, so they are now fixed (FIRM) once legalised, and an
output also takes its load buffer when it has more than four loads
(`runs/r29_release.rst`, sections 1 and 2). The RTL is release 2.3's and
the partition release 2.0's. Release 2.4 is commit d3d9bd8, built and
judged from a clean clone beside the locked limits with an empty build
folder in run R29: `make signoff` in its steps, `make -k checks`, `make
handoff` and the release runs of both configurations. Every sign-off run of
both levels ended SIGNOFF PASS, whole and release alike, so **release 2.4
is signed off by the sign-off command**. One own check fails and stays open
in `signoff/pending`: the crosstalk estimate's glitch count (295 top nets
at SS and 260 at FF over the DC noise margin, section "Open items").

**Release 2.3.** Release 2.3 (commit 545c3e1, run R28) reports the
preamble index and timing advance by the cyclic shifts of TS 38.211,
section 6.3.3.1: preamble v of zone width N starts at the bin nearest
256 (139 - v N) / 139, and a detection takes the highest start at or below
its bin (the interface specification, section 5.7). The detector finds the
eight slots' preambles while the eigen phase runs, so an occasion takes
35,961 cycles at one word a cycle whatever the data, and meets 48,000
cycles while the front end delivers a word at least every 2.35 cycles on
average (the specification, section 3). The flat-timing and crosstalk
checks count the ports from the sign-off's own reference register
(`runs/r26_check_reference.rst`). It was signed off at both levels in run
R28.

**Release 2.2.** Release 2.2 (commit 17679a7, run R25) added the top's own
crosstalk estimate and a repair on its bound after routing, a buffer at
every partition pin and trimmed spine leaves, and was signed off at both
levels in run R25.

**Release 2.1.** Release 2.1 (commit 502e2a3, run R20) took the top's own
cells as placed from 29,432 to 20,298 by taking the router's crosstalk
cures off, storing the pass-through inverted, giving each hop one repeater
and clocking the north stage from its own leaf driver (the specification,
sections 2.2 and 2.3), and was signed off at both levels in run R20.

## Releases

Each release is rebuilt from its own commit in a clean checkout with an
empty build folder by `make signoff`, `make -k checks` and `make handoff`,
and was judged by the run named in the following table.

| Release | Commit | Run | Change | Verdict |
|---|---|---|---|---|
| 1.0 | 3415a1d | R10 | first release | not signed off: partition mutants |
| 1.1 | 51dc468 | R14 (`runs/r14_release.rst`) | noise floor in the detection rule, an ECO on release 1.0's routed top with its RTL and bench changes as patches | not signed off: partition mutants 25 of 30 |
| 2.0 | 1d454e6 | R18 (`runs/r18_release.rst`) | area taken back by architecture, new outline and die; the noise floor in the main RTL | signed off: SIGNOFF PASS at both levels; the top's own cells over the estimate |
| 2.1 | 502e2a3 | R20 (`runs/r20_release.rst`) | the top's own cells from 29,432 to 20,298 (crosstalk cures off, pass-through stored inverted, one repeater a hop, early north stage clock); partition unchanged | signed off: SIGNOFF PASS at both levels; the top's own cells over the estimate |
| 2.2 | 17679a7 | R25 (`runs/r25_release.rst`) | the top's crosstalk estimate and a repair on its bound after routing, partition pin transitions and loads in the budgets with a buffer at every partition pin, trimmed spine leaves, a test for the detector's slot mutant; partition unchanged | signed off: SIGNOFF PASS at both levels; own crosstalk glitch estimate and the top's own cells open |
| 2.3 | 545c3e1 | R28 (`runs/r28_release.rst`) | preamble index and timing advance by the cyclic shifts of TS 38.211, the preamble found during the eigen phase, slowest ingress rate 2.35 cycles a word, the checks' port reference, stage-band-aware hold cell moves, spaced ingress wires; partition unchanged | SIGNOFF PASS at both levels; own crosstalk glitch estimate, partition pin budgets and the top's own cells open |
| 2.4 | d3d9bd8 | R29 (`runs/r29_release.rst`) | partition pin cells fixed once legalised, a load buffer also by fan-out; RTL and partition unchanged | SIGNOFF PASS at both levels; own crosstalk glitch estimate and the top's own cells open |

Release 2.2's earlier runs at one commit did not sign it off: R22 (port
registers' clock window), R23 (the top's stale sign-off record, and the
flat and bound setup misses that the bound repair's hold cells caused) and
R24 (the cell check did not know a new hold cell's name); their records
are in `runs/`.
Release 2.3's layout was found in trials R28A to R28D at its own commits
(`runs/r28_release.rst`), and release 2.4's in trial R29A
(`runs/r29_release.rst`).

## Targets and results

The targets of the specification are given against the measured results of
release 2.4, run R29 at commit d3d9bd8, in the following table (records in
`runs/`). The partition is release 2.0's, so its figures are those of R18
again, read from R29's runs.

| Target | Limit | Result |
|---|---|---|
| Occasion throughput (`bench_occasion_cycles`: cycles between the acceptance of the opening words of consecutive occasions in a sustained workload, report port always ready), front end at 2.35 cycles a word | 48,000 cycles | 47,971 (35,961 at one word a cycle, run R27) |
| Cells as placed, partition | 24,000 | 23,797 |
| Cells as placed, top's own | 14,000 (estimate) | 22,265 (open) |
| Cells as placed, block | about 206,000 | 212,641 (open) |
| Setup at SS / hold at FF, partition sign-off | 0 | +7.7 ps / +0.6 ps |
| Setup at SS / hold at FF, top sign-off | 0 | +49.3 ps / +5.2 ps |
| Setup at SS / hold at FF, flat with extracted parasitics | 0 | +20.0 ps / +5.2 ps |
| Insertion delay, pin to any flop or SRAM pin | 595 ps | 412 ps SS, 268 ps FF |
| Skew over the whole domain | 100 ps | 73 ps SS, 57 ps FF |
| Static IR drop, partition share | 0.6% | 0.48% |
| Static IR drop, top share | 1.4% | 1.36% (worst rail, VDD) |
| Power on the workload (TT, memories at the specified figure) | none | 23.09 mW a partition, 209.65 mW in all (estimates) |
| Partition die area | 12,738 um2 | 12,737.4 um2 |
| Top die area | 130,224 um2 | 130,222.9 um2 |
| Partition port budgets in all eight contexts | budget | met: worst arrival margin 81.4 ps (u_partition_0/config_root[0], setup at SS), input transitions up to 4.4 ps at FF against at least 6.7 ps, output loads up to 3.0 fF against 5 fF |
| Hold buffers / SLVT share | 10% of area / 32% of cells | 2.9% / 10.1% |
| Pass-through depth, power streams | exactly 3 stages; same cycle, at most 4 | 3 stages; the eight streams reach their row adders after 1 flop and the last adder after 4 |
| Scan shift, every chain | all 36 | pass, 850 to 1,403 flops |
| Mutants | 85% of 30, 70% of 20 in control | partition 93.3% and 100%, top 90% and 100% |
| Coverage, lines / branches | 90% | partition 99.8% / 99.5%, top 99.6% / 99.4% |

Releases 2.3 and 2.4 of the top are compared in the following table, each
figure from the whole sign-off run, own checks and `make report-top-cells`
of the run named (R28 for release 2.3, R29 for release 2.4). Block-wide
figures include the eight partitions, which are the same in both. Areas
are in um2 and leave out the memories.

| Figure | Top 2.3 (R28) | Top 2.4 (R29) |
|---|---|---|
| Cells at synthesis (registers) | 16,133 (5,610) | 16,133 (5,610) |
| Cells as placed | 22,372 | 22,265 |
| Partition pin buffers and drivers | 1,145 | 1,148 |
| Hold cells / of them on the pass-through | 1,841 / 1,713 | 1,838 / 1,669 |
| Setup repair buffers | 349 | 0 |
| Cell area | 3,899 | 3,913 |
| Power at TT on the workload, block | 209.51 mW | 209.65 mW |
| Setup SS / hold FF, sign-off | +59.0 / +6.6 ps | +49.3 / +5.2 ps |
| Setup SS / hold FF, flat | +20.0 / +6.2 ps | +20.0 / +5.2 ps |
| Crosstalk setup bound SS, top / flat | +6.6 / +6.6 | +8.6 / +8.6 |
| Crosstalk hold bound FF, top / flat | +4.0 / +4.0 | +5.0 / +5.0 |
| Crosstalk setup bound SS at a factor of 2.74 (probe) | not probed | -76.2 ps on 112 endpoints |
| Glitch, nets over the margin, SS / FF | 327 / 240 | 295 / 260 |
| Glitch at SS: hops and ports / ingress / candidate / return / report / scan / reset / clock | 191 / 49 / 16 / 39 / 13 / 19 / 0 / 0 | 153 / 56 / 19 / 25 / 16 / 26 / 0 / 0 |
| Insertion SS / FF | 412 / 268 ps | 412 / 268 ps |
| Skew SS / FF | 77 / 62 ps | 73 / 57 ps |
| Port registers from the mean, SS (window 44.4 ps) | 39.9 ps | 37.1 ps |
| Clock slew at a register, TT (limit 60 ps) | 45.7 ps | 46.5 ps |
| Budgets: worst arrival margin | 63.1 ps | 81.4 ps |
| Budgets: worst input transition, FF | 8.7 ps against 6.9 ps (2 pins over) | 4.4 ps (none over) |
| Budgets: worst output load | 7.0 fF (3 pins over 5 fF) | 3.0 fF (none over) |
| Static IR drop, worst rail | 1.36% | 1.36% |
| SLVT share of cells, block | 10.0% | 10.1% |
| Mutants, all / control | 90 / 100% | 90 / 100% |
| Coverage, lines / branches | 99.6 / 99.4% | 99.6 / 99.4% |

Setup at the top's sign-off fell from +59.0 to +49.3 ps, with no setup
repair buffer in place of 349, and hold from +6.6 to +5.2 ps. The glitch
count at SS fell from 327 to 295 and rose at FF from 240 to 260; the
estimate stays open (`signoff/pending`, crosstalk_glitch).

## Open items

- The glitch estimate of `make check-crosstalk` fails: 295 top nets at SS
  and 260 at FF exceed the kit's DC noise margin with every neighbour
  switching at once (run R29). They are driven mostly by BUFx2 hold cells
  and repair buffers, BUFx6f hop repeaters and synthesized inverters on
  the ingress fan-out, on heavily coupled wires. Spacing on the hop wires
  and stronger ingress drivers were not made (`signoff/pending`,
  crosstalk_glitch).
- The delay bound counts coupling twice for setup and as zero for hold;
  the design review (rows X3 and X4) shows that neither is a bound for a
  hop between two switching hops. At a factor of 2.74 release 2.4's top
  misses setup by 76.2 ps on 112 endpoints (release 2.2's by 48.6 ps), in a
  probe with the check's script outside `make checks` (run R29;
  `signoff/pending`, crosstalk_bound_factors).
- The top holds 22,265 cells of its own as placed against the
  specification's estimate of 14,000, so the block holds 212,641 against
  about 206,000 (`signoff/pending`). Three attempts were made to bring it
  down; the partition pin buffers (1,148) and the bound repair's cells are
  added on purpose.
- Hold at FF is thin in the partition alone (+0.6 ps in its sign-off run,
  against the -80 ps input budget), and +5.2 ps flat across the levels.
- An occasion meets 48,000 cycles only while the front end delivers a word
  at least every 2.35 cycles on average (47,971 cycles measured at that
  rate, 48,060 at 2.36). The integration notes state this as a condition on
  the SoC. The testbench does not check its own pacing against the mean;
  it rests on the gap rule (run R27).
- Three of the top's 30 mutants and two of the partition's survive; no
  input sequence of the block shows them, for the reasons in
  `signoff/pending`.
- The scan ports take a second setup cycle in func mode, where scan_en is
  held low, at both levels. Both benches change scan_in at every edge in
  every func run.

Not checked, or checked in part:

- Crosstalk: the sign-off grounds every coupling capacitance. The own
  estimate leaves out timing windows and logic correlation, and the
  partition's inner wires under top routes are in neither SPEF (the
  specification, section 10.4).
- Power and drop rest on the specification's memory figures (1.5 and 2.5 mW),
  read through memory views without the kit's placeholder power
  (`scripts/memory_views.py`), so they are estimates. Memory timing is
  typical only, so paths through the memories are estimates.
- DRC is judged on the sampled windows of the sign-off command (36 of 144 in
  the partition, 270 of 1,350 at the top); the rest of each die is not
  checked.
- The own flat and crosstalk checks count the ports from the register that
  the sign-off's constraints name only on sign-off layouts
  (`CHECKS_LAYOUT=signoff`). On a stage layout they take the pick of a
  session of the top alone in the router's timer, which can part from the sign-off's on
  a near tie (0.087 ps apart on release 2.3's layout), and `make check-flat`
  fails there, because the estimated parasitics leave the constant nets
  without a wire (run R26).
- The partition's own runs of the checks (`check-partition-runs`) pick
  their reference register in the router's timer, which is not the partition
  sign-off's register (run R26).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review, integration notes |
| `model/` | bit-exact reference model and the vector generator |
| `rtl/`, `sim/` | RTL (one module per file) and simulation models of the SRAMs and clock gate |
| `tb/`, `tests/` | self-checking testbenches, model tests and generated vectors |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | floorplan, grid, placement and later stages; check scripts |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table and run records with layout pictures |
| `tools/` | tool command lines, synthesis script, layout hooks and tool notes |

## Building and testing

The test command is `.ci/run`, which installs the Python packages and runs
`make -j 3 ci`: the model tests, the benches, mutants and coverage at both
levels under the sign-off command, the candidate picker's bench against the
model (`check-picker`), the partition's flow through global placement with
its floorplan check, its equivalence proof and early sign-off, the top's
early sign-off on its synthesized netlist, and the check that the top's
bump feed points match the bump array. The two levels' sign-off runs and the
layout chain go side by side; a clean clone of commit 2fcf64f with an empty
HOME passed it in 717 s on an otherwise idle machine (837 s at ff2a512). `make signoff` builds every
level from a clean checkout to GDS, runs the sign-off command on the
partition and the top, and runs the project's own checks on both levels'
sign-off layouts (`make -k checks`); `make handoff` builds the hand-off views and their manifest in
`build/handoff/`, starting a whole sign-off run only where its outputs are
missing. `build/`
should be a link to a scratch folder.

The project needs the installed sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools described in
`tools/README.rst`, Verilator, OpenROAD (the partition's picture), KLayout
(GDS and the top's picture), the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`, and Python 3.11 with pytest.
