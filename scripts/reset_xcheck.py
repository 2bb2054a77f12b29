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


def run_order(simulator, args, order):
    # Run one bring-up order, keeping its output; the verdict is None on a pass
    command = []
    for word in simulator:
        command += args.files if word == "{files}" else [word.replace("{top}", args.top)]
    command.append(f"+order={order}")
    base, extension = os.path.splitext(args.log)
    log_path = f"{base}_{order}{extension or '.log'}"
    print(f"reset sim: order {order}, {len(args.files)} files, top {args.top}")
    start = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    except FileNotFoundError:
        return f"simulator {simulator[0]} not found"
    except subprocess.TimeoutExpired:
        return f"order {order} timed out after 600 s"
    seconds = time.monotonic() - start
    with open(log_path, "w") as log:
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
        print(f"... {len(errors) - 10} more errors in {log_path}")
    print(f"reset sim: order {order} took {seconds:.1f} s, log {log_path}")

    # Judge by exit code, errors and the testbench's own verdict line
    if result.returncode != 0:
        return f"order {order}, simulator exit {result.returncode}, {len(errors)} errors"
    if errors:
        return f"order {order}, {len(errors)} errors"
    if VERDICT not in lines:
        return f"order {order}, the testbench gave no verdict"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="reset_xcheck_tb")
    parser.add_argument("--log", required=True)
    parser.add_argument("--orders", default="default",
                        help="bring-up orders of the testbench, separated by commas, each run from power-up on its own")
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
    os.makedirs(os.path.dirname(os.path.abspath(args.log)), exist_ok=True)

    # Run every order, then give one verdict
    orders = [order for order in args.orders.split(",") if order]
    failures = [reason for reason in (run_order(simulator, args, order) for order in orders) if reason]
    if failures:
        return fail("; ".join(failures))
    print(f"{NAME} PASS {len(orders)} orders")
    return 0


if __name__ == "__main__":
    sys.exit(main())
