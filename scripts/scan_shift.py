#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import re
import selectors
import shlex
import subprocess
import sys
import time
from pathlib import Path

PARTITIONS = ("ofe_lane", "ofe_hist")
SCAN_FLOP = re.compile(r"^SDFH")
MACRO_MODELS = {"fakeram_256x128": "model/fakeram_256x128.sv"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;")
CLOCK_GATE = """module {master} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def read_netlist(path):
    """Ports of the netlist's module, and its cells by master with their instance counts"""
    ports = []
    masters = {}
    portless = set()
    name = None
    for line in open(path):
        if name is None:
            match = re.match(r"^\s*module\s+(\w+)", line)
            if match:
                name = match.group(1)
            continue
        port = PORT.match(line)
        if port:
            width = int(port.group(2)) - int(port.group(3)) + 1 if port.group(2) else 1
            ports.append((port.group(1), port.group(4), width))
            continue
        instance = INSTANCE.match(line)
        if instance and instance.group(1) not in KEYWORDS:
            master = instance.group(1)
            masters[master] = masters.get(master, 0) + 1
            if instance.group(3).strip() == ");":
                portless.add(master)
    if name is None:
        sys.exit(f"scan shift: no module in {path}")
    return name, ports, masters, portless


def read_chains(path):
    """Chains as the stitching recorded them: own chains with clock and length, or partition chains"""
    chains = {}
    for line in open(path):
        words = line.split()
        if len(words) == 5 and words[0] == "chain" and words[2] == "own":
            chains[int(words[1])] = ("own", words[3], int(words[4]))
        elif len(words) == 5 and words[0] == "chain" and words[2] == "partition":
            chains[int(words[1])] = ("partition", words[3], int(words[4]))
        else:
            sys.exit(f"scan shift: unparsed line in {path}: {line.rstrip()}")
    return chains


def cell_models(libraries, folder):
    """Models of the cells with a function in Liberty, read by Yosys, which leaves out the clock gates"""
    everything = folder / "liberty_cells.v"
    reads = "; ".join(f"read_liberty -ignore_miss_func {library}" for library in libraries)
    result = subprocess.run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {everything}"],
                            capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        sys.exit(f"scan shift: Yosys could not read the cell libraries:\n{result.stderr[-2000:]}")
    modules = {}
    for block in re.findall(r"^module .*?^endmodule\n", everything.read_text(), re.M | re.S):
        modules[re.match(r"module (\w+)", block).group(1)] = block
    return modules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=PARTITIONS + ("cartmel_ofe",))
    parser.add_argument("--build", required=True, help="flow build folder with a folder for each level")
    parser.add_argument("--stage", default="9_eco", help="netlist stage to simulate, the final one by default")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="another netlist for a level, such as a later ECO stage or a scratch copy")
    parser.add_argument("--chains", action="append", default=[], metavar="LEVEL=FILE",
                        help="another chain file for a level, in the form that stitching writes")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    args = parser.parse_args()

    build = Path(args.build)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    overrides = {}
    chain_overrides = {}
    for option, entries, table in (("--netlist", args.netlist, overrides), ("--chains", args.chains, chain_overrides)):
        for entry in entries:
            level, separator, path = entry.partition("=")
            if not separator or level not in PARTITIONS + ("cartmel_ofe",) or not path:
                sys.exit(f"scan shift: {option} {entry} is not LEVEL=FILE")
            table[level] = path
    simulator = shlex.split(os.environ.get("SIM", ""))
    libraries = os.environ.get("LIBS", "").split()
    if not simulator or not libraries:
        sys.exit("scan shift: SIM and LIBS must be set")
    if "{files}" not in simulator:
        sys.exit("scan shift: SIM has no {files} for the file list")

    # Read the netlists and chains of the level, and of its partitions at the top
    levels = [args.level] + (list(PARTITIONS) if args.level == "cartmel_ofe" else [])
    netlists = {}
    chains = {}
    for level in levels:
        netlists[level] = Path(overrides.get(level, build / level / f"{args.stage}.v"))
        chain_file = Path(chain_overrides.get(level, build / level / "3_scan.chains"))
        for path in (netlists[level], chain_file):
            if not path.is_file():
                sys.exit(f"scan shift: FAIL, {path} is missing")
        chains[level] = read_chains(chain_file)
        print(f"scan shift: {level}, netlist {netlists[level]}, chains {chain_file}")

    # Check that the own chains hold every scan flop of their netlist exactly once
    read = {level: read_netlist(netlists[level]) for level in levels}
    for level in levels:
        own = sum(length for kind, _, length in chains[level].values() if kind == "own")
        flops = sum(count for master, count in read[level][2].items() if SCAN_FLOP.match(master))
        print(f"scan shift: {level} has {flops} scan flops, {own} in its own chains")
        if own != flops:
            sys.exit(f"scan shift: {level} chains hold {own} flops, its netlist has {flops}")

    # Find each chain's length, through a partition where it runs into one
    instances = {}
    for line in open(netlists[args.level]):
        instance = INSTANCE.match(line)
        if instance and instance.group(1) in PARTITIONS:
            instances[instance.group(2)] = instance.group(1)
    lengths = []
    on_reg_clock = []
    for index in sorted(chains[args.level]):
        kind, owner, value = chains[args.level][index]
        if kind == "own":
            lengths.append(value)
            on_reg_clock.append(owner == "reg_clk")
        else:
            if owner not in instances:
                sys.exit(f"scan shift: chain {index} runs into {owner}, which is no partition of the netlist")
            inner = chains[instances[owner]][value]
            if inner[0] != "own":
                sys.exit(f"scan shift: chain {index} runs into {owner}, whose chain {value} is not its own")
            lengths.append(inner[2])
            on_reg_clock.append(False)
        print(f"scan shift: chain {index}: {lengths[-1]} flops on {'reg_clk' if on_reg_clock[-1] else 'clk'}"
              + (f", through {owner} chain {value}" if kind == "partition" else ""))
    widths = {name: width for _, name, width in read[args.level][1]}
    if sorted(chains[args.level]) != list(range(len(lengths))) or widths.get("scan_in") != len(lengths):
        sys.exit(f"scan shift: chains {sorted(chains[args.level])} do not match scan_in[{widths.get('scan_in')}]")

    # Write a model of every cell the netlists use, an empty one for taps
    masters = {}
    portless = set()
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
            sys.exit(f"scan shift: no model for cell {master}")
    (out / "cells.v").write_text("".join(cells))
    print(f"scan shift: {len(cells)} cell models")

    # Write the configuration, the harness and the file list
    chain_count = len(lengths)
    reg_mask = sum(1 << index for index, flag in enumerate(on_reg_clock) if flag)
    (out / "scan_shift_config.sv").write_text(
        "// Scan shift configuration, written by scripts/scan_shift.py\n\n"
        "package scan_shift_config;\n"
        f"  localparam string LEVEL = \"{args.level}\";\n"
        f"  localparam int CHAINS = {chain_count};\n"
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};\n"
        f"  localparam bit [CHAINS-1:0] REG_CLOCK_CHAINS = {chain_count}'d{reg_mask};\n"
        "endpackage\n")
    connections = []
    for direction, name, width in read[args.level][1]:
        if name in ("clk", "reg_clk", "scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif name in ("scan_en", "test_mode"):
            connections.append(f"    .{name}(1'b1)")
        elif direction == "input" and name.endswith("rst_n"):
            connections.append(f"    .{name}(1'b1)")
        elif direction == "input":
            connections.append(f"    .{name}({width}'d0)")
        else:
            connections.append(f"    .{name}()")
    (out / "scan_shift_harness.sv").write_text(
        "// Scan shift harness, written by scripts/scan_shift.py\n\n"
        "module scan_shift_harness (\n"
        "  input wire clk,\n"
        "  input wire reg_clk,\n"
        f"  input wire [{chain_count - 1}:0] scan_in,\n"
        f"  output wire [{chain_count - 1}:0] scan_out\n"
        ");\n\n"
        f"  {args.level} dut (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")
    script_folder = Path(__file__).resolve().parent
    sources = [out / "scan_shift_config.sv", out / "scan_shift_harness.sv", script_folder / "scan_shift.sv"]
    sources += [netlists[level] for level in levels]
    sources += [Path(MACRO_MODELS[master]).resolve() for master in sorted(masters) if master in MACRO_MODELS]
    sources.append(out / "cells.v")
    (out / "files.f").write_text("".join(f"{Path(source).resolve()}\n" for source in sources))

    # Run the simulation, then read every chain's verdict from its log
    print(f"scan shift: simulating {chain_count} chains", flush=True)
    start = time.monotonic()
    log_lines = []
    try:
        command = [str(out / "files.f") if word == "{files}" else word for word in simulator]
        process = subprocess.Popen(command, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
    except FileNotFoundError as error:
        sys.exit(f"scan shift: simulator not found: {error}")
    waiting = selectors.DefaultSelector()
    waiting.register(process.stdout, selectors.EVENT_READ)
    while True:
        remaining = start + args.timeout - time.monotonic()
        if remaining <= 0 or not waiting.select(timeout=remaining):
            process.kill()
            sys.exit(f"scan shift: FAIL, no end after {args.timeout} s")
        line = process.stdout.readline()
        if not line:
            break
        log_lines.append(line)
        if line.startswith("scan shift:") or "rror" in line:
            print(line, end="", flush=True)
    status = process.wait()
    elapsed = time.monotonic() - start
    (out / "simulation.log").write_text("".join(log_lines))

    verdicts = {}
    for line in log_lines:
        match = re.match(r"^scan shift: chain (\d+) phase (\d+) on \w+: .*, (pass|FAIL)$", line.strip())
        if match:
            verdicts[(int(match.group(1)), int(match.group(2)))] = match.group(3)
    phases = 2 if any(on_reg_clock) else 1
    failures = []
    for index in range(chain_count):
        for phase in range(phases):
            verdict = verdicts.get((index, phase), "no result")
            if verdict == "FAIL":
                failures.append(f"chain {index} phase {phase}: bits lost, added or wrong")
            elif verdict != "pass":
                failures.append(f"chain {index} phase {phase}: {verdict}")
    if status != 0:
        failures.append(f"simulator exit status {status}")
    passed = any(line.startswith("scan shift: all ") and line.rstrip().endswith("chains pass") for line in log_lines)
    if not passed:
        failures.append("no final pass line in the log")
    print(f"scan shift: {args.level}: chain lengths {' '.join(str(length) for length in lengths)}, "
          f"simulated in {elapsed:.0f} s")
    if failures:
        for failure in failures:
            print(f"scan shift: FAIL {failure}")
        sys.exit(1)
    print(f"scan shift: {args.level}: PASS, {chain_count} chains in {phases} phase(s)")


if __name__ == "__main__":
    main()
