#!/usr/bin/env python3
# Top static drop with spread partition current

import argparse
import csv
import hashlib
import json
import os
import re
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


def read_partition_figure(path, name):
    if not path.is_file():
        raise CannotRun(f"sign-off report {path} is missing")
    try:
        value = json.loads(path.read_text())["figures"][name]
    except (ValueError, KeyError, TypeError):
        raise CannotRun(f"sign-off report {path} has no figures.{name}")
    if not isinstance(value, (int, float)) or value <= 0:
        raise CannotRun(f"sign-off report {path} gives {name} {value!r}")
    return float(value)


def read_partition_drops(path):
    """Return the partition's own worst drop on each net, in % of the supply, from its sign-off report.

    Sign-off writes each net's drop only as the text of its ir item ("0.42129 % (at most 0.5), ..."),
    and the worse of the two as the figure ir_drop_pct. Both are read, and they must agree, so that a
    report of another form fails here instead of giving a wrong figure.
    """
    try:
        report = json.loads(path.read_text())
        items = report["checks"]["ir"]["items"]
    except (ValueError, KeyError, TypeError):
        raise CannotRun(f"partition report {path} has no ir check")
    if not isinstance(items, list):
        raise CannotRun(f"partition report {path} has no ir check")
    drops = {}
    for net in NETS:
        found = [item for item in items if isinstance(item, dict) and item.get("name") == f"drop/{net}"]
        if len(found) != 1:
            raise CannotRun(f"partition report {path} has {len(found)} ir items drop/{net}, not one")
        item = found[0]
        match = re.match(r"\s*(\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) %", str(item.get("text", "")))
        if item.get("status") not in ("pass", "fail") or not match:
            raise CannotRun(f"partition report {path} gives no drop for {net}: {item.get('status')} "
                            f"{item.get('text')!r}")
        drops[net] = float(match[1])
    figure = report.get("figures", {}).get("ir_drop_pct") if isinstance(report.get("figures"), dict) else None
    if not isinstance(figure, (int, float)):
        raise CannotRun(f"partition report {path} has no figures.ir_drop_pct")
    if abs(figure - max(drops.values())) > 1e-4 * max(figure, 1e-3):
        raise CannotRun(f"partition report {path} gives ir_drop_pct {figure!r}, but drops of "
                        f"{drops['VDD']} % on VDD and {drops['VSS']} % on VSS")
    return drops


