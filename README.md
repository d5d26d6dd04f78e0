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

<img src="runs/images/r25_top_route.png" width="320" alt="routed dunefield_prach">

The routed top of run R25 (release 2.2): eight partitions in two columns, the
west column mirrored, around a 40 um spine on a 265.7 x 490.1 um die. Each
partition holds eight profile memories and two covariance memories on its
far side, with every port facing the spine. The picture leaves out the
supply mesh and draws each partition's memories from the partition's own
layout. In the spine, registers are white, other logic cells grey and signal
wires coloured by layer.

**Release 2.2.** Release 2.2 answers three questions that release 2.1 left
to an integrator, with release 2.1's function, ports, die and partition.
The top now has its own crosstalk estimate (`make check-crosstalk`, the
specification, section 10): a setup bound at SS with the top's coupling
counted twice and a hold bound at FF with none, and a glitch estimate by
net class against the kit's noise margins. A repair on that bound after
routing meets both bounds at the top and flat without the router's
crosstalk cures. The budgets hold each partition pin's transition and load
against the partition sign-off's own assumption in all eight contexts, and
a buffer at every partition pin meets them. A test now catches the
detector's slot mutant, and the other survivors stand with their reasons
in `signoff/pending`. Release 2.2 is commit 17679a7, built and judged from
a clean clone beside the locked limits with an empty build folder in run
R25 (`runs/r25_release.rst`): `make signoff` in its steps, `make -k
checks`, `make handoff` and the release runs of both configurations.
Every sign-off run of both levels ended SIGNOFF PASS, whole and release
alike, so **release 2.2 is signed off**. Of the own checks, all pass but
the crosstalk estimate's glitch count: 268 top nets at SS and 212 at FF
stay over the DC noise margin with every neighbour switching at once
(the specification, section 10.5), which stays open in `signoff/pending` with the top's own
cells (22,712 against the estimate of 14,000). The specification's plan for
the top is now 22,800 cells (its section 2.4).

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

