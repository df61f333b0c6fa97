# Floorplan check tests

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
CHECK = ROOT / "scripts" / "check_floorplan.py"
PARTITION_LEF = CASES / "xfr_partition_small.lef"


def run_check(def_file, stage="placed"):
    result = subprocess.run(
        [sys.executable, str(CHECK), "--level", "top", "--stage", stage, "--def", str(def_file),
         "--lef", str(PARTITION_LEF)],
        capture_output=True, text=True, cwd=ROOT)
    print(result.stdout, result.stderr)
    return result


def test_small_top_passes():
    result = run_check(CASES / "top_floorplan_small.def")
    assert result.returncode == 0
    assert "floorplan check passed" in result.stdout


def test_turned_bank_fails():
    result = run_check(CASES / "top_floorplan_turned_bank.def")
    assert result.returncode == 1
    assert "macro u_bank_3.u_macro is turned to W" in result.stdout


def test_chain_across_clocks_fails():
    result = run_check(CASES / "top_floorplan_mixed_chain.def")
    assert result.returncode == 1
    assert "chain 8 has flops on ['clk', 'hclk'], not hclk alone" in result.stdout


def test_missing_def_fails(tmp_path):
    result = run_check(tmp_path / "absent.def")
    assert result.returncode == 2
    assert "is missing" in result.stdout


def test_cut_def_fails(tmp_path):
    text = (CASES / "top_floorplan_small.def").read_text()
    cut = tmp_path / "cut.def"
    cut.write_text(text[: text.index("END COMPONENTS")])
    result = run_check(cut)
    assert result.returncode == 2
    assert "lacks COMPONENTS, PINS or NETS" in result.stdout


def test_unstitched_floorplan_passes():
    result = run_check(CASES / "top_floorplan_unstitched.def", "floorplan")
    assert result.returncode == 0
    assert "scan chains: not traced" in result.stdout
    assert "floorplan check passed" in result.stdout


def test_unstitched_floorplan_is_no_placed_top():
    result = run_check(CASES / "top_floorplan_unstitched.def")
    assert result.returncode == 2
    assert "component chain_0_flop_0 is not placed" in result.stdout


def test_floorplan_off_edge_strip_fails():
    result = run_check(CASES / "top_floorplan_south_strip.def", "floorplan")
    assert result.returncode == 1
    assert "u_partition_2 is 2.43 um from the south edge, not 2.16" in result.stdout


def test_floorplan_unplaced_bank_fails(tmp_path):
    text = (CASES / "top_floorplan_unstitched.def").read_text()
    placed = "- u_bank_5.u_macro fakeram_256x128 + FIXED ( 145000 18090 ) N ;"
    assert placed in text
    unplaced = tmp_path / "unplaced_bank.def"
    unplaced.write_text(text.replace(placed, "- u_bank_5.u_macro fakeram_256x128 ;"))
    result = run_check(unplaced, "floorplan")
    assert result.returncode == 2
    assert "macro u_bank_5.u_macro is not placed" in result.stdout
