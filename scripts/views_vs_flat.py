#!/usr/bin/env python3
"""Port slack through the block's timing views against flat timing of the same layout"""

import argparse
import os
import re
import shlex
import subprocess
import sys

NAME = "VIEWS_VS_FLAT"
HERE = os.path.dirname(os.path.abspath(__file__))
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
VIEW_WORDS = ("none", "not timed", "no arc", "no reference")


def run(command, env, log_path, timeout):
    with open(log_path, "w") as log:
        result = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    with open(log_path) as log:
        return result.returncode, log.read()


def read_table(path, columns, words):
    """Rows by pin from a tab-separated table with '#' comments and a header; every line must parse"""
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
                missing = [column for column in columns if column not in header]
                if missing:
                    raise ValueError(f"{path}:{number}: header lacks {', '.join(missing)}")
                continue
            if len(fields) != len(header):
                raise ValueError(f"{path}:{number}: unparsed line: {line}")
            row = dict(zip(header, fields))
            for check in ("setup", "hold"):
                if not NUMBER.match(row[check]) and row[check] not in words:
                    raise ValueError(f"{path}:{number}: unparsed {check} slack '{row[check]}'")
            if row["pin"] in rows:
                raise ValueError(f"{path}:{number}: {row['pin']} repeated")
            rows[row["pin"]] = row
    if header is None:
        raise ValueError(f"{path}: no header")
    return rows


def view_pairs(path):
    """Pairs of the view's timing groups: an input and the clock of its checks, a clock and the
    output of its arcs, an input and the output of its unclocked arcs"""
    pairs = set()
    pin = None
    direction = None
    with open(path) as view:
        for line in view:
            match = re.match(r'^\s+pin\("([^"]+)"\) \{$', line)
            if match:
                pin = match.group(1)
                direction = None
                continue
            match = re.match(r"^\s+direction : (\w+);$", line)
            if match and pin is not None:
                direction = match.group(1)
                continue
            match = re.match(r'^\s+related_pin : "([^"]+)";$', line)
            if match and pin is not None and match.group(1) != pin:
                if direction not in ("input", "output"):
                    raise ValueError(f"{path}: pin {pin} has an arc before its direction")
                pairs.add((pin, match.group(1)) if direction == "input" else (match.group(1), pin))
    return pairs


def read_pairs(path):
    """Pairs from a two-column table with '#' comments and a header; every line must parse"""
    pairs = set()
    header = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: unparsed line: {line}")
            if header is None:
                header = fields
                continue
            pairs.add(tuple(fields))
    if header != ["from", "to"]:
        raise ValueError(f"{path}: no header 'from to'")
    return pairs


def view_clocks(path):
    """Clock pins of the view"""
    clocks = set()
    pin = None
    with open(path) as view:
        for line in view:
            match = re.match(r'^\s+pin\("([^"]+)"\) \{$', line)
            if match:
                pin = match.group(1)
            elif pin is not None and re.match(r"^\s+clock : true;$", line):
                clocks.add(pin)
    return clocks


def group_of(pin, direction):
    base = re.sub(r"\[\d+\]$", "", pin)
    if base.startswith("ev_"):
        return "ev_* in" if direction == "input" else base
    if base.startswith("hist_"):
        return "hist_* out" if direction == "output" else base
    if base.startswith("reg_") and base != "reg_rst_n":
        return "register in" if direction == "input" else "register out"
    return base


