#!/usr/bin/env python3
# Sign-off run excerpt for the run records

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CHECK_LINE = re.compile(r"^(signoff \S+:|PASS |FAIL |N/A |OPEN |\s+note: |figures: |SIGNOFF )")
ITEM_CHECKS = ("slack", "ir", "power", "mutants", "goals", "levels")


def main():
    parser = argparse.ArgumentParser(description="Shorten a sign-off run to its check lines and main items")
    parser.add_argument("--log", required=True, type=Path, help="what the run printed")
    parser.add_argument("--report", required=True, type=Path, help="the run's report.json")
    parser.add_argument("--title", required=True)
    parser.add_argument("--command", required=True, help="the command that made the run")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    for path in (arguments.log, arguments.report):
        if not path.is_file() or path.stat().st_size == 0:
            print(f"Sign-off excerpt: FAIL: {path} is missing or empty")
            return 1
    build = (ROOT / "build").resolve()
    lines = [line.replace(str(build), "build") for line in arguments.log.read_text().splitlines()
             if CHECK_LINE.match(line)]
    if not lines or not lines[-1].startswith("SIGNOFF "):
        print(f"Sign-off excerpt: FAIL: {arguments.log} has no verdict line")
        return 1
    try:
        checks = json.loads(arguments.report.read_text())["checks"]
    except (ValueError, KeyError, TypeError):
        print(f"Sign-off excerpt: FAIL: {arguments.report} has no checks")
        return 1
    items = []
    for name in ITEM_CHECKS:
        for item in checks.get(name, {}).get("items", []):
            items.append(f"{name:<8} {item.get('status')} {item.get('name')}: {item.get('text')}")

    text = [arguments.title, "", arguments.command,
            f"(written by scripts/signoff_excerpt.py: the run's check lines and notes, with the items of "
            f"{', '.join(ITEM_CHECKS)} from report.json)", ""]
    text += lines + [""] + items
    arguments.out.write_text("\n".join(text) + "\n")
    print(f"Sign-off excerpt: {arguments.out}, {len(lines)} check lines and {len(items)} items")
    return 0


if __name__ == "__main__":
    sys.exit(main())
