#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_models  # noqa: E402
import netlist  # noqa: E402

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KNOWN_CLASSES = {"logic", "scan", "flop", "clock", "setup", "electrical", "hold", "port", "antenna", "tie",
                 "eco", "macro", "physical"}
SRAM = re.compile(r"^RM_IHPSG13_")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
CLOCK_MUX = re.compile(r"clock_mux\.u_cell$")
LATCH = re.compile(r"^sg13g2_dl[hl]")
REGISTER_CELL = re.compile(r"^sg13g2_(s?df|dl[hl])")
CLOCK_BUFFER = re.compile(r"^sg13g2_(buf|inv)_")
CLOCK_PINS = ("CLK", "GATE", "GATE_N")

# GROUPS
# Each row takes the instances of one class of the cell classes, split by
# master where the class holds more than one kind of cell. The clock gates and
# clock muxes of the RTL are logic to the classes, and move to the clock tree.
ROWS = [
    ("clock tree", "buffers and inverters", lambda cls, cell, name: cls == "clock"),
    ("clock tree", "clock gates and muxes (RTL cells)",
     lambda cls, cell, name: cls == "logic" and (CLOCK_GATE.match(cell) or CLOCK_MUX.search(name))),
    ("registers", "scan flops", lambda cls, cell, name: cls == "scan"),
    ("registers", "other flops", lambda cls, cell, name: cls == "flop" and not LATCH.match(cell)),
    ("registers", "latches", lambda cls, cell, name: cls == "flop" and LATCH.match(cell)),
    ("SRAMs", "", lambda cls, cell, name: cls == "macro" and SRAM.match(cell)),
    ("partitions", "", None),
    ("combinational logic (synthesis)", "", lambda cls, cell, name: cls == "logic"),
    ("logic of the ECO", "", lambda cls, cell, name: cls == "eco"),
    ("repair buffers", "electrical repair", lambda cls, cell, name: cls == "electrical"),
    ("repair buffers", "hold cells", lambda cls, cell, name: cls == "hold"),
    ("repair buffers", "port buffers", lambda cls, cell, name: cls == "port"),
    ("repair buffers", "setup repair", lambda cls, cell, name: cls == "setup"),
    ("tie cells and diodes", "tie cells", lambda cls, cell, name: cls == "tie"),
    ("tie cells and diodes", "antenna diodes", lambda cls, cell, name: cls == "antenna"),
    ("physical only", "fill, decap, tap", lambda cls, cell, name: cls == "physical"),
]


class Failure(Exception):
    def __init__(self, item, detail):
        super().__init__(f"{item}: {detail}")


def clean(name):
    return name.replace("\\", "")


def need(path):
    path = Path(path)
    if not path.is_file():
        raise Failure("inputs", f"cannot read {path}")
    return path


def read_power(report):
    keys = ["internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw"]
    try:
        figures = json.loads(need(report).read_text())["figures"]
        return [float(figures[key]) for key in keys]
    except (KeyError, TypeError, ValueError) as error:
        raise Failure("inputs", f"{report} gives no power figures ({error})")


def read_classes(path):
    classes = {}
    with open(need(path)) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").rsplit(" ", 1)
            if len(fields) != 2:
                raise Failure("classes", f"{path}:{number} is not 'instance class'")
            classes[clean(fields[0])] = fields[1]
    if not classes:
        raise Failure("classes", f"{path} is empty")
    return classes


