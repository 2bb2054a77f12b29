#!/usr/bin/env python3
"""Put the untimed arcs of a view written through asynchronous set and clear into the level's view"""

import argparse
import re
import sys

NAME = "RESET_ARCS"
UNCLOCKED = {"combinational", "combinational_rise", "combinational_fall", "preset", "clear",
             "three_state_enable", "three_state_disable"}
PIN = re.compile(r'^(\s+)pin\("([^"]+)"\) \{$')
TIMING = re.compile(r"^(\s+)timing\(\) \{$")
TEMPLATE = re.compile(r"^  lu_table_template\((\w+)\) \{$")
TYPE = re.compile(r"^\s+timing_type : (\w+);$")
USE = re.compile(r"\((\w+)\) \{$")
WAYS = re.compile(r"^\s+ways_through : ")


def block_end(lines, start, indent):
    """Index of the line that closes the group opened at start"""
    for index in range(start + 1, len(lines)):
        if lines[index] == indent + "}":
            return index
    raise ValueError(f"group at line {start + 1} is not closed")


def parse(path):
    """Templates by name, and for each pin its unclocked timing groups, its ways_through line and
    the line spans of both"""
    with open(path) as view:
        lines = view.read().split("\n")
    templates = {}
    pins = {}
    pin = None
    pin_end = -1
    index = 0
    while index < len(lines):
        line = lines[index]
        match = TEMPLATE.match(line)
        if match:
            end = block_end(lines, index, "  ")
            templates[match.group(1)] = (index, end, lines[index + 1:end])
            index = end + 1
            continue
        match = PIN.match(line)
        if match:
            pin = match.group(2)
            pin_end = block_end(lines, index, match.group(1))
            pins[pin] = {"start": index, "end": pin_end, "groups": [], "ways": None}
        elif pin is not None and index > pin_end:
            pin = None
        if pin is not None and WAYS.match(line):
            pins[pin]["ways"] = index
        match = TIMING.match(line)
        if match and pin is not None:
            end = block_end(lines, index, match.group(1))
            body = lines[index:end + 1]
            kinds = [TYPE.match(text).group(1) for text in body if TYPE.match(text)]
            if len(kinds) != 1:
                raise ValueError(f"{path}:{index + 1}: timing group without one timing_type")
            if kinds[0] in UNCLOCKED:
                pins[pin]["groups"].append((index, end, body))
            index = end + 1
            continue
        index += 1
    return lines, templates, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True, help="view of the level, rewritten in place")
    parser.add_argument("--reset-view", required=True, help="view written with timing through set and clear")
    args = parser.parse_args()

    lines, templates, pins = parse(args.view)
    reset_lines, reset_templates, reset_pins = parse(args.reset_view)
    if set(pins) != set(reset_pins):
        print(f"{NAME} FAIL the two views have different pins")
        return 1
    if not templates or not reset_templates:
        print(f"{NAME} FAIL no table templates in {args.view if not templates else args.reset_view}")
        return 1

    # Name each template of the reset view after an equal one of the view, or add it under a new name
    bodies = {tuple(body): name for name, (_, _, body) in templates.items()}
    renamed = {}
    added = []

    def rename(text):
        match = USE.search(text)
        if not match or match.group(1) not in reset_templates:
            return text
        name = match.group(1)
        if name not in renamed:
            body = reset_templates[name][2]
            if tuple(body) in bodies:
                renamed[name] = bodies[tuple(body)]
            else:
                renamed[name] = f"reset_{name}"
                added.append([f"  lu_table_template({renamed[name]}) {{"] + body + ["  }"])
        return text[:match.start(1)] + renamed[name] + text[match.end(1):]

    # Replace each pin's unclocked groups and ways_through line with those of the reset view
    edits = []
    changed = []
    for pin, entry in pins.items():
        reset_entry = reset_pins[pin]
        old = [body for _, _, body in entry["groups"]]
        new = [[rename(text) for text in body] for _, _, body in reset_entry["groups"]]
        old_ways = lines[entry["ways"]] if entry["ways"] is not None else None
        new_ways = reset_lines[reset_entry["ways"]] if reset_entry["ways"] is not None else None
        if old == new and old_ways == new_ways:
            continue
        changed.append(f"{pin} ({len(old)} to {len(new)} groups)")
        for start, end, _ in entry["groups"]:
            edits.append((start, end, []))
        if entry["groups"]:
            anchor = entry["groups"][0][0]
        else:
            anchor = entry["end"]
        edits.append((anchor, anchor - 1, [text for body in new for text in body]))
        if old_ways is not None:
            edits.append((entry["ways"], entry["ways"], [new_ways] if new_ways is not None else []))
        elif new_ways is not None:
            edits.append((entry["start"] + 2, entry["start"] + 1, [new_ways]))

    if not changed:
        print(f"reset arcs: {args.view} has the same unclocked arcs with timing through set and clear")
        return 0

    # Add the new templates after the last one, then apply the edits from the bottom up
    last_template = max(end for _, end, _ in templates.values())
    if added:
        edits.append((last_template + 1, last_template, [text for block in added for text in block]))
    for start, end, replacement in sorted(edits, key=lambda edit: (edit[0], edit[1]), reverse=True):
        lines[start:end + 1] = replacement
    with open(args.view, "w") as view:
        view.write("\n".join(lines))
    print(f"reset arcs: {args.view} takes the unclocked arcs of {len(changed)} pins from the view through set and "
          f"clear: {', '.join(changed)}; {len(added)} table templates added")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"{NAME} FAIL crash: {error!r}")
        sys.exit(1)
