#!/usr/bin/env python3
"""Fail on any netlist, DEF, LEF or GDS that holds a withdrawn memory shape."""

import argparse
import gzip
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from own_cases import judge  # noqa: E402


def withdrawn_shapes(listing):
    """Shape names from the platform's list of left-out files, each also with the kit's fakeram7_ prefix."""
    shapes = set()
    for line in Path(listing).read_text().splitlines():
        name = Path(line.strip()).name
        if not name:
            continue
        stem = name.split(".")[0]
        shapes.add(stem)
        if stem.startswith("fakeram_"):
            shapes.add("fakeram7_" + stem[len("fakeram_"):])
    if not shapes:
        raise ValueError(f"{listing} lists no withdrawn shape")
    return sorted(shapes)


class NoReader(Exception):
    pass


def shape_pattern(shapes):
    """A shape's name as a whole word; a longer name is another shape."""
    return re.compile(r"(?<![A-Za-z0-9_])(" + "|".join(map(re.escape, shapes)) + r")(?![A-Za-z0-9_])")


def gds_cells(path):
    try:
        import klayout.db as kdb
    except ImportError as error:
        raise NoReader(f"cannot read {path}: no klayout module ({error})")
    layout = kdb.Layout()
    layout.read(str(path))
    return [cell.name for cell in layout.each_cell()]


def text_of(path):
    if path.name.endswith(".gz"):
        with gzip.open(path, "rt", errors="replace") as stream:
            return stream.read()
    return path.read_text(errors="replace")


def findings(path, pattern):
    """What the file holds of the shapes, as messages; an unreadable file is a finding too."""
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        return [f"{path}: missing or empty"]
    kind = path.name.removesuffix(".gz").rsplit(".", 1)[-1].lower()
    if kind == "gds":
        try:
            names = gds_cells(path)
        except NoReader as error:
            return [str(error)]
        except Exception as error:  # a GDS that does not read cannot be judged
            return [f"{path}: does not read as GDS ({error})"]
        held = sorted(name for name in names if pattern.search(name))
        return [f"{path}: GDS holds cell {name}" for name in held]
    if kind not in {"v", "def", "lef"}:
        return [f"{path}: not a netlist, DEF, LEF or GDS"]
    found = []
    for number, line in enumerate(text_of(path).splitlines(), 1):
        match = pattern.search(line)
        if match:
            found.append(f"{path}:{number}: {kind.upper()} names {match.group(0)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--withdrawn", required=True, help="the platform's list of left-out files")
    parser.add_argument("--cases", help="cases.json of the search's own cases")
    parser.add_argument("--case-dir", help="folder of the cases made at run time")
    parser.add_argument("files", nargs="*")
    args = parser.parse_args()

    shapes = withdrawn_shapes(args.withdrawn)
    pattern = shape_pattern(shapes)

    if args.cases:
        def outcome(case, folder):
            found = []
            for name in case["files"]:
                path = name.replace("{cases}", args.case_dir or "") if "{cases}" in name else str(Path(folder, name))
                found += findings(path, pattern)
            return found
        return judge("check-withdrawn-views", args.cases, outcome)

    if not args.files:
        print("check-withdrawn-views: no files to search")
        return 1
    faults = []
    for path in args.files:
        found = findings(path, pattern)
        faults += found
        print(f"{path}: {'; '.join(found[:3]) if found else 'clean'}")
    if faults:
        print(f"check-withdrawn-views: FAIL, {len(faults)} finding(s), first: {faults[0]}")
        return 1
    print(f"check-withdrawn-views: PASS, {len(args.files)} files hold none of {', '.join(shapes)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