def read_instances(path):
    rows = {}
    with open(need(path)) as lines:
        if lines.readline().rstrip("\n").split("\t") != HEADER:
            raise Failure("instances", f"{path} does not begin with the header {' '.join(HEADER)}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(HEADER) or not line.endswith("\n"):
                    raise ValueError(f"{len(fields)} fields")
                figures = [float(value) for value in fields[2:]]
            except ValueError as error:
                raise Failure("instances", f"{path}:{number} is not a whole row ({error})")
            rows[clean(fields[0])] = (fields[1], figures)
    return rows


def figure(value, digits):
    # Adding zero turns a rounded -0.0 into 0.0.
    return f"{round(value, digits) + 0.0:.{digits}f}"


def first(names, count=5):
    return ", ".join(sorted(names)[:count])


# POWER BY GROUP
def groups(args):
    power_mw = read_power(args.report)[3]
    classes = read_classes(args.classes)
    rows = read_instances(args.instances)
    partitions = {}
    for entry in args.partition:
        master, _, report = entry.partition("=")
        partitions[master] = read_power(report)

    missing = classes.keys() - rows.keys()
    if missing:
        raise Failure("instances", f"{len(missing)} instances of the database have no row in {args.instances}, "
                      f"first {first(missing)}")
    unclassed = rows.keys() - classes.keys()
    if unclassed:
        raise Failure("classes", f"{len(unclassed)} instances of {args.instances} have no class, "
                      f"first {first(unclassed)}")
    unknown = [name for name, cls in classes.items() if cls not in KNOWN_CLASSES]
    if unknown:
        raise Failure("classes", f"{len(unknown)} instances are unclassified or of an unknown class, "
                      f"first {first(unknown)}")

    sums = {(group, row): [0, 0.0, 0.0, 0.0, 0.0] for group, row, _ in ROWS}
    for name, (cell, figures) in rows.items():
        cls = classes[name]
        if cls == "macro" and cell in partitions:
            key = ("partitions", "")
            figures = [value + own / 1000.0 for value, own in zip(figures, partitions[cell])]
        else:
            key = next(((group, row) for group, row, test in ROWS if test and test(cls, cell, name)), None)
            if key is None:
                raise Failure("classes", f"{name} ({cls}, {cell}) falls in no group")
        total = sums[key]
        total[0] += 1
        for index, value in enumerate(figures):
            total[index + 1] += value * 1000.0

    lines = [f"power of {args.level} by group, typical corner, workload activity (mW)", ""]
    lines.append(f"{'group':<34} {'cells':>8} {'internal':>10} {'switching':>10} {'leakage uW':>10} "
                 f"{'total':>10} {'share':>7}")

    def columns(values):
        return (f"{values[0]:>8} {figure(values[1], 3):>10} {figure(values[2], 3):>10} "
                f"{figure(values[3] * 1000.0, 1):>10} {figure(values[4], 3):>10}")
    groups_seen = []
    for group, _, _ in ROWS:
        if group not in groups_seen:
            groups_seen.append(group)
    grand = [0, 0.0, 0.0, 0.0, 0.0]
    for group in groups_seen:
        members = [(row, sums[(group, row)]) for g, row, _ in ROWS if g == group]
        total = [sum(values[index] for _, values in members) for index in range(5)]
        grand = [a + b for a, b in zip(grand, total)]
        if total[0] == 0:
            continue
        lines.append(f"{group:<34} {columns(total)} {100.0 * total[4] / power_mw:>6.1f}%")
        if len(members) > 1:
            for row, values in members:
                if values[0]:
                    lines.append(f"  {row:<32} {columns(values)} {100.0 * values[4] / power_mw:>6.1f}%")
    lines.append(f"{'sum of groups':<34} {columns(grand)}")
    lines.append(f"{'sign-off power_mw':<34} {'':>8} {'':>10} {'':>10} {'':>10} {power_mw:>10.3f}")
    if partitions:
        lines.append("")
        for master, figures in partitions.items():
            lines.append(f"each {master} counts at {figures[3]:.3f} mW, the power_mw of its own sign-off run")
    text = "\n".join(lines)
    print(text)
    if args.table:
        Path(args.table).write_text(text + "\n")

    difference = grand[4] - power_mw
    if abs(difference) > args.tolerance:
        raise Failure("sum", f"the groups add up to {grand[4]:.4f} mW, sign-off gives {power_mw:.4f} mW "
                      f"({difference:+.4f} mW)")
    print(f"PASS sum: the groups add up to {grand[4]:.4f} mW, sign-off gives {power_mw:.4f} mW "
          f"({difference:+.6f} mW, tolerance {args.tolerance} mW)")


# ACTIVITY
# Sign-off's activity file sets one Tcl array element per pin or port, the
# pin as instance.PIN, with brackets escaped.
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(need(path)) as lines:
        for line in lines:
            match = ACTIVITY.match(line)
            if match:
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(2))
    if not activity:
        raise Failure("activity", f"{path} sets no activity")
    return activity


def rate(activity, pin):
    key = pin.replace("/", ".")
    if key not in activity:
        raise Failure("activity", f"no activity for {key}")
    return activity[key]


# Each line is a register pattern (fnmatch), then the reason after white space.
def read_reasons(path):
    reasons = []
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        parts = line.split(None, 1)
        if len(parts) != 2:
            raise Failure("reasons", f"{path} line {number} has no reason")
        reasons.append((parts[0], parts[1].strip()))
    if not reasons:
        raise Failure("reasons", f"{path} gives no reason")
    return reasons


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def register_name(name):
    match = re.match(r"^(.*)\[(\d+)\]_reg$", name) or re.match(r"^(.*)_reg$", name)
    return match.group(1) if match else None


