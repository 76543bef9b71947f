from slack_table_checks import Table, TableChecks, read_table

import boundary_table  # after the helper, which puts scripts/ on the path

SIGNOFF_ROWS = [
    # into the slice: the end is the slice's pin
    ("max", "setup", "0", "0.300000", "u_slice1/fr_cmd_ready", "fr_cmd_ready[1]"),
    ("min", "hold", "0", "0.040000", "u_slice1/fr_cmd_ready", "fr_cmd_ready[1]"),
    # out of the slice into a top register
    ("max", "setup", "0", "0.500000", "u_pipe.q[0]$_DFF_P_/D", "u_slice1/host_rsp_rdata[27]"),
    ("min", "hold", "0", "0.020000", "u_pipe.q[0]$_DFF_P_/D", "u_slice1/host_rsp_rdata[27]"),
    # out of the slice into an output port
    ("max", "output setup", "1", "0.400000", "fr_cmd_valid[1]", "u_slice1/fr_cmd_valid"),
    ("min", "output hold", "1", "0.060000", "fr_cmd_valid[1]", "u_slice1/fr_cmd_valid"),
    # inside the top alone
    ("max", "setup", "0", "0.700000", "u_pipe.q[1]$_DFF_P_/D", "u_pipe.q[0]$_DFF_P_/QN"),
    ("min", "hold", "0", "0.030000", "u_pipe.q[1]$_DFF_P_/D", "u_pipe.q[0]$_DFF_P_/QN"),
]

FLAT_ROWS = [
    ("into", "setup", "u_slice1/fr_cmd_ready", "0.301000", "fr_cmd_ready[1]", "u_slice1/u_map.q$_DFF_P_/D"),
    ("into", "hold", "u_slice1/fr_cmd_ready", "0.039000", "fr_cmd_ready[1]", "u_slice1/u_map.q$_DFF_P_/D"),
    ("into", "setup_joint", "u_slice1/fr_cmd_ready", "0.300500", "fr_cmd_ready[1]", "u_slice1/u_map.q$_DFF_P_/D"),
    ("into", "hold_joint", "u_slice1/fr_cmd_ready", "0.039500", "fr_cmd_ready[1]", "u_slice1/u_map.q$_DFF_P_/D"),
    ("out", "setup", "u_pipe.q[0]$_DFF_P_/D", "0.501500", "u_slice1/u_rsp.q$_DFF_P_/CLK", "u_pipe.q[0]$_DFF_P_/D"),
    ("out", "hold", "u_pipe.q[0]$_DFF_P_/D", "0.020500", "u_slice1/u_rsp.q$_DFF_P_/CLK", "u_pipe.q[0]$_DFF_P_/D"),
    ("out", "hold_joint", "u_pipe.q[0]$_DFF_P_/D", "0.012000", "u_slice1/u_rsp.q$_DFF_P_/CLK", "u_pipe.q[0]$_DFF_P_/D"),
    ("out", "setup", "fr_cmd_valid[1]", "0.399000", "u_slice1/u_cmd.q$_DFF_P_/CLK", "fr_cmd_valid[1]"),
    ("out", "hold", "fr_cmd_valid[1]", "0.061000", "u_slice1/u_cmd.q$_DFF_P_/CLK", "fr_cmd_valid[1]"),
    ("out", "hold_joint", "fr_cmd_valid[1]", "0.061000", "u_slice1/u_cmd.q$_DFF_P_/CLK", "fr_cmd_valid[1]"),
    ("out", "setup", "u_pipe.q[1]$_DFF_P_/D", "0.690000", "u_pipe.q[0]$_DFF_P_/CLK", "u_pipe.q[1]$_DFF_P_/D"),
    ("out", "hold", "u_pipe.q[1]$_DFF_P_/D", "0.040000", "u_pipe.q[0]$_DFF_P_/CLK", "u_pipe.q[1]$_DFF_P_/D"),
]


TABLE = Table(boundary_table, SIGNOFF_ROWS, FLAT_ROWS)


class TestReading(TableChecks):
    table = TABLE
    prefix = "boundary FF func"


def test_agreeing_ends_pass(tmp_path, capsys):
    assert TABLE.run(tmp_path) == 0
    output = capsys.readouterr().out
    assert "boundary FF func: 2 ends, largest difference 1.50 ps at u_pipe.q[0]$_DFF_P_/D (setup)" in output
    assert "least hold: sign-off 20.00 ps, flat 20.50 ps, flat with joint inputs throughout 12.00 ps" in output
    rows = read_table(tmp_path / "table.tsv")
    # the top's own output port is no end at the slice boundary
    assert set(rows) == {"u_slice1/fr_cmd_ready", "u_pipe.q[0]$_DFF_P_/D"}
    assert rows["u_slice1/fr_cmd_ready"][:8] == ["u_slice1/fr_cmd_ready", "into", "300.000", "300.500", "40.000",
                                                 "39.500", "joint inputs", "39.000"]
    assert rows["u_pipe.q[0]$_DFF_P_/D"][6:8] == ["one by one", "12.000"]


def test_joint_inputs_are_not_compared(tmp_path):
    # the joint figure of u_pipe.q[0] is 8.5 ps under the compared one
    assert TABLE.run(tmp_path) == 0


def test_difference_over_limit_fails(tmp_path, capsys):
    rows = [row if row[4] != "u_slice1/fr_cmd_ready" or row[0] != "min" else row[:3] + ("0.045000",) + row[4:]
            for row in SIGNOFF_ROWS]
    assert TABLE.run(tmp_path, signoff_rows=rows) == 1
    output = capsys.readouterr().out
    assert "u_slice1/fr_cmd_ready: hold differs by -5.50 ps" in output
    assert "FAIL, 1 ends disagree" in output


