import os
import re
from pathlib import Path

SRAMS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
SRAM_CORES = ["RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]


def kit_root():
    if "PDK_ROOT" not in os.environ:
        raise SystemExit("FAIL setup: PDK_ROOT is not set")
    return Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"


def need(path):
    path = Path(path)
    if not path.is_file():
        raise SystemExit(f"FAIL setup: cannot read {path}")
    return path


def prepare(work, flop_delay_ns=None):
    """Write simulation copies of the kit's cell models to work and return them.

    Icarus rejects the edge-sensitive ifnone paths in the standard cells'
    specify blocks, so the copies drop every specify block and tie each
    delayed_ signal of a timing check straight to its pin. The SRAM models
    are used as they are, with FUNCTIONAL defined. With flop_delay_ns, every
    flop's Q output takes that delay. Without it, a flop clocked through a
    clock gate sees its edge some delta cycles after the flop before it on
    a chain has already changed, and takes the new value.
    """
    kit = kit_root()
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    cells = need(kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v").read_text()
    cells = re.sub(r"\bspecify\b.*?\bendspecify\b", "", cells, flags=re.S)

    def tie_delayed(match):
        names = re.findall(r"delayed_(\w+)", match.group(0))
        assigns = "".join(f"\n\tassign delayed_{name} = {name};" for name in names)
        return match.group(0) + assigns

    cells = re.sub(r"^\s*wire\s+delayed_\w+(?:\s*,\s*delayed_\w+)*\s*;", tie_delayed, cells, flags=re.M)
    if "specify" in cells:
        raise SystemExit("FAIL setup: a specify block is left in the cell models")
    if flop_delay_ns is not None:
        def delay_flop(match):
            body, count = re.subn(r"\bbuf \((Q|Q_N), (int_fwire_\w+)\);", rf"buf #{flop_delay_ns} (\1, \2);",
                                  match.group(0))
            if count == 0:
                raise SystemExit(f"FAIL setup: no Q output found in the model of {match.group(1)}")
            return body
        cells, flops = re.subn(r"^module (sg13g2_s?df\w*) .*?^endmodule", delay_flop, cells, flags=re.S | re.M)
        if flops == 0:
            raise SystemExit("FAIL setup: no flop model found to delay")
    cell_copy = work / "sg13g2_stdcell_sim.v"
    cell_copy.write_text(cells)
    files = [cell_copy, need(kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v")]
    sram = kit / "sg13g2_sram" / "verilog"
    files += [need(sram / f"{name}.v") for name in SRAMS]
    files += [need(sram / name) for name in SRAM_CORES]
    return [str(path) for path in files]


def iverilog_command(output, models, sources, top):
    return ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(output), "-s", top,
            *[str(path) for path in sources], *models]
