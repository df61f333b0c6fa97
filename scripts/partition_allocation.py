#!/usr/bin/env python3
"""Partition budgets from the allocation of each boundary path between the levels."""
import argparse
import csv
import math
import os
import re
import sys

# Guard band between the two levels' shares of a path, in ps
GUARD_BAND = 20.0

# Functional clock of both levels, in ps
PERIOD = 840.0
SETUP_UNCERTAINTY = 25.0
HOLD_UNCERTAINTY = 8.0

# Corners and sides of the frame columns, which give where the top's share starts from the partition's clock pin
FRAMES = [("SS", "max"), ("SS", "min"), ("FF", "max"), ("FF", "min")]
COLUMNS = ["port", "direction", "driver", "load_max_ff", "load_min_ff", "top_max_ps", "top_min_ps"] + \
    [f"frame_{corner.lower()}_{side}_ps" for corner, side in FRAMES]

# A port's own delays stand four spaces in; the layout's grouped overrides stand deeper
DELAY = re.compile(r"^    set_(input|output)_delay\s+\S+\s+-(max|min)\s+(-?[\d.]+)\s+\[get_ports \{([^} ]+)\}\]")
BOUND = re.compile(r"set_max_delay\s.*-from \[get_ports \{(\S+)\}\]\s+-to \[get_ports \{(\S+)\}\]\s+(-?[\d.]+)")
DRIVER = re.compile(r"set_driving_cell -lib_cell (\S+) -pin (\S+) \[get_ports \{([^}]+)\}\]")
LOAD = re.compile(r"set_load\s+(?:-(max|min)\s+)?([\d.]+)\s+\[get_ports \{([^}]+)\}\]")
SECTION = re.compile(r'budget_section eq "(\w+)"')


def dictionary_key(name):
    """Order names as Tcl's lsort -dictionary does: numbers by value, letters without case."""
    return [(0, int(part), "") if part.isdigit() else (1, 0, part.lower()) for part in re.split(r"(\d+)", name)]


def ceil_tenth(value):
    return math.ceil(round(value * 10, 6)) / 10.0


def floor_tenth(value):
    return math.floor(round(value * 10, 6)) / 10.0


def read_budgets(path):
    """Read a budgets file: drivers, loads, each port's delays and each straight path's bound.

    The shift sections are left out, because the allocation splits the functional paths only.
    """
    drivers, input_loads, output_loads, delays, bounds = {}, {}, {}, {}, {}
    section = None
    with open(path) as handle:
        for line in handle:
            match = SECTION.search(line)
            if match:
                section = match.group(1)
                continue
            if section and section.startswith("shift"):
                continue
            match = DRIVER.search(line)
            if match:
                cell, pin, port = match.groups()
                drivers[port] = f"{cell}/{pin}"
                continue
            match = LOAD.search(line)
            if match:
                side, value, port = match.groups()
                if side:
                    output_loads.setdefault(port, {})[side] = value
                else:
                    input_loads[port] = value
                continue
            match = DELAY.search(line)
            if match:
                direction, side, value, port = match.groups()
                delays.setdefault(port, {"direction": direction})[side] = float(value)
                continue
            match = BOUND.search(line)
            if match:
                source, sink, value = match.groups()
                bounds[(source, sink)] = float(value)
    if not delays:
        sys.exit(f"partition_allocation: no budgets read from {path}")
    return drivers, input_loads, output_loads, delays, bounds


