import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "scan_target"


def run(routed, new, output):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "scan_target.py"), "--routed", str(CASES / routed),
                           "--new", str(CASES / new), "--join", "scan_out[0]", "--output", str(output)],
                          capture_output=True, text=True)


def instance(text, name):
    match = re.search(r"(\S+)\s+\\?" + re.escape(name) + r"\s*\((.*?)\);", text, re.S)
    assert match, name
    return match.group(1), dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))


def test_chain_carried_over(tmp_path):
    output = tmp_path / "target.v"
    result = run("routed.v", "new.v", output)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "2 scan flops kept on their chains, 1 new flops joined scan_out[0]" in result.stdout
    text = output.read_text()
    first, first_pins = instance(text, "first$_DFF_P_")
    second, second_pins = instance(text, "second$_DFFE_PP_")
    third, third_pins = instance(text, "third$_DFF_P_")
    assert (first, second, third) == ("SDFHx1_ASAP7_75t_R", "SDFHx2_ASAP7_75t_R", "SDFHx1_ASAP7_75t_R")
    assert first_pins["SI"] == "scan_in[0]"
    assert second_pins["SI"] == first_pins["QN"]
    assert third_pins["SI"] == second_pins["QN"]
    assert all(pins["SE"] == "scan_en" for pins in (first_pins, second_pins, third_pins))
    _, buffer_pins = instance(text, "_3_")
    assert buffer_pins["A"] == third_pins["QN"]


@pytest.mark.parametrize("routed, new, message", [
    ("routed.v", "new_missing.v", "1 scan flops of the routed netlist are not in the new one"),
    ("routed_gate.v", "new.v", "gate1 (NAND2xp5_ASAP7_75t_R) lies on the scan path"),
])
def test_fails(tmp_path, routed, new, message):
    result = run(routed, new, tmp_path / "target.v")
    assert result.returncode != 0
    assert message in result.stdout + result.stderr
