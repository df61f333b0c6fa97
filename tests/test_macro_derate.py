# Macro derate guard tests, on the small flat case

import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "flat"


def session(target, tmp_path, extra=""):
    """Run one macro derate session through make on the small flat case, with its results under tmp_path."""
    command = ["make", "--no-print-directory", "-C", str(ROOT), target, f"MACRO_DERATE={tmp_path / 'results'}",
               f"FLAT_INPUTS={CASE}", f"FLAT_EXTRA_CONSTRAINTS={extra}"]
    print("running", " ".join(command))
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    print(result.stdout, result.stderr)
    return result


def test_macro_derate_reads_constraints_derates_from_timer(tmp_path):
    result = session("macro-derate-flat-func-SS", tmp_path)
    log = (tmp_path / "results" / "logs" / "macro_derate_flat-func-SS.log").read_text()
    assert "the timer holds 1.4810 as the late derate of fakeram_256x128" in log
    assert "the timer holds 1.4810 as the late derate of fakeregfile_128x64" in log
    assert "Macro derate: PASS, flat func at SS" in result.stdout


def test_macro_derate_fails_on_derate_set_after_constraints(tmp_path):
    result = session("macro-derate-flat-func-SS", tmp_path, extra=CASE / "macro_derate_override.sdc")
    assert result.returncode != 0
    assert "Macro derate: FAIL: the timer times fakeram_256x128 at a late derate of 1.1000, not 1.481" in result.stdout
