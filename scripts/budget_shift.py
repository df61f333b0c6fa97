#!/usr/bin/env python3
"""Budget shift between two rounds of partition budgets."""
import argparse
import re
import sys

DELAY = re.compile(r"set_(input|output)_delay\s+\S+\s+-(max|min)\s+(-?[\d.]+)\s+\[get_ports \{([^}]+)\}\]")
BOUND = re.compile(r"set_max_delay\s.*-from \[get_ports \{(\S+)\}\]\s+-to \[get_ports \{(\S+)\}\]\s+(-?[\d.]+)")
LOAD = re.compile(r"set_load\s+((?:-\w+\s+)*)(-?[\d.]+)\s+\[get_ports \{(\S+)\}\]")


def read_budgets(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            match = DELAY.search(line)
            if match:
                direction, side, value, port = match.groups()
                # Skip the grouped overrides that the layout reads in place of the figures
                if " " not in port.strip():
                    figures[(direction, side, port)] = float(value)
                continue
            match = LOAD.search(line)
            if match:
                flags, value, port = match.groups()
                figures[("load fF", flags.strip() or "both", port)] = float(value)
                continue
            match = BOUND.search(line)
            if match:
                source, sink, value = match.groups()
                figures[("bound", "max", f"{source.strip()} to {sink.strip()}")] = float(value)
    if not figures:
        raise SystemExit(f"budget_shift: no budget lines read from {path}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", type=int, default=10)
    arguments = parser.parse_args()
    before = read_budgets(arguments.before)
    after = read_budgets(arguments.after)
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
    print(f"{'figure':<16} {'count':>5} {'mean move':>10} {'largest move':>13}")
    for (direction, side), values in sorted(kinds.items()):
        largest = max(values, key=abs)
        print(f"{direction + ' ' + side:<16} {len(values):>5} {sum(values) / len(values):>+10.1f} {largest:>+13.1f}")
    print(f"largest moves:")
    for _, move, key in sorted(moves, reverse=True)[: arguments.top]:
        print(f"  {move:+7.1f} ps  {key[0]} {key[1]} {key[2]}: {before[key]:.1f} -> {after[key]:.1f}")


if __name__ == "__main__":
    main()
