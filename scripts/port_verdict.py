#!/usr/bin/env python3
"""One verdict line for the port tables of every corner and mode."""

import argparse
import sys

from port_table import COLUMNS
from slack_tables import ParseError, flat_rows, number

DIRECTIONS = ("input", "output")


def read_table(path):
    """Ports, largest difference (ps, or None) and disagreeing ports, by direction."""
    ports = dict.fromkeys(DIRECTIONS, 0)
    largest = dict.fromkeys(DIRECTIONS)
    disagree = dict.fromkeys(DIRECTIONS, 0)
    for where, fields in flat_rows(path, COLUMNS):
        if fields[1] not in DIRECTIONS:
            raise ParseError(f"{where}: not a row of the port table")
        direction = fields[1]
        ports[direction] += 1
        values = [None if text == "-" else number(text, where) for text in fields[3:7]]
        for signoff, flat in (values[0:2], values[2:4]):
            if signoff is not None and flat is not None:
                largest[direction] = max(abs(flat - signoff), largest[direction] or 0.0)
        if fields[7] == "disagree":
            disagree[direction] += 1
    return ports, largest, disagree


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=2, action="append", required=True, metavar=("LABEL", "TABLE"),
                        help="corner and mode, as in 'FF func', and its table")
    options = parser.parse_args(argv)

    figures = {direction: [] for direction in DIRECTIONS}
    failed = []
    for label, path in options.run:
        try:
            ports, largest, disagree = read_table(path)
        except (OSError, ParseError) as error:
            failed.append(f"{label} has no table ({error})")
            for direction in DIRECTIONS:
                figures[direction].append(f"{label} none")
            continue
        for direction in DIRECTIONS:
            size = largest[direction]
            figures[direction].append(f"{label} {'none' if size is None else f'{size:.2f} ps'}")
        missing = [f"{direction}s" for direction in DIRECTIONS if not ports[direction]]
        if missing:
            failed.append(f"{label} has no {' or '.join(missing)}")
        counts = [f"{disagree[direction]} {direction}s" for direction in DIRECTIONS if disagree[direction]]
        if counts:
            failed.append(f"{label} {' and '.join(counts)} disagree")

    differences = "; ".join(f"{direction}s {', '.join(figures[direction])}" for direction in DIRECTIONS)
    if failed:
        print(f"ports: FAIL ({'; '.join(failed)}), largest difference {differences}")
        return 1
    print(f"ports: PASS, largest difference {differences}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
