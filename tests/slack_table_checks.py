"""Inputs and common tests of the boundary and port tables."""

import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scripts"))
from slack_tables import FLAT_HEADER  # noqa: E402

CLOCK = "sdc\tcreate_clock\t-name\tclk\t-period\t1.111000\tports:clk"


def write_signoff(path, rows, lines=()):
    """An sta.tsv: the clock, the given lines, and a slack row for each (side, kind, is_port, slack, end, start)."""
    text = [CLOCK, *lines] + ["\t".join(("slack",) + tuple(row)) for row in rows]
    path.write_text("\n".join(text) + "\n")


def write_flat(path, rows, header=FLAT_HEADER):
    path.write_text("\n".join(["\t".join(header)] + ["\t".join(row) for row in rows]) + "\n")


def read_table(path):
    lines = path.read_text().splitlines()
    return {line.split("\t")[0]: line.split("\t") for line in lines[1:]}


class Table:
    """A table's script with sign-off and flat rows that agree."""

    def __init__(self, module, signoff_rows, flat_rows, signoff_lines=()):
        self.module = module
        self.signoff_rows = signoff_rows
        self.flat_rows = flat_rows
        self.signoff_lines = signoff_lines

    def run(self, tmp_path, signoff_rows=None, flat_rows=None, signoff_lines=None, options=()):
        write_signoff(tmp_path / "sta.tsv", self.signoff_rows if signoff_rows is None else signoff_rows,
                      self.signoff_lines if signoff_lines is None else signoff_lines)
        write_flat(tmp_path / "flat.tsv", self.flat_rows if flat_rows is None else flat_rows)
        return self.main(tmp_path, options)

    def main(self, tmp_path, options=(), flat="flat.tsv"):
        return self.module.main(["--signoff", str(tmp_path / "sta.tsv"), "--flat", str(tmp_path / flat),
                                 "--label", "FF func", "--table", str(tmp_path / "table.tsv"), *options])


class TableChecks:
    """Tests of what both tables do with their inputs; a test class sets table and prefix."""

    table = None
    prefix = None

    def test_agreeing_rows_pass(self, tmp_path, capsys):
        assert self.table.run(tmp_path) == 0
        assert f"{self.prefix}: PASS, every" in capsys.readouterr().out
        header = (tmp_path / "table.tsv").read_text().splitlines()[0]
        assert header == "\t".join(self.table.module.COLUMNS)

    def test_limit_option_is_used(self, tmp_path, capsys):
        assert self.table.run(tmp_path, options=["--limit", "0"]) == 1
        output = capsys.readouterr().out
        assert "differs by" in output
        assert f"{self.prefix}: FAIL" in output

    @pytest.mark.parametrize("slack", ["0.3x", "nan", "", "inf"])
    def test_unparsed_signoff_slack_fails(self, tmp_path, capsys, slack):
        first = self.table.signoff_rows[0]
        rows = [first[:3] + (slack,) + first[4:]] + self.table.signoff_rows[1:]
        assert self.table.run(tmp_path, signoff_rows=rows) == 1
        assert f"{self.prefix}: FAIL" in capsys.readouterr().out

    def test_short_signoff_row_fails(self, tmp_path, capsys):
        lines = [*self.table.signoff_lines, "slack\tmax\tsetup\t0\t0.2\tu_pipe.q[1]$_DFF_P_/D"]
        assert self.table.run(tmp_path, signoff_lines=lines) == 1
        assert "6 fields, not 7" in capsys.readouterr().out

    def test_unparsed_flat_slack_fails(self, tmp_path, capsys):
        first = self.table.flat_rows[0]
        rows = [first[:3] + ("0.04ns",) + first[4:]] + self.table.flat_rows[1:]
        assert self.table.run(tmp_path, flat_rows=rows) == 1
        assert "slack '0.04ns' is not a number" in capsys.readouterr().out

    def test_short_flat_row_fails(self, tmp_path, capsys):
        assert self.table.run(tmp_path, flat_rows=self.table.flat_rows + [("out", "setup", "irq")]) == 1
        assert "3 fields, not 6" in capsys.readouterr().out

    def test_other_flat_header_fails(self, tmp_path, capsys):
        write_signoff(tmp_path / "sta.tsv", self.table.signoff_rows, self.table.signoff_lines)
        write_flat(tmp_path / "flat.tsv", self.table.flat_rows, header=FLAT_HEADER[:5] + ["end_pin"])
        assert self.table.main(tmp_path) == 1
        assert "header is not direction check end slack_ns start endpoint" in capsys.readouterr().out

    def test_empty_flat_table_fails(self, tmp_path, capsys):
        assert self.table.run(tmp_path, flat_rows=[]) == 1
        assert "no rows" in capsys.readouterr().out

    def test_missing_flat_table_fails(self, tmp_path, capsys):
        write_signoff(tmp_path / "sta.tsv", self.table.signoff_rows, self.table.signoff_lines)
        assert self.table.main(tmp_path, flat="none.tsv") == 1
        assert f"{self.prefix}: FAIL" in capsys.readouterr().out
        assert not (tmp_path / "table.tsv").exists()

    def test_missing_signoff_report_fails(self, tmp_path, capsys):
        write_flat(tmp_path / "flat.tsv", self.table.flat_rows)
        assert self.table.main(tmp_path) == 1
        assert f"{self.prefix}: FAIL" in capsys.readouterr().out
