#!/usr/bin/env python3
# ============================================================================
# check_cells.py: cell classes, hold-buffer area, SLVT share, utilization
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

from check_netlist import CheckError, cell_class, flavor, lef_files, read_lef

HOLD_LIMIT = 10.0
SLVT_LIMIT = 32.0

# The repair names every buffer it adds for hold holdN, and the top's final
# stage names the hold cell that it puts at the end of a held hop
# hold_endN; the clock tree, port and setup repairs use other names, so the
# prefix tells them apart.
HOLD_NAME = re.compile(r"^hold(_end)?\d+$")

# Cell classes go by name where a step names its cells: clock_* is the
# hand-placed trunk, clkbuf_* the tree builder's, REPEATER_NAME the repair's
# buffers and inverters (input and output at the ports, hop_repeater_N on
# the pass-through's hops, partition_input_*, partition_driver_* and
# partition_output_* at the partition pins) and _N_ synthesis.
# Masters give the rest: SDF scan flops, ICG clock gates in the clock tree,
# and fill, decap and tap cells. The noise-floor ECO names the added logic's
# cells eco_N after synthesis's _N_, and the inverters that give a leaf its
# operand's polarity eco_operand_inverter_BIT; both are logic (ECO_NAME). A
# buffer or inverter under any other name fails the check, so that a new
# step's cells are not counted as logic.
CLOCK_NAME = re.compile(r"^(clock_|clkbuf_)")
ECO_NAME = re.compile(r"^eco_(\d+|operand_inverter_\d+)$")
REPEATER_NAME = re.compile(r"^((load_slew|rebuffer|input|output|fanout|max_length)\d+|hop_repeater_\d+|partition_(input|driver|output)_\w+)$")
SYNTHESIS_NAME = re.compile(r"^([\w.\[\]]+\.)?_\d+_$")
PHYSICAL_CLASSES = {"FILLER": "fill", "DECAP": "decap", "TAPCELL": "tap"}
CLASS_ORDER = ["functional", "scan flops", "clock tree", "repeaters", "hold buffers",
               "fill", "decap", "tap", "memories"]
PARTITION_MASTER = "prach_partition"


