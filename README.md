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

<img src="runs/images/r03_partition_route.png" width="240" alt="routed prach_partition">

The routed partition (run R03): eight profile memories and two covariance
memories in two rows on the east side, every port on the west edge. The top
(runs R04 and R08) places eight of them, the west column mirrored, around a
40 um spine on a 311.2 x 581.0 um die.

**Status: not signed off.** The whole sign-off runs of run R08 end
SIGNOFF OPEN at both levels. The partition passes 26 checks and has its
mutants open (24 of 30 caught against 26). The top passes 28 checks, DRC and
static IR drop among them, and its levels check stays open only because the
partition's run is OPEN. Every open item is listed in `signoff/pending`
and below.

## Targets and results

The targets of the specification are given against the measured results in
the following table. Each figure names the run (records in `runs/`) and the
commit of the scripts that made it.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Occasion throughput (`bench_occasion_cycles`) | 48,000 cycles | 27,878 | top bench workload, 3df952d |
| Setup at SS / hold at FF, partition sign-off | 0 | +3.6 ps / +3.3 ps | R08, 71eed52 |
| Setup at SS / hold at FF, top sign-off | 0 | +18.8 ps / +6.1 ps | R08, 394b7b4 |
| Setup at SS / hold at FF, flat with extracted parasitics | 0 | +8.9 ps / +6.1 ps | R08, 394b7b4 |
| Insertion delay, pin to any flop or SRAM pin | 595 ps | 450.5 ps SS, 296.0 ps FF | R08, 394b7b4 |
| Skew over the whole domain | 100 ps | 35.5 ps SS, 41.5 ps FF | R08, 394b7b4 |
| Hold buffers | under 10% of cell area | 3.1% | R08, 394b7b4 |
| SLVT cells | at most 32% | 9.0% | R08, 394b7b4 |
| Static IR drop, partition share | 0.6% | 0.27% VDD, 0.28% VSS | R08, 71eed52 |
| Static IR drop, top share | 1.4% | 1.07% VDD, 1.00% VSS | R08, 394b7b4 |
| Power on the workload (TT, memories at the specified figure) | none | 24.99 mW a partition, 226.9 mW in all | R08, 394b7b4 |
| Pass-through depth | exactly 3 stages | 3 on the sign-off netlist and in every bench run | R08, 394b7b4 |
| Power streams at the adder | same cycle, at most 4 after the output register | 3 for all eight | R08, 394b7b4 |
| Partition cells (planned 24,000) | 48,000, x1.5 at synthesis | 41,053 | R01, 133fd6f |
| Spine's own cells (planned 14,000) | 28,000, x1.5 at synthesis | 34,170 placed | R08, 394b7b4 |
| Coverage, lines and branches | 90% | 99.4% and 99.0% (partition), 99.6% and 99.5% (top) | R08, 394b7b4 |
| Mutants | 85% of 30, 70% of 20 in control | partition 80% (open) and 90%, top passed | R08, 394b7b4 |

RTL freeze is declared at commit 0b040e5 (see `runs/README.rst`).

## Open items

- Partition mutants: 24 of 30 are caught. The six survivors change no output
  under inputs that the interface allows (see `signoff/pending`). The top's
  levels check stays open for as long as the partition's run is OPEN.
- The scan ports take a second setup cycle in func mode, where scan_en is
  held low, in place of the plan's single-cycle 400 ps budget. Both benches
  change scan_in at every edge in every func run, and a run with scan_en
  raised for four cycles fails on the routed netlist (run R07).
- The sign-off power check counts the kit's memory models at the
  specification's 1.5 and 2.5 mW only, through memory views without the
  models' own placeholder power (`scripts/memory_views.py`). Power and drop
  therefore rest on the specification's memory figures (estimates).
- Flat timing reads 214 driver pins without parasitics. Each drives a net
  with no load (205 unused CON and 8 unused SN outputs of full adders, and
  one unused tie cell), so no timed path crosses them.
- The partition holds 41,053 cells against the planned 24,000, so its
  outline is 135.6 um rather than 116 um and the die grows to 311.2 x
  581.0 um. The partition's hold slack at FF (+3.3 ps) is thin, and flat
  timing reads +6.1 ps.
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
top's early sign-off on its synthesized netlist. `make signoff` builds every
level from a clean checkout to GDS, runs the sign-off command on the
partition and then on the top, and runs the project's own checks (`make -k
checks`); `make handoff` collects the views in `build/handoff/`. `build/`
should be a link to a scratch folder.

The project needs the installed sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools described in
`tools/README.rst`, Verilator, OpenROAD (pictures), KLayout (GDS), the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and Python 3.11 with
pytest.
