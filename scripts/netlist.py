import gzip
import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>.)
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value


def constant_bits(text):
    width, _, digits = text.partition("'")
    base = digits[0].lower()
    digits = digits[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if d == "x" else "zzzz" if d == "z" else format(int(d, 16), "04b") for d in digits)
    elif base == "o":
        bits = "".join("xxx" if d == "x" else "zzz" if d == "z" else format(int(d, 8), "03b") for d in digits)
    else:
        bits = format(int(digits), "b")
    width = int(width) if width else 32
    bits = bits.rjust(width, "0")[-width:]
    return ["1'b" + bit for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction for bit in self.bits(port)]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else ("end", "")

    def take(self, expected=None):
        item = self.peek()
        if expected is not None and item[1] != expected:
            raise SyntaxError(f"expected '{expected}', found '{item[1]}' at token {self.position}")
        self.position += 1
        return item

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.peek()[1] == "module":
                module = self.module()
                found[module.name] = module
            else:
                self.take()
        return found

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.take()
                if kind in ("name", "escaped") and value not in ("input", "output", "inout", "wire", "logic"):
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if kind == "end":
                raise SyntaxError(f"module {module.name} has no endmodule")
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif value == "assign":
                self.assignment(module)
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                raise SyntaxError(f"unexpected '{value}' in module {module.name}")

    def declaration(self, module):
        direction = self.take()[1]
        if self.peek()[1] in ("wire", "logic"):
            self.take()
        span = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()[1]
            if span is not None:
                module.ranges[name] = span
            if direction in ("input", "output", "inout"):
                module.directions[name] = direction
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(";")
            return

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take()[1])
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.take("}")
                return bits
        self.take()
        if kind == "number":
            return constant_bits(value) if "'" in value else constant_bits(f"32'd{value}")
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take()
                second = int(self.take()[1])
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{value}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{value}[{first}]"]
        return module.bits(value)

    def assignment(self, module):
        self.take("assign")
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                right = (["1'b0"] * len(left) + right)[-len(left):]
            module.assigns += list(zip(left, right))
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(";")
            return

    def instance(self, module):
        master = self.take()[1]
        if self.peek()[1] == "#":
            depth = 0
            while True:
                value = self.take()[1]
                depth += value == "("
                depth -= value == ")"
                if depth == 0 and value == ")":
                    break
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances[name] = (master, pins)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_verilog(path):
    return Parser(read_text(path)).modules()


def read_lef_pins(path):
    """pin directions of every macro, with bus pins as name[index]"""
    cells = {}
    cell = pin = None
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            cell = cells.setdefault(words[1], {})
        elif words[0] == "PIN" and cell is not None:
            pin = words[1]
        elif words[0] == "DIRECTION" and cell is not None and pin is not None:
            cell[pin] = words[1].lower()
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return cells


class Library:
    """pin directions and bus orders of cells and blocks"""

    def __init__(self):
        self.pins = {}

    def add_lef(self, path):
        for cell, pins in read_lef_pins(path).items():
            self.pins[cell] = {pin: {"input": "input", "output": "output"}.get(direction, "inout")
                               for pin, direction in pins.items()}

    def add_module(self, module):
        self.pins[module.name] = {bit: module.directions[port] for port in module.ports for bit in module.bits(port)}

    def pin_bits(self, cell, pin, width):
        pins = self.pins.get(cell, {})
        if pin in pins and width == 1:
            return [pin]
        indexes = sorted((int(m.group(1)) for p in pins if (m := re.fullmatch(re.escape(pin) + r"\[(\d+)\]", p))),
                         reverse=True)
        if len(indexes) != width:
            raise KeyError(f"{cell}/{pin}: {width} bits connected, {len(indexes)} known")
        return [f"{pin}[{index}]" for index in indexes]

    def direction(self, cell, pin):
        return self.pins.get(cell, {}).get(pin)


class Netlist:
    """one module flattened to bit nets, with drivers and loads"""

    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.parent = {}
        for left, right in module.assigns:
            self.union(left, right)
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in module.instances.items():
            if master not in library.pins:
                raise KeyError(f"no pin directions for {master} (instance {name})")
            connections = {}
            for pin, bits in pins.items():
                if not bits:
                    continue
                for pin_bit, net in zip(library.pin_bits(master, pin, len(bits)), bits):
                    net = self.find(net)
                    connections[pin_bit] = net
                    direction = library.direction(master, pin_bit)
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((name, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
            self.instances[name] = (master, connections)
        for bit in module.port_bits("input"):
            self.drivers.setdefault(self.find(bit), []).append(("", bit))
        for bit in module.port_bits("output"):
            self.loads.setdefault(self.find(bit), []).append(("", bit))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if first.startswith("1'b"):
            first, second = second, first
        self.parent[first] = second

    def net(self, instance, pin):
        return self.instances[instance][1].get(pin)

    def port_net(self, bit):
        return self.find(bit)

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        return drivers[0] if len(drivers) == 1 else None
