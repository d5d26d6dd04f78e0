#!/usr/bin/env python3
# ============================================================================
# check_crosstalk.py: crosstalk delay bound and glitch estimate
# ============================================================================
"""Crosstalk on the top: delay bound from the timer's runs, glitch estimate.

The delay bound is read from the runs of check_crosstalk.tcl, in which
every coupling capacitance counts twice for setup and not at all for hold.
The glitch estimate takes every net of the top's SPEF at each corner. All
neighbours switch together in one direction, each with the output
transition of its own driver at its own load and the fastest input slew of
the driver's table, and the victim is held by its driver:

    Vp = VDD * sum(Rh * Cc_i / (Rh * Ctot + t_i)),  at most VDD * sum(Cc_i) / Ctot

Rh is the slope of the driver's delay table against load at the victim's
load, over ln 2 (cell_fall for a net held low, cell_rise for one held high).
The peak is held against the corner's low or high DC noise margin.
"""

import argparse
import collections
import gzip
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_flat import read_reference  # noqa: E402
from top_cells import CLASSES, UNIT_CLASS, pin_class, read_def, unit_of  # noqa: E402

OVER_PARTITIONS = "of these, wires over partitions"
PARTITION_CELL = "prach_partition"
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CLOCK_CELL = re.compile(r"^(clkbuf|clock_)")


