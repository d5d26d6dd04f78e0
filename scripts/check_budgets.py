#!/usr/bin/env python3
# ============================================================================
# check_budgets.py: partition port budgets in every placed context
# ============================================================================

import argparse
import fnmatch
import math
import re
import sys
import tomllib
from pathlib import Path

from check_netlist import CheckError

# Functional ports are judged in func and scan ports in shift
GROUPS = [
    ("spine inputs", "func", "input", False),
    ("returning streams", "func", "output", False),
    ("scan inputs", "shift", "input", True),
    ("scan outputs", "shift", "output", True),
]
SCAN_PORT = re.compile(r"^scan_")
UNCERTAINTY = re.compile(r"^set_clock_uncertainty\s+-(setup|hold)\s+(\d+(?:\.\d+)?)\s")
DRIVING_CELL = re.compile(r"^set_driving_cell\s.*-lib_cell\s+(\S+)")
LOAD = re.compile(r"^set_load\s+(\d+(?:\.\d+)?)\s")
CHECKS = [("setup", "max"), ("hold", "min")]


# ----------------------------------------------------------------------------
# Budgets and uncertainty
# ----------------------------------------------------------------------------
def read_budgets(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"sign-off configuration {path} is missing")
    entries = tomllib.loads(path.read_text()).get("timing", {}).get("port", [])
    if not entries:
        raise CheckError(f"{path} holds no port budgets")
    return entries


def budget_entry(entries, port, mode):
    base = port.split("[")[0]
    for entry in entries:
        if mode in entry["modes"] and fnmatch.fnmatchcase(base, entry["name"]):
            return entry
    raise CheckError(f"no budget for {port} in {mode}")


def budget(entries, port, mode, direction):
    low, high = budget_entry(entries, port, mode)[f"{direction}_ns"]
    return (round(low * 1000.0, 1), round(high * 1000.0, 1))


def port_load(entries, port, mode):
    entry = budget_entry(entries, port, mode)
    if "load_ff" not in entry or "driver" not in entry:
        raise CheckError(f"the budget of {port} in {mode} gives no driver and load")
    return entry["driver"], float(entry["load_ff"])


# The assumed transitions come from the partition's own timing, so its
# constraints must drive and load the ports as the budgets say.
def read_constraints(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"constraints {path} are missing")
    found = {}
    drivers = set()
    loads = set()
    for line in path.read_text().splitlines():
        line = line.strip() + " "
        if match := UNCERTAINTY.match(line):
            found[match.group(1)] = float(match.group(2))
        elif match := DRIVING_CELL.match(line):
            drivers.add(match.group(1))
        elif match := LOAD.match(line):
            loads.add(float(match.group(1)))
    if set(found) != {"setup", "hold"}:
        raise CheckError(f"{path}: no setup and hold uncertainty")
    if len(drivers) != 1 or len(loads) != 1:
        raise CheckError(f"{path}: no single driving cell and port load")
    return found, drivers.pop(), loads.pop()


# ----------------------------------------------------------------------------
# Pin figures from the flat runs
# ----------------------------------------------------------------------------
def read_ports(path, mode, corner):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"port file {path} is missing")
    header = None
    end = None
    means = {}
    pins = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        try:
            if end is not None:
                raise CheckError(f"{path}:{number}: line after the end")
            if words[:1] == ["end"] and len(words) == 2:
                end = int(words[1])
            elif words[:1] == ["mode"] and len(words) == 6:
                header = (words[1], words[3], float(words[5]))
            elif words[:1] == ["mean"] and len(words) == 4:
                if words[2] == "none" or int(words[3]) == 0:
                    raise CheckError(f"{path}:{number}: {words[1]} has no register arrivals")
                means[words[1]] = float(words[2])
            elif words[:1] == ["pin"] and len(words) == 13 and words[3] in ("input", "output"):
                values = [math.nan if word == "none" else float(word) for word in words[5:]]
                pins.append((words[1], words[2], words[3], int(words[4]), values))
            else:
                raise CheckError(f"{path}:{number}: line not understood")
        except ValueError:
            raise CheckError(f"{path}:{number}: figure not understood")
    if header is None or header[:2] != (mode, corner):
        raise CheckError(f"{path} does not hold mode {mode} corner {corner}")
    if end is None or end != len(means):
        raise CheckError(f"{path} ends early")
    if not means or not pins:
        raise CheckError(f"{path} holds no partition instances")
    counts = {instance: sum(1 for pin in pins if pin[0] == instance) for instance in means}
    if len(set(counts.values())) != 1:
        raise CheckError(f"{path}: the instances list different numbers of pins")
    return header[2], means, pins


