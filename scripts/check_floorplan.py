#!/usr/bin/env python3
"""Floorplan check"""

import argparse
import re
import sys

PARTITION_PLAN = {
    "ofe_lane": {"layers": "M2-M6", "pin_layer": "M5", "sram_groups": 1},
    "ofe_hist": {"layers": "M2-M6", "pin_layer": "M5", "sram_groups": 2},
}
TOP_PLAN = {"layers": "M2-M7"}
EPSILON = 1e-6
UTILIZATION_TARGET = 52.0
UTILIZATION_FINAL_TOLERANCE = 1.0
UTILIZATION_PLACED_LEAST = 35.0
CHANNEL_WIDEST = 12.0
DEF_ORIENTATION = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R90", "W": "R270", "FE": "MYR90", "FW": "MXR90"}
TAP_MASTERS = re.compile(r"^TAPCELL_")
FILL_MASTERS = re.compile(r"^(FILLER|DECAP)")
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^DFF")
SYNCHRONIZER_FLOP = re.compile(r"^DFFASRHQN")


def read_settings(path, level):
    settings = {}
    for line in open(path):
        match = re.match(r"^(?:export\s+)?(\w+)\s*:?=\s*(.*)$", line.strip())
        if match:
            settings[match.group(1)] = match.group(2).strip()
    picked = {}
    for key, value in settings.items():
        if key.endswith("_" + level):
            picked[key[: -len(level) - 1]] = value
        elif key not in picked:
            picked.setdefault(key, value)
    return picked


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "chains": None}
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count, _, step, _ = match.groups()
        design["rows"].append((int(x) / units, int(y) / units, int(count) * int(step) / units))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if match:
            name, master, status, x, y, orientation = match.groups()
            design["components"][name] = (master, status, int(x) / units, int(y) / units, orientation)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", entry).groups()
            design["components"][name] = (master, "UNPLACED", None, None, None)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        design["pins"][name.group(1).replace("\\", "")] = (
            layer.group(1) if layer else None,
            (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
        )
    chains = re.search(r"^SCANCHAINS (\d+) ;", text, re.M)
    if chains:
        design["chains"] = int(chains.group(1))
    return design


def edge_of(point, die, tolerance=0.5):
    x, y = point
    if abs(y - die[3]) <= tolerance:
        return "north"
    if abs(y - die[1]) <= tolerance:
        return "south"
    if abs(x - die[0]) <= tolerance:
        return "west"
    if abs(x - die[2]) <= tolerance:
        return "east"
    return "inside"


def check(args):
    failures = []
    settings = read_settings(args.settings, args.level)
    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    die = design["die"]
    components = design["components"]
    print(f"check_floorplan: {args.level}, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
          f"{len(components)} components, {len(design['pins'])} pins")

    # Every component placed and of a known master
    unknown = sorted({master for master, *_ in components.values() if master not in sizes})
    if unknown:
        failures.append(f"masters without a LEF size: {' '.join(unknown[:5])}")
    unplaced = [name for name, entry in components.items() if entry[1] == "UNPLACED"]
    if unplaced:
        failures.append(f"{len(unplaced)} components unplaced, such as {unplaced[0]}")

    # Macros and their keep-outs
    macros = {name: entry for name, entry in components.items() if entry[0] in sizes and entry[0] in args.macro_masters}
    halo_key = "MACRO_HALO" if args.level in PARTITION_PLAN else "PARTITION_HALO"
    halo_x, halo_y = (float(v) for v in settings.get(halo_key, "0 0").split())
    keepouts = []
    for name, (master, status, x, y, orientation) in macros.items():
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        if status != "FIXED":
            failures.append(f"macro {name} is {status}, not fixed")
        keepouts.append((name, x - halo_x, y - halo_y, x + width + halo_x, y + height + halo_y))

    # Utilization: cells and taps over the core less the macros' footprints, fill and decap left out
    cell_area = 0.0
    for name, (master, status, x, y, orientation) in components.items():
        if name in macros or master not in sizes or FILL_MASTERS.match(master):
            continue
        width, height = sizes[master]
        cell_area += width * height
        if TAP_MASTERS.match(master) or x is None:
            continue
        for macro, left, bottom, right, top in keepouts:
            if left < x + width - EPSILON and x < right - EPSILON and bottom < y + height - EPSILON and y < top - EPSILON:
                failures.append(f"cell {name} lies in the keep-out of {macro}")
                break
    macro_area = sum(sizes[entry[0]][0] * sizes[entry[0]][1] for entry in macros.values())
    core_area = (die[2] - die[0]) * (die[3] - die[1])
    utilization = 100.0 * cell_area / (core_area - macro_area)
    print(f"check_floorplan: utilization {utilization:.1f}% (cells {cell_area:.1f} um2, macros {macro_area:.1f} um2)")
    if args.level in PARTITION_PLAN and args.final and abs(utilization - UTILIZATION_TARGET) > UTILIZATION_FINAL_TOLERANCE:
        failures.append(f"final utilization {utilization:.1f}% is more than {UTILIZATION_FINAL_TOLERANCE} points from {UTILIZATION_TARGET}%")
    if args.level in PARTITION_PLAN and not args.final and utilization > UTILIZATION_TARGET:
        failures.append(f"utilization {utilization:.1f}% is over the target of {UTILIZATION_TARGET}%")
    if args.level in PARTITION_PLAN and utilization < UTILIZATION_PLACED_LEAST:
        failures.append(f"utilization {utilization:.1f}% is under {UTILIZATION_PLACED_LEAST}%, so the outline is too large")

    # Routing layers of the flow settings
    plan = PARTITION_PLAN.get(args.level, TOP_PLAN)
    if settings.get("ROUTING_LAYERS") != plan["layers"]:
        failures.append(f"routing layers {settings.get('ROUTING_LAYERS')} differ from the plan's {plan['layers']}")
    highest = int(plan["layers"].split("-M")[1])
    for pin, (layer, point) in design["pins"].items():
        if layer is None or point is None:
            failures.append(f"pin {pin} is not placed")
        elif int(layer[1:]) > highest:
            failures.append(f"pin {pin} is on {layer}, above {plan['layers']}")

    if args.level in PARTITION_PLAN:
        failures += check_partition(args, design, macros, sizes, settings, plan)
    else:
        failures += check_top(design, macros, sizes)

    # Scan: every flop but the synchronizers is a scan flop; chains checked once stitched
    plain = [name for name, entry in components.items() if PLAIN_FLOP.match(entry[0]) and not SYNCHRONIZER_FLOP.match(entry[0])]
    scan = [name for name, entry in components.items() if SCAN_FLOP.match(entry[0])]
    print(f"check_floorplan: {len(scan)} scan flops, {len(plain)} plain flops outside the synchronizers")
    if plain:
        failures.append(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    if design["chains"] is None:
        print("check_floorplan: no scan chains in the DEF yet, chains not checked")
    elif design["chains"] != args.chains:
        failures.append(f"{design['chains']} scan chains, the plan has {args.chains}")
    return failures


def check_partition(args, design, macros, sizes, settings, plan):
    failures = []
    die = design["die"]

    # SRAMs flush with the south edge, per group of four: MY, MY, then R0, R0 from west to east
    ordered = sorted(macros.items(), key=lambda item: item[1][2])
    if len(ordered) != 4 * plan["sram_groups"]:
        failures.append(f"{len(ordered)} SRAMs, the plan has {4 * plan['sram_groups']}")
    for index, (name, (master, status, x, y, orientation)) in enumerate(ordered):
        wanted = "MY" if index % 4 < 2 else "R0"
        if DEF_ORIENTATION.get(orientation) != wanted:
            failures.append(f"SRAM {name} is {DEF_ORIENTATION.get(orientation)}, the plan has {wanted}")
        if abs(y - die[1]) > 0.01:
            failures.append(f"SRAM {name} is not flush with the south edge (y {y})")

    # Ports: on the north edge in the pin layer, those named for the south edge there
    south = settings.get("SOUTH_PINS", "").split()
    for pin, (layer, point) in design["pins"].items():
        if point is None:
            continue
        wanted = "south" if any(re.fullmatch(p.replace("*", ".*"), pin) for p in south) else "north"
        side = edge_of(point, die)
        if side != wanted:
            failures.append(f"pin {pin} is on the {side} edge, the plan has {wanted}")
        if layer != plan["pin_layer"]:
            failures.append(f"pin {pin} is on {layer}, the plan has {plan['pin_layer']}")
    return failures


def check_top(design, macros, sizes):
    failures = []
    die = design["die"]
    width = die[2] - die[0]
    third = width / 3

    # Partitions in R0
    for name, (master, status, x, y, orientation) in macros.items():
        if DEF_ORIENTATION.get(orientation) != "R0":
            failures.append(f"partition {name} is {DEF_ORIENTATION.get(orientation)}, the plan has R0")

    # Channels between neighbouring partitions of the strip
    placed = []
    for name, (master, status, x, y, orientation) in macros.items():
        if master in sizes:
            placed.append((x, y, x + sizes[master][0], y + sizes[master][1], name))
    placed.sort()
    for (left_x0, left_y0, left_x1, left_y1, left), (right_x0, right_y0, right_x1, right_y1, right) in zip(placed, placed[1:]):
        if right_y0 >= left_y1 or left_y0 >= right_y1:
            continue
        channel = right_x0 - left_x1
        print(f"check_floorplan: channel {left} to {right} {channel:.2f} um")
        if channel > CHANNEL_WIDEST + EPSILON:
            failures.append(f"channel {left} to {right} is {channel:.2f} um, wider than {CHANNEL_WIDEST} um")

    # Port sides
    rules = [
        (r"ev_.*", "north", (die[0], die[0] + third)),
        (r"hist_.*", "south", (die[2] - third, die[2])),
        (r"reg_.*", "west", None),
        (r"(clk|rst_n)", "north", (die[0] + third, die[2] - third)),
        (r"(scan_.*|test_mode)", "north", (die[0] + third, die[2] - third)),
    ]
    for pin, (layer, point) in design["pins"].items():
        if point is None:
            continue
        for pattern, side, span in rules:
            if re.fullmatch(pattern, pin.split("[")[0]):
                if edge_of(point, die) != side:
                    failures.append(f"pin {pin} is on the {edge_of(point, die)} edge, the plan has {side}")
                elif span and not span[0] <= point[0] <= span[1]:
                    failures.append(f"pin {pin} at x {point[0]:.1f} lies outside {span[0]:.1f} to {span[1]:.1f}")
                break
        else:
            failures.append(f"pin {pin} has no side in the plan")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macro-masters", nargs="+", default=["fakeram_256x128", "ofe_lane", "ofe_hist"])
    parser.add_argument("--chains", type=int, default=1)
    parser.add_argument("--final", action="store_true", help="a final layout: utilization within a point of the target")
    args = parser.parse_args()
    failures = check(args)
    for failure in failures[:40]:
        print(f"FAILED: {failure}")
    if len(failures) > 40:
        print(f"FAILED: {len(failures) - 40} more")
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} problems)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
