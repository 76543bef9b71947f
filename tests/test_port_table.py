import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scripts"))
import port_table  # noqa: E402

SIGNOFF_ROWS = [
    ("max", "output setup", "1", "0.381281", "fr_cmd_valid[6]", "u_slice6/fr_cmd_valid"),
    ("min", "output hold", "1", "0.069723", "fr_cmd_valid[6]", "u_slice6/fr_cmd_valid"),
    ("max", "output setup", "1", "0.448486", "fr_cmd_data[14]", "u_slice0/fr_cmd_data[14]"),
    ("min", "output hold", "1", "0.053296", "fr_cmd_data[14]", "u_slice0/fr_cmd_data[14]"),
    ("max", "output setup", "1", "1.319760", "irq", "u_irq_ctrl.irq_q$_SDFF_PP0_/CLK"),
    ("min", "output hold", "1", "0.068960", "irq", "u_irq_ctrl.irq_q$_SDFF_PP0_/CLK"),
    # register ends are no output ports
    ("max", "setup", "0", "0.071127", "u_pipe.q[1]$_DFF_P_/D", "u_pipe.q[0]$_DFF_P_/CLK"),
    ("min", "hold", "0", "0.011164", "u_pipe.q[1]$_DFF_P_/D", "u_pipe.q[0]$_DFF_P_/CLK"),
]

FLAT_ROWS = [
    ("setup", "fr_cmd_valid[6]", "0.381460", "u_slice6/u_mapper.cmd_valid$_SDFFE_PP0P_/CLK"),
    ("hold", "fr_cmd_valid[6]", "0.069870", "u_slice6/u_mapper.cmd_valid$_SDFFE_PP0P_/CLK"),
    ("setup", "fr_cmd_data[14]", "0.448600", "u_slice0/u_mapper.cmd_data[14]$_SDFFE_PP0P_/CLK"),
    ("hold", "fr_cmd_data[14]", "0.053410", "u_slice0/u_mapper.cmd_data[14]$_SDFFE_PP0P_/CLK"),
    ("setup", "irq", "1.319740", "u_irq_ctrl.irq_q$_SDFF_PP0_/CLK"),
    ("hold", "irq", "0.068970", "u_irq_ctrl.irq_q$_SDFF_PP0_/CLK"),
]


def write_signoff(path, rows):
    lines = ["sdc\tcreate_clock\t-name\tclk\t-period\t1.111000\tports:clk"]
    lines += ["\t".join(("slack",) + row) for row in rows]
    path.write_text("\n".join(lines) + "\n")


def write_flat(path, rows):
    lines = ["\t".join(port_table.FLAT_HEADER)] + ["\t".join(row) for row in rows]
    path.write_text("\n".join(lines) + "\n")


def run(tmp_path, signoff_rows=SIGNOFF_ROWS, flat_rows=FLAT_ROWS, limit=None):
    write_signoff(tmp_path / "sta.tsv", signoff_rows)
    write_flat(tmp_path / "flat.tsv", flat_rows)
    arguments = ["--signoff", str(tmp_path / "sta.tsv"), "--flat", str(tmp_path / "flat.tsv"), "--label", "FF func",
                 "--table", str(tmp_path / "table.tsv"), "--groups", str(tmp_path / "groups.tsv")]
    if limit is not None:
        arguments += ["--limit", str(limit)]
    return port_table.main(arguments)


def read(path):
    lines = path.read_text().splitlines()
    return {line.split("\t")[0]: line.split("\t") for line in lines[1:]}


def test_agreeing_ports_pass(tmp_path, capsys):
    assert run(tmp_path) == 0
    output = capsys.readouterr().out
    assert "ports FF func: 3 ports, largest difference 0.18 ps at fr_cmd_valid[6] (setup)" in output
    assert "least setup: sign-off 381.28 ps, flat 381.46 ps; least hold: sign-off 53.30 ps, flat 53.41 ps" in output
    assert "ports FF func: PASS, every port within 2 ps" in output
    rows = read(tmp_path / "table.tsv")
    assert set(rows) == {"fr_cmd_valid[6]", "fr_cmd_data[14]", "irq"}
    assert rows["fr_cmd_valid[6]"] == ["fr_cmd_valid[6]", "fr_cmd_valid", "381.281", "381.460", "69.723", "69.870", ""]
    groups = read(tmp_path / "groups.tsv")
    assert groups["fr_cmd_data"] == ["fr_cmd_data", "1", "448.49", "448.60", "53.30", "53.41", "0.11"]
    assert groups["irq"][1] == "1"


