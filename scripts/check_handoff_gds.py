#!/usr/bin/env python3
# ============================================================================
# check_handoff_gds.py: cell tree and partition placements of top streams
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

# KLayout's reading of the DEF orientations
ORIENTATIONS = {
    "N": db.Trans.R0,
    "W": db.Trans.R90,
    "S": db.Trans.R180,
    "E": db.Trans.R270,
    "FN": db.Trans.M90,
    "FS": db.Trans.M0,
    "FW": db.Trans.M45,
    "FE": db.Trans.M135,
}


def read_components(path, master):
    units = None
    components = {}
    inside = False
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("-"):
                fields = line.split()
                if len(fields) < 3 or fields[2] != master:
                    continue
                match = pattern.match(line.strip())
                if not match:
                    sys.exit(f"check_handoff_gds: unparsed component line: {line.strip()}")
                name, _, x, y, orientation = match.groups()
                components[name] = (int(x), int(y), orientation)
    if units is None:
        sys.exit(f"check_handoff_gds: no UNITS line in {path}")
    return units, components


def read_size(path, cell):
    text = open(path).read()
    match = re.search(rf"MACRO\s+{re.escape(cell)}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        sys.exit(f"check_handoff_gds: no SIZE of {cell} in {path}")
    return float(match.group(1)), float(match.group(2))


def expected_placements(components, units, size, dbu):
    width = round(size[0] / dbu)
    height = round(size[1] / dbu)
    scale = 1.0 / (units * dbu)
    expected = {}
    for name, (x, y, orientation) in components.items():
        if orientation not in ORIENTATIONS:
            sys.exit(f"check_handoff_gds: {name} has orientation {orientation}")
        rotation = db.Trans(ORIENTATIONS[orientation], 0, 0)
        box = rotation * db.Box(0, 0, width, height)
        corner = db.Vector(round(x * scale) - box.left, round(y * scale) - box.bottom)
        expected[name] = db.Trans(ORIENTATIONS[orientation], corner)
    return expected


def placements(top, cell):
    found = []
    for instance in top.each_inst():
        if instance.cell_index != cell.cell_index():
            continue
        if instance.is_complex():
            found.append(instance.cplx_trans)
        else:
            found.extend(instance.cell_inst.each_trans())
    return found


def layer_regions(layout, cell):
    regions = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if not shapes.is_empty():
            info = layout.get_info(index)
            regions[(info.layer, info.datatype)] = db.Region(shapes)
    return regions


def shape_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = size
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--referenced", required=True, help="top stream with the partition cell empty")
    parser.add_argument("--merged", required=True, help="top stream with the partition's layout")
    parser.add_argument("--partition-gds", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="top DEF")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cell", required=True, help="partition cell")
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    faults = []
    lines = []

    # Placements in the DEF
    units, components = read_components(args.def_file, args.cell)
    if sorted(components) != sorted(args.instances):
        faults.append(f"DEF places {args.cell} as {' '.join(sorted(components)) or 'nothing'}, "
                      f"expected {' '.join(sorted(args.instances))}")
    size = read_size(args.partition_lef, args.cell)

    partition = db.Layout()
    partition.read(args.partition_gds)
    partition_top = partition.cell(args.cell)
    if partition_top is None or [cell.name for cell in partition.top_cells()] != [args.cell]:
        faults.append(f"{args.partition_gds}: top cells {[cell.name for cell in partition.top_cells()]}, expected {args.cell}")
        partition_top = None
    partition_cells = set()
    if partition_top is not None:
        partition_cells = {partition.cell(index).name for index in partition_top.called_cells()}

    layouts = {}
    for role, path in (("referenced", args.referenced), ("merged", args.merged)):
        layout = db.Layout()
        layout.read(path)
        layouts[role] = layout
        lines.append(f"{role} stream {path}")

        # Cell tree
        tops = [cell.name for cell in layout.top_cells()]
        top = layout.cell(args.top)
        if tops != [args.top] or top is None:
            faults.append(f"{role}: top cells {tops}, expected {args.top}")
            continue
        cell = layout.cell(args.cell)
        if cell is None or cell.cell_index() not in top.called_cells():
            faults.append(f"{role}: {args.top} does not contain {args.cell}")
            continue
        children = {layout.cell(index).name for index in cell.called_cells()}
        shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
        lines.append(f"  top cell        {args.top}, {len(top.called_cells())} cells below")
        lines.append(f"  partition cell  {args.cell}, {len(children)} cells below, {shapes} shapes of its own")

        if role == "referenced":
            if children or shapes:
                faults.append(f"referenced: {args.cell} is not empty ({len(children)} cells, {shapes} shapes)")
        elif partition_top is not None:
            if children != partition_cells:
                faults.append(f"merged: {args.cell} holds {len(children)} cells, its own stream "
                              f"{len(partition_cells)} ({len(children ^ partition_cells)} differ)")

            # Partition layout against its own stream, by geometry per layer
            differing = []
            doubled = 0
            for name in sorted(partition_cells | {args.cell}):
                ours = layout.cell(name)
                theirs = partition.cell(name)
                if ours is None or theirs is None:
                    continue
                ours_regions = layer_regions(layout, ours)
                theirs_regions = layer_regions(partition, theirs)
                if set(ours_regions) != set(theirs_regions) or any(
                        not (ours_regions[key] ^ theirs_regions[key]).is_empty() for key in ours_regions):
                    differing.append(name)
                elif shape_counts(layout, ours) != shape_counts(partition, theirs):
                    doubled += 1
            if differing:
                faults.append(f"merged: {len(differing)} cells differ from {args.partition_gds}: {' '.join(differing[:10])}")
            lines.append(f"  partition cells equal in geometry to {args.partition_gds}: "
                         f"{len(partition_cells) + 1 - len(differing)} of {len(partition_cells) + 1}")
            if doubled:
                # The merge reads the cell libraries and then the partition's
                # stream, which holds the same cells, so their shapes are
                # added twice at the same places.
                lines.append(f"  cells with each shape twice, same geometry: {doubled}")

        # Placements in the stream
        expected = expected_placements(components, units, size, layout.dbu)
        found = placements(top, cell)
        unmatched = list(found)
        lines.append(f"  placements of {args.cell}: {len(found)}")
        lines.append(f"    {'instance':<16}{'DEF x um':>10}{'DEF y um':>10}  {'orient':<7}{'stream':<24}{'result'}")
        for name in sorted(expected):
            x, y, orientation = components[name]
            match = next((trans for trans in unmatched if isinstance(trans, db.Trans) and trans == expected[name]), None)
            if match is not None:
                unmatched.remove(match)
            stream = str(match) if match is not None else "none"
            result = "ok" if match is not None else f"missing, expected {expected[name]}"
            lines.append(f"    {name:<16}{x / units:>10.3f}{y / units:>10.3f}  {orientation:<7}{stream:<24}{result}")
            if match is None:
                faults.append(f"{role}: {name} is not placed at {expected[name]}")
        for trans in unmatched:
            lines.append(f"    {'(extra)':<16}{'':>10}{'':>10}  {'':<7}{str(trans):<24}no DEF component")
            faults.append(f"{role}: {args.cell} placed at {trans}, which no DEF component gives")

    # The top's own layout is the same in both streams
    if all(layouts[role].cell(args.top) is not None for role in layouts):
        referenced_top = layouts["referenced"].cell(args.top)
        merged_top = layouts["merged"].cell(args.top)
        if shape_counts(layouts["referenced"], referenced_top) != shape_counts(layouts["merged"], merged_top):
            faults.append(f"{args.top} holds different shapes in the two streams")

    lines.append(f"result: {'FAIL' if faults else 'PASS'}")
    lines.extend(f"  {fault}" for fault in faults)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
