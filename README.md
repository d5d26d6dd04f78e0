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
(run R04) places eight of them, the west column mirrored, around a 40 um
spine on a 311.2 x 581.0 um die.

**Status: not signed off.** The partition's whole sign-off run ends SIGNOFF
OPEN (27 checks pass, mutants open). The top's run passed every check it
reached except static IR drop; its DRC deck did not finish, so the top has
no verdict yet. Every open item is listed in `signoff/pending` and below.

## Targets and results

The targets of the specification are given against the measured results in
the following table. Each figure names the run (records in `runs/`) and the
commit of the scripts that made it.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Occasion throughput (`bench_occasion_cycles`) | 48,000 cycles | 27,878 | top bench workload, 24d271c |
| Setup at SS, partition sign-off | 0 | +3.6 ps | R03, 2d8cf03 |
| Hold at FF, partition sign-off | 0 | +3.3 ps | R03, 2d8cf03 |
| Setup at SS / hold at FF, top sign-off | 0 | +23.6 ps / +3.3 ps | R04, 07e013d |
| Setup at SS / hold at FF, flat with extracted parasitics | 0 | +13.3 ps / +3.3 ps | R05, 07e013d |
| Insertion delay, pin to any flop or SRAM pin | 595 ps | 449.6 ps SS, 295.8 ps FF | R05, 07e013d |
| Skew over the whole domain | 100 ps | 33.5 ps SS, 39.7 ps FF | R05, 07e013d |
| Hold buffers | under 10% of cell area | 3.1% | R05, 07e013d |
| SLVT cells | at most 32% | 8.9% | R05, 07e013d |
| Static IR drop, partition share | 0.6% | 0.28% | R03, 2d8cf03 |
| Static IR drop, top share | 1.4% | 2.07% VDD, 2.67% VSS (open) | R04, 07e013d |
| Pass-through depth | exactly 3 stages | 3 on the sign-off netlist and in every bench run | R05, 07e013d |
| Power streams at the adder | same cycle, at most 4 after the output register | 3 for all eight | R05, 07e013d |
| Partition cells (planned 24,000) | 48,000, x1.5 at synthesis | 41,053 | R01, 133fd6f |
| Spine's own cells (planned 14,000) | 28,000, x1.5 at synthesis | 34,168 placed, 31,780 logic | R04, 07e013d |
| Coverage, lines and branches | 90% | 99.4% and 99.0% (partition), 99.6% and 99.5% (top) | CI, 0b632e0 |
| Mutants | 85% of 30, 70% of 20 in control | partition 80% (open) and 90%, top passed | CI, 89dcade |

RTL freeze is declared at commit 0b040e5 (see `runs/README.rst`).

## Open items

- Static IR drop at the top is 2.07% (VDD) and 2.67% (VSS) against its 1.4%
  share. Each partition draws 62.7 mW in its own run against the 25 mW that
  the bump pitch and mesh of the specification were sized for, because the
  fake memories' Liberty power (37.7 mW a partition) is counted on top of the
  specified 17 mW. Memory views with the specified power come next, then a
  denser bump array or mesh if the drop still exceeds the share.
- The top's DRC deck did not finish in its run; partial markers in rules
  that stock blocks do not break (M4.W.5 in the spine, M5.W.5, M2.S.2,
  M2.S.6, M3.A.1) are not yet diagnosed, and the top's levels, goals, faults
  and record checks were not reached.
- Partition mutants: 24 of 30 are caught. The six survivors change no output
  under inputs that the interface allows (see `signoff/pending`).
- The scan ports take a second setup cycle in func mode, where scan_en is
  held low, in place of the plan's single-cycle 400 ps budget.
- The partition holds 41,053 cells against the planned 24,000, so its
  outline is 135.6 um rather than 116 um and the die grows to 311.2 x
  581.0 um. The partition's hold slack at FF (+3.3 ps) is thin.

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
