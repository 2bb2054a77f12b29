#!/usr/bin/env python3
"""Lane clock tree with heavy wiring"""

import re
import sys

PARASITICS = "build/flow/ofe_lane/9_eco.spef"
FACTOR = 2.0
CLOCK_NET = re.compile(r"^(clk|clknet_\w+)$")

# Find the clock nets in the name map
lines = open(PARASITICS).read().split("\n")
clock = set()
for line in lines:
    words = line.split()
    if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit() and CLOCK_NET.match(words[1]):
        clock.add(words[0])
    elif line.startswith("*D_NET"):
        break
if not clock:
    sys.exit(f"load_lane_clock: no clock net in {PARASITICS}")

# Scale the capacitance and resistance of every clock net
section = None
changed = 0
for index, line in enumerate(lines):
    words = line.split()
    if line.startswith("*D_NET"):
        section = "net" if words[1] in clock else None
        if section:
            words[2] = f"{float(words[2]) * FACTOR:.6g}"
            lines[index] = " ".join(words)
            changed += 1
    elif section and line.startswith("*CAP") or section and line.startswith("*RES"):
        section = line.strip()
    elif line.startswith("*END"):
        section = None
    elif section in ("*CAP", "*RES") and len(words) >= 3:
        words[-1] = f"{float(words[-1]) * FACTOR:.6g}"
        lines[index] = " ".join(words)
open(PARASITICS, "w").write("\n".join(lines))
print(f"load_lane_clock: {changed} clock nets of {PARASITICS} scaled by {FACTOR}")
