#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the lane's floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys
import tomllib
from collections import defaultdict

import spares

UTILIZATION = (55.0, 70.0)
SIGNAL_EDGE = "west"
SIGNAL_LAYERS = ("M4", "M6")
LOWEST_LAYERS = ("M1", "M2")
TOP_LAYER = "M6"
SUPPLY_LAYER = "M6"
CHAINS = 6
CHAIN_LIMIT = 500
FALLING_FLOPS = "SDFL*"
ACTIVE_LOW = ("SETN", "RESETN")

TOKEN = re.compile(r"\(|\)|[^\s()]+")


class Report:
    def __init__(self):
        self.failed = []
        self.count = 0

    def verdict(self, name, ok, figure, details=()):
        self.count += 1
        print(f"{'pass' if ok else 'FAIL'}  {name:<24} {figure}")
        if ok:
            return
        self.failed.append(name)
        details = list(details)
        for line in details[:10]:
            print(f"        {line}")
        if len(details) > 10:
            print(f"        ... and {len(details) - 10} more")


def read_settings(paths):
    settings = {}
    assignment = re.compile(r"^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|=)\s*(.*?)\s*$")
    for path in paths:
        with open(path) as text:
            lines = text.read().replace("\\\n", " ").splitlines()
        for line in lines:
            line = line.split("#", 1)[0]
            match = assignment.match(line)
            if not match:
                continue
            name, kind, value = match.groups()
            if kind == "?=" and name in settings:
                continue
            value = re.sub(r"\$\((\w+)\)", lambda ref: settings.get(ref.group(1), ref.group(0)), value)
            settings[name] = value
    return settings


def read_lef(paths):
    macros = {}
    for path in paths:
        with open(path) as text:
            macro = pin = None
            for line in text:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = {"class": "", "size": (0.0, 0.0), "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif key == "END" and len(words) > 1 and pin is not None and words[1] == pin:
                    pin = None
                elif key == "END" and len(words) > 1 and words[1] in macros and macros[words[1]] is macro:
                    macro = None
                elif key == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:])
                elif key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif key in ("DIRECTION", "USE") and pin is not None:
                    macro["pins"][pin][key.lower()] = words[1]
    return macros


def statements(lines, section):
    """The statements of a DEF section, each as a list of tokens."""
    inside = False
    body = []
    for line in lines:
        if not inside:
            if re.match(rf"^\s*{section}\s+\d+\s*;", line):
                inside = True
            continue
        if re.match(rf"^\s*END\s+{section}\b", line):
            break
        body.append(line)
    if not inside:
        return None
    return [TOKEN.findall(part) for part in " ".join(body).split(";") if part.strip()]


def orient_point(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orient]


