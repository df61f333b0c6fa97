#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import fnmatch
import os
import re
import subprocess
import sys
from collections import defaultdict

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Targets of the specification
PARTITION_UTILIZATION = 56.0
# Rows are added in pairs and repair resizes cells, so the placed figure moves by up to this much.
UTILIZATION_TOLERANCE = 3.0
ALLOWED_ORIENTATIONS = {"N", "S", "FN", "FS"}
PARTITION_ORIENTATIONS = {
    "u_partition_0": "N",
    "u_partition_1": "FN",
    "u_partition_2": "FS",
    "u_partition_3": "S",
}
BANK_CELL = "fakeram_256x128"
PARTITION_CELL = "xfr_partition"
PARTITION_SIGNAL_TOP = "M6"
TOP_SIGNAL_TOP = "M7"
TOP_SUPPLY_LAYERS = {"M8", "M9"}
EDGE_TOLERANCE = 1.0


class CheckError(Exception):
    pass


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise CheckError(f"layer {name} is no metal layer")
    return int(match.group(1))


def layer_range_top(text):
    match = re.fullmatch(r"M(\d+)-M(\d+)", text.strip())
    if not match:
        raise CheckError(f"layer range '{text}' cannot be read")
    return int(match.group(2))


def read_settings(files, names):
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"settings file {path} is missing")
    script = "".join(f"source {{{path}}}\n" for path in files)
    script += "foreach name {%s} {\n" % " ".join(names)
    script += "    if {[info exists $name]} {puts \"$name\\t[set $name]\"}\n}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=REPOSITORY)
    if result.returncode != 0:
        raise CheckError(f"settings cannot be read: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    missing = [name for name in names if name not in settings]
    if missing:
        raise CheckError(f"settings lack {', '.join(missing)}")
    return settings


def read_lef(path, macros):
    if not os.path.isfile(path):
        raise CheckError(f"LEF {path} is missing")
    macro = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": "", "size": None, "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def statements(section_text):
    for statement in section_text.split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement[1:].split()


def read_def(path, stage):
    if not os.path.isfile(path):
        raise CheckError(f"DEF {path} is missing")
    with open(path) as source:
        text = source.read()
    design = {"components": {}, "unplaced": {}, "pins": {}, "nets": {}, "special_layers": set(), "rows": []}
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not units or not die:
        raise CheckError(f"DEF {path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))
    points = [(float(x) / scale, float(y) / scale) for x, y in corners]
    if len(points) < 2:
        raise CheckError(f"DEF {path} has a DIEAREA without corners")
    design["die"] = (min(p[0] for p in points), min(p[1] for p in points),
                     max(p[0] for p in points), max(p[1] for p in points))
    row = re.compile(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", re.M)
    for x, y, count, step in row.findall(text):
        design["rows"].append((int(x) / scale, int(y) / scale, int(count), int(step) / scale))

    def section(name):
        match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}", text, re.M | re.S)
        return match.group(1) if match else None

    components = section("COMPONENTS")
    pins = section("PINS")
    nets = section("NETS")
    if components is None or pins is None or nets is None:
        raise CheckError(f"DEF {path} lacks COMPONENTS, PINS or NETS")
    for words in statements(components):
        name, master = words[0], words[1]
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", " ".join(words))
        if not placed and stage == "floorplan":
            design["unplaced"][name] = master
            continue
        if not placed:
            raise CheckError(f"component {name} is not placed")
        design["components"][name] = {
            "master": master,
            "x": int(placed.group(2)) / scale,
            "y": int(placed.group(3)) / scale,
            "orientation": placed.group(4),
        }
    for words in statements(pins):
        joined = " ".join(words)
        name = words[0]
        layer = re.search(r"\+\s+LAYER\s+(\S+)", joined)
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", joined)
        use = re.search(r"\+\s+USE\s+(\S+)", joined)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", joined)
        net = re.search(r"\+\s+NET\s+(\S+)", joined)
        design["pins"][name] = {
            "net": net.group(1) if net else name,
            "layer": layer.group(1) if layer else None,
            "x": int(placed.group(2)) / scale if placed else None,
            "y": int(placed.group(3)) / scale if placed else None,
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "INPUT",
        }
    for words in statements(nets):
        joined = " ".join(words)
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", joined.split("+")[0])
        design["nets"][words[0]] = connections
        for instance, pin in connections:
            if instance == "PIN" and pin in design["pins"]:
                design["pins"][pin]["net"] = words[0]
    special = section("SPECIALNETS")
    if special:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", special))
    return design


def component_box(component, macros):
    master = macros.get(component["master"])
    if master is None or master["size"] is None:
        raise CheckError(f"no LEF size for {component['master']} of a component")
    width, height = master["size"]
    if component["orientation"] in {"W", "E", "FW", "FE"}:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_edge(pin, die):
    x, y = pin["x"], pin["y"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= EDGE_TOLERANCE else "inside"


def check_orientations(design, macros, failures):
    for name, component in design["components"].items():
        if macros[component["master"]]["class"] != "BLOCK":
            continue
        if component["orientation"] not in ALLOWED_ORIENTATIONS:
            failures.append(f"macro {name} is turned to {component['orientation']}; "
                            "only N, S, FN and FS keep its pins and stripes reachable")


def check_halos(design, macros, halo, failures):
    blocks = []
    cells = []
    for name, component in design["components"].items():
        box = component_box(component, macros)
        if macros[component["master"]]["class"] == "BLOCK":
            blocks.append((name, box))
        else:
            cells.append((name, box))
    for block_name, (x0, y0, x1, y1) in blocks:
        keep_out = (x0 - halo + 1e-3, y0 - halo + 1e-3, x1 + halo - 1e-3, y1 + halo - 1e-3)
        inside = [name for name, box in cells
                  if box[0] < keep_out[2] and box[2] > keep_out[0] and box[1] < keep_out[3] and box[3] > keep_out[1]]
        if inside:
            failures.append(f"{len(inside)} cells lie within the {halo} um keep-out of {block_name}, "
                            f"such as {inside[0]}")


def check_layers(design, signal_top, supply_layers, failures):
    for name, pin in design["pins"].items():
        if pin["use"] in {"POWER", "GROUND"}:
            continue
        if pin["layer"] is None or pin["x"] is None:
            failures.append(f"pin {name} is not placed")
        elif layer_number(pin["layer"]) > signal_top:
            failures.append(f"pin {name} is on {pin['layer']}, above M{signal_top}")
    if not design["special_layers"]:
        failures.append("the DEF has no supply wires")
    highest = max((layer_number(layer) for layer in design["special_layers"]), default=0)
    allowed_top = max([signal_top] + [layer_number(layer) for layer in supply_layers])
    if highest > allowed_top:
        failures.append(f"supply wires reach M{highest}, above M{allowed_top}")
    for layer in supply_layers:
        if layer not in design["special_layers"]:
            failures.append(f"the supply mesh has no wires on {layer}")


def trace_chains(design, macros, chain_ports, settings, failures):
    # Follow each chain from its scan_in port
    # Repair may size a scan flop beyond the pairs that the swap used, so the whole family counts.
    scan_families = {re.sub(r"x\d+$", "x", twin) for twin in settings["scan_flop_pairs"].split()[1::2]}
    sinks = defaultdict(list)
    drivers = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                port = design["pins"].get(pin)
                if port is None:
                    raise CheckError(f"net {net} names unknown pin {pin}")
                if port["direction"] == "OUTPUT":
                    sinks[net].append(("PIN", pin))
                else:
                    drivers[net] = ("PIN", pin)
                continue
            component = design["components"].get(instance)
            if component is None:
                raise CheckError(f"net {net} names unknown component {instance}")
            direction = macros[component["master"]]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                sinks[net].append((instance, pin))
    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net

    def is_scan_flop(instance):
        master = design["components"][instance]["master"]
        return any(master.startswith(family) for family in scan_families)

    def is_repeater(instance):
        master = design["components"][instance]["master"]
        return re.match(r"(BUF|INV|HB|CKINV)", master) is not None

    def clock_source(instance):
        net = pin_net.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            driver = drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            master = design["components"][driver[0]]["master"]
            if master.startswith("ICG"):
                net = pin_net.get((driver[0], "CLK"))
            elif re.match(r"(BUF|INV|HB|CKINV)", master):
                net = pin_net.get((driver[0], "A"))
            else:
                return None
        return None

    def next_links(net, depth=0):
        links = []
        for instance, pin in sinks.get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    links.append(("PIN", pin))
            elif pin == "SI" and is_scan_flop(instance):
                links.append((instance, pin))
            elif design["components"][instance]["master"] == PARTITION_CELL and pin.startswith("scan_in"):
                links.append((instance, pin))
            elif is_repeater(instance) and depth < 16 and (instance, "Y") in pin_net:
                links.extend(next_links(pin_net[(instance, "Y")], depth + 1))
        return links

    chains = {}
    chained = set()
    for port in chain_ports:
        if port not in design["pins"]:
            failures.append(f"scan port {port} is missing")
            continue
        net = design["pins"][port]["net"]
        flops = []
        partitions = []
        end = None
        for _ in range(200000):
            links = next_links(net)
            if len(links) != 1:
                failures.append(f"chain from {port} branches or stops after {len(flops)} flops "
                                f"({len(links)} successors)")
                break
            instance, pin = links[0]
            if instance == "PIN":
                end = pin
                break
            if pin == "SI":
                if instance in chained:
                    failures.append(f"flop {instance} is on two chains")
                    break
                chained.add(instance)
                flops.append(instance)
                net = pin_net.get((instance, "QN")) or pin_net.get((instance, "Q"))
            else:
                partitions.append((instance, pin))
                net = pin_net.get((instance, pin.replace("scan_in", "scan_out")))
            if net is None:
                failures.append(f"chain from {port} ends at {instance} without an output net")
                break
        chains[port] = {"flops": flops, "partitions": partitions, "end": end,
                        "clocks": {clock_source(flop) for flop in flops}}
    kept_out = settings["scan_exclude"].split()
    unchained = [name for name in design["components"]
                 if is_scan_flop(name) and name not in chained
                 and not any(fnmatch.fnmatchcase(name, pattern) for pattern in kept_out)]
    if unchained:
        failures.append(f"{len(unchained)} scan flops are on no chain, such as {unchained[0]}")
    return chains


def check_partition(design, macros, settings, failures):
    die = design["die"]
    if not design["rows"]:
        raise CheckError("the DEF has no rows")
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[0] + row[2] * row[3] for row in design["rows"]),
            max(row[1] for row in design["rows"]) + float(settings["row_height"]))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Utilization at the floorplan
    # Scan flops count as their functional twins and cells that placement added are left out, so
    # the figure is the one the floorplan was sized by.
    pairs = settings["scan_flop_pairs"].split()
    twin_of = dict(zip(pairs[1::2], pairs[0::2]))
    inserted = re.compile(r"^(TAP|PHY|FILLER|rebuffer|load_slew|max_length|split|wire|input\d|output\d|hold|clkbuf"
                          r"|scan_out_buffer_)")
    area = 0.0
    for name, component in design["components"].items():
        if inserted.match(name) or component["master"].startswith("TAPCELL"):
            continue
        master = component["master"]
        flop = re.match(r"(SDFHx\d)_(ASAP7_75t_\w+)$", master)
        if flop and flop.group(1) in twin_of:
            master = f"{twin_of[flop.group(1)]}_{flop.group(2)}"
        if master not in macros or macros[master]["size"] is None:
            raise CheckError(f"no LEF size for {master}")
        width, height = macros[master]["size"]
        area += width * height
    utilization = 100.0 * area / core_area
    target = f"{PARTITION_UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f}%"
    print(f"utilization at the floorplan: {utilization:.1f}% (target {target})")
    if abs(utilization - PARTITION_UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.append(f"utilization is {utilization:.1f}%, outside {target}")

    check_orientations(design, macros, failures)
    check_halos(design, macros, float(settings["macro_halo"]), failures)

    # Pin sides
    for name, pin in design["pins"].items():
        if pin["use"] in {"POWER", "GROUND"} or pin["x"] is None:
            continue
        edge = pin_edge(pin, die)
        wanted = "north" if name.startswith("me_") else "south"
        if edge != wanted:
            failures.append(f"pin {name} is on the {edge} side, not {wanted}")

    # Layers
    signal_top = layer_range_top(settings["signal_layers"])
    if signal_top > layer_number(PARTITION_SIGNAL_TOP):
        failures.append(f"signal layers {settings['signal_layers']} reach above {PARTITION_SIGNAL_TOP}")
    if layer_number(settings["supply_pin_layer"]) > layer_number(PARTITION_SIGNAL_TOP):
        failures.append(f"supply pins on {settings['supply_pin_layer']}, above {PARTITION_SIGNAL_TOP}")
    check_layers(design, layer_number(PARTITION_SIGNAL_TOP), set(), failures)

    # Scan chains
    count = int(settings["scan_chain_count"])
    chains = trace_chains(design, macros, [f"scan_in[{index}]" for index in range(count)], settings, failures)
    for index in range(count):
        chain = chains.get(f"scan_in[{index}]")
        if chain is None:
            continue
        print(f"chain {index}: {len(chain['flops'])} flops, clocks {sorted(str(c) for c in chain['clocks'])}")
        if chain["end"] != f"scan_out[{index}]":
            failures.append(f"chain {index} ends at {chain['end']}, not scan_out[{index}]")
        if not chain["flops"]:
            failures.append(f"chain {index} has no flops")
        if chain["clocks"] != {"clk"}:
            failures.append(f"chain {index} has flops on {sorted(str(c) for c in chain['clocks'])}, not clk alone")


def check_top(design, macros, settings, stage, failures):
    die = design["die"]
    components = design["components"]

    # Partitions, their sides and channels
    boxes = {}
    for name, orientation in PARTITION_ORIENTATIONS.items():
        component = components.get(name)
        if component is None or component["master"] != PARTITION_CELL:
            failures.append(f"partition {name} is missing")
            continue
        if component["orientation"] != orientation:
            failures.append(f"partition {name} is {component['orientation']}, not {orientation}")
        boxes[name] = component_box(component, macros)
    if len(boxes) == 4:
        strip = int(settings["edge_strip_rows"]) * float(settings["row_height"])
        for name in ("u_partition_0", "u_partition_1"):
            if abs(die[3] - boxes[name][3] - strip) > 0.01:
                failures.append(f"{name} is {die[3] - boxes[name][3]:.2f} um from the north edge, not {strip:.2f}")
        for name in ("u_partition_2", "u_partition_3"):
            if abs(boxes[name][1] - die[1] - strip) > 0.01:
                failures.append(f"{name} is {boxes[name][1] - die[1]:.2f} um from the south edge, not {strip:.2f}")
        most = float(settings["most_partition_channel"])
        for west, east in (("u_partition_0", "u_partition_1"), ("u_partition_2", "u_partition_3")):
            channel = boxes[east][0] - boxes[west][2]
            print(f"channel between {west} and {east}: {channel:.3f} um")
            if channel < 0 or channel > most:
                failures.append(f"channel between {west} and {east} is {channel:.3f} um, not within 0 to {most} um")
        width = die[2] - die[0]
        height = die[3] - die[1]
        if abs(width - 2 * height) > 0.01:
            failures.append(f"die is {width:.3f} x {height:.3f} um, not 2:1")

    banks = [name for name, component in components.items() if component["master"] == BANK_CELL]
    if len(banks) != 8:
        failures.append(f"found {len(banks)} banks, not 8")
    check_orientations(design, macros, failures)
    check_halos(design, macros, float(settings["macro_halo"]), failures)

    # Pin sides by prefix
    for name, pin in design["pins"].items():
        if pin["use"] in {"POWER", "GROUND"} or pin["x"] is None:
            continue
        edge = pin_edge(pin, die)
        microengine = re.match(r"me(\d)_", name)
        if microengine:
            partition = f"u_partition_{microengine.group(1)}"
            wanted = {"north"} if int(microengine.group(1)) < 2 else {"south"}
            if partition in boxes and not boxes[partition][0] <= pin["x"] <= boxes[partition][2]:
                failures.append(f"pin {name} at x {pin['x']:.2f} is not over {partition}")
        elif re.match(r"(ingress_|egress_)", name) or name in {"clk", "rst_n", "scan_en"}:
            wanted = {"west"}
        elif name.startswith("ahb_") or name in {"hclk", "hresetn"}:
            wanted = {"east"}
        elif name.startswith("scan_"):
            wanted = {"west", "east"}
        else:
            failures.append(f"pin {name} has no side in the floorplan")
            continue
        if edge not in wanted:
            failures.append(f"pin {name} is on the {edge} side, not {' or '.join(sorted(wanted))}")

    # Layers
    signal_top = layer_range_top(settings["top_signal_layers"])
    if signal_top > layer_number(TOP_SIGNAL_TOP):
        failures.append(f"signal layers {settings['top_signal_layers']} reach above {TOP_SIGNAL_TOP}")
    supply = set(settings["top_supply_layers"].split())
    if supply != TOP_SUPPLY_LAYERS:
        failures.append(f"supply mesh layers are {sorted(supply)}, not M8 and M9")
    check_layers(design, layer_number(TOP_SIGNAL_TOP), TOP_SUPPLY_LAYERS, failures)

    # Scan chains: the top's own by clock, then each partition's passed through
    if stage == "floorplan":
        print("scan chains: not traced, since they are stitched at placement")
        return
    counts = settings["top_chain_counts"].split()
    clocks = []
    for clock, count in zip(counts[0::2], counts[1::2]):
        clocks += [clock] * int(count)
    ports = [f"scan_in[{index}]" for index in range(len(clocks) + 32)]
    chains = trace_chains(design, macros, ports, settings, failures)
    for index, clock in enumerate(clocks):
        chain = chains.get(f"scan_in[{index}]")
        if chain is None:
            continue
        print(f"chain {index}: {len(chain['flops'])} flops, clocks {sorted(str(c) for c in chain['clocks'])}")
        if chain["end"] != f"scan_out[{index}]":
            failures.append(f"chain {index} ends at {chain['end']}, not scan_out[{index}]")
        if not chain["flops"]:
            failures.append(f"chain {index} has no flops")
        if chain["partitions"]:
            failures.append(f"chain {index} passes through {chain['partitions'][0][0]}")
        if chain["clocks"] != {clock}:
            failures.append(f"chain {index} has flops on {sorted(str(c) for c in chain['clocks'])}, not {clock} alone")
    for partition in range(4):
        for chain_index in range(8):
            bit = len(clocks) + 8 * partition + chain_index
            chain = chains.get(f"scan_in[{bit}]")
            if chain is None:
                continue
            wanted = [(f"u_partition_{partition}", f"scan_in[{chain_index}]")]
            if chain["flops"] or chain["partitions"] != wanted or chain["end"] != f"scan_out[{bit}]":
                failures.append(f"scan_in[{bit}] does not pass through u_partition_{partition} "
                                f"chain {chain_index} alone to scan_out[{bit}]")


def main():
    parser = argparse.ArgumentParser(description="Hold a floorplan or placed level to the floorplan and scan targets.")
    parser.add_argument("--level", choices=["partition", "top"], required=True)
    parser.add_argument("--stage", choices=["placed", "floorplan"], default="placed",
                        help="floorplan, for the top alone: cells may be unplaced and scan chains are not traced")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the level at that stage")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as the partition abstract")
    parser.add_argument("--settings", action="append", help="settings files, by default the flow's own")
    arguments = parser.parse_args()
    if arguments.stage == "floorplan" and arguments.level != "top":
        parser.error("the floorplan stage is checked at the top alone")

    settings_files = arguments.settings or (
        [os.path.join(REPOSITORY, "flow/settings.tcl")]
        + ([os.path.join(REPOSITORY, "flow/top/settings.tcl")] if arguments.level == "top" else []))
    names = ["tech_lef", "cell_lefs", "macro_lefs", "macro_halo", "row_height", "scan_flop_pairs", "scan_exclude",
             "signal_layers", "supply_pin_layer", "scan_chain_count"]
    if arguments.level == "top":
        names += ["top_signal_layers", "top_supply_layers", "top_chain_counts",
                  "most_partition_channel", "edge_strip_rows"]
    failures = []
    try:
        settings = read_settings(settings_files, names)
        macros = {}
        for lef in settings["cell_lefs"].split() + settings["macro_lefs"].split() + arguments.lef:
            read_lef(lef, macros)
        print(f"checking {arguments.def_file} as the {arguments.level} at the {arguments.stage} stage")
        design = read_def(arguments.def_file, arguments.stage)
        masters = [component["master"] for component in design["components"].values()]
        for master in masters + list(design["unplaced"].values()):
            if master not in macros:
                raise CheckError(f"no LEF for {master}")

        # Macros placed at the floorplan
        for name, master in design["unplaced"].items():
            if macros[master]["class"] == "BLOCK":
                raise CheckError(f"macro {name} is not placed")
        if design["unplaced"]:
            print(f"{len(design['unplaced'])} cells are not placed yet")

        if arguments.level == "partition":
            check_partition(design, macros, settings, failures)
        else:
            check_top(design, macros, settings, arguments.stage, failures)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 2
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL: input cannot be read: {error!r}")
        return 2
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"floorplan check failed with {len(failures)} misses")
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
