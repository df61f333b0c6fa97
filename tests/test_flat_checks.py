# Flat timing and clock report tests

import re
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "flat"


def session(target, tmp_path, inputs=CASE, extra=""):
    """Run one flat session through make on a small case, with its results under tmp_path."""
    command = ["make", "--no-print-directory", "-C", str(ROOT), target, f"FLAT={tmp_path / 'results'}",
               f"FLAT_INPUTS={inputs}", f"FLAT_EXTRA_CONSTRAINTS={extra}"]
    print("running", " ".join(command))
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    print(result.stdout, result.stderr)
    return result


def copied_case(tmp_path):
    """Copy the small case, so that a test can spoil one input."""
    inputs = tmp_path / "inputs"
    shutil.copytree(CASE, inputs)
    return inputs


# Clock report

def test_clock_report_passes_on_small_case(tmp_path):
    result = session("clock-report-SS", tmp_path)
    assert result.returncode == 0
    assert "Clock report: PASS at SS" in result.stdout
    report = (tmp_path / "results" / "clock_SS.txt").read_text()
    assert re.search(r"^clk\s+u_partition_3\s+windows\s+2\s", report, re.M)
    assert re.search(r"^clk\s+top\s+banks\s+1\s", report, re.M)
    assert "clk skew: spread" in report and "Result: PASS" in report


def test_clock_report_fails_on_late_clock_pin(tmp_path):
    result = session("clock-report-SS", tmp_path, extra=CASE / "late_sink.sdc")
    assert result.returncode != 0
    assert re.search(r"FAIL: SS: clk insertion 6\d\d\.\d ps at u_egress\.valid_q\$_DFF_P_/CLK is over 595 ps",
                     result.stdout)


def test_clock_report_fails_on_unclocked_flop(tmp_path):
    result = session("clock-report-SS", tmp_path, extra=CASE / "gate_off.sdc")
    assert result.returncode != 0
    assert "FAIL: SS: 1 sinks have no clock, first u_ingress.ready_q$_DFF_P_/CLK" in result.stdout


# Flat timing

def test_flat_timing_fails_on_missing_spef(tmp_path):
    inputs = copied_case(tmp_path)
    (inputs / "partition" / "final.spef").unlink()
    result = session("flat-timing-func-SS", tmp_path, inputs)
    assert result.returncode != 0
    assert f"Flat timing: FAIL: {inputs}/partition/final.spef is missing or empty" in result.stdout


def test_flat_timing_fails_on_unannotated_net(tmp_path):
    inputs = copied_case(tmp_path)
    spef = inputs / "partition" / "final.spef"
    text = spef.read_text()
    spoiled = re.sub(r"\*D_NET credit_qn .*?\*END\n", "", text, flags=re.S)
    assert spoiled != text
    spef.write_text(spoiled)
    result = session("flat-timing-func-SS", tmp_path, inputs)
    assert result.returncode != 0
    assert "FAIL: parasitics do not annotate every loaded net" in result.stdout
    assert re.search(r"u_partition_0 83\.33% annotated by \S+/partition/final\.spef, 1 drivers without parasitics and 0 in "
                     r"part only \(u_partition_0/u_command_input\.credit_q\$_DFF_P_/QN\)", result.stdout)


def test_flat_timing_fails_on_cell_without_timing_view(tmp_path):
    inputs = copied_case(tmp_path)
    netlist = inputs / "top" / "final.v"
    netlist.write_text(netlist.read_text().replace("endmodule", " NAND9x1_ASAP7_75t_R _9_ ();\nendmodule"))
    result = session("flat-timing-func-SS", tmp_path, inputs)
    assert result.returncode != 0
    assert "Flat timing: FAIL: 1 cells have no timing view at SS, first _9_ (NAND9x1_ASAP7_75t_R)" in result.stdout


def test_flat_timing_fails_on_empty_sections(tmp_path):
    # The small case has no pull, pull request or completion ports, no banks' request registers and no arbiters
    result = session("flat-timing-func-SS", tmp_path)
    assert result.returncode != 0
    assert "FAIL: func at SS: empty report sections: pull_request_ ports, which no partition has" in result.stdout
    assert "grant loop, into a sequencer, whose start or end registers are missing" in result.stdout
    summary = (tmp_path / "results" / "func_SS" / "summary.txt").read_text()
    assert re.search(r"^cmd_\s+out of(\s+-?\d+\.\d){5}$", summary, re.M)
    assert "Top wires: extracted" in summary
    assert "and on fakeregfile_128x64 fakeram_256x128 1.481 late and 0.900 early at SS" in summary


def test_flat_timing_marks_estimated_top_wires(tmp_path):
    inputs = copied_case(tmp_path)
    (inputs / "top" / "final.v").rename(inputs / "top" / "cts.v")
    (inputs / "top" / "final.spef").rename(inputs / "top" / "cts_estimate.spef")
    result = session("flat-timing-func-SS", tmp_path, inputs)
    assert result.returncode != 0
    assert "the top's wires are an estimate from placement" in result.stdout
    summary = (tmp_path / "results" / "func_SS" / "summary.txt").read_text()
    assert "TOP WIRES ARE AN ESTIMATE" in summary
