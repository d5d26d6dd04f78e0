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

<img src="runs/images/r18_top_route.png" width="320" alt="routed dunefield_prach">

The routed top of run R18 (release 2.0): eight partitions in two columns, the
west column mirrored, around a 40 um spine on a 265.7 x 490.1 um die. Each
partition holds eight profile memories and two covariance memories on its
far side, with every port facing the spine. The picture leaves out the
supply mesh and draws each partition's memories from the partition's own
layout. In the spine, registers are white, other logic cells grey and signal
wires coloured by layer.

**Release 2.0.** Release 2.0 takes area back from release 1.1 by
architecture, with release 1.1's function bit-exact and both levels' ports
unchanged: the partition shares one complex multiplier between the loader
and the inverse FFT, forms the power sums in its covariance memories, runs
the covariance and the power method on one multiplier each and holds their
state in shifting rings and in its memories; the spine shares one return
path for power and eigenvalue beats and sorts its peaks with one comparator
(the specification, section 2.1). The partition falls from 44,646 to 23,797
cells as placed, within the specification's 24,000, and from a 135.6 um to
a 112.86 um outline, so the die falls from 311.2 x 581.0 um to 265.7 x
490.1 um. An occasion takes 36,282 cycles against 27,878, inside the
48,000 allowed. Release 2.0 is commit 1d454e6, built and judged from a
clean clone beside the locked limits with an empty build folder in run R18
(`runs/r18_release.rst`): `make signoff` in its steps, `make -k checks`,
`make handoff` and the release runs of both configurations. Every run of both levels ended SIGNOFF PASS, whole
and release alike, and every own check passed, so **release 2.0 is signed
off**. The top's own cells as placed (29,432 against the specification's
estimate of 14,000), and with them the block's, are not met and stay in
`signoff/pending`.

## Releases

Each release is rebuilt from its own commit in a clean checkout with an
empty build folder by `make signoff`, `make -k checks` and `make handoff`,
and was judged by the run named in the following table.

| Release | Commit | Run | Change | Verdict |
|---|---|---|---|---|
| 1.0 | 3415a1d | R10 | first release | not signed off: partition mutants |
| 1.1 | 51dc468 | R14 (`runs/r14_release.rst`) | noise floor in the detection rule, an ECO on release 1.0's routed top with its RTL and bench changes as patches | not signed off: partition mutants 25 of 30 |
| 2.0 | 1d454e6 | R18 (`runs/r18_release.rst`) | area taken back by architecture, new outline and die; the noise floor in the main RTL | signed off: SIGNOFF PASS at both levels; the top's own cells over the estimate |

## Targets and results

The targets of the specification are given against the measured results of
release 2.0, run R18 at commit 1d454e6, in the following table (records in
`runs/`).

| Target | Limit | Result |
|---|---|---|
| Occasion throughput (`bench_occasion_cycles`) | 48,000 cycles | 36,282 |
| Cells as placed, partition | 24,000 | 23,797 |
| Cells as placed, top's own | 14,000 (estimate) | 29,432 (open) |
| Cells as placed, block | about 206,000 | 219,808 (open) |
| Setup at SS / hold at FF, partition sign-off | 0 | +7.7 ps / +0.6 ps |
| Setup at SS / hold at FF, top sign-off | 0 | +37.6 ps / +5.5 ps |
| Setup at SS / hold at FF, flat with extracted parasitics | 0 | +20.0 ps / +5.5 ps |
| Insertion delay, pin to any flop or SRAM pin | 595 ps | 408 ps SS, 263 ps FF |
| Skew over the whole domain | 100 ps | 33 ps SS, 33 ps FF |
| Static IR drop, partition share | 0.6% | 0.48% |
| Static IR drop, top share | 1.4% | 1.26% (worst rail) |
| Power on the workload (TT, memories at the specified figure) | none | 23.09 mW a partition, 207.95 mW in all (estimates) |
| Partition die area | 12,738 um2 | 12,737.4 um2 |
| Top die area | 130,224 um2 | 130,222.9 um2 |
| Partition port budgets in all eight contexts | budget | met, worst margin 71.2 ps |
| Hold buffers / SLVT share | 10% of area / 32% of cells | 3.1% / 10.4% |
| Pass-through depth, power streams | exactly 3 stages; same cycle, at most 4 | 3 stages; the eight streams reach their row adders after 1 flop and the last adder after 4 |
| Scan shift, every chain | all 36 | pass, 850 to 1,375 flops |
| Mutants | 85% of 30, 70% of 20 in control | partition 93.3% and 100%, top 90% and 95% |
| Coverage, lines / branches | 90% | partition 99.8% / 99.5%, top 99.5% / 99.3% |

