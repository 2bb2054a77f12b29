#!/usr/bin/env python3
"""Histogram partition moved east at the top"""

import re
import sys

LAYOUT = "build/flow/cartmel_ofe/6_final.def"
SHIFT_UM = 15.0

# Read the DEF's units and the histogram's placement
text = open(LAYOUT).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
place = re.search(r"^(\s*- u_hist ofe_hist \+ FIXED \( )(-?\d+) (-?\d+)( \) \w+ ;)", text, re.M)
if not units or not place:
    sys.exit(f"move_hist_east: no units or no u_hist placement in {LAYOUT}")

# Move it east and write the DEF back
x = int(place.group(2)) + round(SHIFT_UM * int(units.group(1)))
text = text[:place.start()] + f"{place.group(1)}{x} {place.group(3)}{place.group(4)}" + text[place.end():]
open(LAYOUT, "w").write(text)
print(f"move_hist_east: u_hist moved {SHIFT_UM} um east to x {x / int(units.group(1)):.3f} um in {LAYOUT}")
