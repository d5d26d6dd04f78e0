# ============================================================================
# check_netlist.py: gate netlist reader and graph for the checks
# ============================================================================

import re
from pathlib import Path


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------
# Names follow the ASAP7 library: a flop's data pin is D, its scan pins SI
# and SE, and QN inverts.
CELL_CLASSES = [
    (r"^(TAPCELL|FILLER|FILLERxp|DECAP)", "physical"),
    (r"^TIE(HI|LO)", "tie"),
    (r"^(BUFx|HB\dx)", "buffer"),
    (r"^(INVx|CKINVDCx)", "inverter"),
    (r"^ICGx", "clock_gate"),
    (r"^(DFF|SDF)", "flop"),
    (r"^(DHL|DLL)", "latch"),
]


def cell_class(master, library):
    if master in library and library[master]["class"] == "BLOCK":
        return "macro"
    for pattern, name in CELL_CLASSES:
        if re.match(pattern, master):
            return name
    return "logic"


def flavor(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    return {"R": "RVT", "L": "LVT", "SL": "SLVT"}[match.group(1)] if match else None


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lef(paths):
    library = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise CheckError(f"LEF {path} is missing")
        macro = None
        pin = None
        for line in path.read_text().splitlines():
            words = line.replace(";", " ;").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "class": None, "pins": {}}
                library[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None and macro["class"] is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                macro["pins"][pin]["direction"] = words[1].lower()
            elif pin and words[0] == "USE":
                macro["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not library:
        raise CheckError("no LEF macros read")
    return library


def lef_files(platform_dir, extra=()):
    lef_dir = Path(platform_dir) / "lef"
    names = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_256x32.lef", "fakeregfile_128x64.lef"]
    return [lef_dir / name for name in names] + [Path(name) for name in extra]


# ----------------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<space>\s+) |
    (?P<comment>//[^\n]*|/\*.*?\*/) |
    (?P<escaped>\\\S+) |
    (?P<number>\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+) |
    (?P<name>[A-Za-z_][\w$]*) |
    (?P<symbol>[()\[\]{},;:.=\#])
""", re.VERBOSE | re.DOTALL)

PLAIN_NAME = re.compile(r"^[A-Za-z_][\w$]*$")


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line += text.count("\n", position, match.start())
            raise CheckError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind in ("space", "comment"):
            line += value.count("\n")
        elif kind == "escaped":
            body = value[1:]
            tokens.append(("name", body if PLAIN_NAME.match(body) else value, line))
        else:
            tokens.append((kind, value, line))
        position = match.end()
    if position != len(text):
        raise CheckError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
    return tokens


def constant_bits(text):
    match = re.match(r"^(\d*)'[sS]?([bBhHdD])([0-9a-fA-FxXzZ_]+)$", text)
    if not match:
        raise CheckError(f"constant {text} not understood")
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "h": 16, "d": 10}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise CheckError(f"constant {text} holds x or z")
    value = int(digits, base)
    return [f"<const{(value >> bit) & 1}>" for bit in range(width - 1, -1, -1)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self):
        return {name: self.bits(name) for name in self.ports}


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else ("end", "", -1)

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise CheckError(f"{self.path}: unexpected end of file")
        if expected is not None and token[1] != expected:
            raise CheckError(f"{self.path}:{token[2]}: expected {expected!r}, found {token[1]!r}")
        self.index += 1
        return token

    def fail(self, message):
        raise CheckError(f"{self.path}:{self.peek()[2]}: {message}")

    def modules(self):
        modules = {}
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                self.fail(f"unparsed statement at {self.peek()[1]!r}")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                token = self.take()
                if token[0] == "name":
                    module.ports[token[1]] = None
                elif token[1] != ",":
                    self.fail("port list not understood")
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()[1]
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif word == "assign":
                self.assign(module)
            elif self.peek()[0] == "name":
                self.instance(module)
            else:
                self.fail(f"unparsed statement at {word!r}")

    def declaration(self, module):
        kind = self.take()[1]
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        bus = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            bus = (msb, lsb)
        while True:
            name = self.take()[1]
            if bus:
                module.ranges[name] = bus
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
            token = self.take()
            if token[1] == ";":
                return
            if token[1] != ",":
                self.fail("declaration not understood")

    def assign(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            self.fail("assignment widths differ")
        module.assigns.extend(zip(left, right))

    def instance(self, module):
        master = self.take()[1]
        if self.peek()[1] == "#":
            self.fail(f"parameterized instance of {master}")
        name = self.take()[1].lstrip("\\")
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def expression(self, module):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        if token[0] == "number":
            self.take()
            return constant_bits(token[1])
        if token[0] != "name":
            self.fail(f"expression not understood at {token[1]!r}")
        name = self.take()[1]
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        msb = int(self.take()[1])
        if self.peek()[1] == ":":
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        self.take("]")
        return [f"{name}[{msb}]"]


def read_verilog(paths):
    modules = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise CheckError(f"netlist {path} is missing")
        text = path.read_text()
        modules.update(Parser(tokenize(text, path), path).modules())
    return modules


# ----------------------------------------------------------------------------
# Flat graph
# ----------------------------------------------------------------------------
class Graph:

    def __init__(self, modules, top, library):
        if top not in modules:
            raise CheckError(f"netlist holds no module {top}")
        self.library = library
        self.parent = {}
        self.instances = {}
        self.ports = {}
        top_module = modules[top]
        for name, direction in top_module.ports.items():
            if direction is None:
                raise CheckError(f"port {name} of {top} has no direction")
            for bit in top_module.bits(name):
                self.ports[bit] = direction
        self.expand(modules, top_module, "")
        self.build()

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("<const"):
                first, second = second, first
            self.parent[second] = first

    def expand(self, modules, module, prefix):
        def local(bit):
            return bit if bit.startswith("<const") else prefix + bit

        for left, right in module.assigns:
            self.join(local(left), local(right))
        for master, name, pins in module.instances:
            path = prefix + name
            if master in modules:
                child = modules[master]
                child_bits = child.port_bits()
                for pin, bits in pins.items():
                    if pin not in child_bits:
                        raise CheckError(f"{path}: {master} has no port {pin}")
                    if bits and len(bits) != len(child_bits[pin]):
                        raise CheckError(f"{path}.{pin}: {len(bits)} bits for {len(child_bits[pin])}")
                    for outer, inner in zip(bits, child_bits[pin]):
                        self.join(local(outer), f"{path}/{inner}")
                self.expand(modules, child, path + "/")
                continue
            if master not in self.library:
                raise CheckError(f"{path}: no view of {master}")
            cell_pins = self.library[master]["pins"]
            connections = {}
            for pin, bits in pins.items():
                if not bits:
                    continue
                if len(bits) == 1 and pin in cell_pins:
                    connections[pin] = local(bits[0])
                    continue
                for index, bit in enumerate(reversed(bits)):
                    bit_pin = f"{pin}[{index}]"
                    if bit_pin not in cell_pins:
                        raise CheckError(f"{path}: {master} has no pin {bit_pin}")
                    connections[bit_pin] = local(bit)
            self.instances[path] = (master, connections)

    def build(self):
        self.drivers = {}
        self.loads = {}
        for bit, direction in self.ports.items():
            net = self.find(bit)
            if direction == "input":
                self.drivers.setdefault(net, []).append(("port", bit))
            else:
                self.loads.setdefault(net, []).append(("port", bit))
        for path, (master, connections) in self.instances.items():
            cell_pins = self.library[master]["pins"]
            for pin, bit in connections.items():
                info = cell_pins[pin]
                if info["use"] in ("POWER", "GROUND"):
                    continue
                net = self.find(bit)
                if info["direction"] == "output":
                    self.drivers.setdefault(net, []).append((path, pin))
                else:
                    self.loads.setdefault(net, []).append((path, pin))

    def net_of(self, path, pin):
        master, connections = self.instances[path]
        if pin not in connections:
            return None
        return self.find(connections[pin])

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if net.startswith("<const"):
            return ("const", net)
        if len(drivers) != 1:
            raise CheckError(f"net {net} has {len(drivers)} drivers")
        return drivers[0]

    def master(self, path):
        return self.instances[path][0]

    def kind(self, path):
        return cell_class(self.master(path), self.library)


def flop_output(graph, path):
    connections = graph.instances[path][1]
    for pin, inverting in (("QN", True), ("Q", False)):
        if pin in connections:
            return pin, inverting
    raise CheckError(f"{path}: flop without Q or QN")


def single_input(graph, path):
    master, connections = graph.instances[path]
    pins = graph.library[master]["pins"]
    inputs = [pin for pin in connections if pins[pin]["direction"] == "input" and pins[pin]["use"] == "SIGNAL"]
    if len(inputs) != 1:
        raise CheckError(f"{path}: {master} has {len(inputs)} signal inputs")
    return graph.net_of(path, inputs[0])