Release 1.1 and release 2.0 are compared per level in the following table,
each figure from the whole sign-off runs and own checks of the run named
(R14 for release 1.1, R18 for release 2.0).
Release 1.1's top is its noise-floor ECO, whose layout it handed off. Areas
are in um2 and leave out the memories.

| Figure | Partition 1.1 | Partition 2.0 | Top 1.1 | Top 2.0 |
|---|---|---|---|---|
| Cells at synthesis (registers) | 41,043 (6,280) | 21,777 (3,400) | 22,215 (7,176) | 17,206 (5,497) |
| Cells as placed | 44,646 | 23,797 | 34,477 | 29,432 |
| Cell area | 6,509 | 3,342 | 5,093 | 4,139 |
| Die area | 18,378.4 | 12,737.4 | 180,820.8 | 130,222.9 |
| Power at TT on the workload | 24.99 mW | 23.09 mW | 227.0 mW | 207.95 mW |
| Occasion cycles | - | - | 27,878 | 36,282 |
| Setup SS / hold FF, sign-off | +3.6 / +3.3 ps | +7.7 / +0.6 ps | +18.0 / +5.9 ps | +37.6 / +5.5 ps |
| Setup SS / hold FF, flat | - | - | +12.6 / +5.9 ps | +20.0 / +5.5 ps |
| Insertion SS / FF | - | 184 / 115 ps | 451 / 297 ps | 408 / 263 ps |
| Skew SS / FF | - | 28 / 19 ps | 35 / 41 ps | 33 / 33 ps |
| Static IR drop, worst rail | 0.28% | 0.48% | 1.07% | 1.26% |
| Hold buffers, share of cell area | - | 2.7% | - | 5.4% |
| Hold buffers, whole block | - | - | 3.1% | 3.1% |
| SLVT share of cells | - | 10.8% | 9.0% (block) | 10.4% (block) |
| Mutants, all / control | 83.3 / 90% | 93.3 / 100% | 93.3 / 90% | 90 / 95% |
| Coverage, lines / branches | 99.4% / - | 99.8 / 99.5% | 99.6 / 99.5% | 99.5 / 99.3% |

The partition's insertion and skew are those of the partition alone; the
top's are over the whole domain, SRAM pins and spine flops included.

## Open items

- The top holds 29,432 cells of its own as placed against the
  specification's estimate of 14,000, so the block holds 219,808 against
  about 206,000 (`signoff/pending`, run R18's record, section 5). Synthesis
  of the top gives 17,206 cells, the pass-through's registers and the
  picker's state among them, and layout adds about 8,400 repeaters on the
  spine's long nets and about 2,370 hold cells. Two attempts were made; a
  third has not been.
- Hold at FF is thin in the partition alone (+0.6 ps in its sign-off run,
  against the -80 ps input budget), and +5.5 ps flat across the levels.
- An occasion now takes 36,282 cycles at one ingress word a cycle, so it
  meets 48,000 cycles only while the front end delivers a word at least
  every 2.32 cycles on average (3.26 in release 1.1). The integration notes
  state this as a condition on the SoC.
- Three of the top's 30 mutants survive the locked top bench, which holds
  its maximum of twelve runs (run R15): they change no port under the
  inputs that those runs drive.
- The scan ports take a second setup cycle in func mode, where scan_en is
  held low, at both levels. Both benches change scan_in at every edge in
  every func run.
- Power and drop rest on the specification's memory figures (1.5 and 2.5 mW),
  read through memory views without the kit's placeholder power
  (`scripts/memory_views.py`), so they are estimates. Memory timing is
  typical only, so paths through the memories are estimates.
- DRC is judged on the sampled windows of the sign-off command (36 of 144 in
  the partition, 270 of 1,350 at the top); the rest of each die is not
  checked.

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
| `tools/` | tool command lines, synthesis script and tool notes |

## Building and testing

The test command is `.ci/run`, which installs the Python packages and runs
`make -j 3 ci`: the model tests, the benches, mutants and coverage at both
levels under the sign-off command, the candidate picker's bench against the
model (`check-picker`), the partition's flow through global placement with
its floorplan check, its equivalence proof and early sign-off, the top's
early sign-off on its synthesized netlist, and the check that the top's
bump feed points match the bump array. The two levels' sign-off runs and the
layout chain go side by side; a clean clone of commit 1d454e6 with an empty
HOME passed it in 752 s while release runs shared the machine. `make signoff` builds every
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
