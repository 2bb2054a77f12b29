#!/usr/bin/env python3
"""Logic column density"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, read_lef_sizes  # noqa: E402

SRAM = "fakeram_256x128"
SKIPPED = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def columns(design, sizes, die):
    """Spans in x between SRAMs and the die edges, over the SRAMs' height"""
    srams = []
    for master, _, x, y, orientation in design["components"].values():
        if master == SRAM and x is not None:
            width, height = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            srams.append((x, x + width, y, y + height))
    if not srams:
        sys.exit("column density: no SRAM found")
    srams.sort()
    bottom = min(s[2] for s in srams)
    top = max(s[3] for s in srams)
    spans = []
    edge = die[0]
    for x_low, x_high, _, _ in srams:
        if x_low - edge > 1.0:
            spans.append((edge, x_low))
        edge = max(edge, x_high)
    if die[2] - edge > 1.0:
        spans.append((edge, die[2]))
    return spans, bottom, top


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--congestion", required=True, help="global routing congestion report")
    parser.add_argument("--width", type=float, default=30.0, help="least width of a logic column in um")
    parser.add_argument("--density", type=float, default=80.0, help="highest placed density of a column in %%")
    args = parser.parse_args()

    for path in [args.def_file, args.congestion] + args.lef:
        if not os.path.exists(path):
            sys.exit(f"column density: FAIL, missing {path}")
    design = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    die = design["die"]
    spans, bottom, top = columns(design, sizes, die)
    print(f"column density: {len(spans)} spans between SRAMs from y {bottom:.2f} to {top:.2f} um")

    failures = []
    for x_low, x_high in spans:
        width = x_high - x_low
        area = 0.0
        for master, status, x, y, _ in design["components"].values():
            if x is None or master == SRAM or SKIPPED.match(master):
                continue
            if master not in sizes:
                sys.exit(f"column density: FAIL, no size for {master}")
            cell_width, cell_height = sizes[master]
            centre_x = x + cell_width / 2
            centre_y = y + cell_height / 2
            if x_low <= centre_x < x_high and bottom <= centre_y < top:
                area += cell_width * cell_height
        density = 100.0 * area / (width * (top - bottom))
        wide = width >= args.width - 1e-6
        kind = "logic column" if wide else "gap"
        print(f"column density: {kind} {x_low:.2f} to {x_high:.2f} um, {width:.2f} um wide, {density:.1f}% placed")
        if wide and density > args.density:
            failures.append(f"column at {x_low:.2f} um is {density:.1f}% full, over {args.density:.0f}%")
        if not wide and area > 0.0 and width > 6.0:
            failures.append(f"span at {x_low:.2f} um holds logic but is {width:.2f} um wide, under {args.width:.0f} um")

    # Overflow of global routing
    report = open(args.congestion).read()
    overflow = 0
    for match in re.finditer(r"capacity:(\d+) usage:(\d+)", report):
        overflow += max(0, int(match.group(2)) - int(match.group(1)))
    print(f"column density: global routing congestion report lists an overflow of {overflow} tracks")
    if overflow > 0:
        print("column density: note, the report is written before the incremental repair rounds")

    if failures:
        for failure in failures:
            print(f"column density: {failure}")
        print("COLUMN_DENSITY FAIL")
        sys.exit(1)
    print("COLUMN_DENSITY PASS")


if __name__ == "__main__":
    main()
