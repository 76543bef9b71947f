from slack_table_checks import Table, TableChecks, read_table

import port_table  # after the helper, which puts scripts/ on the path

PORT_LINES = [
    "port\tclk\tinput\t0\t0\t1\tbuffer clkbuf_0_clk/A",
    "port\trst_n\tinput\t0\t0\t0\tbuffer input1/A",
    "port\tfr_cmd_ready[6]\tinput\t0\t0\t0\tbuffer input26/A",
    "port\ts_axi_awaddr[3]\tinput\t0\t0\t0\tbuffer input700/A",
    "port\ts_axi_araddr[0]\tinput\t0\t0\t0",
    "port\tscan_en\tinput\t0\t1\t0\tbuffer input762/A",
    "port\tfr_cmd_valid[6]\toutput\t0\t0\t0\tbuffer output20/Y",
    "port\tfr_cmd_data[14]\toutput\t0\t0\t0\tbuffer output40/Y",
    "port\tirq\toutput\t0\t0\t0\tbuffer output90/Y",
    "sdc\tset_case_analysis\t0\tports:scan_en",
    "sdc\tset_false_path\t-hold\t-from\tports:rst_n",
]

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
    # ends whose worst path starts at an input: a slice pin and a top register
    ("max", "setup", "0", "0.275588", "u_slice6/fr_cmd_ready", "fr_cmd_ready[6]"),
    ("min", "hold", "0", "0.047472", "u_slice6/fr_cmd_ready", "fr_cmd_ready[6]"),
    ("max", "setup", "0", "0.301000", "u_cmd.ready_q[6]$_DFF_P_/D", "fr_cmd_ready[6]"),
    ("min", "hold", "0", "0.060000", "u_cmd.ready_q[6]$_DFF_P_/D", "fr_cmd_ready[6]"),
    # hold from the reset is a false path
    ("max", "setup", "0", "0.902454", "u_core_reset.stage1$_DFF_P_/D", "rst_n"),
]

SLICE_END = "u_slice6/u_mapper.cmd_data[8]$_SDFFE_PP0P_/D"
VALID_START = "u_slice6/u_mapper.cmd_valid$_SDFFE_PP0P_/CLK"
FLAT_ROWS = [
    ("output", "setup", "fr_cmd_valid[6]", "0.381460", VALID_START, "fr_cmd_valid[6]"),
    ("output", "hold", "fr_cmd_valid[6]", "0.069870", VALID_START, "fr_cmd_valid[6]"),
    ("output", "setup", "fr_cmd_data[14]", "0.448600", "u_slice0/u_mapper.cmd_data[14]$_SDFFE_PP0P_/CLK",
     "fr_cmd_data[14]"),
    ("output", "hold", "fr_cmd_data[14]", "0.053410", "u_slice0/u_mapper.cmd_data[14]$_SDFFE_PP0P_/CLK",
     "fr_cmd_data[14]"),
    ("output", "setup", "irq", "1.319740", "u_irq_ctrl.irq_q$_SDFF_PP0_/CLK", "irq"),
    ("output", "hold", "irq", "0.068970", "u_irq_ctrl.irq_q$_SDFF_PP0_/CLK", "irq"),
    ("out", "setup", "u_pipe.q[1]$_DFF_P_/D", "0.071100", "u_pipe.q[0]$_DFF_P_/CLK", "u_pipe.q[1]$_DFF_P_/D"),
    ("out", "hold", "u_pipe.q[1]$_DFF_P_/D", "0.011200", "u_pipe.q[0]$_DFF_P_/CLK", "u_pipe.q[1]$_DFF_P_/D"),
    ("into", "setup", "u_slice6/fr_cmd_ready", "0.275320", "fr_cmd_ready[6]", SLICE_END),
    ("into", "hold", "u_slice6/fr_cmd_ready", "0.047500", "fr_cmd_ready[6]", SLICE_END),
    ("out", "setup", "u_cmd.ready_q[6]$_DFF_P_/D", "0.301200", "fr_cmd_ready[6]", "u_cmd.ready_q[6]$_DFF_P_/D"),
    ("out", "hold", "u_cmd.ready_q[6]$_DFF_P_/D", "0.060100", "fr_cmd_ready[6]", "u_cmd.ready_q[6]$_DFF_P_/D"),
    ("out", "setup", "u_core_reset.stage1$_DFF_P_/D", "0.902345", "rst_n", "u_core_reset.stage1$_DFF_P_/D"),
    # the worst path from each input that has one
    ("from", "setup", "fr_cmd_ready[6]", "0.275320", "fr_cmd_ready[6]", SLICE_END),
    ("from", "hold", "fr_cmd_ready[6]", "0.047500", "fr_cmd_ready[6]", SLICE_END),
    ("from", "setup", "rst_n", "0.902345", "rst_n", "u_core_reset.stage1$_DFF_P_/D"),
    ("from", "setup", "s_axi_awaddr[3]", "1.183777", "s_axi_awaddr[3]", "u_axi_slave.state[1]$_SDFFE_PP0P_/D"),
    ("from", "hold", "s_axi_awaddr[3]", "0.038290", "s_axi_awaddr[3]", "u_axi_slave.acc_addr_q[3]$_DFFE_PP_/D"),
]

