#!/usr/bin/env python3
# ============================================================================
# picture.py: layout picture of the top without its supply mesh
# ============================================================================

import argparse
import math
import os
import re
import struct
import sys
import tempfile
import zlib

import klayout.db as db
import numpy

# Drawn bottom first: colour, opacity and the gain on each pixel's coverage
# at 0.3 um a pixel. Wires are far narrower than such a pixel, so a pixel is
# shaded by the share of it that a layer covers instead of being painted
# whole, and the gain falls to 1 as the pixels shrink towards a wire's width.
BACKGROUND  = "#0e1216"
PARTITION   = "#1d252d"
LOGIC       = ("#7c8288", 0.9, 1.5)
REGISTERS   = ("#e6e6e6", 0.9, 1.5)
WIRES = [
    ("M2", "#3f7fc0", 0.8, 2.5),
    ("M3", "#2fb070", 0.8, 2.5),
    ("M4", "#e0b62c", 0.8, 2.5),
    ("M5", "#e8563e", 0.75, 2.5),
    ("M6", "#b46ee0", 0.9, 2.5),
    ("M7", "#48c8f0", 0.7, 2.5),
]
MEMORY      = "#f0a040"
OUTLINE     = "#f2f2f2"
DIE         = "#6a7078"

PHYSICAL_CELLS = ("DECAP", "FILLER", "TAPCELL", "TIEHI", "TIELO")
REGISTER_CELLS = ("DFF", "SDF", "ICG")

# Highlight picture: the start layout in grey, listed cells and nets bright
FAINT_LOGIC     = ("#7c8288", 0.45, 1.5)
FAINT_REGISTERS = ("#c8c8c8", 0.45, 1.5)
FAINT_WIRES     = ("#56606a", 0.5, 2.5)
MARKED_NETS     = "#ffd23f"
MARKED_CELLS    = "#ff2d2d"
MARKER_PIXELS   = 6
PANEL_GAP       = 12
DIVIDER         = "#3a4148"


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                    macro = None
    return sizes


def def_options(lefs, routing):
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_routing = routing
    config.produce_via_geometry = routing
    config.produce_special_routing = False
    config.produce_pins = False
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_fills = False
    config.produce_labels = False
    config.produce_lef_labels = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    return options


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_list(path):
    names = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                names.append(words[0])
    if not names:
        sys.exit(f"picture: no name listed in {path}")
    return names


def rgb(colour):
    return numpy.array([int(colour[index:index + 2], 16) for index in (1, 3, 5)], dtype=float)


def write_png(path, image):
    height, width, _ = image.shape
    rows = numpy.zeros((height, width * 3 + 1), dtype=numpy.uint8)
    rows[:, 1:] = image.reshape(height, width * 3)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        handle.write(chunk(b"IEND", b""))


