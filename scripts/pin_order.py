#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

# Interfaces of each level by port name, with the edge that they belong on.
# Supply nets have no edge, since their pins are straps of the grid.
INTERFACES = {
    "vre_top": [
        *[(f"channel {n}", rf"^(ch{n}_.+|ch_rclk{n})$", "south") for n in range(4)],
        ("AXI4 write", r"^m_axi_", "south"),
        ("AXI4-Lite", r"^s_axil_", "west"),
        ("interrupt", r"^irq$", "west"),
        ("clocks", r"^(core_clk|cfg_clk|scan_clk)$", "west"),
        ("resets", r"^(core_rst_n|cfg_rst_n)$", "west"),
        ("scan", r"^(scan_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$", "west"),
        ("supply", r"^(VDD|VSS)$", None),
    ],
    "vre_channel": [
        ("flash PHY", r"^(phy_.+|ch_rclk|ch_rst_n)$", "south"),
        ("read request", r"^req_", "south"),
        ("core clock and reset", r"^(core_clk|core_rst_n)$", "north"),
        ("command", r"^cmd_", "north"),
        ("report", r"^rpt_", "north"),
        ("chunk output", r"^out_", "north"),
        ("settings", r"^cfg_", "north"),
        ("status", r"^sts_", "north"),
        ("scan", r"^scan_", "north"),
        ("supply", r"^(VDD|VSS)$", None),
    ],
}
SOUTH_ORDER = {
    "vre_top": ["channel 0", "channel 1", "AXI4 write", "channel 2", "channel 3"],
    "vre_channel": ["flash PHY", "read request"],
}
SUPPLY_LAYER = {"vre_top": "TopMetal2", "vre_channel": "TopMetal1"}
SIDES = ["south", "west", "north", "east"]

# DEF orientations as maps of a shape's corner around the placement point.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.ports = []


def tokens_of(lines):
    """Tokens of the PINS section with their line numbers."""
    for number, line in lines:
        for token in line.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split():
            yield token, number


def statements(lines):
    statement = []
    for token, number in tokens_of(lines):
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append((token, number))
    if statement:
        yield statement


def read_point(items, index):
    """x and y of '( x y )' at index, and the index after it."""
    words = [token for token, _ in items[index:index + 4]]
    if len(words) < 4 or words[0] != "(" or words[3] != ")" \
            or not all(re.fullmatch(r"-?\d+", word) for word in words[1:3]):
        raise ValueError(f"expected a point '( x y )' at line {items[min(index, len(items) - 1)][1]}")
    return int(words[1]), int(words[2]), index + 4


def read_pin(items):
    """A pin statement, with its ports as shapes and placements."""
    if len(items) < 2 or items[0][0] != "-":
        raise ValueError(f"line {items[0][1]} does not start a pin")
    pin = Pin(items[1][0])
    port = None
    index = 2
    while index < len(items):
        token, number = items[index]
        if token != "+" or index + 1 >= len(items):
            raise ValueError(f"cannot read '{token}' at line {number}")
        keyword = items[index + 1][0]
        index += 2
        if keyword in ("NET", "DIRECTION", "USE", "LAYER") and index >= len(items):
            raise ValueError(f"'+ {keyword}' has no value at line {number}")
        if keyword == "NET":
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "DIRECTION":
            pin.direction = items[index][0]
            index += 1
        elif keyword == "USE":
            pin.use = items[index][0]
            index += 1
        elif keyword == "PORT":
            port = {"shapes": [], "placement": None}
            pin.ports.append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "placement": None}
                pin.ports.append(port)
            layer = items[index][0]
            x1, y1, index = read_point(items, index + 1)
            x2, y2, index = read_point(items, index)
            port["shapes"].append((layer, x1, y1, x2, y2))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if port is None:
                port = {"shapes": [], "placement": None}
                pin.ports.append(port)
            x, y, index = read_point(items, index)
            orientation = items[index][0] if index < len(items) else ""
            if orientation not in ORIENTATIONS:
                raise ValueError(f"unknown orientation '{orientation}' at line {number}")
            port["placement"] = (x, y, orientation)
            index += 1
        else:
            raise ValueError(f"cannot read '+ {keyword}' at line {number}")
    return pin


