#!/usr/bin/env python3
"""Vote path check on the RTL or the block's netlists"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import CLOCK_GATE, INSTANCE, MACRO_MODELS, cell_models, read_netlist  # noqa: E402

PARTITION_INSTANCES = {"u_lane0": "ofe_lane", "u_lane1": "ofe_lane", "u_lane2": "ofe_lane", "u_lane3": "ofe_lane",
                       "u_hist": "ofe_hist"}
PINS = {
    "ofe_lane": {"vote_valid": 1, "vote_data": 17, "vote_credit": 1},
    "ofe_hist": {"rst_n": 1, "idle": 1, **{f"vote{lane}_{pin}": width for lane in range(4)
                                          for pin, width in (("valid", 1), ("data", 17), ("credit", 1))}},
}
SUMMARY = re.compile(r"^VOTE_PATH (PASS|FAIL) (\d+) votes checked, (\d+) pop wait cycles, (\d+) failures$")


def netlist_sources(build, stage, libraries, out):
    """The top's and partitions' netlists, their cell models, and a check that the checker's pins are there"""
    levels = ["cartmel_ofe", "ofe_lane", "ofe_hist"]
    netlists = {}
    for level in levels:
        found = [build / level / f"{name}.v" for name in stage.split(",") if (build / level / f"{name}.v").is_file()]
        netlists[level] = found[0] if found else build / level / f"{stage.split(',')[-1]}.v"
    for level, path in netlists.items():
        if not path.is_file():
            sys.exit(f"vote path: FAIL, no netlist {path}")
    read = {level: read_netlist(netlists[level]) for level in levels}

    # Find the partition instances of the top
    found = {}
    for line in open(netlists["cartmel_ofe"]):
        instance = INSTANCE.match(line)
        if instance and instance.group(1) in PINS:
            found[instance.group(2)] = instance.group(1)
    for name, master in PARTITION_INSTANCES.items():
        if found.get(name) != master:
            sys.exit(f"vote path: FAIL, {netlists['cartmel_ofe']} has no {master} {name}")
    print(f"vote path: {netlists['cartmel_ofe']} holds " + ", ".join(f"{master} {name}" for name, master in found.items()))

    # Check the pins that the checker reads on each partition netlist
    for master, pins in PINS.items():
        ports = {name: width for _, name, width in read[master][1]}
        wrong = [f"{pin}[{width}]" for pin, width in pins.items() if ports.get(pin) != width]
        if read[master][0] != master or wrong:
            sys.exit(f"vote path: FAIL, {netlists[master]} lacks {', '.join(wrong) or 'the module ' + master}")
        print(f"vote path: {netlists[master]}: module {master} has {', '.join(pins)}")

    # Write a model of every cell the netlists use, an empty one for taps
    masters, portless = {}, set()
    for level in levels:
        masters.update(read[level][2])
        portless |= read[level][3]
    models = cell_models(libraries, out)
    cells = []
    for master in sorted(masters):
        if master in levels or master in MACRO_MODELS:
            continue
        if master in models:
            cells.append(models[master])
        elif re.match(r"^ICGx\w+_ASAP7_75t_\w+$", master):
            cells.append(CLOCK_GATE.format(master=master))
        elif master in portless:
            cells.append(f"module {master};\nendmodule\n")
        else:
            sys.exit(f"vote path: FAIL, no model for cell {master}")
    (out / "cells.v").write_text("".join(cells))
    total = sum(count for level in levels for count in read[level][2].values())
    print(f"vote path: {total} instances in the three netlists, {len(cells)} cell models")
    return [netlists[level] for level in levels] + [Path(MACRO_MODELS["fakeram_256x128"]), out / "cells.v"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--netlists", metavar="BUILD", help="flow build folder; without it the RTL runs")
    parser.add_argument("--stage", default="9_eco", help="netlist stages to simulate, the first found of a comma list")
    parser.add_argument("--design", nargs="*", default=[], help="RTL, or the package alone with --netlists")
    parser.add_argument("--bench", nargs="+", required=True, help="testbench files and the checker")
    parser.add_argument("--run", action="append", required=True, help="plusargs of one run")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each run")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    simulator = shlex.split(os.environ.get("SIM", ""))
    if "{files}" not in simulator or "{top}" not in simulator:
        sys.exit("vote path: SIM must hold {files} and {top}")
    for path in args.design + args.bench:
        if not Path(path).is_file():
            sys.exit(f"vote path: FAIL, no file {path}")

    # Collect the sources
    sources = [Path(path) for path in args.design]
    level = "RTL"
    if args.netlists:
        libraries = os.environ.get("LIBS", "").split()
        if not libraries:
            sys.exit("vote path: LIBS must be set for the netlists")
        sources += netlist_sources(Path(args.netlists), args.stage, libraries, out)
        level = f"{args.stage} netlists"
    sources += [Path(path) for path in args.bench]
    (out / "files.f").write_text("".join(f"{source.resolve()}\n" for source in sources))

    # Run the testbench once for each set of plusargs
    failures = []
    for plusargs in args.run:
        name = re.sub(r"\W+", "_", plusargs).strip("_")
        log = out / f"{name}.log"
        command = []
        for word in simulator:
            command += [str(source.resolve()) for source in sources] if word == "{files}" else [word.replace("{top}", "cartmel_ofe_tb")]
        command += shlex.split(plusargs)
        print(f"vote path: {level}, {plusargs}, log {log}", flush=True)
        start = time.monotonic()
        try:
            with open(log, "w") as output:
                status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            failures.append(f"{plusargs}: no end after {args.timeout} s")
            continue
        except FileNotFoundError as error:
            sys.exit(f"vote path: simulator not found: {error}")
        text = log.read_text(errors="replace")
        lines = text.splitlines()
        for line in lines:
            if line.startswith("vote path:") or SUMMARY.match(line):
                print(f"  {line}")
        errors = [line for line in lines if "vote path:" in line and re.search(r"error", line, re.I)]
        summary = [SUMMARY.match(line) for line in lines if SUMMARY.match(line)]
        print(f"  {plusargs}: simulator exit {status}, {time.monotonic() - start:.0f} s", flush=True)
        if status != 0:
            failures.append(f"{plusargs}: simulator exit {status}" + (f", first: {errors[0]}" if errors else ""))
        if "BENCH PASS" not in lines:
            failures.append(f"{plusargs}: no BENCH PASS line")
        if len(summary) != 1:
            failures.append(f"{plusargs}: {len(summary)} VOTE_PATH summaries, so the checker did not run once")
        elif summary[0].group(1) != "PASS" or int(summary[0].group(2)) == 0:
            failures.append(f"{plusargs}: {summary[0].group(0)}")

    if failures:
        for failure in failures:
            print(f"vote path: FAIL {failure}")
        print(f"VOTE_PATH_CHECK FAIL {level}")
        sys.exit(1)
    print(f"VOTE_PATH_CHECK PASS {level}, {len(args.run)} runs")


if __name__ == "__main__":
    main()
