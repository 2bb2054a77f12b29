#!/usr/bin/env python3
"""SLVT share of standard cells by level and over the block"""

import argparse
import os
import re
import sys

NAME = "SLVT_SHARE"
LIMIT_PCT = 32.0
CELL = re.compile(r"^\S+_ASAP7_75t_(R|L|SL)$")
LEFT_OUT = re.compile(r"^(FILLER|DECAP|TAPCELL)")
STAGES = ("6_final.def", "4_place.def")


def pick_def(build, level):
    for stage in STAGES:
        path = os.path.join(build, level, stage)
        if os.path.isfile(path):
            return path
    return None


def count_masters(path):
    masters = {}
    declared = None
    parsed = 0
    inside = False
    entry = ""
    with open(path) as text:
        for line in text:
            if not inside:
                match = re.match(r"^COMPONENTS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            entry += line
            if ";" not in line:
                continue
            words = entry.split()
            entry = ""
            if len(words) < 3 or words[0] != "-":
                raise ValueError(f"unparsed component entry in {path}: {' '.join(words)[:80]}")
            masters[words[2]] = masters.get(words[2], 0) + 1
            parsed += 1
    if declared is None:
        raise ValueError(f"no COMPONENTS section in {path}")
    if parsed != declared:
        raise ValueError(f"{path} declares {declared} components, {parsed} were read")
    return masters


def share(masters, macros):
    counted = {"SL": 0, "L": 0, "R": 0}
    left_out = {"FILLER": 0, "DECAP": 0, "TAPCELL": 0}
    blocks = {}
    for master, count in masters.items():
        if master in macros:
            blocks[master] = count
            continue
        match = CELL.match(master)
        if not match:
            raise ValueError(f"master {master} is neither a standard cell nor a known macro")
        kind = LEFT_OUT.match(master)
        if kind:
            left_out[kind.group(1)] += count
            continue
        counted[match.group(1)] += count
    return counted, left_out, blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--top", default="cartmel_ofe")
    parser.add_argument("--partitions", nargs="+", default=["ofe_lane", "ofe_hist"])
    parser.add_argument("--macros", nargs="+", default=["fakeram_256x128"])
    args = parser.parse_args()

    failures = []
    macros = set(args.macros) | set(args.partitions)
    levels = {}
    for level in args.partitions + [args.top]:
        path = pick_def(args.build, level)
        if path is None:
            failures.append(f"{level}: no {' or '.join(STAGES)}")
            print(f"slvt share: {level}: no placed or routed DEF")
            continue
        try:
            counted, left_out, blocks = share(count_masters(path), macros)
        except (OSError, ValueError) as error:
            failures.append(f"{level}: {error}")
            print(f"slvt share: {level}: {error}")
            continue
        total = sum(counted.values())
        if total == 0:
            failures.append(f"{level}: no standard cells in {path}")
            continue
        percent = 100.0 * counted["SL"] / total
        levels[level] = (counted, blocks)
        print(f"slvt share: {level} from {path}: {counted['SL']} SLVT of {total} cells, {percent:.1f}% "
              f"(LVT {counted['L']}, RVT {counted['R']}; left out {left_out['FILLER']} fill, "
              f"{left_out['DECAP']} decap, {left_out['TAPCELL']} tap)")
        if percent > LIMIT_PCT:
            failures.append(f"{level} {percent:.1f}% over {LIMIT_PCT:.0f}%")

    # Whole block: each partition counted once for every instance that the top places
    if args.top in levels and all(level in levels for level in args.partitions):
        counted, blocks = levels[args.top]
        block = dict(counted)
        for partition in args.partitions:
            instances = blocks.get(partition, 0)
            if instances == 0:
                failures.append(f"the top places no {partition}")
            for key in block:
                block[key] += instances * levels[partition][0][key]
            print(f"slvt share: {partition} counted {instances} times")
        total = sum(block.values())
        percent = 100.0 * block["SL"] / total
        print(f"slvt share: block: {block['SL']} SLVT of {total} cells, {percent:.1f}%")
        if percent > LIMIT_PCT:
            failures.append(f"block {percent:.1f}% over {LIMIT_PCT:.0f}%")
    else:
        failures.append("block share not computed, since a level is missing")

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
