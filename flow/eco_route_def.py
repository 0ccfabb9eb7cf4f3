import argparse
import re
import sys


def def_units(path):
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return int(words[3])
            if words[:1] == ["COMPONENTS"]:
                break
    sys.exit(f"eco_route_def: no distance units in {path}")


def layer_widths(lef_paths, units):
    widths = {}
    for path in lef_paths:
        layer = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                keyword = words[0].upper()
                if keyword == "LAYER" and len(words) == 2:
                    layer = words[1]
                elif keyword == "END" and len(words) == 2 and words[1] == layer:
                    layer = None
                elif layer and keyword == "WIDTH" and layer not in widths:
                    widths[layer] = float(words[1])
    return {name: int(round(width * units)) for name, width in widths.items()}


def sections(path):
    """Yields (section, kind, text) for every line of the DEF, with each
    entry of NETS and SPECIALNETS joined into one text."""
    section = None
    entry = []
    with open(path) as stream:
        for line in stream:
            words = line.split(None, 1)
            if section is None and words and words[0] in ("NETS", "SPECIALNETS"):
                section = words[0]
                yield section, "HEAD", line
                continue
            if section and words and words[0] == "END":
                section = None
                yield None, "TAIL", line
                continue
            if section:
                entry.append(line)
                if line.rstrip().endswith(";"):
                    yield section, "ENTRY", "".join(entry)
                    entry = []
                continue
            yield None, "LINE", line


def split_entry(text):
    """Returns name, the head (connections and attributes) and the routing
    statements of one NETS entry, each routing statement a token list."""
    tokens = text.replace(";", " ").split()
    name = tokens[1]
    head = []
    routing = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index += 2
            statement = []
            while index < len(tokens) and tokens[index] != "+":
                statement.append(tokens[index])
                index += 1
            routing.append(statement)
        else:
            head.append(token)
            index += 1
    return name, head, routing


def paths(statement):
    """Splits a routing statement into paths: (layer, taper, items), where an
    item is ('P', x, y, ext or None), ('V', name) or ('R', dx1, dy1, dx2, dy2)."""
    result = []
    index = 0
    while index < len(statement):
        layer = statement[index]
        taper = statement[index + 1] in ("TAPER", "TAPERRULE")
        index += 1
        items = []
        x = y = None
        while index < len(statement) and statement[index] != "NEW":
            token = statement[index]
            if token == "(":
                close = statement.index(")", index)
                values = statement[index + 1:close]
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                ext = int(values[2]) if len(values) > 2 else None
                items.append(("P", x, y, ext))
                index = close + 1
            elif token == "RECT":
                values = [int(value) for value in statement[index + 2:index + 6]]
                items.append(("R", *values))
                index += 7
            elif token in ("TAPER", "VIRTUAL"):
                if token == "VIRTUAL":
                    items.append(("J",))
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            else:
                items.append(("V", token))
                index += 1
        result.append((layer, taper, items))
        index += 1
    return result


def special_wiring(routing, widths, vias):
    """Turns regular wiring into special wiring with the same shapes: every
    segment becomes a path with its extensions drawn out, every patch a path
    of its own width, and every via a via on a one-point path. Each path
    carries a shape type, because the router extends a special wire that has
    none by half its width at both ends."""
    statements = []
    for statement in routing:
        for layer, taper, items in paths(statement):
            width = widths[layer]
            previous = None
            for item in items:
                if item[0] == "P":
                    if previous is not None and previous[:2] != item[1:3]:
                        statements.append(segment(layer, width, previous, item[1:]))
                    previous = item[1:]
                elif item[0] == "J":
                    previous = None
                elif item[0] == "V":
                    x, y = previous[:2]
                    statements.append(f"{layer} 0 + SHAPE STRIPE ( {x} {y} ) {item[1]}")
                    bottom, top = vias[item[1]]
                    layer = top if layer == bottom else bottom
                    width = widths[layer]
                elif item[0] == "R":
                    x, y = previous[:2]
                    statements.append(patch(layer, x + item[1], y + item[2], x + item[3], y + item[4]))
    return statements


def segment(layer, width, start, end):
    half = width // 2
    (x1, y1, ext1), (x2, y2, ext2) = start, end
    ext1 = half if ext1 is None else ext1
    ext2 = half if ext2 is None else ext2
    if y1 == y2:
        if x1 > x2:
            x1, x2, ext1, ext2 = x2, x1, ext2, ext1
        return f"{layer} {width} + SHAPE STRIPE ( {x1 - ext1} {y1} ) ( {x2 + ext2} {y2} )"
    if x1 == x2:
        if y1 > y2:
            y1, y2, ext1, ext2 = y2, y1, ext2, ext1
        return f"{layer} {width} + SHAPE STRIPE ( {x1} {y1 - ext1} ) ( {x2} {y2 + ext2} )"
    raise ValueError(f"diagonal segment on {layer} from {start} to {end}")


def patch(layer, x1, y1, x2, y2):
    if (y2 - y1) % 2 == 0 and x2 > x1:
        return f"{layer} {y2 - y1} + SHAPE STRIPE ( {x1} {(y1 + y2) // 2} ) ( {x2} {(y1 + y2) // 2} )"
    if (x2 - x1) % 2 == 0 and y2 > y1:
        return f"{layer} {x2 - x1} + SHAPE STRIPE ( {(x1 + x2) // 2} {y1} ) ( {(x1 + x2) // 2} {y2} )"
    raise ValueError(f"patch on {layer} ({x1} {y1}) ({x2} {y2}) is odd in both directions")


