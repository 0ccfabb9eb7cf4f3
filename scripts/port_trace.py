#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import lzma
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TAP = Path("tests/trace/vre_port_trace.sv")
GATE_MONITOR = Path("tests/trace/vre_gate_monitor.sv")
CELL_MODELS = Path("tests/trace/vre_cell_models.sv")
REFERENCES = Path("tests/cases/port_traces")
SIGNOFF_CONFIG = Path("signoff/vre_top.toml")
GENERATOR = "# written by scripts/port_trace.py write"
JOBS = 8
SHOWN = 5

# Sign-off's bench options, unchanged so that every run behaves as it does there
VERILATOR_OPTIONS = ["--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
                     "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--cc", "--main", "--exe",
                     "--prefix", "Vbench", "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
                     "--output-groups", "4", "--output-split-cfuncs", "1000"]
MAKE_OPTIONS = ["OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]
SEED = "+verilator+seed+1"

# The kit's behavioural core of each SRAM family, as sign-off takes it
SRAM_CORES = {"RM_IHPSG13_1P_": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              "RM_IHPSG13_2P_": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"}

EDGE = re.compile(r"(\d+\.\d{3}) (core|cfg|core\+cfg)((?: \d+=[0-9a-f]+)*)")
END = re.compile(r"end (\d+\.\d{3}) (\d+) (\d+)")
PORT = re.compile(r"^\s*(input|output)\s+(?:logic|wire)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*[,)]?", re.M)
GATE = re.compile(r"gate (\S+)\.u_gate_monitor ([01]) ([01])")


class SetupError(Exception):
    pass


class TraceError(Exception):
    pass


def need(path):
    if not Path(ROOT, path).is_file():
        raise SetupError(f"cannot read {path}")
    return Path(path)


# DESIGN DESCRIPTION
def load_design(path):
    design = json.loads((ROOT / need(path)).read_text())
    for key in ("top", "files", "clocks", "macros", "bench"):
        if key not in design:
            raise SetupError(f"{path} has no {key}")
    for key in ("top", "files", "plusargs", "seconds", "timescale"):
        if key not in design["bench"]:
            raise SetupError(f"{path} has no bench {key}")
    return design


def bench_runs(design):
    runs = {}
    for plusargs in design["bench"]["plusargs"]:
        arguments = plusargs.split()
        tests = [argument[len("+test="):] for argument in arguments if argument.startswith("+test=")]
        if len(tests) != 1 or not re.fullmatch(r"\w+", tests[0]):
            raise SetupError(f"bench run '{plusargs}' does not name exactly one +test")
        if tests[0] in runs:
            raise SetupError(f"bench run {tests[0]} is given twice")
        runs[tests[0]] = arguments
    if not runs:
        raise SetupError("design.json gives no bench runs")
    return runs


def rtl_files(design, rtl, listed=None):
    files = []
    for name in listed or design["files"]:
        path = Path(name)
        if rtl is not None and path.parts[0] == "rtl":
            path = Path(rtl, *path.parts[1:])
        files.append(need(path))
    return files


def modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", (ROOT / path).read_text(), re.M))
    return names


class Top:
    """Ports of the top in their order, with their widths, the outputs and the resets."""

    def __init__(self, files, design):
        top = design["top"]
        for path in files:
            text = (ROOT / path).read_text()
            start = re.search(rf"^\s*module\s+{top}\b", text, re.M)
            if start:
                header = text[start.end():text.index(");", start.end()) + 2]
                break
        else:
            raise SetupError(f"no module {top} in the RTL files")
        found = PORT.findall(header)
        if not found:
            raise SetupError(f"no ports of {top} found in {path}")
        self.name = top
        self.widths = {name: int(high) - int(low) + 1 if high else 1 for _, high, low, name in found}
        names = list(self.widths)
        self.outputs = {names.index(name) for direction, _, _, name in found if direction == "output"}
        resets = [design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets", [])]
        missing = [name for name in resets if name not in self.widths]
        if missing:
            raise SetupError(f"resets {missing} are not ports of {top}")
        self.resets = {names.index(name) for name in resets}
        body = text[start.end():]
        body = body[:body.find("endmodule")]
        self.partitions = {}
        for name in design["macros"]:
            for instance in re.findall(rf"^\s*{re.escape(name)}\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", body, re.M | re.S):
                self.partitions[instance] = name


# MACRO MODELS
# A macro without its own model in sign-off's configuration takes the kit's
# Verilog, read in place.
def macro_models(design, rtl):
    if "PDK_ROOT" not in os.environ:
        raise SetupError("PDK_ROOT is not set")
    sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    given = {macro["name"]: macro.get("model", []) for macro in
             tomllib.loads(need(SIGNOFF_CONFIG).read_text()).get("macro", [])}
    defined = modules(rtl)
    files = []
    for name in design["macros"]:
        if name in defined:
            continue
        if given.get(name):
            files += [need(path) for path in given[name]]
            continue
        cores = [core for prefix, core in SRAM_CORES.items() if name.startswith(prefix)]
        if not cores:
            raise SetupError(f"no model for macro {name}")
        for path in (sram / f"{name}.v", sram / cores[0]):
            if not path.is_file():
                raise SetupError(f"cannot read {path}")
            if path not in files:
                files.append(path)
    return files


# BUILD
def build(design, rtl, work, listed=None, monitors=()):
    rtl_sources = rtl_files(design, rtl, listed)
    bench = [need(path) for path in design["bench"]["files"]]
    packages = [path for path in bench if re.search(r"^\s*package\s+\w+", (ROOT / path).read_text(), re.M)]
    others = [path for path in bench if path not in packages]
    sources = packages + macro_models(design, rtl_sources) + [need(CELL_MODELS)] + rtl_sources + others + [need(TAP)]
    sources += [need(path) for path in monitors]
    includes = sorted({str(path.parent) for path in bench + rtl_sources}) + ["."]

    objects = work / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", *VERILATOR_OPTIONS, "--timescale", design["bench"]["timescale"],
               "--top-module", design["bench"]["top"], "--Mdir", str(objects), "-j", str(JOBS),
               *[f"-I{path}" for path in includes], *[str(path) for path in sources]]
    (work / "build.cmd").write_text(shlex.join(command) + "\n")
    with open(work / "build.log", "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise SetupError(f"verilator failed, see {work / 'build.log'}")
    # gcc takes a quarter of an hour at -O1 on the bench's initial processes,
    # which come out as one C++ file of 18 MB, so every file above 4 MB is
    # compiled as a slow one, at -O0.
    classes = (objects / "Vbench_classes.mk").read_text()
    lists = {}
    for group in ("FAST", "SLOW"):
        match = re.search(rf"^VM_CLASSES_{group} \+= \\\n((?:  \S+ \\\n)*)", classes, re.M)
        if not match:
            raise SetupError(f"no VM_CLASSES_{group} in {objects / 'Vbench_classes.mk'}")
        lists[group] = match.group(1).split()[::2]
    large = [name for name in lists["FAST"] if (objects / f"{name}.cpp").stat().st_size > 4e6]
    lists = {"FAST": [name for name in lists["FAST"] if name not in large], "SLOW": lists["SLOW"] + large}
    command = ["make", "-s", "-C", str(objects), "-f", "Vbench.mk", "-j", str(JOBS), *MAKE_OPTIONS,
               *[f"VM_CLASSES_{group}={' '.join(names)}" for group, names in lists.items()]]
    (work / "compile.cmd").write_text(shlex.join(command) + "\n")
    # The calling make's flags and variables stay out of the bench's make.
    environment = {name: value for name, value in os.environ.items()
                   if name not in ("MAKEFLAGS", "MFLAGS", "MAKEOVERRIDES", "MAKELEVEL")}
    with open(work / "compile.log", "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, env=environment).returncode != 0:
            raise SetupError(f"the bench did not compile, see {work / 'compile.log'}")
    top = Top(rtl_sources, design)
    top.simulator = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
    return objects / "bench", top


# RUNS
def run_bench(bench, name, arguments, design, work, record=None):
    trace = work / f"{name}.trace"
    log = work / f"{name}.log"
    trace.unlink(missing_ok=True)
    period = design["clocks"][0]["period_ns"]
    command = [str(bench.resolve()), SEED, *arguments, f"+period_ns={period}", f"+port_trace={trace.resolve()}"]
    if record:
        record.unlink(missing_ok=True)
        command.append(f"+gate_record={record.resolve()}")
    # The tap and the runs side by side slow every run, so each gets three
    # times the bench's stated time of all its runs.
    limit = 3 * design["bench"]["seconds"]
    problems = []
    with open(log, "w") as output:
        output.write(shlex.join(command) + "\n")
        output.flush()
        try:
            code = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=limit).returncode
            if code != 0:
                problems.append(f"bench exited with {code}")
        except subprocess.TimeoutExpired:
            problems.append(f"bench stopped at its time-out of {limit} s")
        except OSError as error:
            problems.append(f"bench did not start: {error}")
    verdicts = [line.strip() for line in log.read_text(errors="replace").splitlines()
                if line.startswith("BENCH ")]
    if verdicts != ["BENCH PASS"]:
        problems.append(f"bench ended in {verdicts[-1] if verdicts else 'no verdict'}, see {log}")
    if not trace.is_file():
        problems.append(f"no trace written to {trace}")
    return trace, problems


# TRACES
class Trace:
    """Edge lines of one trace, checked against the top's ports as they are read."""

    def __init__(self, stream, top, label):
        self.stream = stream
        self.names = list(top.widths)
        self.limits = [1 << width for width in top.widths.values()]
        self.label = label
        self.line = 0
        self.end = None
        self.edges = {"core": 0, "cfg": 0}
        self.comments = []
        for text in stream:
            self.line += 1
            if text.startswith("#"):
                self.comments.append(text.rstrip("\n"))
                continue
            if text.split()[:1] != ["ports"]:
                raise TraceError(f"{label} line {self.line} is not the port list")
            traced = text.split()[1:]
            if traced != self.names:
                missing = [name for name in self.names if name not in traced]
                extra = [name for name in traced if name not in self.names]
                raise TraceError(f"{label} traces other ports than the top has (missing {missing}, extra {extra}, "
                                 "or in another order)")
            return
        raise TraceError(f"{label} is empty")

    def fail(self, reason):
        raise TraceError(f"{self.label} line {self.line}: {reason}")

    def __iter__(self):
        for text in self.stream:
            self.line += 1
            text = text.rstrip("\n")
            if self.end is not None:
                self.fail("text after the end line")
            match = EDGE.fullmatch(text)
            if match:
                changes = {}
                for item in match.group(3).split():
                    index, value = item.split("=")
                    index, value = int(index), int(value, 16)
                    if index >= len(self.names) or value >= self.limits[index]:
                        self.fail(f"value {item} does not fit the port list")
                    changes[index] = value
                if self.edges["core"] + self.edges["cfg"] == 0 and len(changes) != len(self.names):
                    self.fail("the first edge does not give every port")
                for clock in match.group(2).split("+"):
                    self.edges[clock] += 1
                yield match.group(1), match.group(2), changes
                continue
            match = END.fullmatch(text)
            if match:
                self.end = match.group(1)
                counted = {"core": int(match.group(2)), "cfg": int(match.group(3))}
                if counted != self.edges:
                    self.fail(f"{self.edges} edges traced, {counted} counted")
                continue
            self.fail(f"not understood: {text[:80]}")
        if self.end is None:
            raise TraceError(f"{self.label} ends early, after {self.total()} edges and with no end line")

    def total(self):
        return self.edges["core"] + self.edges["cfg"]


def hex_value(value, width):
    return "-" if value is None else f"{value:0{(width + 3) // 4}x}"


def compare(expected, seen, top):
    """Compare two traces edge for edge and return the problems, the first differences and the
    time from which outputs are compared."""
    names = list(top.widths)
    widths = list(top.widths.values())
    want = [None] * len(names)
    got = [None] * len(names)
    differing = {}
    shown = []
    differing_edges = 0
    ports_differing = set()
    problems = []
    # Outputs before the resets have acted hold Verilator's random initial
    # values, so they are compared only from the edge after the one at which
    # every reset was seen low with both clocks rising. Inputs are compared
    # at every edge.
    waiting = set(top.resets)
    compared_from = None
    expected_edges = iter(expected)
    seen_edges = iter(seen)
    while True:
        try:
            reference = next(expected_edges, None)
        except TraceError as error:
            problems.append(f"reference unreadable: {error}")
            break
        try:
            edge = next(seen_edges, None)
        except TraceError as error:
            problems.append(str(error))
            break
        if reference is None and edge is None:
            break
        if edge is None:
            problems.append(f"trace ends early, after {seen.total()} edges where the reference goes on")
            break
        if reference is None:
            problems.append(f"trace goes on past the reference's {expected.total()} edges")
            break
        if edge[:2] != reference[:2]:
            problems.append(f"edge at {edge[0]} ns {edge[1]} where the reference has {reference[0]} ns {reference[1]}")
            break
        for index, value in reference[2].items():
            want[index] = value
        for index, value in edge[2].items():
            got[index] = value
        candidates = reference[2].keys() | edge[2].keys()
        if compared_from is None and not waiting:
            compared_from = edge[0]
            candidates = range(len(names))
        for index in candidates:
            if want[index] == got[index] or (compared_from is None and index in top.outputs):
                differing.pop(index, None)
                continue
            if differing.get(index) != (want[index], got[index]) and len(shown) < SHOWN:
                shown.append(f"  {edge[0]} ns {edge[1]} {names[index]} expected "
                             f"{hex_value(want[index], widths[index])} seen {hex_value(got[index], widths[index])}")
            differing[index] = (want[index], got[index])
        if differing:
            differing_edges += 1
            ports_differing.update(differing)
        if compared_from is None and edge[1] == "core+cfg":
            waiting = {index for index in waiting if want[index] != 0}
    if not problems and expected.end != seen.end:
        problems.append(f"bench ends at {seen.end} ns, the reference at {expected.end} ns")
    if not problems and compared_from is None:
        problems.append("the resets were never seen low, so no output was compared")
    if differing_edges:
        listed = ", ".join(names[index] for index in sorted(ports_differing))
        problems.insert(0, f"ports differ at {differing_edges} of {seen.total()} edges, {len(ports_differing)} of "
                           f"them ({listed})")
    return problems, shown, compared_from


def reference_path(name):
    return REFERENCES / f"{name}.trace.xz"


# GATE ENABLES
def read_gate_record(path):
    """Whether each gate's enable was seen high and seen low in one run, by instance."""
    if not path.is_file():
        raise TraceError(f"no gate record written to {path}")
    lines = path.read_text(errors="replace").splitlines()
    if not lines or not re.fullmatch(r"gates \d+", lines[0]) or lines[-1] != "end":
        raise TraceError(f"{path} is not a whole gate record")
    levels = {}
    for number, text in enumerate(lines[1:-1], 2):
        match = GATE.fullmatch(text)
        if not match:
            raise TraceError(f"{path} line {number} not understood: {text[:80]}")
        if match.group(1) in levels:
            raise TraceError(f"{path} gives {match.group(1)} twice")
        levels[match.group(1)] = (match.group(2) == "1", match.group(3) == "1")
    if not levels:
        raise TraceError(f"{path} holds no gate")
    if len(levels) != int(lines[0].split()[1]):
        raise TraceError(f"{path} gives {len(levels)} gates where it counted {lines[0].split()[1]}")
    return levels


def gate_levels(work, runs, top, bench_top):
    """Records of all runs merged, the problems and the gate counts of each level."""
    problems = []
    merged = {}
    for name in runs:
        try:
            levels = read_gate_record(work / f"{name}.gates")
        except (TraceError, OSError, ValueError) as error:
            problems.append(str(error))
            continue
        if merged and levels.keys() != merged.keys():
            problems.append(f"run {name} records other gates than the runs before it")
        for gate, (high, low) in levels.items():
            before = merged.get(gate, (False, False))
            merged[gate] = (before[0] or high, before[1] or low)
    merged = {gate.removeprefix(f"{bench_top}."): levels for gate, levels in sorted(merged.items())}

    counts = {}
    for gate in merged:
        inside = [part for part in gate.split(".") if part in top.partitions]
        level = f"{top.partitions[inside[0]]} {inside[0]}" if inside else f"{top.name}'s own"
        counts[level] = counts.get(level, 0) + 1
    with open(work / "gates.txt", "w") as table:
        table.write("high low gate\n")
        for gate, (high, low) in merged.items():
            table.write(f"{int(high):4} {int(low):3} {gate}\n")
    return merged, problems, counts


def gate_line(merged, problems):
    never_high = [gate for gate, (high, low) in merged.items() if not high]
    never_low = [gate for gate, (high, low) in merged.items() if not low]
    for gates, level in ((never_high, "high"), (never_low, "low")):
        if gates:
            listed = ", ".join(gates[:SHOWN]) + (", ..." if len(gates) > SHOWN else "")
            problems.append(f"{len(gates)} of {len(merged)} gates never seen {level} ({listed})")
    if problems:
        return f"FAIL port_trace gates: {'; '.join(problems)}"
    return f"PASS port_trace gates: {len(merged)} gates, each enable seen high and low"


# COMMANDS
# Each run gives its trace, its edge count, its problems, its first
# differences and a note for its PASS line.
def write_one(bench, top, name, arguments, design, work, rtl_source):
    trace, problems = run_bench(bench, name, arguments, design, work)
    edges = 0
    if trace.is_file():
        try:
            with open(trace) as stream:
                checked = Trace(stream, top, str(trace))
                for _ in checked:
                    pass
                edges = checked.total()
        except TraceError as error:
            problems.append(str(error))
    if not problems:
        with open(trace) as source, lzma.open(work / f"{name}.trace.xz", "wt") as output:
            output.write(f"{GENERATOR}\n# bench run {' '.join(arguments)}\n# simulator {top.simulator}\n")
            if rtl_source:
                output.write(f"# rtl {rtl_source}\n")
            shutil.copyfileobj(source, output)
    return trace, edges, problems, [], ""


def compare_one(bench, top, name, arguments, design, work, rtl_source):
    trace, problems = run_bench(bench, name, arguments, design, work, work / f"{name}.gates")
    reference = ROOT / reference_path(name)
    edges = 0
    shown = []
    note = ""
    if not reference.is_file():
        problems.append(f"no reference {reference_path(name)}, which make port-traces writes")
    elif trace.is_file():
        try:
            with lzma.open(reference, "rt") as expected_stream, open(trace) as seen_stream:
                if expected_stream.readline().rstrip("\n") != GENERATOR:
                    raise TraceError(f"{reference_path(name)} was not written by scripts/port_trace.py")
                expected = Trace(expected_stream, top, str(reference_path(name)))
                seen = Trace(seen_stream, top, str(trace))
                found, shown, compared_from = compare(expected, seen, top)
                problems = found + problems
                edges = seen.total()
                note = f", outputs from {compared_from} ns"
                simulator = f"# simulator {top.simulator}"
                if simulator not in expected.comments:
                    written = [line for line in expected.comments if line.startswith("# simulator ")]
                    note += f" (reference from {written[0][12:] if written else 'an unnamed simulator'})"
        except (TraceError, lzma.LZMAError, EOFError) as error:
            problems.append(str(error))
    return trace, edges, problems, shown, note


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["write", "compare"])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", help="folder that takes the place of rtl/")
    parser.add_argument("--rtl-files", help="JSON file whose files list takes the place of design.json's "
                        "(write only, with --rtl)")
    parser.add_argument("--source", help="what the RTL is, for the references' header (write only)")
    parser.add_argument("--build", help="build folder, build/trace/<command> unless given")
    args = parser.parse_args()
    if args.command == "write" and not (args.rtl and args.rtl_files and args.source):
        parser.error("references are written from a reference RTL, given by --rtl, --rtl-files and --source")
    if args.command == "compare" and (args.rtl_files or args.source):
        parser.error("--rtl-files and --source are for write only")
    work = Path(args.build or f"build/trace/{args.command}")
    work = work if work.is_absolute() else ROOT / work
    work.mkdir(parents=True, exist_ok=True)
    rtl = Path(args.rtl).resolve() if args.rtl else None

    started = time.time()
    try:
        design = load_design(args.design)
        runs = bench_runs(design)
        listed = None
        if args.rtl_files:
            listed = json.loads(Path(args.rtl_files).read_text())["files"]
            if not isinstance(listed, list) or not listed:
                raise SetupError(f"{args.rtl_files} lists no files")
        monitors = [GATE_MONITOR] if args.command == "compare" else []
        bench, top = build(design, rtl, work, listed, monitors)
    except (SetupError, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL port_trace setup: {error}")
        return 1
    built = time.time()
    print(f"INFO port_trace: bench built in {built - started:.0f} s, {len(top.widths)} ports of {design['top']}")
    if args.command == "compare":
        print("INFO port_trace: inputs are compared at every edge (a channel's phy_data only while its phy_valid "
              "is high, and its req_ready only while its req_valid is high), outputs from the edge after the first "
              "one at which every reset was low with core_clk and cfg_clk rising")

    # RUNS
    task = write_one if args.command == "write" else compare_one
    with concurrent.futures.ThreadPoolExecutor(max_workers=JOBS) as pool:
        futures = {name: pool.submit(task, bench, top, name, arguments, design, work, args.source)
                   for name, arguments in runs.items()}
        results = {name: future.result() for name, future in futures.items()}
    finished = time.time()
    failed = False
    for name, (trace, edges, problems, shown, note) in results.items():
        if problems:
            failed = True
            print(f"FAIL port_trace {name}: {'; '.join(problems)}{note}")
            for line in shown:
                print(line)
        elif args.command == "compare":
            print(f"PASS port_trace {name}: {edges} edges{note}")

    # GATE ENABLES
    # A run without a whole record fails the gates, whatever its ports did.
    if args.command == "compare":
        merged, problems, counts = gate_levels(work, runs, top, design["bench"]["top"])
        levels = sorted(counts, key=lambda level: (not level.endswith("own"), level))
        print(f"INFO port_trace gates: {', '.join(f'{level} {counts[level]}' for level in levels)}, "
              f"listed in {work / 'gates.txt'}")
        line = gate_line(merged, problems)
        failed = failed or line.startswith("FAIL")
        print(line)

    if args.command == "compare":
        for path in sorted((ROOT / REFERENCES).glob("*.trace.xz")):
            if path.name.removesuffix(".trace.xz") not in runs:
                failed = True
                print(f"FAIL port_trace {path.name.removesuffix('.trace.xz')}: reference without a bench run")

    # REFERENCES
    # Nothing is written unless every run passed.
    if args.command == "write" and not failed:
        (ROOT / REFERENCES).mkdir(parents=True, exist_ok=True)
        for path in (ROOT / REFERENCES).glob("*.trace.xz"):
            path.unlink()
        for name, (trace, edges, problems, shown, note) in results.items():
            target = ROOT / reference_path(name)
            shutil.copyfile(work / f"{name}.trace.xz", target)
            print(f"PASS port_trace {name}: {edges} edges, {reference_path(name)} "
                  f"{target.stat().st_size / 1e3:.0f} kB")
    print(f"INFO port_trace: runs took {finished - built:.0f} s, all done in {time.time() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
