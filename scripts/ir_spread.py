#!/usr/bin/env python3
# Top static drop with spread partition current

import argparse
import csv
import hashlib
import json
import os
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ("point", "spread")
NETS = ("VDD", "VSS")


class CannotRun(Exception):
    pass


def read_sources(path):
    """Return the feed points of each net from the bump file's [power] table."""
    if not path.is_file():
        raise CannotRun(f"bump file {path} is missing")
    try:
        data = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise CannotRun(f"bump file {path} cannot be read: {error}")
    sources = data.get("power", {}).get("sources")
    if not isinstance(sources, dict):
        raise CannotRun(f"bump file {path} has no [power] sources")
    points = {}
    for net in NETS:
        entries = sources.get(net)
        if not entries:
            raise CannotRun(f"bump file {path} has no sources.{net} in [power]")
        for entry in entries:
            if len(entry) != 3 or not isinstance(entry[0], str):
                raise CannotRun(f"bump file {path}: sources.{net} entry {entry} is not [layer, x, y]")
        points[net] = entries
    return points


def read_partition_power(path):
    if not path.is_file():
        raise CannotRun(f"partition report {path} is missing")
    try:
        power = json.loads(path.read_text())["figures"]["power_mw"]
    except (ValueError, KeyError, TypeError):
        raise CannotRun(f"partition report {path} has no figures.power_mw")
    if not isinstance(power, (int, float)) or power <= 0:
        raise CannotRun(f"partition report {path} gives power_mw {power!r}")
    return float(power)


def stale_layouts(path):
    """Name the layout files that the partition report was made on and that have changed since."""
    inputs = json.loads(path.read_text()).get("inputs", {})
    stale = []
    for name, digest in inputs.items() if isinstance(inputs, dict) else ():
        layout = ROOT / name
        if name.endswith((".gds", ".def")) and layout.is_file():
            if hashlib.sha256(layout.read_bytes()).hexdigest() != digest:
                stale.append(name)
    return stale


def run_layout(layout, script, log, environment):
    """Run one layout session and raise CannotRun unless it ends cleanly with its marker."""
    command = shlex.split(layout) + [str(script)]
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT,
                                env={**os.environ, **environment}, timeout=1800).returncode
    text = Path(log).read_text()
    errors = [line for line in text.splitlines() if line.startswith("Error") or "[ERROR" in line]
    if status != 0 or errors:
        detail = errors[0] if errors else f"status {status}"
        raise CannotRun(f"{script.name} failed ({detail}), see {log}")
    return text


