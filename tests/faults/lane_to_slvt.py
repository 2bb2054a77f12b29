#!/usr/bin/env python3
"""Lane logic swapped to SLVT"""

import re
import sys

LAYOUT = "build/flow/ofe_lane/6_final.def"
COMPONENT = re.compile(r"^(\s*- \S+ )(?!FILLER|DECAP|TAPCELL)(\S+_ASAP7_75t_)R( .*)$")

# Rename every second RVT logic cell of the lane's final DEF to its SLVT twin
lines = open(LAYOUT).read().split("\n")
inside = False
seen = 0
for index, line in enumerate(lines):
    if line.startswith("COMPONENTS "):
        inside = True
    elif line.startswith("END COMPONENTS"):
        break
    elif inside:
        match = COMPONENT.match(line)
        if match:
            seen += 1
            if seen % 2 == 0:
                lines[index] = f"{match.group(1)}{match.group(2)}SL{match.group(3)}"
if seen < 2:
    sys.exit(f"lane_to_slvt: no RVT logic cells in the components of {LAYOUT}")
open(LAYOUT, "w").write("\n".join(lines))
print(f"lane_to_slvt: {seen // 2} of {seen} RVT logic cells in {LAYOUT} renamed to SLVT")