def test_difference_over_limit_fails(tmp_path, capsys):
    # the reference pin's clock arrival taken on the other side, as release 1.2's flat timing did
    flat_rows = [row if not (row[1] == "fr_cmd_valid[6]" and row[0] == "hold") else ("hold", row[1], "0.037023", row[3])
                 for row in FLAT_ROWS]
    assert run(tmp_path, flat_rows=flat_rows) == 1
    output = capsys.readouterr().out
    assert "fr_cmd_valid[6]: hold differs by -32.70 ps" in output
    assert "ports FF func: FAIL, 1 ports disagree (1 figures differ by more than 2 ps)" in output


def test_difference_at_limit_passes(tmp_path):
    flat_rows = [row if not (row[1] == "irq" and row[0] == "setup") else ("setup", "irq", "1.321760", row[3])
                 for row in FLAT_ROWS]
    assert run(tmp_path, flat_rows=flat_rows) == 0


def test_limit_option_is_used(tmp_path, capsys):
    assert run(tmp_path, limit=0.1) == 1
    assert "fr_cmd_valid[6]: setup differs by +0.18 ps" in capsys.readouterr().out


def test_port_missing_in_flat_fails(tmp_path, capsys):
    flat_rows = [row for row in FLAT_ROWS if row[1] != "irq"]
    assert run(tmp_path, flat_rows=flat_rows) == 1
    assert "irq: setup only in sign-off; hold only in sign-off" in capsys.readouterr().out


def test_port_missing_in_signoff_fails(tmp_path, capsys):
    flat_rows = FLAT_ROWS + [("hold", "scan_out[0]", "0.060000", "u_slice0/u_scan.q$_DFF_P_/CLK")]
    assert run(tmp_path, flat_rows=flat_rows) == 1
    assert "scan_out[0]: hold only in flat timing" in capsys.readouterr().out


def test_worst_of_several_rows_is_kept(tmp_path):
    flat_rows = FLAT_ROWS + [("hold", "irq", "0.090000", "u_irq_ctrl.other_q$_DFF_P_/CLK")]
    assert run(tmp_path, flat_rows=flat_rows) == 0
    assert read(tmp_path / "table.tsv")["irq"][5] == "68.970"


@pytest.mark.parametrize("slack", ["0.3x", "nan", "", "inf"])
def test_unparsed_signoff_slack_fails(tmp_path, capsys, slack):
    rows = [("max", "output setup", "1", slack, "irq", "u_irq_ctrl.irq_q$_SDFF_PP0_/CLK")] + SIGNOFF_ROWS[1:]
    assert run(tmp_path, signoff_rows=rows) == 1
    assert "ports FF func: FAIL" in capsys.readouterr().out


def test_output_check_at_an_inner_pin_fails(tmp_path, capsys):
    rows = SIGNOFF_ROWS + [("max", "output setup", "0", "0.5", "u_pipe.q[1]$_DFF_P_/D", "u_pipe.q[0]$_DFF_P_/CLK")]
    assert run(tmp_path, signoff_rows=rows) == 1
    assert "which is no port" in capsys.readouterr().out


def test_unknown_flat_row_fails(tmp_path, capsys):
    assert run(tmp_path, flat_rows=FLAT_ROWS + [("setup_joint", "irq", "1.3", "x")]) == 1
    assert "unknown row 'setup_joint irq'" in capsys.readouterr().out


def test_short_flat_row_fails(tmp_path, capsys):
    write_signoff(tmp_path / "sta.tsv", SIGNOFF_ROWS)
    write_flat(tmp_path / "flat.tsv", FLAT_ROWS)
    with open(tmp_path / "flat.tsv", "a") as stream:
        stream.write("setup\tirq\t1.3\n")
    status = port_table.main(["--signoff", str(tmp_path / "sta.tsv"), "--flat", str(tmp_path / "flat.tsv"),
                              "--label", "FF func", "--table", str(tmp_path / "table.tsv")])
    assert status == 1
    assert "3 fields, not 4" in capsys.readouterr().out


def test_signoff_without_output_rows_fails(tmp_path, capsys):
    assert run(tmp_path, signoff_rows=SIGNOFF_ROWS[6:]) == 1
    assert "no output port rows" in capsys.readouterr().out


def test_missing_flat_table_fails(tmp_path, capsys):
    write_signoff(tmp_path / "sta.tsv", SIGNOFF_ROWS)
    status = port_table.main(["--signoff", str(tmp_path / "sta.tsv"), "--flat", str(tmp_path / "none.tsv"),
                              "--label", "FF func", "--table", str(tmp_path / "table.tsv")])
    assert status == 1
    assert "ports FF func: FAIL" in capsys.readouterr().out


def test_empty_flat_table_fails(tmp_path, capsys):
    assert run(tmp_path, flat_rows=[]) == 1
    assert "no rows" in capsys.readouterr().out
