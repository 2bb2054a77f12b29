#!/usr/bin/env python3
"""Supply pins of a block abstract"""

import argparse
import re
import sys
import tomllib

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def fail(message):
    print(f"SUPPLY_PINS FAIL {message}")
    sys.exit(1)


def inside(rect, outer):
    return outer[0] <= rect[0] and outer[1] <= rect[1] and rect[2] <= outer[2] and rect[3] <= outer[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract, rewritten in place")
    parser.add_argument("--limits", required=True, help="limits file that names the supply layer")
    args = parser.parse_args()

    # Read the supply layer from the limits
    with open(args.limits, "rb") as handle:
        layer = tomllib.load(handle).get("routing", {}).get("top_supply_layer")
    if not layer:
        fail(f"{args.limits} names no [routing] top_supply_layer")

    lines = open(args.lef).read().splitlines()

    # Collect each supply pin's use and its shapes on the supply layer
    shapes = {name: [] for name in SUPPLIES}
    uses = {}
    pin = None
    current = None
    for line in lines:
        match = re.match(r"^  PIN (\S+)$", line)
        if match:
            pin = match.group(1) if match.group(1) in SUPPLIES else None
            continue
        if re.match(r"^  (END \S+|OBS)$", line):
            pin = None
            continue
        if pin is None:
            continue
        match = re.match(r"^\s+USE (\S+) ;", line)
        if match:
            uses[pin] = match.group(1)
        match = re.match(r"^\s+LAYER (\S+) ;", line)
        if match:
            current = match.group(1)
        match = re.match(r"^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if match and current == layer:
            shapes[pin].append(tuple(float(value) for value in match.groups()))
    for name, use in SUPPLIES.items():
        if name not in uses:
            fail(f"{args.lef} has no pin {name}")
        if uses[name] != use:
            fail(f"pin {name} has USE {uses[name]}, not {use}")
        if not shapes[name]:
            fail(f"pin {name} has no shape on {layer}")
        print(f"supply pins: {name} USE {use}, {len(shapes[name])} shapes on {layer}")

    # Drop the obstructions on the supply layer that lie within a supply pin's shape. The writer
    # repeats the straps there, and an obstruction over a pin reads as a short where the chip lands on it.
    pins = shapes["VDD"] + shapes["VSS"]
    kept = []
    dropped = 0
    in_obstruction = False
    current = None
    pending = None
    for line in lines:
        if re.match(r"^  OBS$", line):
            in_obstruction = True
        elif re.match(r"^  END", line):
            in_obstruction = False
        if in_obstruction:
            match = re.match(r"^\s+LAYER (\S+) ;", line)
            if match:
                current = match.group(1)
                pending = line
                continue
            match = re.match(r"^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if match and current == layer:
                rect = tuple(float(value) for value in match.groups())
                if any(inside(rect, pin_rect) for pin_rect in pins):
                    dropped += 1
                    continue
        if pending is not None and re.match(r"^\s+RECT", line):
            kept.append(pending)
        pending = None
        kept.append(line)
    open(args.lef, "w").write("\n".join(kept) + "\n")
    print(f"supply pins: {dropped} obstructions on {layer} under the supply pins dropped from {args.lef}")


if __name__ == "__main__":
    main()
