#!/usr/bin/env python3
"""Hand-off constraints by corner, and their read-back"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
PHYSICAL_ONLY = re.compile(r"\b(FILLER|TAPCELL)\w*_ASAP7_75t_\w+")
SLACK = re.compile(r"^-?\d+(\.\d+)?$")


def modes_of(constraints, level):
    """Modes of a level from the files present, func first"""
    found = sorted(path.name[len(level) + 1:-len(".sdc")] for path in Path(constraints).glob(f"{level}.*.sdc"))
    found = [mode for mode in found if "." not in mode]
    return sorted(found, key=lambda mode: (mode != "func", mode))


def corner_libs(level, corner, partitions, views):
    """Cell and SRAM libraries of a corner, and at the top each partition's Liberty view of it"""
    libs = os.environ.get(f"LIBS_{corner}", "").split()
    if not libs:
        raise SystemExit(f"LIBS_{corner} is not set")
    if level not in partitions:
        libs += [str(Path(views) / partition / f"{partition}_{corner}.lib") for partition in partitions]
    return libs


def session(script, env, log_path, timeout):
    """One timer session; its exit code, log text, link troubles and run time"""
    command = shlex.split(os.environ["PNR"]) + [str(HERE / script)]
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(command, env=dict(os.environ, **env), stdout=log, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    text = Path(log_path).read_text()
    link = re.compile(os.environ["PNR_LINK_ERRORS"], re.I)
    trouble = [line for line in text.splitlines() if link.search(line) and not PHYSICAL_ONLY.search(line)]
    return code, text, trouble, time.monotonic() - start


def generate(args):
    failures = []
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    logs = Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)

    # Remove every earlier constraint file, so that none is left from another layout
    for old in out.glob("*.sdc"):
        old.unlink()

    made_by = []
    for level in args.levels:
        modes = modes_of(args.constraints, level)
        if not modes:
            failures.append(f"no constraints of {level} in {args.constraints}")
            continue
        stages = [stage for stage in args.stages.split(",") if (Path(args.build) / level / f"{stage}.v").is_file()]
        stage = stages[0] if stages else args.stages.split(",")[-1]
        netlist = Path(args.build) / level / f"{stage}.v"
        spef = Path(args.build) / level / f"{stage}.spef"
        for path in [netlist, spef]:
            if not path.is_file():
                failures.append(f"no {path}")
        if not netlist.is_file() or not spef.is_file():
            continue
        for mode in modes:
            sdc = Path(args.constraints) / f"{level}.{mode}.sdc"
            for corner in args.corners:
                name = f"{level}.{mode}.{corner}.sdc"
                target = out / name
                libs = corner_libs(level, corner, args.partitions, args.build)
                missing = [lib for lib in libs if not Path(lib).is_file()]
                if missing:
                    failures.append(f"{name}: no {' '.join(missing)}")
                    continue
                env = dict(LEVEL=level, MODE=mode, CORNER=corner, SDC=str(sdc), NETLIST=str(netlist),
                           SPEF=str(spef), LIBS=" ".join(libs), OUT=str(target))
                log = logs / f"generate_{level}.{mode}.{corner}.log"
                code, text, trouble, seconds = session("handoff_sdc.tcl", env, log, args.timeout)
                for line in text.splitlines():
                    if line.startswith("handoff sdc:"):
                        print(line)
                if code != 0 or not target.is_file():
                    errors = [line for line in text.splitlines() if line.startswith("Error")]
                    print(f"handoff sdc: {name} failed, exit {code}: {' '.join(errors[:2])}")
                    failures.append(f"{name} session exit {code}, see {log}")
                    continue
                if trouble:
                    failures.append(f"{name} link problems, first: {trouble[0]}")
                print(f"handoff sdc: {name} took {seconds:.1f} s")
                made_by.append(f"constraints/{name}\thandoff-sdc (scripts/handoff_sdc.tcl, {sdc} on {stage} at {corner})")

    # Note the target of each file for the manifest
    if args.made_by:
        with open(args.made_by, "a") as handle:
            handle.writelines(line + "\n" for line in made_by)
    if failures:
        print(f"HANDOFF_SDC FAIL {'; '.join(failures)}")
        return 1
    print(f"HANDOFF_SDC PASS {len(made_by)} constraint files in {out}")
    return 0


