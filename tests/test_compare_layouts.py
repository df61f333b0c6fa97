# Layout comparison tests

import struct
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "compare_layouts.py"


def record(kind, data_type, data=b""):
    return struct.pack(">HBB", len(data) + 4, kind, data_type) + data


def small_gds(year, x):
    """Return a one-structure GDS stream, with its times in the given year and one box corner at x."""
    times = struct.pack(">12h", year, 12, 21, 10, 0, 0, year, 12, 21, 10, 0, 0)
    points = struct.pack(">10i", 0, 0, x, 0, x, 100, 0, 100, 0, 0)
    return b"".join([
        record(0x00, 0x02, struct.pack(">h", 600)),
        record(0x01, 0x02, times),
        record(0x02, 0x06, b"LIB\0"),
        record(0x03, 0x05, bytes(16)),
        record(0x05, 0x02, times),
        record(0x06, 0x06, b"TOP\0"),
        record(0x08, 0x00),
        record(0x0D, 0x02, struct.pack(">h", 1)),
        record(0x0E, 0x02, struct.pack(">h", 0)),
        record(0x10, 0x03, points),
        record(0x11, 0x00),
        record(0x07, 0x00),
        record(0x04, 0x00),
    ])


def build(folder, year=2026, x=100, netlist="module top; endmodule\n"):
    for level in ("partition", "top"):
        (folder / level).mkdir(parents=True)
        (folder / level / "final.def").write_text("DESIGN top ;\nEND DESIGN\n")
        (folder / level / "final.v").write_text(netlist)
        (folder / level / "final.spef").write_text("*SPEF \"IEEE 1481-1998\"\n")
        (folder / level / "final.gds").write_bytes(small_gds(year, x))
    return folder


def compare(first, second):
    result = subprocess.run([sys.executable, str(SCRIPT), str(first), str(second)], capture_output=True, text=True,
                            timeout=60)
    print(result.stdout, result.stderr)
    return result


def test_equal_layouts_with_other_times_pass(tmp_path):
    result = compare(build(tmp_path / "a", year=2025), build(tmp_path / "b", year=2026))
    assert result.returncode == 0
    assert "tanana_xfr final.gds: equal, time stamps of 2 records left out" in result.stdout
    assert "Layout comparison: PASS" in result.stdout


def test_moved_shape_fails(tmp_path):
    result = compare(build(tmp_path / "a"), build(tmp_path / "b", x=101))
    assert result.returncode != 0
    assert "xfr_partition final.gds: DIFFERENT" in result.stdout
    assert "Layout comparison: FAIL: xfr_partition final.gds, tanana_xfr final.gds differ" in result.stdout


def test_changed_netlist_fails(tmp_path):
    result = compare(build(tmp_path / "a"), build(tmp_path / "b", netlist="module top (a); endmodule\n"))
    assert result.returncode != 0
    assert "tanana_xfr final.v: DIFFERENT, byte for byte" in result.stdout


def test_missing_file_fails(tmp_path):
    second = build(tmp_path / "b")
    (second / "top" / "final.spef").unlink()
    result = compare(build(tmp_path / "a"), second)
    assert result.returncode != 0
    assert f"Layout comparison: FAIL: {second / 'top' / 'final.spef'} is missing or empty" in result.stdout


def test_cut_stream_fails(tmp_path):
    second = build(tmp_path / "b")
    gds = second / "partition" / "final.gds"
    gds.write_bytes(gds.read_bytes()[:-4])
    result = compare(build(tmp_path / "a"), second)
    assert result.returncode != 0
    assert "has no ENDLIB record" in result.stdout