def read_def(path):
    with open(path) as text:
        lines = text.readlines()
    design = {"units": 1000.0, "die": None, "rows": [], "layers": set(), "vias": {}}
    for line in lines:
        words = TOKEN.findall(line)
        if not words:
            continue
        if words[0] == "UNITS":
            design["units"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            xs, ys = numbers[0::2], numbers[1::2]
            design["die"] = (min(xs), min(ys), max(xs), max(ys))
        elif words[0] == "ROW":
            design["rows"].append((words[2], int(words[3]), int(words[4]), words[5], int(words[7]), int(words[9]),
                                   int(words[11]), int(words[12])))
        elif words[0] == "TRACKS":
            design["layers"].add(words[-1])
        elif words[0] in ("COMPONENTS", "PINS", "NETS"):
            break

    for statement in statements(lines, "VIAS") or []:
        found = set()
        for index, word in enumerate(statement):
            if word == "LAYERS":
                found.update(statement[index + 1:index + 4])
            elif word in ("RECT", "POLYGON"):
                found.add(statement[index + 1])
        design["vias"][statement[1]] = found

    design["components"] = {}
    for statement in statements(lines, "COMPONENTS") or []:
        component = {"master": statement[2], "status": "UNPLACED", "at": None, "orient": "N"}
        for index, word in enumerate(statement):
            if word in ("PLACED", "FIXED", "COVER"):
                component["status"] = word
                component["at"] = (int(statement[index + 2]), int(statement[index + 3]))
                component["orient"] = statement[index + 5]
        design["components"][statement[1]] = component

    design["pins"] = {}
    for statement in statements(lines, "PINS") or []:
        pin = {"net": statement[1], "direction": "INPUT", "use": "SIGNAL", "special": False, "shapes": []}
        ports = [{"shapes": [], "at": None, "orient": "N"}]
        index = 2
        while index < len(statement):
            word = statement[index]
            if word == "NET":
                pin["net"] = statement[index + 1]
            elif word == "SPECIAL":
                pin["special"] = True
            elif word in ("DIRECTION", "USE"):
                pin[word.lower()] = statement[index + 1]
            elif word == "PORT":
                if ports[-1]["shapes"] or ports[-1]["at"]:
                    ports.append({"shapes": [], "at": None, "orient": "N"})
            elif word in ("LAYER", "POLYGON"):
                layer = statement[index + 1]
                index += 2
                while statement[index] != "(":
                    index += 1
                numbers = []
                while index < len(statement) and statement[index] == "(":
                    numbers += [int(statement[index + 1]), int(statement[index + 2])]
                    index += 4
                xs, ys = numbers[0::2], numbers[1::2]
                ports[-1]["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                ports[-1]["at"] = (int(statement[index + 2]), int(statement[index + 3]))
                ports[-1]["orient"] = statement[index + 5]
            index += 1
        for port in ports:
            if port["at"] is None:
                continue
            for layer, x1, y1, x2, y2 in port["shapes"]:
                corners = [orient_point(x, y, port["orient"]) for x, y in ((x1, y1), (x2, y2))]
                xs = [port["at"][0] + x for x, _ in corners]
                ys = [port["at"][1] + y for _, y in corners]
                pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
        design["pins"][statement[1]] = pin

    design["wire_layers"] = set()
    for section in ("SPECIALNETS", "NETS"):
        for statement in statements(lines, section) or []:
            depth = 0
            for word in statement[2:]:
                if word == "(":
                    depth += 1
                elif word == ")":
                    depth -= 1
                elif depth == 0 and word in design["layers"]:
                    design["wire_layers"].add(word)
                elif depth == 0 and word in design["vias"]:
                    design["wire_layers"].update(design["vias"][word])

    design["nets"] = {}
    for statement in statements(lines, "NETS") or []:
        connections = []
        index = 2
        while index + 3 < len(statement) and statement[index] == "(":
            connections.append((statement[index + 1], statement[index + 2]))
            index += 4
        design["nets"][statement[1]] = connections

    design["scanchains"] = None
    chains = statements(lines, "SCANCHAINS")
    if chains is not None:
        design["scanchains"] = {}
        for statement in chains:
            chain = {"start": None, "stop": None, "flops": []}
            index = 2
            group = None
            while index < len(statement):
                word = statement[index]
                if word in ("START", "STOP"):
                    name = statement[index + 2] if statement[index + 1] == "PIN" else statement[index + 1]
                    chain[word.lower()] = name
                    group = None
                    index += 3
                    continue
                if word in ("FLOATING", "ORDERED"):
                    group = word
                elif word == "+":
                    group = None
                elif word == "(":
                    index = statement.index(")", index)
                elif group is not None:
                    chain["flops"].append(word)
                index += 1
            design["scanchains"][statement[1]] = chain
    return design


def metal_level(layer):
    match = re.fullmatch(r"([MV])(\d+)", layer)
    if not match:
        return 99
    return int(match.group(2)) + (1 if match.group(1) == "V" else 0)


def micron(value, design):
    return value / design["units"]


def area_box(text, units):
    numbers = [round(float(word) * units) for word in text.split()]
    return tuple(numbers)


def check_outline(design, settings, report):
    units = design["units"]
    die = area_box(settings["DIE_AREA"], units) if "DIE_AREA" in settings else None
    core = area_box(settings["CORE_AREA"], units) if "CORE_AREA" in settings else None
    report.verdict("die area", die is not None and design["die"] == die,
                   f"DEF {format_box(design['die'], units)}, settings {format_box(die, units)}")

    # Rows carry no height, so the top row is taken as high as the row pitch.
    row_box = None
    if design["rows"]:
        heights = sorted({row[2] for row in design["rows"]})
        pitch = heights[1] - heights[0] if len(heights) > 1 else 0
        row_box = (min(row[1] for row in design["rows"]), heights[0],
                   max(row[1] + row[4] * row[6] for row in design["rows"]), heights[-1] + pitch)
    report.verdict("core rows", core is not None and row_box == core,
                   f"{len(design['rows'])} rows over {format_box(row_box, units)}, settings {format_box(core, units)}")
    return core if core is not None else row_box


def format_box(box, units):
    if box is None:
        return "none"
    return "({:.3f} {:.3f}) to ({:.3f} {:.3f}) um".format(*(value / units for value in box))


def component_boxes(design, macros):
    units = design["units"]
    boxes = {}
    unknown = []
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None:
            unknown.append(f"{name} ({component['master']})")
            continue
        if component["at"] is None:
            continue
        width, height = (round(size * units) for size in master["size"])
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["at"]
        boxes[name] = (x, y, x + width, y + height)
    return boxes, unknown


def check_placement(design, settings, macros, core, report):
    units = design["units"]
    boxes, unknown = component_boxes(design, macros)
    report.verdict("cells known", not unknown, f"{len(unknown)} of {len(design['components'])} masters not in the LEF",
                   unknown)

    unplaced = [name for name, component in design["components"].items() if component["at"] is None]
    report.verdict("placed", not unplaced, f"{len(unplaced)} of {len(design['components'])} unplaced", unplaced)

    blocks = [name for name in boxes if macros[design["components"][name]["master"]]["class"].startswith("BLOCK")]
    cell_area = sum((box[2] - box[0]) * (box[3] - box[1]) for name, box in boxes.items() if name not in blocks)
    block_area = sum((boxes[name][2] - boxes[name][0]) * (boxes[name][3] - boxes[name][1]) for name in blocks)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) - block_area if core else 0
    utilization = 100.0 * cell_area / core_area if core_area > 0 else float("inf")
    low, high = UTILIZATION
    report.verdict("utilization", low <= utilization <= high,
                   f"{utilization:.1f} % of the core ({cell_area / units ** 2:.1f} of {core_area / units ** 2:.1f} um2, "
                   f"{low:.0f} to {high:.0f} % allowed)")

    # The ring between die and core is the outline's keep-out.
    outside = [f"{name} at {format_box(box, units)}" for name, box in boxes.items()
               if core is None or box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]]
    report.verdict("core keep-out", not outside, f"{len(outside)} of {len(boxes)} cells outside the core", outside)

    halo = settings.get("MACRO_PLACE_HALO", "").split()
    if not blocks:
        report.verdict("macro halo", True, "no macros")
        return
    if not halo:
        report.verdict("macro halo", True, f"{len(blocks)} macros, no halo in the settings")
        return
    grow_x = round(float(halo[0]) * units)
    grow_y = round(float(halo[-1]) * units)
    intruders = []
    for block in blocks:
        x1, y1, x2, y2 = boxes[block]
        zone = (x1 - grow_x, y1 - grow_y, x2 + grow_x, y2 + grow_y)
        for name, box in boxes.items():
            if name != block and box[0] < zone[2] and zone[0] < box[2] and box[1] < zone[3] and zone[1] < box[3]:
                intruders.append(f"{name} within the halo of {block}")
    report.verdict("macro halo", not intruders,
                   f"{len(intruders)} cells within {halo[0]} by {halo[-1]} um of {len(blocks)} macros", intruders)