def read_def(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"DEF {path} is missing")
    design = {"components": [], "rows": [], "units": None}
    section = None
    statement = ""
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["units"] = float(words[3])
        elif words[0] == "ROW":
            site_count = int(words[7]) * int(words[9])
            design["rows"].append((int(words[3]), int(words[4]), site_count, words[2]))
        elif words[0] == "COMPONENTS":
            section = "COMPONENTS"
            expected = int(words[1])
        elif words[:2] == ["END", "COMPONENTS"]:
            section = None
        elif section:
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                parts = statement.split()
                if parts[0] != "-":
                    raise CheckError(f"{path}:{number}: component not understood")
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                location = (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None
                design["components"].append((parts[1].replace("\\", ""), parts[2], location))
                statement = ""
    if design["units"] is None or not design["components"] or not design["rows"]:
        raise CheckError(f"{path}: no units, components or rows")
    if len(design["components"]) != expected:
        raise CheckError(f"{path}: {len(design['components'])} components read of {expected}")
    return design


def placement_class(name, master, kind):
    if kind == "macro":
        return None if master == PARTITION_MASTER else "memories"
    if kind == "physical":
        for prefix, label in PHYSICAL_CLASSES.items():
            if master.startswith(prefix):
                return label
        raise CheckError(f"{name} ({master}): physical cell of no known class")
    if HOLD_NAME.match(name):
        return "hold buffers"
    if CLOCK_NAME.match(name) or kind == "clock_gate":
        return "clock tree"
    if kind == "flop" and master.startswith("SDF"):
        return "scan flops"
    if kind in ("buffer", "inverter"):
        if REPEATER_NAME.match(name):
            return "repeaters"
        if not SYNTHESIS_NAME.match(name) and not ECO_NAME.match(name):
            raise CheckError(f"{name} ({master}): buffer or inverter of no known step")
    return "functional"


def measure(design, library):
    cells = slvt = 0
    cell_area = slvt_area = hold_area = tap_area = macro_area = 0.0
    hold_count = 0
    macro_boxes = []
    classes = {label: [0, 0.0] for label in CLASS_ORDER}
    for name, master, location in design["components"]:
        if master not in library or library[master]["size"] is None:
            raise CheckError(f"no LEF size for {master}")
        width, height = library[master]["size"]
        area = width * height
        kind = cell_class(master, library)
        label = placement_class(name, master, kind)
        if label:
            classes[label][0] += 1
            classes[label][1] += area
        if kind == "macro":
            macro_area += area
            if location is None:
                raise CheckError(f"{name} is not placed")
            x, y, orientation = location
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            x /= design["units"]
            y /= design["units"]
            macro_boxes.append((x, y, x + width, y + height))
            continue
        if kind == "physical":
            if master.startswith("TAPCELL"):
                tap_area += area
            continue
        cells += 1
        cell_area += area
        if flavor(master) == "SLVT":
            slvt += 1
            slvt_area += area
        if HOLD_NAME.match(name):
            if kind != "buffer":
                raise CheckError(f"{name} is a {master}, not a buffer or delay cell")
            hold_count += 1
            hold_area += area

    # Rows, and the core that they and the macros span
    row_area = 0.0
    boxes = []
    units = design["units"]
    for x, y, count, site in design["rows"]:
        if site not in library.get("__sites__", {}):
            raise CheckError(f"no LEF size for site {site}")
        width, height = library["__sites__"][site]
        row_area += count * width * height
        boxes.append((x / units, y / units, x / units + count * width, y / units + height))
    boxes.extend(macro_boxes)
    core_area = (max(box[2] for box in boxes) - min(box[0] for box in boxes)) * \
        (max(box[3] for box in boxes) - min(box[1] for box in boxes))
    return {
        "cells": cells, "cell_area": cell_area, "slvt": slvt, "slvt_area": slvt_area,
        "hold": hold_count, "hold_area": hold_area, "tap_area": tap_area, "macro_area": macro_area,
        "row_area": row_area, "core_area": core_area, "classes": classes,
    }


def read_sites(paths):
    sites = {}
    for path in paths:
        site = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["SITE"] and len(words) == 2:
                site = words[1]
            elif site and words[:1] == ["SIZE"]:
                sites[site] = (float(words[1]), float(words[3]))
                site = None
    return sites


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs="+", required=True, help="NAME=DEF[:COPIES]")
    parser.add_argument("--lefs", nargs="*", default=[])
    parser.add_argument("--platform", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    failures = []
    results = []
    try:
        paths = lef_files(args.platform, args.lefs)
        library = read_lef(paths)
        library["__sites__"] = read_sites([Path(args.platform) / "lef" / "asap7_tech_1x_201209.lef"] + paths)
        for entry in args.level:
            name, _, rest = entry.partition("=")
            path, _, copies = rest.partition(":")
            figures = measure(read_def(path), library)
            figures["copies"] = int(copies or 1)
            results.append((name, path, figures))
    except (CheckError, ValueError, IndexError) as error:
        failures.append(f"{type(error).__name__}: {error}" if not isinstance(error, CheckError) else str(error))

    lines = ["Cells by level; areas in um2, hold and SLVT shares of the standard cells"]
    lines.append(f"  {'level':<18}{'copies':>7}{'cells':>9}{'cell area':>11}{'hold cells':>12}{'hold area':>11}"
                 f"{'hold %':>8}{'SLVT':>8}{'SLVT %':>8}{'rows %':>8}{'core %':>8}")
    total_cells = total_slvt = 0
    total_area = total_hold_area = 0.0
    for name, path, figures in results:
        hold_share = 100.0 * figures["hold_area"] / figures["cell_area"]
        slvt_share = 100.0 * figures["slvt"] / figures["cells"]
        row_use = 100.0 * (figures["cell_area"] + figures["tap_area"]) / figures["row_area"]
        core_use = 100.0 * (figures["cell_area"] + figures["tap_area"] + figures["macro_area"]) / figures["core_area"]
        lines.append(f"  {name:<18}{figures['copies']:>7}{figures['cells']:>9}{figures['cell_area']:>11.1f}"
                     f"{figures['hold']:>12}{figures['hold_area']:>11.1f}{hold_share:>8.1f}{figures['slvt']:>8}"
                     f"{slvt_share:>8.1f}{row_use:>8.1f}{core_use:>8.1f}")
        total_cells += figures["cells"] * figures["copies"]
        total_slvt += figures["slvt"] * figures["copies"]
        total_area += figures["cell_area"] * figures["copies"]
        total_hold_area += figures["hold_area"] * figures["copies"]
        if hold_share >= HOLD_LIMIT:
            failures.append(f"{name}: hold buffers {hold_share:.1f} % of cell area")
        if slvt_share > SLVT_LIMIT:
            failures.append(f"{name}: SLVT {slvt_share:.1f} % of cells")

    summary = "no levels read"
    if total_cells:
        hold_share = 100.0 * total_hold_area / total_area
        slvt_share = 100.0 * total_slvt / total_cells
        lines.append(f"  {'whole design':<18}{'':>7}{total_cells:>9}{total_area:>11.1f}{'':>12}{total_hold_area:>11.1f}"
                     f"{hold_share:>8.1f}{total_slvt:>8}{slvt_share:>8.1f}")
        summary = f"hold buffers {hold_share:.1f} % of cell area, SLVT {slvt_share:.1f} % of cells"
        if hold_share >= HOLD_LIMIT:
            failures.append(f"whole design: hold buffers {hold_share:.1f} % of cell area")
        if slvt_share > SLVT_LIMIT:
            failures.append(f"whole design: SLVT {slvt_share:.1f} % of cells")
    lines.append("")
    lines.append("  rows %: cells and taps over the placement rows; core %: cells, taps and memories over the core")

    # Classes of each level's own cells
    if results:
        lines.append("")
        lines.append("Placed cells by class, each level's own, partitions excluded; areas in um2")
        header = f"  {'class':<16}"
        for name, _, _ in results:
            header += f"{name + ' cells':>24}{'area':>11}"
        lines.append(header)
        for label in CLASS_ORDER:
            row = f"  {label:<16}"
            for _, _, figures in results:
                count, area = figures["classes"][label]
                row += f"{count:>24}{area:>11.1f}"
            lines.append(row)

        # Hold buffers by level
        levels = [(name, figures["copies"], figures["classes"]["hold buffers"][0]) for name, _, figures in results]
        total = sum(copies * count for _, copies, count in levels)
        if total:
            lines.append("")
            parts = [f"{name} {copies * count}" + (f" ({copies} x {count})" if copies > 1 else "")
                     for name, copies, count in levels]
            lines.append(f"  hold buffers in the block: {total}, " + ", ".join(parts))
            for name, copies, count in levels:
                lines.append(f"  {name + ' share':<24}{100.0 * copies * count / total:>6.1f} %")
    lines.extend(f"FAIL {failure}" for failure in failures)
    Path(args.table).parent.mkdir(parents=True, exist_ok=True)
    Path(args.table).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures or len(results) != len(args.level):
        print(f"check-cells: FAIL ({summary}; {failures[0] if failures else ''})")
        return 1
    print(f"check-cells: PASS ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
