#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_models  # noqa: E402
import netlist  # noqa: E402

# Control outputs are judged by their names: valid, ready, request, interrupt
# and status ports.
CONTROL = re.compile(r"(valid|ready)$|^irq$|(^|_)req_|^sts_")
PERIODS = {"core_clk": 7.1428, "cfg_clk": 14.2856, "ch_rclk": 10.0}
RESET_CYCLES = 16
RUN_CYCLES = 64


def clock_period(name):
    for prefix, period in PERIODS.items():
        if name.startswith(prefix):
            return period
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # PORTS
    try:
        modules = netlist.read_modules(args.netlists)
    except netlist.NetlistError as error:
        print(f"FAIL netlist: {error}")
        return 1
    if args.top not in modules:
        print(f"FAIL netlist: no module {args.top}")
        return 1
    top = modules[args.top]
    inputs = [name for name in top.port_order if top.directions[name] == "input"]
    controls = [name for name in top.port_order if top.directions[name] == "output" and CONTROL.search(name)]
    if not controls:
        print(f"FAIL controls: no control output found on {args.top}")
        return 1
    clocks = [name for name in inputs if clock_period(name)]
    resets = [name for name in inputs if name.endswith("rst_n")]
    if "core_clk" not in clocks or not resets:
        print(f"FAIL ports: {args.top} has clocks {clocks} and resets {resets}")
        return 1
    print(f"INFO {len(controls)} control outputs: {' '.join(controls)}")

    # TESTBENCH
    # Every other input, scan_mode and scan_en included, is held low, so an X
    # at an output can only come from the netlist.
    core_half = PERIODS["core_clk"] / 2
    lines = ["`timescale 1ns/10ps", "module reset_x_tb;"]
    for name in inputs:
        width = len(top.bits(name))
        lines.append(f"  reg [{width - 1}:0] {name} = 0;")
    for name in top.port_order:
        if top.directions[name] == "output":
            lines.append(f"  wire [{len(top.bits(name)) - 1}:0] {name};")
    connections = ", ".join(f".{name}({name})" for name in top.port_order)
    lines.append(f"  {args.top} dut ({connections});")
    for name in clocks:
        lines.append(f"  always #{clock_period(name) / 2:.4f} {name} = ~{name};")
    lines.append("  integer cycle;")
    lines.append("  initial begin")
    lines.append(f"    repeat ({RESET_CYCLES}) @(posedge core_clk);")
    for name in resets:
        lines.append(f"    {name} = 1;")
    lines.append(f"    repeat ({RUN_CYCLES}) @(posedge core_clk);")
    for name in controls:
        lines.append(f'    $display("FINAL {name} %b", {name});')
    lines.append('    $display("DONE %.2f", $realtime);')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("  initial begin")
    lines.append("    repeat (4) @(posedge core_clk);")
    lines.append(f"    for (cycle = 4; cycle < {RESET_CYCLES + RUN_CYCLES}; cycle = cycle + 1) begin")
    lines.append(f"      #{core_half:.4f};")
    for name in controls:
        lines.append(f'      if (^{name} === 1\'bx) $display("UNKNOWN {name} %.2f %b", $realtime, {name});')
    lines.append("      @(posedge core_clk);")
    lines.append("    end")
    lines.append("  end")
    lines.append("endmodule")
    bench = work / "reset_x_tb.v"
    bench.write_text("\n".join(lines) + "\n")

    # SIMULATION
    models = kit_models.prepare(work / "models")
    binary = work / "reset_x_tb.vvp"
    command = kit_models.iverilog_command(binary, models, [bench, *args.netlists], "reset_x_tb")
    build = subprocess.run(command, capture_output=True, text=True)
    (work / "iverilog.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        print(f"FAIL compile: iverilog exited {build.returncode}, see {work / 'iverilog.log'}")
        print(build.stderr[-2000:])
        return 1
    try:
        run = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        print("FAIL simulation: timed out after 1800 s")
        return 1
    (work / "vvp.log").write_text(run.stdout + run.stderr)

    # VERDICT
    first_unknown = {}
    final = {}
    done = False
    for line in run.stdout.splitlines():
        if line.startswith("UNKNOWN "):
            _, name, time, value = line.split()
            first_unknown.setdefault(name, (float(time), value))
        elif line.startswith("FINAL "):
            _, name, value = line.split()
            final[name] = value
        elif line.startswith("DONE "):
            done = True
        elif line.strip() and "$finish called at" not in line:
            print(f"FAIL simulation: unexpected line {line!r}")
            return 1
    if run.returncode != 0 or not done:
        print(f"FAIL simulation: vvp exited {run.returncode} before the end, see {work / 'vvp.log'}")
        return 1
    release = RESET_CYCLES * PERIODS["core_clk"]
    for name in controls:
        if name in first_unknown:
            time, value = first_unknown[name]
            print(f"FAIL output_{name}: {value} at {time:.1f} ns (reset released at {release:.1f} ns)")
        else:
            print(f"PASS output_{name}: known from cycle 4 of reset to {RUN_CYCLES} core cycles after release,"
                  f" then {final[name]}")
    if first_unknown:
        print(f"FAIL reset_outputs: {len(first_unknown)} of {len(controls)} control outputs unknown")
        return 1
    print(f"PASS reset_outputs: {len(controls)} control outputs of {args.top} known")
    return 0


if __name__ == "__main__":
    sys.exit(main())
