#!/usr/bin/env python3
"""Input constraint tables of a Liberty view, read out and filled in again.

'points' lists every setup and hold table of an input with its clock and the
slews of its two indexes. 'fill' writes the view again with those tables
taken from a table of figures that the layout's own timing gave at the same
slews.
"""

import argparse
import re
import sys

CHECKS = ("setup_rising", "hold_rising")


def fail(message):
    print(f"view_inputs: FAIL, {message}")
    sys.exit(1)


def numbers(text):
    return [float(value) for value in text.split(",")]


def templates(lines):
    """Index slews of every template whose first index is the clock's slew."""
    found = {}
    name = None
    variables = {}
    indexes = {}
    for line in lines:
        start = re.match(r"\s*lu_table_template\((\S+)\)\s*\{", line)
        if start:
            name, variables, indexes = start.group(1), {}, {}
            continue
        if name is None:
            continue
        variable = re.match(r"\s*variable_(\d) : (\w+);", line)
        if variable:
            variables[variable.group(1)] = variable.group(2)
        index = re.match(r'\s*index_(\d)\("([^"]*)"\);', line)
        if index:
            indexes[index.group(1)] = numbers(index.group(2))
        if line.strip() == "}":
            if variables == {"1": "related_pin_transition", "2": "constrained_pin_transition"}:
                found[name] = (indexes["1"], indexes["2"])
            name = None
    return found


def tables(lines, known):
    """Every 2-D setup or hold table of an input: where its values stand."""
    found = []
    pin = related = check = None
    for number, line in enumerate(lines):
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            pin, related, check = match.group(1), None, None
            continue
        if re.match(r"\s*timing\(\)\s*\{", line):
            related = check = None
            continue
        match = re.match(r'\s*related_pin : "([^"]+)";', line)
        if match:
            related = match.group(1)
            continue
        match = re.match(r"\s*timing_type : (\w+);", line)
        if match:
            check = match.group(1)
            continue
        match = re.match(r"\s*(rise|fall)_constraint\((\S+)\)\s*\{", line)
        if match and check in CHECKS:
            edge, template = match.groups()
            if template not in known:
                continue
            first = number + 1
            last = first
            while not lines[last].rstrip().endswith(");"):
                last += 1
            found.append({"pin": pin, "clock": related, "check": check, "edge": edge,
                          "template": template, "first": first, "last": last})
    return found


def read_view(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    known = templates(lines)
    return lines, known, tables(lines, known)


def points(arguments):
    lines, known, found = read_view(arguments.view)
    if not found:
        fail(f"{arguments.view} has no setup or hold table of an input")
    with open(arguments.output, "w") as handle:
        for table in found:
            clock_slews, data_slews = known[table["template"]]
            handle.write("\t".join([table["pin"], table["clock"], table["check"], table["edge"],
                                    ",".join(f"{value:g}" for value in clock_slews),
                                    ",".join(f"{value:g}" for value in data_slews)]) + "\n")
    print(f"view_inputs: {len(found)} tables of {len({table['pin'] for table in found})} inputs in {arguments.output}")


def figures(path):
    """Constraint figures of the layout: (pin, clock, check, edge, clock slew, data slew) to ps."""
    found = {}
    with open(path) as handle:
        rows = handle.read().split("\n")
    if not rows or rows[-1] != "" or not rows[-2].startswith("#end\t"):
        fail(f"{path} does not end with its #end line")
    for row in rows[:-2]:
        fields = row.split("\t")
        if len(fields) != 7:
            fail(f"{path}: unparsed line '{row}'")
        pin, clock, check, edge, clock_slew, data_slew, value = fields
        key = (pin, clock, check, edge, float(clock_slew), float(data_slew))
        if key in found:
            fail(f"{path} gives {key} twice")
        found[key] = value
    if int(rows[-2].split("\t")[1]) != len(found):
        fail(f"{path} holds {len(found)} figures, its #end line {rows[-2].split()[1]}")
    return found


def fill(arguments):
    lines, known, found = read_view(arguments.view)
    layout = figures(arguments.figures)
    filled = kept = 0
    worst = (0.0, "")
    for table in reversed(found):
        clock_slews, data_slews = known[table["template"]]
        old = re.findall(r'"([^"]*)"', " ".join(lines[table["first"]:table["last"] + 1]))
        if len(old) != len(clock_slews):
            fail(f"{table['pin']} {table['check']} {table['edge']}: {len(old)} rows for {len(clock_slews)} clock slews")
        rows = []
        for clock_slew, old_row in zip(clock_slews, old):
            old_values = numbers(old_row)
            row = []
            for data_slew, old_value in zip(data_slews, old_values):
                key = (table["pin"], table["clock"], table["check"], table["edge"], clock_slew, data_slew)
                if key not in layout:
                    fail(f"no layout figure for {key}")
                value = layout[key]
                if value == "untimed":
                    row.append(old_value)
                    kept += 1
                    continue
                value = float(value)
                if abs(value - old_value) > abs(worst[0]):
                    worst = (value - old_value, f"{table['pin']} {table['check']} {table['edge']} at"
                                                f" {clock_slew:g}/{data_slew:g} ps")
                row.append(value)
                filled += 1
            rows.append(",".join(f"{value:.2f}" for value in row))
        text = ' values("' + '",\\\n "'.join(rows) + '");'
        lines[table["first"]:table["last"] + 1] = text.split("\n")
    lines.insert(2, "  /* Input setup and hold tables filled from the layout's timing at each index"
                    " by scripts/view_inputs.py. */")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"view_inputs: {filled} figures filled in {len(found)} tables, {kept} untimed kept as written;"
          f" largest change {worst[0]:+.2f} ps ({worst[1]})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("points")
    listing.add_argument("--view", required=True)
    listing.add_argument("--output", required=True)
    filling = commands.add_parser("fill")
    filling.add_argument("--view", required=True)
    filling.add_argument("--figures", required=True)
    filling.add_argument("--output", required=True)
    arguments = parser.parse_args()
    {"points": points, "fill": fill}[arguments.command](arguments)


if __name__ == "__main__":
    main()
