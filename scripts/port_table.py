#!/usr/bin/env python3
"""Compare the slack at the top's ports between sign-off and flat timing."""

import re
import sys

from slack_tables import (ParseError, compare_figures, figure, flat_rows, keep_worst, largest, limit_check, natural,
                          number, parser, read_both, signoff_rows, sort_differences, write_table)

OUTPUT_CHECKS = {("max", "output setup"): "setup", ("min", "output hold"): "hold"}
SIGNOFF_CHECKS = {("max", "setup"): "setup", ("min", "hold"): "hold", **OUTPUT_CHECKS}
CHECKS = ("setup", "hold")
FLAT_DIRECTIONS = ("output", "out", "into", "from")
COLUMNS = ["port", "direction", "group", "setup_signoff_ps", "setup_flat_ps", "hold_signoff_ps", "hold_flat_ps",
           "status", "note"]
GROUP_COLUMNS = ["group", "direction", "ports", "setup_signoff_ps", "setup_flat_ps", "hold_signoff_ps",
                 "hold_flat_ps", "largest_difference_ps"]

# Status of an input port that is not compared, in the order of the summary
NOT_COMPARED = (("clock", "clocks"), ("case analysis", "under case analysis"),
                ("no worst path", "that start no end's worst path"), ("no timed path", "with no timed path"))


class Timing:
    """One side's worst slack (ps) by port and check.

    Outputs hold the worst path to the port. Inputs hold the least slack of
    the ends whose worst path starts at the port, since sign-off reports the
    worst path of every end with its startpoint. Flat timing also gives the
    worst path from each input (reach), and sign-off its input ports, clock
    sources and ports under case analysis.
    """

    def __init__(self):
        self.outputs = {}
        self.inputs = {}
        self.reach = {}
        self.ports = set()
        self.clocks = set()
        self.constants = {}


def objects(field, kind):
    """Names of one kind in an SDC row of sta.tsv, as in 'ports:rst_n ports:axi_rst_n'."""
    return [name[len(kind) + 1:] for name in field.split(" ") if name.startswith(kind + ":")]


def read_signoff(path):
    """Sign-off's figures, its input ports and the clocks and constants among them."""
    signoff = Timing()
    slacks = []
    for where, fields in signoff_rows(path, ("slack", "port", "sdc")):
        if fields[0] == "slack":
            slacks.append((where, fields))
        elif fields[0] == "port":
            if len(fields) < 3 or fields[2] not in ("input", "output", "inout"):
                raise ParseError(f"{where}: port row without a direction")
            if fields[2] == "input":
                signoff.ports.add(fields[1])
        elif len(fields) > 2 and fields[1] in ("create_clock", "create_generated_clock"):
            signoff.clocks.update(objects(fields[-1], "ports"))
        elif len(fields) == 4 and fields[1] == "set_case_analysis":
            for port in objects(fields[3], "ports"):
                signoff.constants[port] = fields[2]

    for where, (_, side, kind, is_port, slack, endpoint, start) in slacks:
        if (side, kind) in OUTPUT_CHECKS:
            if is_port != "1" or not endpoint or "/" in endpoint:
                raise ParseError(f"{where}: output check at '{endpoint}', which is no port")
            keep_worst(signoff.outputs, (endpoint, OUTPUT_CHECKS[side, kind]), number(slack, where) * 1000.0, start)
        if start in signoff.ports:
            check = SIGNOFF_CHECKS.get((side, kind))
            if check is None:
                raise ParseError(f"{where}: unknown check '{side} {kind}' from input {start}")
            keep_worst(signoff.inputs, (start, check), number(slack, where) * 1000.0, endpoint)
    if not signoff.outputs:
        raise ParseError(f"{path}: no output port rows")
    if not signoff.ports:
        raise ParseError(f"{path}: no input port rows")
    return signoff


def read_flat(path):
    """Flat timing's figures: output rows, the worst path of every end and the worst path from every input."""
    flat = Timing()
    count = 0
    for where, fields in flat_rows(path):
        direction, check, end, slack, start, endpoint = fields
        if direction not in FLAT_DIRECTIONS or check not in CHECKS or not end:
            raise ParseError(f"{where}: unknown row '{direction} {check} {end}'")
        value = number(slack, where) * 1000.0
        count += 1
        if direction == "output":
            if "/" in end:
                raise ParseError(f"{where}: output row at '{end}', which is no port")
            keep_worst(flat.outputs, (end, check), value, start)
        elif direction == "from":
            keep_worst(flat.reach, (end, check), value, endpoint)
        elif "/" not in start:
            keep_worst(flat.inputs, (start, check), value, end)
    if not count:
        raise ParseError(f"{path}: no rows")
    if not flat.outputs:
        raise ParseError(f"{path}: no output port rows")
    if not flat.reach:
        raise ParseError(f"{path}: no rows from the input ports")
    return flat


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def slack_of(figures, port, check):
    found = figures.get((port, check))
    return None if found is None else found[0]


