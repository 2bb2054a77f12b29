#!/usr/bin/env python3
"""Histogram logic crowded into one column"""

import re
import sys

LAYOUT = "build/flow/ofe_hist/4_place.def"
EAST_COLUMN_UM = (146.21, 176.98)
WEST_COLUMN_UM = 38.48
PLACED = re.compile(r"^(\s*- \S+ (?!FILLER|DECAP|TAPCELL)\S+_ASAP7_75t_\w+ .*\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \) .*)$")

# Move every cell of the east logic column onto the west one
text = open(LAYOUT).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
low, high = (round(edge * units) for edge in EAST_COLUMN_UM)
offset = round((EAST_COLUMN_UM[0] - WEST_COLUMN_UM) * units)
lines = text.split("\n")
moved = 0
for index, line in enumerate(lines):
    match = PLACED.match(line)
    if match and low <= int(match.group(2)) < high:
        lines[index] = f"{match.group(1)}{int(match.group(2)) - offset}{match.group(3)}"
        moved += 1
if moved == 0:
    sys.exit(f"crowd_hist_column: no logic cell of {LAYOUT} lies in the east column")
open(LAYOUT, "w").write("\n".join(lines))
print(f"crowd_hist_column: {moved} cells of {LAYOUT} moved {offset / units:.2f} um west")