Release 2.2's earlier runs at one commit did not sign it off: R22 (port
registers' clock window), R23 (the top's stale sign-off record, and the
flat and bound setup misses that the bound repair's hold cells caused) and
R24 (the cell check did not know a new hold cell's name); their records
are in `runs/`.

## Targets and results

The targets of the specification are given against the measured results of
release 2.2, run R25 at commit 17679a7, in the following table (records in
`runs/`). The partition is release 2.0's, so its figures are those of R18
again, read from R25's runs.

| Target | Limit | Result |
|---|---|---|
| Occasion throughput (`bench_occasion_cycles`) | 48,000 cycles | 36,282 |
| Cells as placed, partition | 24,000 | 23,797 |
| Cells as placed, top's own | 14,000 (estimate) | 22,712 (open) |
| Cells as placed, block | about 206,000 | 213,088 (open) |
| Setup at SS / hold at FF, partition sign-off | 0 | +7.7 ps / +0.6 ps |
| Setup at SS / hold at FF, top sign-off | 0 | +42.1 ps / +5.5 ps |
| Setup at SS / hold at FF, flat with extracted parasitics | 0 | +20.0 ps / +5.5 ps |
| Insertion delay, pin to any flop or SRAM pin | 595 ps | 407 ps SS, 264 ps FF |
| Skew over the whole domain | 100 ps | 73 ps SS, 58 ps FF |
| Static IR drop, partition share | 0.6% | 0.48% |
| Static IR drop, top share | 1.4% | 1.31% (worst rail, VDD) |
| Power on the workload (TT, memories at the specified figure) | none | 23.09 mW a partition, 208.93 mW in all (estimates) |
| Partition die area | 12,738 um2 | 12,737.4 um2 |
| Top die area | 130,224 um2 | 130,222.9 um2 |
| Partition port budgets in all eight contexts | budget | met: worst arrival margin 52.7 ps (u_partition_4/config_root[0], setup at SS), input transitions up to 8.2 ps against 15.9 ps, output loads up to 3.2 fF against 5 fF |
| Hold buffers / SLVT share | 10% of area / 32% of cells | 3.0% / 10.2% |
| Pass-through depth, power streams | exactly 3 stages; same cycle, at most 4 | 3 stages; the eight streams reach their row adders after 1 flop and the last adder after 4 |
| Scan shift, every chain | all 36 | pass, 850 to 1,375 flops |
| Mutants | 85% of 30, 70% of 20 in control | partition 93.3% and 100%, top 90% and 100% |
| Coverage, lines / branches | 90% | partition 99.8% / 99.5%, top 99.5% / 99.3% |

Releases 2.1 and 2.2 of the top are compared in the following table, each
figure from the whole sign-off run, own checks and `make report-top-cells`
of the run named (R20 for release 2.1, R25 for release 2.2). Block-wide
figures include the eight partitions, which are the same in both. Areas
are in um2 and leave out the memories. Slacks of the crosstalk bound are in
ps, with the failing endpoints in brackets.

| Figure | Top 2.1 (R20) | Top 2.2 (R25) |
|---|---|---|
| Cells at synthesis (registers) | 16,051 (5,497) | 16,051 (5,497) |
| Cells as placed | 20,298 | 22,712 |
| Added by layout: pass-through hops and ports | 2,621 | 3,388 |
| Added by layout: ingress fan-out | 406 | 1,281 |
| Added by layout: candidate broadcast | 250 | 613 |
| Added by layout: power/eigen return path | 148 | 287 |
| Added by layout: report path | 190 | 257 |
| Added by layout: scan chains, scan_en, reset | 406 | 542 |
| Added by layout: clock | 230 | 297 |
| Of these: partition pin buffers / bound repair | 0 / 0 | 1,145 / 985 |
| Cell area | 3,517 | 3,912 |
| Power at TT on the workload, block | 207.48 mW | 208.93 mW |
| Setup SS / hold FF, sign-off | +3.8 / +7.4 ps | +42.1 / +5.5 ps |
| Setup SS / hold FF, flat | +3.7 / +6.2 ps | +20.0 / +5.5 ps |
| Crosstalk setup bound SS, top / flat | -127.2 (70) / -124.5 (70) | +13.6 / +13.6 |
| Crosstalk hold bound FF, top / flat | -14.8 (84) / +1.4 | +3.2 / +3.2 |
| Glitch, nets over the margin, SS / FF | 211 / 153 | 268 / 212 |
| Glitch at SS: hops and ports / ingress / candidate / return / report / scan / reset / clock | 132 / 6 / 2 / 20 / 12 / 39 / 0 / 0 | 164 / 48 / 9 / 20 / 9 / 17 / 1 / 0 |
| Insertion SS / FF | 410 / 265 ps | 407 / 264 ps |
| Skew SS / FF | 70 / 50 ps | 73 / 58 ps |
| Port registers from the mean, SS (window 44.4 ps) | 41.0 ps | 39.2 ps |
| Budgets: worst arrival margin | 9.9 ps | 52.7 ps |
| Budgets: worst input transition at SS (limit 14.5 to 15.9 ps by pin) | 177.6 ps (measured on R20's layouts during release 2.2) | 8.2 ps |
| Static IR drop, worst rail | 1.34% | 1.31% |
| Hold buffers, share of the top's cell area / of the block's | 3.0% / 2.8% | 4.4% / 3.0% |
| SLVT share of cells, block | 10.1% | 10.2% |
| Mutants, all / control | 90 / 95% | 90 / 100% |
| Coverage, lines / branches | 99.5 / 99.3% | 99.5 / 99.3% |

The added cells by class grew with the partition pin buffers (ingress,
candidate and scan_en trees into the partitions) and with the bound
repair's hold cells on the pass-through. The setup slack grew because the
bound repair sizes for setup with the coupling counted twice. The glitch
count at SS rose from 211 to 268: the hop wires stay heavily coupled, the
hold cells on the hops now stand near their loads, and the ingress fan-out
into the partitions gained 42 nets over the margin, most of them driven
by synthesized inverters (the specification, section 10.5).

## Open items

- The glitch estimate of `make check-crosstalk` fails: 268 top nets at SS
  and 212 at FF exceed the kit's DC noise margin with every neighbour
  switching at once (run R25). They are driven by hop repeaters, hop
  registers, hold cells and ingress inverters on wires with 60 to 86% of
  their capacitance coupled. Spacing on the hop wires and stronger ingress
  drivers were not made (`signoff/pending`, crosstalk_glitch).
- The delay bound counts coupling twice for setup and as zero for hold;
  the design review (rows X3 and X4) shows that neither is a bound for a
  hop between two switching hops. At a factor of 2.74 the top misses setup
  by 48.6 ps (`signoff/pending`, crosstalk_bound_factors).
- The top holds 22,712 cells of its own as placed against the
  specification's estimate of 14,000, so the block holds 213,088 against
  about 206,000 (`signoff/pending`). Three attempts were made to bring it
  down; release 2.2 adds 1,145 partition pin buffers and the bound
  repair's 985 cells on purpose.
- Hold at FF is thin in the partition alone (+0.6 ps in its sign-off run,
  against the -80 ps input budget), and +5.5 ps flat across the levels.
- An occasion now takes 36,282 cycles at one ingress word a cycle, so it
  meets 48,000 cycles only while the front end delivers a word at least
  every 2.32 cycles on average (3.26 in release 1.1). The integration notes
  state this as a condition on the SoC.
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
layout chain go side by side; a clean clone of commit 6b62d7d with an empty
HOME passed it in 706 s on an otherwise idle machine. `make signoff` builds every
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
