# Top power by class tests

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "power_by_class"


def share(tmp_path, instances="instances.tsv", report="report.json"):
    """Run the script on the small top and return its result."""
    command = [sys.executable, str(ROOT / "scripts" / "power_by_class.py"), "--classes", str(CASES / "classes.tsv"),
               "--instances", str(CASES / instances), "--report", str(CASES / report),
               "--limits", str(CASES / "limits.toml"), "--out", str(tmp_path / "power_classes.txt")]
    print("running", " ".join(command))
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(result.stdout, result.stderr)
    return result


def test_power_by_class_shares_the_small_top(tmp_path):
    result = share(tmp_path)
    assert result.returncode == 0
    table = (tmp_path / "power_classes.txt").read_text()
    assert "clock tree                           1     0.610   11.8%" in table
    assert "banks                                1     3.360   65.0%" in table
    assert "own power of the top                13     5.173  100.0%" in table
    assert "partitions                           1    10.000" in table
    assert "banks, stated power                  1     6.000" in table


def test_power_by_class_fails_on_an_unclassed_instance(tmp_path):
    result = share(tmp_path, instances="instances_unclassed.tsv")
    assert result.returncode != 0
    assert "FAIL: 1 instances of the power table have no class, first hold4" in result.stdout
    assert not (tmp_path / "power_classes.txt").exists()


def test_power_by_class_fails_when_the_totals_disagree(tmp_path):
    result = share(tmp_path, report="report_unbalanced.json")
    assert result.returncode != 0
    assert "FAIL: the top's own power in the power table is 5.173 mW, but the sign-off report gives 5.673 mW" \
        in result.stdout
