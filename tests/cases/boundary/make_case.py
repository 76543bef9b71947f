#!/usr/bin/env python3
"""Make a copy of a top sign-off run with some slacks in sta.tsv moved."""

import argparse
import os
import shutil
import sys


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="the top's sign-off run")
    parser.add_argument("--dest", required=True, help="the case's run folder, under build/")
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--end", action="append", required=True, help="an endpoint whose slack moves, once for each")
    parser.add_argument("--side", action="append", choices=("max", "min"),
                        help="max or min, once for each --end in the same order (default min)")
    parser.add_argument("--shift", type=float, default=5.0, help="ps added to each slack")
    options = parser.parse_args(argv)
    sides = options.side or ["min"] * len(options.end)
    if len(sides) != len(options.end):
        parser.error(f"{len(options.end)} ends and {len(sides)} sides")
    moves = dict.fromkeys(zip(sides, options.end), 0)

    # Layout and parasitics are linked, the timing folder copied
    source = os.path.abspath(options.source)
    shutil.rmtree(options.dest, ignore_errors=True)
    timing = os.path.join(options.dest, "timing", options.mode, options.corner)
    os.makedirs(timing)
    for folder in ("layout", "parasitics"):
        os.symlink(os.path.join(source, folder), os.path.join(options.dest, folder))
    source_timing = os.path.join(source, "timing", options.mode, options.corner)
    shutil.copy(os.path.join(source_timing, "effective.sdc"), timing)

    with open(os.path.join(source_timing, "sta.tsv")) as stream, \
            open(os.path.join(timing, "sta.tsv"), "w") as out:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and len(fields) == 7 and (fields[1], fields[5]) in moves:
                fields[4] = f"{float(fields[4]) + options.shift / 1000.0:.6f}"
                line = "\t".join(fields) + "\n"
                moves[fields[1], fields[5]] += 1
            out.write(line)
    status = 0
    for (side, end), moved in moves.items():
        if moved != 1:
            print(f"make_case: {moved} {side} rows for {end}, not 1")
            status = 1
        else:
            print(f"make_case: {end} {side} slack moved by {options.shift:+g} ps in {timing}/sta.tsv")
    return status


if __name__ == "__main__":
    sys.exit(main())
