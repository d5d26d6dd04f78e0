#!/usr/bin/env python3
# ============================================================================
# unit_cells.py: cells, registers and area of each unit
# ============================================================================

import argparse
import collections
import re
import sys
from pathlib import Path

SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"^(DFF|SDF)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return sizes


# Instance name and master of every placed component
def def_instances(path):
    text = Path(path).read_text()
    start = text.index("\nCOMPONENTS")
    section = text[start:text.index("END COMPONENTS", start)]
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section, re.M):
        yield match.group(1), match.group(2)


def netlist_instances(path):
    text = Path(path).read_text()
    for match in re.finditer(r"^\s*(\w+)\s+(\\?\S+)\s*\(", text, re.M):
        if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            yield match.group(2).lstrip("\\"), match.group(1)


# The unit is the first level of the name; cells added by layout steps
# carry no unit and are counted by the step's prefix.
def unit_of(name, macros):
    first = re.split(r"[./]", name)[0]
    if first.startswith("u_") and first not in macros:
        return first
    step = re.match(r"^([a-z_]+?)_?\d+$", name)
    if step:
        return f"({step.group(1)})"
    return "(clock tree and other)"


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", help="placed DEF")
    source.add_argument("--netlist", help="flat synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for areas")
    parser.add_argument("--table", help="file to write the table to")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    instances = list(def_instances(args.def_file) if args.def_file else netlist_instances(args.netlist))
    if not instances:
        sys.exit("unit_cells: no instances read")

    cells = collections.Counter()
    registers = collections.Counter()
    area = collections.Counter()
    macros = set()
    for name, master in instances:
        if master not in sizes:
            macros.add(name)
    for name, master in instances:
        if SKIPPED.match(master) or name in macros:
            continue
        if master not in sizes:
            sys.exit(f"unit_cells: no LEF size for {master} ({name})")
        unit = unit_of(name, macros)
        cells[unit] += 1
        area[unit] += sizes[master]
        if REGISTER.match(master):
            registers[unit] += 1

    lines = [f"{'Unit':<28}{'Cells':>8}{'Registers':>11}{'Area um2':>11}"]
    for unit, count in sorted(cells.items(), key=lambda item: -item[1]):
        lines.append(f"{unit:<28}{count:>8,}{registers[unit]:>11,}{area[unit]:>11,.1f}")
    lines.append(f"{'Total':<28}{sum(cells.values()):>8,}{sum(registers.values()):>11,}{sum(area.values()):>11,.1f}")
    lines.append(f"Memories and partitions, not counted: {len(macros)}")
    text = "\n".join(lines) + "\n"
    if args.table:
        Path(args.table).write_text(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
