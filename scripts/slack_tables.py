"""Readers of the slack tables that the boundary and port tables compare."""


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


def signoff_rows(path):
    """The slack rows of sign-off's sta.tsv, as (where, fields), with seven fields each."""
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            if not line.startswith("slack\t"):
                continue
            where = f"{path} line {line_number}"
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise ParseError(f"{where}: {len(fields)} fields, not 7")
            yield where, fields


def flat_rows(path, header):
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
