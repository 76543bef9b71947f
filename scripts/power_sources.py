#!/usr/bin/env python3
"""Feed points of the top's supply for sign-off's IR analysis, from its M9 straps."""

import argparse
import re
import sys

# The chip's grid meets the block through square connections 16 um wide, 50 um
# apart on each rail. The two rails alternate along x, 25 um apart, and share
# rows 50 um apart, all centred on the block. Each connection feeds every M9
# strap of its net whose centreline lies under it, at three points along it.
CONNECTION_PITCH = 50.0
CONNECTION_WIDTH = 16.0
POINTS_ALONG = (-CONNECTION_WIDTH / 2, 0.0, CONNECTION_WIDTH / 2)


def straps(def_text, layer):
    """Centrelines of a layer's upright stripes by net, in um, and the die size."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text)
    width = (int(die.group(3)) - int(die.group(1))) / units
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
    return {name: sorted(xs) for name, xs in found.items()}, width, height


def centred(length, pitch):
    """As many positions at a pitch as a length holds, centred on it."""
    count = max(1, int(length // pitch))
    first = (length - (count - 1) * pitch) / 2
    return [first + index * pitch for index in range(count)]


def connections(width, height, nets):
    """Centres of each net's connections: rails alternate along x, rows shared."""
    columns = centred(width, CONNECTION_PITCH / len(nets))
    rows = centred(height, CONNECTION_PITCH)
    return {net: [(x, y) for x in columns[index::len(nets)] for y in rows]
            for index, net in enumerate(nets)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the top's final DEF")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    by_net, width, height = straps(open(args.def_path).read(), "M9")
    lines = ["# Feed points written by scripts/power_sources.py from the top's M9 straps"]
    for net, centres in connections(width, height, args.nets).items():
        xs = by_net.get(net)
        if not xs:
            sys.exit("power_sources: no M9 straps of %s in %s" % (net, args.def_path))
        points = []
        for x, y in centres:
            under = [strap for strap in xs if abs(strap - x) <= CONNECTION_WIDTH / 2]
            if not under:
                sys.exit("power_sources: no M9 strap of %s under the connection at (%.1f, %.1f)" % (net, x, y))
            for strap in under:
                for dy in POINTS_ALONG:
                    points.append('["M9", %.3f, %.3f]' % (strap, y + dy))
        lines.append("sources.%s = [%s]" % (net, ", ".join(points)))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
