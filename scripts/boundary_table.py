#!/usr/bin/env python3
"""Compare the top's slack at the slice boundary between sign-off and flat timing."""

import re
import sys

from slack_tables import (ParseError, compare_figures, figure, flat_rows, keep_worst, largest,
                          limit_check, natural, number, parser, read_both, signoff_rows, sort_differences,
                          write_table)

SLICE_PIN = re.compile(r"^u_slice\d+/[^/]+$")
IN_SLICE = re.compile(r"^(u_slice\d+)/")
SIGNOFF_CHECKS = {("max", "setup"): "setup", ("max", "output setup"): "setup",
                  ("min", "hold"): "hold", ("min", "output hold"): "hold"}
FLAT_CHECKS = ("setup", "hold", "setup_joint", "hold_joint")
COLUMNS = ["end", "direction", "setup_signoff_ps", "setup_flat_ps", "hold_signoff_ps", "hold_flat_ps",
           "flat_model", "hold_flat_other_ps", "note"]

# The slice's views of release 1.2 are written with the router's joint-input
# model, and sign-off times the top's own gates without it. An end into a
# slice is therefore compared with flat timing under that model, an end out
# of a slice with flat timing without it. The other model's hold is reported.
# With one model for every end (--joint-inputs), flat timing's only figures
# are compared.
MODEL = {"into": ("_joint", "joint inputs", ""), "out": ("", "one by one", "_joint")}
MODEL_NAME = {0: "one by one", 1: "joint inputs"}


def read_signoff(path):
    """Worst slack (ps) and startpoint of every endpoint, by check."""
    figures = {}
    for where, fields in signoff_rows(path):
        _, side, kind, _, slack, endpoint, start = fields
        check = SIGNOFF_CHECKS.get((side, kind))
        if check is None:
            raise ParseError(f"{where}: unknown check '{side} {kind}'")
        if not endpoint or not start:
            raise ParseError(f"{where}: no endpoint or startpoint")
        keep_worst(figures, (endpoint, check), number(slack, where) * 1000.0, start, "")
    if not figures:
        raise ParseError(f"{path}: no slack rows")
    return figures


def read_flat(path):
    """Worst slack (ps) of every end of the router's session, by direction and check."""
    figures = {}
    for where, fields in flat_rows(path):
        direction, check, end, slack, start, endpoint = fields
        if direction not in ("into", "out") or check not in FLAT_CHECKS or not end:
            raise ParseError(f"{where}: unknown row '{direction} {check} {end}'")
        keep_worst(figures, (direction, end, check), number(slack, where) * 1000.0, start, endpoint)
    if not figures:
        raise ParseError(f"{path}: no rows")
    return figures


def boundary_ends(signoff, flat):
    """The ends that each side finds, as {end: direction}."""
    signoff_ends = {}
    for (end, check), (_, start, _) in signoff.items():
        if SLICE_PIN.match(end):
            signoff_ends[end] = "into"
        elif SLICE_PIN.match(start) and "/" in end:
            signoff_ends[end] = "out"
    flat_ends = {}
    for (direction, end, check), (_, start, _) in flat.items():
        if direction == "into":
            flat_ends[end] = "into"
        elif not check.endswith("_joint") and IN_SLICE.match(start) and "/" in end:
            flat_ends[end] = "out"
    return signoff_ends, flat_ends


def compare(signoff, flat, limit, joint_inputs=None):
    """Table rows, differences and problems of one corner and mode."""
    if joint_inputs is not None:
        single = ("", MODEL_NAME[joint_inputs], None)
        models = {"into": single, "out": single}
    else:
        models = MODEL
    signoff_ends, flat_ends = boundary_ends(signoff, flat)
    rows, differences, problems = [], [], []
    for end in sorted(set(signoff_ends) | set(flat_ends), key=natural):
        direction = signoff_ends.get(end) or flat_ends[end]
        notes = []
        if end not in flat_ends:
            notes.append("not a boundary end in flat timing")
        if end not in signoff_ends:
            notes.append("not a boundary end in sign-off")
        values = {}
        suffix, model, other = models[direction]
        for check in ("setup", "hold"):
            ours = signoff.get((end, check))
            theirs = flat.get((direction, end, check + suffix))
            values[f"{check}_signoff"] = ours[0] if ours else None
            values[f"{check}_flat"] = theirs[0] if theirs else None
            compare_figures(end, check, values[f"{check}_signoff"], values[f"{check}_flat"], limit, differences,
                            notes)
            if direction == "into" and theirs:
                slice_name = end.split("/")[0]
                if not theirs[2].startswith(slice_name + "/"):
                    notes.append(f"flat {check} path ends at {theirs[2]}, outside {slice_name}")
        alternative = None if other is None else flat.get((direction, end, "hold" + other))
        rows.append([end, direction] + [values[name] for name in
                    ("setup_signoff", "setup_flat", "hold_signoff", "hold_flat")]
                    + [model, alternative[0] if alternative else None, "; ".join(notes)])
        if notes:
            problems.append((end, notes))
    sort_differences(differences)
    return rows, differences, problems


def least(rows, column):
    values = [row[column] for row in rows if row[column] is not None]
    return f"{min(values):.2f} ps" if values else "none"


def main(argv=None):
    options = parser(__doc__, "ends")
    options.add_argument("--show", type=int, default=10, help="largest differences to print")
    options.add_argument("--joint-inputs", type=int, choices=(0, 1),
                         help="flat timing ran with this one gate model for every end")
    options = options.parse_args(argv)
    prefix = f"boundary {options.label}"

    figures = read_both(prefix, read_signoff, read_flat, options)
    if figures is None:
        return 1
    signoff, flat = figures
    if options.joint_inputs is not None:
        others = sorted({check for (_, _, check) in flat if check.endswith("_joint")})
        if others:
            print(f"{prefix}: FAIL, flat timing ran with one gate model, but its table holds {', '.join(others)}")
            return 1
    rows, differences, problems = compare(signoff, flat, options.limit, options.joint_inputs)
    if not rows:
        print(f"{prefix}: FAIL, no boundary ends")
        return 1

    write_table(options.table, COLUMNS,
                [row[:2] + [figure(value) for value in row[2:6]] + [row[6], figure(row[7]), row[8]] for row in rows])

    if options.joint_inputs is None:
        joint_hold = [row[5] if row[1] == "into" else row[7] for row in rows]
        joint_least = min([value for value in joint_hold if value is not None], default=None)
        model = (f", flat with joint inputs throughout "
                 f"{'none' if joint_least is None else f'{joint_least:.2f} ps'}")
    else:
        model = f" ({MODEL_NAME[options.joint_inputs]} throughout)"
    print(f"{prefix}: {len(rows)} ends, largest difference {largest(differences)}; least hold: sign-off "
          f"{least(rows, 4)}, flat {least(rows, 5)}{model}")
    for size, end, check, ours, theirs in differences[:options.show]:
        print(f"  {size:6.2f} ps  {check:5}  {end}  sign-off {ours:.2f} ps, flat {theirs:.2f} ps")
    return limit_check(prefix, problems, differences, options, "ends", "end")


if __name__ == "__main__":
    sys.exit(main())