def edge_of(shape, die):
    _, x1, y1, x2, y2 = shape
    edges = []
    if x2 >= die[2]:
        edges.append("east")
    if x1 <= die[0]:
        edges.append("west")
    if y2 >= die[3]:
        edges.append("north")
    if y1 <= die[1]:
        edges.append("south")
    return edges


def check_pins(design, report, supply_layer):
    units = design["units"]
    die = design["die"]
    signals = {name: pin for name, pin in design["pins"].items()
               if not pin["special"] and pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in design["pins"].items() if name not in signals}

    off_edge = []
    off_layer = []
    for name, pin in sorted(signals.items()):
        if not pin["shapes"]:
            off_edge.append(f"{name} has no placed shape")
            continue
        for shape in pin["shapes"]:
            edges = edge_of(shape, die)
            if SIGNAL_EDGE not in edges:
                where = " and ".join(edges) if edges else "no"
                off_edge.append(f"{name} at ({micron(shape[1], design):.3f} {micron(shape[2], design):.3f}) "
                                f"is on the {where} edge")
            if shape[0] not in SIGNAL_LAYERS:
                off_layer.append(f"{name} on {shape[0]}")
    report.verdict("signal pin edge", not off_edge,
                   f"{len(off_edge)} of {len(signals)} signal pins off the {SIGNAL_EDGE} edge", off_edge)
    report.verdict("signal pin layers", not off_layer,
                   f"{len(off_layer)} of {len(signals)} signal pins off {' and '.join(SIGNAL_LAYERS)}", off_layer)

    wrong = []
    shapes = 0
    for name, pin in sorted(supplies.items()):
        for shape in pin["shapes"]:
            shapes += 1
            if shape[0] != supply_layer:
                wrong.append(f"{name} shape on {shape[0]}")
    report.verdict("supply pins", bool(supplies) and not wrong,
                   f"{len(supplies)} supply pins, {len(wrong)} of {shapes} shapes off {supply_layer}",
                   wrong or ([] if supplies else ["no supply pins"]))


