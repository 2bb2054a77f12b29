#!/usr/bin/env python3
"""Flop list of the block for the register port testbenches"""

import argparse
import json
import os
import re
import subprocess
import sys

NAME = "FLOP_LIST"
FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce"}
RANGE = re.compile(r"^(.*)\[(\d+):(\d+)\]$")


def fail(reason):
    print(f"{NAME} FAIL {reason}")
    return 1


def enum_variables(files):
    # Collect variables declared with an enum typedef, which need a cast when deposited
    text = ""
    for path in files:
        with open(path) as source:
            text += re.sub(r"//.*", "", source.read())
    types = set(re.findall(r"typedef\s+enum\b[^{]*\{[^}]*\}\s*(\w+)\s*;", text))
    names = set()
    for type_name in types:
        for declared in re.findall(rf"\b{type_name}\s+([\w\s,]+);", text):
            names.update(word.strip() for word in declared.split(",") if word.strip())
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="cartmel_ofe")
    parser.add_argument("--clock", default="reg_clk", help="port whose flops can be read and written one by one")
    parser.add_argument("--instance", default="dut", help="instance name of the top beside the generated module")
    parser.add_argument("--module", default="dut_flops")
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    missing = [path for path in args.files if not os.path.isfile(path)]
    if missing:
        return fail(f"missing source {missing[0]}")
    work = os.path.dirname(os.path.abspath(args.out))
    os.makedirs(work, exist_ok=True)

    # Elaborate and flatten the RTL, macros as empty boxes
    boxes = os.path.join(work, "boxes.sv")
    with open(boxes, "w") as box:
        box.write("(* blackbox *)\nmodule fakeram_256x128 (input clk, input ce_in, input we_in, input [7:0] addr_in,\n"
                  "  input [127:0] wd_in, output [127:0] rd_out);\nendmodule\n")
    netlist = os.path.join(work, "flat.json")
    sources = [path for path in args.files if os.path.basename(path) != "fakeram_256x128.sv"]
    script = (f"read_slang --ignore-assertions --top {args.top} {boxes} {' '.join(sources)}; "
              f"hierarchy -top {args.top}; proc; flatten; opt_clean; write_json {netlist}")
    print(f"flop list: elaborating {args.top} from {len(sources)} files")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "yosys.log"), "-p", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        print(result.stdout[-2000:])
        return fail(f"elaboration stopped, exit {result.returncode}")
    with open(netlist) as handle:
        module = json.load(handle)["modules"][args.top]
    nets = module["netnames"]
    clock_bit = module["ports"][args.clock]["bits"][0]

    # Group flop cells by the variable they drive. A variable that flops drive only in part (an element
    # or a slice, the rest assigned) can't be forced whole, so it is listed apart and left alone.
    variables = {}
    partial = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] not in FLOP_TYPES:
            continue
        if not cell_name.startswith("$driver$"):
            return fail(f"flop {cell_name} drives no named variable")
        name = cell_name[len("$driver$"):]
        clock = cell["connections"]["CLK"][0]
        low = 0
        match = RANGE.match(name)
        if match and match.group(1) in nets:
            name, low = match.group(1), int(match.group(3)) - nets[match.group(1)].get("offset", 0)
        if name not in nets:
            partial.setdefault(name, set()).add(clock)
            continue
        width = len(nets[name]["bits"])
        entry = variables.setdefault(name, {"clocks": set(), "async": {}, "width": width, "driven": 0})
        entry["clocks"].add(clock)
        entry["driven"] += len(cell["connections"]["Q"])
        if cell["type"].startswith("$ad") or cell["type"].startswith("$ald"):
            if "ARST_VALUE" in cell["parameters"]:
                values = list(reversed(str(cell["parameters"]["ARST_VALUE"])))
            else:
                values = [str(bit) for bit in cell["connections"]["AD"]]
            for index, value in enumerate(values):
                entry["async"][low + index] = value
    for name in [name for name, entry in variables.items() if entry["driven"] != entry["width"]]:
        partial.setdefault(name, set()).update(variables.pop(name)["clocks"])
    split_port = [name for name, clocks in partial.items() if clock_bit in clocks]
    if split_port:
        return fail(f"{split_port[0]} on {args.clock} is driven by flops only in part")

    enums = enum_variables(args.files)
    order = sorted(variables)
    port_flops = [name for name in order if variables[name]["clocks"] == {clock_bit}]
    if not port_flops:
        return fail(f"no flop is clocked by {args.clock}")
    mixed = [name for name in order if clock_bit in variables[name]["clocks"] and len(variables[name]["clocks"]) > 1]
    if mixed:
        return fail(f"{mixed[0]} has flops on {args.clock} and on another clock")

    # Write the module: one staging variable each, because force takes a static right-hand side
    def target(name):
        reference = f"{args.instance}.{name}"
        if name.split(".")[-1] in enums:
            return reference, f"type({reference})'"
        return reference, ""

    lines = [f"// Flops of {args.top}, generated by scripts/flop_list.py from the RTL under test, do not edit",
             "", f"module {args.module};", ""]
    bits = []
    for name in port_flops:
        width = variables[name]["width"]
        offset = nets[name].get("offset", 0)
        bits += [(name, offset + index, width) for index in range(width)]
    lines.append(f"  localparam int PORT_BITS = {len(bits)};")
    lines.append(f"  localparam int FLOPS = {sum(entry['width'] for entry in variables.values())};")
    lines.append("")
    for number, name in enumerate(order):
        lines.append(f"  logic [{variables[name]['width'] - 1}:0] stage_{number};")
    lines.append("")

    lines.append(f"  // Name each {args.clock} flop")
    lines.append("  function automatic string port_name(int index);")
    lines.append("    case (index)")
    for index, (name, bit, width) in enumerate(bits):
        label = name if width == 1 else f"{name}[{bit}]"
        lines.append(f"      {index}: return \"{label}\";")
    lines.append("      default: return \"\";")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")

    lines.append(f"  // Read each {args.clock} flop")
    lines.append("  function automatic logic port_get(int index);")
    lines.append("    case (index)")
    for index, (name, bit, width) in enumerate(bits):
        reference = target(name)[0]
        lines.append(f"      {index}: return {reference}" + ("" if width == 1 else f"[{bit}]") + ";")
    lines.append("      default: return 1'bx;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")

    lines.append(f"  // Deposit a value into one {args.clock} flop")
    lines.append("  task automatic port_put(int index, logic value);")
    lines.append("    case (index)")
    for index, (name, bit, width) in enumerate(bits):
        number = order.index(name)
        reference, cast = target(name)
        offset = nets[name].get("offset", 0)
        lines.append(f"      {index}: begin stage_{number} = {reference}; stage_{number}[{bit - offset}] = value; "
                     f"force {reference} = {cast}(stage_{number}); release {reference}; end")
    lines.append("    endcase")
    lines.append("  endtask")
    lines.append("")

    # Power-up: every flop drawn, those with an asynchronous reset held off their reset value so that
    # the first assertion of the reset clears them with an event, as a held reset would in silicon
    lines.append("  // Draw a power-up state")
    lines.append("  task automatic power_up();")
    for number, name in enumerate(order):
        entry = variables[name]
        reference, cast = target(name)
        width = entry["width"]
        words = (width + 31) // 32
        draw = "{" + ", ".join(["$urandom"] * words) + "}" if words > 1 else "$urandom"
        lines.append(f"    stage_{number} = {width}'({draw});")
        for bit, value in sorted(entry["async"].items()):
            if value in "01":
                lines.append(f"    stage_{number}[{bit}] = 1'b{1 - int(value)};")
        lines.append(f"    force {reference} = {cast}(stage_{number}); release {reference};")
    lines.append("  endtask")
    lines.append("")
    lines.append("endmodule")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"flop list: {len(order)} variables, {len(bits)} flops on {args.clock} in {len(port_flops)} variables, "
          f"{len(partial)} variables driven in part left out of the power-up draw, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