def read_def(path):
    """Design name, units, die box and pins of a DEF file."""
    header = {}
    section = []
    declared = None
    in_pins = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if in_pins:
                if text == "END PINS":
                    break
                section.append((number, text))
                continue
            if text.startswith("DESIGN ") and "design" not in header:
                header["design"] = text.split()[1]
            elif text.startswith("UNITS DISTANCE MICRONS") and "units" not in header:
                header["units"] = int(text.split()[3])
            elif text.startswith("DIEAREA") and "die" not in header:
                points = [int(value) for value in re.findall(r"-?\d+", text)]
                xs, ys = points[0::2], points[1::2]
                header["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif re.match(r"^PINS \d+ ;$", text):
                declared = int(text.split()[1])
                in_pins = True
        else:
            if in_pins:
                raise ValueError("the PINS section has no END PINS")
    missing = [key for key in ("design", "units", "die") if key not in header]
    if missing:
        raise ValueError(f"no {', '.join(missing)} statement before the pins")
    if declared is None:
        raise ValueError("no PINS section")

    pins = []
    problems = []
    for items in statements(section):
        try:
            pins.append(read_pin(items))
        except ValueError as error:
            problems.append(str(error))
    return header, declared, pins, problems


def place_shapes(pin):
    """Absolute shapes of a pin as (layer, x1, y1, x2, y2) in database units."""
    shapes = []
    for port in pin.ports:
        if port["placement"] is None:
            raise ValueError(f"{pin.name} has a port without a placement")
        x, y, orientation = port["placement"]
        turn = ORIENTATIONS[orientation]
        for layer, x1, y1, x2, y2 in port["shapes"]:
            corners = [turn(x1, y1), turn(x2, y2)]
            xs = [x + point[0] for point in corners]
            ys = [y + point[1] for point in corners]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    if not shapes:
        raise ValueError(f"{pin.name} has no shape")
    return shapes


def edges_touched(box, die):
    _, x1, y1, x2, y2 = box
    touched = []
    if y1 <= die[1]:
        touched.append("south")
    if x1 <= die[0]:
        touched.append("west")
    if y2 >= die[3]:
        touched.append("north")
    if x2 >= die[2]:
        touched.append("east")
    return touched


def outermost(shapes):
    """Shapes of a supply pin that no other of its shapes contains."""
    unique = list(dict.fromkeys(shapes))
    return [shape for shape in unique
            if not any(other != shape and other[0] == shape[0] and other[1] <= shape[1] and other[2] <= shape[2]
                       and other[3] >= shape[3] and other[4] >= shape[4] for other in unique)]


def slug(name):
    return re.sub(r"\W+", "_", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="CSV file to write")
    parser.add_argument("def_file")
    args = parser.parse_args()
    failed = 0

    def report(item, ok, detail):
        nonlocal failed
        print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
        failed += not ok

    # DEF
    try:
        header, declared, pins, problems = read_def(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL parse: {error}")
        return 1
    for problem in problems:
        report("parse", False, problem)
    if problems:
        return 1
    design = header["design"]
    if design not in INTERFACES:
        print(f"FAIL design: no interfaces are known for {design}")
        return 1
    scale = float(header["units"])
    die = header["die"]
    print(f"INFO {design}: die {die[2] / scale:.2f} x {die[3] / scale:.2f} um")
    report("pins", len(pins) == declared, f"{len(pins)} pins read, {declared} declared")

    # INTERFACES
    members = {name: [] for name, _, _ in INTERFACES[design]}
    strays = []
    for pin in pins:
        claims = [name for name, pattern, _ in INTERFACES[design] if re.search(pattern, pin.name)]
        if len(claims) != 1:
            strays.append(f"{pin.name} ({', '.join(claims) or 'none'})")
            continue
        try:
            shapes = place_shapes(pin)
        except ValueError as error:
            report(f"placed_{pin.name}", False, str(error))
            continue
        if pin.use in ("POWER", "GROUND"):
            members[claims[0]].extend((pin, shape) for shape in outermost(shapes))
        else:
            layers = " ".join(sorted({shape[0] for shape in shapes}))
            members[claims[0]].append((pin, (layers, min(shape[1] for shape in shapes),
                                             min(shape[2] for shape in shapes), max(shape[3] for shape in shapes),
                                             max(shape[4] for shape in shapes))))
    report("claimed", not strays, f"{len(pins) - len(strays)} of {len(pins)} ports belong to exactly one "
           f"interface{'; not ' + ', '.join(strays[:6]) if strays else ''}")

    # SIDES
    rows = []
    for name, _, expected in INTERFACES[design]:
        if not members[name]:
            report(f"side_{slug(name)}", False, "no port")
            continue
        wrong = []
        for pin, box in members[name]:
            side = "+".join(edges_touched(box, die)) or "inside"
            rows.append((pin, name, side, box))
            if expected and side != expected:
                wrong.append(f"{pin.name} ({side})")
        layers = sorted({box[0] for _, box in members[name]})
        if expected is None:
            nets = sorted({pin.name for pin, _ in members[name]})
            print(f"INFO {name}: {', '.join(nets)}, {len(members[name])} shapes on {', '.join(layers)}")
            continue
        along = [(box[1] + box[3] if expected in ("south", "north") else box[2] + box[4]) / 2 / scale
                 for _, box in members[name]]
        axis = "x" if expected in ("south", "north") else "y"
        report(f"side_{slug(name)}", not wrong,
               f"{len(members[name]) - len(wrong)} of {len(members[name])} ports on the {expected} edge, "
               f"{axis} {min(along):.2f} to {max(along):.2f} um, {', '.join(layers)}"
               f"{'; not ' + ', '.join(wrong[:6]) if wrong else ''}")

    # SUPPLY
    for net in ("VDD", "VSS"):
        layers = sorted({box[0] for pin, box in members["supply"] if pin.name == net})
        report(f"supply_{net}", layers == [SUPPLY_LAYER[design]],
               f"pin shapes on {', '.join(layers) or 'no layer'}, expected {SUPPLY_LAYER[design]}")

    # SOUTH ORDER
    # Runs of one interface along the south edge, west to east.
    south = sorted((box[1] + box[3], name) for pin, name, side, box in rows
                   if side == "south" and pin.use not in ("POWER", "GROUND"))
    runs = []
    for _, name in south:
        if not runs or runs[-1] != name:
            runs.append(name)
    expected = SOUTH_ORDER[design]
    report("south_order", runs == expected,
           f"{', '.join(runs) or 'no port'} from west to east, expected {', '.join(expected)}")

    # TABLE
    # Signal ports edge by edge along the outline, then the supply straps.
    def order(row):
        pin, _, side, box = row
        if pin.use in ("POWER", "GROUND"):
            return (len(SIDES) + 1, pin.name, box[2], box[1])
        first = side.split("+")[0]
        rank = SIDES.index(first) if first in SIDES else len(SIDES)
        return (rank, "", box[1] if first in ("south", "north") else box[2], box[2])

    table = Path(args.table)
    table.parent.mkdir(parents=True, exist_ok=True)
    with table.open("w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["port", "direction", "interface", "side", "layer", "x_um", "y_um", "width_um", "height_um"])
        for pin, name, side, box in sorted(rows, key=order):
            layer, x1, y1, x2, y2 = box
            writer.writerow([pin.name, (pin.direction or "").lower(), name, side, layer,
                             f"{(x1 + x2) / 2 / scale:.3f}", f"{(y1 + y2) / 2 / scale:.3f}",
                             f"{(x2 - x1) / scale:.3f}", f"{(y2 - y1) / scale:.3f}"])
    print(f"INFO table: {len(rows)} rows in {table}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