def read_slack(path):
    """Read a port slack file: the least slack of each port and straight path over both corners."""
    ports, straight = {}, {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "port":
                _, name, direction, corner, side, slack = fields
                key = (name, side)
                ports[key] = min(ports.get(key, float("inf")), float(slack))
            elif fields[0] == "through":
                _, source, sink, corner, side, slack = fields
                straight[(source, sink)] = min(straight.get((source, sink), float("inf")), float(slack))
    return ports, straight


def read_reference(path):
    """Read the partition's reference terms: each port's term and driver delay, and the reference register."""
    terms, references = {}, {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "port":
                name, direction, corner, side, term = fields[1:6]
                driver_delay = float(fields[6]) if len(fields) > 6 else 0.0
                terms[(name, corner, side)] = (float(term), driver_delay)
            elif fields[0] == "reference":
                corner, pin, early, late, mean = fields[1:6]
                references[corner] = (float(early), float(late))
    return terms, references


def freeze(arguments):
    """Split each path's slack between the levels and write the allocation table."""
    drivers, input_loads, output_loads, committed, committed_bounds = read_budgets(arguments.committed)
    _, _, _, measured, measured_bounds = read_budgets(arguments.measured)
    slacks, straight_slacks = read_slack(arguments.slack)
    terms, references = read_reference(arguments.reference)
    half_guard = GUARD_BAND / 2

    # Split each port's slack evenly, from the top's measured time and the partition's slack
    # The partition's slack was taken against the committed budgets, so it moves by the difference between them
    # and the measured ones, which is the slack of the flat path in the budgets' terms.
    rows = []
    kept = []
    for name in sorted(set(drivers) | set(output_loads), key=dictionary_key):
        direction = "input" if name in drivers else "output"
        row = {"port": name, "direction": direction, "driver": drivers.get(name, ""),
               "load_max_ff": input_loads[name] if direction == "input" else output_loads[name]["max"],
               "load_min_ff": "" if direction == "input" else output_loads[name]["min"],
               "top_max_ps": "", "top_min_ps": "", **{column: "" for column in COLUMNS[7:]}}
        if name in measured:
            if name not in committed:
                sys.exit(f"partition_allocation: {name} has a measured budget but no committed one")
            top = measured[name]
            if (name, "max") in slacks and (name, "min") in slacks:
                late_slack = slacks[(name, "max")] - (top["max"] - committed[name]["max"])
                early_slack = slacks[(name, "min")] + (top["min"] - committed[name]["min"])
                row["top_max_ps"] = f"{ceil_tenth(top['max'] + late_slack / 2 - half_guard):.1f}"
                row["top_min_ps"] = f"{floor_tenth(top['min'] - early_slack / 2 + half_guard):.1f}"
            else:
                kept.append(name)
                row["top_max_ps"] = f"{top['max']:.1f}"
                row["top_min_ps"] = f"{top['min']:.1f}"
            for column, (corner, side) in zip(COLUMNS[7:], FRAMES):
                if (name, corner, side) not in terms:
                    sys.exit(f"partition_allocation: the partition reference has no {side} term of {name} at {corner}")
                row[column] = f"{terms[(name, corner, side)][0]:.1f}"
        rows.append(row)

    # Split each straight path's slack the same way
    # Its figure is the time that the top leaves the partition from its driver's input to the output pin, counted
    # from the late arrival of the reference register at SS, so the bound is that figure plus both port delays.
    for (source, sink), bound in sorted(measured_bounds.items()):
        figure = bound - measured[source]["max"] - measured[sink]["max"]
        committed_figure = committed_bounds[(source, sink)] - committed[source]["max"] - committed[sink]["max"]
        slack = straight_slacks[(source, sink)] + figure - committed_figure
        row = {column: "" for column in COLUMNS}
        row.update({"port": sink, "direction": "through", "driver": source,
                    "top_max_ps": f"{floor_tenth(figure - slack / 2 + half_guard):.1f}"})
        for corner in ["SS", "FF"]:
            row[f"frame_{corner.lower()}_max_ps"] = f"{references[corner][1] + terms[(source, corner, 'max')][1]:.1f}"
        rows.append(row)

    with open(arguments.table, "w", newline="") as handle:
        handle.write("# Partition port allocation\n")
        writer = csv.DictWriter(handle, COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"Allocation: {len(rows)} rows written to {arguments.table}, "
          f"{len(kept)} ports without a partition path kept at the top's time")


def read_table(path):
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    if not rows or list(rows[0]) != COLUMNS:
        sys.exit(f"partition_allocation: {path} does not have the columns {', '.join(COLUMNS)}")
    return rows


def port_kind(name, direction):
    place = "Microengine" if name.startswith("me_") else "Spine"
    return f"{place} {direction}s"


def write_budgets(rows, path, table, port_file, shares_file):
    """Write the partition's budgets in the format that its constraints read."""
    ports = [row for row in rows if row["direction"] != "through"]
    budgets = {row["port"]: (float(row["top_max_ps"]) + GUARD_BAND, float(row["top_min_ps"]) - GUARD_BAND)
               for row in ports if row["top_max_ps"]}
    lines = [f"# Partition port budgets, generated by scripts/partition_allocation.py from {table}",
             "# Rebuild them with make budgets rather than editing this file. The same run writes their sign-off",
             f"# entries into {port_file} and the top's shares into {shares_file}.",
             "",
             "# Each delay counts from the mean clock arrival at the partition's registers. It is the top's share of the",
             f"# path, with the guard band of {GUARD_BAND:.0f} ps added to a largest delay and taken off a least one. An input's delay",
             "# ends at the input of its driver below, whose delay the partition's timing adds. The partition's",
             "# constraints read the drivers and loads before the budgets' reference register is chosen, and then",
             "# the functional budgets. Scan shift keeps a least delay of 0 at every port, as this file has no shift section.",
             "",
             'if {$::budget_section eq "boundary"} {',
             "    # Drivers of the top at each input pin, with the top's load beyond the pin",
             "    if {![info exists ::port_drivers] || $::port_drivers} {"]
    for row in ports:
        if row["direction"] == "input":
            cell, pin = row["driver"].split("/")
            lines.append(f"        set_driving_cell -lib_cell {cell} -pin {pin} [get_ports {{{row['port']}}}]")
    lines += ["    }", "", "    # Outside load of each input, which the driver sees beside the partition's own"]
    lines += [f"    set_load {row['load_max_ff']} [get_ports {{{row['port']}}}]" for row in ports
              if row["direction"] == "input"]
    lines += ["", "    # Load of the top at each output pin"]
    for row in ports:
        if row["direction"] == "output":
            lines.append(f"    set_load -max {row['load_max_ff']} [get_ports {{{row['port']}}}]")
            lines.append(f"    set_load -min {row['load_min_ff']} [get_ports {{{row['port']}}}]")
    lines.append('} elseif {$::budget_section eq "delays"} {')

    directions = {row["port"]: row["direction"] for row in ports}
    for kind in ["Microengine inputs", "Microengine outputs", "Spine inputs", "Spine outputs"]:
        command = "set_input_delay" if kind.endswith("inputs") else "set_output_delay"
        block = []
        for name in sorted(budgets, key=dictionary_key):
            if port_kind(name, directions[name]) == kind:
                most, least = budgets[name]
                block.append(f"    {command} {{*}}$outside -max {most:.1f} [get_ports {{{name}}}]")
                block.append(f"    {command} {{*}}$outside -min {least:.1f} [get_ports {{{name}}}]")
        if block:
            lines += ["", f"    # {kind}"] + block

    # Take a least delay above 0 as 0 in layout
    # The layout repairs hold in one session for both modes, and scan shift keeps a least delay of 0 at every port.
    layout_lines = []
    for command, direction in [("set_input_delay", "input"), ("set_output_delay", "output")]:
        above = [name for name in sorted(budgets, key=dictionary_key)
                 if directions[name] == direction and budgets[name][1] > 0]
        for index in range(0, len(above), 6):
            layout_lines.append(f"        {command} {{*}}$outside -min 0 [get_ports {{{' '.join(above[index:index + 6])}}}]")
    if layout_lines:
        lines += ["", "    # Layout repairs hold for scan shift too, whose least delay is 0 at every port",
                  "    if {[info exists ::scan_enable_free] && $::scan_enable_free} {"] + layout_lines + ["    }"]

    # Bound each straight path by what the top leaves it, less the guard band, and both port delays
    straight = [row for row in rows if row["direction"] == "through"]
    if straight:
        lines += ["",
                  "    # Straight paths from an input to an output, each bounded as the one path of the top that it is",
                  "    # Such a path never uses this partition's clock. Timed by the clock, it would take its input delay from the",
                  "    # early arrival of the top's clock at this partition's clock pin and its output delay from the late one,",
                  "    # a spread that the top's path does not have. The bound is the time that the top leaves the partition",
                  "    # from its driver's input to the output pin, less the guard band, plus this file's input and output delays",
                  "    # and the late arrival of the reference register, which the input delay starts from.",
                  "    # The top times the same path through this partition's view against the clock, and so does flat timing."]
        for row in sorted(straight, key=lambda row: dictionary_key(row["port"])):
            bound = float(row["top_max_ps"]) - GUARD_BAND + budgets[row["driver"]][0] + budgets[row["port"]][0]
            lines.append(f"    set_max_delay -ignore_clock_latency -from [get_ports {{{row['driver']}}}] "
                         f"-to [get_ports {{{row['port']}}}] {floor_tenth(bound):.1f}")
    lines.append("}")

    measured_groups = {re.sub(r"\[\d+\]$", "", name) for name in budgets}
    left = sorted({re.sub(r"\[\d+\]$", "[*]", row["port"]) for row in ports
                   if row["port"] not in budgets and re.sub(r"\[\d+\]$", "", row["port"]) not in measured_groups})
    if left:
        lines += ["", "# No path of the top in functional mode reaches these ports, so their first estimates stay:",
                  f"# {', '.join(left)}"]
    with open(path + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return budgets


def write_ports(rows, budgets, path, table, budget_file):
    """Write the sign-off entries of the same figures, in ns."""
    lines = [f"# Port entries of xfr_partition's sign-off, generated by scripts/partition_allocation.py from {table}",
             f"# Rebuild them with make budgets together with {budget_file}, whose figures they repeat.",
             "# Each entry is one port: its budget in functional mode, and the top's driver or load there."]
    for row in rows:
        if row["direction"] == "through":
            continue
        name = row["port"]
        lines += ["", "[[timing.port]]", f'name = ["{name}"]']
        if row["direction"] == "input":
            lines.append(f'driver = "{row["driver"].split("/")[0]}"')
        else:
            lines.append(f"load_ff = {row['load_min_ff']}")
        if name in budgets:
            most, least = budgets[name]
            lines += ["", "[[timing.port]]", f'name = ["{name}"]', 'modes = ["func"]',
                      f"{row['direction']}_ns = [{least / 1000:.4f}, {most / 1000:.4f}]"]
    with open(path + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_shares(rows, path, table):
    """Write the top's layout constraints, which set the partition's boundary arcs to its allocation."""
    inputs, outputs, straight = [], [], []
    for row in rows:
        if not row["top_max_ps"]:
            continue
        name = row["port"]
        # The top's part of a microengine or scan path is its port buffer and wire, held by the port budgets at the top
        if name.startswith(("me_", "scan_in", "scan_out")):
            continue
        top_max = float(row["top_max_ps"])
        if row["direction"] == "input":
            top_min = float(row["top_min_ps"])
            figures = [PERIOD - SETUP_UNCERTAINTY - float(row[f"frame_{corner}_max_ps"]) - top_max for corner in ["ss", "ff"]]
            figures += [float(row[f"frame_{corner}_min_ps"]) + top_min - HOLD_UNCERTAINTY for corner in ["ss", "ff"]]
            inputs.append(f"    {{{name}}} " + " ".join(f"{figure:.1f}" for figure in figures))
        elif row["direction"] == "output":
            top_min = float(row["top_min_ps"])
            figures = [float(row[f"frame_{corner}_max_ps"]) - top_max for corner in ["ss", "ff"]]
            figures += [float(row[f"frame_{corner}_min_ps"]) - top_min for corner in ["ss", "ff"]]
            outputs.append(f"    {{{name}}} " + " ".join(f"{figure:.1f}" for figure in figures))
        else:
            figures = [top_max - float(row[f"frame_{corner}_max_ps"]) for corner in ["ss", "ff"]]
            straight.append(f"    {row['driver']} {{{name}}} " + " ".join(f"{figure:.1f}" for figure in figures))
    lines = [f"# Partition shares of the top's boundary paths, generated by scripts/partition_allocation.py from {table}",
             "# Rebuild them with make budgets rather than editing this file.",
             "",
             "# The layout times each path into or out of a partition as though the partition took exactly what the",
             "# allocation leaves it, so that repair holds the top to its own share rather than to the partition's",
             "# present slack. An input's figures count the model driver that the partition's budgets assume, so the",
             "# top's own driver and its wire are part of the top's share. Only the layout reads this file: sign-off",
             "# and flat timing read the views as they are. The microengine and scan ports are left out, because the",
             "# top's part of their paths is its port buffer and wire, which the port budgets at the top's edge hold.",
             "# Hold keeps the views' own checks: held to its least share, the top padded each push_data path, 1,802",
             "# hold buffers, for a guard that the views' checks and the partition's own hold repair already give.",
             "# The lists keep the table's hold figures beside the setup figures.",
             "",
             "# Setup check at SS and FF, then hold check at SS and FF, of each input pin, ps",
             "set input_checks {"] + inputs + ["}", "",
             "# Late clock to output delay at SS and FF, then early delay at SS and FF, of each output pin, ps",
             "set output_delays {"] + outputs + ["}", ""]
    if straight:
        lines += ["# Late delay at SS and FF of each straight path from an input pin to an output pin, ps",
                  "set straight_delays {"] + straight + ["}", ""]
    lines += ["# Set the boundary figures of every partition",
              "# The cell derates of the top's constraints multiply a set delay too, so each delay is divided by them.",
              "set late_derate 1.05",
              "set early_derate 0.95",
              'foreach partition [get_cells * -filter "ref_name == xfr_partition"] {',
              "    set name [get_full_name $partition]",
              "    set clock_pin [get_pins $name/clk]",
              "    foreach {port setup_slow setup_fast hold_slow hold_fast} $input_checks {",
              "        set pin [get_pins $name/$port]",
              "        set_assigned_check -setup -scene SS -from $clock_pin -to $pin $setup_slow",
              "        set_assigned_check -setup -scene FF -from $clock_pin -to $pin $setup_fast",
              "    }",
              "    foreach {port late_slow late_fast early_slow early_fast} $output_delays {",
              "        set pin [get_pins $name/$port]",
              "        set_assigned_delay -cell -max -scene SS -from $clock_pin -to $pin [expr {$late_slow / $late_derate}]",
              "        set_assigned_delay -cell -max -scene FF -from $clock_pin -to $pin [expr {$late_fast / $late_derate}]",
              "    }"]
    if straight:
        lines += ["    foreach {source port late_slow late_fast} $straight_delays {",
                  "        set source_pin [get_pins $name/$source]",
                  "        set pin [get_pins $name/$port]",
                  "        set_assigned_delay -cell -max -scene SS -from $source_pin -to $pin [expr {$late_slow / $late_derate}]",
                  "        set_assigned_delay -cell -max -scene FF -from $source_pin -to $pin [expr {$late_fast / $late_derate}]",
                  "    }"]
    lines += ["}"]
    with open(path + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write(arguments):
    """Write the partition's budgets, its sign-off entries and the top's shares from the allocation table."""
    rows = read_table(arguments.table)
    budgets = write_budgets(rows, arguments.budgets, arguments.table, arguments.ports, arguments.shares)
    write_ports(rows, budgets, arguments.ports, arguments.table, arguments.budgets)
    write_shares(rows, arguments.shares, arguments.table)

    # Replace the files only once all three are written, so that a failed run leaves them as they were
    for path in [arguments.budgets, arguments.ports, arguments.shares]:
        os.replace(path + ".new", path)
    straight = sum(row["direction"] == "through" for row in rows)
    print(f"Allocation: budgets of {len(budgets)} ports and {straight} straight paths written to {arguments.budgets}, "
          f"{arguments.ports} and {arguments.shares}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    freezing = commands.add_parser("freeze", help="split the measured slack of each path into the allocation table")
    freezing.add_argument("--committed", required=True, help="budgets that the partition was signed off on")
    freezing.add_argument("--slack", required=True, help="the partition's port slack against those budgets")
    freezing.add_argument("--measured", required=True, help="budgets measured on the top built with that partition")
    freezing.add_argument("--reference", required=True, help="the partition's reference terms of that measurement")
    freezing.add_argument("--table", required=True, help="allocation table to write")
    freezing.set_defaults(run=freeze)
    writing = commands.add_parser("write", help="write the budgets from the allocation table")
    writing.add_argument("table")
    writing.add_argument("--budgets", required=True)
    writing.add_argument("--ports", required=True)
    writing.add_argument("--shares", required=True)
    writing.set_defaults(run=write)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
