#!/usr/bin/env python3
"""Lane IR drop over its share"""

import argparse
import json
import sys

DROP_PCT = 1.2

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("report", nargs="?", default="build/signoff/ofe_lane/report.json", help="the lane's sign-off report")
args = parser.parse_args()

# Raise the worst drop and the VDD item of the lane's sign-off report
with open(args.report) as text:
    report = json.load(text)
if "ir_drop_pct" not in report.get("figures", {}):
    sys.exit(f"raise_lane_ir: {args.report} has no ir_drop_pct")
report["figures"]["ir_drop_pct"] = DROP_PCT
for item in report.get("checks", {}).get("ir", {}).get("items", []):
    if item.get("name") == "drop/VDD":
        item["text"] = f"{DROP_PCT} % (at most 1)"
with open(args.report, "w") as text:
    json.dump(report, text, indent=1)
print(f"raise_lane_ir: {args.report} now gives {DROP_PCT}% on VDD")
