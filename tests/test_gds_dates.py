"""Tests of gds_dates.py on small streams built here record by record."""

import struct
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "gds_dates.py"

DATE = (2026, 12, 27, 6, 29, 38) * 2


def record(kind, data_type, body=b""):
    return struct.pack(">HBB", 4 + len(body), kind, data_type) + body


def stream(date=DATE, end=True):
    dates = struct.pack(">12h", *date)
    records = [
        record(0x00, 0x02, struct.pack(">h", 600)),
        record(0x01, 0x02, dates),
        record(0x02, 0x06, b"LIB\0"),
        record(0x03, 0x05, bytes(16)),
        record(0x05, 0x02, dates),
        record(0x06, 0x06, b"TOP\0"),
        record(0x07, 0x00),
    ]
    if end:
        records.append(record(0x04, 0x00))
    return b"".join(records)


def clear(path):
    return subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)


def test_dates_cleared_and_nothing_else(tmp_path):
    path = tmp_path / "a.gds"
    path.write_bytes(stream())
    run = clear(path)
    assert run.returncode == 0, run.stdout
    assert "2 dated records, cleared" in run.stdout
    assert path.read_bytes() == stream(date=(0,) * 12)


def test_two_runs_give_the_same_bytes(tmp_path):
    first, second = tmp_path / "a.gds", tmp_path / "b.gds"
    first.write_bytes(stream())
    second.write_bytes(stream(date=(2027, 1, 3, 11, 0, 5) * 2))
    assert first.read_bytes() != second.read_bytes()
    assert clear(first).returncode == 0 and clear(second).returncode == 0
    assert first.read_bytes() == second.read_bytes()
    run = clear(first)
    assert run.returncode == 0 and "already clear" in run.stdout


def test_block_padding_is_kept(tmp_path):
    path = tmp_path / "a.gds"
    path.write_bytes(stream() + bytes(40))
    assert clear(path).returncode == 0
    assert path.read_bytes() == stream(date=(0,) * 12) + bytes(40)


def test_stream_without_end_fails(tmp_path):
    path = tmp_path / "a.gds"
    path.write_bytes(stream(end=False))
    run = clear(path)
    assert run.returncode == 1
    assert "without ENDLIB" in run.stdout
    assert path.read_bytes() == stream(end=False)


def test_cut_record_fails(tmp_path):
    path = tmp_path / "a.gds"
    path.write_bytes(stream()[:30])
    run = clear(path)
    assert run.returncode == 1
    assert "has length" in run.stdout


def test_stream_that_is_not_gds_fails(tmp_path):
    path = tmp_path / "a.gds"
    path.write_bytes(stream()[6:])
    run = clear(path)
    assert run.returncode == 1
    assert "does not begin with HEADER" in run.stdout


def test_bytes_after_the_end_fail(tmp_path):
    path = tmp_path / "a.gds"
    path.write_bytes(stream() + b"\x00\x04\x04\x00")
    run = clear(path)
    assert run.returncode == 1
    assert "bytes after ENDLIB" in run.stdout
