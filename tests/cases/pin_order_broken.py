#!/usr/bin/env python3
import re
import sys
from pathlib import Path

source, folder = Path(sys.argv[1]), Path(sys.argv[2])

# HEADER AND PINS
header = []
pins = []
with source.open() as lines:
    for line in lines:
        if not header or not header[-1].startswith("DIEAREA"):
            header.append(line)
        elif pins or line.startswith("PINS "):
            pins.append(line)
            if line.strip() == "END PINS":
                break
if not pins or pins[-1].strip() != "END PINS":
    sys.exit(f"{source} has no DIEAREA and PINS section to copy")

# SWAPPED GROUPS
# Channels 1 and 2 trade names, so the south edge reads channel 0, channel 2,
# AXI4 write, channel 1, channel 3. A port that no interface owns is added on
# the west edge.
def swap(match):
    other = "2" if match.group(2) == "1" else "1"
    return match.group(1) + other + match.group(3)


swapped = [re.sub(r"\b(ch_rclk|ch)([12])(\b|_)", swap, line) for line in pins]
count = int(swapped[0].split()[1])
swapped[0] = f"PINS {count + 1} ;\n"
swapped[-1:-1] = ["    - spare_out + NET spare_out + DIRECTION OUTPUT + USE SIGNAL\n",
                  "      + PORT\n",
                  "        + LAYER Metal3 ( -390 -130 ) ( 390 130 )\n",
                  "        + FIXED ( 390 1100000 ) N ;\n"]
folder.mkdir(parents=True, exist_ok=True)
(folder / "pin_order_swapped.def").write_text("".join(header + swapped) + "END DESIGN\n")

# GARBLED LINE
# The first signal pin loses the closing parenthesis of its placement.
garbled = list(pins)
first = next(index for index, line in enumerate(garbled) if re.match(r"\s+\+ (FIXED|PLACED) \(", line)
             and "USE SIGNAL" in "".join(garbled[max(0, index - 3):index]))
garbled[first] = garbled[first].replace(" ) ", " ", 1)
(folder / "pin_order_garbled.def").write_text("".join(header + garbled) + "END DESIGN\n")
print(f"{folder}: pin_order_swapped.def and pin_order_garbled.def")
