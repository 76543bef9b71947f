#!/usr/bin/env python3
"""Write the README of one level's hand-off views, listing every view with its size."""

import argparse
import textwrap
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
KIT_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def expected(level):
    views = [(f"{level}.gds", "merged layout, the ECO's final GDS"
              + (" with the slices and memories" if level == "nightjar_oam" else " with the memories")),
             (f"{level}.lef", "abstract: outline, pins, obstructions and supply pins"),
             (f"{level}.v", "final gate netlist without fillers, taps and decaps"),
             (f"{level}_with_physical.v", "final gate netlist with every cell, fillers, taps and decaps included")]
    for corner in CORNERS:
        views.append((f"{level}_{corner}.lib", f"timing view at the {corner} corner ({KIT_CORNERS[corner]} cells)"))
    for corner in CORNERS:
        views.append((f"{level}_{corner}.spef", f"parasitics for the {corner} corner"))
    for mode in MODES:
        for corner in CORNERS:
            views.append((f"sdc/{level}_{mode}_{corner}.sdc", f"constraints of the {mode} mode at the {corner} corner"))
    return views


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", type=Path, required=True)
    parser.add_argument("--source", required=True, help="folder of the level's final results")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--note", action="append", default=[],
                        help="a paragraph of the release's own, once for each")
    args = parser.parse_args()

    rows = []
    missing = []
    for name, content in expected(args.level):
        path = args.folder / name
        if not path.is_file() or path.stat().st_size == 0:
            missing.append(name)
            continue
        rows.append((name, f"{path.stat().st_size:,}", content))
    if missing:
        sys.exit(f"views_readme: {args.folder} lacks {', '.join(missing)}")

    width = max(len(name) for name, _, _ in rows)
    size_width = max(len(size) for _, size, _ in rows)
    lines = [f"Hand-off views of {args.level}",
             "",
             f"Written by make views from {args.source} at commit {args.commit}.",
             "None of these files is kept in the repository.",
             "",
             f"{'File':<{width}}  {'Bytes':>{size_width}}  Content"]
    lines += [f"{name:<{width}}  {size:>{size_width}}  {content}" for name, size, content in rows]
    lines += ["",
              "The three SPEF files are copies of one extraction, because the ASAP7 platform has a",
              "single set of extraction rules. Only the Liberty views differ between corners.",
              "",
              "The timing views were each written in a session with only their corner loaded,",
              "from the constraints without the input driving cell.",
              "",
              "The port delays in the SDC files count from the clock at the block's clock port.",
              "The block's own constraints count them from a register at the mean clock arrival,",
              "so each delay here adds that register's arrival at the corner (late for an input's",
              "maximum, early for its minimum) or takes it off (early for an output's maximum,",
              "late for its minimum). The header of each file gives the register and its arrivals."]
    for note in args.note:
        lines += [""] + textwrap.wrap(note, 86, break_on_hyphens=False)
    if args.level == "nightjar_oam":
        lines += ["",
                  "The top's netlists hold the slices as instances of oam_slice, whose views are",
                  "in the oam_slice folder beside this one."]
    (args.folder / "README.txt").write_text("\n".join(lines) + "\n")
    print(f"views_readme: {args.folder}/README.txt, {len(rows)} views")


if __name__ == "__main__":
    main()
