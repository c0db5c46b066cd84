#!/usr/bin/env python3
"""Plan a metal-only functional ECO on spare cells.

match: simulate the routed base and the resynthesized netlist from equal
register states, and take from the new netlist only the logic whose nets have
no equal in the base, as a behavioural module for mapping onto the spare kinds.

assign: give each mapped cell and each new register a free spare near the
logic that it joins, and write the connections that the layout step makes.
"""

import argparse
import collections
import fnmatch
import gzip
import json
import math
import random
import re
import sys

WIDTH = 2048
MASK = (1 << WIDTH) - 1
# A signature with fewer ones or zeros than this is not trusted to name a net
# (a wide AND is all zeros under random states), and its logic is rebuilt.
BALANCE = 24

SEQUENTIAL_DATA = {"D"}
IGNORED_INPUTS = {"CLK", "SE", "SI", "SETN", "RESETN"}


# Liberty: cell functions and sequential kinds

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            body = text.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
            name = match.group(1)
            if name in cells:
                continue
            start = match.end()
            depth = 1
            position = start
            while depth:
                next_open = body.find("{", position)
                next_close = body.find("}", position)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    position = next_open + 1
                else:
                    depth -= 1
                    position = next_close + 1
            cells[name] = parse_cell(body[start:position - 1])
    return cells


def parse_cell(body):
    cell = {"pins": {}, "sequential": None}
    if re.search(r"\bff\s*\(", body):
        cell["sequential"] = "flop"
    elif re.search(r"\blatch\s*\(", body):
        cell["sequential"] = "latch"
    elif "clock_gating_integrated_cell" in body:
        cell["sequential"] = "gate"
    for match in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
        name = match.group(1)
        chunk = body[match.end():match.end() + 4000]
        direction = re.search(r"direction\s*:\s*(\w+)", chunk)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk.split("timing")[0])
        cell["pins"][name] = {
            "direction": direction.group(1) if direction else "input",
            "function": function.group(1) if function else None,
        }
    return cell


def pin_info(cell, pin):
    if pin in cell["pins"]:
        return cell["pins"][pin]
    return cell["pins"].get(pin.split("[")[0], {})


def python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return text


def verilog_expression(function, names):
    text = python_expression(function)
    return re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", lambda m: names.get(m.group(1), m.group(1)), text)


