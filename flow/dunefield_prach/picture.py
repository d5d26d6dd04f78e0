#!/usr/bin/env python3
# ============================================================================
# picture.py: layout picture of the top without its supply mesh
# ============================================================================

import argparse
import math
import os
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
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--centre", help="picture of the spine's centre")
    args = parser.parse_args()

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
    with tempfile.NamedTemporaryFile("w", suffix=".def", dir=os.path.dirname(os.path.abspath(args.output)),
                                     delete=False) as copy:
        with open(args.def_file) as source:
            special = False
            for line in source:
                if line.startswith("SPECIALNETS"):
                    special = True
                if not special:
                    copy.write(line)
                if line.startswith("END SPECIALNETS"):
                    special = False
    layout = db.Layout()
    try:
        layout.read(copy.name, def_options([tech_lef] + cell_lefs + [partition_lef], True))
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

    draw(die, args.width, args.output)

    # The spine's centre with 20 um of the partitions either side
    if args.centre:
        boxes = [polygon.bbox() for polygon in partitions.each()]
        west = min(box.right for box in boxes)
        east = max(box.left for box in boxes)
        reach = round(20 / layout.dbu)
        middle = die.center().y
        draw(db.Box(west - reach, middle - 2 * reach, east + reach, middle + 2 * reach), args.width, args.centre)

    print(f"picture: {len(memories)} memories in each of {partitions.count()} partitions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
