# Top static drop check tests

import json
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
    settings.setdefault("top_report", CASES / "ir_top_report.json")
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


# Partition reports whose own drop cannot be read, each with the message it must give
UNREAD_DROPS = {
    "no ir check": ({"figures": {"power_mw": 41.50}}, "has no ir check"),
    "no figure": ({"figures": {"power_mw": 41.50}, "checks": {"ir": {"items": [
        {"name": "drop/VDD", "status": "pass", "text": "0.42129 % (at most 0.5), 2.95 mV at u_macro (1, 2)"},
        {"name": "drop/VSS", "status": "pass", "text": "0.41657 % (at most 0.5), 2.92 mV at u_macro (1, 2)"}]}}},
        "has no figures.ir_drop_pct"),
    "unmeasured": ({"figures": {"power_mw": 41.50}, "checks": {"ir": {"items": [
        {"name": "drop/VDD", "status": "pass", "text": "0.42129 % (at most 0.5), 2.95 mV at u_macro (1, 2)"},
        {"name": "drop/VSS", "status": "error", "text": "no value was measured (got None)"}]}}},
        "gives no drop for VSS"),
    "unparsed": ({"figures": {"power_mw": 41.50, "ir_drop_pct": 0.42129}, "checks": {"ir": {"items": [
        {"name": "drop/VDD", "status": "pass", "text": "0.42129 % (at most 0.5), 2.95 mV at u_macro (1, 2)"},
        {"name": "drop/VSS", "status": "pass", "text": "drop 0.41657 % (at most 0.5)"}]}}},
        "gives no drop for VSS"),
    "disagreeing": ({"figures": {"power_mw": 41.50, "ir_drop_pct": 0.9}, "checks": {"ir": {"items": [
        {"name": "drop/VDD", "status": "pass", "text": "0.42129 % (at most 0.5), 2.95 mV at u_macro (1, 2)"},
        {"name": "drop/VSS", "status": "pass", "text": "0.41657 % (at most 0.5), 2.92 mV at u_macro (1, 2)"}]}}},
        "gives ir_drop_pct 0.9, but drops of 0.42129 % on VDD and 0.41657 % on VSS"),
}


@pytest.mark.parametrize("case", sorted(UNREAD_DROPS))
def test_ir_spread_fails_on_unread_partition_drop(tmp_path, case):
    content, message = UNREAD_DROPS[case]
    report = tmp_path / "report.json"
    report.write_text(json.dumps(content))
    result = check(tmp_path, partition_report=report)
    assert result.returncode != 0
    assert "IR spread: FAIL: partition report" in result.stdout
    assert message in result.stdout
    assert "IR spread: PASS" not in result.stdout


def test_ir_spread_fails_on_missing_top_report(tmp_path):
    result = check(tmp_path, top_report=tmp_path / "absent.json",
                   partition_report=CASES / "ir_partition_report_workload.json")
    assert result.returncode != 0
    assert f"IR spread: FAIL: sign-off report {tmp_path / 'absent.json'} is missing" in result.stdout


def test_ir_spread_fails_on_missing_database(tmp_path):
    result = check(tmp_path, top=tmp_path / "absent.odb", partition_report=CASES / "ir_partition_report_hot.json",
                   top_report=CASES / "ir_top_report_hot.json")
    assert result.returncode != 0
    assert f"IR spread: FAIL: database {tmp_path / 'absent.odb'} is missing" in result.stdout


# Needs the routed top, which CI does not build
@pytest.mark.skipif(not (ROUTED_TOP.is_file() and PARTITION.is_file()), reason="no routed top in build/")
def test_ir_spread_fails_on_four_times_the_partition_current(tmp_path):
    result = check(tmp_path, partition_report=CASES / "ir_partition_report_hot.json",
                   top_report=CASES / "ir_top_report_hot.json")
    assert result.returncode != 0
    assert "IR spread: 166.43 mW a partition" in result.stdout
    assert "IR spread: FAIL: point model VDD drop" in result.stdout
    assert "IR spread: FAIL: spread model VSS drop" in result.stdout
    assert "IR spread: FAIL: point model, both rails" in result.stdout
    assert "IR spread: PASS" not in result.stdout


# The partition's own drop of 1.4% and 1.38% stands for a partition grid that lost straps. The top's drop on
# each net stays within its own limit, and only the sum of both nets, top and partition, is over.
@pytest.mark.skipif(not (ROUTED_TOP.is_file() and PARTITION.is_file()), reason="no routed top in build/")
def test_ir_spread_fails_on_both_rails_with_a_weak_partition_grid(tmp_path):
    result = check(tmp_path, partition_report=CASES / "ir_partition_report_weak_grid.json")
    assert result.returncode != 0
    assert "IR spread: the partition's own drop 1.400% VDD and 1.380% VSS" in result.stdout
    assert "IR spread: point model, both rails at" in result.stdout
    assert "+ partition 1.40% + 1.38% =" in result.stdout
    assert "IR spread: FAIL: point model, both rails" in result.stdout
    failures = [line for line in result.stdout.splitlines() if line.startswith("IR spread: FAIL")]
    assert failures and all("both rails" in line for line in failures)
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
