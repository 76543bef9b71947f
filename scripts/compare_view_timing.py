#!/usr/bin/env python3
"""Compare the port timing of a level's Liberty view with that of its netlist."""

import argparse
import math
import sys

# Direction in which the view is optimistic: +1 where a larger view figure is
# optimistic, -1 where a smaller one is.
OPTIMISTIC = {
    "setup": +1,
    "hold": -1,
    "late": -1,
    "early": +1,
    "late_slew": -1,
    "early_slew": +1,
}

ABSOLUTE_PS = 1.0
RELATIVE = 0.01


class TableError(Exception):
    pass


def kind(quantity):
    return quantity.rsplit("_", 1)[0]


def parse_value(text):
    """Returns a float, or None for an untimed figure (INF either way)."""
    if text.upper() in ("INF", "-INF"):
        return None
    try:
        value = float(text)
    except ValueError:
        raise TableError(f"unparsed value '{text}'")
    if math.isnan(value) or math.isinf(value):
        return None
    return value


def read_table(path):
    """Returns {(port, quantity): (value or None, reference)}."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    if not lines or lines[0].split("\t") != ["port", "quantity", "value", "reference"]:
        raise TableError(f"{path}: no header")
    rows = {}
    end = None
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if fields[0] == "#end":
            end = number
            continue
        if end is not None:
            raise TableError(f"{path} line {number}: a row after the end line")
        if len(fields) != 4 or fields[1].rsplit("_", 1)[-1] not in ("rise", "fall") \
                or kind(fields[1]) not in OPTIMISTIC:
            raise TableError(f"{path} line {number}: unparsed row '{line}'")
        try:
            rows[(fields[0], fields[1])] = (parse_value(fields[2]), float(fields[3]))
        except (TableError, ValueError) as error:
            raise TableError(f"{path} line {number}: {error}")
    if end is None:
        raise TableError(f"{path}: no end line, the table is cut short")
    if int(lines[end - 1].split("\t")[1]) != len(rows):
        raise TableError(f"{path}: the end line counts {lines[end - 1].split()[1]} rows, the table holds {len(rows)}")
    return rows


def compare(netlist, view):
    """Returns (failures, notes, worst), worst being the most optimistic arc."""
    failures = []
    notes = []
    worst = None
    for key, (net_value, reference) in sorted(netlist.items()):
        port, quantity = key
        if key not in view:
            failures.append(f"{port} {quantity}: missing from the view's table (netlist {net_value})")
            continue
        view_value = view[key][0]
        # A slew counts only where its edge has an arrival, since a tied
        # output has a slew in the netlist and none in the view.
        if kind(quantity).endswith("_slew"):
            arrival = netlist.get((port, quantity.replace("_slew", "")), (None,))[0]
            if arrival is None:
                continue
        if net_value is None:
            if view_value is not None:
                notes.append(f"{port} {quantity}: timed by the view only ({view_value:.2f} ps)")
            continue
        if view_value is None:
            failures.append(f"{port} {quantity}: untimed in the view, netlist {net_value:.2f} ps")
            continue
        difference = view_value - net_value
        optimism = OPTIMISTIC[kind(quantity)] * difference
        limit = max(ABSOLUTE_PS, RELATIVE * abs(net_value - reference))
        if worst is None or optimism > worst[0]:
            worst = (optimism, port, quantity, view_value, net_value, difference)
        if optimism > limit:
            failures.append(f"{port} {quantity}: view {view_value:.2f} ps, netlist {net_value:.2f} ps, "
                            f"optimistic by {optimism:.2f} ps, over {limit:.2f} ps")
    for key in sorted(set(view) - set(netlist)):
        failures.append(f"{key[0]} {key[1]}: missing from the netlist's table")
    return failures, notes, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="table of the netlist session")
    parser.add_argument("--view", required=True, help="table of the view session")
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--point", required=True, help="clock slew/input slew/load, in ps and fF")
    parser.add_argument("--worst", required=True, help="TSV that takes the worst arc")
    args = parser.parse_args()
    label = f"{args.level} {args.corner} {args.mode} at {args.point}"

    try:
        netlist = read_table(args.netlist)
        view = read_table(args.view)
    except TableError as error:
        failures, notes, worst = [str(error)], [], None
    else:
        failures, notes, worst = compare(netlist, view)
        if worst is None:
            failures.append("no port is timed in the netlist")

    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"FAIL: {failure}")

    with open(args.worst, "w") as out:
        out.write("level\tcorner\tmode\tpoint\tport\tquantity\tview_ps\tnetlist_ps\tview_minus_netlist_ps\tverdict\n")
        verdict = "FAIL" if failures else "PASS"
        if worst:
            _, port, quantity, view_value, net_value, difference = worst
            out.write(f"{args.level}\t{args.corner}\t{args.mode}\t{args.point}\t{port}\t{quantity}\t{view_value:.2f}\t{net_value:.2f}\t{difference:+.2f}\t{verdict}\n")
        else:
            out.write(f"{args.level}\t{args.corner}\t{args.mode}\t{args.point}\t-\t-\t-\t-\t-\t{verdict}\n")

    summary = f"{len(failures)} failing" if failures else "no optimism over the tolerance"
    if worst:
        _, port, quantity, view_value, net_value, difference = worst
        summary += f", worst {port} {quantity} view {view_value:.2f} netlist {net_value:.2f} ({difference:+.2f} ps)"
    print(f"VIEW TIMING {'FAIL' if failures else 'PASS'} {label}: {summary}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
