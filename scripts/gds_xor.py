"""Layer-by-layer difference of two layouts of one top cell.

Compares the top cell's own shapes (wires, vias, pins and fill drawn in
the top) layer by layer by XOR, and its instances by cell name and
placement. Cells below the top are compared by name only, since the ECO
changes none of them. Prints one line a layer that differs, with the XOR
area, and the instances added and removed by cell.

Usage: $PYTHON_EXE scripts/gds_xor.py BASE_GDS ECO_GDS TOP [--table FILE]
"""
import argparse
import collections
import sys

import klayout.db as db

# The kit's GDS numbers of the routing layers (drawing datatype 0).
LAYER_NAMES = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5",
               126: "TopMetal1", 134: "TopMetal2", 19: "Via1", 29: "Via2", 49: "Via3",
               66: "Via4", 125: "TopVia1", 133: "TopVia2"}


def load(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise SystemExit(f"gds_xor: {path} has no cell {top_name}")
    return layout, top


def own_region(layout, top, layer_index):
    region = db.Region()
    for shape in top.shapes(layer_index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            region.insert(shape.polygon)
    region.merge()
    return region


def instances(layout, top):
    placed = collections.Counter()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        placed[(name, str(instance.dcplx_trans))] += 1
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("top")
    parser.add_argument("--table")
    args = parser.parse_args()

    base, base_top = load(args.base, args.top)
    eco, eco_top = load(args.eco, args.top)
    if abs(base.dbu - eco.dbu) > 1e-12:
        raise SystemExit("gds_xor: the layouts have different database units")

    layers = {}
    for layout in (base, eco):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = info
    lines = []
    changed = 0
    for key in sorted(layers):
        base_index = base.find_layer(key[0], key[1])
        eco_index = eco.find_layer(key[0], key[1])
        base_region = own_region(base, base_top, base_index) if base_index is not None else db.Region()
        eco_region = own_region(eco, eco_top, eco_index) if eco_index is not None else db.Region()
        difference = base_region ^ eco_region
        area = difference.area() * base.dbu * base.dbu
        if area > 0:
            changed += 1
            added = (eco_region - base_region).area() * base.dbu * base.dbu
            removed = (base_region - eco_region).area() * base.dbu * base.dbu
            label = LAYER_NAMES.get(key[0], "") if key[1] == 0 else ""
            lines.append(f"layer {key[0]}/{key[1]}{' ' + label if label else ''}: XOR {area:.3f} um2 (added {added:.3f}, removed {removed:.3f}), "
                         f"top's own shapes {eco_region.area() * base.dbu * base.dbu:.1f} um2")

    base_instances = instances(base, base_top)
    eco_instances = instances(eco, eco_top)
    added_cells = collections.Counter()
    removed_cells = collections.Counter()
    for (name, trans), count in (eco_instances - base_instances).items():
        added_cells[name] += count
    for (name, trans), count in (base_instances - eco_instances).items():
        removed_cells[name] += count
    for name, count in sorted(added_cells.items()):
        lines.append(f"instances added: {name} {count}")
    for name, count in sorted(removed_cells.items()):
        lines.append(f"instances removed: {name} {count}")
    lines.append(f"gds_xor: {changed} of {len(layers)} layers differ in the top's own shapes; "
                 f"{sum(added_cells.values())} instances added, {sum(removed_cells.values())} removed")
    text = "\n".join(lines)
    print(text)
    if args.table:
        with open(args.table, "w") as handle:
            handle.write(text + "\n")


if __name__ == "__main__":
    sys.exit(main())
