"""Fan-in cones of an ECO's changed registers, from the resynthesized netlist.

No tool computes a functional patch, so the ECO stage copies logic from the
synthesis of the new RTL into the routed database. For every changed
register, this script walks back from its data and reset pins through the
combinational cells of the new netlist until it reaches a register, a port,
a macro or partition pin, or a tie cell. The cells it passes are written as
new cells, and each cone input as a reference to the database's object of
the same name, which the ECO stage resolves.

A gate whose structure, seen through buffers down to registers, ports,
macros and ties, equals a gate of the frozen design's synthesized netlist
is not copied: the cone reads that gate's output in the database, provided
the database still has the gate under its name and function. Buffers of the
new netlist are not copied either; the ECO's repair buffers the new nets.

Usage: python3 flow/eco_cones.py NETLIST BASE_NETLIST LIBERTY REGISTERS BASE_CELLS BASE_NETS OUTPUT_TCL

LIBERTY is a colon-separated list: the standard cells first, then the
views of the macros and the partition.

REGISTERS lists the changed registers' names, one pattern a line (* is a
wildcard), and 'net NAME' lines for nets that the cones take from the
database as they stand. BASE_CELLS lists the database's instances as
'name master' lines; a register of the new netlist that it lacks is a new
register. BASE_NETS lists the database's nets.
"""
import fnmatch
import random
import re
import sys

IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


def liberty_cells(path):
    """master -> {'pins': {pin: direction}, 'sequential': bool}"""
    cells = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
            if match:
                cell = {"pins": {}, "sequential": False}
                cells[match.group(1)] = cell
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?\s*;", line)
            if match and pin is not None:
                cell["pins"].setdefault(pin, match.group(1))
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and pin is not None:
                cell.setdefault("functions", {}).setdefault(pin, match.group(1))
                continue
            if re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line):
                cell["sequential"] = True
    return cells


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def split_bits(expression, widths):
    """A connection's nets, most significant bit first."""
    expression = expression.strip()
    if expression.startswith("{"):
        parts = []
        depth = 0
        current = ""
        for char in expression[1:-1]:
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
                continue
            depth += char == "{"
            depth -= char == "}"
            current += char
        parts.append(current)
        bits = []
        for part in parts:
            bits.extend(split_bits(part, widths))
        return bits
    if re.match(r"^\d+'[bh]", expression):
        raise SystemExit(f"eco_cones: a constant '{expression}' is connected to a cell; run hilomap first")
    match = re.match(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\[(\d+)\]$", expression)
    if match and not expression.startswith("\\"):
        return [f"{match.group(1)}[{match.group(2)}]"]
    match = re.match(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\[(\d+):(\d+)\]$", expression)
    if match:
        base = clean(match.group(1))
        high, low = int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
    name = clean(expression)
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    start = text.find(f"module {top}(")
    if start < 0:
        start = text.find(f"module {top} (")
    if start < 0:
        raise SystemExit(f"eco_cones: no module {top} in {path}")
    end = text.find("endmodule", start)
    body = text[start:end]
    widths = {}
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(" + IDENT + r")\s*;",
                             body, re.M):
        kind, high, low, name = match.groups()
        name = clean(name)
        if high is not None:
            widths[name] = (int(high), int(low))
        if kind != "wire":
            ports[name] = kind
    if re.search(r"^\s*assign\s", body, re.M):
        raise SystemExit("eco_cones: the netlist has assign statements, which this script does not read")
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(" + IDENT + r")\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body):
        master, name, connections = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            pin, expression = pin_match.groups()
            if expression.strip() == "":
                continue
            pins[pin] = split_bits(expression, widths)
        cells[clean(name)] = (master, pins)
    return ports, widths, cells


BUFFER = re.compile(r"sg13g2_buf_\d+$")
BANDS = (("and", 6), ("and", 3), ("and", 1), ("or", 3), ("or", 6))
BAND = 1024
WIDTH = BAND * len(BANDS)
MASK = (1 << WIDTH) - 1


