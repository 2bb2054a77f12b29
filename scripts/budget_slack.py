#!/usr/bin/env python3
"""Per-port slack of a layout against the frozen partition budgets.

Reads the budgets that the rebudget fixed (the partition's table in runs/rebudget), flat timing's
worst slack through each partition pin, and the partition's own worst slack through each port under
its functional constraints, which hold those budgets, at the slow and the fast corner. For each port
and check, at each corner, the partition's side keeps its own slack and the outside keeps the flat
slack less the partition's (the outside delay against the budget). The least over corners and
instances is written in the rebudget table's format. A port where the partition's side or flat timing
has no slack fails, since each partition closes against its budget and flat timing closes the whole.
A port where the outside delay is over its budget fails too, unless the open items list it under the
key budget:LEVEL:PORT:CHECK with its best figure in ps, and the layout does no worse than that figure;
such a port is reported as a listed miss. LEVEL is the partition, joined to the test mode by a hyphen
for the budgets of a test mode (ofe_lane-shift).
"""

import argparse
import sys

NAME = "BUDGET_SLACK"


def read_table(path, key_fields):
    """A tab-separated table with '#' comments and a header line; every line must parse"""
    rows = {}
    header = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                header = fields
                continue
            if len(fields) != len(header):
                raise ValueError(f"{path}:{number}: unparsed line: {line}")
            row = dict(zip(header, fields))
            key = tuple(row[field] for field in key_fields)
            if key in rows:
                raise ValueError(f"{path}:{number}: repeated {key}")
            rows[key] = row
    if header is None:
        raise ValueError(f"{path}: no header")
    return rows


def read_budgets(path):
    """Port, -max and -min budget from the rebudget table, whose header names two instance columns"""
    budgets = {}
    with open(path) as table:
        lines = [line.rstrip("\n") for line in table if line.strip() and not line.startswith("#")]
    if not lines:
        raise ValueError(f"{path}: no header")
    header = lines[0].split("\t")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise ValueError(f"{path}: unparsed line: {line}")
        budgets[fields[0]] = (float(fields[header.index("budget_max")]), float(fields[header.index("budget_min")]))
    return budgets


def value(text):
    return None if text == "none" else float(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True)
    parser.add_argument("--budgets", required=True, help="the rebudget's table of this partition")
    parser.add_argument("--flat", required=True, help="flat timing's port slack table, functional mode")
    parser.add_argument("--slow", required=True, help="the partition's own port slack at the slow corner")
    parser.add_argument("--fast", required=True, help="the partition's own port slack at the fast corner")
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--table", required=True, help="per-port table to write")
    parser.add_argument("--source", required=True, help="the layout that the tables were measured on")
    parser.add_argument("--pending", required=True, help="the open items, whose budget: rows list known misses")
    args = parser.parse_args()

    listed = {}
    with open(args.pending) as pending:
        for line in pending:
            if not line.startswith(f"budget:{args.level.replace(' ', '-')}:"):
                continue
            fields = line.split()
            if len(fields) < 2:
                raise ValueError(f"{args.pending}: unparsed line: {line.strip()}")
            _, _, port, check = fields[0].split(":")
            listed[(port, check)] = float(fields[1])

    budgets = read_budgets(args.budgets)
    flat = read_table(args.flat, ("instance", "pin", "corner"))
    parts = {"SS": read_table(args.slow, ("pin",)), "FF": read_table(args.fast, ("pin",))}
    missing = [name for name in args.instances if not any(key[0] == name for key in flat)]
    if missing:
        raise ValueError(f"flat table has no pin of {' '.join(missing)}")
    unmeasured = sorted(set(budgets) - {key[0] for key in parts["SS"]} | set(budgets) - {key[0] for key in parts["FF"]})
    if unmeasured:
        raise ValueError(f"no partition slack for budgeted ports {' '.join(unmeasured)}")

    table = ["\t".join(["port", "flat_setup", "instance", "corner", "budget_max", "inside_setup", "outside_setup",
                        "flat_hold", "instance", "corner", "budget_min", "inside_hold", "outside_hold"])]
    failures = []
    over = []
    least = {}
    for port, (budget_max, budget_min) in budgets.items():
        row = [port]
        for kind, budget in (("setup", budget_max), ("hold", budget_min)):
            flat_worst = None
            inside = None
            outside = None
            for corner, part in parts.items():
                part_slack = value(part[(port,)][kind])
                if part_slack is None:
                    continue
                inside = part_slack if inside is None else min(inside, part_slack)
                for name in args.instances:
                    entry = flat.get((name, port, corner))
                    if entry is None or entry[kind] == "none":
                        continue
                    slack = float(entry[kind])
                    if flat_worst is None or slack < flat_worst[0]:
                        flat_worst = (slack, name, corner)
                    side = slack - part_slack
                    outside = side if outside is None else min(outside, side)
            if flat_worst is None or inside is None:
                row += ["none", "-", "-", f"{budget:g}", "none" if inside is None else f"{inside:.1f}", "none"]
                continue
            row += [f"{flat_worst[0]:.1f}", flat_worst[1], flat_worst[2], f"{budget:g}", f"{inside:.1f}",
                    f"{outside:.1f}"]
            for side, slack in (("flat", flat_worst[0]), ("inside", inside), ("outside", outside)):
                key = f"{side} {kind}"
                if key not in least or slack < least[key][0]:
                    least[key] = (slack, port)
                if slack < 0:
                    entry = (slack, f"{port} {kind}: {side} slack {slack:.1f} ps against the budget of {budget:g} ps")
                    if side == "outside" and (port, kind) in listed and slack >= listed[(port, kind)] - 0.05:
                        over.append(entry)
                    else:
                        failures.append(entry)
        table.append("\t".join(row))

    with open(args.table, "w") as out:
        out.write(f"# Per-port slack of {args.level} against its frozen budgets on {args.source}: generated by "
                  f"scripts/budget_slack.py; ps\n")
        out.write("\n".join(table) + "\n")

    for key in ("flat setup", "inside setup", "outside setup", "flat hold", "inside hold", "outside hold"):
        if key in least:
            print(f"budget slack: {args.level}: {key} {least[key][0]:+.1f} ps ({least[key][1]})")
    for _, entry in sorted(over):
        print(f"budget slack: {args.level}: listed miss, {entry}")
    for port, check in sorted(listed):
        if not any(entry.startswith(f"{port} {check}:") for _, entry in over):
            print(f"budget slack: {args.level}: {port} {check} is listed as open and now holds its budget")
    if failures:
        for _, failure in sorted(failures)[:5]:
            print(f"budget slack: {args.level}: {failure}")
        print(f"{NAME} FAIL {args.level}: {len(failures)} port checks without slack on a side of their budget")
        return 1
    print(f"{NAME} PASS {args.level}: {len(budgets)} ports, both sides of every budget hold"
          + (f" but for {len(over)} listed misses" if over else ""))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"{NAME} FAIL {error}")
        sys.exit(1)
