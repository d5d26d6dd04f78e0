#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py: hold a placed partition to its floorplan targets
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

PROFILE = "fakeram7_256x32"
COVARIANCE = "fakeregfile_128x64"
PIN_FACING_WEST = {"N", "FS"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
UTILIZATION_TOLERANCE = 0.02
EDGE_TOLERANCE = 0.5
CHAINS = 4


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+([^\s{]+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [], "special_layers": set()}
    section = None
    statement = ""
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            design["die"] = numbers[:4]
        elif words[0] == "ROW":
            design["rows"].append(words)
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
            section = words[0]
            statement = ""
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section:
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                parse_statement(design, section, statement.strip())
                statement = ""
    return design


def parse_statement(design, section, text):
    words = text.split()
    if words[0] != "-":
        return
    name = words[1]
    if section == "COMPONENTS":
        match = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", text)
        design["components"][name] = {
            "master": words[2],
            "placed": bool(match),
            "x": int(match.group(2)) if match else 0,
            "y": int(match.group(3)) if match else 0,
            "orient": match.group(4) if match else "",
        }
    elif section == "PINS":
        placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text)
        design["pins"][name] = {
            "net": re.search(r"\+ NET (\S+)", text).group(1),
            "use": (re.search(r"\+ USE (\w+)", text) or [None, "SIGNAL"])[1],
            "layers": set(re.findall(r"\+ LAYER (\w+)", text)),
            "x": int(placed.group(2)) if placed else None,
            "y": int(placed.group(3)) if placed else None,
        }
    elif section == "NETS":
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text)
    elif section == "BLOCKAGES" and words[1] == "PLACEMENT":
        numbers = [int(value) for value in re.findall(r"-?\d+", text)]
        design["blockages"].append(tuple(numbers[-4:]))
    elif section == "SPECIALNETS":
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW|SHIELD \S+) (\w+) \d+", text))


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def core_box(design):
    boxes = []
    for words in design["rows"]:
        x, y = int(words[3]), int(words[4])
        count, step = int(words[7]), int(words[11])
        boxes.append((x, y, x + count * step))
    heights = sorted({box[1] for box in boxes})
    height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    return (min(box[0] for box in boxes), heights[0], max(box[2] for box in boxes), heights[-1] + height)


def check_utilization(design, sizes, settings, failures):
    dbu = design["dbu"]
    lx, ly, ux, uy = core_box(design)
    core = (ux - lx) * (uy - ly) / dbu / dbu
    used = 0.0
    for component in design["components"].values():
        width, height = sizes.get(component["master"], (None, None))
        if width is None:
            failures.append(f"no LEF size for {component['master']}")
            return
        used += width * height
    target = float(settings["core_utilization"])
    utilization = used / core
    print(f"utilization {100 * utilization:.1f}% of a {(ux - lx) / dbu:.3f} x {(uy - ly) / dbu:.3f} um core "
          f"(target {100 * target:.0f}%)")
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        failures.append(f"utilization {100 * utilization:.1f}% is not within 2 points of {100 * target:.0f}%")
    ratio = (ux - lx) / (uy - ly)
    if not 0.95 <= ratio <= 1.05:
        failures.append(f"core aspect ratio {ratio:.3f} is not near square")


