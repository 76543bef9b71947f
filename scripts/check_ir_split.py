#!/usr/bin/env python3
"""Hold the static IR drop of the slice and of the top to their shares of the budget."""

import argparse
import json
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import own_cases  # noqa: E402

# Percent of the supply
SLICE_SHARE = 0.5
TOP_SHARE = 2.5
FIGURES = ("ir_drop_pct", "ir_drop_mv")
LEVELS = (("slice", "oam_slice", SLICE_SHARE), ("top", "nightjar_oam", TOP_SHARE))


class CheckError(Exception):
    """A report that the check cannot read."""


def read_figures(path, design):
    """The drop figures of one sign-off report."""
    if not path or not os.path.exists(path):
        raise CheckError(f"the {design} report {path} does not exist")
    try:
        with open(path) as text:
            report = json.load(text)
    except json.JSONDecodeError as error:
        raise CheckError(f"{path} is not JSON: {error}") from error
    if not isinstance(report, dict):
        raise CheckError(f"{path} holds no report")
    if report.get("top") != design:
        raise CheckError(f"{path} is the report of {report.get('top')!r}, not of {design}")

    # A figure is taken from the run's figures or from the ir check's, and
    # where both give it they must agree.
    places = [report.get("figures")]
    check = report.get("checks", {}).get("ir") if isinstance(report.get("checks"), dict) else None
    if isinstance(check, dict):
        places.append(check.get("figures"))
    figures = {}
    for name in FIGURES:
        values = [place[name] for place in places if isinstance(place, dict) and name in place]
        # A check's own figures carry the value with its record state.
        values = [value["value"] if isinstance(value, dict) and "value" in value else value for value in values]
        if not values:
            status = check.get("status") if isinstance(check, dict) else "not run"
            raise CheckError(f"{path} has no {name} (ir check: {status})")
        for value in values:
            if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) \
                    or value < 0:
                raise CheckError(f"{path} gives {name} as {value!r}")
        if max(values) - min(values) > 1e-9:
            raise CheckError(f"{path} gives two values of {name}: {values}")
        figures[name] = float(values[0])
    return figures


def run(slice_path, top_path):
    """Lines to print and the failures."""
    lines = []
    failures = []
    total = 0.0
    for (level, design, share), path in zip(LEVELS, (slice_path, top_path)):
        figures = read_figures(path, design)
        drop = figures["ir_drop_pct"]
        total += drop
        verdict = "within" if drop <= share else "over"
        lines.append(f"check_ir_split: {level} static drop {drop:.3f}% ({figures['ir_drop_mv']:.2f} mV), "
                     f"{verdict} its {share:g}% share")
        if drop > share:
            failures.append(f"the {level} static drop {drop:.3f}% is over its {share:g}% share")
    lines.append(f"check_ir_split: both levels together {total:.3f}% of {SLICE_SHARE + TOP_SHARE:g}%")
    return lines, failures


def run_cases(path):
    """Every bad case must fail with the message that it expects, and a good one pass."""
    def outcome(case, folder):
        try:
            return run(os.path.join(folder, case["slice"]), os.path.join(folder, case["top"]))[1]
        except (CheckError, OSError) as error:
            return [f"cannot check: {error}"]
    return own_cases.judge("check_ir_split", path, outcome)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slice_report", nargs="?", help="the slice's report.json from a whole sign-off run")
    parser.add_argument("top_report", nargs="?", help="the top's report.json from a whole sign-off run")
    parser.add_argument("--cases", help="a cases.json of reports and the failure each pair must give")
    args = parser.parse_args()

    if args.cases:
        sys.exit(run_cases(args.cases))
    if not (args.slice_report and args.top_report):
        parser.error("both reports are needed")
    try:
        lines, failures = run(args.slice_report, args.top_report)
    except (CheckError, OSError) as error:
        print(f"check_ir_split: FAIL, cannot check: {error}")
        sys.exit(1)
    for line in lines:
        print(line)
    if failures:
        for failure in failures:
            print(f"check_ir_split: FAIL, {failure}")
        sys.exit(1)
    print("check_ir_split: PASS, both levels are within their shares")


if __name__ == "__main__":
    main()