TABLE = Table(port_table, SIGNOFF_ROWS, FLAT_ROWS, PORT_LINES)


class TestReading(TableChecks):
    table = TABLE
    prefix = "ports FF func"


def run(tmp_path, signoff_rows=None, flat_rows=None, signoff_lines=None, options=()):
    return TABLE.run(tmp_path, signoff_rows, flat_rows, signoff_lines,
                     ["--groups", str(tmp_path / "groups.tsv"), *options])


def signoff_moved(end, kind, slack):
    return [row[:3] + (slack,) + row[4:] if row[4] == end and row[1] == kind else row for row in SIGNOFF_ROWS]


def flat_moved(end, check, slack):
    return [row[:3] + (slack,) + row[4:] if row[2] == end and row[1] == check else row for row in FLAT_ROWS]


def test_agreeing_ports_pass(tmp_path, capsys):
    assert run(tmp_path) == 0
    output = capsys.readouterr().out
    assert ("ports FF func: 3 outputs, largest difference 0.18 ps at fr_cmd_valid[6] (setup); least setup: "
            "sign-off 381.28 ps, flat 381.46 ps; least hold: sign-off 53.30 ps, flat 53.41 ps") in output
    assert ("ports FF func: 6 inputs (2 compared; 1 clocks, 1 under case analysis, 1 that start no end's worst "
            "path, 1 with no timed path), largest difference 0.27 ps at fr_cmd_ready[6] (setup)") in output
    assert "ports FF func: PASS, every port within 2 ps" in output
    rows = read_table(tmp_path / "table.tsv")
    assert rows["fr_cmd_valid[6]"] == ["fr_cmd_valid[6]", "output", "fr_cmd_valid", "381.281", "381.460", "69.723",
                                       "69.870", "agree", ""]
    groups = read_table(tmp_path / "groups.tsv")
    assert groups["fr_cmd_data"] == ["fr_cmd_data", "output", "1", "448.49", "448.60", "53.30", "53.41", "0.11"]
    assert groups["fr_cmd_ready"] == ["fr_cmd_ready", "input", "1", "275.59", "275.32", "47.47", "47.50", "0.27"]


def test_every_input_is_listed_with_its_status(tmp_path):
    assert run(tmp_path) == 0
    rows = read_table(tmp_path / "table.tsv")
    inputs = {port: row[7:] for port, row in rows.items() if row[1] == "input"}
    assert inputs == {
        "clk": ["clock", "clock source"],
        "rst_n": ["agree", "no hold path"],
        "fr_cmd_ready[6]": ["agree", ""],
        "s_axi_araddr[0]": ["no timed path", "no timed path from the port"],
        "s_axi_awaddr[3]": ["no worst path", "timed (flat from the port setup 1183.78 ps, hold 38.29 ps), "
                                             "but no end's worst path starts here"],
        "scan_en": ["case analysis", "held at 0"],
    }
    # the least slack of the input's two ends
    assert rows["fr_cmd_ready[6]"][3:7] == ["275.588", "275.320", "47.472", "47.500"]


def test_input_figure_is_the_least_of_its_ends(tmp_path):
    flat_rows = flat_moved("u_cmd.ready_q[6]$_DFF_P_/D", "hold", "0.046000")
    assert run(tmp_path, flat_rows=flat_rows) == 0
    assert read_table(tmp_path / "table.tsv")["fr_cmd_ready[6]"][5:7] == ["47.472", "46.000"]


def test_difference_over_limit_fails(tmp_path, capsys):
    # the reference pin's clock arrival taken on the other side, as release 1.2's flat timing did
    flat_rows = flat_moved("fr_cmd_valid[6]", "hold", "0.037023")
    assert run(tmp_path, flat_rows=flat_rows) == 1
    output = capsys.readouterr().out
    assert "fr_cmd_valid[6]: hold differs by -32.70 ps" in output
    assert "ports FF func: FAIL, 1 ports disagree (1 figures differ by more than 2 ps)" in output


def test_input_difference_over_limit_fails(tmp_path, capsys):
    signoff_rows = signoff_moved("u_slice6/fr_cmd_ready", "hold", "0.042472")
    assert run(tmp_path, signoff_rows=signoff_rows) == 1
    output = capsys.readouterr().out
    assert "fr_cmd_ready[6]: hold differs by +5.03 ps" in output
    assert "ports FF func: FAIL, 1 ports disagree (1 figures differ by more than 2 ps), first fr_cmd_ready[6]" in output
    assert read_table(tmp_path / "table.tsv")["fr_cmd_ready[6]"][7] == "disagree"


