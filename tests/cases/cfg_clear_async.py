"""Bad input of the cfg clear check: one cfg register that the core reads
gets its clear from the cfg reset again, as in release 1.1.

Usage: python3 tests/cases/cfg_clear_async.py NETLIST COPY
"""
import re
import sys

if len(sys.argv) != 3:
    raise SystemExit(__doc__)
source, copy = sys.argv[1:]
text = open(source).read()

# The clear net of irq_enable_q, which the cfg reset clears, moves to the
# first flop of vault_base.
reset = re.search(r"\\u_regs\.irq_enable_q\[0\]_reg\s*\([^;]*?\.RESET_B\(([^)]+?)\s*\)", text)
target = re.search(r"\\u_regs\.vault_base\[\d+\]_reg\s*\([^;]*?\.RESET_B\(([^)]+?)\s*\)", text)
if not reset or not target:
    raise SystemExit("cfg_clear_async: no irq_enable_q or vault_base flop with a RESET_B pin in " + source)
start, end = target.span(1)
text = text[:start] + reset.group(1) + text[end:]
open(copy, "w").write(text)
print(f"cfg_clear_async: {target.group(0).split()[0]} takes RESET_B from {reset.group(1)}")