# CLOCK GATING
def gating(args):
    rows = read_instances(args.instances)
    activity = read_activity(args.activity)
    kit = kit_models.kit_root()
    outputs = netlist.cell_outputs(kit_models.need(kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"))
    for sram in kit_models.SRAMS:
        outputs.update(netlist.cell_outputs(kit_models.need(kit / "sg13g2_sram" / "verilog" / f"{sram}.v")))
    # Hardened blocks stay cells, with the outputs of their own netlists.
    for path in args.block:
        outputs.update(netlist.cell_outputs(need(path)))
    try:
        flat = netlist.Flat(netlist.read_modules([need(args.netlist)]), args.level, outputs)
    except netlist.NetlistError as error:
        raise Failure("netlist", str(error))

    def power(name):
        if name not in rows:
            raise Failure("instances", f"{name} has no row in {args.instances}")
        return rows[name][1]

    # Each clock pin is traced back through buffers and inverters to its
    # root, a port or another cell's output, and the gates on the way.
    traced = {}

    def trace(net):
        if net in traced:
            return traced[net]
        start, gates = net, []
        for _ in range(1000):
            drivers = flat.drivers.get(net, [])
            if not drivers:
                root = net
                break
            name, pin, _ = drivers[0]
            cell, pins = flat.cells[name]
            if CLOCK_BUFFER.match(cell):
                net = flat.find(pins["A"][0])
            elif CLOCK_GATE.match(cell):
                gates.append(name)
                net = flat.find(pins["CLK"][0])
            else:
                root = f"{name}/{pin}"
                break
        else:
            raise Failure("netlist", f"the clock of {start} loops through buffers")
        traced[start] = (root, tuple(gates))
        return traced[start]

    registers = {}
    unnamed = []
    for name, (cell, pins) in flat.cells.items():
        if not REGISTER_CELL.match(cell):
            continue
        clock_pin = next((pin for pin in CLOCK_PINS if pin in pins), None)
        if clock_pin is None:
            raise Failure("netlist", f"{name} ({cell}) has no clock pin")
        net = flat.find(pins[clock_pin][0])
        root, gates = trace(net)
        driver = flat.drivers.get(net, [(None, None, 0)])[0][0]
        share = 0.0
        if driver is not None:
            share = power(driver)[3] / len(flat.loads.get(net, [])) * 1000.0
        bit = {
            "root": root, "gates": gates, "clock": rate(activity, f"{name}/{clock_pin}"),
            "q": max((rate(activity, f"{name}/{pin}") for pin in ("Q", "Q_N") if pins.get(pin)), default=0.0),
            "internal": power(name)[0] * 1000.0, "share": share,
        }
        base = register_name(name)
        if base is None:
            unnamed.append(bit)
        else:
            registers.setdefault(base, []).append(bit)

    gate_cells = sorted((name for name, (cell, _) in flat.cells.items() if CLOCK_GATE.match(cell)), key=natural)
    lines = [f"clock gating of {args.level}, workload activity", ""]
    lines.append(f"clock gate cells: {len(gate_cells)}")
    flops = sum(len(bits) for bits in registers.values()) + len(unnamed)
    gated_flops = sum(1 for bits in registers.values() for bit in bits if bit["gates"]) + \
        sum(1 for bit in unnamed if bit["gates"])
    lines.append(f"registers: {len(registers)} named, {flops} flops and latches, {gated_flops} behind a gate, "
                 f"{len(unnamed)} without a register name")

    def summary(base, bits):
        roots = sorted({bit["root"] for bit in bits})
        root_rate = max(rate(activity, root) for root in roots)
        if root_rate <= 0:
            raise Failure("activity", f"the root {', '.join(roots)} of {base} does not toggle")
        cycle_rate = root_rate / 2.0
        clock = sum(bit["clock"] for bit in bits) / len(bits)
        internal = sum(bit["internal"] for bit in bits)
        share = sum(bit["share"] for bit in bits)
        return {
            "name": base, "bits": len(bits), "roots": roots, "gates": sorted({g for bit in bits for g in bit["gates"]}),
            "gated": sum(1 for bit in bits if bit["gates"]), "efficiency": 1.0 - clock / root_rate,
            "load": max(bit["q"] for bit in bits) / cycle_rate, "internal": internal, "share": share,
            "clock_power": internal + share,
        }

    wide = [summary(base, bits) for base, bits in registers.items() if len(bits) >= args.wide]
    gated = sorted((entry for entry in wide if entry["gated"]), key=lambda entry: natural(entry["name"]))
    ungated = sorted((entry for entry in wide if not entry["gated"]), key=lambda entry: -entry["clock_power"])

    header = (f"  {'register':<48} {'bits':>5} {'gated':>5} {'gates':>5} {'efficiency':>10} {'Q/cycle':>8} "
              f"{'flops mW':>9} {'leaf mW':>10} {'clock mW':>9}  root")

    def row(entry):
        return (f"  {entry['name']:<48} {entry['bits']:>5} {entry['gated']:>5} {len(entry['gates']):>5} "
                f"{100.0 * entry['efficiency']:>9.2f}% "
                f"{entry['load']:>8.4f} {entry['internal']:>9.4f} {entry['share']:>10.4f} "
                f"{entry['clock_power']:>9.4f}  {' '.join(entry['roots'])}")

    lines += ["", f"gated registers of {args.wide} bits and more: {len(gated)}, "
              f"{sum(entry['bits'] for entry in gated)} bits, clock power "
              f"{sum(entry['clock_power'] for entry in gated):.3f} mW"]
    if gated:
        lines.append(header)
        lines += [row(entry) for entry in gated]
    lines += ["", f"ungated registers of {args.wide} bits and more: {len(ungated)}, "
              f"{sum(entry['bits'] for entry in ungated)} bits, clock power "
              f"{sum(entry['clock_power'] for entry in ungated):.3f} mW"]
    missing = []
    if ungated:
        lines.append(header)
        reasons = read_reasons(args.reasons) if args.reasons else []
        for entry in ungated:
            lines.append(row(entry))
            reason = next((text for pattern, text in reasons if fnmatch.fnmatchcase(entry["name"], pattern)), None)
            if reason:
                lines.append(f"    not gated: {reason}")
            elif args.reasons and entry["load"] < args.idle:
                missing.append(entry["name"])
                lines.append("    not gated: no reason given")

    if gate_cells:
        lines += ["", "clock gates", f"  {'gate':<56} {'root':<24} {'GCLK/root':>10} {'efficiency':>10} {'flops':>6}"]
        gated_by = {}
        for bits in registers.values():
            for bit in bits:
                for gate in bit["gates"]:
                    gated_by.setdefault(gate, []).append(bit)
        for bit in unnamed:
            for gate in bit["gates"]:
                gated_by.setdefault(gate, []).append(bit)
        for gate in gate_cells:
            root, _ = trace(flat.find(flat.cells[gate][1]["CLK"][0]))
            root_rate = rate(activity, root)
            fraction = rate(activity, f"{gate}/GCLK") / root_rate
            lines.append(f"  {gate:<56} {root:<24} {fraction:>10.5f} {100.0 * (1.0 - fraction):>9.2f}% "
                         f"{len(gated_by.get(gate, [])):>6}")

    lines += ["", "efficiency is 1 less the mean toggle rate at the register's clock pins over that of its root.",
              "Q/cycle is the busiest bit's Q toggles per root cycle, a lower bound on the cycles that load.",
              "flops mW is the flops' internal power, leaf mW their share of the power of the cells that",
              "drive their clock pins, split evenly over those cells' loads, and clock mW the sum of both."]
    text = "\n".join(lines)
    print(text)
    if args.table:
        Path(args.table).write_text(text + "\n")
    if missing:
        raise Failure("reasons", f"{len(missing)} idle ungated registers have no reason: {first(missing)}")
    print(f"PASS clock_gating: {len(gate_cells)} gates, {len(gated)} gated and {len(ungated)} ungated registers "
          f"of {args.wide} bits and more")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    group_parser = commands.add_parser("groups")
    group_parser.add_argument("--level", required=True)
    group_parser.add_argument("--classes", required=True, help="instance and class, one a line")
    group_parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    group_parser.add_argument("--report", required=True, help="sign-off's report.json")
    group_parser.add_argument("--partition", action="append", default=[], metavar="MASTER=REPORT",
                              help="a hardened block and the report.json of its own sign-off run")
    group_parser.add_argument("--tolerance", type=float, default=0.0005, help="mW")
    group_parser.add_argument("--table")
    gating_parser = commands.add_parser("gating")
    gating_parser.add_argument("--level", required=True)
    gating_parser.add_argument("--netlist", required=True, help="sign-off's netlist of the level")
    gating_parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block")
    gating_parser.add_argument("--instances", required=True)
    gating_parser.add_argument("--activity", required=True, help="sign-off's activity/activity.tcl")
    gating_parser.add_argument("--wide", type=int, default=16)
    gating_parser.add_argument("--reasons", help="register pattern and reason, one a line, for the ungated")
    gating_parser.add_argument("--idle", type=float, default=0.01,
                               help="Q/cycle below which an ungated register must have a reason")
    gating_parser.add_argument("--table")
    args = parser.parse_args()
    name = {"groups": "power_groups", "gating": "clock_gating"}[args.command]
    try:
        (groups if args.command == "groups" else gating)(args)
    except Failure as failure:
        print(f"FAIL {failure}")
        print(f"FAIL {name}: {args.level}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
