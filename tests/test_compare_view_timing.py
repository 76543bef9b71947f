"""Comparison of view and netlist port timing on small tables."""

import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "compare_view_timing.py"

# port, quantity, value, reference
NETLIST = [
    ("din", "setup_rise", "1150.0", "1111"),
    ("din", "hold_rise", "20.0", "0"),
    ("dout", "late_rise", "300.0", "0"),
    ("dout", "early_rise", "250.0", "0"),
    ("dout", "late_slew_rise", "20.0", "0"),
    ("dout", "early_slew_rise", "20.0", "0"),
    ("tied", "late_rise", "-INF", "0"),
    ("tied", "late_slew_rise", "9.8", "0"),
]


def write_table(path, rows):
    lines = ["port\tquantity\tvalue\treference"] + ["\t".join(row) for row in rows]
    lines.append(f"#end\t{len(rows)}")
    path.write_text("\n".join(lines) + "\n")


def edited(changes):
    rows = []
    for port, quantity, value, reference in NETLIST:
        rows.append((port, quantity, changes.get((port, quantity), value), reference))
    return rows


def run(tmp_path, view_rows, netlist_rows=NETLIST):
    write_table(tmp_path / "netlist.tsv", netlist_rows)
    if view_rows is not None:
        write_table(tmp_path / "view.tsv", view_rows)
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--netlist", str(tmp_path / "netlist.tsv"), "--view", str(tmp_path / "view.tsv"),
         "--level", "oam_slice", "--corner", "fast", "--mode", "func", "--point", "10/10/4",
         "--worst", str(tmp_path / "worst.tsv")],
        capture_output=True, text=True)
    return result


def test_equal_tables_pass(tmp_path):
    result = run(tmp_path, NETLIST)
    assert result.returncode == 0, result.stdout
    assert "VIEW TIMING PASS oam_slice fast func at 10/10/4" in result.stdout
    assert len((tmp_path / "worst.tsv").read_text().splitlines()) == 2


# The setup arc counts from the capture edge: 1% of 39 ps is under 1 ps, so 1 ps holds.
# The early delay of 250 ps allows 2.5 ps.
@pytest.mark.parametrize("key, value, passes", [
    (("din", "setup_rise"), "1151.0", True),
    (("din", "setup_rise"), "1151.1", False),
    (("din", "setup_rise"), "1100.0", True),
    (("din", "hold_rise"), "19.0", True),
    (("din", "hold_rise"), "18.9", False),
    (("dout", "early_rise"), "252.5", True),
    (("dout", "early_rise"), "252.6", False),
    (("dout", "late_rise"), "296.9", False),
    (("dout", "late_slew_rise"), "18.9", False),
    (("dout", "early_slew_rise"), "21.1", False),
])
def test_tolerance_edge(tmp_path, key, value, passes):
    result = run(tmp_path, edited({key: value}))
    assert (result.returncode == 0) == passes, result.stdout
    if not passes:
        assert f"FAIL: {key[0]} {key[1]}: view" in result.stdout


def test_worst_arc_is_signed_view_minus_netlist(tmp_path):
    run(tmp_path, edited({("dout", "early_rise"): "251.5", ("dout", "late_rise"): "305.0"}))
    header, row = (tmp_path / "worst.tsv").read_text().splitlines()
    fields = dict(zip(header.split("\t"), row.split("\t")))
    assert fields["port"] == "dout" and fields["quantity"] == "early_rise"
    assert fields["view_minus_netlist_ps"] == "+1.50"


def test_untimed_in_view_fails(tmp_path):
    result = run(tmp_path, edited({("dout", "late_rise"): "INF"}))
    assert result.returncode == 1
    assert "FAIL: dout late_rise: untimed in the view" in result.stdout


def test_untimed_in_netlist_is_reported(tmp_path):
    result = run(tmp_path, edited({("tied", "late_rise"): "120.0"}))
    assert result.returncode == 0, result.stdout
    assert "note: tied late_rise: timed by the view only" in result.stdout


def test_slew_of_untimed_output_is_skipped(tmp_path):
    result = run(tmp_path, edited({("tied", "late_slew_rise"): "0.0"}))
    assert result.returncode == 0, result.stdout


@pytest.mark.parametrize("value", ["ERR", "", "1.2.3", "nan?"])
def test_unparsed_value_fails(tmp_path, value):
    result = run(tmp_path, edited({("din", "hold_rise"): value}))
    assert result.returncode == 1
    assert "unparsed value" in result.stdout
    assert "VIEW TIMING FAIL" in result.stdout


def test_missing_port_fails(tmp_path):
    result = run(tmp_path, [row for row in NETLIST if row[0] != "din"])
    assert result.returncode == 1
    assert "FAIL: din setup_rise: missing from the view's table" in result.stdout


def test_missing_table_fails(tmp_path):
    result = run(tmp_path, None)
    assert result.returncode == 1
    assert "VIEW TIMING FAIL" in result.stdout


def test_cut_table_fails(tmp_path):
    write_table(tmp_path / "view.tsv", NETLIST)
    text = (tmp_path / "view.tsv").read_text()
    (tmp_path / "view_cut.tsv").write_text(text.split("#end")[0])
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--netlist", str(tmp_path / "view.tsv"), "--view", str(tmp_path / "view_cut.tsv"),
         "--level", "oam_slice", "--corner", "fast", "--mode", "func", "--point", "10/10/4",
         "--worst", str(tmp_path / "worst.tsv")],
        capture_output=True, text=True)
    assert result.returncode == 1
    assert "cut short" in result.stdout


def test_no_timed_port_fails(tmp_path):
    rows = [("tied", "late_rise", "-INF", "0")]
    result = run(tmp_path, rows, rows)
    assert result.returncode == 1
    assert "no port is timed in the netlist" in result.stdout
