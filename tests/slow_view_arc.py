#!/usr/bin/env python3
# Slowed copy of a timing view

import argparse
import re
import shutil
import sys
from pathlib import Path

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def group_end(text, start):
    """Return the index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("the view ends inside a group")


def slow_tables(group, amount):
    """Add the amount to every value of the group's cell_rise and cell_fall tables."""
    def add(match):
        values = NUMBER.sub(lambda number: f"{float(number.group(0)) + amount:g}", match.group(2))
        return match.group(1) + values

    tables = 0
    for kind in ("cell_rise", "cell_fall"):
        pattern = re.compile(rf"({kind}\s*\([^)]*\)\s*\{{\s*values\s*)(\([^;]*\))", re.S)
        group, count = pattern.subn(add, group)
        tables += count
    return group, tables


def main():
    parser = argparse.ArgumentParser(description="Copy a folder of views with one port's clocked arcs slowed")
    parser.add_argument("source", type=Path, help="folder of views to copy")
    parser.add_argument("destination", type=Path, help="new folder, which must not exist")
    parser.add_argument("--view", required=True, help="Liberty file in the folder to edit")
    parser.add_argument("--pin", required=True, help="output pin or bus whose arcs are slowed")
    parser.add_argument("--clock", required=True, help="related pin of the arcs")
    parser.add_argument("--add", required=True, type=float, help="time added to each delay, in the view's unit")
    arguments = parser.parse_args()

    # Copy the folder and read the view
    print(f"copying {arguments.source} to {arguments.destination}")
    shutil.copytree(arguments.source, arguments.destination)
    path = arguments.destination / arguments.view
    text = path.read_text()

    # Find the pin or bus
    header = re.compile(rf'^\s*(?:pin|bus)\s*\(\s*"?{re.escape(arguments.pin)}"?\s*\)\s*\{{', re.M)
    found = header.search(text)
    if not found:
        print(f"slow_view_arc: FAIL: {arguments.view} has no pin or bus {arguments.pin}")
        return 1
    start = found.start()
    end = group_end(text, start)
    body = text[start:end]

    # Slow each clocked timing group of it
    groups = 0
    tables = 0
    edited = body
    for match in reversed(list(re.finditer(r"timing\s*\(\s*\)\s*\{", body))):
        group = body[match.start():group_end(body, match.start())]
        related = re.search(r'related_pin\s*:\s*"?([^";\s]+)"?\s*;', group)
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
        if not related or related.group(1) != arguments.clock or not kind or kind.group(1) not in ("rising_edge", "falling_edge"):
            continue
        slowed, count = slow_tables(group, arguments.add)
        edited = edited[:match.start()] + slowed + edited[match.start() + len(group):]
        groups += 1
        tables += count
    if not tables:
        print(f"slow_view_arc: FAIL: {arguments.pin} has no arc from {arguments.clock} in {arguments.view}")
        return 1
    path.write_text(text[:start] + edited + text[end:])
    print(f"slowed {tables} tables in {groups} arcs from {arguments.clock} to {arguments.pin} by {arguments.add:g} in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
