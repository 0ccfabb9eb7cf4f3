import re
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},;.:=#])
""", re.S | re.X)


class NetlistError(Exception):
    pass


def tokens(text, source):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{source}:{line}: cannot read {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        found.append((kind, value))
    return found


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdD])([0-9a-fA-FxXzZ_]+)", text)
    if not match:
        width, base, digits = 32, "d", text
    else:
        width = int(match.group(1) or 32)
        base, digits = match.group(2).lower(), match.group(3).replace("_", "").lower()
    if base == "d":
        bits = format(int(digits), "b")
    elif base == "h":
        bits = "".join("xxxx" if digit == "x" else "zzzz" if digit == "z" else format(int(digit, 16), "04b")
                       for digit in digits)
    else:
        bits = digits
    bits = bits[-width:].rjust(width, "x" if bits[0] == "x" else "z" if bits[0] == "z" else "0")
    return [f"1'b{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self, direction=None):
        return [bit for name in self.port_order
                if direction is None or self.directions[name] == direction
                for bit in self.bits(name)]


class Reader:
    def __init__(self, items, source):
        self.items = items
        self.source = source
        self.position = 0

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError(f"{self.source}: ends inside a module")
        kind, value = self.items[self.position]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.source}: expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def number(self):
        return int(self.take())

    def range(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        kind, value = self.items[self.position]
        self.position += 1
        if kind == "number":
            return constant_bits(value)
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.source}: unexpected {value!r} in a connection")
        if self.peek() != "[":
            return module.bits(value)
        self.take("[")
        high = self.number()
        if self.peek() == ":":
            self.take(":")
            low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{value}[{high}]"]


def read_modules(paths):
    modules = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise NetlistError(f"cannot read {path}")
        reader = Reader(tokens(path.read_text(), str(path)), str(path))
        while reader.peek() is not None:
            if reader.take() != "module":
                raise NetlistError(f"{path}: text outside a module")
            module = read_module(reader)
            if module.name in modules:
                raise NetlistError(f"{path}: module {module.name} is defined twice")
            modules[module.name] = module
    return modules


def read_module(reader):
    module = Module(reader.take())
    reader.take("(")
    while reader.peek() != ")":
        name = reader.take()
        if name != ",":
            module.port_order.append(name)
    reader.take(")")
    reader.take(";")
    while True:
        word = reader.take()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            if reader.peek() == "wire":
                reader.take()
            bus = reader.range() if reader.peek() == "[" else None
            while True:
                name = reader.take()
                if bus:
                    module.ranges[name] = bus
                if word != "wire":
                    module.directions[name] = word
                if reader.take() == ";":
                    break
        elif word == "assign":
            left = reader.expression(module)
            reader.take("=")
            right = reader.expression(module)
            reader.take(";")
            if len(left) != len(right):
                raise NetlistError(f"{reader.source}: assign of {len(right)} bits to {len(left)}")
            module.assigns += zip(left, right)
        else:
            if reader.peek() == "#":
                raise NetlistError(f"{reader.source}: parameters on instance of {word}")
            name = reader.take()
            reader.take("(")
            pins = {}
            while reader.peek() != ")":
                if reader.take() == ",":
                    continue
                pin = reader.take()
                reader.take("(")
                pins[pin] = reader.expression(module) if reader.peek() != ")" else []
                reader.take(")")
            reader.take(")")
            reader.take(";")
            module.instances.append((word, name, pins))
    missing = [name for name in module.port_order if name not in module.directions]
    if missing:
        raise NetlistError(f"module {module.name} has no direction for {missing[:5]}")
    return module


def cell_outputs(model_path):
    """Output pins of each cell in a Verilog model library."""
    outputs = {}
    for match in re.finditer(r"^module\s+(\w+).*?^endmodule", Path(model_path).read_text(), re.S | re.M):
        names = re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([\w\s,]+);", match.group(0), re.M)
        outputs[match.group(1)] = {name.strip() for group in names for name in group.split(",")}
    return outputs


class Flat:
    """A netlist flattened below one top module, with every bit of a net merged."""

    def __init__(self, modules, top, outputs):
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlists")
        self.modules = modules
        self.outputs = outputs
        self.parent = {}
        self.cells = {}
        self.top = modules[top]
        self.expand(self.top, "", {})
        self.loads = {}
        self.drivers = {}
        for name, (cell, pins) in self.cells.items():
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    net = self.find(bit)
                    if pin in outputs.get(cell, ()):
                        self.drivers.setdefault(net, []).append((name, pin, index))
                    else:
                        self.loads.setdefault(net, []).append((name, pin, index))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # Constants and top-level names stay the representative of a merged net.
        if second.startswith("1'b") or "/" not in second and "/" in first:
            first, second = second, first
        self.parent[first] = second

    def expand(self, module, prefix, bound):
        def local(bit):
            return bit if bit.startswith("1'b") else bound.get(bit, prefix + bit)

        for left, right in module.assigns:
            self.join(local(left), local(right))
        for cell, name, pins in module.instances:
            if cell in self.modules:
                child = self.modules[cell]
                child_bound = {}
                for pin, bits in pins.items():
                    port_bits = child.bits(pin)
                    if len(port_bits) != len(bits):
                        raise NetlistError(f"{prefix}{name}.{pin}: {len(bits)} bits on a {len(port_bits)}-bit port")
                    for port_bit, bit in zip(port_bits, bits):
                        child_bound[port_bit] = local(bit)
                self.expand(child, f"{prefix}{name}/", child_bound)
            else:
                if cell not in self.outputs:
                    raise NetlistError(f"{prefix}{name}: no model for cell {cell}")
                self.cells[prefix + name] = (cell, {pin: [local(bit) for bit in bits] for pin, bits in pins.items()})

    def names_of(self, net):
        """Every name merged into the net."""
        if not hasattr(self, "aliases"):
            self.aliases = {}
            for bit in self.parent:
                self.aliases.setdefault(self.find(bit), set()).add(bit)
        return self.aliases.get(net, set()) | {net}
