#!/usr/bin/env python3
# ============================================================================
# check_passthrough.py: pass-through depth and power stream alignment
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from check_netlist import CheckError, Graph, flop_output, lef_files, read_lef, read_verilog, single_input

PASS_BITS = 528
PASS_STAGES = 3
PARTITIONS = 8
POWER_BITS = 35
POWER_STAGES = 3
ADDER_REGISTER = re.compile(r"^u_power_combiner[./]input_(data|valid)(?:\[(\d+)\])?")
SEARCH_DEPTH = 8


# ----------------------------------------------------------------------------
# Backward trace through buffers and flops
# ----------------------------------------------------------------------------
def trace_back(graph, net, stop_at_flop=False):
    flops = 0
    inversions = 0
    buffers = 0
    while True:
        source, pin = graph.driver(net)
        if source == "port":
            return pin, flops, inversions, buffers
        if source == "const":
            return "constant", flops, inversions, buffers
        kind = graph.kind(source)
        if kind == "buffer":
            buffers += 1
            net = single_input(graph, source)
        elif kind == "inverter":
            buffers += 1
            inversions += 1
            net = single_input(graph, source)
        elif kind == "flop":
            output, inverting = flop_output(graph, source)
            if pin != output:
                raise CheckError(f"{source}: driven from pin {pin}")
            flops += 1
            inversions += inverting
            if stop_at_flop:
                return source, flops, inversions, buffers
            net = graph.net_of(source, "D")
        else:
            return f"{kind} cell {source} ({graph.master(source)})", flops, inversions, buffers


# ----------------------------------------------------------------------------
# Forward search for the adder's input register
# ----------------------------------------------------------------------------
def register_depths(graph, net):
    reached = set()
    seen = set()
    frontier = [(net, 0)]
    while frontier:
        net, depth = frontier.pop()
        if (net, depth) in seen:
            continue
        seen.add((net, depth))
        for load, pin in graph.loads.get(net, []):
            if load == "port":
                continue
            kind = graph.kind(load)
            if kind == "flop":
                if pin != "D":
                    continue
                match = ADDER_REGISTER.match(load)
                if match:
                    reached.add((depth + 1, match.group(1), match.group(2)))
                    continue
                if depth + 1 < SEARCH_DEPTH:
                    output, _ = flop_output(graph, load)
                    frontier.append((graph.net_of(load, output), depth + 1))
            elif kind in ("logic", "buffer", "inverter"):
                master, connections = graph.instances[load]
                pins = graph.library[master]["pins"]
                for out_pin in connections:
                    if pins[out_pin]["direction"] == "output":
                        frontier.append((graph.net_of(load, out_pin), depth))
    return reached


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    lines = []
    failures = []
    try:
        library = read_lef(lef_files(args.platform, [args.partition_lef]))

        # ------------------------------------------------------------------
        # Pass-through bits
        # ------------------------------------------------------------------
        top = Graph(read_verilog([args.netlist]), "dunefield_prach", library)
        stages = Counter()
        buffers = Counter()
        for bit in range(PASS_BITS):
            port = f"pass_out[{bit}]"
            if port not in top.ports:
                raise CheckError(f"top has no port {port}")
            source, flops, inversions, buffer_count = trace_back(top, top.find(port))
            stages[flops] += 1
            buffers[buffer_count] += 1
            if source != f"pass_in[{bit}]" or flops != PASS_STAGES or inversions % 2:
                failures.append(f"{port}: from {source} through {flops} flops, {inversions} inversions")

        lines.append("Pass-through, pass_out[i] traced back to pass_in[i]")
        lines.append(f"  {'bits':<28}{PASS_BITS:>8}")
        for count, bits in sorted(stages.items()):
            lines.append(f"  {'bits through ' + str(count) + ' flops':<28}{bits:>8}")
        lines.append(f"  {'buffers and inverters':<28}{min(buffers)} to {max(buffers)} a bit")
        lines.append("")

        # ------------------------------------------------------------------
        # Partition output registers
        # ------------------------------------------------------------------
        partition = Graph(read_verilog([args.partition_netlist]), "prach_partition", library)
        output_registers = 0
        for bit in ["power_valid"] + [f"power_data[{index}]" for index in range(POWER_BITS)]:
            if bit not in partition.ports:
                raise CheckError(f"partition has no port {bit}")
            source, flops, _, _ = trace_back(partition, partition.find(bit), stop_at_flop=True)
            if flops == 1:
                output_registers += 1
            else:
                failures.append(f"partition {bit}: driven by {source}, not a register")

        # ------------------------------------------------------------------
        # Power streams into the adder's input register
        # ------------------------------------------------------------------
        lines.append("Power streams, flops from each partition's output register to the adder's input register")
        lines.append(f"  {'instance':<16}{'bits':>6}{'registered':>12}{'flops':>8}{'reached':>9}")
        stream_depths = set()
        for index in range(PARTITIONS):
            instance = f"u_partition_{index}"
            if instance not in top.instances:
                raise CheckError(f"top has no instance {instance}")
            depths = set()
            reached = 0
            bits = ["power_valid"] + [f"power_data[{bit}]" for bit in range(POWER_BITS)]
            for bit in bits:
                net = top.net_of(instance, bit)
                found = register_depths(top, net) if net else set()
                bit_depths = {depth for depth, _, _ in found}
                depths |= bit_depths
                expected_index = None if bit == "power_valid" else str(index * POWER_BITS + int(bit[11:-1]))
                names = {(field, position) for _, field, position in found}
                right_place = ("valid", None) in names if bit == "power_valid" else ("data", expected_index) in names
                if bit_depths != {POWER_STAGES} or not right_place:
                    failures.append(f"{instance}/{bit}: reaches the adder register at {sorted(found)}")
                else:
                    reached += 1
            stream_depths |= depths
            shown = ",".join(str(depth) for depth in sorted(depths)) or "none"
            lines.append(f"  {instance:<16}{len(bits):>6}{output_registers:>12}{shown:>8}{reached:>9}")
        if len(stream_depths) != 1:
            failures.append(f"streams reach the adder after {sorted(stream_depths)} flops")
    except CheckError as error:
        failures.append(str(error))

    Path(args.table).parent.mkdir(parents=True, exist_ok=True)
    lines.append("")
    lines.extend(f"FAIL {failure}" for failure in failures[:40])
    if len(failures) > 40:
        lines.append(f"FAIL ... {len(failures) - 40} more")
    Path(args.table).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    if failures:
        print(f"check-passthrough: FAIL ({len(failures)} faults, first: {failures[0]})")
        return 1
    print(f"check-passthrough: PASS ({PASS_BITS} bits through {PASS_STAGES} flops, "
          f"{PARTITIONS} power streams reach the adder after {POWER_STAGES} flops)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
