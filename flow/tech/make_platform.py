#!/usr/bin/env python3
"""Build the run-time ASAP7 platform without the withdrawn memory shapes."""

import argparse
import gzip
import os
import re
import shutil
import sys
from pathlib import Path

# The memory release withdraws this single-port shape. Its LEF, Liberty and
# model are left out of the copy, so any instance of it fails to link.
WITHDRAWN = ["fakeram_256x64"]

TEXT_SUFFIXES = {".lef", ".lib", ".v", ".sv", ".cfg", ".mk", ".tcl", ".sdc", ".lyt", ".json"}


def withdrawn_in(name):
    return [shape for shape in WITHDRAWN if shape in name]


def copy_platform(source, staging):
    left_out = []

    def ignore(folder, names):
        skipped = [name for name in names if withdrawn_in(name)]
        left_out.extend(Path(folder, name) for name in skipped)
        return skipped

    shutil.copytree(source, staging, symlinks=False, ignore=ignore)
    return left_out


def read_text(path):
    if path.name.endswith(".gz"):
        with gzip.open(path, "rt", errors="replace") as stream:
            return stream.read()
    return path.read_text(errors="replace")


def scan_copy(staging):
    """Every file of the copy, by name and content, is free of the shapes."""
    pattern = re.compile(r"\b(" + "|".join(map(re.escape, WITHDRAWN)) + r")\b")
    faults = []
    for path in sorted(staging.rglob("*")):
        if not path.is_file():
            continue
        if withdrawn_in(path.name):
            faults.append(f"{path}: file of a withdrawn shape")
            continue
        suffixes = "".join(path.suffixes[-2:]) if path.name.endswith(".gz") else path.suffix
        if suffixes.replace(".gz", "") not in TEXT_SUFFIXES:
            continue
        found = pattern.search(read_text(path))
        if found:
            faults.append(f"{path}: names {found.group(1)}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--dest", type=Path, required=True)
    parser.add_argument("--record", type=Path, help="list of the files left out")
    args = parser.parse_args()

    source = args.source.resolve()
    if not (source / "config.mk").is_file():
        sys.exit(f"make_platform: {source} is not an ORFS platform")

    # Build beside the destination and swap it in, so a broken run never
    # leaves a half-made platform behind.
    dest = args.dest.absolute()
    staging = dest.with_name(dest.name + ".staging")
    shutil.rmtree(staging, ignore_errors=True)
    dest.parent.mkdir(parents=True, exist_ok=True)
    left_out = copy_platform(source, staging)

    missing = [shape for shape in WITHDRAWN if not any(shape in path.name for path in left_out)]
    if missing:
        sys.exit(f"make_platform: the kit has no files of {', '.join(missing)}; the release and the kit disagree")

    faults = scan_copy(staging)
    if faults:
        print("\n".join(faults), file=sys.stderr)
        sys.exit("make_platform: the copy still holds a withdrawn shape")

    shutil.rmtree(dest, ignore_errors=True)
    staging.rename(dest)

    lines = [str(path.relative_to(source)) for path in sorted(left_out)]
    if args.record:
        args.record.parent.mkdir(parents=True, exist_ok=True)
        args.record.write_text("".join(line + "\n" for line in lines))
    print(f"make_platform: {dest} from {source}, left out: {' '.join(lines)}")


if __name__ == "__main__":
    main()
