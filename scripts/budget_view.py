#!/usr/bin/env python3
"""Budget view of a partition: its timing view with each port's arcs moved onto its port budget.

The top's layout is built against these views, so that the top closes on its own side of every
frozen budget instead of on the partitions' spare slack. Each setup and hold check of an input and
each clock-to-output arc of an output is shifted by one offset, so that at the reference clock slew,
data slew and load of the partition's constraints it reads the budget: the outside may take the
budget from the partition's mean register clock arrival, which is the view's clock pin arrival plus
the latency measured on the partition. Clock-to-output delays are divided by the late and early cell
derates of the constraints, which the top applies to them again. Transition tables, capacitances and
ports without a budget are left as written.
"""

import argparse
import re
import sys

NAME = "BUDGET_VIEW"
REFERENCE_SLEW = 20.0


def read_budgets(sdc_path):
    """Per port and kind (input or output), the -max and -min budgets in ps; later lines replace earlier"""
    period = uncertainty_setup = uncertainty_hold = None
    derate_late = derate_early = None
    rules = []
    load = None
    with open(sdc_path) as sdc:
        for line in sdc:
            line = line.strip()
            match = re.match(r"create_clock -name clk -period (\S+)", line)
            if match:
                period = float(match.group(1))
            match = re.match(r"set_clock_uncertainty -(setup|hold) (\S+) \[get_clocks clk\]", line)
            if match:
                if match.group(1) == "setup":
                    uncertainty_setup = float(match.group(2))
                else:
                    uncertainty_hold = float(match.group(2))
            match = re.match(r"set_timing_derate -(late|early) (\S+) -cell_delay$", line)
            if match:
                if match.group(1) == "late":
                    derate_late = float(match.group(2))
                else:
                    derate_early = float(match.group(2))
            match = re.match(r"set_load (\S+) \[all_outputs\]", line)
            if match:
                load = float(match.group(1))
            match = re.match(r"set_(input|output)_delay \{\*\}\$outside -(max|min) (\S+) \[(.*)\]$", line)
            if match:
                kind, bound, value, target = match.groups()
                if target in ("all_inputs -no_clocks", "all_outputs"):
                    continue
                else:
                    names = re.fullmatch(r"get_ports \{(.*)\}", target)
                    if not names:
                        raise ValueError(f"{sdc_path}: unparsed port list: {line}")
                    patterns = names.group(1).split()
                rules.append((kind, bound, float(value), patterns))
    found = dict(period=period, uncertainty_setup=uncertainty_setup, uncertainty_hold=uncertainty_hold,
                 derate_late=derate_late, derate_early=derate_early, load=load)
    missing = [key for key, value in found.items() if value is None]
    if missing:
        raise ValueError(f"{sdc_path}: no {', '.join(missing)}")
    if not rules:
        raise ValueError(f"{sdc_path}: no port budgets")
    return found, rules


def port_matches(port, pattern):
    """SDC port pattern: * and ? are wild, brackets of a bus bit are literal"""
    return re.fullmatch(".*".join(".".join(re.escape(piece) for piece in part.split("?")) for part in pattern.split("*")),
                        port) is not None


def budget_of(rules, kind, port):
    budget = {}
    for rule_kind, bound, value, patterns in rules:
        if rule_kind == kind and any(port_matches(port, pattern) for pattern in patterns):
            budget[bound] = value
    return budget


def interpolate(axis, value):
    """Index and weight of value between two points of an axis, extrapolating at the ends"""
    if len(axis) == 1:
        return 0, 0, 0.0
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    weight = (value - axis[index]) / (axis[index + 1] - axis[index])
    return index, index + 1, weight


