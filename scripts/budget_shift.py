#!/usr/bin/env python3
"""Budget shift between two rounds of partition budgets."""
import argparse
import re
import sys

DELAY = re.compile(r"^\s*set_(input|output)_delay\s+\S+\s+-(max|min)\s+(-?[\d.]+)\s+\[get_ports \{([^}]+)\}\]$")
BOUND = re.compile(r"^\s*set_max_delay\s.*-from \[get_ports \{(\S+)\}\]\s+-to \[get_ports \{(\S+)\}\]\s+(-?[\d.]+)$")
LOAD = re.compile(r"^\s*set_load\s+((?:-\w+\s+)*)(-?[\d.]+)\s+\[get_ports \{(\S+)\}\]$")
DRIVER = re.compile(r"^\s*set_driving_cell\s+((?:-min\s+|-max\s+)?)-lib_cell (\S+) -pin \S+ \[get_ports \{(\S+)\}\]$")
SECTION = re.compile(r'^\s*(?:\} else)?if \{\$::budget_section eq "(\w+)"\} \{$')
# Files written before the shift sections held the functional delays in a plain else branch
OLD_DELAYS = re.compile(r"^\} else \{$")

# Lines that only open or close a block
BLOCK = re.compile(r"^\s*(\}|if \{!\[info exists ::port_drivers\] \|\| \$::port_drivers\} \{"
                   r"|if \{\[info exists ::scan_enable_free\] && \$::scan_enable_free\} \{)$")

# Sections of a budgets file, and the name that each gives its figures
SECTIONS = {"boundary": "", "delays": "", "shift_boundary": "shift ", "shift": "shift "}


def read_budgets(path):
    """Read every figure of a budgets file by section, and stop at any line that is not understood."""
    figures = {}
    drivers = {}
    section = None
    try:
        handle = open(path)
    except OSError as error:
        raise SystemExit(f"budget_shift: cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.lstrip().startswith("#") or BLOCK.match(text):
                continue
            if OLD_DELAYS.match(text) and section == "boundary":
                section = "delays"
                continue
            match = SECTION.match(text)
            if match:
                section = match.group(1)
                if section not in SECTIONS:
                    raise SystemExit(f"budget_shift: {path}:{number}: unknown section {section}")
                continue
            if section is None:
                raise SystemExit(f"budget_shift: {path}:{number}: a figure outside any section: {text.strip()}")
            mode = SECTIONS[section]
            match = DELAY.match(text)
            if match:
                direction, side, value, port = match.groups()
                # Skip the grouped overrides that the layout reads in place of the figures
                if " " not in port.strip():
                    figures[(mode + direction, side, port)] = float(value)
                continue
            match = LOAD.match(text)
            if match:
                flags, value, port = match.groups()
                figures[(mode + "load fF", flags.strip() or "both", port)] = float(value)
                continue
            match = BOUND.match(text)
            if match:
                source, sink, value = match.groups()
                figures[(mode + "bound", "max", f"{source.strip()} to {sink.strip()}")] = float(value)
                continue
            match = DRIVER.match(text)
            if match:
                side, cell, port = match.groups()
                drivers[(mode + "driver", side.strip(" -") or "both", port)] = cell
                continue
            raise SystemExit(f"budget_shift: {path}:{number}: line not understood: {text.strip()}")
    if not figures:
        raise SystemExit(f"budget_shift: no budget lines read from {path}")
    return figures, drivers


def sections(path):
    """Count the figures of each kind, and fail where the shift section has no least delay."""
    figures, drivers = read_budgets(path)
    counts = {}
    for key in list(figures) + list(drivers):
        counts[key[:2]] = counts.get(key[:2], 0) + 1
    print(f"{'figure':<24} {'count':>5}")
    for (kind, side), count in sorted(counts.items()):
        print(f"{kind + ' ' + side:<24} {count:>5}")
    least = [key for key in figures if key[0] in ("shift input", "shift output") and key[1] == "min"]
    if not least:
        print(f"budget_shift: {path} has no least delay in shift")
        sys.exit(1)
    print(f"budget_shift: {len(least)} least delays in shift in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after", nargs="?")
    parser.add_argument("--top", type=int, default=10)
    parser.add_argument("--sections", action="store_true", help="count the figures of one file by section")
    arguments = parser.parse_args()
    if arguments.sections:
        if arguments.after:
            parser.error("--sections takes one file")
        sections(arguments.before)
        return
    if not arguments.after:
        parser.error("two budgets files are compared")
    before, before_drivers = read_budgets(arguments.before)
    after, after_drivers = read_budgets(arguments.after)
    missing = sorted(set(before) ^ set(after))
    if missing:
        print(f"budget_shift: {len(missing)} figures are in one round only, first {missing[0]}")
        sys.exit(1)

    # Summarize the moves by kind
    kinds = {}
    moves = []
    for key in sorted(before):
        move = after[key] - before[key]
        moves.append((abs(move), move, key))
        kinds.setdefault(key[:2], []).append(move)
    print(f"{'figure':<22} {'count':>5} {'mean move':>10} {'largest move':>13}")
    for (direction, side), values in sorted(kinds.items()):
        largest = max(values, key=abs)
        print(f"{direction + ' ' + side:<22} {len(values):>5} {sum(values) / len(values):>+10.1f} {largest:>+13.1f}")
    changed = sorted(key for key in set(before_drivers) & set(after_drivers) if before_drivers[key] != after_drivers[key])
    print(f"drivers changed: {len(changed)} of {len(set(before_drivers) & set(after_drivers))}")
    print(f"largest moves:")
    for _, move, key in sorted(moves, reverse=True)[: arguments.top]:
        print(f"  {move:+7.1f} ps  {key[0]} {key[1]} {key[2]}: {before[key]:.1f} -> {after[key]:.1f}")


if __name__ == "__main__":
    main()
