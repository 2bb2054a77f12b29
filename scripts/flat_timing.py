#!/usr/bin/env python3
"""Flat timing across the hierarchy with extracted parasitics of every level"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

NAME = "FLAT_TIMING"
ROUTED = ("9_eco.odb", "8_final.odb", "7_route.odb")
PLACED = ("4_place.odb",)
SUMMARY = re.compile(r"^(\w+) (SS|FF) setup wns (\S+) tns (\S+), hold wns (\S+) tns (\S+)$")
HERE = os.path.dirname(os.path.abspath(__file__))


def run(command, env, log_path, timeout):
    start = time.monotonic()
    with open(log_path, "w") as log:
        result = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    with open(log_path) as log:
        text = log.read()
    return result.returncode, text, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--stages", default="9_eco", help="final stages of the levels, the first found of a comma list")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="cartmel_ofe")
    parser.add_argument("--instances", nargs="+", required=True, help="INSTANCE=LEVEL")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    pnr = shlex.split(os.environ.get("PNR", ""))
    for key in ("PNR", "PNR_LINK_ERRORS", "LIBS", "LIBS_FAST", "KIT_RCX", "KIT_RC"):
        if not os.environ.get(key):
            print(f"{NAME} FAIL {key} is not set")
            return 1
    link_trouble = re.compile(os.environ["PNR_LINK_ERRORS"], re.I)
    os.makedirs(args.out, exist_ok=True)
    failures = []
    estimate = []

    # Pick each level's routed database, or its placed one as a labelled estimate
    instances = dict(entry.split("=", 1) for entry in args.instances)
    levels = [args.top] + sorted(set(instances.values()))
    databases = {}
    for level in levels:
        routed = [f"{stage}.odb" for stage in args.stages.split(",")] + list(ROUTED)
        found = [stage for stage in routed if os.path.isfile(os.path.join(args.build, level, stage))]
        if found:
            databases[level] = os.path.join(args.build, level, found[0])
            continue
        found = [stage for stage in PLACED if os.path.isfile(os.path.join(args.build, level, stage))]
        if found:
            databases[level] = os.path.join(args.build, level, found[0])
            estimate.append(level)
            continue
        print(f"flat timing: {level} has no routed or placed database")
        print(f"{NAME} FAIL no database of {level}")
        return 1

    # Extract each level, a netlist and parasitics from one database
    spefs = {}
    netlists = []
    for level in levels:
        spef = os.path.join(args.out, f"{level}.spef")
        netlist = os.path.join(args.out, f"{level}.v")
        env = dict(os.environ, LEVEL=level, IN_DB=databases[level], OUT_SPEF=spef, OUT_NETLIST=netlist,
                   ESTIMATE="1" if level in estimate else "0")
        code, text, seconds = run(pnr + [os.path.join(HERE, "extract_level.tcl")], env,
                                  os.path.join(args.out, f"extract_{level}.log"), args.timeout)
        if code != 0 or not os.path.isfile(spef) or not os.path.isfile(netlist):
            print(f"flat timing: extraction of {level} failed, see {args.out}/extract_{level}.log")
            print(f"{NAME} FAIL extraction of {level}")
            return 1
        kind = "placed, parasitics ESTIMATED: NOT THE REAL CHECK" if level in estimate else "routed, extracted"
        print(f"flat timing: {level} extracted from {databases[level]} ({kind}) in {seconds:.1f} s")
        spefs[level] = spef
        netlists.append(netlist)

    # Time the flat design in each mode
    label = "routed databases of every level"
    if estimate:
        label = f"ESTIMATE, {' '.join(estimate)} only placed, not the real check"
    spef_list = [f".={spefs[args.top]}"] + [f"{instance}={spefs[level]}" for instance, level in instances.items()]
    figures = {}
    for mode in args.modes:
        sdc = os.path.join(args.constraints, f"{args.top}.{mode}.sdc")
        if not os.path.isfile(sdc):
            failures.append(f"no {sdc}")
            continue
        env = dict(os.environ, MODE=mode, OUT_DIR=args.out, LABEL=label, TOP=args.top, SDC=sdc,
                   NETLISTS=" ".join(netlists[1:] + netlists[:1]), SPEFS=" ".join(spef_list),
                   INSTANCES=" ".join(instances))
        log_path = os.path.join(args.out, f"flat_{mode}.log")
        try:
            code, text, seconds = run(pnr + [os.path.join(HERE, "flat_timing.tcl")], env, log_path, args.timeout)
        except subprocess.TimeoutExpired:
            failures.append(f"{mode} timed out")
            continue
        for line in text.splitlines():
            if line.startswith("flat timing:"):
                print(line)
        trouble = [line for line in text.splitlines() if link_trouble.search(line)]
        for line in trouble[:5]:
            print(f"flat timing: {mode} link: {line}")
        if trouble:
            failures.append(f"{mode} link problems ({len(trouble)} lines in {log_path})")
        if code != 0:
            failures.append(f"{mode} session exit {code}, see {log_path}")
            continue
        annotation = re.search(r"^flat timing: parasitics: (\d+) unannotated drivers, (\d+) of them with loads$", text, re.M)
        if not annotation:
            failures.append(f"{mode} gave no parasitic annotation count")
        elif int(annotation.group(2)):
            failures.append(f"{mode} has {annotation.group(2)} loaded drivers without parasitics")
        print(f"flat timing: {mode} took {seconds:.1f} s")

        # Read back the summary and judge it
        summary = os.path.join(args.out, f"summary_{mode}.rpt")
        corners = 0
        for line in open(summary):
            match = SUMMARY.match(line.strip())
            if line.startswith("#") or line.startswith("  "):
                continue
            if not match:
                failures.append(f"unparsed line in {summary}: {line.strip()}")
                continue
            corners += 1
            _, corner, setup_wns, setup_tns, hold_wns, hold_tns = match.groups()
            figures[(mode, corner)] = tuple(float(value) for value in (setup_wns, setup_tns, hold_wns, hold_tns))
            if float(setup_wns) < 0:
                failures.append(f"{mode} {corner} setup wns {setup_wns} ps")
            if float(hold_wns) < 0:
                failures.append(f"{mode} {corner} hold wns {hold_wns} ps")
        if corners != 2:
            failures.append(f"{summary} has {corners} corners, not 2")

    # Table of the figures
    print("flat timing: mode corner   setup wns   setup tns   hold wns   hold tns (ps)")
    for (mode, corner), values in sorted(figures.items()):
        print(f"flat timing: {mode:5} {corner:6} " + " ".join(f"{value:10.1f}" for value in values))
    print(f"flat timing: per-port slack in {args.out}/port_slack_<mode>.tsv")
    if estimate:
        failures.append(f"not the real check: {' '.join(estimate)} not routed")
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