def input_status(port, values, signoff, flat):
    """Status and note of an input port that both sides agree on."""
    reach = {check: slack_of(flat.reach, port, check) for check in CHECKS}
    reached = ", ".join(f"{check} {value:.2f} ps" for check, value in reach.items() if value is not None)
    if any(value is not None for value in values):
        notes = []
        for index, check in enumerate(CHECKS):
            if values[2 * index] is None:
                notes.append(f"no {check} path" if reach[check] is None else
                             f"no end's {check} path starts here (flat from the port {reach[check]:.2f} ps)")
        return "agree", "; ".join(notes)
    if port in signoff.clocks:
        return "clock", "clock source" + (f", flat timing times paths from it ({reached})" if reached else "")
    if port in signoff.constants:
        return "case analysis", f"held at {signoff.constants[port]}"
    if reached:
        return "no worst path", f"timed (flat from the port {reached}), but no end's worst path starts here"
    return "no timed path", "no timed path from the port"


def compare(signoff, flat, limit):
    """Rows of the table, the differences by direction and the ports that disagree."""
    outputs = {port for port, _ in signoff.outputs} | {port for port, _ in flat.outputs}
    inputs = signoff.ports | {port for port, _ in flat.inputs} | {port for port, _ in flat.reach}
    rows, problems = [], []
    differences = {"output": [], "input": []}
    for direction, ports, ours, theirs in (("output", outputs, signoff.outputs, flat.outputs),
                                           ("input", inputs, signoff.inputs, flat.inputs)):
        for port in sorted(ports, key=natural):
            values, notes = [], []
            if direction == "input" and port not in signoff.ports:
                notes.append("not an input port in sign-off")
            for check in CHECKS:
                values += [slack_of(ours, port, check), slack_of(theirs, port, check)]
                compare_figures(port, check, values[-2], values[-1], limit, differences[direction], notes)
            if notes:
                status, note = "disagree", "; ".join(notes)
                problems.append((port, notes))
            elif direction == "input":
                status, note = input_status(port, values, signoff, flat)
            else:
                status, note = "agree", ""
            rows.append([port, direction, group_of(port)] + values + [status, note])
    for found in differences.values():
        sort_differences(found)
    return rows, differences, problems


def least(values):
    values = [value for value in values if value is not None]
    return f"{min(values):.2f}" if values else "-"


def groups(rows):
    """Per port group and direction: ports, least slack of each side and check, largest difference."""
    found = {}
    for row in rows:
        found.setdefault((row[1], row[2]), []).append(row)
    summary = []
    for direction in ("output", "input"):
        for name in sorted((name for side, name in found if side == direction), key=natural):
            members = found[direction, name]
            largest_difference = max((abs(row[index + 1] - row[index]) for row in members for index in (3, 5)
                                      if row[index] is not None and row[index + 1] is not None), default=None)
            summary.append([name, direction, len(members)]
                           + [least(row[index] for row in members) for index in (3, 4, 5, 6)]
                           + ["-" if largest_difference is None else f"{largest_difference:.2f}"])
    return summary


def main(argv=None):
    options = parser(__doc__, "ports")
    options.add_argument("--groups", help="the TSV to write, a row a port group")
    options = options.parse_args(argv)
    prefix = f"ports {options.label}"

    figures = read_both(prefix, read_signoff, read_flat, options)
    if figures is None:
        return 1
    rows, differences, problems = compare(*figures, options.limit)

    write_table(options.table, COLUMNS, [row[:3] + [figure(value) for value in row[3:7]] + row[7:] for row in rows])
    summary = groups(rows)
    if options.groups:
        write_table(options.groups, GROUP_COLUMNS, summary)

    for direction in ("output", "input"):
        members = [row for row in rows if row[1] == direction]
        compared = [row for row in members if row[7] in ("agree", "disagree")]
        others = ""
        if direction == "input":
            counts = [f"{sum(1 for row in members if row[7] == status)} {words}" for status, words in NOT_COMPARED]
            others = f" ({len(compared)} compared; {', '.join(counts)})"
        slack = [least(row[index] for row in members) for index in (3, 4, 5, 6)]
        print(f"{prefix}: {len(members)} {direction}s{others}, largest difference {largest(differences[direction])}; "
              f"least setup: sign-off {slack[0]} ps, flat {slack[1]} ps; least hold: sign-off {slack[2]} ps, "
              f"flat {slack[3]} ps")
        for name, side, count, *values in summary:
            if side == direction:
                print(f"  {name:18} {count:4} ports  setup {values[0]:>8} / {values[1]:>8} ps  "
                      f"hold {values[2]:>8} / {values[3]:>8} ps  largest difference {values[4]} ps")

    return limit_check(prefix, problems, differences["output"] + differences["input"], options, "ports", "port")


if __name__ == "__main__":
    sys.exit(main())
