import os
import sys

import odb

# INPUTS
database = odb.dbDatabase.create()
odb.read_db(database, os.environ["ANTENNA_ODB"])
block = database.getChip().getBlock()
tech = database.getTech()
lef_path = os.environ["ANTENNA_LEF"]
block_lefs = os.environ.get("ANTENNA_BLOCK_LEFS", "").split()
micron = block.getDbUnitsPerMicron()


def union_area(rects):
    """Area in um2 covered by rectangles given in database units."""
    edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered, top = 0, None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += (right - left) * covered
    return area / micron / micron


def model_gate_area(mterm):
    if not mterm.hasDefaultAntennaModel():
        return 0.0
    return max((area for area, _ in mterm.getDefaultAntennaModel().getGateArea()), default=0.0)


def gate_area(mterm):
    return model_gate_area(mterm) if mterm.getIoType() == "INPUT" else 0.0


def diffusion_area(mterm):
    return max((area for area, _ in mterm.getDiffArea()), default=0.0)


# NET GEOMETRY
# Wires, via enclosures and the pin shapes of the cells on the net, merged
# per layer as the deck merges them. Cuts are counted per cut layer. A
# block's pin shape is left to that block's own figures.
def net_shapes(net):
    shapes = {}
    wire = net.getWire()
    if wire is None:
        return shapes
    paths, path, path_shape = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                for box in via.getBoxes():
                    shapes.setdefault(box.getTechLayer(), []).append(
                        (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
            else:
                shapes.setdefault(shape.getTechLayer(), []).append(
                    (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    for iterm in net.getITerms():
        if iterm.getInst().getMaster().getType() == "BLOCK":
            continue
        for layer, rect in iterm.getGeometries():
            if layer.getType() == "ROUTING":
                shapes.setdefault(layer, []).append((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
    return shapes


# HARDENED BLOCKS
# Antenna figures of each pin in the blocks' own LEF files, gate and
# diffusion areas as their largest entry (gates of the default oxide only),
# metal and cut per layer.
def block_figures(paths):
    pins = {}
    for path in paths:
        macro, name, pin, oxide = None, None, None, "OXIDE1"
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["PIN"] and len(words) == 2 and macro is not None:
                    name, oxide = words[1], "OXIDE1"
                    pin = pins.setdefault((macro, name), {"gate": 0.0, "diffusion": 0.0, "metal": {}, "cut": {}})
                elif pin is not None and words == ["END", name]:
                    name, pin = None, None
                elif pin is not None and words[:1] == ["ANTENNAMODEL"]:
                    oxide = words[1]
                elif pin is not None and len(words) >= 4 and words[2] == "LAYER":
                    area, layer = float(words[1]), words[3]
                    if words[0] == "ANTENNAGATEAREA" and oxide == "OXIDE1":
                        pin["gate"] = max(pin["gate"], area)
                    elif words[0] == "ANTENNADIFFAREA":
                        pin["diffusion"] = max(pin["diffusion"], area)
                    elif words[0] == "ANTENNAPARTIALMETALAREA":
                        pin["metal"][layer] = pin["metal"].get(layer, 0.0) + area
                    elif words[0] == "ANTENNAPARTIALCUTAREA":
                        pin["cut"][layer] = pin["cut"].get(layer, 0.0) + area
    return pins


# A block's gate and diffusion areas in the layout must be those of the LEF
# given here, or the layout was built on another abstract of the block.
blocks = block_figures(block_lefs)
for macro in {macro for macro, _ in blocks}:
    master = database.findMaster(macro)
    for mterm in master.getMTerms() if master else []:
        pin = blocks.get((macro, mterm.getName()))
        if pin and (abs(model_gate_area(mterm) - pin["gate"]) > 1e-4
                    or abs(diffusion_area(mterm) - pin["diffusion"]) > 1e-4):
            sys.exit(f"antenna_lef: {macro}/{mterm.getName()} differs between the layout and the LEF given")


# FIGURES PER PIN
# Each pin counts every gate and diffusion on its net and the net's metal
# and cut area per layer in this layout. A pin of a hardened block on the
# net adds that pin's figures from the block's own LEF (gates, diffusion,
# metal and cuts inside the block). Any other block would bring metal that
# the database does not hold, so the figures would be low: stop instead.
figures = {}
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is None or net.getSigType() not in ("SIGNAL", "CLOCK", "RESET", "SCAN"):
        continue
    cells, inside = [], []
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster()
        if master.getType() != "BLOCK":
            cells.append(iterm)
        elif (master.getName(), iterm.getMTerm().getName()) in blocks:
            inside.append(blocks[(master.getName(), iterm.getMTerm().getName())])
        else:
            sys.exit(f"antenna_lef: {bterm.getName()} reaches macro {iterm.getInst().getName()}")
    pin_layers = [box.getTechLayer() for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    pin_layer = max(pin_layers, key=lambda layer: layer.getRoutingLevel())
    shapes = net_shapes(net)
    metal = {layer: union_area(rects) for layer, rects in shapes.items() if layer.getType() == "ROUTING"}
    cut = {layer: union_area(rects) for layer, rects in shapes.items() if layer.getType() == "CUT"}
    for pin in inside:
        for name, area in pin["metal"].items():
            metal[tech.findLayer(name)] = metal.get(tech.findLayer(name), 0.0) + area
        for name, area in pin["cut"].items():
            cut[tech.findLayer(name)] = cut.get(tech.findLayer(name), 0.0) + area
    figures[bterm.getName()] = {
        "direction": bterm.getIoType(),
        "layer": pin_layer.getName(),
        "routed": net.getWire() is not None,
        "gate": sum(gate_area(iterm.getMTerm()) for iterm in cells) + sum(pin["gate"] for pin in inside),
        "diffusion": sum(diffusion_area(iterm.getMTerm()) for iterm in cells) + sum(pin["diffusion"] for pin in inside),
        "blocks": len(inside),
        "metal": sorted(((layer.getRoutingLevel(), layer.getName(), area) for layer, area in metal.items())),
        "cut": sorted(((layer.getNumber(), layer.getName(), area) for layer, area in cut.items())),
    }


def statements(figure):
    lines = []
    if figure["routed"]:
        lines += [f"    ANTENNAPARTIALMETALAREA {area:.4f} LAYER {name} ;" for _, name, area in figure["metal"]]
        lines += [f"    ANTENNAPARTIALCUTAREA {area:.4f} LAYER {name} ;" for _, name, area in figure["cut"]]
    if figure["diffusion"] > 0:
        lines.append(f"    ANTENNADIFFAREA {figure['diffusion']:.4f} LAYER {figure['layer']} ;")
    if figure["gate"] > 0:
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"      ANTENNAGATEAREA {figure['gate']:.4f} LAYER {figure['layer']} ;")
    return lines


# ABSTRACT
# Statements go ahead of the first PORT of each pin. Antenna lines already
# in the file are dropped first, so that the script can run again on its
# own output.
with open(lef_path) as lef:
    text = lef.read().splitlines()
output, pin, written, seen = [], None, set(), set()
for line in text:
    words = line.split()
    if words[:1] == ["PIN"] and len(words) == 2:
        pin = words[1]
        seen.add(pin)
    elif pin is not None and words == ["END", pin]:
        pin = None
    elif pin is not None and words and words[0].startswith("ANTENNA"):
        continue
    elif pin is not None and words == ["PORT"] and pin not in written:
        if pin in figures:
            output += statements(figures[pin])
        written.add(pin)
    output.append(line)

missing = sorted(set(figures) - seen)
if missing:
    sys.exit(f"antenna_lef: pins not in {lef_path}: {' '.join(missing)}")
with open(lef_path + ".tmp", "w") as lef:
    lef.write("\n".join(output) + "\n")

# CHECK
# The written abstract is read back, and every pin must carry the gate and
# diffusion areas computed above.
check = odb.dbDatabase.create()
odb.read_lef(check, os.environ["ANTENNA_TECH_LEF"])
odb.read_lef(check, lef_path + ".tmp")
master = check.findMaster(block.getName())
for name, figure in figures.items():
    mterm = master.findMTerm(name)
    read_gate = model_gate_area(mterm)
    if abs(read_gate - round(figure["gate"], 4)) > 1e-4 or abs(diffusion_area(mterm) - round(figure["diffusion"], 4)) > 1e-4:
        sys.exit(f"antenna_lef: {name} reads back gate {read_gate} and diffusion {diffusion_area(mterm)}")
os.replace(lef_path + ".tmp", lef_path)

# REPORT
print(f"{'pin':28} {'dir':6} {'layer':7} {'gate um2':>9} {'diff um2':>9} {'metal um2':>10} {'ratio':>7}")
for name, figure in sorted(figures.items()):
    total = sum(area for _, _, area in figure["metal"])
    ratio = f"{total / figure['gate']:7.1f}" if figure["gate"] > 0 else "      -"
    print(f"{name:28} {figure['direction']:6} {figure['layer']:7} {figure['gate']:9.4f} "
          f"{figure['diffusion']:9.4f} {total:10.3f} {ratio}")
print(f"antenna_lef: {len(figures)} pins, {sum(1 for f in figures.values() if f['gate'] > 0)} with gates, "
      f"{sum(1 for f in figures.values() if f['diffusion'] > 0)} with diffusion, "
      f"{sum(1 for f in figures.values() if f['blocks'] > 0)} on block pins, "
      f"{sum(1 for f in figures.values() if not f['routed'])} unrouted")
