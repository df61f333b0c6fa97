#!/usr/bin/env python3
# Top power by cell class

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

# Classes of the buffer report's class list, in the order of the table
CLASSES = ("clock tree", "clock gates", "flops", "logic", "repeaters on long nets", "hold buffers", "port buffers",
           "timing repair on short nets", "other buffers", "tie cells", "banks", "physical", "partitions")
UNPOWERED = ("physical", "partitions")
POWER_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = ("power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw")
PARTITION_NOTE = re.compile(r"each xfr_partition counts with the (\d+(?:\.\d*)?) mW of its own run")

# Totals must agree with the sign-off figures within this much
TOLERANCE_MW = 0.1


class Mismatch(Exception):
    pass


def read_lines(path, header, fields):
    """Return the split lines of a tab-separated file after checking its header."""
    if not path.is_file():
        raise Mismatch(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != header:
        raise Mismatch(f"{path} does not begin with the header {header!r}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        parts = line.split("\t")
        if len(parts) != fields or not parts[0]:
            raise Mismatch(f"{path} line {number} cannot be read: {line!r}")
        rows.append((number, parts))
    return rows


def read_classes(path):
    classes = {}
    for number, (instance, name) in read_lines(path, "instance\tclass", 2):
        if name not in CLASSES:
            raise Mismatch(f"{path} line {number} gives {instance} the unknown class {name!r}")
        if instance in classes:
            raise Mismatch(f"{path} line {number} lists {instance} a second time")
        classes[instance] = name
    return classes


def read_power(path):
    """Return each instance's cell and total power in mW."""
    power = {}
    for number, parts in read_lines(path, "\t".join(POWER_COLUMNS), len(POWER_COLUMNS)):
        instance, cell = parts[:2]
        try:
            values = [float(value) for value in parts[2:]]
        except ValueError:
            raise Mismatch(f"{path} line {number} has a power that is not a number: {parts[2:]}")
        if not all(math.isfinite(value) for value in values):
            raise Mismatch(f"{path} line {number} has a power that is not finite: {parts[2:]}")
        if instance in power:
            raise Mismatch(f"{path} line {number} lists {instance} a second time")
        power[instance] = (cell, values[3] * 1e3)
    return power


def read_report(path):
    """Return the sign-off figures and the partition power that the report's notes state, if they do."""
    if not path.is_file():
        raise Mismatch(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
        figures = report["figures"]
    except (ValueError, KeyError, TypeError):
        raise Mismatch(f"{path} has no figures")
    for name in FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            raise Mismatch(f"{path} has no figures.{name}")
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    stated = [float(match[1]) for note in notes if (match := PARTITION_NOTE.search(str(note)))]
    return figures, stated[0] if stated else None


def read_macro_power(path):
    if not path.is_file():
        raise Mismatch(f"{path} is missing")
    try:
        return tomllib.loads(path.read_text()).get("power", {}).get("macro_mw", {})
    except tomllib.TOMLDecodeError as error:
        raise Mismatch(f"{path} cannot be read: {error}")


def check_close(name, value, expected):
    if abs(value - expected) > TOLERANCE_MW:
        raise Mismatch(f"{name} is {value:.3f} mW, but the sign-off report gives {expected:.3f} mW")


def share_power(classes, power, figures, partition_note, macro_mw):
    """Sum the power of each class and derive the partitions' and the top's own power."""
    unclassed = sorted(instance for instance in power if instance not in classes)
    if unclassed:
        raise Mismatch(f"{len(unclassed)} instances of the power table have no class, first {unclassed[0]}")
    unlisted = sorted(instance for instance, name in classes.items() if instance not in power and name not in UNPOWERED)
    if unlisted:
        raise Mismatch(f"{len(unlisted)} instances of the class list are not in the power table, first {unlisted[0]}")

    # Sum each class
    cells = {name: 0 for name in CLASSES}
    sums = {name: 0.0 for name in CLASSES}
    for instance, name in classes.items():
        cells[name] += 1
        sums[name] += power[instance][1] if instance in power else 0.0
    if sums["partitions"]:
        raise Mismatch(f"the power table gives the partitions {sums['partitions']:.3f} mW, which the sign-off "
                       "report already holds in macro_power_mw")
    table_mw = sum(sums.values())
    check_close("the power table's total", table_mw,
                figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"])

    # Take the banks' stated power from the limits, by cell
    stated_mw = 0.0
    for instance, name in classes.items():
        if name == "banks":
            stated_mw += float(macro_mw.get(power[instance][0], 0.0))

    # Derive the partitions from the macro power
    # Sign-off books each bank twice in macro_power_mw, once with its Liberty power and once with its
    # stated power, so both come off before the rest is taken as the partitions'.
    partitions_mw = figures["macro_power_mw"] - stated_mw - sums["banks"]
    if partitions_mw < -TOLERANCE_MW:
        raise Mismatch(f"macro_power_mw {figures['macro_power_mw']:.3f} holds less than the banks' "
                       f"{stated_mw:.3f} mW stated and {sums['banks']:.3f} mW in the power table")
    if partition_note is not None:
        # The note is rounded to 0.1 mW a partition.
        if abs(partitions_mw - partition_note * cells["partitions"]) > 0.05 * cells["partitions"] + TOLERANCE_MW:
            raise Mismatch(f"the partitions take {partitions_mw:.3f} mW of macro_power_mw, but the sign-off "
                           f"report counts {cells['partitions']} of {partition_note} mW each")
    own_mw = figures["power_mw"] - partitions_mw - stated_mw
    check_close("the top's own power in the power table", table_mw, own_mw)
    return cells, sums, own_mw, partitions_mw, stated_mw


def write_table(cells, sums, own_mw, partitions_mw, stated_mw, figures, partition_note, sources):
    lines = ["Power of tanana_xfr by cell class, sign-off workload at TT", ""]
    lines += [f"{label}: {path}" for label, path in sources] + [""]
    lines.append(f"{'class':<30} {'cells':>7} {'mW':>9} {'of own':>7}")
    for name in CLASSES:
        if name == "partitions" or (name == "other buffers" and not cells[name]):
            continue
        lines.append(f"{name:<30} {cells[name]:>7d} {sums[name]:>9.3f} {100 * sums[name] / own_mw:>6.1f}%")
    own_cells = sum(cells.values()) - cells["partitions"]
    lines.append(f"{'own power of the top':<30} {own_cells:>7d} {own_mw:>9.3f} {100.0:>6.1f}%")
    lines.append("")
    lines.append(f"{'partitions':<30} {cells['partitions']:>7d} {partitions_mw:>9.3f}")
    lines.append(f"{'banks, stated power':<30} {cells['banks']:>7d} {stated_mw:>9.3f}")
    lines.append(f"{'total (power_mw)':<30} {'':>7} {figures['power_mw']:>9.3f}")
    lines.append("")
    lines.append("The banks' row holds their Liberty power. Their stated power is counted beside it, as sign-off does.")
    if partition_note is None:
        lines.append("The partitions' power is macro_power_mw less both bank figures. The report states none.")
    else:
        lines.append(f"The partitions' power is macro_power_mw less both bank figures, "
                     f"{partitions_mw / cells['partitions']:.3f} mW each, and the report states {partition_note} mW.")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Top power by cell class")
    parser.add_argument("--classes", type=Path, required=True, help="class list of the buffer report")
    parser.add_argument("--instances", type=Path, required=True, help="sign-off power table, instances.tsv")
    parser.add_argument("--report", type=Path, required=True, help="sign-off report.json of the top")
    parser.add_argument("--limits", type=Path, required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--out", type=Path, help="file for the table")
    arguments = parser.parse_args()

    try:
        classes = read_classes(arguments.classes)
        print(f"Power by class: {len(classes)} instances classed in {arguments.classes}")
        power = read_power(arguments.instances)
        print(f"Power by class: {len(power)} instances in {arguments.instances}")
        figures, partition_note = read_report(arguments.report)
        print(f"Power by class: power_mw {figures['power_mw']:.3f}, macro_power_mw {figures['macro_power_mw']:.3f} "
              f"in {arguments.report}")
        macro_mw = read_macro_power(arguments.limits)
        results = share_power(classes, power, figures, partition_note, macro_mw)
    except Mismatch as error:
        print(f"Power by class: FAIL: {error}")
        return 1

    sources = [("Class list", arguments.classes), ("Power table", arguments.instances),
               ("Sign-off report", arguments.report), ("Limits", arguments.limits)]
    table = write_table(*results, figures, partition_note, sources)
    print(table, end="")
    if arguments.out:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.write_text(table)
        print(f"Power by class: written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
