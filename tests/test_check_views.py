# Hand-off view check tests

import re
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "check_views"


def check(tmp_path, views=CASE, modes="func shift", corners="SS FF", settings=CASE / "settings.tcl"):
    """Run the check through make on a folder of views, with its results under tmp_path."""
    command = ["make", "--no-print-directory", "-C", str(ROOT), "check-views-folder",
               f"CHECK_VIEWS={tmp_path / 'results'}", "CHECK_VIEWS_DESIGN=view_block", f"CHECK_VIEWS_FOLDER={views}",
               f"CHECK_VIEWS_SETTINGS={settings}", f"CHECK_VIEWS_MODES={modes}", f"CHECK_VIEWS_CORNERS={corners}"]
    print("running", " ".join(command))
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    print(result.stdout, result.stderr)
    return result


def changed_case(tmp_path, name, old, new):
    """Copy the small case with one edit made exactly once in the named file."""
    views = tmp_path / "views"
    shutil.copytree(CASE, views)
    path = views / name
    text = path.read_text()
    assert text.count(old) == 1, f"{old!r} is not in {name} once"
    path.write_text(text.replace(old, new))
    return views


def test_small_views_pass(tmp_path):
    result = check(tmp_path)
    assert result.returncode == 0
    assert "View check: PASS: view_block" in result.stdout
    assert "View check: view_block shift FF: PASS: 10 ports, 9 with arcs, 1 allowed and 0 faulty" in result.stdout
    assert "View check: view_block func SS: spare has no arc, allowed: The small block's spare input" in result.stdout
    report = (tmp_path / "results" / "view_block" / "func_SS.txt").read_text()
    assert re.search(r"^clk\s+input .* clock clk propagated\s+clock tree path \(min, max\)", report, re.M)
    assert re.search(r"^rst_n\s+input .* recovery \(clk\); removal \(clk\); reset to output \(q\[0\]\)$", report, re.M)
    assert re.search(r"^q\[0\]\s+output .* clock to output \(clk\); reset to output \(rst_n\)$", report, re.M)
    assert re.search(r"^scan_en\s+input .* held at 0\s+setup \(clk\); hold \(clk\)$", report, re.M)
    assert re.search(r"^y\s+output .* combinational \(a\)$", report, re.M)
    assert "line 2: current_design view_block, read as view_block_wrapper" in report
    assert "Result: PASS" in report


def test_removed_arc_fails(tmp_path):
    # Take the scan enable's setup and hold out of the slow view, as a view written in one mode alone leaves it
    text = (CASE / "view_block_SS.lib").read_text()
    start = text.index("    pin (scan_en) {")
    end = text.index("    pin (a) {")
    scan_enable = text[start:end]
    views = changed_case(tmp_path, "view_block_SS.lib", scan_enable,
                         "    pin (scan_en) {\n      direction : input;\n      capacitance : 0.6;\n    }\n\n")
    result = check(tmp_path, views)
    assert result.returncode != 0
    assert ("View check: FAIL: view_block func SS: port scan_en has no arc in view_block_SS.lib, "
            "and is held at 0 by case analysis in func") in result.stdout
    assert "View check: FAIL: view_block shift SS: port scan_en has no arc" in result.stdout
    assert "View check: view_block func FF: PASS" in result.stdout
    assert "View check: FAIL: view_block at func-SS shift-SS" in result.stdout


def test_missing_view_fails(tmp_path):
    views = tmp_path / "views"
    shutil.copytree(CASE, views)
    (views / "view_block_FF.lib").unlink()
    result = check(tmp_path, views, modes="func")
    assert result.returncode != 0
    assert f"View check: FAIL: view_block func FF: {views}/view_block_FF.lib is missing, empty or unreadable" in result.stdout
    assert "View check: view_block func SS: PASS" in result.stdout


def test_unconstrained_output_fails(tmp_path):
    views = changed_case(tmp_path, "view_block_func_SS.sdc", "[get_ports {q[0] q[1] y}]\nset_output_delay 0",
                         "[get_ports {q[0] q[1]}]\nset_output_delay 0")
    result = check(tmp_path, views, modes="func", corners="SS")
    assert result.returncode != 0
    assert "View check: FAIL: view_block func SS: 1 endpoint unconstrained: y" in result.stdout
    assert "1 unconstrained endpoints; report" in result.stdout


def test_pin_inside_the_block_fails(tmp_path):
    # A port delay that counts from a register inside the block names a pin that the views do not have
    views = changed_case(tmp_path, "view_block_func_SS.sdc", "-max [get_ports {q[0] q[1] y}]",
                         "-reference_pin [get_pins {u_view_block/q_reg/CLK}] -max [get_ports {q[0] q[1] y}]")
    result = check(tmp_path, views, modes="func", corners="SS")
    assert result.returncode != 0
    assert "View check: FAIL: view_block func SS: view_block_func_SS.sdc line 11: " in result.stdout
    assert "View check: FAIL: view_block func SS: 3 endpoints unconstrained: q[0], q[1], y" in result.stdout


def test_stale_allowance_fails(tmp_path):
    settings = tmp_path / "settings.tcl"
    settings.write_text((CASE / "settings.tcl").read_text().replace("spare ", "a "))
    result = check(tmp_path, modes="func", corners="SS", settings=settings)
    assert result.returncode != 0
    assert ("View check: FAIL: view_block func SS: port a is listed as an input that the block does not read, "
            "but has arcs in view_block_SS.lib") in result.stdout
    assert "View check: FAIL: view_block func SS: port spare has no arc in view_block_SS.lib" in result.stdout
