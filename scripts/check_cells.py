#!/usr/bin/env python3
# ============================================================================
# check_cells.py: hold-buffer area, SLVT share and utilization
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

from check_netlist import CheckError, cell_class, flavor, lef_files, read_lef

HOLD_LIMIT = 10.0
SLVT_LIMIT = 32.0

# The repair names every buffer it adds for hold holdN, and the clock tree,
# port and setup repairs use other names, so the prefix tells them apart.
HOLD_NAME = re.compile(r"^hold\d+$")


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


def measure(design, library):
    cells = slvt = 0
    cell_area = slvt_area = hold_area = tap_area = macro_area = 0.0
    hold_count = 0
    macro_boxes = []
    for name, master, location in design["components"]:
        if master not in library or library[master]["size"] is None:
            raise CheckError(f"no LEF size for {master}")
        width, height = library[master]["size"]
        area = width * height
        kind = cell_class(master, library)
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
        "row_area": row_area, "core_area": core_area,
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