# Transitions in ps and net capacitance in fF, per instance, or at the
# partition's own ports (instance "-") when it was timed alone
def read_environment(path, mode, corner, alone):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"environment file {path} is missing")
    header = None
    end = None
    pins = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        try:
            if end is not None:
                raise CheckError(f"{path}:{number}: line after the end")
            if words[:1] == ["end"] and len(words) == 2:
                end = int(words[1])
            elif words[:1] == ["mode"] and len(words) == 6 and words[4:] == ["capacitance", "fF"]:
                header = (words[1], words[3])
            elif words[:1] == ["pin"] and len(words) == 6 and words[3] in ("input", "output"):
                transition, capacitance = (math.nan if word == "none" else float(word) for word in words[4:])
                pins[(words[1], words[2])] = (words[3], transition, capacitance)
            else:
                raise CheckError(f"{path}:{number}: line not understood")
        except ValueError:
            raise CheckError(f"{path}:{number}: figure not understood")
    if header != (mode, corner):
        raise CheckError(f"{path} does not hold mode {mode} corner {corner}")
    instances = {instance for instance, _ in pins}
    if end is None or end != len(instances) or not pins:
        raise CheckError(f"{path} ends early")
    if alone and instances != {"-"}:
        raise CheckError(f"{path} is not the partition timed alone")
    if not alone and "-" in instances:
        raise CheckError(f"{path} holds no partition instances")
    return pins


# An output's load beyond the partition is the joined net's capacitance less
# that of the same net timed alone, which carried the budget's load.
def environment_figures(direction, context, assumed, load):
    _, transition, capacitance = context
    _, own_transition, own_capacitance = assumed
    if direction == "input":
        return transition, own_transition
    return capacitance - own_capacitance + load, load


# The delay is the one that would give the same arrival or required time in
# the partition's own timing, so an output takes back the uncertainty that its
# required time already carries.
def seen_delays(direction, values, mean, period, uncertainty):
    late_rise, late_fall, early_rise, early_fall, slack_late_rise, slack_late_fall, \
        slack_early_rise, slack_early_fall = values
    finite = math.isfinite
    if direction == "input":
        late = [value for value in (late_rise, late_fall) if finite(value)]
        early = [value for value in (early_rise, early_fall) if finite(value)]
        setup = max(late) - mean if late else None
        hold = min(early) - mean if early else None
        return setup, hold
    late = [arrival + slack for arrival, slack in ((late_rise, slack_late_rise), (late_fall, slack_late_fall))
            if finite(arrival) and finite(slack)]
    early = [arrival - slack for arrival, slack in ((early_rise, slack_early_rise), (early_fall, slack_early_fall))
             if finite(arrival) and finite(slack)]
    setup = period + mean - uncertainty["setup"] - min(late) if late else None
    hold = mean + uncertainty["hold"] - max(early) if early else None
    return setup, hold


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def text_table(rows, instances, source):
    lines = [f"Partition port budgets in the placed contexts, ps (load in fF){', ' + source if source else ''}"]
    header = f"  {'ports':<19}{'corner':<8}{'check':<7}{'budget':>10}"
    header += "".join(f"{instance.rsplit('_', 1)[-1]:>8}" for instance in instances)
    lines.append(header + "  worst port")
    for row in rows:
        line = f"  {row['group']:<19}{row['corner']:<8}{row['check']:<7}{row['budget']:>10}"
        line += "".join(f"{row['values'][instance]:>8.1f}" for instance in instances)
        lines.append(line + f"  {row['worst']}")
    lines.append("")
    lines.append("  columns 0 to 7: u_partition_0 to u_partition_7")
    return lines