def read_voltages(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise CannotRun(f"the solver wrote no voltages to {path}")
    with open(path, newline="") as file:
        return [(row["Instance"], float(row["X location"]), float(row["Y location"]), float(row["Voltage"]))
                for row in csv.DictReader(file)]


def main():
    parser = argparse.ArgumentParser(description="Top static drop with spread partition current")
    parser.add_argument("--top", type=Path, required=True, help="routed top database")
    parser.add_argument("--partition", type=Path, required=True, help="partition database with its window macros")
    parser.add_argument("--bumps", type=Path, required=True, help="bump file with [power] sources")
    parser.add_argument("--partition-report", type=Path, required=True, help="partition sign-off report with power_mw")
    parser.add_argument("--folder", type=Path, required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=2.5)
    parser.add_argument("--logic-mw", type=float, default=44.1, help="top's own cells, shared by cell area")
    parser.add_argument("--bank-mw", type=float, default=6.0)
    parser.add_argument("--macro-mw", type=float, default=3.0, help="each window macro of a partition")
    parser.add_argument("--segment-um", type=float, default=5.4)
    parser.add_argument("--top-sheet-ohm", type=float, default=0.4, help="M8 and M9 resistance a square")
    arguments = parser.parse_args()

    started = time.monotonic()
    folder = arguments.folder
    try:
        sources = read_sources(arguments.bumps)
        partition_mw = read_partition_power(arguments.partition_report)
        for path in (arguments.top, arguments.partition):
            if not path.is_file():
                raise CannotRun(f"database {path} is missing")
        layout = os.environ.get("LAYOUT")
        if not layout:
            raise CannotRun("LAYOUT names no layout tool command")
        folder.mkdir(parents=True, exist_ok=True)
        for old in folder.glob("*.csv"):
            old.unlink()
        with open(folder / "sources.txt", "w") as file:
            for net in NETS:
                for layer, x, y in sources[net]:
                    file.write(f"{net} {layer} {x} {y}\n")
        print(f"IR spread: {len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS feed points from {arguments.bumps}")
        print(f"IR spread: {partition_mw:.2f} mW a partition from {arguments.partition_report}")
        # A report of an older partition layout still gives a power, so it is only noted.
        for name in stale_layouts(arguments.partition_report):
            print(f"IR spread: note: the partition report was made on another {name}")

        # Read the window macros, then solve both cases
        environment = {
            "IR_PARTITION_ODB": str(arguments.partition), "IR_MACROS": str(folder / "macros.txt"),
            "IR_ODB": str(arguments.top), "IR_RESULTS": str(folder), "IR_SOURCES": str(folder / "sources.txt"),
            "IR_SUPPLY": str(arguments.supply), "IR_TOP_SHEET_OHM": str(arguments.top_sheet_ohm),
            "IR_PARTITION_MW": str(partition_mw), "IR_MACRO_MW": str(arguments.macro_mw),
            "IR_SEGMENT_UM": str(arguments.segment_um), "IR_LOGIC_MW": str(arguments.logic_mw),
            "IR_BANK_MW": str(arguments.bank_mw),
        }
        print("IR spread: reading the partition's window macros")
        run_layout(layout, ROOT / "scripts" / "ir_spread_macros.tcl", folder / "macros.log", environment)
        print("IR spread: solving the point and spread cases on both nets")
        log = run_layout(layout, ROOT / "scripts" / "ir_spread.tcl", folder / "ir_spread.log", environment)
        for line in log.splitlines():
            if line.startswith("IR spread:") or line.startswith("Percentage drop"):
                print(line)
        if "IR spread: solved" not in log:
            raise CannotRun(f"the solver did not finish, see {folder / 'ir_spread.log'}")
        with open(folder / "taps.csv", newline="") as file:
            taps = {row["tap"]: row for row in csv.DictReader(file)}
        voltages = {(case, net): read_voltages(folder / f"{case}.{net}.voltages.csv") for case in CASES for net in NETS}
    except (CannotRun, subprocess.TimeoutExpired, OSError) as error:
        print(f"IR spread: FAIL: {error}")
        return 2

    # Judge each case and rail
    limit_mv = arguments.limit_pct / 100 * arguments.supply * 1000
    failures = []
    lines = [f"Top static drop, limit {arguments.limit_pct}% of {arguments.supply} V ({limit_mv:.1f} mV)",
             f"Partition {partition_mw:.2f} mW, window macros {arguments.macro_mw} mW each, "
             f"top cells {arguments.logic_mw} mW by area, banks {arguments.bank_mw} mW each",
             ""]
    for case in CASES:
        for net in NETS:
            drops = [((arguments.supply - voltage) if net == "VDD" else voltage, name, x, y)
                     for name, x, y, voltage in voltages[(case, net)]]
            if not drops:
                print(f"IR spread: FAIL: {case} {net} has no instance voltages")
                return 2
            drop, name, x, y = max(drops)
            drop_mv = drop * 1000
            percent = drop / arguments.supply * 100
            where = f"tap of {taps[name]['partition']}" if name in taps else f"cell {name}"
            verdict = "FAIL" if drop_mv > limit_mv else "pass"
            lines.append(f"{case:6} {net}: worst {drop_mv:6.2f} mV {percent:5.2f}% at ({x:.2f}, {y:.2f}), {where}: {verdict}")
            if verdict == "FAIL":
                failures.append(f"{case} model {net} drop {drop_mv:.2f} mV ({percent:.2f}%) at ({x:.2f}, {y:.2f}) "
                                f"is over {limit_mv:.1f} mV")

            # Drop at each partition's ends and middle, worst over its rows
            by_partition = {}
            for tap_drop, tap_name, tap_x, _ in drops:
                tap = taps.get(tap_name)
                if tap is None:
                    continue
                entry = by_partition.setdefault(tap["partition"], {"ends": [], "point": [], "taps": []})
                if tap["kind"] == "end":
                    entry["ends"].append((tap_x, tap_drop))
                elif tap["kind"] == "point":
                    entry["point"].append(tap_drop)
                if float(tap[f"{case}_mw"]) > 0:
                    entry["taps"].append(tap_drop)
            for partition, entry in sorted(by_partition.items()):
                middle_x = sorted(x for x, _ in entry["ends"])[len(entry["ends"]) // 2]
                west = max(d for x, d in entry["ends"] if x < middle_x) * 1000
                east = max(d for x, d in entry["ends"] if x >= middle_x) * 1000
                lines.append(f"         {partition}: west end {west:5.2f} mV, middle {max(entry['point']) * 1000:5.2f} mV, "
                             f"east end {east:5.2f} mV, worst fed tap {max(entry['taps'], default=0.0) * 1000:5.2f} mV")
        lines.append("")
    lines.append(f"Run time {time.monotonic() - started:.0f} s")
    (folder / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    for failure in failures:
        print(f"IR spread: FAIL: {failure}")
    if failures:
        return 1
    print("IR spread: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
