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


def test_ir_spread_fails_on_full_rate_without_macro_power(tmp_path):
    result = check(tmp_path, partition_report=CASES / "ir_partition_report_no_macro_power.json",
                   full_rate="u_partition_3")
    assert result.returncode != 0
    assert "has no figures.macro_power_mw" in result.stdout


def test_ir_spread_fails_on_full_rate_of_no_partition(tmp_path):
    result = check(tmp_path, partition_report=CASES / "ir_partition_report_workload.json", full_rate="partition_3")
    assert result.returncode != 0
    assert "IR spread: FAIL: --full-rate partition_3 names no partition instance" in result.stdout


def test_ir_spread_fails_on_full_rate_below_the_workload(tmp_path):
    result = check(tmp_path, partition_report=CASES / "ir_partition_report_workload.json", full_rate="u_partition_3",
                   full_rate_ratio="0.5")
    assert result.returncode != 0
    assert "--full-rate-ratio 0.5 is below 1" in result.stdout


@pytest.mark.skipif(not (ROUTED_TOP.is_file() and PARTITION.is_file()), reason="no routed top in build/")
def test_ir_spread_fails_on_full_rate_of_an_absent_partition(tmp_path):
    result = check(tmp_path, partition_report=CASES / "ir_partition_report_workload.json", full_rate="u_partition_7")
    assert result.returncode != 0
    assert "no partition named u_partition_7" in result.stdout


@pytest.mark.skipif(not (ROUTED_TOP.is_file() and PARTITION.is_file()), reason="no routed top in build/")
def test_ir_spread_fails_on_one_partition_at_six_times_its_rate(tmp_path):
    result = check(tmp_path, partition_report=CASES / "ir_partition_report_workload.json", full_rate="u_partition_3",
                   full_rate_ratio="6")
    assert result.returncode != 0
    assert "118.20 mW in all" in result.stdout
    assert "g_bank[7].u_ram.u_macro: pins worst" in result.stdout
    assert "IR spread: FAIL: point model VSS drop" in result.stdout
    assert "IR spread: PASS" not in result.stdout
