#!/usr/bin/env python3
"""Static IR drop shared between the top and its partitions"""

import argparse
import json
import os
import re
import sys

NAME = "IR_SPLIT"
TOP_LIMIT_PCT = 2.0
PARTITION_LIMIT_PCT = 1.0
TOTAL_LIMIT_PCT = 3.0
NET_ITEM = re.compile(r"^(?:ir/)?(\w+)$")
PERCENT = re.compile(r"(-?\d+(?:\.\d+)?)\s*%")


def read_drop(path):
    """Worst drop in percent and, where the report gives them, the drop of each supply net"""
    with open(path) as text:
        report = json.load(text)
    figures = report.get("figures") or {}
    if "ir_drop_pct" not in figures:
        raise ValueError(f"{path} has no figure ir_drop_pct (verdict {report.get('verdict')})")
    worst = float(figures["ir_drop_pct"])
    nets = {}
    check = (report.get("checks") or {}).get("ir") or {}
    for item in check.get("items", []):
        name = NET_ITEM.match(str(item.get("name", "")))
        percent = PERCENT.search(str(item.get("text", "")))
        if name and percent:
            nets[name.group(1)] = float(percent.group(1))
    return worst, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--top", default="cartmel_ofe")
    parser.add_argument("--partitions", nargs="+", default=["ofe_lane", "ofe_hist"])
    args = parser.parse_args()

    failures = []
    drops = {}
    for level in [args.top] + args.partitions:
        path = os.path.join(args.signoff, level, "report.json")
        try:
            worst, nets = read_drop(path)
        except (OSError, ValueError) as error:
            print(f"ir split: {level}: {error}")
            failures.append(f"{level} has no IR figure")
            continue
        drops[level] = (worst, nets)
        by_net = ", ".join(f"{net} {value:.2f}%" for net, value in sorted(nets.items())) or "no drop by net"
        print(f"ir split: {level} from {path}: worst {worst:.2f}% ({by_net})")
        limit = TOP_LIMIT_PCT if level == args.top else PARTITION_LIMIT_PCT
        if worst > limit:
            failures.append(f"{level} {worst:.2f}% over its share of {limit}%")

    # Sum of the top and each partition by rail, the worst drop standing in for a net not given
    if args.top in drops:
        top_worst, top_nets = drops[args.top]
        for partition in args.partitions:
            if partition not in drops:
                continue
            worst, nets = drops[partition]
            rails = sorted(set(top_nets) | set(nets)) or ["worst rail"]
            for rail in rails:
                total = top_nets.get(rail, top_worst) + nets.get(rail, worst)
                print(f"ir split: {args.top} + {partition} on {rail}: {total:.2f}%")
                if total > TOTAL_LIMIT_PCT:
                    failures.append(f"{args.top} + {partition} on {rail} {total:.2f}% over {TOTAL_LIMIT_PCT}%")

    if failures:
        print(f"{NAME} FAIL {'; '.join(failures)}")
        return 1
    print(f"{NAME} PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"{NAME} FAIL crash: {error!r}")
        sys.exit(1)
