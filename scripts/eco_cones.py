#!/usr/bin/env python3
"""Fan-in cones of changed registers, as edits of a routed database"""

import argparse
import gzip
import re
import sys
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
CONSTANT = re.compile(r"^\d+'[bh][01]$")
OUTPUT_PIN = re.compile(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?output", re.S)
CELL = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)")


def net_name(text):
    # Drop the escape of an escaped Verilog name
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    instances = {}
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 2)
        if head[0] in KEYWORDS or len(head) < 2 or "(" not in statement:
            continue
        master = head[0]
        rest = statement[len(master):].lstrip()
        if rest.startswith("\\"):
            name, _, body = rest[1:].partition(" ")
        else:
            name, _, body = rest.partition("(")
            body = "(" + body
        pins = {pin: net_name(net) for pin, net in PIN.findall(body + " ")}
        instances[name.strip()] = (master, pins)
    return instances


def output_pins(libraries):
    # Output pins of every library cell
    outputs = {}
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
        for index, (start, cell) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            outputs[cell] = set(OUTPUT_PIN.findall(text[start:end]))
    return outputs


def is_register(master):
    return master.startswith(("DFF", "SDF", "DHL", "DLL", "ICG"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="synthesized netlist of the changed design")
    parser.add_argument("--layout", required=True, help="netlist of the start database")
    parser.add_argument("--registers", required=True, help="file naming the changed and new registers")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", required=True, help="Tcl edits for the layout")
    args = parser.parse_args()

    outputs = output_pins(args.libs)
    synth = read_netlist(args.synth)
    layout = read_netlist(args.layout)
    print(f"eco cones: {len(synth)} instances synthesized, {len(layout)} in the start layout")

    # Registers named in the list, with the reason after a hash
    wanted = []
    for line in Path(args.registers).read_text().splitlines():
        line = line.split("#")[0].strip()
        if line:
            wanted.append(line)
    registers = []
    for pattern in wanted:
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        matches = sorted(name for name, (master, _) in synth.items() if is_register(master) and regex.match(name))
        if not matches:
            sys.exit(f"eco cones: FAIL, {pattern} matches no register of {args.synth}")
        registers += matches

    # Drivers and loads of every synthesized net
    driver = {}
    loads = {}
    for name, (master, pins) in synth.items():
        for pin, net in pins.items():
            if not net or CONSTANT.match(net):
                continue
            if master in outputs and pin in outputs[master]:
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    # Walk back from each register's D pin through combinational cells
    cone = {}
    boundary = {}
    pending = [synth[register][1]["D"] for register in registers]
    while pending:
        net = pending.pop()
        if net in boundary or net in cone.values():
            continue
        source = driver.get(net)
        if source is None:
            boundary[net] = ("port", net)
            continue
        instance, pin = source
        master, pins = synth[instance]
        if is_register(master):
            boundary[net] = ("register", instance, pin)
            continue
        if master not in outputs:
            boundary[net] = ("macro", instance, pin)
            continue
        if instance in cone:
            continue
        cone[instance] = net
        for input_pin, input_net in pins.items():
            if input_pin not in outputs[master] and input_net and not CONSTANT.match(input_net):
                pending.append(input_net)
    for net, kind in boundary.items():
        if kind[0] == "port" and not re.match(r"^[A-Za-z_]\w*(\[\d+\])?$", net):
            sys.exit(f"eco cones: FAIL, net {net} has no driver and is no port")

    new_registers = [name for name in registers if name not in layout]
    print(f"eco cones: {len(registers)} registers ({len(new_registers)} new), {len(cone)} cells in their cones, "
          f"{len(boundary)} nets at the cone edges")

    # Loads of a new register must all lie in the copied cones, since a register that reads it has changed
    for register in new_registers:
        for pin in ("QN", "Q"):
            net = synth[register][1].get(pin)
            for load, _ in loads.get(net, []) if net else []:
                if load not in cone:
                    sys.exit(f"eco cones: FAIL, {register} feeds {load}, which is outside the copied cones")

    # Name the copied cells and nets
    cell_names = {instance: f"{args.prefix}_cell_{index}" for index, instance in enumerate(sorted(cone))}
    net_names = {}

    def reference(net):
        if net in boundary:
            kind = boundary[net]
            if kind[0] == "register" and kind[1] in new_registers:
                return f"{{new {net_names.setdefault(net, f'{args.prefix}_net_{len(net_names)}')}}}"
            return "{" + " ".join(["{" + part + "}" for part in kind]) + "}"
        return f"{{new {net_names.setdefault(net, f'{args.prefix}_net_{len(net_names)}')}}}"

    lines = [f"# Generated by scripts/eco_cones.py from {args.synth} and {args.layout}"]
    for instance in sorted(cone):
        master, pins = synth[instance]
        lines.append(f"eco_cell {cell_names[instance]} {master}")
        for pin, net in sorted(pins.items()):
            if not net:
                continue
            if CONSTANT.match(net):
                sys.exit(f"eco cones: FAIL, {instance} pin {pin} is tied to {net} in the netlist")
            lines.append(f"eco_connect {cell_names[instance]} {pin} {reference(net)}")
    for register in registers:
        master, pins = synth[register]
        d_net = pins["D"]
        if register in new_registers:
            outputs_of = " ".join(f"{pin} {reference(pins[pin])}" for pin in ("QN", "Q") if pins.get(pin))
            clock = pins.get("CLK")
            if clock not in boundary and clock not in [kind[1] for kind in boundary.values() if kind[0] == "port"]:
                clock_driver = driver.get(clock)
                if clock_driver is not None:
                    sys.exit(f"eco cones: FAIL, {register} is clocked through {clock_driver[0]}, not from a port")
            lines.append(f"eco_new_register {{{register}}} {master} {clock} {reference(d_net)} {outputs_of}")
        else:
            lines.append(f"eco_register {{{register}}} {reference(d_net)}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    masters = {}
    for instance in cone:
        masters[synth[instance][0]] = masters.get(synth[instance][0], 0) + 1
    print("eco cones: cells " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))
    print(f"eco cones: edits in {args.out}")


if __name__ == "__main__":
    main()