def test_difference_at_limit_passes(tmp_path):
    rows = [row if row[4] != "u_pipe.q[0]$_DFF_P_/D" or row[0] != "max" else row[:3] + ("0.503500",) + row[4:]
            for row in SIGNOFF_ROWS]
    assert TABLE.run(tmp_path, signoff_rows=rows) == 0


def test_end_missing_in_flat_fails(tmp_path, capsys):
    flat_rows = [row for row in FLAT_ROWS if row[2] != "u_slice1/fr_cmd_ready"]
    assert TABLE.run(tmp_path, flat_rows=flat_rows) == 1
    output = capsys.readouterr().out
    assert "u_slice1/fr_cmd_ready: not a boundary end in flat timing" in output


def test_end_missing_in_signoff_fails(tmp_path, capsys):
    flat_rows = FLAT_ROWS + [
        ("into", "setup_joint", "u_slice2/fr_cmd_ready", "0.300000", "fr_cmd_ready[2]", "u_slice2/u_map.q$_DFF_P_/D")]
    assert TABLE.run(tmp_path, flat_rows=flat_rows) == 1
    assert "u_slice2/fr_cmd_ready: not a boundary end in sign-off" in capsys.readouterr().out


def test_worst_start_on_one_side_only_fails(tmp_path, capsys):
    # in flat timing the register's worst paths start in the top
    flat_rows = [row if row[2] != "u_pipe.q[0]$_DFF_P_/D" else row[:4] + ("u_pipe.q[5]$_DFF_P_/CLK",) + row[5:]
                 for row in FLAT_ROWS]
    assert TABLE.run(tmp_path, flat_rows=flat_rows) == 1
    assert "u_pipe.q[0]$_DFF_P_/D: not a boundary end in flat timing" in capsys.readouterr().out


def test_figure_on_one_side_only_fails(tmp_path, capsys):
    flat_rows = [row for row in FLAT_ROWS if not (row[2] == "u_pipe.q[0]$_DFF_P_/D" and row[1] == "hold")]
    assert TABLE.run(tmp_path, flat_rows=flat_rows) == 1
    assert "u_pipe.q[0]$_DFF_P_/D: hold only in sign-off" in capsys.readouterr().out


def test_flat_path_leaving_the_slice_fails(tmp_path, capsys):
    flat_rows = [row if not (row[2] == "u_slice1/fr_cmd_ready" and row[1] == "setup_joint") else row[:5] + ("fr_cmd_valid[1]",)
                 for row in FLAT_ROWS]
    assert TABLE.run(tmp_path, flat_rows=flat_rows) == 1
    assert "flat setup path ends at fr_cmd_valid[1], outside u_slice1" in capsys.readouterr().out


def test_no_boundary_end_fails(tmp_path, capsys):
    signoff_rows = SIGNOFF_ROWS[6:]
    flat_rows = FLAT_ROWS[9:]
    assert TABLE.run(tmp_path, signoff_rows=signoff_rows, flat_rows=flat_rows) == 1
    assert "no boundary ends" in capsys.readouterr().out


# One gate model for every end: flat timing writes setup and hold alone
ONE_MODEL_ROWS = [row for row in FLAT_ROWS if not row[1].endswith("_joint")]


def run_one_model(tmp_path, flat_rows=ONE_MODEL_ROWS, model="0"):
    return TABLE.run(tmp_path, flat_rows=flat_rows, options=["--joint-inputs", model])


def test_one_model_compares_every_end_on_its_figures(tmp_path, capsys):
    assert run_one_model(tmp_path) == 0
    output = capsys.readouterr().out
    assert "least hold: sign-off 20.00 ps, flat 20.50 ps (one by one throughout)" in output
    rows = read_table(tmp_path / "table.tsv")
    # the end into the slice takes the setup and hold rows, not the joint ones
    assert rows["u_slice1/fr_cmd_ready"][2:8] == ["300.000", "301.000", "40.000", "39.000", "one by one", "-"]
    assert rows["u_pipe.q[0]$_DFF_P_/D"][6:8] == ["one by one", "-"]


def test_one_model_names_the_joint_model(tmp_path, capsys):
    assert run_one_model(tmp_path, model="1") == 0
    assert "(joint inputs throughout)" in capsys.readouterr().out
    assert read_table(tmp_path / "table.tsv")["u_slice1/fr_cmd_ready"][6] == "joint inputs"


def test_one_model_difference_over_limit_fails(tmp_path, capsys):
    flat_rows = [row if not (row[2] == "u_slice1/fr_cmd_ready" and row[1] == "hold") else row[:3] + ("0.036000",) + row[4:]
                 for row in ONE_MODEL_ROWS]
    assert run_one_model(tmp_path, flat_rows=flat_rows) == 1
    assert "u_slice1/fr_cmd_ready: hold differs by -4.00 ps" in capsys.readouterr().out


def test_one_model_with_joint_rows_fails(tmp_path, capsys):
    assert run_one_model(tmp_path, flat_rows=FLAT_ROWS) == 1
    assert "FAIL, flat timing ran with one gate model, but its table holds hold_joint, setup_joint" \
        in capsys.readouterr().out


def test_one_model_without_into_rows_fails(tmp_path, capsys):
    flat_rows = [row for row in ONE_MODEL_ROWS if row[0] != "into"]
    assert run_one_model(tmp_path, flat_rows=flat_rows) == 1
    assert "u_slice1/fr_cmd_ready: not a boundary end in flat timing" in capsys.readouterr().out
