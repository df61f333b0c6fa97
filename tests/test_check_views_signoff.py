# View check tests against sign-off's port slacks

import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "check_views"
TABLE = Path("signoff") / "timing" / "func" / "SS" / "sta.tsv"


def check(tmp_path, views, modes="func", corners="SS FF"):
    """Run the check through make on a folder of views that holds its own sign-off folder."""
    command = ["make", "--no-print-directory", "-C", str(ROOT), "check-views-folder",
               f"CHECK_VIEWS={tmp_path / 'results'}", "CHECK_VIEWS_DESIGN=view_block", f"CHECK_VIEWS_FOLDER={views}",
               f"CHECK_VIEWS_SETTINGS={CASE / 'settings.tcl'}", f"CHECK_VIEWS_MODES={modes}",
               f"CHECK_VIEWS_CORNERS={corners}"]
    print("running", " ".join(command))
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    print(result.stdout, result.stderr)
    return result


def copied_case(tmp_path):
    views = tmp_path / "views"
    shutil.copytree(CASE, views)
    return views


def edit(path, old, new):
    """Make one edit exactly once in a file."""
    text = path.read_text()
    assert text.count(old) == 1, f"{old!r} is not in {path} once"
    path.write_text(text.replace(old, new))


def test_slacks_listed_against_signoff(tmp_path):
    result = check(tmp_path, CASE)
    assert result.returncode == 0
    assert ("View check: view_block func SS: least setup 87.4 ps at a (sign-off 89.0), least hold 12.1 ps at d[0] "
            "(sign-off 13.7), largest difference from sign-off -1.6 ps") in result.stdout
    report = (tmp_path / "results" / "view_block" / "func_SS.txt").read_text()
    assert "q[0]                         output     205.9      -1.6     260.1      -1.6" in report
    assert "Inputs driven as in sign-off: 3 (BUFx4_ASAP7_75t_R)" in report


def test_negative_slack_fails(tmp_path):
    # Slow the slow view's clock-to-output arcs of q by 300 ps, so that their setup slack turns negative
    views = tmp_path / "views"
    script = [sys.executable, str(ROOT / "tests" / "slow_view_arc.py"), str(CASE), str(views),
              "--view", "view_block_SS.lib", "--pin", "q", "--clock", "clk", "--add", "300"]
    print("running", " ".join(script))
    subprocess.run(script, check=True)
    result = check(tmp_path, views)
    assert result.returncode != 0
    for port in ("q[0]", "q[1]"):
        assert (f"View check: FAIL: view_block func SS: port {port} reads -94.1 ps of setup slack on the views "
                "against sign-off's 207.5 ps") in result.stdout
    assert "View check: view_block func FF: PASS" in result.stdout
    assert "View check: FAIL: view_block at func-SS" in result.stdout
    report = (tmp_path / "results" / "view_block" / "func_SS.txt").read_text()
    assert "q[0]                         output     -94.1    -301.6" in report


def test_missing_signoff_table_fails(tmp_path):
    views = copied_case(tmp_path)
    (views / TABLE).unlink()
    result = check(tmp_path, views)
    assert result.returncode != 0
    assert f"View check: FAIL: view_block func SS: {views / TABLE} is missing, empty or unreadable" in result.stdout
    assert "View check: view_block func FF: PASS" in result.stdout


def test_unread_signoff_line_fails(tmp_path):
    views = copied_case(tmp_path)
    edit(views / TABLE, "0.207500\tq[0]", "0.2O7500\tq[0]")
    result = check(tmp_path, views, corners="SS")
    assert result.returncode != 0
    assert f"View check: FAIL: view_block func SS: line 22 of {views / TABLE} is not a slack record" in result.stdout


def test_cut_signoff_table_fails(tmp_path):
    views = copied_case(tmp_path)
    edit(views / TABLE, "worst\tmax\t0.089000\n", "")
    result = check(tmp_path, views, corners="SS")
    assert result.returncode != 0
    assert f"View check: FAIL: view_block func SS: {views / TABLE} gives no worst max slack" in result.stdout


def test_optimistic_view_fails(tmp_path):
    views = copied_case(tmp_path)
    edit(views / TABLE, "0.207500\tq[0]", "0.200000\tq[0]")
    result = check(tmp_path, views, corners="SS")
    assert result.returncode != 0
    assert ("View check: FAIL: view_block func SS: port q[0] reads 205.9 ps of setup slack on the views "
            "against sign-off's 200.0 ps, more than the 0.0 ps allowed") in result.stdout


def test_changed_input_fails(tmp_path):
    views = copied_case(tmp_path)
    record = views / "signoff" / "report.json"
    data = json.loads(record.read_text())
    data["inputs"]["tests/cases/check_views/view_block_SS.lib"] = "0" * 64
    record.write_text(json.dumps(data))
    result = check(tmp_path, views, corners="SS")
    assert result.returncode != 0
    assert ("View check: FAIL: view_block func SS: tests/cases/check_views/view_block_SS.lib has changed since "
            "sign-off read it") in result.stdout
