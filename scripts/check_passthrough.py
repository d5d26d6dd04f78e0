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
ROWS = 4
POWER_BITS = 35
BEAT_BITS = 36
ADDER_LIMIT = 4
ROW_REGISTER = re.compile(r"^g_row\[(\d+)\][./]u_return[./](data|control)_out\[(\d+)\]")
SUM_REGISTER = re.compile(r"^u_eigen_combiner[./](?:total_data\[(\d+)\]|(power_total))")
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
# Forward search for the row and sum registers
# ----------------------------------------------------------------------------
def register_depths(graph, net):
    rows = set()
    sums = set()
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
                match = SUM_REGISTER.match(load)
                if match:
                    field, position = ("valid", None) if match.group(2) else ("data", int(match.group(1)))
                    sums.add((depth + 1, field, position))
                    continue
                match = ROW_REGISTER.match(load)
                if match:
                    rows.add((depth + 1, int(match.group(1)), match.group(2), int(match.group(3))))
                if depth + 1 < SEARCH_DEPTH:
                    output, _ = flop_output(graph, load)
                    frontier.append((graph.net_of(load, output), depth + 1))
            elif kind in ("logic", "buffer", "inverter"):
                master, connections = graph.instances[load]
                pins = graph.library[master]["pins"]
                for out_pin in connections:
                    if pins[out_pin]["direction"] == "output":
                        frontier.append((graph.net_of(load, out_pin), depth))
    return rows, sums


def sum_order(item):
    depth, field, position = item
    return depth, field, -1 if position is None else position


# Each row register holds the west partition's beat in its low half and the
# east partition's in its high half, and the valid bits in that order at 2
# and 3 of its control field.
def expected_row(index, bit):
    side = index // ROWS
    if bit == "power_valid":
        return index % ROWS, "control", 2 + side
    return index % ROWS, "data", side * BEAT_BITS + int(bit[11:-1])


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
    row_depths = set()
    sum_depths = set()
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
        # Bit 35 of power_data is not carried by the top, because P[n] fits
        # in 35 bits.
        stream_bits = ["power_valid"] + [f"power_data[{index}]" for index in range(POWER_BITS)]
        partition = Graph(read_verilog([args.partition_netlist]), "prach_partition", library)
        output_registers = 0
        for bit in stream_bits:
            if bit not in partition.ports:
                raise CheckError(f"partition has no port {bit}")
            source, flops, _, _ = trace_back(partition, partition.find(bit), stop_at_flop=True)
            if flops == 1:
                output_registers += 1
            else:
                failures.append(f"partition {bit}: driven by {source}, not a register")

        # ------------------------------------------------------------------
        # Power streams into the row registers and the full sum
        # ------------------------------------------------------------------
        results = {}
        for index in range(PARTITIONS):
            instance = f"u_partition_{index}"
            if instance not in top.instances:
                raise CheckError(f"top has no instance {instance}")
            for bit in stream_bits:
                net = top.net_of(instance, bit)
                results[index, bit] = register_depths(top, net) if net else (set(), set())

        # Depths shared by most bits, against which each bit is judged
        row_counts = Counter(depth for rows, _ in results.values() for depth in {depth for depth, *_ in rows})
        sum_counts = Counter(depth for _, sums in results.values() for depth in {depth for depth, *_ in sums})
        row_depth = row_counts.most_common(1)[0][0] if row_counts else None
        sum_depth = sum_counts.most_common(1)[0][0] if sum_counts else None

        lines.append("Power streams, flops from each partition's output register")
        lines.append(f"  {'instance':<16}{'bits':>6}{'registered':>12}{'row':>6}{'sum':>6}{'reached':>9}")
        for index in range(PARTITIONS):
            instance = f"u_partition_{index}"
            instance_rows = set()
            instance_sums = set()
            reached = 0
            for bit in stream_bits:
                rows, sums = results[index, bit]
                bit_rows = {depth for depth, *_ in rows}
                bit_sums = {depth for depth, *_ in sums}
                instance_rows |= bit_rows
                instance_sums |= bit_sums
                places = {(row, field, position) for _, row, field, position in rows}
                totals = {(field, position) for _, field, position in sums}
                if bit == "power_valid":
                    right_sum = totals == {("valid", None)}
                else:
                    weights = [position for field, position in totals if field == "data"]
                    right_sum = len(weights) == len(totals) > 0 and min(weights) == int(bit[11:-1])
                shown_rows = ", ".join(f"g_row[{row}].u_return.{field}_out[{position}] after {depth}"
                                       for depth, row, field, position in sorted(rows)) or "none"
                shown_sums = ", ".join(f"total_data[{position}] after {depth}" if field == "data"
                                       else f"power_total after {depth}"
                                       for depth, field, position in sorted(sums, key=sum_order)[:3]) or "none"
                if places != {expected_row(index, bit)} or bit_rows != {row_depth}:
                    failures.append(f"{instance}/{bit}: row registers reached {shown_rows}")
                elif not right_sum or bit_sums != {sum_depth}:
                    failures.append(f"{instance}/{bit}: sum register reached {shown_sums}")
                else:
                    reached += 1
            row_depths |= instance_rows
            sum_depths |= instance_sums
            row_shown = ",".join(str(depth) for depth in sorted(instance_rows)) or "none"
            sum_shown = ",".join(str(depth) for depth in sorted(instance_sums)) or "none"
            lines.append(f"  {instance:<16}{len(stream_bits):>6}{output_registers:>12}"
                         f"{row_shown:>6}{sum_shown:>6}{reached:>9}")

        # The limit counts flops up to the inputs of the adder that forms
        # the full sum, so the sum's own register may lie one deeper.
        if len(row_depths) != 1:
            failures.append(f"streams reach the row registers after {sorted(row_depths)} flops")
        if len(sum_depths) != 1:
            failures.append(f"streams reach the full sum after {sorted(sum_depths)} flops")
        elif max(sum_depths) - 1 > ADDER_LIMIT:
            failures.append(f"streams reach the last adder after {max(sum_depths) - 1} flops, "
                            f"limit {ADDER_LIMIT}")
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
          f"{PARTITIONS} power streams reach the row registers after {min(row_depths)} flops "
          f"and the full sum after {min(sum_depths)}, the last adder after {min(sum_depths) - 1}, "
          f"limit {ADDER_LIMIT})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
