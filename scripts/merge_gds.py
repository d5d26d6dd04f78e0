#!/usr/bin/env python3
# ============================================================================
# merge_gds.py: stream a routed DEF with the cells' layouts
# ============================================================================

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Layer map from the kit's technology file. The LEF paths are given
    # whole, because the file's own paths count from the DEF's folder and
    # a DEF read from elsewhere would lose its vias.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

    # The cells' abstract shapes from LEF give way to their drawn layouts.
    # Vias made from the DEF and LEF keep their shapes.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()

    # A cell that an earlier stream already brought (a standard cell inside
    # the partition's stream) is replaced, not added to, or every shape of
    # it would stand twice.
    streams = db.LoadLayoutOptions()
    streams.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        layout.read(path, streams)

    empty = []
    for cell in layout.each_cell():
        if cell.is_empty() and not cell.name.startswith("VIA"):
            empty.append(cell.name)
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    for name in empty:
        print(f"merge_gds: {name} has no layout" + ("" if name in missing else ", allowed"))
    if missing:
        sys.exit(f"merge_gds: {len(missing)} cells without layout")

    # Cells that only the cell libraries hold are dropped, so the file holds
    # the design's own hierarchy.
    keep = set(top.called_cells()) | {top.cell_index()}
    for cell_index in [cell.cell_index() for cell in layout.each_cell()]:
        if cell_index not in keep and layout.is_valid_cell_index(cell_index):
            layout.delete_cell(cell_index)

    layout.write(args.output)
    print(f"merge_gds: wrote {args.output} with {len(keep)} cells")


if __name__ == "__main__":
    main()
