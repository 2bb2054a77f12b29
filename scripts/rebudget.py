#!/usr/bin/env python3
"""Rebudget the partition ports once from flat timing.

Reads, for one mode, flat timing's worst slack through each partition pin (every instance) and each
partition's own worst slack through each port under the budgets it was measured with, at the slow and
the fast corner. For a port p of a partition with instances i, at the corner where the flat slack is
least:

  outside delay  o_i = B + s_part - s_flat_i       (setup, from the budget B it was measured with)
  new budget     B'  = max_i o_i + min(M, min_i s_flat_i / 2)
  hold           h_i = b + h_flat_i - h_part       (outside least delay, from the budget b)
                 b'  = min_i h_i - min(m, min_i h_flat_i / 2)

so that the outside keeps a margin of M (setup) or m (hold), or half of the flat slack of the worst
instance where that is less, the partition keeps the rest, and one lane budget holds for all four
lane instances. Both sides are then judged at both corners on the layout measured, and a port where
either would be left without slack fails. -max is rounded up and -min down to the picosecond, both
against the partition. Ports with no path on either side keep the budget they had. The new budgets
are written as a section of the partition's constraints of that mode, and a table of every port's
figures beside it.
"""

import argparse
import math
import os
import re
import sys

NAME = "REBUDGET"
BEGIN = "# BEGIN rebudget"
END = "# END rebudget"
SKIP = re.compile(r"^(clk|scan_en|test_mode|scan_in|scan_out)(\[|$)")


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
            for field in ("setup", "hold"):
                if row[field] != "none":
                    float(row[field])
            key = tuple(row[field] for field in key_fields)
            if key in rows:
                raise ValueError(f"{path}:{number}: repeated {key}")
            rows[key] = row
    if header is None:
        raise ValueError(f"{path}: no header")
    return rows