def check_layers(design, settings, report, top_layer):
    lowest = settings.get("MIN_ROUTING_LAYER", "")
    highest = settings.get("MAX_ROUTING_LAYER", "")
    clock = settings.get("MIN_CLK_ROUTING_LAYER", lowest)
    faults = []
    if lowest not in LOWEST_LAYERS:
        faults.append(f"MIN_ROUTING_LAYER is {lowest or 'unset'}, not {' or '.join(LOWEST_LAYERS)}")
    if highest != top_layer:
        faults.append(f"MAX_ROUTING_LAYER is {highest or 'unset'}, not {top_layer}")
    if clock and not metal_level(lowest) <= metal_level(clock) <= metal_level(top_layer):
        faults.append(f"MIN_CLK_ROUTING_LAYER {clock} is outside {lowest} to {top_layer}")
    for name in ("IO_PLACER_H", "IO_PLACER_V"):
        for layer in settings.get(name, "").split():
            if metal_level(layer) > metal_level(top_layer):
                faults.append(f"{name} names {layer}, above {top_layer}")
    report.verdict("routing settings", not faults, f"{lowest or '?'} to {highest or '?'} (clock from {clock or '?'})",
                   faults)

    used = design["wire_layers"] | {shape[0] for pin in design["pins"].values() for shape in pin["shapes"]}
    above = sorted(layer for layer in used if metal_level(layer) > metal_level(top_layer))
    metals = sorted((layer for layer in used if layer.startswith("M")), key=metal_level)
    report.verdict("layers in use", not above,
                   f"{', '.join(metals) or 'none'} in pins and wires, top {top_layer}",
                   [f"{layer} is above {top_layer}" for layer in above])


def scan_flops(design, macros):
    flops = {}
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master and "SI" in master["pins"] and "SE" in master["pins"]:
            outputs = [pin for pin, info in master["pins"].items()
                       if info["direction"] == "OUTPUT" and info["use"] == "SIGNAL"]
            flops[name] = "SO" if "SO" in outputs else (outputs[0] if outputs else None)
    return flops


def is_buffer(master):
    if master is None or "SI" in master["pins"]:
        return None
    signal = {pin: info for pin, info in master["pins"].items() if info["use"] == "SIGNAL"}
    inputs = [pin for pin, info in signal.items() if info["direction"] == "INPUT"]
    outputs = [pin for pin, info in signal.items() if info["direction"] == "OUTPUT"]
    if len(inputs) == 1 and len(outputs) == 1:
        return inputs[0], outputs[0]
    return None


