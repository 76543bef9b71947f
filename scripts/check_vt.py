#!/usr/bin/env python3
"""Count the standard cells of a placed or synthesized level by threshold voltage and hold SLVT to its share."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import own_cases  # noqa: E402

SLVT_LIMIT = 32.0
VT_CLASSES = ("R", "L", "SL")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL_SUFFIX = re.compile(r"_ASAP7_75t_([A-Z]+)$")
MACROS = ("fakeram7_256x32", "oam_slice")
SLICE_MASTER = "oam_slice"

# Tap, filler and decap cells carry no logic, so they are counted apart and
# left out of the shares. Counting them in would dilute the SLVT share.
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")

VERILOG_KEYWORDS = {"input", "output", "inout", "wire", "reg", "logic", "assign", "supply0", "supply1", "tri",
                    "parameter", "localparam", "defparam", "genvar", "specify", "initial", "always", "function",
                    "task", "timeunit", "timeprecision"}


class CheckError(Exception):
    """An input that the check cannot read."""


class Count:
    def __init__(self):
        self.vt = dict.fromkeys(VT_CLASSES, 0)
        self.physical = 0
        self.macros = {}

    def add(self, master, copies=1):
        if master in MACROS:
            self.macros[master] = self.macros.get(master, 0) + copies
            return
        suffix = CELL_SUFFIX.search(master)
        if not suffix:
            raise CheckError(f"master {master} is neither a kit standard cell nor a known macro")
        if suffix.group(1) not in VT_CLASSES:
            raise CheckError(f"master {master} has no known threshold voltage")
        if master.startswith(PHYSICAL_PREFIXES):
            self.physical += copies
        else:
            self.vt[suffix.group(1)] += copies

    def merge(self, other, copies=1):
        for vt in VT_CLASSES:
            self.vt[vt] += other.vt[vt] * copies
        self.physical += other.physical * copies
        for master, number in other.macros.items():
            self.macros[master] = self.macros.get(master, 0) + number * copies

    @property
    def cells(self):
        return sum(self.vt.values())

    def share(self, vt):
        return 100.0 * self.vt[vt] / self.cells if self.cells else 0.0


# DEF

def read_def(path):
    count = Count()
    inside = False
    statement = ""
    found = False
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if not inside:
                if stripped.startswith("COMPONENTS "):
                    inside = True
                    found = True
                continue
            if stripped.startswith("END COMPONENTS"):
                inside = False
                break
            statement += " " + stripped
            if stripped.endswith(";"):
                words = statement.split()
                if len(words) < 3 or words[0] != "-":
                    raise CheckError(f"{path}: cannot read the component '{statement.strip()}'")
                count.add(words[2])
                statement = ""
    if not found:
        raise CheckError(f"{path} has no COMPONENTS section")
    if inside:
        raise CheckError(f"{path} ends inside its COMPONENTS section")
    return count


# Verilog netlist

MODULE = re.compile(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", re.S)
INSTANCE = re.compile(r"^(\\\S+|[\w$]+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[\w$]+)\s*(\[[^\]]*\]\s*)?\(", re.S)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_verilog(path):
    """Cell counts of the netlist's top module, with submodules expanded."""
    with open(path) as source:
        text = strip_comments(source.read())
    modules = {}
    for name, body in MODULE.findall(text):
        header_end = body.find(";")
        instances = []
        for statement in body[header_end + 1:].split(";"):
            statement = statement.strip()
            if not statement or statement.split()[0] in VERILOG_KEYWORDS:
                continue
            found = INSTANCE.match(statement)
            if not found:
                raise CheckError(f"{path}: cannot read the statement '{statement[:80]}' in {name}")
            instances.append(found.group(1))
        modules[name] = instances
    if not modules:
        raise CheckError(f"{path} defines no module")
    used = {master for instances in modules.values() for master in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top modules ({', '.join(tops)}), expected one")

    counts = {}

    def expand(name, trail):
        if name in trail:
            raise CheckError(f"{path}: module {name} instantiates itself")
        if name not in counts:
            count = Count()
            for master in modules[name]:
                if master in modules and master not in MACROS:
                    count.merge(expand(master, trail + (name,)))
                else:
                    count.add(master)
            counts[name] = count
        return counts[name]

    return expand(tops[0], ())


def read_level(path):
    if not os.path.exists(path):
        raise CheckError(f"{path} does not exist")
    if path.endswith(".def"):
        return read_def(path)
    if path.endswith((".v", ".sv")):
        return read_verilog(path)
    raise CheckError(f"{path} is neither a DEF nor a Verilog netlist")


# Checks

def describe(count):
    shares = ", ".join(f"{VT_NAMES[vt]} {count.vt[vt]} ({count.share(vt):.2f}%)" for vt in VT_CLASSES)
    macros = ", ".join(f"{number} {master}" for master, number in sorted(count.macros.items())) or "no macros"
    return f"{count.cells} standard cells: {shares}; {count.physical} tap, filler and decap cells and {macros} left out"


def run(slice_path, top_path, limit=SLVT_LIMIT):
    """Lines to print and the failures."""
    lines = []
    failures = []
    levels = []
    slice_count = read_level(slice_path) if slice_path else None
    top_count = read_level(top_path) if top_path else None
    if slice_count is not None:
        levels.append(("slice", slice_count))
    if top_count is not None:
        levels.append(("top", top_count))
        if slice_count is not None:
            copies = top_count.macros.get(SLICE_MASTER, 0)
            if copies == 0:
                raise CheckError(f"{top_path} holds no {SLICE_MASTER}, so the slices cannot be counted in")
            whole = Count()
            whole.merge(top_count)
            whole.merge(slice_count, copies)
            levels.append((f"top with {copies} slices", whole))
    if not levels:
        raise CheckError("no level to check")
    for name, count in levels:
        if count.cells == 0:
            raise CheckError(f"the {name} has no standard cells")
        lines.append(f"check_vt: {name}: {describe(count)}")
        if count.share("SL") > limit:
            failures.append(f"the {name} has {count.share('SL'):.2f}% SLVT cells, limit {limit:g}%")
    return lines, failures


def run_cases(path):
    """Every bad case must fail with the message that it expects, and a good one pass."""
    def outcome(case, folder):
        def local(name):
            return os.path.join(folder, name) if name else None
        try:
            return run(local(case.get("slice")), local(case.get("top")))[1]
        except (CheckError, OSError, ValueError) as error:
            return [f"cannot check: {error}"]
    return own_cases.judge("check_vt", path, outcome)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", help="the slice's DEF or netlist")
    parser.add_argument("--top", help="the top's DEF or netlist, with the slices as macros")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT, help="largest SLVT share, percent")
    parser.add_argument("--cases", help="a cases.json of inputs and the failure each must give")
    args = parser.parse_args()

    if args.cases:
        sys.exit(run_cases(args.cases))
    if not (args.slice or args.top):
        parser.error("--slice or --top is needed")
    try:
        lines, failures = run(args.slice, args.top, args.limit)
    except (CheckError, OSError, ValueError) as error:
        print(f"check_vt: FAIL, cannot check: {error}")
        sys.exit(1)
    for line in lines:
        print(line)
    if failures:
        for failure in failures:
            print(f"check_vt: FAIL, {failure}")
        sys.exit(1)
    print(f"check_vt: PASS, every level is within {args.limit:g}% SLVT")


if __name__ == "__main__":
    main()