def read_table(path, failures, label):
    """Port slack table: {port: (direction, setup, hold)}"""
    rows = {}
    if not Path(path).is_file():
        failures.append(f"{label}: no table {path}")
        return rows
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("#") or line == "port\tdirection\tsetup\thold":
            continue
        fields = line.split("\t")
        if (len(fields) != 4 or fields[1] not in ("input", "output")
                or not all(value == "none" or SLACK.match(value) for value in fields[2:])):
            failures.append(f"{label}: unparsed line {number} of {path}: {line}")
            continue
        if fields[0] in rows:
            failures.append(f"{label}: {fields[0]} twice in {path}")
        rows[fields[0]] = tuple(fields[1:])
    if not rows:
        failures.append(f"{label}: no port in {path}")
    return rows


def text_findings(sdc, handoff):
    """Lines of a hand-off constraint file that need a file or procedure from outside the hand-off"""
    findings = []
    inside = Path(handoff).resolve()
    for number, line in enumerate(Path(sdc).read_text().splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        for match in re.finditer(r"(?:^|[\s;\[])source\s+(\S+)", line):
            path = Path(match.group(1))
            path = path if path.is_absolute() else Path.cwd() / path
            if inside not in path.resolve().parents:
                findings.append(f"line {number} sources {match.group(1)}")
        if re.search(r"\b(at_mean_arrival|mean_clock_arrival)\b|/opt/signoff", line):
            findings.append(f"line {number} names the budget helper: {line.strip()}")
    return findings


def check(args):
    failures = []
    handoff = Path(args.handoff)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    expected = set()
    rows = []
    summary = []
    for level in args.levels:
        modes = modes_of(args.constraints, level)
        if not modes:
            failures.append(f"no constraints of {level} in {args.constraints}")
            continue
        netlist = handoff / level / f"{level}.v"
        spef = handoff / level / f"{level}.spef"
        for path in [netlist, spef]:
            if not path.is_file():
                failures.append(f"no {path}")
        if not netlist.is_file() or not spef.is_file():
            continue
        for mode in modes:
            for corner in args.corners:
                label = f"{level} {mode} {corner}"
                project_sdc = Path(args.constraints) / f"{level}.{mode}.sdc"
                handoff_sdc = handoff / "constraints" / f"{level}.{mode}.{corner}.sdc"
                expected.add(handoff_sdc.resolve())
                if not handoff_sdc.is_file():
                    failures.append(f"{label}: no {handoff_sdc}")
                    continue
                libs = corner_libs(level, corner, args.partitions, handoff)
                missing = [lib for lib in libs if not Path(lib).is_file()]
                if missing:
                    failures.append(f"{label}: no {' '.join(missing)}")
                    continue

                # Read the hand-off file's text for anything from outside the hand-off
                findings = text_findings(handoff_sdc, handoff)
                for finding in findings:
                    print(f"handoff sdc check: {handoff_sdc} {finding}")
                if findings:
                    failures.append(f"{label}: {handoff_sdc} needs files outside the hand-off ({len(findings)} findings)")

                # Time the ports under each constraint file, in a session of its own
                tables = {}
                for side, sdc, allowed in (("project", project_sdc, ""), ("handoff", handoff_sdc, str(handoff))):
                    table = out / f"{side}_{level}.{mode}.{corner}.tsv"
                    if table.exists():
                        table.unlink()
                    env = dict(LEVEL=level, CORNER=corner, SDC=str(sdc), ALLOW_SOURCE=allowed, NETLIST=str(netlist),
                               SPEF=str(spef), LIBS=" ".join(libs), OUT=str(table))
                    log = out / f"{side}_{level}.{mode}.{corner}.log"
                    code, text, trouble, seconds = session("handoff_port_slack.tcl", env, log, args.timeout)
                    for line in text.splitlines():
                        if line.startswith("HANDOFF_PORT_SLACK") or line.startswith("port slack: refused"):
                            print(f"handoff sdc check: {label} {side}: {line}")
                    if code != 0:
                        errors = [line for line in text.splitlines() if line.startswith("Error")]
                        for line in errors[:2]:
                            print(f"handoff sdc check: {label} {side}: {line}")
                        failures.append(f"{label}: {side} session exit {code}, see {log}")
                        continue
                    if trouble:
                        failures.append(f"{label}: {side} link problems, first: {trouble[0]}")
                    print(f"handoff sdc check: {label} {side} session took {seconds:.1f} s")
                    tables[side] = read_table(table, failures, f"{label} {side}")
                if len(tables) != 2:
                    continue

                # Compare port by port, setup and hold
                project, given = tables["project"], tables["handoff"]
                for port in sorted(set(project) ^ set(given)):
                    side = "hand-off" if port in project else "project"
                    failures.append(f"{label}: port {port} is missing from the {side} table")
                worst = 0.0
                compared = unconstrained = over = 0
                for port in sorted(set(project) & set(given)):
                    if project[port][0] != given[port][0]:
                        failures.append(f"{label}: {port} is an {project[port][0]} in one table and an {given[port][0]} in the other")
                    for index, kind in ((1, "setup"), (2, "hold")):
                        mine, theirs = project[port][index], given[port][index]
                        if mine == "none" and theirs == "none":
                            difference = "no path"
                            unconstrained += 1
                        elif "none" in (mine, theirs):
                            difference = "path on one side"
                            failures.append(f"{label}: {port} {kind} has a path under one file only ({mine} against {theirs})")
                        else:
                            gap = float(theirs) - float(mine)
                            difference = f"{gap:.3f}"
                            worst = max(worst, abs(gap))
                            compared += 1
                            if abs(gap) > args.tolerance:
                                over += 1
                                failures.append(f"{label}: {port} {kind} differs by {gap:.3f} ps")
                        rows.append([level, mode, corner, port, project[port][0], kind, mine, theirs, difference])
                summary.append((label, len(project), compared, unconstrained, worst, over))
                print(f"handoff sdc check: {label}: {len(project)} ports, {compared} slacks compared, "
                      f"{unconstrained} without a path under both, worst difference {worst:.3f} ps, {over} over {args.tolerance} ps")

    # Every constraint file of the hand-off must have been read
    for sdc in sorted(handoff.rglob("*.sdc")):
        if sdc.resolve() not in expected:
            failures.append(f"{sdc} is in the hand-off and was not read back")

    # Write the table of every port
    table = out / "port_slack.tsv"
    with open(table, "w") as handle:
        handle.write(f"# Generated by scripts/handoff_sdc.py check: slack in ps through each port under the project's "
                     f"constraints and under the hand-off's ({handoff}), and hand-off less project\n")
        handle.write("\t".join(["level", "mode", "corner", "port", "direction", "check", "project", "handoff",
                                "difference"]) + "\n")
        handle.writelines("\t".join(row) + "\n" for row in rows)
    print(f"handoff sdc check: {len(rows)} rows in {table}")
    if summary:
        print(f"handoff sdc check: worst difference over every level, mode and corner {max(entry[4] for entry in summary):.3f} ps")
    if failures:
        for failure in failures[:20]:
            print(f"handoff sdc check: {failure}")
        print(f"HANDOFF_SDC_CHECK FAIL {len(failures)} findings")
        return 1
    print(f"HANDOFF_SDC_CHECK PASS {len(summary)} level, mode and corner sets within {args.tolerance} ps")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["generate", "check"])
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--partitions", nargs="*", default=[], help="levels that the top reads by their Liberty views")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--build", help="layout of every level (generate)")
    parser.add_argument("--stages", default="9_eco", help="final stages of the levels, the first found of a comma list")
    parser.add_argument("--out", required=True, help="constraint folder (generate) or check folder (check)")
    parser.add_argument("--logs", help="session logs (generate)")
    parser.add_argument("--made-by", help="list of hand-off files and targets to add to (generate)")
    parser.add_argument("--handoff", help="hand-off folder (check)")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest difference in ps (check)")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    for key in ("PNR", "PNR_LINK_ERRORS", "THREADS"):
        if not os.environ.get(key):
            print(f"HANDOFF_SDC FAIL {key} is not set")
            return 1
    if args.step == "generate":
        if not args.build or not args.logs:
            parser.error("generate needs --build and --logs")
        return generate(args)
    if not args.handoff:
        parser.error("check needs --handoff")
    return check(args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"HANDOFF_SDC FAIL crash: {error!r}")
        sys.exit(1)