def trace_chains(design, macros, flops):
    """Follow each scan_in port through the SI pins, past buffers and inverters."""
    pin_net = {}
    inst_net = defaultdict(dict)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                pin_net[pin] = net
            else:
                inst_net[inst][pin] = net

    def next_stage(net):
        loads, ends, seen, queue = [], [], {net}, [net]
        while queue:
            current = queue.pop()
            for inst, pin in design["nets"].get(current, []):
                if inst == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "OUTPUT":
                        ends.append(pin)
                    continue
                if inst in flops and pin == "SI":
                    loads.append(inst)
                    continue
                stage = is_buffer(macros.get(design["components"].get(inst, {}).get("master")))
                if stage and pin == stage[0]:
                    following = inst_net[inst].get(stage[1])
                    if following and following not in seen:
                        seen.add(following)
                        queue.append(following)
        return loads, ends

    chains = {}
    for port in sorted(name for name in design["pins"] if name.startswith("scan_in")):
        chain = {"start": port, "stop": None, "flops": [], "faults": []}
        net = pin_net.get(port)
        members = set()
        while net is not None:
            loads, ends = next_stage(net)
            if len(loads) > 1:
                chain["faults"].append(f"{net} feeds {len(loads)} scan inputs")
                break
            if not loads:
                # The last flop may also drive a functional output.
                outputs = [end for end in ends if end.startswith("scan_out")]
                chain["stop"] = outputs[0] if len(outputs) == 1 else None
                if len(outputs) > 1:
                    chain["faults"].append(f"{net} reaches {', '.join(outputs)}")
                break
            flop = loads[0]
            if flop in members:
                chain["faults"].append(f"{flop} closes a loop")
                break
            members.add(flop)
            chain["flops"].append(flop)
            net = inst_net[flop].get(flops[flop])
        chains[port] = chain
    return chains


