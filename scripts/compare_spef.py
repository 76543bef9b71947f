#!/usr/bin/env python3
"""Compare two SPEF files net by net.

For each named net (names or shell globs) the table gives the total
capacitance of the *D_NET line (fF) and the sum of the net's resistors
(ohm) in each file and their difference; the summary line gives the same
over all nets. A named net that is missing from either file, or a line that
cannot be read, stops the script with exit status 1. With --tolerance, a
named net whose capacitance or resistance differs by more than that many per
cent also gives exit status 1.

    compare_spef.py A.spef B.spef [--net NAME_OR_GLOB ...] [--tolerance PCT]
"""

import argparse
import fnmatch
import sys

CAP_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


class SpefError(Exception):
    pass


def plain(name):
    """A SPEF name without its escapes, as the netlist spells it."""
    return name.replace("\\", "")


def number(text, path, line_no):
    try:
        return float(text)
    except ValueError:
        raise SpefError(f"{path}:{line_no}: not a number: {text!r}") from None


def read_spef(path):
    """Nets of a SPEF file: {name: (capacitance fF, resistance ohm)}."""
    cap_unit = res_unit = None
    names = {}
    nets = {}
    section = None
    net = None
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line_no, raw in enumerate(handle, 1):
            line = raw.split("//", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            key = fields[0]
            if key in ("*C_UNIT", "*R_UNIT"):
                table = CAP_UNITS if key == "*C_UNIT" else RES_UNITS
                if len(fields) != 3 or fields[2].upper() not in table:
                    raise SpefError(f"{path}:{line_no}: unknown unit: {line}")
                scale = number(fields[1], path, line_no) * table[fields[2].upper()]
                if key == "*C_UNIT":
                    cap_unit = scale
                else:
                    res_unit = scale
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*PORTS":
                section = "ports"
            elif key == "*D_NET":
                if len(fields) != 3 or cap_unit is None:
                    raise SpefError(f"{path}:{line_no}: bad *D_NET line (or no *C_UNIT before it): {line}")
                name = plain(names.get(fields[1], fields[1]))
                if name in nets:
                    raise SpefError(f"{path}:{line_no}: net {name} given twice")
                net = [number(fields[2], path, line_no) * cap_unit, 0.0]
                nets[name] = net
                section = "net"
            elif key in ("*CONN", "*CAP"):
                if net is None:
                    raise SpefError(f"{path}:{line_no}: {key} outside a net")
                section = key
            elif key == "*RES":
                if net is None or res_unit is None:
                    raise SpefError(f"{path}:{line_no}: *RES outside a net (or no *R_UNIT before it)")
                section = key
            elif key == "*END":
                if net is None:
                    raise SpefError(f"{path}:{line_no}: *END outside a net")
                net = None
                section = None
            elif key in ("*R_NET", "*D_PNET", "*R_PNET", "*INDUC"):
                raise SpefError(f"{path}:{line_no}: {key} is not read by this script")
            elif section == "map":
                if key.startswith("*") and key[1:].isdigit() and len(fields) == 2:
                    names[key] = fields[1]
                elif key.startswith("*") and not key[1:].isdigit():
                    section = None  # a header line after the map
                else:
                    raise SpefError(f"{path}:{line_no}: bad name map line: {line}")
            elif section == "ports" and not key.startswith("*"):
                if len(fields) < 2 or fields[1] not in ("I", "O", "B"):
                    raise SpefError(f"{path}:{line_no}: bad port line: {line}")
            elif section == "*CONN":
                if key not in ("*I", "*P", "*N") or len(fields) < 3:
                    raise SpefError(f"{path}:{line_no}: bad *CONN line: {line}")
            elif section == "*CAP":
                if len(fields) not in (3, 4) or not key.isdigit():
                    raise SpefError(f"{path}:{line_no}: bad *CAP line: {line}")
                number(fields[-1], path, line_no)
            elif section == "*RES":
                if len(fields) != 4 or not key.isdigit():
                    raise SpefError(f"{path}:{line_no}: bad *RES line: {line}")
                net[1] += number(fields[3], path, line_no) * res_unit
            elif section == "net":
                raise SpefError(f"{path}:{line_no}: line outside the net's sections: {line}")
            elif key.startswith("*"):
                continue  # header lines and sections that carry no net
            else:
                raise SpefError(f"{path}:{line_no}: line that belongs to no section: {line}")
    if net is not None:
        raise SpefError(f"{path}: the last net has no *END")
    if not nets:
        raise SpefError(f"{path}: no *D_NET in the file")
    return nets


def percent(a, b):
    return 100.0 * (b - a) / a if a else (0.0 if b == 0 else float("inf"))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("first", help="SPEF file A (the reference)")
    parser.add_argument("second", help="SPEF file B")
    parser.add_argument("--net", action="append", default=[],
                        help="net name or shell glob; may be given more than once")
    parser.add_argument("--tolerance", type=float,
                        help="fail where a named net differs by more than this many per cent")
    parser.add_argument("--labels", default="A,B", help="column names of the two files (A,B)")
    args = parser.parse_args(argv)
    label_a, _, label_b = args.labels.partition(",")

    try:
        first = read_spef(args.first)
        second = read_spef(args.second)
    except (OSError, SpefError) as error:
        print(f"compare_spef: FAIL: {error}")
        return 1

    missing = []
    named = []
    for pattern in args.net:
        if any(ch in pattern for ch in "*?["):
            hits = sorted(set(fnmatch.filter(first, pattern)) | set(fnmatch.filter(second, pattern)))
            if not hits:
                missing.append(f"{pattern} (matches no net)")
        else:
            hits = [pattern]
        for name in hits:
            for label, nets in ((label_a, first), (label_b, second)):
                if name not in nets:
                    missing.append(f"{name} (not in {label})")
            if name in first and name in second and name not in named:
                named.append(name)

    worst_cap = worst_res = 0.0
    if named:
        row = "{:<28} {:>10} {:>10} {:>7}  {:>9} {:>9} {:>7}"
        print(row.format("net", f"{label_a} fF", f"{label_b} fF", "dC %", f"{label_a} ohm", f"{label_b} ohm", "dR %"))
        for name in named:
            (ca, ra), (cb, rb) = first[name], second[name]
            dc, dr = percent(ca, cb), percent(ra, rb)
            worst_cap = max(worst_cap, abs(dc))
            worst_res = max(worst_res, abs(dr))
            print(row.format(name, f"{ca:.2f}", f"{cb:.2f}", f"{dc:+.1f}", f"{ra:.0f}", f"{rb:.0f}", f"{dr:+.1f}"))

    common = first.keys() & second.keys()
    cap_a = sum(first[n][0] for n in common)
    cap_b = sum(second[n][0] for n in common)
    res_a = sum(first[n][1] for n in common)
    res_b = sum(second[n][1] for n in common)
    within = sum(1 for n in common if abs(percent(first[n][0], second[n][0])) <= 1.0
                 or abs(second[n][0] - first[n][0]) < 0.01)
    print(f"compare_spef: {len(named)} named nets, worst {worst_cap:.1f}% in capacitance and "
          f"{worst_res:.1f}% in resistance; all {len(common)} common nets "
          f"({len(first) - len(common)} only in {label_a}, {len(second) - len(common)} only in {label_b}): "
          f"{cap_a / 1e3:.3f} against {cap_b / 1e3:.3f} pF ({percent(cap_a, cap_b):+.1f}%), "
          f"{res_a / 1e3:.1f} against {res_b / 1e3:.1f} kohm ({percent(res_a, res_b):+.1f}%), "
          f"{within} nets within 1% or 0.01 fF in capacitance")

    status = 0
    if missing:
        print("compare_spef: FAIL: named nets missing: " + ", ".join(missing))
        status = 1
    if args.tolerance is not None and named and max(worst_cap, worst_res) > args.tolerance:
        print(f"compare_spef: FAIL: a named net differs by more than {args.tolerance}%")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