def rst_table(rows, instances, run, source, open_pins):
    def figure(row, instance):
        value = f"{row['values'][instance]:.1f}"
        return f"**{value}**" if instance in row["broken"] else value

    body = [[row["group"], row["corner"], row["check"], row["budget"]]
            + [figure(row, instance) for instance in instances] + [row["worst"]] for row in rows]
    columns = ["Ports", "Corner", "Check", "Budget"] + [instance.rsplit("_", 1)[-1] for instance in instances]
    columns.append("Worst port")
    widths = [max(len(value) for value in [name] + [line[index] for line in body]) for index, name in enumerate(columns)]
    rule = "  ".join("=" * width for width in widths)

    def cells(values):
        return "  ".join(f"{value:<{width}}" for value, width in zip(values, widths)).rstrip()

    lines = [
        f".. Generated by scripts/check_budgets.py from run {run} (layouts: {source}); make checks rewrites it.",
        ".. ===========================================================================",
        ".. partition_budgets.rst: port budgets seen by the eight partitions",
        ".. ===========================================================================",
        "",
        "The budgets were checked in the flat timing of the top with extracted",
        f"parasitics of run {run}. The following table gives the worst figure that",
        "each placed partition sees at its pins, in ps, where a figure is the data",
        "arrival at an input pin, or for an output pin the output delay that gives",
        "the pin's required time, counted from the mean clock arrival at the",
        "instance's registers (midway between early and late, memories and clock",
        "gates left out). Columns 0 to 7 are u_partition_0 to u_partition_7. A",
        "setup figure must not exceed the budget's maximum, and a hold figure must",
        "not fall below its minimum.",
        "",
        "The slew rows give the worst transition, in ps, at the cells that an input",
        "pin drives inside the partition, and the load rows the capacitance, in fF,",
        "that the top adds to an output pin. The partition's own timing drives every",
        "input with BUFx4_ASAP7_75t_R and loads every output with 5 fF. Each input",
        "pin is therefore held to the transition that the same cells see in the",
        "partition timed alone at the same corner and mode, and the budget of a",
        "slew row is the largest of these in its group. An output's load is the",
        "capacitance of its net in the flat timing less that of the same net in the",
        "partition alone, plus the 5 fF, and must not exceed 5 fF.",
        "",
        rule,
        cells(columns),
        rule,
    ]
    lines += [cells(line) for line in body]
    lines.append(rule)

    broken = sum(len(row["broken"]) for row in rows)
    if broken or open_pins:
        lines.append("")
    if broken:
        subject = "The figure in bold breaks its" if broken == 1 else f"The {broken} figures in bold break their"
        lines.append(f"{subject} budget, so the check fails on run {run}.")
    for port, members in sorted(open_pins.items()):
        where = "any instance" if len(members) == len(instances) else ", ".join(sorted(members))
        lines.append(f"The output {port} drives no load in the top on {where}, so it has no figure.")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", nargs="+", required=True, help="MODE:CORNER=FILE")
    parser.add_argument("--config", required=True)
    parser.add_argument("--sdc", nargs="+", required=True, help="MODE=FILE")
    parser.add_argument("--environment", nargs="+", required=True, help="MODE:CORNER=FILE")
    parser.add_argument("--assumed", nargs="+", required=True, help="MODE:CORNER=FILE")
    parser.add_argument("--table", required=True)
    parser.add_argument("--rst")
    parser.add_argument("--run", default="")
    parser.add_argument("--source", default="")
    args = parser.parse_args()

    errors = []
    failures = []
    rows = []
    instances = []
    open_pins = {}
    worst_margin = None
    try:
        entries = read_budgets(args.config)
        uncertainty = {}
        environment = {}
        for entry in args.sdc:
            mode, _, path = entry.partition("=")
            uncertainty[mode], *environment[mode] = read_constraints(path)

        runs = {}
        for entry in args.ports:
            name, _, path = entry.partition("=")
            mode, _, corner = name.partition(":")
            if mode not in uncertainty:
                raise CheckError(f"no constraints given for mode {mode}")
            runs[(mode, corner)] = read_ports(path, mode, corner)
        contexts = {}
        for option, alone in ((args.environment, False), (args.assumed, True)):
            for entry in option:
                name, _, path = entry.partition("=")
                mode, _, corner = name.partition(":")
                contexts[(mode, corner, alone)] = read_environment(path, mode, corner, alone)
        for (mode, corner, alone), pins in contexts.items():
            if (mode, corner) not in runs:
                raise CheckError(f"no flat run in {mode} at {corner} beside its environment")
            listed = {(instance, port) for instance, port, *_ in runs[(mode, corner)][2]}
            if alone:
                listed = {("-", port) for _, port in listed}
            if set(pins) != listed:
                raise CheckError(f"{mode} {corner}: the {'partition' if alone else 'flat'} environment "
                                 f"and the ports file list different pins")
        if args.rst and not args.run:
            raise CheckError("no run named for the document")
        corners = list(dict.fromkeys(corner for _, corner in runs))
        instances = sorted({instance for _, means, _ in runs.values() for instance in means},
                           key=lambda name: int(name.rsplit("_", 1)[-1]))

        for group, mode, direction, scan in GROUPS:
            for corner in corners:
                if (mode, corner) not in runs:
                    raise CheckError(f"no flat run in {mode} at {corner}")
                period, means, pins = runs[(mode, corner)]
                if sorted(means) != sorted(instances):
                    raise CheckError(f"{mode} {corner}: instances differ from the other runs")
                members = [pin for pin in pins if pin[2] == direction and bool(SCAN_PORT.match(pin[1])) == scan
                           and not (mode == "func" and pin[1] == "scan_en")]
                if not members:
                    raise CheckError(f"{mode} {corner}: no {group}")
                limits = {budget(entries, pin[1], mode, direction) for pin in members}
                if len(limits) != 1:
                    raise CheckError(f"{group} in {mode} carry {len(limits)} budgets")
                low, high = limits.pop()

                # An output that drives nothing in the top has no figure to judge
                worst = {check: {} for check, _ in CHECKS}
                for instance, port, _, others, values in members:
                    setup, hold = seen_delays(direction, values, means[instance], period, uncertainty[mode])
                    if others == 0 and direction == "output":
                        open_pins.setdefault(port, set()).add(instance)
                        continue
                    if setup is None or hold is None:
                        failures.append(f"{instance}/{port}: not timed in {mode} at {corner}")
                        continue
                    for check, figure, margin in (("setup", setup, high - setup), ("hold", hold, hold - low)):
                        if instance not in worst[check] or margin < worst[check][instance][0]:
                            worst[check][instance] = (margin, figure, port)
                        if worst_margin is None or margin < worst_margin[0]:
                            worst_margin = (margin, f"{instance}/{port} {check} {mode} {corner}")
                        if margin < 0:
                            failures.append(f"{instance}/{port}: {check} {figure:.1f} ps in {mode} at {corner}, "
                                            f"budget {low:.0f} to {high:.0f} ps")

                for check, side in CHECKS:
                    if sorted(worst[check]) != instances:
                        raise CheckError(f"{group} in {mode} at {corner}: no timed pin on some instances")
                    values = {instance: worst[check][instance][1] for instance in instances}
                    broken = {instance for instance in instances if worst[check][instance][0] < 0}
                    margin, _, port = min(worst[check].values())
                    rows.append({
                        "group": group, "corner": corner, "check": check,
                        "budget": f"{side} {high if side == 'max' else low:.0f}",
                        "values": values, "broken": broken, "worst": port,
                    })

                # Transition at the input loads and load beyond the outputs.
                # Each pin is held to its own figure in the partition's timing.
                for key in ((mode, corner, False), (mode, corner, True)):
                    if key not in contexts:
                        raise CheckError(f"no {'partition' if key[2] else 'flat'} environment in {mode} at {corner}")
                flat = contexts[(mode, corner, False)]
                own = contexts[(mode, corner, True)]
                driver, load = port_load(entries, members[0][1], mode)
                if (driver, load) != tuple(environment[mode]):
                    raise CheckError(f"the {mode} constraints do not drive and load the ports as the budgets say")
                check = "slew" if direction == "input" else "load"
                unit = "ps" if direction == "input" else "fF"
                worst = {}
                limits = []
                for instance, port, _, _, _ in members:
                    if (instance, port) not in flat or ("-", port) not in own:
                        raise CheckError(f"{mode} {corner}: no environment for {instance}/{port}")
                    if flat[(instance, port)][0] != direction or own[("-", port)][0] != direction:
                        raise CheckError(f"{mode} {corner}: {port} changes direction")
                    figure, limit = environment_figures(direction, flat[(instance, port)], own[("-", port)], load)
                    if not (math.isfinite(figure) and math.isfinite(limit)):
                        failures.append(f"{instance}/{port}: no {check} in {mode} at {corner}")
                        continue
                    limits.append(limit)
                    margin = limit - figure
                    if instance not in worst or margin < worst[instance][0]:
                        worst[instance] = (margin, figure, port)
                    if margin < 0:
                        failures.append(f"{instance}/{port}: {check} {figure:.1f} {unit} in {mode} at {corner}, "
                                        f"limit {limit:.1f} {unit}")
                if sorted(worst) != instances:
                    raise CheckError(f"{group} in {mode} at {corner}: no {check} on some instances")
                margin, _, port = min(worst.values())
                rows.append({
                    "group": group, "corner": corner, "check": check,
                    "budget": f"max {max(limits):.1f}",
                    "values": {instance: worst[instance][1] for instance in instances},
                    "broken": {instance for instance in instances if worst[instance][0] < 0},
                    "worst": port,
                })
    except CheckError as error:
        errors.append(str(error))
    failures = errors + failures

    notes = [f"{port} drives nothing in the top on {len(members)} instances" for port, members in sorted(open_pins.items())]
    lines = text_table(rows, instances, args.source) if rows else ["No budget figures"]
    lines.extend(f"  {note}" for note in notes)
    lines.extend(f"FAIL {failure}" for failure in failures)
    Path(args.table).parent.mkdir(parents=True, exist_ok=True)
    Path(args.table).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    # The document shows a broken budget, but a check that could not run
    # leaves it as it was
    if args.rst and rows and not errors:
        document = rst_table(rows, instances, args.run, args.source, open_pins)
        Path(args.rst).write_text("\n".join(document) + "\n")

    summary = f"worst arrival margin {worst_margin[0]:.1f} ps at {worst_margin[1]}" if worst_margin else "no figures"
    if failures:
        print(f"check-budgets: FAIL ({summary}; {failures[0]})")
        return 1
    print(f"check-budgets: PASS ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
