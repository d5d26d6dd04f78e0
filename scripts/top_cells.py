#!/usr/bin/env python3
"""Cells that layout adds to the top, by net class, step and rule.

Reads the synthesized netlist and the DEF of each layout stage of the top
(placement, clock tree, route, final), and the LEFs for pin directions and
cell sizes. Every cell of the final DEF that synthesis did not write is
traced to the net that it serves: up through the other added buffers and
inverters to the net's own driver, and down to the net's own loads. The
driver and the loads name the net's class, the cell's name and the stage
that first holds it name the step that added it, and the repair log of that
step with the net's span and loads names the rule.

The report also counts the synthesized inverters that stand alone behind a
register's inverting output (a QN whose only other load, if any, is a scan
input), by unit, in the synthesized netlist and in the final layout.

Usage:
    top_cells.py --synth synth.v --stage place=place.def --stage cts=cts.def
                 --stage route=route.def --stage final=final.def
                 --lef CELLS.lef ... --out report.txt [--tsv cells.tsv]

Any file that can't be read, any component whose master has no LEF, and any
added cell that can't be traced stops the script with an error.
"""

import argparse
import collections
import re
import sys

# ---------------------------------------------------------------------------
# Classes of the top's nets
# ---------------------------------------------------------------------------
CLASSES = [
    "pass-through hops and ports",
    "ingress fan-out to the partitions",
    "candidate broadcast",
    "power/eigen return path",
    "report path",
    "scan chains and scan_en",
    "reset",
    "clock",
]

# Units of the spine by class
UNIT_CLASS = {
    "u_pass_through": "pass-through hops and ports",
    "u_ingress_router": "ingress fan-out to the partitions",
    "u_upper_forward": "ingress fan-out to the partitions",
    "u_centre_forward": "ingress fan-out to the partitions",
    "u_candidate_picker": "candidate broadcast",
    "g_row": "power/eigen return path",
    "u_centre_return": "power/eigen return path",
    "u_power_combiner": "power/eigen return path",
    "u_eigen_combiner": "power/eigen return path",
    "router_free": "power/eigen return path",
    "router_space": "power/eigen return path",
    "router_pop": "power/eigen return path",
    "u_report_queue": "report path",
    "u_detector": "report path",
    "u_reset_pipeline": "reset",
}

# Ports of the top and pins of a partition by class
PIN_CLASS = [
    (r"pass_(in|out)", "pass-through hops and ports"),
    (r"ingress_", "ingress fan-out to the partitions"),
    (r"(sample_|config_root|occasion_)", "ingress fan-out to the partitions"),
    (r"candidate_", "candidate broadcast"),
    (r"(power_|eigen_|profile_free)", "power/eigen return path"),
    (r"report_", "report path"),
    (r"scan_", "scan chains and scan_en"),
    (r"core_rst_n", "reset"),
    (r"core_clk", "clock"),
]

# Steps by the name prefix that they give their cells
STEP_PREFIX = [
    ("hop_repeater", "hop repeaters"),
    ("partition_input", "partition pin buffers"),
    ("partition_driver", "partition pin buffers"),
    ("partition_output", "partition pin buffers"),
    ("input", "port buffer (input)"),
    ("output", "port buffer (output)"),
    ("load_slew", "electrical repair"),
    ("fanout", "electrical repair (fan-out)"),
    ("rebuffer", "setup repair"),
    ("split", "setup repair"),
    ("hold", "hold repair"),
    ("clkbuf", "clock tree"),
    ("clock_", "clock tree"),
]

FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")


def die(message):
    sys.exit(f"top_cells: {message}")


def unescape(name):
    return name.replace("\\", "")


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------
def read_lefs(paths):
    """Masters: size in um and pin directions."""
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            die(f"can't read LEF {path}: {error}")
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[unescape(pin.group(1))] = direction.group(1) if direction else "INPUT"
            masters[name] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "pins": pins,
            }
    if not masters:
        die("no MACRO read from the LEFs")
    return masters


def read_synth(path):
    """Instance names and, for each, master and pin-to-net map."""
    try:
        text = open(path).read()
    except OSError as error:
        die(f"can't read netlist {path}: {error}")
    insts = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            pins[pin.group(1)] = unescape(pin.group(2).strip())
        insts[unescape(name.strip())] = (master, pins)
    if not insts:
        die(f"no instance read from {path}")
    return insts