class Functions:
    def __init__(self, cells):
        self.cells = cells
        self.compiled = {}

    def output(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            function = self.cells[master]["pins"][pin]["function"]
            inputs = sorted(set(re.findall(r"\b[A-Za-z_][A-Za-z0-9_]*\b", function)))
            source = "lambda %s: (%s) & MASK" % (", ".join(inputs) or "_=0", python_expression(function))
            if function.strip() in ("0", "1"):
                source = "lambda: %s" % ("MASK" if function.strip() == "1" else "0")
                inputs = []
            self.compiled[key] = (inputs, eval(source, {"MASK": MASK}))
        return self.compiled[key]


def write_reduced_liberty(paths, names, out):
    """The kit's library with only the named cells, for mapping onto spares."""
    header = None
    groups = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            body = text.read()
        first = re.search(r"\bcell\s*\(", body)
        if header is None and first:
            header = body[:first.start()]
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
            if match.group(1) not in names or match.group(1) in groups:
                continue
            depth = 1
            position = match.end()
            while depth:
                next_open = body.find("{", position)
                next_close = body.find("}", position)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    position = next_open + 1
                else:
                    depth -= 1
                    position = next_close + 1
            groups[match.group(1)] = body[match.start():position]
    missing = sorted(set(names) - set(groups))
    if missing:
        raise SystemExit("library: no cell %s" % missing)
    header = re.sub(r"library\s*\(\s*\"?[^)\"]*\"?\s*\)", "library (eco_spares)", header, count=1)
    with open(out, "w") as text:
        text.write(header)
        for name in names:
            text.write("  " + groups[name] + "\n")
        text.write("}\n")


# netlists

class Netlist:
    def __init__(self):
        self.cells = {}      # name -> master
        self.pins = {}       # name -> {pin: net}
        self.places = {}     # name -> (x, y)
        self.ports = {}      # bit name -> (net, direction)

    def drivers(self, library):
        result = {}
        for name, master in self.cells.items():
            cell = library.get(master)
            for pin, net in self.pins[name].items():
                if cell and pin in cell["pins"] and cell["pins"][pin]["direction"] == "output":
                    result[net] = (name, pin)
        return result


def clean(name):
    return name.replace("\\", "")


def read_dump(path):
    netlist = Netlist()
    with open(path) as text:
        for line in text:
            words = line.rstrip("\n").split("\t")
            if words[0] == "inst":
                name = clean(words[1])
                netlist.cells[name] = words[2]
                netlist.places[name] = (float(words[3]), float(words[4]))
                netlist.pins[name] = {}
            elif words[0] == "pin" and words[3] != "-":
                netlist.pins[clean(words[1])][words[2]] = clean(words[3])
            elif words[0] == "port":
                netlist.ports[clean(words[1])] = (clean(words[2]), words[3])
    return netlist


def read_verilog(path):
    netlist = Netlist()
    with open(path) as text:
        body = text.read()
    body = re.sub(r"/\*.*?\*/", "", body, flags=re.S)
    module = re.search(r"module\s+\w+\s*\((.*?)\);(.*)endmodule", body, re.S)
    declarations = module.group(2)
    for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", declarations, re.M):
        direction = match.group(1).upper()
        for port in match.group(5).split(","):
            port = port.strip()
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    netlist.ports["%s[%d]" % (port, bit)] = ("%s[%d]" % (port, bit), direction)
            else:
                netlist.ports[port] = (port, direction)
    instance = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$]+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
    for match in instance.finditer(declarations):
        master, name = match.group(1), clean(match.group(2))
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        netlist.cells[name] = master
        netlist.pins[name] = {}
        for pin, net in connection.findall(match.group(3)):
            if net.startswith("{"):
                bits = [clean(bit.strip()) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    netlist.pins[name]["%s[%d]" % (pin, index)] = bit
            else:
                netlist.pins[name][pin] = clean(net.strip())
    return netlist


# simulation

def role(cell):
    """register, source (outputs that no function gives) or logic"""
    if cell["sequential"] in ("flop", "latch"):
        return "register"
    outputs = [pin for pin in cell["pins"].values() if pin["direction"] == "output"]
    if cell["sequential"] == "gate" or any(pin["function"] is None for pin in outputs):
        return "source"
    return "logic"


def simulate(netlist, library, functions, states, inputs):
    """Value of every net, from register states and input values."""
    values = {}
    for bit, (net, direction) in netlist.ports.items():
        if direction == "INPUT":
            values[net] = inputs[bit]
    pending = []
    for name, master in netlist.cells.items():
        cell = library[master]
        kind = role(cell)
        if kind == "logic":
            pending.append(name)
            continue
        for pin, net in netlist.pins[name].items():
            if pin_info(cell, pin).get("direction") != "output":
                continue
            if kind == "register":
                state = states[name]
                values[net] = (~state & MASK) if pin.startswith("QN") else state
            else:
                values[net] = states[name + "/" + pin]

    # combinational cells in dependency order
    waiting = collections.defaultdict(list)
    missing = {}
    ready = []
    for name in pending:
        cell = library[netlist.cells[name]]
        needs = {net for pin, net in netlist.pins[name].items()
                 if pin_info(cell, pin).get("direction") == "input" and net not in values}
        missing[name] = len(needs)
        if not needs:
            ready.append(name)
        for net in needs:
            waiting[net].append(name)
    done = 0
    while ready:
        name = ready.pop()
        done += 1
        master = netlist.cells[name]
        cell = library[master]
        pins = netlist.pins[name]
        for pin, net in pins.items():
            if pin_info(cell, pin).get("direction") != "output":
                continue
            names, function = functions.output(master, pin)
            values[net] = function(*[values.get(pins.get(n), 0) for n in names])
            for load in waiting.pop(net, ()):
                missing[load] -= 1
                if missing[load] == 0:
                    ready.append(load)
    if done != len(pending):
        stuck = [name for name in pending if missing[name] > 0][:5]
        raise SystemExit("simulation: %d cells never evaluated, such as %s" % (len(pending) - done, stuck))
    return values


def register_data(netlist, library):
    """Data net of each register, and each input of a clock gate or macro, by name."""
    result = {}
    for name, master in netlist.cells.items():
        cell = library[master]
        kind = role(cell)
        if kind == "register":
            if "D" in netlist.pins[name]:
                result[name] = netlist.pins[name]["D"]
        elif kind == "source":
            for pin, net in netlist.pins[name].items():
                if pin_info(cell, pin).get("direction") == "input" and pin not in IGNORED_INPUTS:
                    result[name + "/" + pin] = net
    return result


def edge_of(master):
    return "falling" if re.match(r"(S?DFFL|DLL)", master) else "rising"


VECTOR = re.compile(r"^(.*)\[(\d+)\](\$[^\[\]]*)?$")


def structure(states, inputs, base, new, generator):
    """Half of the patterns as numbers rather than noise.

    Uniform bits make every comparison of a wide word against a constant
    depend on its top bits alone, so that nets which differ only for small
    magnitudes look equal. In the upper half of the patterns each register
    vector and each bus takes a random magnitude with its sign bits above it.
    """
    groups = collections.defaultdict(list)
    for name in sorted(set(base.cells) | set(new.cells)):
        found = VECTOR.match(name)
        if found:
            groups[("state", found.group(1), found.group(3) or "")].append((int(found.group(2)), name))
    for bit in sorted(inputs):
        found = VECTOR.match(bit)
        if found:
            groups[("input", found.group(1), "")].append((int(found.group(2)), bit))
    half = WIDTH // 2
    for key, members in groups.items():
        members.sort()
        size = len(members)
        words = [0] * size
        for pattern in range(half, WIDTH):
            length = generator.randint(0, size)
            sign = generator.getrandbits(1)
            value = generator.getrandbits(length) if length else 0
            for index in range(size):
                one = (value >> index) & 1 if index < length else sign
                if one:
                    words[index] |= 1 << pattern
        keep = (1 << half) - 1
        for index, (position, name) in enumerate(members):
            if key[0] == "state":
                states[name] = (states[name] & keep) | words[index]
            else:
                inputs[name] = (inputs[name] & keep) | words[index]


def balanced(value):
    ones = bin(value).count("1")
    return BALANCE <= ones <= WIDTH - BALANCE


def match(args):
    library = read_liberty(args.lib)
    functions = Functions(library)
    base = read_dump(args.base)
    new = read_verilog(args.patched)
    for netlist, label in ((base, "base"), (new, "patched")):
        unknown = sorted({m for m in netlist.cells.values() if m not in library})
        if unknown:
            raise SystemExit("%s: cells without a model: %s" % (label, unknown[:10]))

    # equal states and inputs for both, by register and port name
    generator = random.Random(args.seed)
    states = collections.defaultdict(lambda: generator.getrandbits(WIDTH))
    inputs = {}
    for bit in sorted(set(base.ports) | set(new.ports)):
        inputs[bit] = generator.getrandbits(WIDTH)
    structure(states, inputs, base, new, generator)
    for bit, value in args.hold:
        inputs[bit] = MASK if value else 0
    for name in sorted(set(base.cells) | set(new.cells)):
        states[name]
    # a spare that took a new register holds that register's state
    if args.alias:
        with open(args.alias) as text:
            for line in text:
                spare, register = line.split()
                states[spare] = states[register]
    base_values = simulate(base, library, functions, states, inputs)
    new_values = simulate(new, library, functions, states, inputs)

    signatures = collections.defaultdict(list)
    for net, value in base_values.items():
        if balanced(value):
            signatures[value].append(net)

    # what the new netlist changes: new registers, registers whose data
    # differs, and outputs and macro inputs that differ
    base_data = register_data(base, library)
    new_data = register_data(new, library)
    aliased = {}
    if args.alias:
        with open(args.alias) as text:
            for line in text:
                spare, register = line.split()
                aliased[register] = spare
    targets = []
    new_registers = []
    for name, net in sorted(new_data.items()):
        if net is None:
            continue
        if name not in base_data and name in aliased:
            if new_values.get(net) != base_values.get(base_data[aliased[name]]):
                targets.append({"kind": "changed", "name": name, "net": net, "base_net": base_data[aliased[name]]})
        elif name not in base_data:
            if "/" in name:
                raise SystemExit("patched: %s has no counterpart in the base" % name)
            new_registers.append(name)
            targets.append({"kind": "new_register", "name": name, "net": net})
        elif new_values.get(net) != base_values.get(base_data[name]):
            targets.append({"kind": "changed", "name": name, "net": net, "base_net": base_data[name]})
    for bit, (net, direction) in sorted(new.ports.items()):
        if any(fnmatch.fnmatchcase(bit, pattern) for pattern in args.ignore_port):
            continue
        if direction == "OUTPUT" and bit in base.ports:
            driven = new_values.get(net)
            if driven is not None and driven != base_values.get(base.ports[bit][0]):
                targets.append({"kind": "port", "name": bit, "net": net, "base_net": base.ports[bit][0]})
    removed = sorted(n for n in base_data if n not in new_data and "/" not in n)

    # the new logic: every net back from a target up to nets that the base has
    new_drivers = new.drivers(library)
    leaves = {}
    gates = {}
    registers_by_net = {}
    for name in new_registers:
        for pin, net in new.pins[name].items():
            if library[new.cells[name]]["pins"].get(pin, {}).get("direction") == "output":
                registers_by_net[net] = (name, pin)

    def visit(net, stack):
        if net in leaves or net in gates:
            return
        value = new_values.get(net)
        if net in registers_by_net:
            leaves[net] = {"register": registers_by_net[net]}
            return
        if value is not None and value in signatures:
            leaves[net] = {"base": signatures[value]}
            return
        if value is not None and balanced(value) and (~value & MASK) in signatures:
            leaves[net] = {"base_inverted": signatures[~value & MASK]}
            return
        driver = new_drivers.get(net)
        # a net that simulation never saw switch is a constant only where a
        # tie cell drives it; a rare condition is built from its inputs
        if value in (0, MASK) and (driver is None or new.cells[driver[0]].startswith("TIE")):
            leaves[net] = {"constant": 1 if value == MASK else 0}
            return
        if driver is None:
            raise SystemExit("patched: net %s has no driver and no equal in the base" % net)
        name, pin = driver
        cell = library[new.cells[name]]
        if role(cell) != "logic":
            raise SystemExit("patched: net %s comes from register %s, which the base has with "
                             "another function" % (net, name))
        names, _ = functions.output(new.cells[name], pin)
        gates[net] = {"cell": name, "master": new.cells[name], "pin": pin,
                      "inputs": {n: new.pins[name][n] for n in names}}
        for input_net in gates[net]["inputs"].values():
            visit(input_net, stack)

    sys.setrecursionlimit(100000)
    for target in targets:
        visit(target["net"], [])

    # the behavioural module for mapping
    identifiers = {}

    def ident(net):
        if net not in identifiers:
            identifiers[net] = "n%d" % len(identifiers)
        return identifiers[net]

    lines = []
    inputs_list = sorted(leaves, key=ident)
    outputs_list = sorted({t["net"] for t in targets}, key=ident)
    ports = [ident(n) for n in inputs_list] + ["t_" + ident(n) for n in outputs_list]
    lines.append("module eco_patch (%s);" % ", ".join(ports))
    for net in inputs_list:
        lines.append("  input %s;" % ident(net))
    for net in outputs_list:
        lines.append("  output t_%s;" % ident(net))
    for net in gates:
        lines.append("  wire %s;" % ident(net))
    for net, gate in sorted(gates.items(), key=lambda item: ident(item[0])):
        function = library[gate["master"]]["pins"][gate["pin"]]["function"]
        names = {pin: ident(n) for pin, n in gate["inputs"].items()}
        lines.append("  assign %s = %s;" % (ident(net), verilog_expression(function, names)))
    for net in outputs_list:
        lines.append("  assign t_%s = %s;" % (ident(net), ident(net)))
    lines.append("endmodule")
    with open(args.out + "/patch.v", "w") as text:
        text.write("\n".join(lines) + "\n")

    # clock of each new register: the base's leaf nets of registers that
    # share its clock in the new netlist
    clocks = {}
    for name in new_registers:
        clock_net = new.pins[name].get("CLK")
        falling = edge_of(new.cells[name])
        siblings = [n for n, m in new.cells.items() if n in base.cells and n != name
                    and role(library[m]) == "register" and edge_of(m) == falling
                    and new.pins[n].get("CLK") == clock_net]
        leaf_nets = collections.defaultdict(list)
        for sibling in siblings:
            leaf = base.pins[sibling].get("CLK")
            if leaf:
                leaf_nets[leaf].append(base.places[sibling])
        if not leaf_nets:
            raise SystemExit("patched: no register of the base shares the clock of %s" % name)
        clocks[name] = {"net": clock_net, "master": new.cells[name],
                        "leaves": {leaf: places for leaf, places in leaf_nets.items()}}

    plan = {
        "identifiers": identifiers,
        "targets": targets,
        "leaves": leaves,
        "new_registers": new_registers,
        "register_outputs": {net: list(owner) for net, owner in registers_by_net.items()},
        "clocks": clocks,
        "removed_registers": removed,
        "gates_in_patched_cells": len(gates),
    }
    with open(args.out + "/match.json", "w") as text:
        json.dump(plan, text, indent=1, sort_keys=True)
    print("eco match: %d targets (%d new registers, %d changed, %d outputs), %d leaves, "
          "%d new nets of logic, %d registers of the base gone" % (
              len(targets), len(new_registers), sum(t["kind"] == "changed" for t in targets),
              sum(t["kind"] == "port" for t in targets), len(leaves), len(gates), len(removed)))
    for target in targets:
        print("  target %s %s" % (target["kind"], target["name"]))


# assignment onto spares

SPARE = re.compile(r"^(spare_[A-Za-z]+_\d+)_([a-z0-9]+)_(\d+)$")
FLOP_KINDS = (("DFFASRHQN", "floprst"), ("DFFLQN", "flopfall"), ("DFFHQN", "flop"))


def spares_of(base):
    """Free spares by master, and each cluster's tie nets."""
    free = collections.defaultdict(list)
    ties = {}
    for name, master in base.cells.items():
        found = SPARE.match(name)
        if found:
            free[master].append(name)
        elif name.startswith("spare_") and name.endswith(("_tielo", "_tiehi")):
            cluster = name.rsplit("_", 1)[0]
            ties.setdefault(cluster, {})["0" if name.endswith("lo") else "1"] = \
                next(iter(base.pins[name].values()))
    return free, ties


def read_mapped(path):
    """Cells of the mapped patch, and the aliases that its assigns make."""
    netlist = read_verilog(path)
    with open(path) as text:
        body = text.read()
    aliases = {}
    for left, right in re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", body):
        aliases[clean(left)] = clean(right)
    return netlist, aliases


def assign(args):
    library = read_liberty(args.lib)
    base = read_dump(args.base)
    with open(args.match) as text:
        plan = json.load(text)
    mapped, aliases = read_mapped(args.mapped)
    free, ties = spares_of(base)
    by_identifier = {ident: net for net, ident in plan["identifiers"].items()}
    drivers = base.drivers(library)

    def place_of_net(net):
        if net in drivers:
            return base.places[drivers[net][0]]
        for name, pins in base.pins.items():
            if net in pins.values():
                return base.places[name]
        return None

    # the cells to place: mapped gates, an inverter for each leaf that the base
    # has only inverted, and the new registers
    cells = {}
    for name, master in mapped.cells.items():
        cells["g:" + name] = {"master": master, "pins": dict(mapped.pins[name])}
    leaf_net = {}
    for net, leaf in plan["leaves"].items():
        ident = plan["identifiers"][net]
        if "base" in leaf:
            leaf_net[ident] = ("base", leaf["base"])
        elif "base_inverted" in leaf:
            cells["i:" + ident] = {"master": args.inverter, "pins": {"A": "x_" + ident, "Y": ident}}
            leaf_net["x_" + ident] = ("base", leaf["base_inverted"])
        elif "register" in leaf:
            leaf_net[ident] = ("register", leaf["register"])
        else:
            leaf_net[ident] = ("constant", str(leaf["constant"]))
    for name in plan["new_registers"]:
        master = plan["clocks"][name]["master"]
        kind = next(k for prefix, k in FLOP_KINDS if master.startswith(prefix))
        cells["r:" + name] = {"kind": kind, "master": None, "pins": {}}

    # each target's driver in the mapped patch, through its aliases
    target_source = {}
    for target in plan["targets"]:
        ident = "t_" + plan["identifiers"][target["net"]]
        source = aliases.get(ident, ident)
        target_source[target["name"]] = source
        if target["kind"] == "new_register":
            cells["r:" + target["name"]]["pins"]["D"] = source
        if target["kind"] == "port":
            # an output port is driven through the base's port buffer, whose
            # input takes the new logic
            driver = drivers.get(target["base_net"])
            if driver is None or not base.cells[driver[0]].startswith("BUF"):
                raise SystemExit("assign: output %s is not driven by a buffer in the base" % target["name"])
            target["buffer"] = driver[0]

    # fixed points: leaf nets at their drivers, targets at their registers
    fixed = collections.defaultdict(list)
    for ident, (kind, value) in leaf_net.items():
        if kind == "base":
            point = place_of_net(value[0])
            if point:
                fixed[ident].append(point)
    for target in plan["targets"]:
        if target["kind"] == "changed":
            fixed[target_source[target["name"]]].append(base.places[target["name"]])
        elif target["kind"] == "port":
            fixed[target_source[target["name"]]].append(base.places[target["buffer"]])
    register_output = {}
    for ident, (kind, value) in leaf_net.items():
        if kind == "register":
            register_output[ident] = "r:" + value[0]

    # cells sit at the mean of what they join, relaxed a few rounds
    nets_of = {key: [n for n in cell["pins"].values()] for key, cell in cells.items()}
    for ident, key in register_output.items():
        nets_of[key].append(ident)
    members = collections.defaultdict(list)
    for key, nets in nets_of.items():
        for net in nets:
            members[net].append(key)
    everything = [p for points in fixed.values() for p in points]
    centre = (sum(p[0] for p in everything) / len(everything), sum(p[1] for p in everything) / len(everything))
    where = {key: centre for key in cells}
    for _ in range(30):
        moved = {}
        for key in cells:
            points = []
            for net in nets_of[key]:
                points += fixed.get(net, [])
                points += [where[other] for other in members[net] if other != key]
            if points:
                moved[key] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            else:
                moved[key] = where[key]
        where = moved

    # nearest free spare of each kind, the most constrained cell first
    def kind_master(cell):
        if cell["master"]:
            return cell["master"]
        return {"flop": args.flop, "flopfall": args.flop_falling, "floprst": args.flop_reset}[cell["kind"]]

    # Cells take spares in the order of their logic, from the base's nets
    # towards the targets, each the free spare nearest to its drivers (and,
    # at a quarter of the weight, to its loads already placed). A chain so
    # starts where its signals arrive and stays together, which keeps a late
    # signal's new path short.
    def inputs_of(key):
        if key.startswith("r:"):
            return [cells[key]["pins"]["D"]] if "D" in cells[key]["pins"] else []
        return [net for pin, net in cells[key]["pins"].items() if pin != "Y"]

    def output_of(key):
        if key.startswith("r:"):
            return [ident for ident, owner in register_output.items() if owner == key]
        return [net for pin, net in cells[key]["pins"].items() if pin == "Y"]

    driver_of = {}
    for key in cells:
        for net in output_of(key):
            driver_of[net] = key

    taken = {}
    used = set()
    spots = {}
    for key in cells:
        if not free.get(kind_master(cells[key])):
            raise SystemExit("assign: no spare %s left" % kind_master(cells[key]))

    def ready(key):
        return all(net not in driver_of or driver_of[net] in spots or driver_of[net].startswith("r:")
                   for net in inputs_of(key))

    def weighted_points(key):
        points = []
        for net in inputs_of(key):
            points += [(p, 1.0) for p in fixed.get(net, [])]
            if net in driver_of and driver_of[net] in spots:
                points.append((spots[driver_of[net]], 1.0))
        for net in output_of(key):
            points += [(p, 0.25) for p in fixed.get(net, [])]
            points += [(spots[other], 0.25) for other in members[net] if other != key and other in spots]
        return points

    while len(taken) < len(cells):
        waiting = [key for key in sorted(cells) if key not in taken]
        candidates = [key for key in waiting if ready(key)] or waiting
        key = candidates[0]
        points = weighted_points(key) or [(where[key], 1.0)]
        best = None
        for spare in free[kind_master(cells[key])]:
            if spare in used:
                continue
            x, y = base.places[spare]
            cost = sum(weight * (abs(x - px) + abs(y - py)) for (px, py), weight in points)
            if best is None or cost < best[0]:
                best = (cost, spare)
        if best is None:
            raise SystemExit("assign: no spare %s left" % kind_master(cells[key]))
        taken[key] = best[1]
        used.add(best[1])
        spots[key] = base.places[best[1]]
    missing = [key for key in cells if key not in taken]
    if missing:
        raise SystemExit("assign: no spare for %s" % missing[:5])

    # nets: leaves to base nets (the candidate nearest the pin), new nets otherwise
    def nearest(names, spot, place):
        return min(sorted(names), key=lambda name: abs(place(name)[0] - spot[0]) + abs(place(name)[1] - spot[1])
                   if place(name) else float("inf"))

    edits = []
    new_nets = {}

    def net_for(ident, spot):
        if ident in leaf_net:
            kind, value = leaf_net[ident]
            if kind == "base":
                return nearest(value, spot, place_of_net)
            if kind == "constant":
                suffix = "_tielo" if value == "0" else "_tiehi"
                cluster = nearest(ties, spot, lambda c: base.places[c + suffix])
                return ties[cluster][value]
            owner, pin = value
            ident = "q:" + owner
        if ident not in new_nets:
            new_nets[ident] = "%s_n%d" % (args.prefix, len(new_nets))
        return new_nets[ident]

    for key in sorted(cells):
        cell = cells[key]
        spare = taken[key]
        spot = base.places[spare]
        for pin, ident in sorted(cell["pins"].items()):
            edits.append(("connect", spare, pin, net_for(ident, spot)))
        if key.startswith("r:"):
            name = key[2:]
            edits.append(("connect", spare, "QN", net_for("q:" + name, spot)))
            leaves = plan["clocks"][name]["leaves"]
            leaf = min(sorted(leaves), key=lambda net: min(
                abs(p[0] - spot[0]) + abs(p[1] - spot[1]) for p in leaves[net]))
            edits.append(("connect", spare, "CLK", leaf))
    for target in plan["targets"]:
        if target["kind"] == "changed":
            spot = base.places[target["name"]]
            edits.append(("connect", target["name"], "D", net_for(target_source[target["name"]], spot)))
        elif target["kind"] == "port":
            spot = base.places[target["buffer"]]
            edits.append(("connect", target["buffer"], "A", net_for(target_source[target["name"]], spot)))

    with open(args.out, "w") as text:
        for edit in edits:
            text.write("\t".join(edit) + "\n")
    with open(args.out.replace(".new", "") + ".registers", "w") as text:
        for key in sorted(cells):
            if key.startswith("r:"):
                text.write("%s\t%s\n" % (taken[key], key[2:]))

    # report
    lines = ["spares used by kind:"]
    counts = collections.Counter(base.cells[spare] for spare in taken.values())
    for master, count in sorted(counts.items()):
        lines.append("  %-24s %3d of %d free" % (master, count, len(free[master])))
    worst = 0
    for key, spare in sorted(taken.items()):
        x, y = base.places[spare]
        distance = abs(x - where[key][0]) + abs(y - where[key][1])
        worst = max(worst, distance)
        lines.append("  %-40s %-36s %6.1f um from its place" % (key, spare, distance))
    lines.append("cells %d, new nets %d, connections %d, largest distance %.1f um" % (
        len(taken), len(new_nets), len(edits), worst))
    with open(args.report, "w") as text:
        text.write("\n".join(lines) + "\n")
    print(lines[-1])


def hold(args):
    """A delay spare in front of each pin that misses hold on the ECO's paths."""
    base = read_dump(args.base)
    misses = {}
    for path in args.timing:
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) == 3 and words[0] == "hold":
                    pin, slack = clean(words[1]), float(words[2])
                    misses[pin] = min(slack, misses.get(pin, slack))
    free = []
    for name, master in base.cells.items():
        if master == args.delay and SPARE.match(name) and not any(
                pin == "Y" for pin in base.pins[name]):
            free.append(name)
    edits = []
    lines = []
    for number, (pin, slack) in enumerate(sorted(misses.items())):
        inst, _, pin_name = pin.rpartition("/")
        if inst not in base.cells or pin_name not in base.pins[inst]:
            raise SystemExit("hold: no pin %s in the base" % pin)
        if not free:
            raise SystemExit("hold: no free %s left for %s" % (args.delay, pin))
        spot = base.places[inst]
        spare = min(sorted(free), key=lambda name: abs(base.places[name][0] - spot[0]) +
                    abs(base.places[name][1] - spot[1]))
        free.remove(spare)
        net = "%s_hold%d" % (args.prefix, number)
        edits.append(("connect", spare, "A", base.pins[inst][pin_name]))
        edits.append(("connect", spare, "Y", net))
        edits.append(("connect", inst, pin_name, net))
        distance = abs(base.places[spare][0] - spot[0]) + abs(base.places[spare][1] - spot[1])
        lines.append("%-50s %7.1f ps  %-36s %5.1f um" % (pin, slack, spare, distance))
    with open(args.out, "w") as text:
        for edit in edits:
            text.write("\t".join(edit) + "\n")
    with open(args.report, "w") as text:
        text.write("\n".join(lines + ["delay spares %d" % len(lines)]) + "\n")
    print("eco hold: %d pins take a delay spare" % len(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("match")
    step.add_argument("--base", required=True, help="dump of the routed base")
    step.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    step.add_argument("--lib", nargs="+", required=True)
    step.add_argument("--hold", nargs=2, action="append", default=[], metavar=("PORT", "VALUE"),
                      type=lambda text: int(text) if text.isdigit() else text)
    step.add_argument("--seed", type=int, default=1)
    step.add_argument("--ignore-port", action="append", default=[], help="ports that layout adds or rewires")
    step.add_argument("--alias", help="spare and register name on each line, for a netlist after the ECO")
    step.add_argument("--out", required=True)
    step = commands.add_parser("assign")
    step.add_argument("--base", required=True)
    step.add_argument("--match", required=True)
    step.add_argument("--mapped", required=True)
    step.add_argument("--lib", nargs="+", required=True)
    step.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    step.add_argument("--flop", default="DFFHQNx1_ASAP7_75t_R")
    step.add_argument("--flop-falling", default="DFFLQNx1_ASAP7_75t_R")
    step.add_argument("--flop-reset", default="DFFASRHQNx1_ASAP7_75t_R")
    step.add_argument("--prefix", default="eco")
    step.add_argument("--out", required=True)
    step.add_argument("--report", required=True)
    step = commands.add_parser("hold")
    step.add_argument("--base", required=True, help="dump of the routed ECO")
    step.add_argument("--timing", nargs="+", required=True, help="reports of flow/eco/timing.tcl")
    step.add_argument("--delay", default="HB1xp67_ASAP7_75t_R")
    step.add_argument("--prefix", default="eco")
    step.add_argument("--out", required=True)
    step.add_argument("--report", required=True)
    step = commands.add_parser("library")
    step.add_argument("--lib", nargs="+", required=True)
    step.add_argument("--cells", nargs="+", required=True)
    step.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "match":
        match(args)
    elif args.command == "assign":
        assign(args)
    elif args.command == "hold":
        hold(args)
    elif args.command == "library":
        write_reduced_liberty(args.lib, args.cells, args.out)


if __name__ == "__main__":
    main()
