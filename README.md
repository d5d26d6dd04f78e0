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

<img src="runs/images/r10_top_route.png" width="320" alt="routed dunefield_prach">

The routed block of release 1.0 (run R10): eight partitions in two columns,
the west column mirrored, around a 40 um spine on a 311.2 x 581.0 um die.
Each partition holds eight profile memories and two covariance memories on
its far side, with every port facing the spine. The picture leaves out the
supply mesh and draws each partition's memories from the partition's own
layout. In the spine, registers are white, other logic cells grey and signal
wires coloured by layer.

**Release 1.0, not signed off.** Release 1.0 is commit 3415a1d, built and
judged from a clean clone with an empty build folder in run R10. The whole
sign-off runs end SIGNOFF OPEN at both levels, and the release runs
(`signoff run --release`) end SIGNOFF FAIL on the same items. The partition
passes 28 checks and has its mutants open (25 of 30 caught, 26 needed). The
top passes 29 checks, DRC and static IR drop among them, and its levels
check stays open only because the partition's run is OPEN. Every own check
passes. The open items are listed in `signoff/pending` and below.

## Targets and results

The targets of the specification are given against the measured results of
run R10 at commit 3415a1d in the following table (records in `runs/`).

| Target | Limit | Result |
|---|---|---|
| Occasion throughput (`bench_occasion_cycles`) | 48,000 cycles | 27,878 |
| Setup at SS / hold at FF, partition sign-off | 0 | +3.6 ps / +3.3 ps |
| Setup at SS / hold at FF, top sign-off | 0 | +18.8 ps / +6.1 ps |
| Setup at SS / hold at FF, flat with extracted parasitics | 0 | +8.9 ps / +6.1 ps |
| Insertion delay, pin to any flop or SRAM pin | 595 ps | 450.5 ps SS, 296.0 ps FF |
| Skew over the whole domain | 100 ps | 35.5 ps SS, 41.5 ps FF |
| Partition port budgets in all eight contexts | budget | met, worst margin 29.6 ps |
| Hold buffers | under 10% of cell area | 3.1% |
| SLVT cells | at most 32% | 9.0% |
| Static IR drop, partition share | 0.6% | 0.27% VDD, 0.28% VSS |
| Static IR drop, top share | 1.4% | 1.07% VDD, 1.00% VSS |
| Power on the workload (TT, memories at the specified figure) | none | 24.99 mW a partition, 226.9 mW in all (estimates) |
| Pass-through depth | exactly 3 stages | 3 on the sign-off netlist and in every bench run |
| Power streams at the adder | same cycle, at most 4 after the output register | 3 for all eight |
| Partition die area | 18,380 um2 | 18,378.4 um2 |
| Top die area | 180,830 um2 | 180,820.8 um2 |
| Coverage, lines and branches | 90% | 99.4% and 99.0% (partition), 99.6% and 99.5% (top) |
| Mutants | 85% of 30, 70% of 20 in control | partition 83.3% (open) and 90%, top 86.7% and 90% |

RTL freeze is declared at commit 0b040e5 (see `runs/README.rst`). The
hand-off views, their manifest and the integration notes are described in
`doc/integration.rst`.

## Open items

- Partition mutants: 25 of 30 are caught. The five survivors change no
  output under inputs that the interface allows (see `signoff/pending` and
  run R09). The top's levels check stays open, and both release runs fail,
  for as long as the partition's run is OPEN.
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
- Flat timing reads 214 driver pins without parasitics. Each drives a net
  with no load (205 unused CON and 8 unused SN outputs of full adders, and
  one unused tie cell), so no timed path crosses them.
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
`make ci`: the model tests, the benches, mutants and coverage at both levels
under the sign-off command, the partition's flow through global placement
with its floorplan check, its equivalence proof and early sign-off, and the
top's early sign-off on its synthesized netlist, and the check that the
top's bump feed points match the bump array. `make signoff` builds every
level from a clean checkout to GDS, runs the sign-off command on the
partition and then on the top, and runs the project's own checks (`make -k
checks`); `make handoff` builds the hand-off views and their manifest in
`build/handoff/`, starting a whole sign-off run only where its outputs are
missing. `build/`
should be a link to a scratch folder.

The project needs the installed sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools described in
`tools/README.rst`, Verilator, OpenROAD (the partition's picture), KLayout
(GDS and the top's picture), the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`, and Python 3.11 with pytest.
