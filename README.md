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

<img src="runs/images/r14_top_route.png" width="320" alt="routed dunefield_prach">

The routed top of run R14: eight partitions in two columns, the west column
mirrored, around a 40 um spine on a 311.2 x 581.0 um die. Each partition
holds eight profile memories and two covariance memories on its far side,
with every port facing the spine. The picture leaves out the supply mesh and
draws each partition's memories from the partition's own layout. In the
spine, registers are white, other logic cells grey and signal wires coloured
by layer. The noise-floor ECO of release 1.1 adds 307 cells in the spine
(`runs/images/r12_eco_cells.png`).

**Main line: release 1.1's function, toward release 2.0.** Release 1.1
added a configured noise floor to the detection rule: bits [20:16] of the
configuration word give an exponent F, and a slot is a detection when
`E[c] * 256 > factor * max(noise, 2^F)` (the interface specification,
section 4.2). Release 1.1 made that change as an ECO on release 1.0's routed
top. The main line now holds it in its own RTL, model, benches and vectors,
and lays out the top with it from synthesis. Release 2.0 takes back area
toward the specification's cell estimates with the function and ports of
release 1.1 unchanged, and is not yet built. No release is signed off.

## Releases

Each release is rebuilt from its own commit in a clean checkout with an
empty build folder by `make signoff`, `make -k checks` and `make handoff`,
and was judged by the run named in the following table.

| Release | Commit | Run | Change | Verdict |
|---|---|---|---|---|
| 1.0 | 3415a1d | R10 | first release | not signed off: partition mutants |
| 1.1 | 51dc468 | R14 (`runs/r14_release.rst`) | noise floor in the detection rule, an ECO on release 1.0's routed top with its RTL and bench changes as patches | not signed off: partition mutants 25 of 30 |

## Targets and results

The targets of the specification are given against the measured results of
release 1.1, run R14 at commit 51dc468, in the following table (records in
`runs/`). The top's figures are the ECO's, whose layout release 1.1 hands
off.

| Target | Limit | Result |
|---|---|---|
| Occasion throughput (`bench_occasion_cycles`) | 48,000 cycles | 27,878 |
| Setup at SS / hold at FF, partition sign-off | 0 | +3.6 ps / +3.3 ps |
| Setup at SS / hold at FF, top (ECO) sign-off | 0 | +18.0 ps / +5.9 ps |
| ECO: start cells moved, removed, resized | 0 | 0, 0, 0 |
| ECO: cells added | 360 | 307 (36 registers, 228 added logic, 39 operand inverters, 4 repair buffers) |
| ECO: nets rerouted | reported | 464 |
| Static IR drop, partition share | 0.6% | 0.27% VDD, 0.28% VSS |
| Static IR drop, top share (ECO) | 1.4% | 1.07% VDD, 1.00% VSS |
| Power on the workload (TT, memories at the specified figure) | none | 24.99 mW a partition, 227.0 mW in all (estimates) |
| Partition die area | 18,380 um2 | 18,378.4 um2 |
| Top die area | 180,830 um2 | 180,820.8 um2 |
| Mutants | 85% of 30, 70% of 20 in control | partition 83.3% (open) and 90%, top on the patched RTL 93.3% and 90% |
| Coverage, lines / branches (ECO) | 90% | 99.6% / 99.5% |
| Setup at SS / hold at FF, flat with extracted parasitics (ECO) | 0 | +12.6 ps / +5.9 ps |
| Insertion delay, pin to any flop or SRAM pin (ECO) | 595 ps | 451 ps SS, 297 ps FF |
| Skew over the whole domain (ECO) | 100 ps | 35 ps SS, 41 ps FF |
| Partition port budgets in all eight contexts (ECO) | budget | met, worst margin 28.7 ps |
| Hold buffers / SLVT share (ECO) | 10% of area / 32% of cells | 3.1% / 9.0% |
| Pass-through depth | exactly 3 stages | 3 on the ECO's sign-off netlist |
| Scan shift, every chain (ECO) | all 36 | pass, 1,570 to 1,815 flops |

Release 1.0's RTL freeze is declared at commit 0b040e5 (see
`runs/README.rst`). The hand-off views, their
manifest and the integration notes are described in `doc/integration.rst`.

## Open items

- Partition mutants: 25 of 30 are caught. The five survivors change no
  output under inputs that the interface allows (see `signoff/pending` and
  run R09), and the sign-off's own proof decides none of them within its
  20 s limit, which the configuration's `patience` does not reach (runs R11
  and R14). Both tops' levels checks stay open, and the release runs fail,
  for as long as the partition's run is OPEN.
- In run R14 the lock check found no locked limits beside the clone when
  the three whole runs and the partition's release run started, and was
  not applicable there; the tops' release runs and `--only lock` runs of
  all three configurations in the same clone passed it.
- The release run of release 1.0's top was stopped once for memory, before
  any verdict, and run again (run R14, section 2).
- The scan ports take a second setup cycle in func mode, where scan_en is
  held low, in place of the plan's single-cycle 400 ps budget. Both benches
  change scan_in at every edge in every func run, and a run with scan_en
  raised for four cycles fails on the routed netlist (run R07).
- The partition's scan ports take 3.5 ns of the 5.0 ns shift period, because
  the spine's scan trees add up to 1.1 ns to the block's 2.0 ns scan
  budgets (run R10).
- Power and drop rest on the specification's memory figures (1.5 and 2.5 mW),
  read through memory views without the kit's placeholder power
  (`scripts/memory_views.py`), so they are estimates. Memory timing is
  typical only, so paths through the memories are estimates.
- The partition holds 41,053 cells against the planned 24,000, so its
  outline is 135.6 um rather than 116 um and the die grows to 311.2 x
  581.0 um. Hold slack is thin but met (+3.3 ps in the partition at FF).
- DRC is judged on the sampled windows of the sign-off command (40 of 196 in
  the partition, 378 of 1,888 at the top); the rest of each die is not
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
levels under the sign-off command, the partition's flow through global
placement with its floorplan check, its equivalence proof and early
sign-off, the top's early sign-off on its synthesized netlist, and the check that the top's
bump feed points match the bump array. The two levels' sign-off runs and the
layout chain go side by side; a clean clone of commit 51dc468 passed it in
565 s on an otherwise idle machine (run R14). `make signoff` builds every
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