class Canvas:

    def __init__(self, area, width, dbu):
        self.pixel = math.ceil(area.width() / width)
        self.scale = self.pixel * dbu / 0.3
        self.width = math.ceil(area.width() / self.pixel)
        self.height = math.ceil(area.height() / self.pixel)
        self.origin = area.p1
        self.image = numpy.empty((self.height, self.width, 3))
        self.image[:] = rgb(BACKGROUND)

    def coverage(self, region):
        step = db.Vector(self.pixel, self.pixel)
        areas = region.rasterize(self.origin, step, step, self.width, self.height)
        return numpy.flipud(numpy.array(areas)) / float(self.pixel) ** 2

    def paint(self, region, colour, opacity=1.0, gain=1.0):
        gain = max(1.0, gain * min(1.0, self.scale))
        share = numpy.clip(self.coverage(region) * gain, 0.0, 1.0)[:, :, None] * opacity
        self.image = self.image * (1.0 - share) + rgb(colour) * share

    def outline(self, region, width, colour):
        self.paint(region - region.sized(-width), colour)

    def save(self, path):
        write_png(path, numpy.clip(numpy.rint(self.image), 0, 255).astype(numpy.uint8))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--partition", default="prach_partition")
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--width", type=int, default=960)
    parser.add_argument("-o", "--output")
    parser.add_argument("--centre", help="picture of the spine's centre")
    parser.add_argument("--highlight", help="cells to mark, one a line, names as in the DEF")
    parser.add_argument("--highlight-nets", help="nets to mark, one a line")
    parser.add_argument("--highlight-output", help="picture of the spine around the marked cells")
    parser.add_argument("--highlight-width", type=int, default=900)
    parser.add_argument("--highlight-panels", type=int, default=2)
    args = parser.parse_args()
    if not args.output and not args.highlight_output:
        parser.error("-o or --highlight-output is needed")
    if bool(args.highlight) != bool(args.highlight_output):
        parser.error("--highlight and --highlight-output go together")
    if args.highlight_nets and not args.highlight:
        parser.error("--highlight-nets needs --highlight")
    if args.highlight_panels < 1:
        parser.error("--highlight-panels must be at least 1")

    # The reader takes a relative LEF path from the DEF's folder
    lef_dir = os.path.abspath(f"{args.platform}/lef")
    tech_lef = f"{lef_dir}/asap7_tech_1x_201209.lef"
    cell_lefs = [f"{lef_dir}/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("R", "L", "SL")]
    memory_lefs = [f"{lef_dir}/fakeram7_256x32.lef", f"{lef_dir}/fakeregfile_128x64.lef"]
    partition_lef = os.path.abspath(args.partition_lef)

    # ------------------------------------------------------------------------
    # Top without supply wiring
    # ------------------------------------------------------------------------
    # Pins and LEF shapes are left out, so the partition's obstructions stay
    # off the picture. The reader places the vias of special nets even when
    # told to skip their wires, so the SPECIALNETS section is cut from a copy
    # of the DEF before it is read, which takes the supply mesh off whole.
    # The names of components and the use of nets are kept from the same
    # pass for the highlight picture.
    marked_names = read_list(args.highlight) if args.highlight else []
    marked_nets = read_list(args.highlight_nets) if args.highlight_nets else []
    scratch = os.path.dirname(os.path.abspath(args.output or args.highlight_output))
    components = set()
    net_use = {}
    with tempfile.NamedTemporaryFile("w", suffix=".def", dir=scratch, delete=False) as copy:
        with open(args.def_file) as source:
            section = None
            net = None
            for line in source:
                if line.startswith(("COMPONENTS", "NETS", "SPECIALNETS")):
                    section = line.split()[0]
                elif line.startswith("END "):
                    section = None
                if section != "SPECIALNETS" and not line.startswith("END SPECIALNETS"):
                    copy.write(line)
                if not args.highlight or section not in ("COMPONENTS", "NETS"):
                    continue
                words = line.split()
                if len(words) >= 2 and words[0] == "-":
                    if section == "COMPONENTS":
                        components.add(words[1])
                    else:
                        net = words[1]
                        net_use[net] = "SIGNAL"
                if section == "NETS" and "USE" in words[:-1]:
                    net_use[net] = words[words.index("USE") + 1]

    # Listed names are checked before the long read
    if args.highlight:
        missing = [name for name in marked_names if name not in components]
        missing += [f"net {name}" for name in marked_nets if name not in net_use]
        if missing:
            os.unlink(copy.name)
            for name in missing:
                print(f"picture: {name} is not in {args.def_file}", file=sys.stderr)
            sys.exit(f"picture: {args.def_file} lacks {len(missing)} of the listed names")

    options = def_options([tech_lef] + cell_lefs + [partition_lef], True)
    if args.highlight:
        options.lefdef_config.instance_property_name = "name"
        options.lefdef_config.net_property_name = "net"
    layout = db.Layout()
    try:
        layout.read(copy.name, options)
    finally:
        os.unlink(copy.name)
    top = layout.top_cell()
    die = top.bbox()

    # ------------------------------------------------------------------------
    # Partitions and their memories
    # ------------------------------------------------------------------------
    # The partition is an abstract at the top. Its outline and memories are
    # taken from its own DEF and placed by each instance's transformation.
    inside = db.Layout()
    inside.read(args.partition_def, def_options([tech_lef] + cell_lefs + memory_lefs, False))
    outline = db.Box()
    for index in inside.layer_indexes():
        if inside.get_info(index).name == "OUTLINE":
            outline = inside.top_cell().bbox_per_layer(index)
    if outline.empty():
        sys.exit(f"picture: no die area in {args.partition_def}")
    sizes = macro_sizes(memory_lefs)
    memories = []
    for instance in inside.top_cell().each_inst():
        if instance.cell.name in sizes:
            width, height = sizes[instance.cell.name]
            memories.append(db.DBox(0, 0, width, height).transformed(instance.dcplx_trans).to_itype(layout.dbu))
    if not memories:
        sys.exit(f"picture: no memories in {args.partition_def}")

    partitions = db.Region()
    memory_region = db.Region()
    for instance in top.each_inst():
        if instance.cell.name == args.partition:
            partitions.insert(outline.transformed(instance.cplx_trans))
            for box in memories:
                memory_region.insert(box.transformed(instance.cplx_trans))
    if partitions.is_empty():
        sys.exit(f"picture: no instance of {args.partition} in {args.def_file}")

    # ------------------------------------------------------------------------
    # Spine cells and wires
    # ------------------------------------------------------------------------
    # Fillers, decaps and taps fill every free site, so only logic and
    # registers are drawn.
    cell_sizes = macro_sizes(cell_lefs)
    logic = db.Region()
    registers = db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name not in cell_sizes or name.startswith(PHYSICAL_CELLS):
            continue
        width, height = cell_sizes[name]
        box = db.DBox(0, 0, width, height).transformed(instance.dcplx_trans).to_itype(layout.dbu)
        (registers if name.startswith(REGISTER_CELLS) else logic).insert(box)

    wires = []
    for name, colour, opacity, gain in WIRES:
        region = db.Region()
        for index in layout.layer_indexes():
            if layout.get_info(index).name == name:
                region.insert(top.begin_shapes_rec(index))
        wires.append((region.merged(), colour, opacity, gain))

    # ------------------------------------------------------------------------
    # Drawing
    # ------------------------------------------------------------------------
    def draw(area, width, path):
        canvas = Canvas(area, width, layout.dbu)
        line = canvas.pixel * min(3, max(1, round(1.0 / (canvas.pixel * layout.dbu))))
        canvas.paint(partitions, PARTITION)
        canvas.paint(logic.merged(), *LOGIC)
        canvas.paint(registers.merged(), *REGISTERS)
        for region, colour, opacity, gain in wires:
            canvas.paint(region, colour, opacity, gain)
        canvas.paint(memory_region, MEMORY)
        canvas.outline(partitions, line, OUTLINE)
        canvas.outline(db.Region(die), line, DIE)
        canvas.save(path)
        print(f"picture: {path} {canvas.width}x{canvas.height}, {canvas.pixel * layout.dbu:.3f} um a pixel")

    if args.output:
        draw(die, args.width, args.output)

    boxes = [polygon.bbox() for polygon in partitions.each()]
    west = min(box.right for box in boxes)
    east = max(box.left for box in boxes)

    # The spine's centre with 20 um of the partitions either side
    if args.centre:
        reach = round(20 / layout.dbu)
        middle = die.center().y
        draw(db.Box(west - reach, middle - 2 * reach, east + reach, middle + 2 * reach), args.width, args.centre)

    # ------------------------------------------------------------------------
    # Marked cells and nets in the spine
    # ------------------------------------------------------------------------
    # The reader takes the DEF's escapes off the names it stores. Rerouted
    # clock leaves also reach many registers the change did not touch, so
    # only signal nets are marked and the clock wiring stays grey.
    if args.highlight:
        dbu = layout.dbu
        wanted = {unescape(name) for name in marked_names}
        marked = []
        for instance in top.each_inst():
            if str(instance.property("name")) not in wanted:
                continue
            if instance.cell.name in cell_sizes:
                width, height = cell_sizes[instance.cell.name]
                marked.append(db.DBox(0, 0, width, height).transformed(instance.dcplx_trans).to_itype(dbu))
            else:
                marked.append(instance.bbox())
        if len(marked) != len(wanted):
            sys.exit(f"picture: {len(wanted)} cells listed, {len(marked)} found in the layout")

        signal = {unescape(name) for name in marked_nets if net_use[name] == "SIGNAL"}
        marked_wires = db.Region()
        for name, *_ in WIRES:
            for index in layout.layer_indexes():
                if layout.get_info(index).name == name:
                    for shape in top.shapes(index).each():
                        if str(shape.property("net")) in signal:
                            marked_wires.insert(shape.polygon)

        # The spine's width by the marked cells' height and 10 um, cut into
        # panels from north to south that are set left to right
        span = db.Box()
        for box in marked:
            span += box
        margin = round(10 / dbu)
        crop = db.Box(min(west, span.left) - round(3 / dbu), max(die.bottom, span.bottom - margin),
                      max(east, span.right) + round(3 / dbu), min(die.top, span.top + margin))
        panels = args.highlight_panels
        slice_height = math.ceil(crop.height() / panels)
        panel_width = (args.highlight_width - PANEL_GAP * (panels - 1)) // panels

        images = []
        for panel in range(panels):
            upper = crop.top - panel * slice_height
            canvas = Canvas(db.Box(crop.left, upper - slice_height, crop.right, upper), panel_width, dbu)
            pixel = canvas.pixel
            line = pixel * min(3, max(1, round(1.0 / (pixel * dbu))))
            canvas.paint(partitions, PARTITION)
            canvas.paint(logic.merged(), *FAINT_LOGIC)
            canvas.paint(registers.merged(), *FAINT_REGISTERS)
            for region, *_ in wires:
                canvas.paint(region, *FAINT_WIRES)

            # Wires are widened to a pixel and cells to a marker, which gets
            # a dark rim to lift it off the wires.
            canvas.paint(marked_wires.sized(pixel // 2), MARKED_NETS, 0.9)
            markers = db.Region()
            reach = MARKER_PIXELS * pixel // 2
            for box in marked:
                centre = box.center()
                markers.insert(db.Box(min(box.left, centre.x - reach), min(box.bottom, centre.y - reach),
                                      max(box.right, centre.x + reach), max(box.top, centre.y + reach)))
            canvas.paint(markers.sized(pixel), BACKGROUND, 0.8)
            canvas.paint(markers, MARKED_CELLS)
            canvas.outline(partitions, line, OUTLINE)
            canvas.outline(db.Region(die), line, DIE)
            images.append(canvas.image)

        gap = numpy.empty((images[0].shape[0], PANEL_GAP, 3))
        gap[:] = rgb(BACKGROUND)
        gap[:, PANEL_GAP // 2 - 1:PANEL_GAP // 2 + 1] = rgb(DIVIDER)
        parts = [images[0]]
        for image in images[1:]:
            parts += [gap, image]
        picture = numpy.concatenate(parts, axis=1)
        write_png(args.highlight_output, numpy.clip(numpy.rint(picture), 0, 255).astype(numpy.uint8))
        print(f"picture: {args.highlight_output} {picture.shape[1]}x{picture.shape[0]} in {panels} panels, "
              f"{pixel * dbu:.3f} um a pixel, {len(marked)} cells and {len(signal)} signal nets marked")

    print(f"picture: {len(memories)} memories in each of {partitions.count()} partitions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