def leaf_value(name):
    """A value of WIDTH patterns, drawn from the leaf's name. The patterns
    come in five bands whose bits are 1 with a chance of 1/64, 1/8, 1/2,
    7/8 and 63/64, so that decoders of a few bits set or clear (a word
    address equal to 0, one state of a machine) are met too: with even
    chances START's data input was 0 on every pattern, and its clear was
    taken for no change."""
    draw = random.Random(name)
    value = 0
    for index, (combine, count) in enumerate(BANDS):
        band = draw.getrandbits(BAND)
        for _ in range(count - 1):
            word = draw.getrandbits(BAND)
            band = band & word if combine == "and" else band | word
        value |= band << (index * BAND)
    return value


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", expression)
    return compile(expression, text, "eval")


def simulate(library, cells, drivers):
    """Each net's value on WIDTH random patterns of the registers, ports and
    macro outputs, which are drawn from their names so that both netlists
    see the same patterns."""
    values = {}
    compiled = {}
    for bit in drivers:
        if bit in values:
            continue
        stack = [bit]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            driver = drivers.get(net)
            if driver is None:
                values[net] = 0
                stack.pop()
                continue
            kind = driver[0]
            if kind == "port":
                values[net] = leaf_value("port " + net)
            elif kind == "macro":
                values[net] = leaf_value(f"macro {driver[1]} {driver[2]}")
            elif kind == "register":
                value = leaf_value(f"register {driver[1]}")
                values[net] = value if driver[2] == "Q" else ~value & MASK
            elif kind == "tie":
                values[net] = MASK if cells[driver[1]][0] == "sg13g2_tiehi" else 0
            else:
                master, pins = cells[driver[1]]
                info = library[master]
                missing = [bits[0] for pin, bits in pins.items()
                           if info["pins"][pin] != "output" and bits[0] not in values]
                if missing:
                    stack.extend(missing)
                    continue
                key = (master, driver[2])
                if key not in compiled:
                    compiled[key] = compile_function(info["functions"][driver[2]])
                inputs = {pin: values[bits[0]] for pin, bits in pins.items() if info["pins"][pin] != "output"}
                values[net] = eval(compiled[key], {}, {"v": inputs}) & MASK
            stack.pop()
    return values


def function(master):
    return re.sub(r"_\d+$", "", master)


# An AND on the present data net is taken only where the patterns show the
# new data input at 1 and the clear at work, each on this many patterns;
# otherwise the cone is copied, which is right by construction.
EVIDENCE = 16


def popcount(value):
    return bin(value).count("1")


def find_drivers(library, macros, ports, widths, cells):
    drivers = {}
    for name, kind in ports.items():
        if kind == "input":
            for bit in split_bits(name, widths):
                drivers[bit] = ("port", bit)
    for name, (master, pins) in cells.items():
        info = library.get(master)
        if info is None:
            raise SystemExit(f"eco_cones: no Liberty view of {master}")
        for pin, bits in pins.items():
            direction = info["pins"].get(pin)
            if direction is None and master in macros:
                bus = re.sub(r"\[\d+\]$", "", pin)
                direction = info["pins"].get(bus)
            if direction is None:
                raise SystemExit(f"eco_cones: {master} has no pin {pin} in its Liberty view")
            if direction != "output":
                continue
            if master in macros:
                width = len(bits)
                for index, bit in enumerate(bits):
                    drivers[bit] = ("macro", name, pin if width == 1 else f"{pin}[{width - 1 - index}]")
                continue
            kind = "tie" if master in ("sg13g2_tiehi", "sg13g2_tielo") else (
                "register" if info["sequential"] else "gate")
            drivers[bits[0]] = (kind, name, pin)
    return drivers