def check_scan(design, macros, report, chain_count, chain_limit):
    flops = scan_flops(design, macros)
    if design["scanchains"] is not None:
        source = "SCANCHAINS"
        chains = {name: dict(chain, faults=[]) for name, chain in design["scanchains"].items()}
    else:
        source = "nets"
        chains = trace_chains(design, macros, flops)

    chain_list = sorted(chains.values(), key=lambda chain: str(chain["start"]))
    ports = sorted(name for name in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", name))
    report.verdict("scan chains", len(chain_list) == chain_count and len(ports) == chain_count,
                   f"{len(chain_list)} chains from {source}, {len(ports)} scan_in ports ({chain_count} wanted)")

    long = [f"{chain['start']} to {chain['stop']}: {len(chain['flops'])} flops" for chain in chain_list
            if len(chain["flops"]) > chain_limit]
    sizes = [len(chain["flops"]) for chain in chain_list]
    report.verdict("scan chain length", not long,
                   f"longest {max(sizes, default=0)} flops ({', '.join(map(str, sizes))}), at most {chain_limit}", long)

    ends = []
    crossed = 0
    for chain in chain_list:
        start = re.fullmatch(r"scan_in\[(\d+)\]", str(chain["start"]))
        faults = [f"chain from {chain['start']}: {fault}" for fault in chain["faults"]]
        if not start or chain["stop"] != f"scan_out[{start.group(1)}]":
            faults.insert(0, f"chain from {chain['start']} ends at {chain['stop'] or 'no scan output'}")
        crossed += bool(faults)
        ends += faults
    report.verdict("scan chain ends", not ends,
                   f"{len(chain_list) - crossed} of {len(chain_list)} chains run from scan_in[i] to scan_out[i]", ends)

    chained = {flop for chain in chain_list for flop in chain["flops"]}
    loose = sorted(set(flops) - chained)
    strangers = sorted(flop for flop in chained if flop not in flops)
    report.verdict("scan flops chained", not loose and not strangers,
                   f"{len(chained)} of {len(flops)} scan flops on a chain",
                   [f"{flop} is on no chain" for flop in loose] + [f"{flop} is no scan flop" for flop in strangers])

    # A rising-edge flop ahead of a falling-edge one passes its bit on in the
    # same shift cycle.
    late = []
    for chain in chain_list:
        rising_seen = None
        for flop in chain["flops"]:
            master = design["components"].get(flop, {}).get("master", "")
            if not fnmatch.fnmatch(master, FALLING_FLOPS):
                rising_seen = rising_seen or flop
            elif rising_seen:
                late.append(f"chain from {chain['start']}: {flop} follows the rising-edge {rising_seen}")
                break
    report.verdict("falling edge first", not late,
                   f"{len(late)} of {len(chain_list)} chains with a falling-edge flop behind a rising-edge one", late)


def is_logic(master):
    """A cell with signal pins that is neither a block nor a filler, tap or decap."""
    return (not master["class"].startswith("BLOCK")
            and any(info["use"] not in ("POWER", "GROUND") for info in master["pins"].values()))


def check_spares(design, settings, macros, report, required, allowance):
    plan = spares.plan_of(settings)
    members = defaultdict(list)
    for name, component in design["components"].items():
        parsed = spares.parse(name)
        if parsed:
            members[parsed[0]].append((name, parsed[2], component["master"]))
    if plan is None:
        if members or required:
            report.verdict("spare plan", False, f"{sum(map(len, members.values()))} spare cells, no SPARE_KINDS "
                           "in the settings")
        return

    faults = spares.cluster_faults(members, plan)
    size = sum(count for _, count in plan.values())
    report.verdict("spare clusters", bool(members) and not faults,
                   f"{len(members)} clusters, {len(faults)} not of the {size} cells of SPARE_KINDS",
                   faults if members else ["no spare cells"])

    inst_net = defaultdict(dict)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            inst_net[inst][pin] = net

    def pins_of(name, direction):
        master = macros.get(design["components"][name]["master"], {"pins": {}})
        return [pin for pin, info in master["pins"].items()
                if info["direction"] == direction and info["use"] not in ("POWER", "GROUND")]

    # Every input on its own cluster's tie, the active-low set and reset on
    # the high one, and each tie's net within its cluster.
    untied = []
    inputs = 0
    for cluster, cells in members.items():
        for name, kind, _ in cells:
            if kind in ("tielo", "tiehi"):
                own = f"{cluster}_{kind[3:]}"
                for pin in pins_of(name, "OUTPUT"):
                    net = inst_net[name].get(pin)
                    strangers = [f"{inst}/{other}" for inst, other in design["nets"].get(net, [])
                                 if not inst.startswith(cluster + "_")]
                    if net != own:
                        untied.append(f"{name}/{pin} drives {net or 'no net'}, not {own}")
                    elif strangers:
                        untied.append(f"{own} reaches {', '.join(strangers[:3])}")
                continue
            for pin in pins_of(name, "INPUT"):
                inputs += 1
                net = inst_net[name].get(pin)
                wanted = f"{cluster}_{'hi' if pin in ACTIVE_LOW else 'lo'}"
                if net != wanted:
                    untied.append(f"{name}/{pin} on {net or 'no net'}, not {wanted}")
    report.verdict("spare inputs tied", not untied,
                   f"{len(untied)} faults over {inputs} spare inputs and {2 * len(members)} ties", untied)

    driven = []
    outputs = 0
    for cluster, cells in members.items():
        for name, kind, _ in cells:
            if kind in ("tielo", "tiehi"):
                continue
            for pin in pins_of(name, "OUTPUT"):
                outputs += 1
                if inst_net[name].get(pin):
                    driven.append(f"{name}/{pin} drives {inst_net[name][pin]}")
    report.verdict("spare outputs open", not driven, f"{len(driven)} of {outputs} spare outputs on a net", driven)

    # scan nets: those at a scan port or at the SI or SE pin of a logic cell
    scan_nets = {net for net, connections in design["nets"].items()
                 if any(pin.startswith("scan_") if inst == "PIN" else pin in ("SI", "SE") and not spares.parse(inst)
                        for inst, pin in connections)}
    chained = {flop for chain in (design["scanchains"] or {}).values() for flop in chain["flops"]}
    scanned = []
    for cluster, cells in members.items():
        for name, _, master in cells:
            pins = macros.get(master, {"pins": {}})["pins"]
            if "SI" in pins or "SE" in pins:
                scanned.append(f"{name} is a scan cell ({master})")
            scanned += [f"{name}/{pin} on scan net {net}" for pin, net in sorted(inst_net[name].items())
                        if net in scan_nets]
            if name in chained:
                scanned.append(f"{name} is in the SCANCHAINS section")
    report.verdict("spares off scan", not scanned,
                   f"{len(scanned)} spare cells or pins on a scan chain, {len(scan_nets)} scan nets", scanned)

    units = design["units"]
    boxes, _ = component_boxes(design, macros)
    centre = {name: ((box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units) for name, box in boxes.items()}
    clusters = spares.centroids({cluster: [centre[name] for name, _, _ in cells if name in centre]
                                 for cluster, cells in members.items()})
    cells = [(*centre[name], name) for name, component in design["components"].items()
             if name in centre and not spares.parse(name) and is_logic(macros[component["master"]])
             and not re.match(r"^(FILLER|TAPCELL|DECAP)", component["master"])]
    farthest = spares.farthest(cells, [(x, y, cluster) for cluster, (x, y) in clusters.items()])
    reach = float(settings["SPARE_REACH"]) if settings.get("SPARE_REACH") else None
    if reach is None or farthest is None:
        report.verdict("spare reach", False, "no SPARE_REACH in the settings" if reach is None
                       else f"{len(cells)} logic cells, {len(clusters)} placed clusters")
        return
    limit = reach + allowance
    report.verdict("spare reach", farthest[0] <= limit,
                   f"farthest logic cell {farthest[0]:.1f} um from a cluster, at most {reach:g} + {allowance:g} um",
                   [f"{farthest[1]} is {farthest[0]:.1f} um from {farthest[2]}"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--settings", action="append", default=[], help="make include of the flow (repeat)")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF (repeat)")
    parser.add_argument("--limits", help="sign-off limits (TOML) that give the top layers")
    parser.add_argument("--chains", type=int, default=CHAINS, help="scan chains wanted")
    parser.add_argument("--chain-limit", type=int, default=CHAIN_LIMIT, help="most flops in a chain")
    parser.add_argument("--spares-only", action="store_true",
                        help="only the spare rules, which then need SPARE_KINDS, for a level other than the lane")
    parser.add_argument("--spare-allowance", type=float, default=spares.LEGALIZATION_ALLOWANCE,
                        help="reach added for legalization, um")
    args = parser.parse_args()

    top_layer, supply_layer = TOP_LAYER, SUPPLY_LAYER
    if args.limits:
        with open(args.limits, "rb") as text:
            routing = tomllib.load(text).get("routing", {})
        top_layer = routing.get("top_layer", top_layer)
        supply_layer = routing.get("top_supply_layer", supply_layer)

    settings = read_settings(args.settings)
    macros = read_lef(args.lef)
    design = read_def(args.def_file)
    report = Report()

    if args.spares_only:
        _, unknown = component_boxes(design, macros)
        report.verdict("cells known", not unknown,
                       f"{len(unknown)} of {len(design['components'])} masters not in the LEF", unknown)
    else:
        core = check_outline(design, settings, report)
        check_placement(design, settings, macros, core, report)
        check_pins(design, report, supply_layer)
        check_layers(design, settings, report, top_layer)
        check_scan(design, macros, report, args.chains, args.chain_limit)
    check_spares(design, settings, macros, report, args.spares_only, args.spare_allowance)

    if report.failed:
        print(f"check_floorplan: {len(report.failed)} of {report.count} checks failed: {', '.join(report.failed)}")
        return 1
    print(f"check_floorplan: all {report.count} checks pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
