#!/usr/bin/env python3
# ============================================================================
# check_clocks.py: clock arrival by sink class, insertion and skew
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

from check_netlist import CheckError, Graph, flop_output, lef_files, read_lef, read_verilog, single_input

CLASSES = ["flop", "gated flop", "SRAM clock pin", "port register"]
FREE_PORTS = re.compile(r"^(core_clk|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")
PARTITION = re.compile(r"^(u_partition_\d+)/")


# ----------------------------------------------------------------------------
# Clock sinks in the netlist
# ----------------------------------------------------------------------------
def clock_sinks(graph, clock):
    sinks = {}
    seen = set()
    frontier = [(graph.find(clock), False)]
    while frontier:
        net, gated = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in graph.loads.get(net, []):
            if load == "port":
                continue
            kind = graph.kind(load)
            if kind in ("buffer", "inverter"):
                master, connections = graph.instances[load]
                output = [name for name in connections if graph.library[master]["pins"][name]["direction"] == "output"]
                frontier.append((graph.net_of(load, output[0]), gated))
            elif kind == "clock_gate" and pin == "CLK":
                frontier.append((graph.net_of(load, "GCLK"), True))
            elif kind == "flop" and pin == "CLK":
                sinks[f"{load}/{pin}"] = "gated flop" if gated else "flop"
            elif kind == "macro":
                sinks[f"{load}/{pin}"] = "SRAM clock pin"
            elif kind != "clock_gate":
                raise CheckError(f"clock reaches {load}/{pin} ({graph.master(load)})")
    return sinks


def port_registers(graph, prefix, port_bits):
    registers = set()
    for bit, direction in port_bits.items():
        if FREE_PORTS.match(bit):
            continue
        net = graph.find(prefix + bit)
        if direction == "input":
            frontier = [net]
            while frontier:
                for load, pin in graph.loads.get(frontier.pop(), []):
                    if load == "port":
                        continue
                    kind = graph.kind(load)
                    if kind in ("buffer", "inverter"):
                        master, connections = graph.instances[load]
                        for name in connections:
                            if graph.library[master]["pins"][name]["direction"] == "output":
                                frontier.append(graph.net_of(load, name))
                    elif kind == "flop" and pin == "D":
                        registers.add(load)
        else:
            while True:
                source, pin = graph.driver(net)
                if source in ("port", "const"):
                    break
                kind = graph.kind(source)
                if kind in ("buffer", "inverter"):
                    net = single_input(graph, source)
                    continue
                if kind == "flop" and pin == flop_output(graph, source)[0]:
                    registers.add(source)
                break
    return registers


def read_arrivals(path):
    arrivals = {}
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"arrival file {path} is missing")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            raise CheckError(f"{path}:{number}: line not understood")
        try:
            arrivals[words[0].replace("\\", "")] = float(words[1])
        except ValueError:
            raise CheckError(f"{path}:{number}: arrival {words[1]} is not a number")
    if not arrivals:
        raise CheckError(f"{path} holds no arrivals")
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lefs", nargs="*", default=[])
    parser.add_argument("--platform", required=True)
    parser.add_argument("--arrivals", nargs="+", required=True, help="CORNER=FILE")
    parser.add_argument("--insertion-limit", type=float, default=595.0)
    parser.add_argument("--skew-limit", type=float, default=100.0)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    lines = []
    failures = []
    verdicts = []
    try:
        library = read_lef(lef_files(args.platform, args.lefs))
        modules = read_verilog(args.netlists)
        graph = Graph(modules, args.top, library)
        sinks = clock_sinks(graph, "core_clk")

        # Port registers of the top, or of each partition instance
        registers = port_registers(graph, "", {bit: direction for bit, direction in graph.ports.items()})
        if args.top != "prach_partition" and "prach_partition" in modules:
            partition_ports = {}
            module = modules["prach_partition"]
            for name, direction in module.ports.items():
                for bit in module.bits(name):
                    partition_ports[bit] = direction
            for instance in sorted({match.group(1) for sink in sinks if (match := PARTITION.match(sink))}):
                registers |= port_registers(graph, instance + "/", partition_ports)
        for sink in sinks:
            if sinks[sink] in ("flop", "gated flop") and sink.rsplit("/", 1)[0] in registers:
                sinks[sink] = "port register"

        def group(sink):
            match = PARTITION.match(sink)
            return match.group(1) if match else ("spine" if args.top != "prach_partition" else args.top)

        # Arrivals at each corner
        corners = []
        arrivals = {}
        for entry in args.arrivals:
            corner, _, path = entry.partition("=")
            corners.append(corner)
            arrivals[corner] = read_arrivals(path)
            missing = [sink for sink in sinks if sink not in arrivals[corner]]
            extra = [pin for pin in arrivals[corner] if pin not in sinks]
            if missing or extra:
                raise CheckError(f"{corner}: {len(missing)} sinks without an arrival (such as "
                                 f"{(missing or ['none'])[0]}), {len(extra)} arrivals at no known sink "
                                 f"(such as {(extra or ['none'])[0]})")

        # Table by instance and class
        header = f"  {'instance':<16}{'class':<16}{'pins':>7}"
        for corner in corners:
            header += f"{corner + ' min':>10}{corner + ' max':>10}"
        lines.append("Clock arrival at each sink class, ps, propagated, without derates")
        lines.append(header)
        groups = sorted({group(sink) for sink in sinks}, key=lambda name: (name == "spine", name))
        for name in groups:
            for kind in CLASSES:
                members = [sink for sink in sinks if sinks[sink] == kind and group(sink) == name]
                if not members:
                    continue
                row = f"  {name:<16}{kind:<16}{len(members):>7}"
                for corner in corners:
                    values = [arrivals[corner][sink] for sink in members]
                    row += f"{min(values):>10.1f}{max(values):>10.1f}"
                lines.append(row)
        lines.append("")

        # Whole domain
        lines.append("Whole domain")
        lines.append(f"  {'corner':<8}{'sinks':>8}{'earliest':>10}{'insertion':>11}{'skew':>8}")
        for corner in corners:
            values = [arrivals[corner][sink] for sink in sinks]
            insertion = max(values)
            skew = max(values) - min(values)
            lines.append(f"  {corner:<8}{len(values):>8}{min(values):>10.1f}{insertion:>11.1f}{skew:>8.1f}")
            verdicts.append(f"{corner} insertion {insertion:.0f} ps, skew {skew:.0f} ps")
            if insertion > args.insertion_limit:
                failures.append(f"{corner}: insertion {insertion:.1f} ps over {args.insertion_limit:.0f} ps")
            if skew > args.skew_limit:
                failures.append(f"{corner}: skew {skew:.1f} ps over {args.skew_limit:.0f} ps")
    except CheckError as error:
        failures.append(str(error))

    lines.append("")
    lines.extend(f"FAIL {failure}" for failure in failures)
    Path(args.table).parent.mkdir(parents=True, exist_ok=True)
    Path(args.table).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    summary = "; ".join(verdicts) or "no figures"
    if failures:
        print(f"check-clocks {args.top}: FAIL ({summary}; {failures[-1]})")
        return 1
    print(f"check-clocks {args.top}: PASS ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