def macro_box(component, sizes, dbu):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width * dbu, component["y"] + height * dbu)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_macros(design, sizes, settings, failures):
    dbu = design["dbu"]
    die = design["die"]
    core = core_box(design)
    macros = {name: item for name, item in design["components"].items()
              if item["master"] in (PROFILE, COVARIANCE)}
    counts = [sum(item["master"] == master for item in macros.values()) for master in (PROFILE, COVARIANCE)]
    if counts != [8, 2]:
        failures.append(f"expected 8 profile and 2 covariance memories, found {counts[0]} and {counts[1]}")
        return
    boxes = {name: macro_box(item, sizes, dbu) for name, item in macros.items()}
    for name, item in macros.items():
        box = boxes[name]
        if not item["placed"]:
            failures.append(f"{name} is not placed")
        if item["orient"] not in PIN_FACING_WEST:
            failures.append(f"{name} is {item['orient']}; its pins must face west (N or FS)")
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            failures.append(f"{name} is not inside the die")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] + 1 or box[3] > core[3] + 1:
            failures.append(f"{name} is not inside the core")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlaps(boxes[first], boxes[second]):
                failures.append(f"{first} overlaps {second}")

    # Two rows of five along the south and north edges of the east part
    middle = (core[1] + core[3]) / 2
    channel = float(settings["macro_channel"]) * dbu
    for row, keep in (("south", lambda box: box[3] < middle), ("north", lambda box: box[1] > middle)):
        members = sorted((name for name in names if keep(boxes[name])), key=lambda name: boxes[name][0])
        masters = [macros[name]["master"] for name in members]
        if masters != [COVARIANCE] + [PROFILE] * 4:
            failures.append(f"{row} row holds {masters}, not one covariance memory west of four profile memories")
            continue
        edge = core[1] if row == "south" else core[3]
        for name in members:
            box = boxes[name]
            distance = box[1] - edge if row == "south" else edge - box[3]
            if distance > EDGE_TOLERANCE * dbu:
                failures.append(f"{name} stands {distance / dbu:.3f} um off the {row} edge")
            if macros[name]["orient"] != ("N" if row == "south" else "FS"):
                failures.append(f"{name} in the {row} row is {macros[name]['orient']}")
        if core[2] - boxes[members[-1]][2] > EDGE_TOLERANCE * dbu:
            failures.append(f"the {row} row does not reach the east edge")
        for west, east in zip(members, members[1:]):
            gap = boxes[east][0] - boxes[west][2]
            if abs(gap - channel) > 0.06 * dbu:
                failures.append(f"channel west of {east} is {gap / dbu:.3f} um, not {channel / dbu:.3f} um")

    # Keep-outs: each memory's pin channel is blocked and has no rows, and once
    # the cells are legalized none sits in a channel or on a memory
    row_boxes = []
    for words in design["rows"]:
        x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
        row_boxes.append((x, y, x + count * step, y + 1))
    row_heights = {box[1] for box in row_boxes}
    cells = {}
    for other, item in design["components"].items():
        if other in macros or not item["placed"] or item["master"] not in sizes:
            continue
        width, height = sizes[item["master"]]
        cells[other] = (item["x"], item["y"], item["x"] + width * dbu, item["y"] + height * dbu)
    legal = all(box[1] in row_heights for box in cells.values())
    for name in names:
        box = boxes[name]
        keepout = (box[0] - channel + 1, box[1] + 1, box[0] - 1, box[3] - 1)
        if not any(blockage[0] <= keepout[0] and blockage[2] >= keepout[2] and
                   blockage[1] <= keepout[1] and blockage[3] >= keepout[3] for blockage in design["blockages"]):
            failures.append(f"the channel west of {name} has no placement blockage")
        if any(overlaps(row, keepout) or overlaps(row, box) for row in row_boxes):
            failures.append(f"a row runs through the channel west of {name} or under it")
        if not legal:
            continue
        for other, cell in cells.items():
            if overlaps(cell, keepout) or overlaps(cell, box):
                failures.append(f"{other} sits in the keep-out of {name}")
                break
    state = "legalized cells clear of them" if legal else "cells not legalized yet"
    print(f"memories: 8 profile and 2 covariance in two rows, pins facing west, channels blocked, {state}")


def check_pins(design, settings, failures):
    dbu = design["dbu"]
    die = design["die"]
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supply = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    for name, pin in signal.items():
        if pin["x"] is None:
            failures.append(f"pin {name} is not placed")
        elif abs(pin["x"] - die[0]) > EDGE_TOLERANCE * dbu:
            failures.append(f"pin {name} is at x = {pin['x'] / dbu:.3f} um, not on the west edge")
    clock = signal.get("core_clk")
    if clock and clock["y"] is not None and abs(clock["y"] - (die[1] + die[3]) / 2) > 2 * dbu:
        failures.append("core_clk is not at the middle of the west edge")
    if sorted(pin["use"] for pin in supply.values()) != ["GROUND", "POWER"]:
        failures.append("the supply pins are not one power and one ground")
    for name, pin in supply.items():
        if pin["layers"] != {settings["supply_pin_layer"]}:
            failures.append(f"supply pin {name} is on {sorted(pin['layers'])}, not {settings['supply_pin_layer']}")
    print(f"pins: {len(signal)} signal pins on the west edge, supply pins on {settings['supply_pin_layer']}")


