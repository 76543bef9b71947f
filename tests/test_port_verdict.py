import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scripts"))
import port_table  # noqa: E402
import port_verdict  # noqa: E402

OUTPUT = ["fr_cmd_valid[6]", "output", "fr_cmd_valid", "381.281", "381.460", "69.723", "69.870", "agree", ""]
INPUT = ["fr_cmd_ready[6]", "input", "fr_cmd_ready", "275.588", "275.320", "47.472", "47.500", "agree", ""]
CLOCK = ["clk", "input", "clk", "-", "-", "-", "-", "clock", "clock source"]


def write(path, rows, columns=port_table.COLUMNS):
    path.write_text("\n".join("\t".join(row) for row in [columns] + rows) + "\n")
    return str(path)


def test_every_corner_within_the_limit_passes(tmp_path, capsys):
    slow = write(tmp_path / "SS_func.tsv", [OUTPUT, INPUT, CLOCK])
    fast = write(tmp_path / "FF_func.tsv", [OUTPUT[:4] + ["382.611"] + OUTPUT[5:], INPUT])
    assert port_verdict.main(["--run", "SS func", slow, "--run", "FF func", fast]) == 0
    assert capsys.readouterr().out == ("ports: PASS, largest difference inputs SS func 0.27 ps, FF func 0.27 ps; "
                                       "outputs SS func 0.18 ps, FF func 1.33 ps\n")


def test_disagreeing_port_fails(tmp_path, capsys):
    slow = write(tmp_path / "SS_func.tsv", [OUTPUT, INPUT])
    fast = write(tmp_path / "FF_func.tsv", [OUTPUT, INPUT[:5] + ["42.472", "47.500", "disagree",
                                                                 "hold differs by +5.03 ps"]])
    assert port_verdict.main(["--run", "SS func", slow, "--run", "FF func", fast]) == 1
    assert capsys.readouterr().out == ("ports: FAIL (FF func 1 inputs disagree), largest difference inputs "
                                       "SS func 0.27 ps, FF func 5.03 ps; outputs SS func 0.18 ps, FF func 0.18 ps\n")


def test_missing_table_fails(tmp_path, capsys):
    slow = write(tmp_path / "SS_func.tsv", [OUTPUT, INPUT])
    assert port_verdict.main(["--run", "SS func", slow, "--run", "FF func", str(tmp_path / "FF_func.tsv")]) == 1
    output = capsys.readouterr().out
    assert output.startswith("ports: FAIL (FF func has no table (")
    assert "inputs SS func 0.27 ps, FF func none; outputs SS func 0.18 ps, FF func none" in output


def test_table_of_another_shape_fails(tmp_path, capsys):
    columns = port_table.COLUMNS[:1] + port_table.COLUMNS[2:]
    old = write(tmp_path / "FF_func.tsv", [OUTPUT[:1] + OUTPUT[2:]], columns=columns)
    assert port_verdict.main(["--run", "FF func", old]) == 1
    assert "header is not port direction group" in capsys.readouterr().out


def test_unparsed_figure_fails(tmp_path, capsys):
    table = write(tmp_path / "FF_func.tsv", [OUTPUT[:3] + ["381.2x"] + OUTPUT[4:]])
    assert port_verdict.main(["--run", "FF func", table]) == 1
    assert "slack '381.2x' is not a number" in capsys.readouterr().out


def test_table_without_inputs_fails(tmp_path, capsys):
    assert port_verdict.main(["--run", "FF func", write(tmp_path / "FF_func.tsv", [OUTPUT])]) == 1
    output = capsys.readouterr().out
    assert output.startswith("ports: FAIL (FF func has no inputs), largest difference inputs FF func none")
