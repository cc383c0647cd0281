import os
import re
from dataclasses import dataclass, field

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
MODEL_DIR = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVOURS = ("R", "L", "SL")
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")


class NetlistError(Exception):
    pass


# CELL LIBRARY

@dataclass
class Cell:
    name: str
    pins: dict                 # pin name -> "input" or "output"
    function: str = ""         # "buf" or "not" for a single-input repeater
    sequential: bool = False


def read_cells(model_dir=MODEL_DIR):
    """Pin directions of every ASAP7 cell in every threshold flavour, from the kit's RVT models."""
    cells = {}
    for file_name in MODEL_FILES:
        path = os.path.join(model_dir, file_name)
        if not os.path.isfile(path):
            raise NetlistError("cell models not found: %s" % path)
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            name, body = match.group(1), match.group(3)
            base = CELL_NAME.match(name)
            if not base:
                continue
            pins = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]*);", body, re.M):
                for pin in names.split(","):
                    pins[pin.strip()] = direction
            function_part = body.split("// Timing")[0]
            primitives = re.findall(r"^\s*(\w+)\s*\(([^)]*)\)\s*;", function_part, re.M)
            function = ""
            if len(primitives) == 1 and primitives[0][0] in ("buf", "not"):
                terminals = [t.strip() for t in primitives[0][1].split(",")]
                if len(terminals) == 2 and all(t in pins for t in terminals):
                    function = primitives[0][0]
            sequential = "notifier" in body
            for flavour in FLAVOURS:
                renamed = "%s_ASAP7_75t_%s" % (base.group(1), flavour)
                cells[renamed] = Cell(renamed, pins, function, sequential)
    if not cells:
        raise NetlistError("no cells read from %s" % model_dir)
    return cells


