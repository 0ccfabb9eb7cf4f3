#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# Writes a copy of a netlist in which the cell that drives one output port
# drives a new wire instead, so the port is left floating.
source, port, copy = sys.argv[1], sys.argv[2], Path(sys.argv[3])
text = Path(source).read_text()
driver = re.compile(rf"\.(Q|X|Y|Z|GCLK)\(\s*{re.escape(port)}\s*\)")
if len(driver.findall(text)) != 1:
    sys.exit(f"{port} has {len(driver.findall(text))} cell drivers in {source}")
text = driver.sub(rf".\1({port}_cut)", text)
text = re.sub(rf"^(\s*)wire {re.escape(port)};", rf"\1wire {port};\n\1wire {port}_cut;", text, count=1, flags=re.M)
copy.parent.mkdir(parents=True, exist_ok=True)
copy.write_text(text)
print(f"{copy}: {port} undriven")