def full_rate_power(partition_mw, macro_total_mw, macro_count, macro_mw, ratio):
    """Return the partition's power and each window macro's power with its activity times ratio.

    The macros' Liberty power is their clock pins and leakage, which run every cycle whatever the
    traffic, so it stays. The standard cells and the stated power of each macro are taken as
    activity, all of it, which bounds the clock tree's and the flops' clock pins' share from above.
    """
    stated_mw = macro_count * macro_mw
    fixed_mw = macro_total_mw - stated_mw
    if fixed_mw < 0 or macro_total_mw > partition_mw:
        raise CannotRun(f"macro_power_mw {macro_total_mw:.2f} does not hold the {stated_mw:.2f} mW "
                        f"stated for {macro_count} window macros within power_mw {partition_mw:.2f}")
    active_mw = partition_mw - fixed_mw
    return fixed_mw + ratio * active_mw, ratio * macro_mw, fixed_mw, active_mw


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
    parser.add_argument("--sum-limit-pct", type=float, default=6.0,
                        help="both nets' drops, top and partition, at one point: 3%% a net")
    parser.add_argument("--bump-volts", type=float, default=0.672, help="VDD minus VSS at the bumps")
    parser.add_argument("--top-report", type=Path, required=True,
                        help="top sign-off report, whose power less the partitions and stated banks the top's cells share")
    parser.add_argument("--partition-count", type=int, default=4)
    parser.add_argument("--bank-mw", type=float, default=6.0)
    parser.add_argument("--macro-mw", type=float, default=3.0, help="each window macro of a partition")
    parser.add_argument("--segment-um", type=float, default=5.4)
    parser.add_argument("--top-sheet-ohm", type=float, default=0.4, help="M8 and M9 resistance a square")
    parser.add_argument("--full-rate", default="", help="partition instance taken at its full rate")
    parser.add_argument("--full-rate-ratio", type=float, default=2.0,
                        help="header rate at full rate over the workload's, one every 16 cycles against 32")
    arguments = parser.parse_args()

    started = time.monotonic()
    folder = arguments.folder
    try:
        sources = read_sources(arguments.bumps)
        partition_mw = read_partition_figure(arguments.partition_report, "power_mw")
        if arguments.full_rate:
            if not re.fullmatch(r"u_partition_\d+", arguments.full_rate):
                raise CannotRun(f"--full-rate {arguments.full_rate} names no partition instance (u_partition_N)")
            if not arguments.full_rate_ratio >= 1:
                raise CannotRun(f"--full-rate-ratio {arguments.full_rate_ratio} is below 1")
            macro_total_mw = read_partition_figure(arguments.partition_report, "macro_power_mw")
        own_drops = read_partition_drops(arguments.partition_report)

        # Take the top's own power from its sign-off report
        # The report's power holds the partitions' and the banks' stated power, and the banks' Liberty power,
        # which the own power keeps, spread over the top's cells by area.
        top_mw = read_partition_figure(arguments.top_report, "power_mw")
        logic_mw = top_mw - arguments.partition_count * partition_mw - 8 * arguments.bank_mw
        if logic_mw <= 0:
            raise CannotRun(f"top report {arguments.top_report} gives {top_mw:.2f} mW, which leaves the top's cells "
                            f"{logic_mw:.2f} mW after {arguments.partition_count} partitions and 8 banks")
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
        print(f"IR spread: {logic_mw:.2f} mW of the top's own from {top_mw:.2f} mW in {arguments.top_report}")
        print(f"IR spread: the partition's own drop {own_drops['VDD']:.3f}% VDD and {own_drops['VSS']:.3f}% VSS "
              f"from the same report")
        # A report of an older partition layout still gives a power, so it is only noted.
        for name in stale_layouts(arguments.partition_report):
            print(f"IR spread: note: the partition report was made on another {name}")

        # Read the window macros, then solve both cases
        environment = {
            "IR_PARTITION_ODB": str(arguments.partition), "IR_MACROS": str(folder / "macros.txt"),
            "IR_ODB": str(arguments.top), "IR_RESULTS": str(folder), "IR_SOURCES": str(folder / "sources.txt"),
            "IR_SUPPLY": str(arguments.supply), "IR_TOP_SHEET_OHM": str(arguments.top_sheet_ohm),
            "IR_PARTITION_MW": str(partition_mw), "IR_MACRO_MW": str(arguments.macro_mw),
            "IR_SEGMENT_UM": str(arguments.segment_um), "IR_LOGIC_MW": str(logic_mw),
            "IR_BANK_MW": str(arguments.bank_mw),
        }
        print("IR spread: reading the partition's window macros")
        run_layout(layout, ROOT / "scripts" / "ir_spread_macros.tcl", folder / "macros.log", environment)

        # Scale the full-rate partition's activity
        full_rate = None
        environment.update({"IR_FULL_RATE": "", "IR_FULL_RATE_MW": "0", "IR_FULL_RATE_MACRO_MW": "0",
                            "IR_FULL_RATE_RATIO": "1"})
        if arguments.full_rate:
            macro_count = sum(1 for line in (folder / "macros.txt").read_text().splitlines()
                              if line.startswith("macro "))
            full_mw, full_macro_mw, fixed_mw, active_mw = full_rate_power(
                partition_mw, macro_total_mw, macro_count, arguments.macro_mw, arguments.full_rate_ratio)
            full_rate = (arguments.full_rate, full_mw, full_macro_mw, fixed_mw, active_mw)
            environment.update({"IR_FULL_RATE": arguments.full_rate, "IR_FULL_RATE_MW": str(full_mw),
                                "IR_FULL_RATE_MACRO_MW": str(full_macro_mw),
                                "IR_FULL_RATE_RATIO": str(arguments.full_rate_ratio)})
            print(f"IR spread: {arguments.full_rate} at {arguments.full_rate_ratio:g} times the workload's rate: "
                  f"{fixed_mw:.2f} mW of macro clock pins and leakage stay, {active_mw:.2f} mW of activity scale, "
                  f"{full_mw:.2f} mW in all ({full_mw / partition_mw:.3f} times)")

        # Scale the full-rate partition's own drop with its power
        # Its sign-off ran at the workload only. The drop inside it is resistive, so it grows with the current.
        own_drops_of = {}
        if full_rate:
            scale = full_rate[1] / partition_mw
            own_drops_of[full_rate[0]] = {net: drop * scale for net, drop in own_drops.items()}
            print(f"IR spread: {full_rate[0]}'s own drop taken as {own_drops_of[full_rate[0]]['VDD']:.3f}% VDD and "
                  f"{own_drops_of[full_rate[0]]['VSS']:.3f}% VSS, {scale:.3f} times the report's")
        print("IR spread: solving the point and spread cases on both nets")
        log = run_layout(layout, ROOT / "scripts" / "ir_spread.tcl", folder / "ir_spread.log", environment)
        for line in log.splitlines():
            if line.startswith("IR spread:") or line.startswith("Percentage drop"):
                print(line)
        if "IR spread: solved" not in log:
            raise CannotRun(f"the solver did not finish, see {folder / 'ir_spread.log'}")
        with open(folder / "taps.csv", newline="") as file:
            taps = {row["tap"]: row for row in csv.DictReader(file)}
        with open(folder / "probes.csv", newline="") as file:
            probes = {row["probe"]: row for row in csv.DictReader(file)}
        if not probes:
            raise CannotRun(f"no bank supply pin was probed, see {folder / 'ir_spread.log'}")
        voltages = {(case, net): read_voltages(folder / f"{case}.{net}.voltages.csv") for case in CASES for net in NETS}
    except (CannotRun, subprocess.TimeoutExpired, OSError) as error:
        print(f"IR spread: FAIL: {error}")
        return 2

    # Judge each case and rail
    limit_mv = arguments.limit_pct / 100 * arguments.supply * 1000
    sum_limit_mv = arguments.sum_limit_pct / 100 * arguments.supply * 1000
    failures = []
    lines = [f"Top static drop, limit {arguments.limit_pct}% of {arguments.supply} V ({limit_mv:.1f} mV)",
             f"Both nets at one point, top and partition, limit {arguments.sum_limit_pct}% of {arguments.supply} V "
             f"({sum_limit_mv:.1f} mV), for {arguments.bump_volts:.3f} V from VDD to VSS at the bumps",
             f"Partition {partition_mw:.2f} mW, window macros {arguments.macro_mw} mW each, "
             f"top cells {logic_mw:.1f} mW by area, banks {arguments.bank_mw} mW each",
             f"Partition's own drop {own_drops['VDD']:.3f}% VDD and {own_drops['VSS']:.3f}% VSS, its worst anywhere "
             f"inside it in its sign-off, added at every tap of that partition"]
    if full_rate:
        name, full_mw, full_macro_mw, fixed_mw, active_mw = full_rate
        lines.append(f"Full rate: {name} at {arguments.full_rate_ratio:g} times the workload's header rate, "
                     f"{full_mw:.2f} mW ({fixed_mw:.2f} mW fixed, {active_mw:.2f} mW of activity scaled), "
                     f"window macros {full_macro_mw:.2f} mW each, its sequencer's cells scaled alike, "
                     f"own drop {own_drops_of[name]['VDD']:.3f}% VDD and {own_drops_of[name]['VSS']:.3f}% VSS "
                     f"scaled with its power")
    lines.append("")
    for case in CASES:
        for net in NETS:
            drops = [((arguments.supply - voltage) if net == "VDD" else voltage, name, x, y)
                     for name, x, y, voltage in voltages[(case, net)] if name not in probes]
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

            # Drop at each bank's supply pins
            by_bank = {}
            for name, _, _, voltage in voltages[(case, net)]:
                probe = probes.get(name)
                if probe is not None and probe["net"] == net:
                    by_bank.setdefault(probe["bank"], []).append((arguments.supply - voltage) if net == "VDD" else voltage)
            expected = {probe["bank"] for probe in probes.values() if probe["net"] == net}
            if set(by_bank) != expected:
                print(f"IR spread: FAIL: {case} {net} has no voltage at the pins of {sorted(expected - set(by_bank))}")
                return 2
            for bank, bank_drops in sorted(by_bank.items()):
                worst = max(bank_drops) * 1000
                mean = sum(bank_drops) / len(bank_drops) * 1000
                lines.append(f"         {bank}: pins worst {worst:5.2f} mV {worst / 10 / arguments.supply:5.2f}%, "
                             f"mean {mean:5.2f} mV over {len(bank_drops)} points")

        # Add both nets' drops at each instance, with its partition's own drop
        # A cell sees VDD minus VSS, so the two nets' drops add. The partition's own worst drop is added at
        # every tap of it, which bounds the drop inside it from above.
        top_drops = {net: {} for net in NETS}
        for net in NETS:
            for name, x, y, voltage in voltages[(case, net)]:
                drop = (arguments.supply - voltage) if net == "VDD" else voltage
                if name not in probes and drop >= top_drops[net].get(name, (-1.0,))[0]:
                    top_drops[net][name] = (drop, x, y)
        sums = []
        for name in top_drops["VDD"].keys() & top_drops["VSS"].keys():
            partition = taps[name]["partition"] if name in taps else None
            own = own_drops_of.get(partition, own_drops) if partition else {"VDD": 0.0, "VSS": 0.0}
            top = {net: top_drops[net][name][0] / arguments.supply * 100 for net in NETS}
            sums.append((top["VDD"] + top["VSS"] + own["VDD"] + own["VSS"], name, partition, top, own))
        if not sums:
            print(f"IR spread: FAIL: {case} has no instance with voltages on both nets")
            return 2
        total, name, partition, top, own = max(sums, key=lambda entry: entry[0])
        if partition:
            tap = taps[name]
            where = f"{tap['kind']} tap of {partition} row {tap['row']} ({float(tap['x']):.2f}, {float(tap['y']):.2f})"
        else:
            _, x, y = top_drops["VDD"][name]
            where = f"cell {name} ({x:.2f}, {y:.2f})"
        cell_volts = arguments.bump_volts - total / 100 * arguments.supply
        verdict = "FAIL" if total > arguments.sum_limit_pct else "pass"
        summary = (f"IR spread: {case} model, both rails at {where}: VDD {top['VDD']:.2f}% + VSS {top['VSS']:.2f}% (top) "
                   f"+ partition {own['VDD']:.2f}% + {own['VSS']:.2f}% = {total:.2f}% of {arguments.supply} V, "
                   f"cells see at least {cell_volts:.3f} V for {arguments.bump_volts:.3f} V at the bumps: {verdict}")
        lines.append(summary)
        if verdict == "FAIL":
            failures.append(f"{case} model, both rails, {total:.2f}% ({total / 100 * arguments.supply * 1000:.2f} mV) "
                            f"at {where} is over {arguments.sum_limit_pct}% ({sum_limit_mv:.1f} mV)")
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
