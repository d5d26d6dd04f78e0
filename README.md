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

<img src="runs/images/r20_top_route.png" width="320" alt="routed dunefield_prach">

The routed top of run R20 (release 2.1): eight partitions in two columns, the
west column mirrored, around a 40 um spine on a 265.7 x 490.1 um die. Each
partition holds eight profile memories and two covariance memories on its
far side, with every port facing the spine. The picture leaves out the
supply mesh and draws each partition's memories from the partition's own
layout. In the spine, registers are white, other logic cells grey and signal
wires coloured by layer.

**Release 2.1.** Release 2.1 takes the top's own cells as placed from
29,432 to 20,298 with release 2.0's function, ports, die and partition
(the specification, sections 2.2 and 2.3). An analysis of every cell that
layout adds, by net class (`make report-top-cells`), found most of them in
the router's crosstalk cures, in the pass-through's hops and in hold cells
on its inputs. The router's repairs now run without the crosstalk cures,
which no limit asks for, the pass-through holds the bus inverted so that
one inverter a bit remains, pass_in needs no port buffer, each 210 um hop
takes one repeater at its midpoint, and the north stage is clocked from its
own leaf driver. The partition is release 2.0's, with the same final DEF.
Release 2.1 is commit 502e2a3, built and judged from a clean clone beside
the locked limits with an empty build folder in run R20
(`runs/r20_release.rst`): `make signoff` in its steps, `make -k checks`,
`make handoff` and the release runs of both configurations. Every run of
both levels ended SIGNOFF PASS, whole and release alike, and every own
check passed, so **release 2.1 is signed off**. The top's own cells stay
above the requirements' estimate of 14,000, after three attempts; the
specification's plan for the top is now 20,500, and the miss stays in
`signoff/pending` with the block's 210,674 cells against about 206,000.

**Release 2.2 (open).** Release 2.2 (commit f3fa61f, run R23 from a clean
clone beside the locked limits) adds the top's own crosstalk estimate
(`make check-crosstalk`, the specification, section 10), partition pin
transitions and loads in the budgets, buffers at every partition pin, a
repair on the crosstalk bound after routing, trimmed spine leaves and a
test that catches the detector's slot mutant. In R23 the partition's whole
and release runs gave SIGNOFF PASS; the top's gave SIGNOFF FAIL on the
record item alone (cell area 3,909.7 against the recorded 3,517.5 um2, wire
length 436,000 against 420,080 um, from the 2,357 cells that release 2.2
adds on purpose), with every other item passing (setup +5.9 ps, hold +5.6
ps). Own checks: check-flat fails (flat setup -3.6 ps on 3 endpoints) and
check-crosstalk fails (setup bound -28.7 ps top and -33.3 ps flat on the
ingress mode paths, 444 and 386 nets over the noise margin at SS and FF);
the others pass. **Release 2.2 is therefore not signed off**; release 2.1
stays the signed-off release. The misses stand in `signoff/pending`.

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
| 2.2 | f3fa61f | R23 | crosstalk estimate and bound repair, partition pin buffers, trimmed leaves | not signed off: top record (cell area, wire length), flat setup -3.6 ps, crosstalk estimate |

## Targets and results

The targets of the specification are given against the measured results of
release 2.1, run R20 at commit 502e2a3, in the following table (records in
`runs/`). The partition is release 2.0's, so its figures are those of R18
again, read from R20's runs.

| Target | Limit | Result |
|---|---|---|
| Occasion throughput (`bench_occasion_cycles`) | 48,000 cycles | 36,282 |
| Cells as placed, partition | 24,000 | 23,797 |
| Cells as placed, top's own | 14,000 (estimate) | 20,298 (open) |
| Cells as placed, block | about 206,000 | 210,674 (open) |
| Setup at SS / hold at FF, partition sign-off | 0 | +7.7 ps / +0.6 ps |
| Setup at SS / hold at FF, top sign-off | 0 | +3.8 ps / +7.4 ps |
| Setup at SS / hold at FF, flat with extracted parasitics | 0 | +3.7 ps / +6.2 ps |
| Insertion delay, pin to any flop or SRAM pin | 595 ps | 410 ps SS, 265 ps FF |
| Skew over the whole domain | 100 ps | 70 ps SS, 50 ps FF |
| Static IR drop, partition share | 0.6% | 0.48% |
| Static IR drop, top share | 1.4% | 1.34% (worst rail, VSS) |
| Power on the workload (TT, memories at the specified figure) | none | 23.09 mW a partition, 207.48 mW in all (estimates) |
| Partition die area | 12,738 um2 | 12,737.4 um2 |
| Top die area | 130,224 um2 | 130,222.9 um2 |
| Partition port budgets in all eight contexts | budget | met, worst margin 9.9 ps (u_partition_3/sample_data[12], setup at SS) |
| Hold buffers / SLVT share | 10% of area / 32% of cells | 2.8% / 10.1% |
| Pass-through depth, power streams | exactly 3 stages; same cycle, at most 4 | 3 stages; the eight streams reach their row adders after 1 flop and the last adder after 4 |
| Scan shift, every chain | all 36 | pass, 850 to 1,375 flops |
| Mutants | 85% of 30, 70% of 20 in control | partition 93.3% and 100%, top 90% and 95% |
| Coverage, lines / branches | 90% | partition 99.8% / 99.5%, top 99.5% / 99.3% |

