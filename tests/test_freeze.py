import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "freeze"


def run(manifest):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "check_freeze.py"), "--root", str(CASES),
                           "--manifest", manifest], capture_output=True, text=True)


def test_frozen_rtl_passes():
    result = run("good.tsv")
    assert result.returncode == 0, result.stdout
    assert "PASS, 2 files as frozen" in result.stdout


@pytest.mark.parametrize("manifest, message", [
    ("changed.tsv", "rtl/a.sv changed since the freeze"),
    ("missing.tsv", "rtl/b.sv is not in the manifest"),
    ("extra.tsv", "rtl/c.sv is in the manifest but not in rtl/"),
    ("malformed.tsv", "is not 'path<TAB>sha256<TAB>reason'"),
    ("absent.tsv", "does not exist"),
])
def test_fails(manifest, message):
    result = run(manifest)
    assert result.returncode != 0
    assert message in result.stdout + result.stderr