def read_def(path, with_nets):
    """Components, pins, partition boxes, and for each net its connections
    and routed length by layer."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        die(f"can't read DEF {path}: {error}")
    units = None
    comps = {}
    ports = {}
    nets = {}
    section = None
    current = None
    statement = []
    for line in lines:
        stripped = line.strip()
        if units is None and stripped.startswith("UNITS DISTANCE MICRONS"):
            units = float(stripped.split()[3])
        if stripped.startswith("COMPONENTS "):
            section = "comp"
            continue
        if stripped.startswith("PINS "):
            section = "pins"
            continue
        if stripped.startswith("NETS ") and with_nets:
            section = "nets"
            continue
        if stripped.startswith("END COMPONENTS") or stripped.startswith("END PINS") \
                or stripped.startswith("END NETS"):
            section = None
            continue
        if section == "comp" and stripped.startswith("- "):
            fields = stripped.split()
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", stripped)
            comps[unescape(fields[1])] = {
                "master": fields[2],
                "xy": (int(place.group(1)), int(place.group(2))) if place else None,
                "orient": place.group(3) if place else None,
            }
        elif section == "pins":
            if stripped.startswith("- "):
                current = unescape(stripped.split()[1])
                ports[current] = {"dir": None, "xy": None}
            if current and "+ DIRECTION" in stripped:
                ports[current]["dir"] = stripped.split("+ DIRECTION")[1].split()[0]
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", stripped)
            if current and place:
                ports[current]["xy"] = (int(place.group(1)), int(place.group(2)))
        elif section == "nets":
            statement.append(stripped)
            if stripped.endswith(";"):
                parse_net(" ".join(statement), nets)
                statement = []
    if units is None:
        die(f"{path} has no UNITS line")
    if not comps:
        die(f"{path} has no components")
    if with_nets and not nets:
        die(f"{path} has no nets")
    return {"units": units, "comps": comps, "ports": ports, "nets": nets}


def parse_net(text, nets):
    head = re.match(r"- (\S+)", text)
    if not head:
        die(f"unparsed net statement: {text[:80]}")
    name = unescape(head.group(1))
    route_start = text.find("+ ")
    conn_text = text[:route_start] if route_start >= 0 else text
    conns = []
    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", conn_text[len(head.group(0)):]):
        conns.append((unescape(inst), unescape(pin)))
    segments = []
    if "+ ROUTED" in text:
        wiring = text[text.find("+ ROUTED") + len("+ ROUTED"):]
        for part in re.split(r"\bNEW\b", wiring):
            tokens = part.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            points = []
            index = 1
            while index < len(tokens):
                if tokens[index] == "(":
                    close = tokens.index(")", index)
                    coords = tokens[index + 1:close]
                    last = points[-1] if points else (0, 0)
                    x = last[0] if coords[0] == "*" else int(coords[0])
                    y = last[1] if coords[1] == "*" else int(coords[1])
                    points.append((x, y))
                    index = close + 1
                elif tokens[index] in ("RECT", "VIRTUAL"):
                    break
                else:
                    index += 1
            for start, end in zip(points, points[1:]):
                segments.append((layer, start, end))
    nets[name] = {"conns": conns, "segments": segments}


# ---------------------------------------------------------------------------
# Analysis
# ---------------------------------------------------------------------------
def step_of(name):
    for prefix, step in STEP_PREFIX:
        if name.startswith(prefix):
            return step
    return None


def unit_of(name):
    return re.split(r"[./\[]", name, maxsplit=1)[0]


def pin_class(pin):
    for pattern, cls in PIN_CLASS:
        if re.match(pattern, pin):
            return cls
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--synth", required=True)
    parser.add_argument("--stage", action="append", required=True,
                        help="NAME=DEF, in flow order; the last is the final layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--log", action="append", default=[],
                        help="NAME=LOG of a stage, whose repair counts are quoted")
    parser.add_argument("--repair-messages", required=True,
                        help="regular expression of the log lines that --log quotes")
    parser.add_argument("--cure-message", required=True,
                        help="text by which a stage's log shows a crosstalk cure")
    parser.add_argument("--max-fanout", type=int, default=32)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tsv")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    synth = read_synth(args.synth)
    stages = []
    for item in args.stage:
        name, _, path = item.partition("=")
        if not path:
            die(f"--stage {item}: want NAME=DEF")
        stages.append((name, path))
    first_seen = {}
    for index, (name, path) in enumerate(stages):
        layout = read_def(path, with_nets=index == len(stages) - 1)
        for comp in layout["comps"]:
            first_seen.setdefault(comp, name)
    final = layout
    dbu = final["units"]
    comps = final["comps"]
    nets = final["nets"]

    for comp, info in comps.items():
        if info["master"] not in masters:
            die(f"no LEF for master {info['master']} of {comp}")

    # Connectivity: pin -> net, net -> driver and loads
    pin_net = {}
    driver = {}
    loads = collections.defaultdict(list)
    for net, info in nets.items():
        for inst, pin in info["conns"]:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                direction = final["ports"].get(pin, {}).get("dir")
                if direction == "INPUT":
                    driver[net] = (inst, pin)
                else:
                    loads[net].append((inst, pin))
                continue
            master = masters[comps[inst]["master"]]
            direction = master["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def added(inst):
        return inst != "PIN" and inst not in synth and not FILL.match(comps[inst]["master"])

    def is_repeater(inst):
        master = comps[inst]["master"]
        return re.match(r"^(BUF|INV|HB|CKINV|CKBUF)", master) is not None

    inst_pins = collections.defaultdict(dict)
    for (inst, pin), net in pin_net.items():
        if inst != "PIN":
            inst_pins[inst][pin] = net

    def out_net(inst):
        for pin, net in inst_pins[inst].items():
            if masters[comps[inst]["master"]]["pins"].get(pin) == "OUTPUT":
                return net
        return None

    def in_nets(inst):
        return [net for pin, net in inst_pins[inst].items()
                if masters[comps[inst]["master"]]["pins"].get(pin) == "INPUT"]

    # Tree of an added repeater: root net and own loads
    def root_of(net):
        seen = set()
        while True:
            if net in seen:
                die(f"loop of added repeaters at net {net}")
            seen.add(net)
            source = driver.get(net)
            if source is None:
                return net, None
            inst = source[0]
            if inst != "PIN" and added(inst) and is_repeater(inst):
                inputs = in_nets(inst)
                if len(inputs) != 1:
                    die(f"added repeater {inst} has {len(inputs)} inputs")
                net = inputs[0]
                continue
            return net, source

    tree_cache = {}

    def tree_of(root):
        if root in tree_cache:
            return tree_cache[root]
        tree_nets = []
        sinks = []
        cells = []
        stack = [root]
        while stack:
            net = stack.pop()
            tree_nets.append(net)
            for inst, pin in loads.get(net, []):
                if inst != "PIN" and added(inst) and is_repeater(inst):
                    cells.append(inst)
                    following = out_net(inst)
                    if following:
                        stack.append(following)
                else:
                    sinks.append((inst, pin))
        tree_cache[root] = (tree_nets, sinks, cells)
        return tree_cache[root]

    # Class of a tree from its driver and its own loads; synthesized logic
    # without a unit name is resolved through its nearest named registers.
    def named_class(inst, pin, forward, depth=0):
        if inst == "PIN":
            return pin_class(pin)
        master = comps[inst]["master"]
        if masters[master]["size"][0] > 20:      # a partition
            return pin_class(pin)
        if pin in ("CLK",) or master.startswith(("CKINV", "CKBUF")) and depth == 0:
            pass
        unit = unit_of(inst)
        if unit in UNIT_CLASS:
            return UNIT_CLASS[unit]
        if unit.startswith("clk") or unit.startswith("clock_"):
            return "clock"
        if depth > 6:
            return None
        nets_next = [out_net(inst)] if forward else in_nets(inst)
        found = collections.Counter()
        for net in nets_next:
            if net is None:
                continue
            ends = loads.get(net, []) if forward else [driver.get(net)]
            for end in ends:
                if end is None:
                    continue
                cls = named_class(end[0], end[1], forward, depth + 1)
                if cls:
                    found[cls] += 1
        return found.most_common(1)[0][0] if found else None

    def tree_class(source, sinks):
        if any(pin == "CLK" for _, pin in sinks) or (source and source[1] in ("GCLK",)):
            return "clock"
        if sinks and all(pin in ("SI", "SE") for _, pin in sinks):
            return "scan chains and scan_en"
        # A partition's pins name the class of nets into or out of it
        for inst, pin in sinks + ([source] if source else []):
            if inst != "PIN" and masters[comps[inst]["master"]]["size"][0] > 20:
                cls = pin_class(pin)
                if cls:
                    return cls
        for inst, pin in ([source] if source else []) + sinks:
            if inst == "PIN":
                cls = pin_class(pin)
                if cls:
                    return cls
        found = collections.Counter()
        if source:
            cls = named_class(source[0], source[1], forward=False)
            if cls:
                found[cls] += 2
        for inst, pin in sinks:
            if pin in ("SI", "SE"):
                continue
            cls = named_class(inst, pin, forward=True)
            if cls:
                found[cls] += 1
        return found.most_common(1)[0][0] if found else "unresolved"

    # Partition boxes, for wire over blocks
    blocks = []
    for inst, info in comps.items():
        width, height = masters[info["master"]]["size"]
        if width > 20 and info["xy"]:
            x, y = info["xy"]
            if info["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            blocks.append((x, y, x + width * dbu, y + height * dbu))

    def over_block(start, end):
        mx, my = (start[0] + end[0]) / 2, (start[1] + end[1]) / 2
        return any(x0 < mx < x1 and y0 < my < y1 for x0, y0, x1, y1 in blocks)

    def layer_group(layer):
        return {"M1": "M1-M3", "M2": "M1-M3", "M3": "M1-M3", "M4": "M4-M5",
                "M5": "M4-M5", "M6": "M6-M7", "M7": "M6-M7"}.get(layer, "other")

    def point_of(inst, pin):
        if inst == "PIN":
            return final["ports"][pin]["xy"]
        return comps[inst]["xy"]

    # ---------------------------------------------------------------------
    # Every added cell
    # ---------------------------------------------------------------------
    rows = []
    trees = {}
    for inst in sorted(comps):
        if not added(inst):
            continue
        step = step_of(inst)
        if step is None:
            die(f"added cell {inst} ({comps[inst]['master']}) has no known step prefix")
        stage = first_seen.get(inst, "?")
        if step == "clock tree" or not is_repeater(inst):
            cls = "clock" if step == "clock tree" else None
            if cls is None:
                inputs = in_nets(inst)
                root, source = root_of(inputs[0]) if inputs else (None, None)
                _, sinks, _ = tree_of(root) if root else ([], [], [])
                cls = tree_class(source, sinks)
            rows.append((inst, comps[inst]["master"], stage, step, cls, "clock tree" if cls == "clock" else "", None))
            continue
        inputs = in_nets(inst)
        if len(inputs) != 1:
            die(f"added repeater {inst} has {len(inputs)} inputs")
        root, source = root_of(inputs[0])
        tree_nets, sinks, _ = tree_of(root)
        cls = tree_class(source, sinks)
        trees[root] = (source, sinks, tree_nets, cls)
        rows.append((inst, comps[inst]["master"], stage, step, cls, None, root))

    # Rule of each added cell
    def tree_facts(root):
        source, sinks, tree_nets, cls = trees[root]
        points = [p for p in [point_of(*source) if source else None] + [point_of(*s) for s in sinks] if p]
        span = 0.0
        if points:
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            span = (max(xs) - min(xs) + max(ys) - min(ys)) / dbu
        into = any(inst != "PIN" and masters[comps[inst]["master"]]["size"][0] > 20 for inst, _ in sinks)
        length = collections.Counter()
        over = 0.0
        for net in tree_nets:
            for layer, start, end in nets[net]["segments"]:
                run = (abs(end[0] - start[0]) + abs(end[1] - start[1])) / dbu
                length[layer_group(layer)] += run
                if over_block(start, end):
                    over += run
        return span, into, len(sinks), length, over

    facts = {root: tree_facts(root) for root in trees}

    # The route stage's noise cure shows in its log by its own message
    noise_cures = False
    for item in args.log:
        path = item.partition("=")[2]
        try:
            noise_cures |= args.cure_message in open(path).read()
        except OSError as error:
            die(f"can't read log {path}: {error}")

    def rule_of(step, stage, root):
        if step == "hop repeaters":
            return "slew on the hop's global route"
        if step.startswith("port buffer"):
            return "every switching port is buffered"
        if step == "partition pin buffers":
            return "the partition's assumed pin transition and load"
        if step == "hold repair":
            return "hold"
        if step == "setup repair":
            return "setup"
        if step == "clock tree":
            return "clock tree"
        span, into, fanout, length, over = facts[root]
        if fanout > args.max_fanout:
            return "fan-out"
        if stage in ("route", "final"):
            # On global routes the repair counts 'nets into or over blocks
            # that need sharper edges' (its noise cure) and long wires
            # apart; the log lines quoted above give the split.
            return "noise cure or wire length" if noise_cures else "slew or wire length on routes"
        if span > 100:
            return "slew or wire length, span over 100 um"
        return "slew or capacitance"

    table = []
    for inst, master, stage, step, cls, rule, root in rows:
        if rule is None:
            rule = rule_of(step, stage, root)
        table.append((inst, master, stage, step, cls, rule, root))

    # ---------------------------------------------------------------------
    # Inverters alone behind a register's inverting output
    # ---------------------------------------------------------------------
    def lone_inverters_synth():
        net_loads = collections.defaultdict(list)
        qn_nets = {}
        for name, (master, pins) in synth.items():
            for pin, net in pins.items():
                if FLOP.match(master) and pin == "QN":
                    qn_nets[net] = name
                elif pin in ("A", "B", "C", "D", "SI", "SE", "CLK", "RESET", "SET") or len(pin) <= 3:
                    net_loads[net].append((name, master, pin))
        counts = collections.Counter()
        for net, reg in qn_nets.items():
            users = [u for u in net_loads.get(net, []) if u[2] != "SI"]
            if len(users) == 1 and users[0][1].startswith("INV"):
                counts[unit_of(reg)] += 1
        return counts

    def lone_inverters_final():
        counts = collections.Counter()
        for net in nets:
            source = driver.get(net)
            if not source or source[0] == "PIN" or source[1] != "QN":
                continue
            users = [u for u in loads.get(net, []) if u[1] != "SI"]
            if len(users) == 1 and users[0][0] != "PIN" and users[0][0] in synth \
                    and comps[users[0][0]]["master"].startswith("INV"):
                counts[unit_of(source[0])] += 1
        return counts

    # ---------------------------------------------------------------------
    # Report
    # ---------------------------------------------------------------------
    out = []
    own = [c for c in comps if c not in ("PIN",) and not FILL.match(comps[c]["master"])
           and masters[comps[c]["master"]]["size"][0] <= 20]
    synthesized = [c for c in own if c in synth]
    out.append("Cells that layout adds to the top, by net class, step and rule")
    out.append("")
    out.append(f"Final layout: {len(own):,} own cells ({len(synthesized):,} from synthesis, "
               f"{len(own) - len(synthesized):,} added by layout)")
    out.append("")

    by_step = collections.Counter((r[3], r[2]) for r in table)
    out.append("1. Added cells by step and the stage that first holds them")
    out.append("")
    out.append(f"    {'Step':32s} " + " ".join(f"{s:>8s}" for s, _ in stages) + f" {'Total':>8s}")
    for step in sorted({r[3] for r in table}):
        counts = [by_step[(step, s)] for s, _ in stages]
        out.append(f"    {step:32s} " + " ".join(f"{c:8,d}" for c in counts) + f" {sum(counts):8,d}")
    totals = [sum(by_step[(step, s)] for step in {r[3] for r in table}) for s, _ in stages]
    out.append(f"    {'Total':32s} " + " ".join(f"{c:8,d}" for c in totals) + f" {sum(totals):8,d}")
    out.append("")

    for name, path in [item.partition("=")[::2] for item in args.log]:
        try:
            text = open(path).read()
        except OSError as error:
            die(f"can't read log {path}: {error}")
        lines = [l for l in text.splitlines()
                 if re.search(args.repair_messages, l)]
        out.append(f"   Repair messages of the {name} stage:")
        out.extend(f"     {l.strip()}" for l in lines)
        out.append("")

    out.append("2. Added cells by net class and rule")
    out.append("")
    rules = sorted({r[5] for r in table})
    classes = CLASSES + sorted({r[4] for r in table} - set(CLASSES))
    by_class_rule = collections.Counter((r[4], r[5]) for r in table)
    header = f"    {'Class':36s} {'Cells':>7s}  by rule"
    out.append(header)
    for cls in classes:
        total = sum(by_class_rule[(cls, rule)] for rule in rules)
        if not total:
            continue
        parts = ", ".join(f"{rule} {by_class_rule[(cls, rule)]:,}" for rule in rules if by_class_rule[(cls, rule)])
        out.append(f"    {cls:36s} {total:7,d}  {parts}")
    out.append(f"    {'Total':36s} {len(table):7,d}")
    out.append("")

    out.append("3. Nets that hold added repeaters, by class: routed wire of the buffered")
    out.append("   trees (um, by layer pair), wire over partitions, and the trees' spans")
    out.append("")
    out.append(f"    {'Class':36s} {'Trees':>6s} {'Cells':>7s} {'M1-M3':>9s} {'M4-M5':>9s} {'M6-M7':>9s} "
               f"{'Over':>8s} {'Span avg':>8s} {'Span max':>8s} {'Into':>5s}")
    cells_by_root = collections.Counter(r[6] for r in table if r[6])
    for cls in classes:
        roots = [root for root, tree in trees.items() if tree[3] == cls]
        if not roots:
            continue
        length = collections.Counter()
        over = 0.0
        spans = []
        into = 0
        for root in roots:
            span, into_block, _, wire, over_wire = facts[root]
            length.update(wire)
            over += over_wire
            spans.append(span)
            into += into_block
        cells = sum(cells_by_root[root] for root in roots)
        out.append(f"    {cls:36s} {len(roots):6,d} {cells:7,d} {length['M1-M3']:9,.0f} {length['M4-M5']:9,.0f} "
                   f"{length['M6-M7']:9,.0f} {over:8,.0f} {sum(spans) / len(spans):8.1f} {max(spans):8.1f} {into:5,d}")
    out.append("")
    out.append("   Span: half perimeter of the tree's driver and own loads. Into: trees")
    out.append("   with a load on a partition pin. Over: routed wire above a partition.")
    out.append("")

    out.append("4. Added cells per buffered tree, by class (trees with 1, 2, 3, 4-7, 8+ cells)")
    out.append("")
    for cls in classes:
        roots = [root for root, tree in trees.items() if tree[3] == cls]
        if not roots:
            continue
        hist = collections.Counter()
        for root in roots:
            n = cells_by_root[root]
            hist["1" if n == 1 else "2" if n == 2 else "3" if n == 3 else "4-7" if n < 8 else "8+"] += 1
        out.append(f"    {cls:36s} " + "  ".join(f"{k}: {hist[k]:,}" for k in ("1", "2", "3", "4-7", "8+")))
    out.append("")

    out.append("5. Synthesized inverters alone behind a register's inverting output, by unit")
    out.append("")
    synth_counts = lone_inverters_synth()
    final_counts = lone_inverters_final()
    out.append(f"    {'Unit':28s} {'Synthesis':>10s} {'Final':>8s}")
    for unit in sorted(set(synth_counts) | set(final_counts), key=lambda u: -synth_counts[u]):
        out.append(f"    {unit:28s} {synth_counts[unit]:10,d} {final_counts[unit]:8,d}")
    out.append(f"    {'Total':28s} {sum(synth_counts.values()):10,d} {sum(final_counts.values()):8,d}")
    out.append("")
    unresolved = sum(1 for r in table if r[4] == "unresolved")
    out.append(f"Unresolved cells: {unresolved}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    if args.tsv:
        with open(args.tsv, "w") as handle:
            handle.write("cell\tmaster\tstage\tstep\tclass\trule\troot_net\n")
            for row in table:
                handle.write("\t".join(str(x) for x in row) + "\n")
    print("\n".join(out))
    if unresolved:
        die(f"{unresolved} added cells have no class")


if __name__ == "__main__":
    main()