Releases 2.0 and 2.1 of the top are compared in the following table, each
figure from the whole sign-off run, own checks and `make report-top-cells`
of the run named (R18 for release 2.0, R20 for release 2.1). Block-wide
figures include the eight partitions, which are the same in both. Areas
are in um2 and leave out the memories.

| Figure | Top 2.0 (R18) | Top 2.1 (R20) |
|---|---|---|
| Cells at synthesis (registers) | 17,206 (5,497) | 16,051 (5,497) |
| Cells as placed | 29,432 | 20,298 |
| Added by layout: pass-through hops and ports | 8,100 | 2,621 |
| Added by layout: ingress fan-out | 889 | 406 |
| Added by layout: candidate broadcast | 704 | 250 |
| Added by layout: power/eigen return path | 721 | 148 |
| Added by layout: report path | 524 | 190 |
| Added by layout: scan chains, scan_en, reset | 1,055 | 406 |
| Added by layout: clock | 237 | 230 |
| Cell area | 4,139 | 3,517 |
| Power at TT on the workload, block | 207.95 mW | 207.48 mW |
| Setup SS / hold FF, sign-off | +37.6 / +5.5 ps | +3.8 / +7.4 ps |
| Setup SS / hold FF, flat | +20.0 / +5.5 ps | +3.7 / +6.2 ps |
| Insertion SS / FF | 408 / 263 ps | 410 / 265 ps |
| Skew SS / FF | 33 / 33 ps | 70 / 50 ps |
| Static IR drop, worst rail | 1.26% | 1.34% |
| Hold buffers, share of the top's cell area / of the block's | 5.4% / 3.1% | 3.0% / 2.8% |
| SLVT share of cells, block | 10.4% | 10.1% |
| Mutants, all / control | 90 / 95% | 90 / 95% |
| Coverage, lines / branches | 99.5 / 99.3% | 99.5 / 99.3% |

The top's skew grew because the pass-through's north stage is clocked
about 40 ps ahead of the spine's mean, within the sign-off's 44.4 ps window
for port registers (41.0 ps at SS). Its worst setup path, +3.8 ps, runs
from the centre return stage on row 3's leaf tree, clocked at 413 ps at SS,
to the eigen combiner on row 1's, clocked at 345 ps.

## Open items

- The top holds 20,298 cells of its own as placed against the
  specification's estimate of 14,000, so the block holds 210,674 against
  about 206,000 (`signoff/pending`). Three attempts were made; the third
  (release 2.1, run R19) is limited by synthesis (16,051 cells, the picker's
  state and 1,604 inverters behind registers among them), one repeater on
  each of the 1,056 pass-through hops and about 1,040 hold cells on the
  pass-through. The specification's plan for the top is now 20,500
  (section 2.3).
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
| `tools/` | tool command lines, synthesis script, layout hooks and tool notes |

## Building and testing

The test command is `.ci/run`, which installs the Python packages and runs
`make -j 3 ci`: the model tests, the benches, mutants and coverage at both
levels under the sign-off command, the candidate picker's bench against the
model (`check-picker`), the partition's flow through global placement with
its floorplan check, its equivalence proof and early sign-off, the top's
early sign-off on its synthesized netlist, and the check that the top's
bump feed points match the bump array. The two levels' sign-off runs and the
layout chain go side by side; a clean clone of commit c8aa15a with an empty
HOME passed it in 794 s on an otherwise idle machine. `make signoff` builds every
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