def main():
    if len(sys.argv) != 8:
        raise SystemExit(__doc__)
    (netlist_path, base_netlist_path, liberty_path, registers_path, base_path, nets_path,
     output_path) = sys.argv[1:]
    sys.setrecursionlimit(100000)
    library = {}
    macros = set()
    for index, path in enumerate(liberty_path.split(":")):
        cells_of_file = liberty_cells(path)
        library.update(cells_of_file)
        if index > 0:
            macros.update(cells_of_file)
    ports, widths, cells = read_netlist(netlist_path, "vre_top")
    base_ports, base_widths, base_cells_netlist = read_netlist(base_netlist_path, "vre_top")
    with open(registers_path) as handle:
        lines = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    patterns = [line for line in lines if not line.startswith("net ")]
    kept_nets = [line.split()[1] for line in lines if line.startswith("net ")]
    with open(base_path) as handle:
        base = dict(line.split()[:2] for line in handle if line.strip())
    with open(nets_path) as handle:
        base_nets = set(line.strip() for line in handle if line.strip())
    for net in kept_nets:
        if database_name(net) not in base_nets:
            raise SystemExit(f"eco_cones: the database has no net {net}")

    drivers = find_drivers(library, macros, ports, widths, cells)
    base_drivers = find_drivers(library, macros, base_ports, base_widths, base_cells_netlist)

    # STRUCTURE
    # A gate's key is its function (the master without its size) and the
    # keys of its inputs, through buffers. Registers, ports, macro pins and
    # ties are keyed by name.
    def structure(netlist_cells, netlist_drivers):
        keys = {}

        def key(bit):
            if bit in keys:
                if keys[bit] is None:
                    raise SystemExit(f"eco_cones: a combinational loop through {bit}")
                return keys[bit]
            keys[bit] = None
            driver = netlist_drivers.get(bit)
            if driver is None:
                result = ("undriven", bit)
            elif driver[0] == "gate":
                master, pins = netlist_cells[driver[1]]
                if BUFFER.match(master):
                    result = key(pins["A"][0])
                else:
                    inputs = tuple((pin, key(bits[0])) for pin, bits in sorted(pins.items())
                                   if library[master]["pins"][pin] != "output")
                    result = ("gate", function(master), driver[2], inputs)
            elif driver[0] == "tie":
                result = ("tie", netlist_cells[driver[1]][0])
            else:
                result = (driver[0],) + tuple(driver[1:])
            keys[bit] = result
            return result
        return key

    new_key = structure(cells, drivers)
    base_key = structure(base_cells_netlist, base_drivers)
    base_gates = {}
    for bit, driver in base_drivers.items():
        if driver[0] != "gate":
            continue
        master = base_cells_netlist[driver[1]][0]
        if BUFFER.match(master):
            continue
        if function(base.get(database_name(driver[1]), "")) == function(master):
            base_gates.setdefault(base_key(bit), driver)
    reused = set()
    copied_buffers = [0]

    # CHANGED REGISTERS
    registers = [name for name, (master, _) in cells.items()
                 if master in library and library[master]["sequential"]]
    changed = [name for name in registers if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    unmatched = [pattern for pattern in patterns
                 if not any(fnmatch.fnmatchcase(name, pattern) for name in registers)]
    if unmatched:
        raise SystemExit(f"eco_cones: no register matches {unmatched}")
    new_registers = [name for name in changed if database_name(name) not in base]
    kept = [name for name in changed if database_name(name) in base]

    # CONES
    cone = {}
    inputs = {}
    serial = [0]

    def reference(bit):
        if bit in inputs:
            return inputs[bit]
        driver = drivers.get(bit)
        if driver is None:
            raise SystemExit(f"eco_cones: net {bit} has no driver")
        kind = driver[0]
        if bit in kept_nets:
            key = f"net {{{database_name(bit)}}}"
        elif kind == "port":
            key = f"port {{{bit}}}"
        elif kind == "tie":
            key = "tie 1" if cells[driver[1]][0] == "sg13g2_tiehi" else "tie 0"
        elif kind == "register" and database_name(driver[1]) in base:
            key = f"pin {{{database_name(driver[1])}}} {driver[2]}"
        elif kind == "macro":
            key = f"pin {{{database_name(driver[1])}}} {{{database_name(driver[2])}}}"
        elif kind == "gate" and BUFFER.match(cells[driver[1]][0]):
            copied_buffers[0] += 1
            key = reference(cells[driver[1]][1]["A"][0])
        elif kind == "gate" and new_key(bit) in base_gates:
            base_driver = base_gates[new_key(bit)]
            reused.add(base_driver[1])
            key = f"pin {{{database_name(base_driver[1])}}} {base_driver[2]}"
        else:
            serial[0] += 1
            key = f"net eco_cfg_net_{serial[0]}"
            inputs[bit] = key
            walk(driver[1])
            return key
        inputs[bit] = key
        return key

    def walk(name):
        if name in cone:
            return
        master, pins = cells[name]
        cone[name] = None
        connections = {}
        info = library[master]
        for pin, bits in pins.items():
            direction = info["pins"][pin]
            if direction == "output":
                connections[pin] = ("out", bits[0])
            elif pin == "CLK" and info["sequential"]:
                connections[pin] = ("clock", bits[0])
            else:
                connections[pin] = ("in", reference(bits[0]))
        cone[name] = (master, connections)

    # PATCHES
    # A pin whose net has the base's structure keeps its net, and so does a
    # reset or other pin that computes the same on every pattern (a reset's
    # net is 1 or 0 on many of them). Where the new
    # data input is the base's ANDed with one net of the new logic on every
    # pattern, an AND gate on the register's present data net serves;
    # otherwise the pin takes a copy of its cone. Sign-off's equiv proves
    # the result.
    new_values = simulate(library, cells, drivers)
    base_values = simulate(library, base_cells_netlist, base_drivers)

    def and_term(net, base_value):
        target = new_values[net]
        seen = {net}
        frontier = [net]
        for _ in range(8):
            following = []
            for bit in frontier:
                driver = drivers.get(bit)
                if driver is None or driver[0] != "gate":
                    continue
                master, pins = cells[driver[1]]
                for pin, bits in pins.items():
                    if library[master]["pins"][pin] == "output" or bits[0] in seen:
                        continue
                    seen.add(bits[0])
                    following.append(bits[0])
                    if new_values[bits[0]] & base_value == target and new_values[bits[0]] != MASK:
                        return bits[0]
            frontier = following
        return None

    reconnect = {}
    counts = {"kept": 0, "and": 0, "cone": 0}
    for name in kept:
        master, pins = cells[name]
        info = library[master]
        base_pins = base_cells_netlist[name][1]
        for pin, bits in pins.items():
            if info["pins"][pin] == "output" or pin == "CLK":
                continue
            base_value = base_values[base_pins[pin][0]]
            new_value = new_values[bits[0]]
            if new_key(bits[0]) == base_key(base_pins[pin][0]) or (pin != "D" and new_value == base_value):
                counts["kept"] += 1
                continue
            term = None
            if pin == "D" and popcount(new_value) >= EVIDENCE and popcount(base_value & ~new_value & MASK) >= EVIDENCE:
                term = and_term(bits[0], base_value)
            if term is not None:
                counts["and"] += 1
                reconnect.setdefault(name, {})[pin] = f"and {reference(term)}"
            else:
                counts["cone"] += 1
                reconnect.setdefault(name, {})[pin] = reference(bits[0])
    for name in new_registers:
        walk(name)

    # OUTPUT
    # Each new cell's output net is the net that its cone references by the
    # new netlist's name, or a net of its own when no cone input reads it.
    with open(output_path, "w") as out:
        out.write("# Written by flow/eco_cones.py from the resynthesized netlist\n")
        braced = lambda names: " ".join("{" + database_name(name) + "}" for name in names)
        out.write(f"set eco_changed_registers [list {braced(kept)}]\n")
        out.write(f"set eco_new_registers [list {braced(new_registers)}]\n")
        out.write("set eco_cells {}\n")
        for name, (master, connections) in sorted(cone.items()):
            pins = []
            for pin, (direction, value) in sorted(connections.items()):
                if direction == "out":
                    value = inputs.get(value, "none")
                elif direction == "clock":
                    value = "clock"
                pins.append(f"{{{pin} {{{value}}}}}")
            out.write(f"lappend eco_cells [list {{{database_name(name)}}} {master} [list {' '.join(pins)}]]\n")
        out.write("set eco_reconnect {}\n")
        for name in sorted(reconnect):
            pins = " ".join(f"{{{pin} {{{value}}}}}" for pin, value in sorted(reconnect[name].items()))
            out.write(f"lappend eco_reconnect [list {{{database_name(name)}}} [list {pins}]]\n")
    gates = sum(1 for name in cone if name not in new_registers)
    print(f"eco_cones: {len(kept)} changed registers, {len(new_registers)} new registers, "
          f"{gates} cone gates, {sum(1 for v in inputs.values() if v.startswith('net eco'))} new nets, "
          f"{len(reused)} gates of the database read, {copied_buffers[0]} buffers passed over; "
          f"pins: {counts['kept']} keep their nets, {counts['and']} take an AND on their data net, "
          f"{counts['cone']} take a cone")


if __name__ == "__main__":
    main()