def value(text):
    return None if text == "none" else float(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True)
    parser.add_argument("--flat", required=True, help="flat timing's port slack table of the mode")
    parser.add_argument("--slow", required=True, help="the partition's own port slack at the slow corner")
    parser.add_argument("--fast", required=True, help="the partition's own port slack at the fast corner")
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--base-max", type=float, required=True, help="the -max budget the partition was built with, ps")
    parser.add_argument("--base-min", type=float, required=True, help="the -min budget the partition was built with, ps")
    parser.add_argument("--margin-setup", type=float, required=True, help="the outside's setup margin M, ps")
    parser.add_argument("--margin-hold", type=float, required=True, help="the outside's hold margin m, ps")
    parser.add_argument("--sdc", required=True, help="constraints of the mode, whose rebudget section is rewritten")
    parser.add_argument("--table", required=True, help="per-port table written beside the section")
    parser.add_argument("--source", required=True, help="where the input tables stand, named in the section")
    args = parser.parse_args()

    flat = read_table(args.flat, ("instance", "pin", "corner"))
    slow = read_table(args.slow, ("pin",))
    fast = read_table(args.fast, ("pin",))
    missing_instances = [name for name in args.instances if not any(key[0] == name for key in flat)]
    if missing_instances:
        raise ValueError(f"flat table has no pin of {' '.join(missing_instances)}")
    if set(slow) != set(fast):
        raise ValueError("the slow and fast partition tables list different ports")
    stray = sorted({key[1] for key in flat if key[0] in args.instances} - {key[0] for key in slow})
    if stray:
        raise ValueError(f"flat table has pins that the partition does not: {' '.join(stray[:5])}")

    lines = []
    table = ["\t".join(["port", "flat_setup", "instance", "corner", "outside_max", "budget_max", "inside_setup_after",
                        "outside_setup_after", "flat_hold", "instance", "corner", "outside_min", "budget_min",
                        "inside_hold_after", "outside_hold_after"])]
    kept = []
    for (pin,) in slow:
        if SKIP.match(pin):
            continue
        # The corner with the least flat slack sets the budget; both sides are then judged at both corners
        budgets = {"setup": args.base_max, "hold": args.base_min}
        worst = {"setup": None, "hold": None}
        outside = {"setup": None, "hold": None}
        inside_after = {"setup": None, "hold": None}
        outside_after = {"setup": None, "hold": None}
        for kind in ("setup", "hold"):
            base = args.base_max if kind == "setup" else args.base_min
            sides = {}
            for corner, part in (("SS", slow), ("FF", fast)):
                part_slack = value(part[(pin,)][kind])
                flat_slacks = [(value(flat[(name, pin, corner)][kind]), name, corner) for name in args.instances
                               if (name, pin, corner) in flat and flat[(name, pin, corner)][kind] != "none"]
                if part_slack is not None and flat_slacks:
                    sides[corner] = (part_slack, flat_slacks)
            if len(sides) != 2:
                kept.append(f"{pin} {kind}")
                continue
            corner = min(sides, key=lambda name: min(sides[name][1])[0])
            part_slack, flat_slacks = sides[corner]
            worst[kind] = min(flat_slacks)
            if kind == "setup":
                outside[kind] = max(base + part_slack - slack for slack, _, _ in flat_slacks)
                budgets[kind] = math.ceil(outside[kind] + min(args.margin_setup, worst[kind][0] / 2))
            else:
                outside[kind] = min(base + slack - part_slack for slack, _, _ in flat_slacks)
                budgets[kind] = math.floor(outside[kind] - min(args.margin_hold, worst[kind][0] / 2))
            # Slack left to each side at each corner on the layout measured
            shift = budgets[kind] - base
            inside_after[kind] = min(sides[name][0] + (-shift if kind == "setup" else shift) for name in sides)
            outside_after[kind] = min(slack - (sides[name][0] + (-shift if kind == "setup" else shift))
                                      for name in sides for slack, _, _ in sides[name][1])
            if inside_after[kind] < 0 or outside_after[kind] < 0:
                raise ValueError(f"{pin} {kind}: no budget leaves both sides slack "
                                 f"({inside_after[kind]:.1f} inside, {outside_after[kind]:.1f} outside)")
        budget_max = budgets["setup"]
        budget_min = budgets["hold"]
        direction = slow[(pin,)]["direction"]
        if direction not in ("input", "output") or fast[(pin,)]["direction"] != direction:
            raise ValueError(f"{pin}: direction {direction} in one table, {fast[(pin,)]['direction']} in the other")
        lines.append((pin, direction, budget_max, budget_min))
        row = [pin]
        for kind in ("setup", "hold"):
            if worst[kind] is None:
                row += ["none", "-", "-", "none", f"{budgets[kind]:g}", "none", "none"]
            else:
                slack, name, corner = worst[kind]
                row += [f"{slack:.1f}", name, corner, f"{outside[kind]:.1f}", f"{budgets[kind]:g}",
                        f"{inside_after[kind]:.1f}", f"{outside_after[kind]:.1f}"]
        table.append("\t".join(row))

    # The section: one command a port, by direction
    section = [
        f"{BEGIN}: generated by scripts/rebudget.py from the tables in {args.source} (flat timing and this",
        "# partition's port slack before the rebudget); regenerate it with make rebudget-sdc rather than edit it.",
        f"# Each port's budget is the largest outside delay over {' '.join(args.instances)}, with a margin of",
        f"# {args.margin_setup:g} ps (setup) or {args.margin_hold:g} ps (hold), or half of the flat slack where that is less.",
        "# Ports with no path on one side keep the budget above.",
    ]
    for pin, direction, budget_max, budget_min in lines:
        command = "set_input_delay" if direction == "input" else "set_output_delay"
        for flag, budget in (("-max", budget_max), ("-min", budget_min)):
            section.append(f"{command} {{*}}$outside {flag} {budget:g} [get_ports {{{pin}}}]")
    section.append(END)

    text = open(args.sdc).read()
    if BEGIN in text:
        start = text.index(BEGIN)
        stop = text.index(END, start) + len(END)
        text = text[:start].rstrip("\n") + "\n\n" + "\n".join(section) + text[stop:]
    else:
        text = text.rstrip("\n") + "\n\n" + "\n".join(section) + "\n"
    if "set outside [at_mean_arrival clk]" not in text[:text.index(BEGIN)]:
        raise ValueError(f"{args.sdc} sets no reference for the budgets ahead of the section")
    with open(args.sdc, "w") as out:
        out.write(text)
    with open(args.table, "w") as out:
        out.write(f"# Rebudget of {args.level}: generated by scripts/rebudget.py from the tables in {args.source}; ps\n")
        out.write("\n".join(table) + "\n")

    columns = [row.split("\t") for row in table[1:]]
    figures = {index: min(float(row[index]) for row in columns if row[index] != "none") for index in (6, 7, 13, 14)}
    print(f"rebudget: {args.level}: {len(lines)} ports, budgets -max {min(l[2] for l in lines):g} to "
          f"{max(l[2] for l in lines):g} ps, -min {min(l[3] for l in lines):g} to {max(l[3] for l in lines):g} ps")
    print(f"rebudget: {args.level}: slack left at the new budgets on the layout measured, worst port and corner: "
          f"inside setup {figures[6]:.1f}, outside setup {figures[7]:.1f}, inside hold {figures[13]:.1f}, "
          f"outside hold {figures[14]:.1f} ps")
    for item in kept:
        print(f"rebudget: {args.level}: {item} kept at the previous budget, no path on one side")
    print(f"{NAME} PASS {args.level}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"{NAME} FAIL {error}")
        sys.exit(1)
