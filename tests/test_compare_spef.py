"""Tests of compare_spef.py on the small SPEF cases in tests/cases/spef."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "spef"
SCRIPT = ROOT / "scripts" / "compare_spef.py"


def compare(*args):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, args)],
                          capture_output=True, text=True, cwd=ROOT)


def test_named_nets_and_glob_are_compared():
    run = compare(CASES / "a.spef", CASES / "b.spef", "--net", "clknet_*", "--net", "n[[]3]")
    assert run.returncode == 0, run.stdout
    rows = {line.split()[0]: line.split() for line in run.stdout.splitlines()[1:4]}
    # b.spef is in fF, a.spef in pF: the units are read, not assumed
    assert rows["clknet_0_clk"][1:4] == ["10.00", "10.80", "+8.0"]
    assert rows["clknet_0_clk"][4:7] == ["150", "151", "+0.7"]
    assert rows["n[3]"][3] == "+0.0"
    assert "compare_spef: 3 named nets, worst 8.0% in capacitance" in run.stdout
    assert "all 3 common nets" in run.stdout


def test_tolerance_fails_a_net_that_differs():
    assert compare(CASES / "a.spef", CASES / "b.spef", "--net", "clknet_leaf_1_clk",
                   "--tolerance", "1").returncode == 0
    run = compare(CASES / "a.spef", CASES / "b.spef", "--net", "clknet_0_clk", "--tolerance", "1")
    assert run.returncode == 1
    assert "differs by more than 1.0%" in run.stdout


def test_missing_named_net_fails():
    run = compare(CASES / "a.spef", CASES / "b.spef", "--net", "clknet_0_clk", "--net", "clknet_9_clk")
    assert run.returncode == 1
    assert "named nets missing: clknet_9_clk (not in A), clknet_9_clk (not in B)" in run.stdout
    run = compare(CASES / "a.spef", CASES / "b.spef", "--net", "nothing_*")
    assert run.returncode == 1
    assert "nothing_* (matches no net)" in run.stdout


def test_broken_line_fails_with_its_place():
    run = compare(CASES / "a.spef", CASES / "broken.spef", "--net", "clknet_0_clk")
    assert run.returncode == 1
    assert "broken.spef:31: not a number: 'fifty'" in run.stdout
    assert "net " not in run.stdout.splitlines()[0]
