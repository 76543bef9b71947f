#!/usr/bin/env python3
"""Print the verdicts of make signoff as a table, and fail if any step failed."""

import argparse
import subprocess
import sys


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        return "unknown"
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                           capture_output=True, text=True).stdout.strip()
    return head.stdout.strip() + (" with local changes" if dirty else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("verdicts", help="tab-separated file of step, status and last line")
    args = parser.parse_args()

    try:
        with open(args.verdicts) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    except OSError as error:
        sys.exit(f"verdicts: cannot read {args.verdicts}: {error}")
    if not rows or any(len(row) != 3 for row in rows):
        sys.exit(f"verdicts: {args.verdicts} is empty or has a malformed line")

    # The sign-off command's own verdict stands for its step: OPEN exits 0
    # but is no sign-off.
    for row in rows:
        if row[2].startswith("SIGNOFF "):
            row[1] = row[2].split()[1]

    width = max([len("Step")] + [len(row[0]) for row in rows])
    last = max([len("Last line")] + [len(row[2]) for row in rows])
    rule = f"{'=' * width} ====== {'=' * last}"
    print(f"Verdicts at commit {commit()}\n")
    print(rule)
    print(f"{'Step':<{width}} Result {'Last line'}")
    print(rule)
    for step, status, line in rows:
        print(f"{step:<{width}} {status:<6} {line}")
    print(rule)

    failed = [row[0] for row in rows if row[1] != "PASS"]
    if failed:
        sys.exit(f"verdicts: failed: {', '.join(failed)}")


if __name__ == "__main__":
    main()