def check_layers(design, settings, failures):
    top = settings["max_routing_layer"]
    if settings.get("min_routing_layer") not in LAYERS or top != "M5":
        failures.append(f"routing layers {settings.get('min_routing_layer')}-{top} are not within M1-M5")
        return
    allowed = set(LAYERS[:LAYERS.index(top) + 1])
    for name, pin in design["pins"].items():
        if pin["layers"] - allowed:
            failures.append(f"pin {name} uses {sorted(pin['layers'] - allowed)}")
    if design["special_layers"] - allowed:
        failures.append(f"the grid uses {sorted(design['special_layers'] - allowed)}")
    print(f"layers: routing {settings['min_routing_layer']}-{top}, grid on {sorted(design['special_layers'])}")


def check_chains(design, settings, failures):
    flops = {name for name, item in design["components"].items() if item["master"].startswith("SDFH")}
    plain = [name for name, item in design["components"].items() if item["master"].startswith("DFF")]
    if plain:
        failures.append(f"{len(plain)} registers are not scan flops, such as {plain[0]}")

    # Repair may put buffers or inverter pairs on a chain, so the trace walks
    # through them.
    passing = {name for name, item in design["components"].items()
               if re.match(r"(BUF|INV|HB)", item["master"])}
    outputs = {}
    loads = {}
    port_nets = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                port_nets[pin.replace("\\", "")] = net
            elif pin in ("QN", "Y"):
                outputs[instance] = net
            else:
                loads.setdefault(net, []).append((instance, pin))
    ports = {net: name for name, net in port_nets.items()}

    def reach(net):
        found, ends, seen, todo = [], [], set(), [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in ports:
                ends.append(ports[current])
            for instance, pin in loads.get(current, []):
                if instance in flops and pin == "SI":
                    found.append(instance)
                elif instance in passing and pin == "A" and instance in outputs:
                    todo.append(outputs[instance])
        return found, ends

    chains = int(settings["scan_chains"])
    seen = set()
    lengths = []
    for chain in range(chains):
        net = port_nets.get(f"scan_in[{chain}]")
        length = 0
        ended = False
        while net is not None:
            found, ends = reach(net)
            if not found:
                ended = f"scan_out[{chain}]" in ends
                break
            if len(found) != 1:
                failures.append(f"chain {chain}: {len(found)} scan inputs follow one another")
                break
            flop = found[0]
            if flop in seen:
                failures.append(f"chain {chain}: {flop} is stitched twice")
                break
            seen.add(flop)
            length += 1
            net = outputs.get(flop)
        if not ended:
            failures.append(f"chain {chain} does not end at scan_out[{chain}]")
        lengths.append(length)
    if chains != CHAINS:
        failures.append(f"the flow stitches {chains} chains, not {CHAINS}")
    if len(seen) != len(flops):
        failures.append(f"{len(flops) - len(seen)} of {len(flops)} scan flops are in no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        failures.append(f"chain lengths {lengths} are not balanced")
    print(f"scan: {len(lengths)} chains of {lengths} flops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--platform", required=True)
    args = parser.parse_args()

    settings = read_config(args.config)
    lef_dir = Path(args.platform) / "lef"
    lefs = sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_*.lef")) + [lef_dir / f"{PROFILE}.lef", lef_dir / f"{COVARIANCE}.lef"]
    sizes = read_lef_sizes(lefs)
    design = read_def(args.def_file)

    failures = []
    check_utilization(design, sizes, settings, failures)
    check_macros(design, sizes, settings, failures)
    check_pins(design, settings, failures)
    check_layers(design, settings, failures)
    check_chains(design, settings, failures)

    for failure in failures:
        print(f"FAIL {failure}")
    print("FLOORPLAN FAIL" if failures else "FLOORPLAN PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
