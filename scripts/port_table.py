#!/usr/bin/env python3
"""Compare the slack at the top's output ports between sign-off and flat timing."""

import argparse
import re
import sys

from slack_tables import ParseError, flat_rows, number, signoff_rows

SIGNOFF_CHECKS = {("max", "output setup"): "setup", ("min", "output hold"): "hold"}
FLAT_HEADER = ["check", "port", "slack_ns", "start"]
CHECKS = ("setup", "hold")
COLUMNS = ["port", "group", "setup_signoff_ps", "setup_flat_ps", "hold_signoff_ps", "hold_flat_ps", "note"]


def keep_worst(figures, key, slack):
    if key not in figures or slack < figures[key]:
        figures[key] = slack


def read_signoff(path):
    """Worst slack (ps) of every output port of sign-off's sta.tsv, by check."""
    figures = {}
    for where, fields in signoff_rows(path):
        _, side, kind, is_port, slack, endpoint, _ = fields
        check = SIGNOFF_CHECKS.get((side, kind))
        if check is None:
            continue
        if is_port != "1" or not endpoint or "/" in endpoint:
            raise ParseError(f"{where}: output check at '{endpoint}', which is no port")
        keep_worst(figures, (endpoint, check), number(slack, where) * 1000.0)
    if not figures:
        raise ParseError(f"{path}: no output port rows")
    return figures


def read_flat(path):
    """Worst slack (ps) of every output port of the router's session, by check."""
    figures = {}
    for where, fields in flat_rows(path, FLAT_HEADER):
        check, port, slack, _ = fields
        if check not in CHECKS or not port or "/" in port:
            raise ParseError(f"{where}: unknown row '{check} {port}'")
        keep_worst(figures, (port, check), number(slack, where) * 1000.0)
    if not figures:
        raise ParseError(f"{path}: no rows")
    return figures


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def compare(signoff, flat, limit):
    """Rows of the table, the differences and the ports that disagree."""
    ports = sorted({port for port, _ in signoff} | {port for port, _ in flat}, key=natural)
    rows, differences, problems = [], [], []
    for port in ports:
        values, notes = [], []
        for check in CHECKS:
            ours = signoff.get((port, check))
            theirs = flat.get((port, check))
            values += [ours, theirs]
            if ours is not None and theirs is not None:
                difference = theirs - ours
                differences.append((abs(difference), port, check, ours, theirs))
                if abs(difference) > limit:
                    notes.append(f"{check} differs by {difference:+.2f} ps")
            elif ours is not None or theirs is not None:
                notes.append(f"{check} only in {'sign-off' if ours is not None else 'flat timing'}")
        rows.append([port, group_of(port)] + values + ["; ".join(notes)])
        if notes:
            problems.append((port, notes))
    differences.sort(key=lambda item: (-item[0], natural(item[1]), item[2]))
    return rows, differences, problems


def least(values):
    values = [value for value in values if value is not None]
    return f"{min(values):.2f}" if values else "-"


def groups(rows):
    """Per port group: ports, least slack of each side and check, largest difference."""
    found = {}
    for row in rows:
        found.setdefault(row[1], []).append(row)
    summary = []
    for name in sorted(found, key=natural):
        members = found[name]
        largest = max((abs(row[index + 1] - row[index]) for row in members for index in (2, 4)
                       if row[index] is not None and row[index + 1] is not None), default=None)
        summary.append([name, len(members)] + [least(row[index] for row in members) for index in (2, 3, 4, 5)]
                       + ["-" if largest is None else f"{largest:.2f}"])
    return summary


def figure(value):
    return "-" if value is None else f"{value:.3f}"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off's sta.tsv of the corner and mode")
    parser.add_argument("--flat", required=True, help="the router session's table of the same corner and mode")
    parser.add_argument("--label", required=True, help="corner and mode, as in 'FF func'")
    parser.add_argument("--table", required=True, help="the TSV to write, a row a port")
    parser.add_argument("--groups", help="the TSV to write, a row a port group")
    parser.add_argument("--limit", type=float, default=2.0, help="largest difference allowed, ps")
    parser.add_argument("--problems", type=int, default=20, help="disagreeing ports to print")
    options = parser.parse_args(argv)
    prefix = f"ports {options.label}"

    try:
        signoff = read_signoff(options.signoff)
        flat = read_flat(options.flat)
    except (OSError, ParseError) as error:
        print(f"{prefix}: FAIL, {error}")
        return 1
    rows, differences, problems = compare(signoff, flat, options.limit)

    with open(options.table, "w") as stream:
        stream.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            stream.write("\t".join(row[:2] + [figure(value) for value in row[2:6]] + [row[6]]) + "\n")
    summary = groups(rows)
    if options.groups:
        with open(options.groups, "w") as stream:
            stream.write("group\tports\tsetup_signoff_ps\tsetup_flat_ps\thold_signoff_ps\thold_flat_ps\t"
                         "largest_difference_ps\n")
            for line in summary:
                stream.write("\t".join(str(field) for field in line) + "\n")

    largest = "none"
    if differences:
        size, port, check = differences[0][:3]
        largest = f"{size:.2f} ps at {port} ({check})"
    print(f"{prefix}: {len(rows)} ports, largest difference {largest}; least setup: sign-off "
          f"{least(row[2] for row in rows)} ps, flat {least(row[3] for row in rows)} ps; least hold: sign-off "
          f"{least(row[4] for row in rows)} ps, flat {least(row[5] for row in rows)} ps")
    for name, count, *figures in summary:
        print(f"  {name:18} {count:4} ports  setup {figures[0]:>8} / {figures[1]:>8} ps  "
              f"hold {figures[2]:>8} / {figures[3]:>8} ps  largest difference {figures[4]} ps")

    if problems:
        for port, notes in problems[:options.problems]:
            print(f"  {port}: {'; '.join(notes)}")
        over = sum(1 for item in differences if item[0] > options.limit)
        print(f"{prefix}: FAIL, {len(problems)} ports disagree ({over} figures differ by more than "
              f"{options.limit:g} ps), first {problems[0][0]}: {problems[0][1][0]}")
        return 1
    print(f"{prefix}: PASS, every port within {options.limit:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