def via_layers(def_path, lef_paths):
    order = {}
    layers = {}
    for path in lef_paths:
        via = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                keyword = words[0].upper() if words else ""
                if len(words) == 2 and keyword == "LAYER":
                    order.setdefault(words[1], len(order))
                elif len(words) >= 2 and keyword == "VIA":
                    via = words[1]
                    layers[via] = []
                elif via and keyword == "LAYER":
                    layers[via].append(words[1])
                elif via and keyword == "END" and words[1:] == [via]:
                    via = None
    with open(def_path) as stream:
        inside = False
        for line in stream:
            if line.startswith("VIAS "):
                inside = True
            elif line.startswith("END VIAS"):
                break
            elif inside and line.lstrip().startswith("- "):
                found = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", line)
                if found:
                    layers[line.split()[1]] = [found.group(1), "", found.group(2)]
    result = {}
    for name, names in layers.items():
        metals = sorted((layer for layer in names if layer), key=lambda layer: order.get(layer, -1))
        if len(metals) >= 2:
            result[name] = (metals[0], metals[-1])
    return result


def hold(arguments):
    # The database holds some bus bits' names escaped (a port's net) and
    # writes them plain, so names are compared without their backslashes.
    routed = set(plain(name) for name in open(arguments.nets).read().split())
    widths = layer_widths([arguments.lef], def_units(arguments.input))
    vias = via_layers(arguments.input, [arguments.lef])
    held = []
    kept = []
    found = set()
    for section, kind, text in sections(arguments.input):
        if section != "NETS" or kind != "ENTRY":
            continue
        name, head, routing = split_entry(text)
        if plain(name) in routed:
            found.add(plain(name))
            kept.append(text)
            continue
        attributes = " ".join(strip_attributes(head))
        wiring = special_wiring(routing, widths, vias)
        lines = [f"    - {name} {attributes}"]
        for index, statement in enumerate(wiring):
            lines.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {statement}")
        held.append("\n".join(lines) + " ;\n")
    missing = routed - found
    if missing:
        sys.exit(f"eco_route_def: {len(missing)} nets to route are not in {arguments.input}, such as {sorted(missing)[0]}")

    with open(arguments.output, "w") as output:
        for section, kind, text in sections(arguments.input):
            if section == "SPECIALNETS" and kind == "HEAD":
                count = int(text.split()[1])
                output.write(f"SPECIALNETS {count + len(held)} ;\n")
            elif section == "NETS" and kind == "HEAD":
                output.write(f"NETS {len(kept)} ;\n")
            elif section == "NETS" and kind == "ENTRY":
                continue
            elif kind == "TAIL" and text.split()[1] == "SPECIALNETS":
                output.writelines(held)
                output.write(text)
            elif kind == "TAIL" and text.split()[1] == "NETS":
                output.writelines(kept)
                output.write(text)
            else:
                output.write(text)
    print(f"eco_route_def: {len(held)} nets held as special nets, {len(kept)} nets left to route")


def strip_attributes(head):
    """Keeps the connections and the use of a net, which are all that a
    special net of the hold copy needs."""
    kept = []
    index = 0
    while index < len(head):
        token = head[index]
        if token == "(":
            close = head.index(")", index)
            kept.extend(head[index:close + 1])
            index = close + 1
        elif token == "+" and head[index + 1] == "USE":
            kept.extend(head[index:index + 3])
            index += 3
        elif token == "+":
            index += 2
        else:
            index += 1
    return kept


def plain(name):
    return name.replace("\\", "")


def wires(arguments):
    wanted = {plain(name): name for name in open(arguments.nets).read().split()}
    written = set()
    with open(arguments.output, "w") as output:
        for section, kind, text in sections(arguments.input):
            if section != "NETS" or kind != "ENTRY":
                continue
            name, head, routing = split_entry(text)
            if plain(name) not in wanted:
                continue
            written.add(plain(name))
            output.write(f"net {wanted[plain(name)]}\n")
            for statement in routing:
                for layer, taper, items in paths(statement):
                    output.write(f"path {layer}{' taper' if taper else ''}\n")
                    for item in items:
                        if item[0] == "P":
                            output.write(f"point {item[1]} {item[2]}{'' if item[3] is None else ' %d' % item[3]}\n")
                        elif item[0] == "V":
                            output.write(f"via {item[1]}\n")
                        elif item[0] == "R":
                            output.write(f"rect {item[1]} {item[2]} {item[3]} {item[4]}\n")
                        elif item[0] == "J":
                            sys.exit(f"eco_route_def: virtual wire on {name}")
    missing = set(wanted) - written
    if missing:
        sys.exit(f"eco_route_def: {len(missing)} routed nets are not in {arguments.input}, such as {sorted(missing)[0]}")
    print(f"eco_route_def: wires of {len(written)} nets written to {arguments.output}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("hold")
    command.add_argument("--lef", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("input")
    command.add_argument("output")
    command.set_defaults(run=hold)
    command = commands.add_parser("wires")
    command.add_argument("--nets", required=True)
    command.add_argument("input")
    command.add_argument("output")
    command.set_defaults(run=wires)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
