#!/usr/bin/env python3
# ============================================================================
# check_scan.py: shift simulation through every scan chain
# ============================================================================

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

from check_netlist import CheckError, Graph, flop_output, lef_files, read_lef, read_verilog, single_input

MARGIN_CYCLES = 256
SEED = 7


# ----------------------------------------------------------------------------
# Chains in the netlist
# ----------------------------------------------------------------------------
def trace_chain(graph, chain):
    net = graph.find(f"scan_out[{chain}]")
    flops = []
    inversions = 0
    while True:
        source, pin = graph.driver(net)
        if source == "port":
            if pin != f"scan_in[{chain}]":
                raise CheckError(f"chain {chain} starts at {pin}")
            return list(reversed(flops)), inversions
        if source == "const":
            raise CheckError(f"chain {chain}: scan_out[{chain}] is tied to {pin}")
        kind = graph.kind(source)
        if kind in ("buffer", "inverter"):
            inversions += kind == "inverter"
            net = single_input(graph, source)
        elif kind == "flop":
            output, inverting = flop_output(graph, source)
            if pin != output or graph.net_of(source, "SI") is None:
                raise CheckError(f"chain {chain}: {source} ({graph.master(source)}) is not a scan flop on its output")
            flops.append(source)
            inversions += inverting
            net = graph.net_of(source, "SI")
        else:
            raise CheckError(f"chain {chain}: {kind} cell {source} ({graph.master(source)}) on the chain")


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit models only the RVT cells. The LVT and SLVT cells behave the same,
# so run-time copies take their names. A module that the project models
# itself is left out of the copies.
def write_models(kit_dir, own_models, work_dir):
    own = set()
    for path in own_models:
        own.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.MULTILINE))
    kit_files = sorted(Path(kit_dir).glob("asap7sc7p5t_*.v")) + [Path(kit_dir) / "empty.v"]
    if not kit_files:
        raise CheckError(f"no cell models in {kit_dir}")
    written = []
    for suffix in ("R", "L", "SL"):
        for path in kit_files:
            text = path.read_text()
            for name in own:
                text = re.sub(rf"(`celldefine\s*)?module\s+{name}\b.*?endmodule(\s*`endcelldefine)?", "", text,
                              flags=re.DOTALL)
            if suffix != "R":
                text = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}")
            target = Path(work_dir) / f"{path.stem}_{suffix}.v"
            target.write_text(text)
            written.append(str(target))
    return written


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--lefs", nargs="*", default=[])
    parser.add_argument("--platform", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    lines = [f"Scan shift of {args.top}, {args.chains} chains"]
    failures = []
    chains = {}
    try:
        if not command:
            raise CheckError("no simulator command")
        library = read_lef(lef_files(args.platform, args.lefs))
        graph = Graph(read_verilog(args.netlists), args.top, library)
        for chain in range(args.chains):
            try:
                flops, inversions = trace_chain(graph, chain)
                level = flops[0].split("/")[0] if "/" in flops[0] else args.top
                chains[chain] = (len(flops), inversions % 2, level)
            except CheckError as error:
                failures.append(str(error))

        # Pattern
        length = max((flops for flops, _, _ in chains.values()), default=0)
        cycles = length + MARGIN_CYCLES
        generator = random.Random(SEED)
        pattern = [generator.getrandbits(args.chains) for _ in range(cycles)]
        digits = (args.chains + 3) // 4
        pattern_file = work / "scan_pattern.hex"
        output_file = work / "scan_output.txt"
        pattern_file.write_text("".join(f"{word:0{digits}x}\n" for word in pattern))
        output_file.unlink(missing_ok=True)

        # Simulation
        models = write_models(Path(args.platform) / "verilog" / "stdcell", args.models, work)
        files = models + args.models + args.netlists + [args.bench]
        plusargs = [f"+pattern={pattern_file}", f"+output={output_file}"]
        with open(work / "simulation.log", "w") as log:
            status = subprocess.run(command + files + plusargs, stdout=log, stderr=subprocess.STDOUT).returncode
        if status != 0:
            raise CheckError(f"simulation ended with status {status}, log in {work / 'simulation.log'}")
        outputs = output_file.read_text().split() if output_file.is_file() else []
        if len(outputs) != cycles:
            raise CheckError(f"simulation wrote {len(outputs)} of {cycles} cycles")

        # Each chain's output is its input of exactly its length before,
        # inverted once for each inverting stage. The kit's flop model takes
        # an unknown at its first clock edge, so the first bit in is skipped.
        lines.append(f"  {'chain':>5}  {'level':<16}{'flops':>7}{'inverts':>9}{'compared':>10}{'wrong':>7}{'unknown':>9}")
        for chain, (flops, parity, level) in sorted(chains.items()):
            compared = wrong = unknown = 0
            for cycle in range(flops, cycles):
                seen = outputs[cycle][args.chains - 1 - chain]
                sent = (pattern[cycle - flops + 1] >> chain) & 1
                compared += 1
                if seen not in "01":
                    unknown += 1
                elif int(seen) != sent ^ parity:
                    wrong += 1
            lines.append(f"  {chain:>5}  {level:<16}{flops:>7}{'yes' if parity else 'no':>9}"
                         f"{compared:>10}{wrong:>7}{unknown:>9}")
            if wrong or unknown or compared < MARGIN_CYCLES:
                failures.append(f"chain {chain}: {wrong} wrong and {unknown} unknown bits of {compared}")
    except CheckError as error:
        failures.append(str(error))

    lines.append("")
    lines.extend(f"FAIL {failure}" for failure in failures[:40])
    Path(args.table).parent.mkdir(parents=True, exist_ok=True)
    Path(args.table).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures or len(chains) != args.chains:
        print(f"check-scan {args.top}: FAIL ({len(failures)} faults, first: {failures[0] if failures else 'none'})")
        return 1
    lengths = [flops for flops, _, _ in chains.values()]
    print(f"check-scan {args.top}: PASS ({args.chains} chains of {min(lengths)} to {max(lengths)} flops shifted)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
