#!/usr/bin/env python3
# ============================================================================
# check_clocks.py: clock arrival at partition entries and sinks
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


def read_entries(path):
    entries = {}
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"entry file {path} is missing")
    count = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 2 and words[0] == "end":
            count = int(words[1])
            continue
        if len(words) != 7 or words[0] != "entry":
            raise CheckError(f"{path}:{number}: line not understood")
        instance, net, spef, pin, master, arrival = words[1:]
        if pin == "none":
            raise CheckError(f"{path}:{number}: no cell pin on the clock net inside {instance}")
        if spef in ("none", "-"):
            raise CheckError(f"{path}:{number}: no parasitics read under {instance}")
        try:
            value = float(arrival)
        except ValueError:
            raise CheckError(f"{path}:{number}: arrival {arrival} at {pin} is not a number")
        entries.setdefault(instance, []).append((net, pin.replace("\\", ""), master, value))
    if count is None:
        raise CheckError(f"{path} has no end line")
    if count != len(entries):
        raise CheckError(f"{path} names {len(entries)} instances, its end line {count}")
    return entries


def first_pins(graph, instance, port):
    net = graph.find(f"{instance}/{port}")
    return sorted(f"{path}/{pin}" for path, pin in graph.loads.get(net, [])
                  if path != "port" and path.startswith(instance + "/"))


