"""Gives the ECO's synthesized netlist the base's names for its unnamed
registers.

Synthesis names a register after the signal it drives; a few registers
drive no named signal and keep Yosys's numbered names (_60498_), whose
numbers move with any change of the RTL. Sign-off's equiv pairs registers
by name, and the ECO stage finds its cone inputs in the database by name,
so each numbered register of the new netlist takes the name of the base
register with the same clock, reset and named neighbours: the registers,
ports and macro pins that its data input reads, and those that its output
reaches, through gates. A numbered register with no partner, or with more
than one, stops the script.

Usage: python3 flow/eco_names.py NETLIST BASE_NETLIST LIBERTY OUTPUT
"""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones  # noqa: E402

NUMBERED = re.compile(r"^_\d+_$")


def signatures(library, macros, netlist_path):
    ports, widths, cells = eco_cones.read_netlist(netlist_path, "vre_top")
    drivers = eco_cones.find_drivers(library, macros, ports, widths, cells)
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, bits in pins.items():
            if library[master]["pins"].get(pin, library[master]["pins"].get(re.sub(r"\[\d+\]$", "", pin))) != "output":
                for bit in bits:
                    loads.setdefault(bit, []).append((name, pin))

    def is_gate(name):
        master = cells[name][0]
        return master not in macros and not library[master]["sequential"]

    def fanin(bit):
        seen = set()
        found = set()
        stack = [bit]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                continue
            if driver[0] == "gate":
                master, pins = cells[driver[1]]
                for pin, bits in pins.items():
                    if library[master]["pins"][pin] != "output":
                        stack.append(bits[0])
            elif driver[0] in ("register", "macro"):
                if not NUMBERED.match(driver[1]):
                    found.add((driver[0], driver[1], driver[2]))
            else:
                found.add((driver[0],) + tuple(driver[1:]))
        return frozenset(found)

    def fanout(bit):
        seen = set()
        found = set()
        stack = [bit]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if ports.get(re.sub(r"\[\d+\]$", "", net)) == "output":
                found.add(("port", net))
            for name, pin in loads.get(net, []):
                if is_gate(name):
                    master, pins = cells[name]
                    for out_pin, bits in pins.items():
                        if library[master]["pins"][out_pin] == "output":
                            stack.append(bits[0])
                elif not NUMBERED.match(name):
                    found.add((name, pin))
        return frozenset(found)

    result = {}
    for name, (master, pins) in cells.items():
        if not NUMBERED.match(name) or master in macros or not library[master]["sequential"]:
            continue
        key = (master, tuple(pins.get("CLK", [""])), tuple(pins.get("RESET_B", [""])),
               fanin(pins["D"][0]) if "D" in pins else None,
               fanout(pins["Q"][0]) if "Q" in pins else None)
        result[name] = key
    return result, cells


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    netlist_path, base_path, liberty_path, output_path = sys.argv[1:]
    library = {}
    macros = set()
    for index, path in enumerate(liberty_path.split(":")):
        cells_of_file = eco_cones.liberty_cells(path)
        library.update(cells_of_file)
        if index > 0:
            macros.update(cells_of_file)
    sys.setrecursionlimit(100000)
    new, new_cells = signatures(library, macros, netlist_path)
    base, _ = signatures(library, macros, base_path)
    by_key = {}
    for name, key in base.items():
        by_key.setdefault(key, []).append(name)
    renames = {}
    problems = []
    for name, key in sorted(new.items()):
        partners = by_key.get(key, [])
        if len(partners) != 1:
            problems.append(f"{name} has {len(partners)} partners")
        else:
            renames[name] = partners[0]
    if problems:
        raise SystemExit("eco_names: " + "; ".join(problems))
    if len(set(renames.values())) != len(renames):
        raise SystemExit("eco_names: two registers took one base name")

    # A gate of the new netlist that holds a name wanted for a register
    # moves aside first.
    taken = set(new_cells) - set(renames)
    moved = {}
    for target in renames.values():
        if target in taken:
            spare = target + "eco"
            while spare in new_cells:
                spare += "_"
            moved[target] = spare
    with open(netlist_path) as handle:
        text = handle.read()

    text = re.sub(r"^(\s*[A-Za-z_][A-Za-z0-9_]*\s+)(_\d+_)(\s*\()",
                  lambda match: match.group(1) + moved.get(match.group(2), renames.get(match.group(2), match.group(2)))
                  + match.group(3), text, flags=re.M)
    with open(output_path, "w") as handle:
        handle.write(f"// Written by flow/eco_names.py: {netlist_path} with the base's names for "
                     f"{len(renames)} numbered registers\n")
        handle.write(text)
    for name, target in sorted(renames.items()):
        print(f"eco_names: {name} -> {target}")
    print(f"eco_names: {len(renames)} numbered registers renamed, {len(moved)} gates moved aside")
    return 0


if __name__ == "__main__":
    sys.exit(main())