def table_value(template, values, point):
    """Bilinear (or linear) value of a table at point, given as {variable: value}"""
    axes = template["axes"]
    if len(axes) == 1:
        variable, axis = axes[0]
        low, high, weight = interpolate(axis, point[variable])
        row = values[0]
        return row[low] + weight * (row[high] - row[low])
    (first, first_axis), (second, second_axis) = axes
    low1, high1, weight1 = interpolate(first_axis, point[first])
    low2, high2, weight2 = interpolate(second_axis, point[second])

    def along(row):
        return row[low2] + weight2 * (row[high2] - row[low2])

    return along(values[low1]) + weight1 * (along(values[high1]) - along(values[low1]))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lib", required=True, help="the partition's timing view of one corner")
    parser.add_argument("--sdc", required=True, help="the partition's functional constraints")
    parser.add_argument("--latency", required=True, help="file with the mean register clock arrival in ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings, rules = read_budgets(args.sdc)
    with open(args.latency) as handle:
        fields = handle.read().split()
    if len(fields) != 3:
        raise ValueError(f"{args.latency}: unparsed")
    level, corner, latency = fields[0], fields[1], float(fields[2])
    period = settings["period"]

    lines = open(args.lib).read().split("\n")
    templates = {}
    out = []
    pin = None
    direction = None
    timing = None
    moved = {"setup": 0, "hold": 0, "late": 0, "early": 0, "tree": 0}
    unbudgeted = set()
    index = 0
    while index < len(lines):
        line = lines[index]
        stripped = line.strip()

        # Table templates
        match = re.match(r"lu_table_template\((\S+)\) \{", stripped)
        if match:
            name = match.group(1)
            variables = {}
            indices = {}
            block = [line]
            index += 1
            while lines[index].strip() != "}":
                block.append(lines[index])
                part = lines[index].strip()
                found = re.match(r"variable_(\d) : (\S+);", part)
                if found:
                    variables[found.group(1)] = found.group(2)
                found = re.match(r'index_(\d)\("([^"]*)"\);', part)
                if found:
                    indices[found.group(1)] = [float(value) for value in found.group(2).split(",")]
                index += 1
            block.append(lines[index])
            templates[name] = {"axes": [(variables[key], indices[key]) for key in sorted(variables)]}
            out.extend(block)
            index += 1
            continue

        # Library name
        match = re.match(r"library \((\S+)\) \{", stripped)
        if match:
            out.append(line.replace(match.group(1), f"{match.group(1)}_budget"))
            index += 1
            continue

        match = re.match(r'pin\("([^"]+)"\) \{', stripped)
        if match:
            pin = match.group(1)
            direction = None
        match = re.match(r"direction : (\S+);", stripped)
        if match and pin:
            direction = match.group(1)
        if stripped == "timing() {":
            timing = {"related": None, "type": None, "early": False}
        if timing is not None:
            match = re.match(r'related_pin : "([^"]+)";', stripped)
            if match:
                timing["related"] = match.group(1)
            match = re.match(r"timing_type : (\S+);", stripped)
            if match:
                timing["type"] = match.group(1)
            if stripped.startswith("sdf_cond"):
                timing["early"] = True

        # A table of an arc to move: gather its values and shift them
        match = re.match(r"(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\S+)\) \{", stripped)
        tree = timing is not None and pin == "clk" and timing["type"] in ("max_clock_tree_path", "min_clock_tree_path")
        if match and timing is not None and (tree or timing["related"] == "clk" and pin != "clk"):
            table_kind, template_name = match.groups()
            block = [line]
            index += 1
            text = ""
            while not lines[index].strip().startswith("}"):
                block.append(lines[index])
                text += lines[index]
                index += 1
            closing = lines[index]
            rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', text)]
            kind = "input" if direction == "input" else "output"
            budget = budget_of(rules, kind, pin)
            check = None
            if timing["type"] in ("max_clock_tree_path", "min_clock_tree_path"):
                check, target, derate = "tree", latency, 1.0
            elif timing["type"] == "setup_rising" and "max" in budget:
                check, target = "setup", period - latency - budget["max"] - settings["uncertainty_setup"]
                derate = 1.0
            elif timing["type"] == "hold_rising" and "min" in budget:
                check, target = "hold", latency + budget["min"] - settings["uncertainty_hold"]
                derate = 1.0
            elif timing["type"] == "rising_edge" and table_kind.startswith("cell_") and not timing["early"] and "max" in budget:
                check, target = "late", latency + period - budget["max"] - settings["uncertainty_setup"]
                derate = settings["derate_late"]
            elif timing["type"] == "rising_edge" and table_kind.startswith("cell_") and timing["early"] and "min" in budget:
                check, target = "early", latency - budget["min"] + settings["uncertainty_hold"]
                derate = settings["derate_early"]
            if check is None:
                if timing["type"] in ("setup_rising", "hold_rising", "rising_edge"):
                    unbudgeted.add(pin)
                out.extend(block)
                out.append(closing)
                index += 1
                continue
            if template_name == "scalar":
                reference = rows[0][0]
            else:
                template = templates[template_name]
                point = {"related_pin_transition": REFERENCE_SLEW, "input_transition_time": REFERENCE_SLEW, "constrained_pin_transition": REFERENCE_SLEW,
                         "input_net_transition": REFERENCE_SLEW, "total_output_net_capacitance": settings["load"]}
                reference = table_value(template, rows, point)
            offset = target / derate - reference
            shifted = [[value + offset for value in row] for row in rows]
            moved[check] += 1
            out.append(line)
            body = ",\\\n".join('"' + ",".join(f"{value:.2f}" for value in row) + '"' for row in shifted)
            indent = "          " if template_name == "scalar" else " "
            out.append(f"{indent}values({body});")
            out.append(closing)
            index += 1
            continue

        if stripped == "}" and timing is not None and line.startswith("      }"):
            timing = None
        out.append(line)
        index += 1

    with open(args.out, "w") as handle:
        handle.write("/* Budget view generated by scripts/budget_view.py from %s, %s and a mean register clock arrival "
                     "of %.1f ps at %s: for the top's layout only, not a model of the layout. */\n"
                     % (args.lib, args.sdc, latency, corner))
        handle.write("\n".join(out))
    print(f"budget view: {level} {corner}: latency {latency:.1f} ps, {moved['setup']} setup and {moved['hold']} hold "
          f"tables, {moved['late']} late and {moved['early']} early output tables moved onto the budgets, "
          f"{moved['tree']} clock tree tables onto the latency; "
          f"{len(unbudgeted)} pins with arcs and no budget: {' '.join(sorted(unbudgeted)) or 'none'}")
    if not any(moved.values()):
        print(f"{NAME} FAIL {level} {corner}: no arc moved")
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"{NAME} FAIL {error}")
        sys.exit(1)
