#!/usr/bin/env python3
# Reset arcs of a timing view

import argparse
import re
import sys
from pathlib import Path

TEMPLATE = re.compile(r"^  lu_table_template\((\w+)\) \{\n.*?^  \}\n", re.S | re.M)
PIN = re.compile(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}\n', re.S | re.M)
GROUP = re.compile(r"^      timing\(\) \{\n.*?^      \}\n", re.S | re.M)


class BadView(Exception):
    pass


def read(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise BadView(f"{path} is missing or empty")
    return path.read_text()


def attribute(group, name):
    found = re.search(rf"^\s*{name} : \"?([^\";]+)\"?;", group, re.M)
    return found.group(1) if found else None


def pins(text):
    return {match.group(1): match for match in PIN.finditer(text)}


def reset_groups(text, resets):
    """Return each output pin's combinational groups from a reset port, with the templates they use."""
    found = {}
    for name, match in pins(text).items():
        for group in GROUP.findall(match.group(2)):
            if attribute(group, "related_pin") in resets and attribute(group, "timing_type") == "combinational":
                found.setdefault(name, []).append(group)
    return found


def as_reset_arc(pin, group):
    """Turn a combinational group through a synchronizer's clear into a preset or clear arc."""
    sense = attribute(group, "timing_sense")
    rises = "cell_rise(" in group
    falls = "cell_fall(" in group
    if sense == "positive_unate" and falls and not rises:
        kind = "clear"
    elif sense == "negative_unate" and rises and not falls:
        kind = "preset"
    else:
        raise BadView(f"arc from {attribute(group, 'related_pin')} to {pin} is {sense} with "
                      f"{'rise ' if rises else ''}{'fall' if falls else ''}, neither a clear nor a preset")
    return kind, group.replace("timing_type : combinational;", f"timing_type : {kind};")


def main():
    parser = argparse.ArgumentParser(description="Write the reset-to-output arcs of one model into another")
    parser.add_argument("--view", required=True, type=Path, help="view to complete, written over")
    parser.add_argument("--reset-model", required=True, type=Path,
                        help="model of the same corner written with preset and clear arcs timed")
    parser.add_argument("--reset", action="append", required=True, help="asynchronous reset port, active low")
    arguments = parser.parse_args()

    try:
        view = read(arguments.view)
        model = read(arguments.reset_model)
        templates = {match.group(1): match.group(0) for match in TEMPLATE.finditer(model)}
        view_pins = pins(view)

        # Each reset port's own checks are its synchronizers' recovery
        recovery = 0
        for reset in arguments.reset:
            if reset not in view_pins:
                raise BadView(f"{arguments.view} has no pin {reset}")
            body = view_pins[reset].group(2)
            groups = GROUP.findall(body)
            if not groups:
                raise BadView(f"{reset} has no arc in {arguments.view}")
            for group in groups:
                if attribute(group, "timing_type") != "setup_rising":
                    raise BadView(f"{reset} has a {attribute(group, 'timing_type')} arc, where only the "
                                  "synchronizers' recovery was expected")
            recovery += len(groups)
            view = view.replace(body, body.replace("timing_type : setup_rising;", "timing_type : recovery_rising;"), 1)

        # Copy the reset arcs of each output, with their templates under names of their own
        found = reset_groups(model, arguments.reset)
        if not found:
            raise BadView(f"{arguments.reset_model} has no arc from {', '.join(arguments.reset)} to an output")
        used = set()
        kinds = {"clear": 0, "preset": 0}
        view_pins = pins(view)
        for pin in sorted(found):
            if pin not in view_pins:
                raise BadView(f"{arguments.view} has no pin {pin}")
            if reset_groups(view_pins[pin].group(0) + "", arguments.reset):
                raise BadView(f"{pin} already has a combinational arc from a reset in {arguments.view}")
            arcs = []
            for group in found[pin]:
                kind, arc = as_reset_arc(pin, group)
                kinds[kind] += 1
                for template in re.findall(r"\((template_\d+)\)", arc):
                    used.add(template)
                arc = re.sub(r"\((template_\d+)\)", r"(reset_\1)", arc)
                arcs.append(arc)
            block = view_pins[pin].group(0)
            view = view.replace(block, block[:-len("    }\n")] + "".join(arcs) + "    }\n", 1)
            view_pins = pins(view)
        missing = sorted(used - set(templates))
        if missing:
            raise BadView(f"{arguments.reset_model} lacks the templates {', '.join(missing)}")
        last = list(TEMPLATE.finditer(view))[-1]
        added = "".join(templates[name].replace(f"({name})", f"(reset_{name})", 1) for name in sorted(used))
        view = view[:last.end()] + added + view[last.end():]
    except BadView as error:
        print(f"Reset arcs: FAIL: {error}")
        return 1

    arguments.view.write_text(view)
    print(f"Reset arcs: {arguments.view.name}: {kinds['clear']} clear and {kinds['preset']} preset arcs "
          f"on {len(found)} outputs ({', '.join(sorted(found))}), {recovery} recovery arcs on "
          f"{', '.join(arguments.reset)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