def test_difference_at_limit_passes(tmp_path):
    assert run(tmp_path, flat_rows=flat_moved("irq", "setup", "1.321760")) == 0


def test_port_missing_in_flat_fails(tmp_path, capsys):
    flat_rows = [row for row in FLAT_ROWS if row[2] != "irq"]
    assert run(tmp_path, flat_rows=flat_rows) == 1
    assert "irq: setup only in sign-off; hold only in sign-off" in capsys.readouterr().out


def test_port_missing_in_signoff_fails(tmp_path, capsys):
    flat_rows = FLAT_ROWS + [("output", "hold", "scan_out[0]", "0.060000", "u_slice0/u_scan.q$_DFF_P_/CLK",
                              "scan_out[0]")]
    assert run(tmp_path, flat_rows=flat_rows) == 1
    assert "scan_out[0]: hold only in flat timing" in capsys.readouterr().out


def test_input_timed_in_signoff_alone_fails(tmp_path, capsys):
    # in flat timing a register starts the worst hold path of both ends
    flat_rows = [row if row[0] in ("output", "from") or row[1] != "hold" or row[4] != "fr_cmd_ready[6]"
                 else row[:4] + ("u_cmd.ack_q$_DFF_P_/CLK",) + row[5:] for row in FLAT_ROWS]
    assert run(tmp_path, flat_rows=flat_rows) == 1
    assert "fr_cmd_ready[6]: hold only in sign-off" in capsys.readouterr().out


def test_input_timed_in_flat_alone_fails(tmp_path, capsys):
    flat_rows = FLAT_ROWS + [("out", "setup", "u_axi_slave.state[1]$_SDFFE_PP0P_/D", "1.183777", "s_axi_awaddr[3]",
                              "u_axi_slave.state[1]$_SDFFE_PP0P_/D")]
    assert run(tmp_path, flat_rows=flat_rows) == 1
    assert "s_axi_awaddr[3]: setup only in flat timing" in capsys.readouterr().out


def test_input_unknown_to_signoff_fails(tmp_path, capsys):
    flat_rows = FLAT_ROWS + [("from", "setup", "spare_in", "0.5", "spare_in", "u_spare.q$_DFF_P_/D")]
    assert run(tmp_path, flat_rows=flat_rows) == 1
    assert "spare_in: not an input port in sign-off" in capsys.readouterr().out


def test_worst_of_several_rows_is_kept(tmp_path):
    flat_rows = FLAT_ROWS + [("output", "hold", "irq", "0.090000", "u_irq_ctrl.other_q$_DFF_P_/CLK", "irq")]
    assert run(tmp_path, flat_rows=flat_rows) == 0
    assert read_table(tmp_path / "table.tsv")["irq"][6] == "68.970"


def test_output_check_at_an_inner_pin_fails(tmp_path, capsys):
    rows = SIGNOFF_ROWS + [("max", "output setup", "0", "0.5", "u_pipe.q[1]$_DFF_P_/D", "u_pipe.q[0]$_DFF_P_/CLK")]
    assert run(tmp_path, signoff_rows=rows) == 1
    assert "which is no port" in capsys.readouterr().out


def test_unknown_check_from_an_input_fails(tmp_path, capsys):
    rows = SIGNOFF_ROWS + [("max", "recovery", "0", "0.5", "u_core_reset.stage2$_DFF_P_/RN", "rst_n")]
    assert run(tmp_path, signoff_rows=rows) == 1
    assert "unknown check 'max recovery' from input rst_n" in capsys.readouterr().out


def test_unknown_flat_row_fails(tmp_path, capsys):
    flat_rows = FLAT_ROWS + [("output", "setup_joint", "irq", "1.3", "x", "irq")]
    assert run(tmp_path, flat_rows=flat_rows) == 1
    assert "unknown row 'output setup_joint irq'" in capsys.readouterr().out


def test_signoff_without_output_rows_fails(tmp_path, capsys):
    assert run(tmp_path, signoff_rows=SIGNOFF_ROWS[6:]) == 1
    assert "no output port rows" in capsys.readouterr().out


def test_signoff_without_port_rows_fails(tmp_path, capsys):
    assert run(tmp_path, signoff_lines=[line for line in PORT_LINES if not line.startswith("port")]) == 1
    assert "no input port rows" in capsys.readouterr().out


def test_port_row_without_direction_fails(tmp_path, capsys):
    assert run(tmp_path, signoff_lines=PORT_LINES + ["port\tirq"]) == 1
    assert "port row without a direction" in capsys.readouterr().out


def test_flat_without_input_rows_fails(tmp_path, capsys):
    assert run(tmp_path, flat_rows=[row for row in FLAT_ROWS if row[0] != "from"]) == 1
    assert "no rows from the input ports" in capsys.readouterr().out
