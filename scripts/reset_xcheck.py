#!/usr/bin/env python3
"""Four-state reset simulation of the block"""

import argparse
import os
import shlex
import subprocess
import sys
import time

NAME = "RESET_SIM"
VERDICT = "reset xcheck: no unknown control output"


def fail(reason):
    print(f"{NAME} FAIL {reason}")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="reset_xcheck_tb")
    parser.add_argument("--log", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    # Check the simulator command and the sources
    simulator = shlex.split(os.environ.get("SIM_FOUR_STATE", ""))
    if not simulator:
        return fail("SIM_FOUR_STATE is not set")
    if "{files}" not in simulator or "{top}" not in simulator:
        return fail("SIM_FOUR_STATE has no {files} or no {top}")
    missing = [path for path in args.files if not os.path.isfile(path)]
    if missing:
        return fail(f"missing source {missing[0]}")

    # Run the simulation, keeping its output
    command = []
    for word in simulator:
        command += args.files if word == "{files}" else [word.replace("{top}", args.top)]
    print(f"reset sim: {len(args.files)} files, top {args.top}")
    os.makedirs(os.path.dirname(os.path.abspath(args.log)), exist_ok=True)
    start = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    except FileNotFoundError:
        return fail(f"simulator {simulator[0]} not found")
    except subprocess.TimeoutExpired:
        return fail("simulation timed out after 600 s")
    seconds = time.monotonic() - start
    with open(args.log, "w") as log:
        log.write(result.stdout)

    # Show progress lines and the first errors
    lines = result.stdout.splitlines()
    errors = [line for line in lines if line.startswith("ERROR") or "Error" in line or "error:" in line]
    for line in lines:
        if line.startswith("reset xcheck:"):
            print(line)
    for line in errors[:10]:
        print(line)
    if len(errors) > 10:
        print(f"... {len(errors) - 10} more errors in {args.log}")
    print(f"reset sim: simulation took {seconds:.1f} s, log {args.log}")

    # Judge by exit code, errors and the testbench's own verdict line
    if result.returncode != 0:
        return fail(f"simulator exit {result.returncode}, {len(errors)} errors")
    if errors:
        return fail(f"{len(errors)} errors")
    if VERDICT not in lines:
        return fail("the testbench gave no verdict")
    print(f"{NAME} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
