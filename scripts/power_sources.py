#!/usr/bin/env python3
"""Feed points of the top's supply for sign-off's IR analysis, from its M9 straps."""

import argparse
import re
import sys

# The chip's grid meets the block through 16 um connections, no more than
# 50 um apart on each rail. Each lands on one M9 strap of its net, and the
# analysis takes three points along that strap under it.
CONNECTION_PITCH = 50.0
CONNECTION_WIDTH = 16.0


def straps(def_text, layer):
    """M9 stripe centrelines by net, in um, and the die height."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text)
    height = (int(die.group(4)) - int(die.group(2))) / units
    start = def_text.index("SPECIALNETS")
    section = def_text[start:def_text.index("END SPECIALNETS", start)]
    found = {}
    net = None
    pattern = re.compile(r"(?:ROUTED|NEW) %s (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)" % layer)
    for line in section.split("\n"):
        named = re.match(r"\s*- (\S+)", line)
        if named:
            net = named.group(1)
        for match in pattern.finditer(line):
            x1, x2 = match.group(2), match.group(4)
            if x2 != "*" and x2 != x1:
                continue
            found.setdefault(net, set()).add(int(x1) / units)
    return {name: sorted(xs) for name, xs in found.items()}, height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the top's final DEF")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    by_net, height = straps(open(args.def_path).read(), "M9")
    rows = int(height // CONNECTION_PITCH)
    first_row = (height - (rows - 1) * CONNECTION_PITCH) / 2
    lines = ["# Feed points written by scripts/power_sources.py from the top's M9 straps"]
    for net in args.nets:
        xs = by_net.get(net)
        if not xs:
            sys.exit("power_sources: no M9 straps of %s in %s" % (net, args.def_path))
        pitch = xs[1] - xs[0]
        step = max(1, int(round(CONNECTION_PITCH / pitch)))
        points = []
        for x in xs[::step]:
            for row in range(rows):
                y = first_row + row * CONNECTION_PITCH
                for dy in (-CONNECTION_WIDTH / 2, 0.0, CONNECTION_WIDTH / 2):
                    points.append('["M9", %.3f, %.3f]' % (x, y + dy))
        lines.append("sources.%s = [%s]" % (net, ", ".join(points)))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
