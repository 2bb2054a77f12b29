#!/usr/bin/env python3
"""Lane IR drop over its share"""

import json
import sys

REPORT = "build/signoff/ofe_lane/report.json"
DROP_PCT = 1.2

# Raise the worst drop and the VDD item of the lane's sign-off report
with open(REPORT) as text:
    report = json.load(text)
if "ir_drop_pct" not in report.get("figures", {}):
    sys.exit(f"raise_lane_ir: {REPORT} has no ir_drop_pct")
report["figures"]["ir_drop_pct"] = DROP_PCT
for item in report.get("checks", {}).get("ir", {}).get("items", []):
    if item.get("name") == "drop/VDD":
        item["text"] = f"{DROP_PCT} % (at most 1)"
with open(REPORT, "w") as text:
    json.dump(report, text, indent=1)
print(f"raise_lane_ir: {REPORT} now gives {DROP_PCT}% on VDD")
