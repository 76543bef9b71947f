#!/usr/bin/env python3
"""Derive the slice outline from the synthesized netlist at a given utilization."""

import argparse
import math
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
# Slice widths step by 0.432 um, so that every slice of the top lands on the
# M5 track grid and the site grid at once.
WIDTH_STEP = 0.432


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_instances(netlist, sizes):
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    counts = {}
    with open(netlist) as text:
        for line in text:
            match = pattern.match(line)
            if match and match.group(1) in sizes:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def taps_in_segment(length, distance):
    """An end cap at both ends and a tap every two distances between them."""
    return 2 + math.floor(length / (2 * distance))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True, help="percent")
    parser.add_argument("--core-rows", type=int, required=True)
    parser.add_argument("--margin", type=float, required=True, help="die to core, um")
    parser.add_argument("--halo", type=float, required=True, help="rows to macro, um")
    parser.add_argument("--channel-min", type=float, required=True, help="side channels, um")
    parser.add_argument("--stack-gap", type=float, required=True, help="between stacked macros, um")
    parser.add_argument("--widening", type=float, required=True, help="of the centre channel, um")
    parser.add_argument("--macro", default="fakeram7_256x32")
    parser.add_argument("--tap", default="TAPCELL_ASAP7_75t_R")
    parser.add_argument("--tap-distance", type=float, default=20.0)
    parser.add_argument("--pairs", type=int, default=3)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    counts = read_instances(args.netlist, sizes)
    if not counts:
        sys.exit(f"outline: no library cells found in {args.netlist}")
    if args.macro not in counts:
        sys.exit(f"outline: no {args.macro} in {args.netlist}")

    def area(master):
        width, height = sizes[master]
        return width * height

    macro_count = counts[args.macro]
    macro_width, macro_height = sizes[args.macro]
    macro_area = macro_count * area(args.macro)
    cell_count = 0
    cell_area = 0.0
    scan_growth = 0.0
    for master, count in counts.items():
        if sizes[master][1] > 10 * ROW_HEIGHT:
            if master != args.macro:
                sys.exit(f"outline: unexpected block {master}")
            continue
        cell_count += count
        cell_area += count * area(master)
        flop = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
        if flop:
            twin = f"SDFHx{flop.group(1)}_ASAP7_75t_{flop.group(2)}"
            scan_growth += count * (area(twin) - area(master))

    # Rows: full width below the macros, one piece per channel beside them,
    # and beside the lowest macro row a centre piece that spans the centre
    # pair too, since that pair has no macro there.
    core_height = args.core_rows * ROW_HEIGHT
    columns = 2 * args.pairs
    rows_beside = math.floor((3 * macro_height + 2 * args.stack_gap + args.halo) / ROW_HEIGHT)
    rows_lowest = math.floor(macro_height / ROW_HEIGHT)
    rows_below = args.core_rows - rows_beside
    target = args.utilization / 100.0
    narrowest = columns * macro_width + args.pairs * args.channel_min + args.widening
    width = narrowest
    for _ in range(20):
        side = (width - columns * macro_width - args.widening) / args.pairs - 2 * args.halo
        centre = side + args.widening
        tap_count = (rows_below * taps_in_segment(width, args.tap_distance)
                     + rows_beside * (args.pairs - 1) * taps_in_segment(side, args.tap_distance)
                     + (rows_beside - rows_lowest) * taps_in_segment(centre, args.tap_distance)
                     + rows_lowest * taps_in_segment(centre + 2 * macro_width, args.tap_distance))
        total = cell_area + scan_growth + tap_count * area(args.tap) + macro_area
        width = max(total / (target * core_height), narrowest)
    die_width = snap_up(width + 2 * args.margin, WIDTH_STEP)
    core_width = math.floor((die_width - 2 * args.margin) / SITE_WIDTH + 1e-9) * SITE_WIDTH
    die_height = core_height + 2 * args.margin
    utilization = 100 * total / (core_width * core_height)
    side = (core_width - columns * macro_width - args.widening) / args.pairs

    lines = [
        f"# Generated by flow/oam_slice/outline.py from {args.netlist}",
        f"# standard cells {cell_count}, area {cell_area:.1f} um2",
        f"# scan flops add {scan_growth:.1f} um2",
        f"# taps about {tap_count:.0f}, area {tap_count * area(args.tap):.1f} um2",
        f"# macros {macro_count} x {area(args.macro):.1f} um2 = {macro_area:.1f} um2",
        f"# total {total:.1f} um2 at {args.utilization:.0f}% over a core {core_height:.2f} um high",
        f"# core {core_width:.3f} x {core_height:.3f} um, utilization {utilization:.2f}%",
        f"# centre channel {side + args.widening:.2f} um, the others {side:.2f} um"
        + (f", the least allowed: the macros bind the width" if width <= narrowest + 1e-6 else ""),
        f"export CORE_AREA = {args.margin:.3f} {args.margin:.3f} "
        f"{args.margin + core_width:.3f} {args.margin + core_height:.3f}",
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}",
    ]
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(line.lstrip("# ") for line in lines))


if __name__ == "__main__":
    main()
