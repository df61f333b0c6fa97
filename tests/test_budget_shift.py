# Budgets file reader tests

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
SMALL = CASES / "budgets_small.sdc"


def run(*arguments):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "budget_shift.py"), *map(str, arguments)],
                            capture_output=True, text=True, cwd=ROOT, timeout=60)
    print(result.stdout, result.stderr)
    return result


def test_sections_count_both_modes():
    result = run("--sections", SMALL)
    assert result.returncode == 0
    assert "shift input min              1" in result.stdout
    assert "budget_shift: 2 least delays in shift" in result.stdout


def test_sections_fail_on_unread_shift_line():
    result = run("--sections", CASES / "budgets_shift_unread_line.sdc")
    assert result.returncode == 1
    assert "budgets_shift_unread_line.sdc:47: line not understood: set_input_transition" in result.stderr


def test_sections_fail_without_shift_section(tmp_path):
    text = SMALL.read_text()
    functional = tmp_path / "functional.sdc"
    functional.write_text(text[:text.index("# Scan shift least delays")])
    result = run("--sections", functional)
    assert result.returncode == 1
    assert "has no least delay in shift" in result.stdout


def test_sections_fail_on_missing_file(tmp_path):
    result = run("--sections", tmp_path / "absent.sdc")
    assert result.returncode == 1
    assert "cannot read" in result.stderr


def test_rounds_keep_shift_figures_apart(tmp_path):
    moved = tmp_path / "moved.sdc"
    text = SMALL.read_text()
    moved.write_text(text[:text.index("# Scan shift")] + text[text.index("# Scan shift"):].replace("-min 15.5", "-min 12.5"))
    result = run(SMALL, moved)
    assert result.returncode == 0
    assert "shift input min            1       -3.0          -3.0" in result.stdout
    assert "input min                  2       +0.0          +0.0" in result.stdout
