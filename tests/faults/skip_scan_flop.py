#!/usr/bin/env python3
"""Scan chain with one flop bypassed"""

import re
import sys

NETLIST = sys.argv[1] if len(sys.argv) > 1 else "build/flow/ofe_lane/9_eco.v"
FLOP = re.compile(r"^\s*(SDFH\w+)\s+(\\\S+|\w+)\s*\(")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")

# Gather every scan flop's pins, an instance at a time
lines = open(NETLIST).read().split("\n")
flops = []
index = 0
while index < len(lines):
    match = FLOP.match(lines[index])
    if not match:
        index += 1
        continue
    start = index
    while not lines[index].rstrip().endswith(");"):
        index += 1
    pins = dict(PIN.findall(" ".join(lines[start:index + 1])))
    flops.append((match.group(2), start, index, pins))
    index += 1
print(f"skip_scan_flop: {len(flops)} scan flops in {NETLIST}")

# Find a flop fed straight by another flop's output
drivers = {}
for name, _, _, pins in flops:
    for pin in ("Q", "QN"):
        if pin in pins:
            drivers[pins[pin].strip()] = (name, pins)
for name, start, end, pins in flops:
    previous = drivers.get(pins.get("SI", "").strip())
    if previous:
        break
else:
    sys.exit("skip_scan_flop: no flop is fed straight by another")

# Feed it from the scan input of the flop before, which drops that flop from the chain
skipped, skipped_pins = previous
old = f".SI({pins['SI']})"
new = f".SI({skipped_pins['SI'].strip()})"
for line in range(start, end + 1):
    if old in lines[line]:
        lines[line] = lines[line].replace(old, new)
        break
open(NETLIST, "w").write("\n".join(lines))
print(f"skip_scan_flop: {name} now shifts from {skipped_pins['SI'].strip()}, bypassing {skipped}")
