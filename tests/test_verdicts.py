import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "verdicts"


def run(case):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "verdicts.py"), str(CASES / case)],
                          capture_output=True, text=True, cwd=ROOT)


def test_all_pass():
    result = run("all_pass.tsv")
    assert result.returncode == 0
    assert "signoff_oam_slice" in result.stdout


@pytest.mark.parametrize("case, message", [
    ("open.tsv", "failed: signoff_oam_slice"),
    ("failed.tsv", "failed: scan_flush"),
    ("malformed.tsv", "malformed"),
    ("empty.tsv", "empty"),
    ("absent.tsv", "cannot read"),
])
def test_fails(case, message):
    result = run(case)
    assert result.returncode != 0
    assert message in result.stderr
