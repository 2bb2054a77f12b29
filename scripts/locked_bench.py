#!/usr/bin/env python3
"""Locked block testbench on the RTL and the final netlists"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from vote_path import netlist_sources  # noqa: E402

KEY = "locked_bench"


def run_name(plusargs):
    # Name a run as the sign-off command does: its plusargs without the plus signs
    return ",".join(word.lstrip("+") for word in plusargs.split())


def listed(pending):
    rows = {}
    for line in Path(pending).read_text().splitlines():
        if line.startswith(KEY + ":"):
            key = line.split()[0]
            rows[key] = line[len(key):].strip()
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", required=True, help="design file, for the runs, clocks and bench top")
    parser.add_argument("--bench", nargs="+", required=True, help="the locked testbench with the model it reads")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--netlists", required=True, help="folder of the block as built, a folder per level")
    parser.add_argument("--stage", required=True, help="the final netlist stage of every level")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    design = json.load(open(args.design))
    bench = args.bench
    runs = design["bench"]["plusargs"]
    simulator = shlex.split(os.environ.get("SIM", ""))
    if "{files}" not in simulator or "{top}" not in simulator:
        sys.exit("locked bench: SIM must hold {files} and {top}")
    for path in args.rtl + bench:
        if not Path(path).is_file():
            sys.exit(f"locked bench: FAIL, no file {path}")
    libraries = os.environ.get("LIBS", "").split()
    if not libraries:
        sys.exit("locked bench: LIBS must be set for the netlists")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Sources of each level of the design: the RTL, then the netlists with their cell models
    package = [path for path in args.rtl if path.endswith("ofe_pkg.sv")]
    (out / "netlist").mkdir(parents=True, exist_ok=True)
    levels = {
        "rtl": [Path(path) for path in args.rtl] + [Path("model/fakeram_256x128.sv")],
        "netlist": [Path(path) for path in package]
                   + netlist_sources(Path(args.netlists), args.stage, libraries, out / "netlist"),
    }

    results = {}
    for level, sources in levels.items():
        sources = sources + [Path(path) for path in bench]
        for plusargs in runs:
            name = run_name(plusargs)
            log = out / level / (re.sub(r"[^\w=,]+", "_", name) + ".log")
            log.parent.mkdir(parents=True, exist_ok=True)
            command = []
            for word in simulator:
                command += [str(source.resolve()) for source in sources] if word == "{files}" else [word.replace("{top}", design["bench"]["top"])]
            period = design["clocks"][0]["period_ns"]
            command += shlex.split(plusargs) + [f"+period_ns={period}"]
            start = time.monotonic()
            try:
                with open(log, "w") as output:
                    status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                status = "time-out"
            except FileNotFoundError as error:
                sys.exit(f"locked bench: simulator not found: {error}")
            lines = log.read_text(errors="replace").splitlines()
            passed = status == 0 and lines and lines[-1].strip() == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines)
            first = next((line.strip() for line in lines if "BENCH FAIL" in line or "Error" in line), "")
            results[f"{KEY}:{level}:{name}"] = (passed, first)
            print(f"locked bench: {level} {name}: {'pass' if passed else 'FAIL ' + first} "
                  f"({time.monotonic() - start:.0f} s)", flush=True)

    # Judge each run against the listed misses
    rows = listed(args.pending)
    failures = []
    misses = 0
    for key, (passed, first) in results.items():
        if passed and key in rows:
            failures.append(f"{key} passes but is listed in {args.pending}")
        elif not passed and key not in rows:
            failures.append(f"{key} fails and is not listed: {first}")
        elif not passed:
            misses += 1
            print(f"locked bench: listed miss {key}: {first}")
    for key in rows:
        if key not in results:
            failures.append(f"{key} is listed but no such run exists")
    if failures:
        for failure in failures:
            print(f"locked bench: FAIL {failure}")
        print("LOCKED_BENCH FAIL")
        sys.exit(1)
    print(f"LOCKED_BENCH PASS {len(results)} runs, {misses} listed misses")


if __name__ == "__main__":
    main()