def rst_tables(rows, domain, corners, limits, run, source, entry_rows):
    def table(columns, body):
        widths = [max(len(str(value)) for value in [name] + [row[index] for row in body])
                  for index, name in enumerate(columns)]
        rule = "  ".join("=" * width for width in widths)

        def cells(values):
            return "  ".join(f"{str(value):<{width}}" for value, width in zip(values, widths)).rstrip()

        return [rule, cells(columns), rule] + [cells(row) for row in body] + [rule]

    lines = [
        f".. Generated by scripts/check_clocks.py from run {run} (layouts: {source}); make checks rewrites it.",
        ".. ===========================================================================",
        ".. clock_arrival.rst: clock arrival at partition entries and sinks",
        ".. ===========================================================================",
        "",
        f"The block was timed flat on the routed layouts of run {run}, with the",
        "top's extracted parasitics at the root and the partition's under each",
        "instance. The arrivals are propagated from the block's clock pin, without",
        "the OCV derates, in ps.",
        "",
    ]
    if entry_rows:
        lines += [
            "The clock enters each partition at the first cell pin on the net of its",
            "core_clk port inside the instance. The arrival at that pin is given in",
            "the following table, with the top-level net that feeds the port.",
            "",
        ]
        columns = ["Instance", "Net", "First pin", "Cell"] + corners
        body = [[instance, net, pin, master] + [f"{value:.1f}" for value in values]
                for instance, net, pin, master, values in entry_rows]
        lines += table(columns, body) + [""]
    lines += [
        "The arrival at each class of sink is given in the following table, for",
        "every partition instance and for the spine. A gated flop sits behind an",
        "engine's clock gate, a port register exchanges data with the other level",
        "or with the block's ports, and a flop is any other register.",
        "",
    ]
    columns = ["Instance", "Sink class", "Pins"]
    for corner in corners:
        columns += [f"{corner} min", f"{corner} max"]
    body = [[name, kind, count] + [f"{value:.1f}" for pair in spans for value in pair]
            for name, kind, count, spans in rows]
    lines += table(columns, body)
    lines += [
        "",
        "Insertion delay and skew over the whole domain, SRAM clock pins and spine",
        "flops included, are given in the following table against the",
        "specification's limits, in ps.",
        "",
    ]

    def judged(value, limit):
        return f"**{value:.1f}**" if value > limit else f"{value:.1f}"

    body = [[corner, sinks, f"{earliest:.1f}", judged(insertion, limits[0]), f"{limits[0]:.0f}",
             judged(skew, limits[1]), f"{limits[1]:.0f}"] for corner, sinks, earliest, insertion, skew in domain]
    lines += table(["Corner", "Sinks", "Earliest", "Insertion", "Limit", "Skew", "Limit"], body)
    if any(row[3] > limits[0] or row[4] > limits[1] for row in domain):
        lines += ["", f"The figures in bold break their limit, so the check fails on run {run}."]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lefs", nargs="*", default=[])
    parser.add_argument("--platform", required=True)
    parser.add_argument("--arrivals", nargs="+", required=True, help="CORNER=FILE")
    parser.add_argument("--entries", nargs="*", default=[], help="CORNER=FILE")
    parser.add_argument("--clock-port", default="core_clk")
    parser.add_argument("--insertion-limit", type=float, default=595.0)
    parser.add_argument("--skew-limit", type=float, default=100.0)
    parser.add_argument("--table", required=True)
    parser.add_argument("--rst")
    parser.add_argument("--run", default="")
    parser.add_argument("--source", default="")
    args = parser.parse_args()

    lines = []
    rows = []
    entry_rows = []
    domain = []
    errors = []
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

        # Clock entry of each partition instance
        instances = []
        if args.top != "prach_partition" and "prach_partition" in modules:
            instances = sorted(name for master, name, _ in modules[args.top].instances if master == "prach_partition")
        entries = {}
        for entry in args.entries:
            corner, _, path = entry.partition("=")
            entries[corner] = read_entries(path)
        if instances and sorted(entries) != sorted(corners):
            raise CheckError(f"clock entries given at {' '.join(sorted(entries)) or 'no corner'}, "
                             f"arrivals at {' '.join(sorted(corners))}")
        for instance in instances:
            expected = first_pins(graph, instance, args.clock_port)
            if not expected:
                raise CheckError(f"{instance}: no cell pin on its {args.clock_port} net in the netlist")
            for corner in corners:
                if instance not in entries[corner]:
                    raise CheckError(f"{corner}: no clock entry arrival for {instance}")
                found = sorted(pin for _, pin, _, _ in entries[corner][instance])
                if found != expected:
                    raise CheckError(f"{corner}: {instance} enters at {' '.join(found)} in the timing, "
                                     f"at {' '.join(expected)} in the netlist")
        for corner in entries:
            extra = sorted(set(entries[corner]) - set(instances))
            if extra:
                raise CheckError(f"{corner}: clock entry arrival for {extra[0]}, which is no partition instance")

        if instances:
            lines.append("Clock arrival at the first cell pin inside each partition, ps, propagated, without derates")
            header = f"  {'instance':<16}{'net':<14}{'first pin':<30}{'cell':<22}"
            lines.append(header + "".join(f"{corner:>9}" for corner in corners))
            for instance in instances:
                for net, pin, master, _ in entries[corners[0]][instance]:
                    values = [next(value for _, other, _, value in entries[corner][instance] if other == pin)
                              for corner in corners]
                    local = pin[len(instance) + 1:]
                    lines.append(f"  {instance:<16}{net:<14}{local:<30}{master:<22}"
                                 + "".join(f"{value:>9.1f}" for value in values))
                    entry_rows.append((instance, net, local, master, values))
                    for corner, value in zip(corners, values):
                        earliest = min(arrivals[corner][sink] for sink in sinks if group(sink) == instance)
                        if value >= earliest:
                            raise CheckError(f"{corner}: {instance} clock entry at {value:.1f} ps, "
                                             f"not before its earliest sink at {earliest:.1f} ps")
            lines.append("")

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
                spans = []
                for corner in corners:
                    values = [arrivals[corner][sink] for sink in members]
                    row += f"{min(values):>10.1f}{max(values):>10.1f}"
                    spans.append((min(values), max(values)))
                lines.append(row)
                rows.append((name, kind, len(members), spans))
        lines.append("")

        # Whole domain
        lines.append("Whole domain")
        lines.append(f"  {'corner':<8}{'sinks':>8}{'earliest':>10}{'insertion':>11}{'skew':>8}")
        for corner in corners:
            values = [arrivals[corner][sink] for sink in sinks]
            insertion = max(values)
            skew = max(values) - min(values)
            lines.append(f"  {corner:<8}{len(values):>8}{min(values):>10.1f}{insertion:>11.1f}{skew:>8.1f}")
            domain.append((corner, len(values), min(values), insertion, skew))
            verdicts.append(f"{corner} insertion {insertion:.0f} ps, skew {skew:.0f} ps")
            if insertion > args.insertion_limit:
                failures.append(f"{corner}: insertion {insertion:.1f} ps over {args.insertion_limit:.0f} ps")
            if skew > args.skew_limit:
                failures.append(f"{corner}: skew {skew:.1f} ps over {args.skew_limit:.0f} ps")
        if args.rst and not args.run:
            raise CheckError("no run named for the document")
    except CheckError as error:
        errors.append(str(error))
    failures += errors

    lines.append("")
    lines.extend(f"FAIL {failure}" for failure in failures)
    Path(args.table).parent.mkdir(parents=True, exist_ok=True)
    Path(args.table).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    # The document shows a broken limit, but a check that could not run leaves
    # it as it was
    if args.rst and rows and not errors:
        limits = (args.insertion_limit, args.skew_limit)
        document = rst_tables(rows, domain, corners, limits, args.run, args.source, entry_rows)
        Path(args.rst).write_text("\n".join(document) + "\n")

    summary = "; ".join(verdicts) or "no figures"
    if failures:
        print(f"check-clocks {args.top}: FAIL ({summary}; {failures[-1]})")
        return 1
    print(f"check-clocks {args.top}: PASS ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