def compare(flat, view, tolerance):
    """Rows of the comparison and the findings, over every port of either table"""
    rows = []
    findings = []
    for pin in sorted(set(flat) | set(view)):
        if pin not in view:
            findings.append(f"{pin} is in flat timing and not in the view's table")
            continue
        if pin not in flat:
            findings.append(f"{pin} is in the view's table and not in flat timing")
            continue
        direction = flat[pin]["direction"]
        if view[pin]["direction"] != direction:
            findings.append(f"{pin} is an {direction} in flat timing and an {view[pin]['direction']} in the view")
        for check in ("setup", "hold"):
            flat_value = flat[pin][check]
            view_value = view[pin][check]
            gap = ""
            verdict = "same"
            if NUMBER.match(flat_value) and NUMBER.match(view_value):
                gap = float(view_value) - float(flat_value)
                verdict = "optimistic" if gap > tolerance else "ok"
                if gap > tolerance:
                    findings.append(f"{pin} {check}: the view reads {view_value} ps, flat timing {flat_value} ps, "
                                    f"{gap:.1f} ps more")
                gap = f"{gap:.1f}"
            elif NUMBER.match(flat_value):
                verdict = "no view slack"
                findings.append(f"{pin} {check}: flat timing has {flat_value} ps, the view '{view_value}'")
            elif NUMBER.match(view_value):
                verdict = "no flat path"
            rows.append((pin, direction, group_of(pin, direction), check, flat_value, view_value, gap, verdict))
    return rows, findings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the block's LEF and Liberty views")
    parser.add_argument("--lef", help="abstract to read back, by default the one in --views")
    parser.add_argument("--flat", required=True, help="folder of the netlists and parasitics that flat timing extracted")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="cartmel_ofe")
    parser.add_argument("--instances", nargs="+", required=True, help="INSTANCE=LEVEL")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--mode", default="func", help="mode of the views and of the constraints")
    parser.add_argument("--sdc", required=True, help="constraints of flat timing in that mode")
    parser.add_argument("--flat-sdc", help="constraints of flat timing by corner, {corner} in the path, in place of --sdc; "
                        "the hand-off's, whose budget reference is the top's own register, as in the views")
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps of view slack over flat that pass")
    parser.add_argument("--flat-tables", help="folder of flat tables already written, so that flat timing is not run")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    for key in ["PNR", "THREADS", "TECH_LEF", "CELL_LEFS", "LIMITS", "BLOCK_TOML"] + [f"LIBS_{c}" for c in args.corners]:
        if not os.environ.get(key):
            print(f"{NAME} FAIL {key} is not set")
            return 1
    pnr = shlex.split(os.environ["PNR"])
    os.makedirs(args.out, exist_ok=True)
    lef = args.lef or os.path.join(args.views, f"{args.top}.lef")
    instances = dict(entry.split("=", 1) for entry in args.instances)
    needed = [lef, args.sdc, os.path.join(args.flat, f"{args.top}.v"), os.path.join(args.flat, f"{args.top}.spef")]
    needed += [os.path.join(args.flat, f"{level}.{kind}") for level in sorted(set(instances.values())) for kind in ("v", "spef")]
    suffix = "" if args.mode == "func" else f"_{args.mode}"
    needed += [os.path.join(args.views, f"{args.top}_{corner}{suffix}.{kind}") for corner in args.corners for kind in ("lib", "reference")]
    absent = [path for path in needed if not os.path.isfile(path)]
    if absent:
        print(f"{NAME} FAIL missing {' '.join(absent)}")
        return 1

    failures = []
    summary = []
    for corner in args.corners:
        # Flat timing of the block's ports at this corner, and the port pairs that its paths join, also
        # with timing through the registers' asynchronous set and clear
        flat_table = os.path.join(args.out, f"flat_{corner}.tsv")
        pair_tables = {kind: os.path.join(args.out, f"flat_pairs_{kind}_{corner}.tsv") for kind in ("plain", "set_clear")}
        if args.flat_tables:
            flat_table = os.path.join(args.flat_tables, f"flat_{corner}.tsv")
            pair_tables = {kind: os.path.join(args.flat_tables, f"flat_pairs_{kind}_{corner}.tsv") for kind in pair_tables}
        else:
            netlists = [os.path.join(args.flat, f"{level}.v") for level in sorted(set(instances.values()))]
            netlists.append(os.path.join(args.flat, f"{args.top}.v"))
            spefs = [f".={os.path.join(args.flat, args.top + '.spef')}"]
            spefs += [f"{instance}={os.path.join(args.flat, level + '.spef')}" for instance, level in instances.items()]
            broken = False
            for kind, set_clear, table in (("plain", "0", flat_table),
                                           ("set_clear", "1", os.path.join(args.out, f"flat_set_clear_{corner}.tsv"))):
                env = dict(os.environ, CORNER=corner, MODE=args.mode, TOP=args.top, LIBS=os.environ[f"LIBS_{corner}"],
                           NETLISTS=" ".join(netlists), SPEFS=" ".join(spefs),
                           SDC=args.flat_sdc.format(corner=corner) if args.flat_sdc else args.sdc, OUT=table,
                           OUT_PAIRS=pair_tables[kind], SET_CLEAR=set_clear)
                print(f"views vs flat: flat timing at {corner}{' through set and clear' if set_clear == '1' else ''}")
                log = os.path.join(args.out, f"flat_{kind}_{corner}.log")
                code, text = run(pnr + [os.path.join(HERE, "flat_port_slack.tcl")], env, log, args.timeout)
                if code != 0 or "port pairs written" not in text:
                    print(f"views vs flat: flat timing at {corner} ({kind}) failed, exit {code}, see {log}")
                    failures.append(f"flat timing at {corner} ({kind}) failed, exit {code}, see {log}")
                    broken = True
            if broken:
                continue

        # The view read back alone at this corner
        view_table = os.path.join(args.out, f"view_{corner}.tsv")
        cell_libs = os.environ[f"LIBS_{corner}"].split()
        env = dict(os.environ, LEVEL=args.top, CORNER=corner, MODE=args.mode, SDC=args.sdc, BLOCK_LEF=lef,
                   BLOCK_LIB=os.path.join(args.views, f"{args.top}_{corner}{suffix}.lib"),
                   BLOCK_REFERENCE=os.path.join(args.views, f"{args.top}_{corner}{suffix}.reference"),
                   LIBS=" ".join(lib for lib in cell_libs if "fakeram" not in lib), OUT_DIR=args.out, OUT=view_table)
        print(f"views vs flat: view read back at {corner}")
        code, text = run(pnr + [os.path.join(HERE, "check_block_views.tcl")], env,
                         os.path.join(args.out, f"view_{corner}.log"), args.timeout)
        verdict = [line for line in text.splitlines() if line.startswith("BLOCK_VIEWS")]
        if not verdict:
            print(f"views vs flat: the read-back at {corner} ended without a verdict, exit {code}, see {args.out}/view_{corner}.log")
            failures.append(f"the read-back at {corner} ended without a verdict, exit {code}, see {args.out}/view_{corner}.log")
            continue
        print(f"views vs flat: read-back {verdict[-1]}")

        # Compare port by port
        try:
            flat = read_table(flat_table, ["pin", "direction", "setup", "hold"], ("none",))
            view = read_table(view_table, ["pin", "direction", "setup", "hold"], VIEW_WORDS)
        except (OSError, ValueError) as error:
            print(f"views vs flat: {corner} {error}")
            failures.append(str(error))
            continue
        rows, findings = compare(flat, view, args.tolerance)

        # Port pairs: each that flat timing joins must have an arc or check in the view. Through set
        # and clear only the pairs from inputs count, because there a clock reaches a clear pin
        # through a synchronizer's output, which never falls at a clock edge.
        try:
            plain = read_pairs(pair_tables["plain"])
            library = os.path.join(args.views, f"{args.top}_{corner}{suffix}.lib")
            clocks = view_clocks(library)
            set_clear = {pair for pair in read_pairs(pair_tables["set_clear"]) if pair[0] not in clocks}
            arcs = view_pairs(library)
        except (OSError, ValueError) as error:
            print(f"views vs flat: {corner} {error}")
            failures.append(str(error))
            continue
        pairs_path = os.path.join(args.out, f"pairs_{corner}.tsv")
        with open(pairs_path, "w") as out:
            out.write(f"# Port pairs of {args.top} at {corner} in {args.mode} mode: joined in flat timing, in flat timing through set and clear, "
                      "and in the view\n")
            out.write("\t".join(("from", "to", "flat", "flat_set_clear", "view")) + "\n")
            for pair in sorted(plain | set_clear | arcs):
                out.write("\t".join(pair + tuple("yes" if pair in group else "no" for group in (plain, set_clear, arcs))) + "\n")
                if (pair in plain or pair in set_clear) and pair not in arcs:
                    kind = "flat timing" if pair in plain else "flat timing through set and clear"
                    findings.append(f"{pair[0]} to {pair[1]}: {kind} has a path, the view no arc")
        print(f"views vs flat: {corner} {len(arcs)} port pairs in the view, {len(plain)} in flat timing, "
              f"{len(set_clear)} from inputs through set and clear, table in {pairs_path}")
        table = os.path.join(args.out, f"views_vs_flat_{corner}.tsv")
        with open(table, "w") as out:
            out.write(f"# Port slack in ps of {args.top} at {corner} in {args.mode} mode: flat timing and the view read back\n")
            out.write("\t".join(("pin", "direction", "group", "check", "flat", "view", "view_minus_flat", "verdict")) + "\n")
            for row in rows:
                out.write("\t".join(str(field) for field in row) + "\n")
        for finding in findings[:20]:
            print(f"views vs flat: {corner} {finding}")
        if len(findings) > 20:
            print(f"views vs flat: {corner} {len(findings) - 20} more findings in {table} and {pairs_path}")
        failures.extend(f"{corner} {finding}" for finding in findings)

        # Worst gap and worst slack by port group and check
        groups = {}
        for pin, direction, group, check, flat_value, view_value, gap, verdict in rows:
            entry = groups.setdefault((group, check), [0, None, None, None])
            entry[0] += 1
            if gap != "":
                value = float(gap)
                if entry[1] is None or value > entry[1][0]:
                    entry[1] = (value, pin)
                entry[2] = float(flat_value) if entry[2] is None else min(entry[2], float(flat_value))
                entry[3] = float(view_value) if entry[3] is None else min(entry[3], float(view_value))
        for (group, check), (count, worst, flat_worst, view_worst) in sorted(groups.items()):
            if worst is None:
                summary.append(f"{corner}\t{group}\t{check}\t{count}\t-\t-\t-\t-")
            else:
                summary.append(f"{corner}\t{group}\t{check}\t{count}\t{flat_worst:.1f}\t{view_worst:.1f}\t{worst[0]:.1f}\t{worst[1]}")
        print(f"views vs flat: {corner} {len(rows) // 2} ports compared, {len(findings)} findings, table in {table}")

    summary_path = os.path.join(args.out, "summary.tsv")
    with open(summary_path, "w") as out:
        out.write("# Worst slack in ps by port group: flat timing, the view, and the greatest gap of view over flat\n")
        out.write("\t".join(("corner", "group", "check", "ports", "flat_worst", "view_worst", "gap_max", "at")) + "\n")
        out.write("\n".join(summary) + "\n")
    print(f"views vs flat: summary by port group in {summary_path}")
    if failures:
        print(f"{NAME} FAIL {args.mode}: {len(failures)} findings")
        return 1
    print(f"{NAME} PASS {args.mode} {' '.join(args.corners)}, tolerance {args.tolerance:.1f} ps")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"{NAME} FAIL crash: {error!r}")
        sys.exit(1)