def die(message):
    print(f"check_crosstalk: FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        die(f"can't read {path}: {error}")


def unescape(name):
    return name.replace("\\", "")


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def parse_liberty(path):
    """Nested groups as (kind, arguments, attributes, children)."""
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = ("root", [], {}, [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < count else ""
        if following == ":":
            value = tokens[index + 2]
            stack[-1][2][token] = value.strip('"')
            index += 3
            continue
        if following == "(":
            close = tokens.index(")", index)
            arguments = [t.strip('"') for t in tokens[index + 2:close] if t != ","]
            if close + 1 < count and tokens[close + 1] == "{":
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1][2][token] = arguments
                index = close + 1
            continue
        index += 1
    if len(stack) != 1 or not root[3]:
        die(f"unbalanced or empty Liberty {path}")
    return root[3][0]


def numbers(value):
    if isinstance(value, list):
        value = ",".join(value)
    return [float(x) for x in re.split(r"[,\s]+", value.strip()) if x]


class Table:
    """One NLDM table, evaluated at the fastest input slew."""

    def __init__(self, group, templates, time_scale, cap_scale):
        _, arguments, attributes, _ = group
        template = templates.get(arguments[0] if arguments else "", {})
        variables = [template.get("variable_1"), template.get("variable_2")]
        indexes = [attributes.get("index_1", template.get("index_1")),
                   attributes.get("index_2", template.get("index_2"))]
        values = numbers(attributes["values"])
        self.loads = None
        self.values = None
        rows = [numbers(i) if i is not None else None for i in indexes]
        if "total_output_net_capacitance" not in variables:
            return
        load_axis = variables.index("total_output_net_capacitance")
        loads = rows[load_axis]
        if load_axis == 0:
            if variables[1] is None:
                line = values
            else:
                line = values[0::len(rows[1])]
        else:
            line = values[:len(loads)]
        self.loads = [x * cap_scale for x in loads]
        self.values = [x * time_scale for x in line]

    def at(self, load):
        loads, values = self.loads, self.values
        if len(loads) == 1:
            return values[0]
        upper = next((i for i, x in enumerate(loads) if x >= load), len(loads) - 1)
        upper = min(max(upper, 1), len(loads) - 1)
        lower = upper - 1
        span = loads[upper] - loads[lower]
        return values[lower] + (values[upper] - values[lower]) * (load - loads[lower]) / span

    def slope(self, load):
        loads, values = self.loads, self.values
        if len(loads) == 1:
            return 0.0
        upper = next((i for i, x in enumerate(loads) if x >= load), len(loads) - 1)
        upper = min(max(upper, 1), len(loads) - 1)
        return (values[upper] - values[upper - 1]) / (loads[upper] - loads[upper - 1])


def read_liberties(paths):
    """Cells: input pin capacitance (fF) and output tables (ps, fF)."""
    cells = {}
    for path in paths:
        library = parse_liberty(path)
        attributes = library[2]
        time_unit = attributes.get("time_unit", "1ns")
        time_scale = {"1ps": 1.0, "1ns": 1000.0}.get(time_unit.lower())
        cap_unit = attributes.get("capacitive_load_unit", ["1", "pf"])
        cap_scale = float(cap_unit[0]) * {"ff": 1.0, "pf": 1000.0}.get(cap_unit[1].lower(), 0)
        if time_scale is None or not cap_scale:
            die(f"{path}: units {time_unit} and {cap_unit} not understood")
        voltage = attributes.get("nom_voltage")
        templates = {}
        for kind, arguments, group_attributes, _ in library[3]:
            if kind == "lu_table_template" and arguments:
                templates[arguments[0]] = group_attributes
        for kind, arguments, _, children in library[3]:
            if kind != "cell":
                continue
            pins = {}

            def take(pin_group, names):
                _, _, pin_attributes, pin_children = pin_group
                direction = pin_attributes.get("direction", "input")
                capacitance = float(pin_attributes.get("capacitance", 0.0)) * cap_scale
                arcs = collections.defaultdict(list)
                for timing in pin_children:
                    if timing[0] != "timing":
                        continue
                    kind_of = timing[2].get("timing_type", "combinational")
                    if "setup" in kind_of or "hold" in kind_of or "recovery" in kind_of \
                            or "removal" in kind_of or "width" in kind_of:
                        continue
                    for table in timing[3]:
                        if table[0] in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                            parsed = Table(table, templates, time_scale, cap_scale)
                            if parsed.loads:
                                arcs[table[0]].append(parsed)
                for name in names:
                    pins[name] = {"direction": direction, "capacitance": capacitance, "arcs": arcs}

            for child in children:
                if child[0] == "pin":
                    for name in child[1]:
                        take(child, [name])
                elif child[0] == "bus":
                    bits = [c for c in child[3] if c[0] == "pin"]
                    if bits:
                        for bit in bits:
                            take(bit, bit[1])
                    else:
                        take(child, [child[1][0]])
            cells[arguments[0]] = {"pins": pins, "voltage": voltage}
    return cells


# ---------------------------------------------------------------------------
# SPEF
# ---------------------------------------------------------------------------
def read_spef(path, keep=None):
    """Nets with total and coupling capacitance (fF), couplings by net, and
    connections (instance, pin, direction, cell). keep limits the nets read."""
    try:
        handle = open(path)
    except OSError as error:
        die(f"can't read SPEF {path}: {error}")
    names = {}
    nets = {}
    scale = None
    section = None
    net = None
    with handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                name = unescape(names.get(fields[1], fields[1]))
                if keep is not None and name not in keep:
                    net = None
                    section = "skip"
                    continue
                net = {"name": name, "total": 0.0, "coupling": 0.0,
                       "couplings": collections.Counter(), "conns": []}
                nets[name] = net
                section = "net"
            elif section == "skip":
                continue
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END"):
                section = "net" if net else None
            elif section == "map" and line.startswith("*"):
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].strip()
                else:
                    section = None
            elif section == "conn" and line[:2] in ("*P", "*I"):
                fields = line.split()
                cell = fields[fields.index("*D") + 1] if "*D" in fields else None
                if fields[0] == "*P":
                    net["conns"].append(("PIN", unescape(names.get(fields[1], fields[1])), fields[2], None))
                else:
                    instance, _, pin = fields[1].rpartition(":")
                    net["conns"].append((unescape(names.get(instance, instance)), unescape(pin), fields[2], cell))
            elif section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    net["total"] += float(fields[2]) * scale
                elif len(fields) == 4:
                    value = float(fields[3]) * scale
                    net["total"] += value
                    net["coupling"] += value
                    net["couplings"][(fields[1], fields[2])] += value
                else:
                    die(f"unparsed capacitance line in {path}: {line.strip()}")
    if scale is None or not nets:
        die(f"{path} has no C_UNIT or no nets")

    # A coupling names the other net's node (*KEY:INDEX), a port, or an
    # instance pin (*KEY:PIN)
    if keep is not None:
        return nets
    pin_net = {}
    for net in nets.values():
        for instance, pin, _, _ in net["conns"]:
            pin_net[(instance, pin)] = net["name"]
    def node_net(node):
        key, _, rest = node.partition(":")
        name = unescape(names.get(key, key))
        if rest and not rest.isdigit():
            name = pin_net.get((name, unescape(rest)), None)
        return name

    # Either node of a coupling line may be the net's own, so the neighbour
    # is whichever node lies on another net
    for net in nets.values():
        resolved = collections.Counter()
        for nodes, value in net["couplings"].items():
            owners = [node_net(node) for node in nodes]
            others = [owner for owner in owners if owner != net["name"]]
            if len(others) != 1:
                die(f"coupling of net {net['name']} between {nodes[0]} and {nodes[1]} "
                    f"does not join it to exactly one other net of {path}")
            if others[0] not in nets:
                die(f"coupling of net {net['name']} to {nodes}, which is on no net of {path}")
            resolved[others[0]] += value
        net["couplings"] = resolved
    return nets


# ---------------------------------------------------------------------------
# Net classes
# ---------------------------------------------------------------------------
def classify(nets, cells):
    """Class of every net from its own pins, else from its neighbours."""
    instance_nets = collections.defaultdict(set)
    for net in nets.values():
        for instance, _, _, _ in net["conns"]:
            if instance != "PIN":
                instance_nets[instance].add(net["name"])

    def own_class(net):
        conns = net["conns"]
        if any(pin in ("CLK", "GCLK") for _, pin, _, _ in conns) or net["name"] == "core_clk" \
                or any(CLOCK_CELL.match(instance) for instance, _, direction, _ in conns if direction == "O"):
            return "clock"
        for instance, pin, _, cell in conns:
            if cell == PARTITION_CELL or instance == "PIN":
                found = pin_class(pin)
                if found:
                    return found
        loads = [(instance, pin) for instance, pin, direction, _ in conns if direction == "I"]
        if loads and (all(pin in ("SI", "SE") for _, pin in loads) or any(pin == "SE" for _, pin in loads)):
            return "scan chains and scan_en"
        units = collections.Counter(UNIT_CLASS[unit_of(instance)] for instance, _, _, _ in conns
                                    if instance != "PIN" and unit_of(instance) in UNIT_CLASS)
        return units.most_common(1)[0][0] if units else None

    classes = {}
    for name, net in nets.items():
        found = own_class(net)
        frontier = {name}
        seen = {name}
        depth = 0
        while found is None and frontier and depth < 4:
            votes = collections.Counter()
            following = set()
            for each in frontier:
                for instance, _, _, _ in nets[each]["conns"]:
                    if instance == "PIN":
                        continue
                    for other in instance_nets[instance] - seen:
                        following.add(other)
                        other_class = own_class(nets[other])
                        if other_class:
                            votes[other_class] += 1
            seen |= following
            frontier = following
            depth += 1
            if votes:
                found = votes.most_common(1)[0][0]
        classes[name] = found or "unresolved"
    return classes


def wires_over_partitions(def_path, partition_lef):
    """Nets with routed wire above a partition, from the final DEF."""
    size = re.search(rf"MACRO\s+{PARTITION_CELL}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", read_text(partition_lef), re.S)
    if not size:
        die(f"{partition_lef} gives no size for {PARTITION_CELL}")
    layout = read_def(def_path, with_nets=True)
    dbu = layout["units"]
    width, height = float(size.group(1)) * dbu, float(size.group(2)) * dbu
    boxes = []
    for info in layout["comps"].values():
        if info["master"] == PARTITION_CELL and info["xy"]:
            x, y = info["xy"]
            across, up = (height, width) if info["orient"] in ("E", "W", "FE", "FW") else (width, height)
            boxes.append((x, y, x + across, y + up))
    if len(boxes) != 8:
        die(f"{def_path} places {len(boxes)} partitions, not 8")
    over = {}
    for name, net in layout["nets"].items():
        length = 0.0
        for _, start, end in net["segments"]:
            mx, my = (start[0] + end[0]) / 2, (start[1] + end[1]) / 2
            if any(x0 < mx < x1 and y0 < my < y1 for x0, y0, x1, y1 in boxes):
                length += (abs(end[0] - start[0]) + abs(end[1] - start[1])) / dbu
        if length:
            over[name] = length
    return over


# ---------------------------------------------------------------------------
# Glitch estimate
# ---------------------------------------------------------------------------
def driver_of(net):
    drivers = [(i, p, c) for i, p, d, c in net["conns"] if (i == "PIN" and d == "I") or (i != "PIN" and d == "O")]
    return drivers


def pin_load(net, cells, port_load):
    total = 0.0
    for instance, pin, direction, cell in net["conns"]:
        if instance == "PIN":
            if direction == "O":
                total += port_load
            continue
        if direction != "I":
            continue
        if cell not in cells or pin not in cells[cell]["pins"]:
            die(f"no Liberty pin {cell}/{pin} for {instance} on net {net['name']}")
        total += cells[cell]["pins"][pin]["capacitance"]
    return total


def driver_tables(net, cells, port_driver):
    drivers = driver_of(net)
    if len(drivers) != 1:
        return None
    instance, pin, cell = drivers[0]
    if instance == "PIN":
        cell, pin = port_driver
    info = cells.get(cell, {}).get("pins", {}).get(pin)
    if not info:
        die(f"no Liberty pin {cell}/{pin} driving net {net['name']}")
    arcs = info["arcs"]
    if not all(arcs.get(kind) for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")):
        die(f"{cell}/{pin} driving net {net['name']} has no delay or transition table against load")
    return cell, arcs


def glitch(nets, cells, margins, port_driver, port_load):
    vdd = margins["vdd"]
    loads = {}
    tables = {}
    for name, net in nets.items():
        loads[name] = net["total"] + pin_load(net, cells, port_load)
        tables[name] = driver_tables(net, cells, port_driver)

    # Output transition of each net, as an aggressor
    edges = {}
    for name, found in tables.items():
        if found is None:
            continue
        _, arcs = found
        edges[name] = (min(t.at(loads[name]) for t in arcs["rise_transition"]),
                       min(t.at(loads[name]) for t in arcs["fall_transition"]))

    results = {}
    for name, net in nets.items():
        found = tables[name]
        if found is None:
            continue
        if not any(d == "I" and i != "PIN" for i, _, d, _ in net["conns"]) \
                and not any(i == "PIN" and d == "O" for i, _, d, _ in net["conns"]):
            continue
        cell, arcs = found
        total = loads[name]
        row = {"cell": cell, "total": total, "coupling": net["coupling"]}
        for level, delay_kind, edge_index, margin in (("low", "cell_fall", 0, margins["low"]),
                                                      ("high", "cell_rise", 1, margins["high"])):
            holding = max(t.slope(total) for t in arcs[delay_kind]) / math.log(2)
            peak = 0.0
            for other, value in net["couplings"].items():
                if other not in edges:
                    die(f"aggressor {other} of net {name} has no driver with tables")
                peak += holding * value / (holding * total + edges[other][edge_index])
            peak = vdd * min(peak, net["coupling"] / total)
            row[level] = (peak, holding, peak / margin)
        results[name] = row
    return results


# ---------------------------------------------------------------------------
# Delay bound
# ---------------------------------------------------------------------------
FIGURE = re.compile(r"^CROSSTALK view (\S+) mode (\S+) corner (\S+) check (\S+) coupling (\S+) "
                    r"wns (\S+) tns (\S+) violations (\d+)$")
ANNOTATION = re.compile(r"^CROSSTALK unannotated drivers (\d+) loaded (\d+)$")
REFERENCE = re.compile(r"^CROSSTALK reference (\S+)$")


def read_run(item):
    key, _, prefix = item.partition("=")
    if not prefix:
        die(f"--runs {item}: want VIEW:MODE:CHECK=PREFIX")
    text = read_text(prefix + ".log")
    figures = [FIGURE.match(line) for line in text.splitlines()]
    figures = [m for m in figures if m]
    annotation = [ANNOTATION.match(line) for line in text.splitlines()]
    annotation = [m for m in annotation if m]
    reference = [m for m in map(REFERENCE.match, text.splitlines()) if m]
    if len(figures) != 1 or len(annotation) != 1 or len(reference) != 1:
        die(f"{prefix}.log has no figures; the run stopped or was not made")
    figure = figures[0]
    paths = []
    lines = read_text(prefix + "_nets.txt").splitlines()
    if not lines or not lines[-1].startswith("end "):
        die(f"{prefix}_nets.txt is cut off")
    for line in lines[:-1]:
        fields = line.split()
        if fields[0] == "path":
            paths.append({"slack": float(fields[1]), "endpoint": fields[2], "nets": []})
        elif fields[0] == "net" and paths:
            paths[-1]["nets"].append((fields[1], float(fields[2])))
        else:
            die(f"unparsed line in {prefix}_nets.txt: {line}")
    return {"key": key, "view": figure.group(1), "mode": figure.group(2), "corner": figure.group(3),
            "check": figure.group(4), "coupling": figure.group(5), "wns": float(figure.group(6)),
            "tns": float(figure.group(7)), "violations": int(figure.group(8)),
            "loaded_unannotated": int(annotation[0].group(2)), "reference": reference[0].group(1),
            "paths": paths}


def read_margins(path):
    margins = {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if fields[0] == "corner":
            margins["corner"], margins["vdd"] = fields[1], float(fields[3])
        elif fields[0] == "margin":
            margins["low"], margins["low_cell"] = float(fields[3]), fields[4]
            margins["high"], margins["high_cell"] = float(fields[6]), fields[7]
    if not all(key in margins for key in ("vdd", "low", "high")):
        die(f"{path} gives no margins")
    return margins


def port_environment(sdc):
    text = read_text(sdc)
    driver = re.search(r"set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)", text)
    load = re.search(r"set_load\s+([\d.]+)\s+\[all_outputs\]", text)
    if not driver or not load:
        die(f"{sdc} sets no driving cell or output load")
    return (driver.group(1), driver.group(2)), float(load.group(1))


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--runs", nargs="+", required=True, help="VIEW:MODE:CHECK=PREFIX of each timer run")
    parser.add_argument("--spef", nargs="+", required=True, help="CORNER=SPEF of the top")
    parser.add_argument("--partition-spef", nargs="+", required=True, help="CORNER=SPEF of the partition")
    parser.add_argument("--liberty", nargs="+", required=True, help="CORNER=LIB, cells and the partition's view")
    parser.add_argument("--margins", nargs="+", required=True, help="CORNER=FILE from noise_margin.py")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--references", nargs="+", required=True,
                        help="MODE:CORNER=FILE, the register that the top's sign-off counts port delays from")
    parser.add_argument("--source", default="")
    parser.add_argument("--table", required=True)
    parser.add_argument("--tsv", required=True)
    args = parser.parse_args()

    def by_corner(items):
        table = collections.defaultdict(list)
        for item in items:
            corner, _, path = item.partition("=")
            if not path:
                die(f"{item}: want CORNER=PATH")
            table[corner].append(path)
        return table

    runs = [read_run(item) for item in args.runs]
    spefs = by_corner(args.spef)
    partition_spefs = by_corner(args.partition_spef)
    liberties = by_corner(args.liberty)
    margin_files = by_corner(args.margins)
    port_driver, port_load = port_environment(args.sdc)
    corners = sorted(spefs, reverse=True)
    for corner in corners:
        for table, what in ((liberties, "Liberty"), (margin_files, "margins"), (partition_spefs, "partition SPEF")):
            if corner not in table:
                die(f"no {what} for corner {corner}")

    out = []
    failures = []
    references = {}
    for item in args.references:
        key, _, path = item.partition("=")
        references[key] = read_reference(key, path, failures)
    out.append(f"Crosstalk on the top: delay bound and glitch estimate ({args.source})")
    out.append("")

    # Delay bound
    out.append("1. Delay bound: setup with coupling x2, hold with coupling x0")
    out.append("")
    out.append(f"    {'View':6s} {'Mode':6s} {'Check':6s} {'Corner':6s} {'Coupling':>8s} {'WNS ps':>9s} "
               f"{'TNS ps':>11s} {'Endpoints':>9s}")
    for run in runs:
        out.append(f"    {run['view']:6s} {run['mode']:6s} {run['check']:6s} {run['corner']:6s} {run['coupling']:>8s} "
                   f"{run['wns']:9.1f} {run['tns']:11.1f} {run['violations']:9d}")
        if run["wns"] < 0:
            failures.append(f"{run['view']} {run['mode']} {run['check']} at {run['corner']}: WNS {run['wns']:.1f} ps")
        if run["loaded_unannotated"]:
            failures.append(f"{run['key']}: {run['loaded_unannotated']} loaded nets without parasitics")
        name = f"{run['mode']}:{run['corner']}"
        expected = references.get(name)
        if name not in references:
            failures.append(f"{run['key']}: no reference file for {run['mode']} at {run['corner']}")
        elif expected is not None and run["reference"] != expected:
            failures.append(f"{run['key']}: port delays count from {run['reference']}, "
                            f"the top's sign-off session from {expected}")
    out.append("")
    out.append("   Port delays count from these registers, as the runs read them")
    out.append("")
    for run in runs:
        out.append(f"    {run['view']:6s} {run['mode']:6s} {run['check']:6s} {run['corner']:6s} {run['reference']}")
    out.append("")

    # Glitch, with the SPEFs of every corner
    per_corner = {}
    top_nets = {}
    cells_by_corner = {}
    for corner in corners:
        nets = read_spef(spefs[corner][0])
        cells = read_liberties(liberties[corner])
        margins = read_margins(margin_files[corner][0])
        per_corner[corner] = (glitch(nets, cells, margins, port_driver, port_load), margins)
        top_nets[corner] = nets
        cells_by_corner[corner] = cells
    first = corners[0]
    classes = classify(top_nets[first], cells_by_corner[first])
    over = wires_over_partitions(args.def_path, args.partition_lef)

    # Coupling shares of the nets on the worst paths
    wanted = set()
    for run in runs:
        for path in run["paths"][:3]:
            for name, _ in path["nets"]:
                if "/" in name:
                    wanted.add(name.split("/", 1)[1])
    partition_nets = {corner: read_spef(partition_spefs[corner][0], keep=wanted) for corner in corners}

    def share(name, corner):
        if "/" in name:
            net = partition_nets[corner].get(name.split("/", 1)[1])
        else:
            net = top_nets[corner].get(name)
        if net is None:
            return None, None
        return net["coupling"], net["coupling"] / net["total"] if net["total"] else 0.0

    out.append("   Worst paths of each run: the stage delay that ends on each net with over")
    out.append("   1 fF of coupling, the coupling and its share of the net's capacitance in")
    out.append("   the SPEF, before scaling")
    out.append("")
    for run in runs:
        if not run["paths"]:
            continue
        out.append(f"   {run['view']} {run['mode']} {run['check']} at {run['corner']}:")
        for path in run["paths"][:3]:
            out.append(f"    slack {path['slack']:7.1f} ps  {path['endpoint']}")
            quiet = 0
            for name, stage in path["nets"]:
                coupling, fraction = share(name, run["corner"])
                if coupling is not None and coupling < 1.0:
                    quiet += 1
                    continue
                detail = f"{coupling:6.2f} fF {fraction * 100:5.1f}%" if coupling is not None else "   not in SPEF"
                label = classes.get(name, "partition") if "/" not in name else "partition"
                out.append(f"      {stage:7.1f} ps  {detail}  {name} ({label})")
            if quiet:
                out.append(f"      and {quiet} nets with less coupling")
        out.append("")

    out.append("2. Glitch estimate by net class, every loaded net of the top")
    out.append("")
    for corner in corners:
        results, margins = per_corner[corner]
        out.append(f"   {corner}: VDD {margins['vdd']:.2f} V, noise margin low {margins['low'] * 1000:.0f} mV "
                   f"({margins['low_cell']}), high {margins['high'] * 1000:.0f} mV ({margins['high_cell']})")
        out.append("")
        out.append(f"    {'Class':36s} {'Nets':>6s} {'Low mV':>7s} {'High mV':>7s} {'Worst/margin':>12s} {'Over':>5s}  Worst net")
        groups = collections.defaultdict(list)
        for name, row in results.items():
            groups[classes.get(name, "unresolved")].append(name)
            if name in over:
                groups[OVER_PARTITIONS].append(name)
        ordered = CLASSES + sorted(set(groups) - set(CLASSES) - {OVER_PARTITIONS}) + [OVER_PARTITIONS]
        for cls in ordered:
            names = groups.get(cls, [])
            if not names:
                continue
            worst = max(names, key=lambda n: max(results[n]["low"][2], results[n]["high"][2]))
            ratio = max(results[worst]["low"][2], results[worst]["high"][2])
            count = sum(1 for n in names if max(results[n]["low"][2], results[n]["high"][2]) > 1)
            low = max(results[n]["low"][0] for n in names) * 1000
            high = max(results[n]["high"][0] for n in names) * 1000
            out.append(f"    {cls:36s} {len(names):6d} {low:7.0f} {high:7.0f} {ratio:12.2f} {count:5d}  {worst}")
        total_over = [n for n in results if max(results[n]["low"][2], results[n]["high"][2]) > 1]
        out.append(f"    {'Total':36s} {len(results):6d} {'':7s} {'':7s} {'':12s} {len(total_over):5d}")
        out.append("")
        if total_over:
            failures.append(f"{len(total_over)} nets over the noise margin at {corner}")

        ranked = sorted(results, key=lambda n: -max(results[n]["low"][2], results[n]["high"][2]))
        out.append(f"   Worst nets at {corner}: peak held low and high (mV), holding resistance (kOhm),")
        out.append("   coupling and total capacitance (fF), driver")
        out.append("")
        for name in ranked[:12]:
            row = results[name]
            out.append(f"    {row['low'][0] * 1000:5.0f} {row['high'][0] * 1000:5.0f}  R {row['low'][1]:5.2f} {row['high'][1]:5.2f}"
                       f"  C {row['coupling']:6.2f} {row['total']:6.2f}  {row['cell']:24s} {name} ({classes.get(name)})")
        out.append("")

    out.append(f"Verdict: {'FAIL' if failures else 'PASS'}")
    out.extend(f"  {line}" for line in failures)

    with open(args.table, "w") as handle:
        handle.write("\n".join(out) + "\n")
    with open(args.tsv, "w") as handle:
        handle.write("corner\tnet\tclass\tover_partitions_um\tdriver\tcoupling_ff\ttotal_ff\t"
                     "peak_low_mv\tpeak_high_mv\tholding_low_kohm\tholding_high_kohm\tworst_over_margin\n")
        for corner in corners:
            results, _ = per_corner[corner]
            for name, row in sorted(results.items()):
                handle.write(f"{corner}\t{name}\t{classes.get(name)}\t{over.get(name, 0):.1f}\t{row['cell']}\t"
                             f"{row['coupling']:.3f}\t{row['total']:.3f}\t{row['low'][0] * 1000:.1f}\t"
                             f"{row['high'][0] * 1000:.1f}\t{row['low'][1]:.3f}\t{row['high'][1]:.3f}\t"
                             f"{max(row['low'][2], row['high'][2]):.3f}\n")
    print("\n".join(out))
    if failures:
        print("check_crosstalk: FAIL " + "; ".join(failures))
        sys.exit(1)
    print("check_crosstalk: PASS")


if __name__ == "__main__":
    main()
