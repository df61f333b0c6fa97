# Top static drop check tests

import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
ROUTED_TOP = ROOT / "build" / "top" / "final.odb"
PARTITION = ROOT / "build" / "partition" / "final.odb"


def check(tmp_path, **settings):
    """Run the check through make with its results under tmp_path and the given inputs."""
    command = ["make", "--no-print-directory", "-C", str(ROOT), "ir-spread", f"IR_SPREAD={tmp_path / 'ir_spread'}"]
    command += [f"IR_SPREAD_{name.upper()}={value}" for name, value in settings.items()]
    print("running", " ".join(command))
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    print(result.stdout, result.stderr)
    return result


def test_ir_spread_fails_on_missing_bump_file(tmp_path):
    result = check(tmp_path, bumps=tmp_path / "absent.toml")
    assert result.returncode != 0
    assert f"IR spread: FAIL: bump file {tmp_path / 'absent.toml'} is missing" in result.stdout


def test_ir_spread_fails_on_missing_ground_sources(tmp_path):
    result = check(tmp_path, bumps=CASES / "ir_bumps_no_vss.toml")
    assert result.returncode != 0
    assert "has no sources.VSS in [power]" in result.stdout


def test_ir_spread_fails_on_missing_partition_power(tmp_path):
    report = tmp_path / "report.json"
    report.write_text('{"figures": {}}\n')
    result = check(tmp_path, partition_report=report)
    assert result.returncode != 0
    assert "has no figures.power_mw" in result.stdout


def test_ir_spread_fails_on_missing_database(tmp_path):
    result = check(tmp_path, top=tmp_path / "absent.odb", partition_report=CASES / "ir_partition_report_hot.json")
    assert result.returncode != 0
    assert f"IR spread: FAIL: database {tmp_path / 'absent.odb'} is missing" in result.stdout


# Needs the routed top, which CI does not build
@pytest.mark.skipif(not (ROUTED_TOP.is_file() and PARTITION.is_file()), reason="no routed top in build/")
def test_ir_spread_fails_on_four_times_the_partition_current(tmp_path):
    result = check(tmp_path, partition_report=CASES / "ir_partition_report_hot.json")
    assert result.returncode != 0
    assert "IR spread: 166.43 mW a partition" in result.stdout
    assert "IR spread: FAIL: point model VDD drop" in result.stdout
    assert "IR spread: FAIL: spread model VSS drop" in result.stdout
    assert "IR spread: PASS" not in result.stdout