# TOKENS

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|`[^\n]*)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<other>.)
""", re.X | re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group(kind)
        if kind == "escaped":
            kind, value = "name", value[1:]
        elif kind == "other":
            raise NetlistError("unexpected character %r at offset %d" % (value, match.start()))
        yield kind, value, match.start(), match.end()


def constant_bits(text):
    """Bits of a constant, most significant first, as '0', '1', 'x' or 'z'."""
    if "'" not in text:
        size, base, digits = 32, "d", text
    else:
        size_text, rest = text.split("'")
        rest = rest.lstrip("sS")
        base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
        size = int(size_text) if size_text else 32
    if base == "d":
        bits = bin(int(digits))[2:]
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("z" if digit == "?" else digit) * step
            else:
                bits += format(int(digit, 16), "0%db" % step)
    pad = bits[0] if bits and bits[0] in "xz" else "0"
    bits = (pad * size + bits)[-size:]
    return list(bits)


# NETLIST

@dataclass
class Instance:
    cell: str
    name: str
    pins: dict                    # pin name -> list of bits, most significant first
    start: int = 0                # source offsets of the whole statement
    end: int = 0


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)     # declared vectors: name -> (msb, lsb)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)    # (left bits, right bits)
    body: int = 0                                  # offset just after the module header
    end: int = 0                                   # offset of endmodule

    def port_bits(self, port):
        if port in self.ranges:
            msb, lsb = self.ranges[port]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (port, i) for i in range(msb, lsb + step, step)]
        return [port]


CONSTANT = "'"   # bit names that start with a quote are constants: "'0", "'1", "'x", "'z"


class Parser:
    def __init__(self, text):
        self.text = text
        self.stream = list(tokens(text))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.stream[index] if index < len(self.stream) else ("end", "", len(self.text), len(self.text))

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError("unexpected end of file")
        if value is not None and token[1] != value:
            raise NetlistError("expected %r, found %r at offset %d" % (value, token[1], token[2]))
        self.position += 1
        return token

    def skip_to(self, value):
        while self.take()[1] != value:
            pass

    def parse(self):
        modules = {}
        while self.peek()[0] != "end":
            if self.take()[1] == "module":
                module = self.module()
                modules[module.name] = module
        return modules

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            raise NetlistError("parameterized module %s is not a netlist" % module.name)
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value, _, _ = self.take()
                if kind == "name":
                    if value in ("input", "output", "inout", "wire"):
                        raise NetlistError("module %s: ANSI port lists are not supported" % module.name)
                    module.ports.append(value)
            self.take(")")
        module.body = self.take(";")[3]
        while True:
            kind, value, start, _ = self.peek()
            if value == "endmodule":
                module.end = start
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"):
                self.declaration(module)
            elif value == "assign":
                self.assign(module)
            elif kind == "name":
                self.instance(module)
            else:
                raise NetlistError("module %s: unexpected %r at offset %d" % (module.name, value, start))

    def declaration(self, module):
        keyword = self.take()[1]
        declared_range = None
        if self.peek()[1] in ("wire", "reg"):
            self.take()
        if self.peek()[1] == "[":
            declared_range = self.range()
        while True:
            name = self.take()[1]
            if declared_range:
                module.ranges[name] = declared_range
            if keyword in ("input", "output", "inout"):
                module.directions[name] = keyword
            elif keyword in ("supply0", "supply1"):
                module.assigns.append((module.port_bits(name), [CONSTANT + keyword[-1]]))
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError("bad declaration in module %s" % module.name)

    def assign(self, module):
        self.take("assign")
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                right = (["'0"] * len(left) + right)[-len(left):]
            module.assigns.append((left, right))
            if self.take()[1] == ";":
                return

    def instance(self, module):
        _, cell, start, _ = self.take()
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                value = self.take()[1]
                depth += {"(": 1, ")": -1}.get(value, 0)
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            if self.peek()[1] != ".":
                raise NetlistError("instance %s: positional connections are not supported" % name)
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        end = self.take(";")[3]
        module.instances.append(Instance(cell, name, pins, start, end))

    def expression(self, module):
        kind, value, start, _ = self.take()
        if value == "{":
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take()[1])
                self.take("{")
                inner = self.concatenation(module)
                self.take("}")
                return inner * count
            bits = self.concatenation(module)
            self.take("}")
            return bits
        if kind == "number":
            return [CONSTANT + bit for bit in constant_bits(value)]
        if kind != "name":
            raise NetlistError("unexpected %r in an expression at offset %d" % (value, start))
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return ["%s[%d]" % (value, i) for i in range(high, low + step, step)]
            self.take("]")
            return ["%s[%d]" % (value, high)]
        return module.port_bits(value)

    def concatenation(self, module):
        bits = []
        while True:
            bits.extend(self.expression(module))
            if self.peek()[1] != ",":
                return bits
            self.take(",")


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def verilog_bit(module, bit):
    """Source text of one bit, as a select of a declared vector or as a scalar name."""
    match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
    if match and match.group(1) in module.ranges:
        return "%s[%s]" % (verilog_name(match.group(1)), match.group(2))
    return verilog_name(bit)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    return Parser(text).parse(), text


# CONNECTIVITY

class Connectivity:
    """Bit-level nets of one module, with assign statements joining their two sides."""

    def __init__(self, module, cells, blocks=None):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(a, b)
        self.drivers = {}
        self.loads = {}
        blocks = blocks or {}
        for instance in module.instances:
            if instance.cell in cells:
                directions = cells[instance.cell].pins
            elif instance.cell in blocks:
                directions = blocks[instance.cell].directions
            else:
                raise NetlistError("instance %s: no model for cell %s" % (instance.name, instance.cell))
            for pin, bits in instance.pins.items():
                if not bits:
                    continue
                if pin not in directions:
                    raise NetlistError("instance %s: cell %s has no pin %s" % (instance.name, instance.cell, pin))
                if instance.cell in blocks:
                    names = blocks[instance.cell].port_bits(pin)
                    if len(names) != len(bits):
                        raise NetlistError("instance %s: pin %s has %d bits, connection %d" % (
                            instance.name, pin, len(names), len(bits)))
                else:
                    names = [pin] * len(bits)
                table = self.drivers if directions[pin] == "output" else self.loads
                for pin_bit, bit in zip(names, bits):
                    table.setdefault(self.net(bit), []).append((instance, pin_bit))
        for port in module.ports:
            direction = module.directions.get(port)
            table = self.drivers if direction == "input" else self.loads
            for bit in module.port_bits(port):
                table.setdefault(self.net(bit), []).append((None, bit))

    def net(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, a, b):
        a, b = self.net(a), self.net(b)
        if a == b:
            return
        # A constant stays the representative, so that a tied net reads as its value.
        if b.startswith(CONSTANT):
            a, b = b, a
        self.parent[b] = a


def enable_root(connectivity, cells, net):
    """Walks back from an enable pin through buffers and inverters to the net that drives them."""
    parity = 0
    repeaters = 0
    while True:
        drivers = connectivity.drivers.get(net, [])
        if net.startswith(CONSTANT) or len(drivers) != 1:
            return net, parity, repeaters, drivers
        instance, pin = drivers[0]
        cell = cells.get(instance.cell) if instance else None
        if cell is None or not cell.function:
            return net, parity, repeaters, drivers
        source = [p for p, direction in cell.pins.items() if direction == "input"][0]
        net = connectivity.net(instance.pins[source][0])
        parity ^= cell.function == "not"
        repeaters += 1
