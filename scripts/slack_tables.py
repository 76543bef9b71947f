"""Readers, comparison and command line of the boundary and port tables."""

import argparse
import re

# The flat timing table of both router sessions
FLAT_HEADER = ["direction", "check", "end", "slack_ns", "start", "endpoint"]


class ParseError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise ParseError(f"{where}: slack '{text}' is not a number") from None
    if value != value or abs(value) > 1e6:
        raise ParseError(f"{where}: slack '{text}' is not a figure")
    return value


def signoff_rows(path, kinds=("slack",)):
    """Rows of the given kinds in sign-off's sta.tsv, as (where, fields); a slack row has seven fields."""
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] not in kinds:
                continue
            where = f"{path} line {line_number}"
            if fields[0] == "slack" and len(fields) != 7:
                raise ParseError(f"{where}: {len(fields)} fields, not 7")
            yield where, fields


def flat_rows(path, header=FLAT_HEADER):
    """The rows of a flat timing table under the given header, as (where, fields)."""
    with open(path) as stream:
        if stream.readline().rstrip("\n").split("\t") != header:
            raise ParseError(f"{path}: header is not {' '.join(header)}")
        for line_number, line in enumerate(stream, 2):
            where = f"{path} line {line_number}"
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ParseError(f"{where}: {len(fields)} fields, not {len(header)}")
            yield where, fields


def keep_worst(figures, key, slack, *details):
    if key not in figures or slack < figures[key][0]:
        figures[key] = (slack,) + details


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def figure(value):
    return "-" if value is None else f"{value:.3f}"


def compare_figures(name, check, signoff, flat, limit, differences, notes):
    """Note a difference over the limit, or a figure that one side alone has (ps, or None)."""
    if signoff is not None and flat is not None:
        difference = flat - signoff
        differences.append((abs(difference), name, check, signoff, flat))
        if abs(difference) > limit:
            notes.append(f"{check} differs by {difference:+.2f} ps")
    elif signoff is not None or flat is not None:
        notes.append(f"{check} only in {'sign-off' if signoff is not None else 'flat timing'}")


def sort_differences(differences):
    differences.sort(key=lambda item: (-item[0], natural(item[1]), item[2]))


def largest(differences):
    """The first of the sorted differences, as printed."""
    if not differences:
        return "none"
    size, name, check = differences[0][:3]
    return f"{size:.2f} ps at {name} ({check})"


def parser(description, rows):
    """The options of both tables, which add their own."""
    options = argparse.ArgumentParser(description=description)
    options.add_argument("--signoff", required=True, help="sign-off's sta.tsv of the corner and mode")
    options.add_argument("--flat", required=True, help="the router session's table of the same corner and mode")
    options.add_argument("--label", required=True, help="corner and mode, as in 'FF func'")
    options.add_argument("--table", required=True, help="the TSV to write")
    options.add_argument("--limit", type=float, default=2.0, help="largest difference allowed, ps")
    options.add_argument("--problems", type=int, default=20, help=f"disagreeing {rows} to print")
    return options


def read_both(prefix, read_signoff, read_flat, options):
    """Both sides' figures, or None after printing why they can't be read."""
    try:
        return read_signoff(options.signoff), read_flat(options.flat)
    except (OSError, ParseError) as error:
        print(f"{prefix}: FAIL, {error}")
        return None


def write_table(path, columns, rows):
    with open(path, "w") as stream:
        stream.write("\t".join(columns) + "\n")
        for row in rows:
            stream.write("\t".join(str(field) for field in row) + "\n")


def limit_check(prefix, problems, differences, options, plural, singular):
    """Print the rows that disagree and the verdict line; the exit status."""
    if problems:
        for name, notes in problems[:options.problems]:
            print(f"  {name}: {'; '.join(notes)}")
        over = sum(1 for item in differences if item[0] > options.limit)
        print(f"{prefix}: FAIL, {len(problems)} {plural} disagree ({over} figures differ by more than "
              f"{options.limit:g} ps), first {problems[0][0]}: {problems[0][1][0]}")
        return 1
    print(f"{prefix}: PASS, every {singular} within {options.limit:g} ps")
    return 0
