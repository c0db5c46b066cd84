#!/usr/bin/env python3
import argparse
import filecmp
import gzip
import json
import os
import re
import shutil
import sys
import time
from pathlib import Path

WINDOW_FIGURES = {
    "workload": ("busy_start_ns", "busy_end_ns"),
    "idle": ("idle_start_ns", "idle_end_ns"),
}
WINDOW_NAMES = {"workload": "full load", "idle": "idle"}
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
KINDS = ("internal", "switching", "leakage", "total")
NET_LINE = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)(?: \(IG (\d+)\))?\)$")
HEADER_LINE = re.compile(r'\((SAIFVERSION|DIRECTION|DESIGN|VENDOR|PROGRAM_NAME|VERSION|DATE|DIVIDER)\b.*\)$')


class Fault(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


# bench logs

def read_window(log, test):
    path = Path(log)
    if not path.is_file():
        raise Fault(f"{test}: no run log {path}")
    text = path.read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith("BENCH FAIL") or line.startswith("FATAL") or re.match(r"(?i)^\S*\s*error\b", line):
            raise Fault(f"{test}: the run failed: {line.strip()}")
    if not re.search(rf"^case {re.escape(test)}: ", text, re.M):
        raise Fault(f"{test}: {path.name} is not a run of +test={test}")
    if not re.search(r"^BENCH PASS$", text, re.M):
        raise Fault(f"{test}: {path.name} has no BENCH PASS")
    values = []
    for figure in WINDOW_FIGURES[test]:
        found = re.findall(rf"^FIGURE {figure} (\S+)$", text, re.M)
        if len(found) != 1:
            raise Fault(f"{test}: {path.name} gives {figure} {len(found)} times, not once")
        try:
            values.append(float(found[0]))
        except ValueError:
            raise Fault(f"{test}: {figure} is not a number: {found[0]}")
    start, end = values
    if not 0 < start < end:
        raise Fault(f"{test}: window {start} to {end} ns is empty")
    return start, end


def window_command(args):
    try:
        start, end = read_window(args.log, args.test)
    except Fault as fault:
        print(f"window: {fault}", file=sys.stderr)
        return 1
    print(round(start * 1000) - 1, f"{end:.3f}")
    return 0


# activity files

def read_scopes(saif, scopes):
    path = Path(saif)
    if not path.is_file():
        raise Fault(f"no activity file {path}")
    wanted = {tuple(scope.split("/")): scope for scope in scopes}
    nets = {scope: {} for scope in scopes}
    stack = []
    current = None
    duration = None
    timescale = None
    opened = False
    with path.open() as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            if line == "(SAIFILE" and not opened:
                opened = True
                stack.append("SAIFILE")
            elif not opened:
                raise Fault(f"{path.name}:{number}: no SAIFILE header")
            elif line.startswith("(INSTANCE "):
                stack.append(unescape(line.split(" ", 1)[1]))
            elif line == "(NET" or line == "(PORT":
                current = wanted.get(tuple(stack[1:]))
                stack.append(None)
            elif line == ")":
                if not stack:
                    raise Fault(f"{path.name}:{number}: unbalanced bracket")
                stack.pop()
            elif match := NET_LINE.match(line):
                if not stack or stack[-1] is not None:
                    raise Fault(f"{path.name}:{number}: a net outside a NET section")
                if current:
                    nets[current][unescape(match.group(1))] = tuple(int(value) for value in match.group(2, 3, 4, 5))
            elif match := re.match(r"\(DURATION (\d+)\)$", line):
                duration = int(match.group(1))
            elif match := re.match(r"\(TIMESCALE (\d+) ?(\w+)\)$", line):
                timescale = match.group(1, 2)
            elif HEADER_LINE.match(line):
                pass
            else:
                raise Fault(f"{path.name}:{number}: unparsed line: {line[:80]}")
    if stack:
        raise Fault(f"{path.name}: the file ends inside {len(stack)} brackets")
    if timescale != ("1", "ps"):
        raise Fault(f"{path.name}: time scale {timescale}, not 1 ps")
    if not duration:
        raise Fault(f"{path.name}: no DURATION")
    for scope, found in nets.items():
        if not found:
            raise Fault(f"{path.name}: no nets under {scope}")
    return duration, nets


def write_pins(name, nets, pin_map, duration, clock, prefix):
    pin_map = Path(pin_map)
    if not pin_map.is_file():
        raise Fault(f"no pin list {pin_map}")
    ports = []
    cells = {}
    missing = []
    pins = 0
    for line in pin_map.read_text().splitlines():
        fields = line.split("\t")
        if not fields[0]:
            raise Fault(f"{pin_map.name}: a line with no net")
        if fields[0] not in nets:
            missing.append(fields[0])
            continue
        for pin in fields[1:]:
            if "/" in pin:
                instance, port = pin.rsplit("/", 1)
                cells.setdefault(unescape(instance), []).append((port, nets[fields[0]]))
            else:
                ports.append((pin, nets[fields[0]]))
            pins += 1
    if missing:
        raise Fault(f"{len(missing)} nets of {pin_map.name} have no activity in {name}, "
                    f"first {', '.join(missing[:3])}")
    if pins == 0:
        raise Fault(f"{pin_map.name} lists no pins")

    def entry(pin, values):
        return "(%s (T0 %d) (T1 %d) (TX %d) (TC %d))\n" % ((escape(pin),) + values)

    with open(f"{prefix}.{name}.saif", "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n')
        out.write(f"(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION {duration})\n")
        out.write(f"(INSTANCE {escape(name)}\n(NET\n")
        out.writelines(entry(pin, values) for pin, values in ports)
        out.write(")\n")
        for instance, entries in cells.items():
            out.write(f"(INSTANCE {escape(instance)}\n(NET\n")
            out.writelines(entry(pin, values) for pin, values in entries)
            out.write(")\n)\n")
        out.write(")\n)\n")

    unknown = sum(values[2] for values in nets.values())
    with open(f"{prefix}.{name}.txt", "w") as stats:
        stats.write(f"duration_ps {duration}\nnets {len(nets)}\npins {pins}\n")
        stats.write(f"unknown_share {unknown / (duration * len(nets)):.6f}\n")
        stats.write(f"unknown_nets {sum(1 for values in nets.values() if values[2] > 0)}\n")
        stats.write(f"clock_toggles {nets[clock][3] if clock in nets else -1}\n")


def pins_command(args):
    try:
        duration, nets = read_scopes(args.saif, [path for _, path, _ in args.scope])
        for name, path, pin_map in args.scope:
            write_pins(name, nets[path], pin_map, duration, args.clock, args.prefix)
    except Fault as fault:
        print(f"pins: {fault}", file=sys.stderr)
        return 1
    return 0


# power reports

def read_stats(path):
    if not path.is_file():
        raise Fault(f"no activity summary {path}")
    stats = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        try:
            stats[key] = float(value)
        except ValueError:
            raise Fault(f"{path.name}: unparsed line: {line[:80]}")
    for key in ("duration_ps", "nets", "pins", "unknown_share", "unknown_nets", "clock_toggles"):
        if key not in stats:
            raise Fault(f"{path.name} has no {key}")
    return stats


def read_annotation(path):
    if not path.is_file():
        raise Fault(f"no annotation report {path}")
    counts = {}
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("wrote "):
            continue
        match = re.match(r"^([a-z_ ]+?)\s+(\d+)$", line)
        if not match:
            raise Fault(f"{path.name}: unparsed line: {line[:80]}")
        counts[match.group(1)] = int(match.group(2))
    if "saif" not in counts or "unannotated" not in counts:
        raise Fault(f"{path.name} lacks the saif or unannotated count")
    return counts


def read_json(path):
    if not path.is_file():
        raise Fault(f"no power report {path}")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Fault(f"{path.name}: {error}")


def read_groups(path):
    data = read_json(path)
    groups = {}
    for group in GROUPS:
        if group not in data:
            raise Fault(f"{path.name} has no {group} group")
        try:
            groups[group] = [float(data[group][kind]) for kind in KINDS]
        except (KeyError, TypeError, ValueError):
            raise Fault(f"{path.name}: the {group} group lacks a figure")
    return groups


def read_instances(path, count):
    data = read_json(path)
    if not isinstance(data, list) or len(data) != count:
        raise Fault(f"{path.name} lists {len(data) if isinstance(data, list) else 'no'} instances, not {count}")
    total = [0.0] * 4
    for item in data:
        try:
            total = [sum_ + float(item[kind]) for sum_, kind in zip(total, KINDS)]
        except (KeyError, TypeError, ValueError):
            raise Fault(f"{path.name}: an instance lacks a figure")
    return total


def add(*rows):
    return [sum(values) for values in zip(*rows)]


def minus(a, b):
    return [x - y for x, y in zip(a, b)]


def read_supply(path):
    opener = gzip.open if path.suffix == ".gz" else open
    found = {}
    try:
        with opener(path, "rt", errors="replace") as handle:
            for number, line in enumerate(handle):
                for key in ("nom_voltage", "nom_temperature"):
                    match = re.match(rf"\s*{key}\s*:\s*([-0-9.eE+]+)\s*;", line)
                    if match and key not in found:
                        found[key] = float(match.group(1))
                if len(found) == 2 or number > 2000:
                    break
    except OSError as error:
        raise Fault(f"{path.name}: {error}")
    if len(found) < 2:
        raise Fault(f"{path.name} states no nom_voltage or nom_temperature in its header")
    return found["nom_voltage"], found["nom_temperature"]


def read_libraries(path):
    if not path.is_file():
        raise Fault(f"no library list {path}")
    names = [Path(line.strip()) for line in path.read_text().splitlines() if line.strip()]
    if not names:
        raise Fault(f"{path.name} lists no library")
    return names


def pvt(supply):
    return f"{supply[0]:g} V and {supply[1]:g} C"


def check_libraries(args, build, corner, tests, scopes):
    """Supply and temperature of every library that the corner's sessions read."""
    libraries = {}
    for test in tests:
        for scope in scopes:
            for path in read_libraries(build / "power" / corner / f"{test}.{scope}.libraries.txt"):
                if path not in libraries:
                    libraries[path] = read_supply(path)
    sram = Path(args.sram_lib).name if args.sram_lib else None
    cells = {supply for path, supply in libraries.items() if path.name.startswith("asap7sc7p5t_")}
    if len(cells) != 1:
        raise Fault(f"{corner}: the cell libraries state {len(cells)} supplies and temperatures, not one")
    supply = cells.pop()
    faults = []
    for path, stated in sorted(libraries.items()):
        if path.name != sram and stated != supply:
            faults.append(f"{corner}: {path.name} states {pvt(stated)}, the corner's cells {pvt(supply)}")
    if corner == args.corners[0] and supply != (args.judged_voltage, args.judged_temperature):
        faults.append(f"{corner}: the cell libraries state {pvt(supply)}, "
                      f"not the judged {args.judged_voltage:g} V and {args.judged_temperature:g} C")
    srams = {stated for path, stated in libraries.items() if path.name == sram}
    return supply, srams, len(libraries), faults


def check_unchanged(paths):
    faults = []
    for listing in paths:
        listing = Path(listing)
        if not listing.is_file():
            faults.append(f"inputs: no list {listing}")
            continue
        for line in listing.read_text().splitlines():
            fields = line.rsplit(" ", 2)
            if len(fields) != 3 or fields[2] == "missing":
                faults.append(f"inputs: {listing.name} names no layout file: {line[:80]}")
                continue
            path, size, date = fields
            try:
                info = os.stat(path)
            except OSError:
                faults.append(f"inputs: {path} is gone")
                continue
            if (str(info.st_size), str(int(info.st_mtime))) != (size, date):
                faults.append(f"inputs: {path} changed since {listing.name} was written")
    return faults


def evaluate(args, lines):
    build = Path(args.dir)
    tests = ("workload", "idle")
    lanes = [f"u_lane{index}" for index in range(args.lanes)]
    scopes = [args.design] + lanes
    windows = {}
    faults = []

    # windows and activity
    for test in tests:
        start, end = read_window(build / f"check_{test}.log", test)
        activity = build / f"activity_{test}.log"
        if not activity.is_file():
            raise Fault(f"{test}: no activity run log {activity}")
        text = activity.read_text(errors="replace")
        bad = [line for line in text.splitlines()
               if line.startswith("BENCH FAIL") or line.startswith("FATAL") or re.match(r"(?i)^\S*\s*error\b", line)]
        if bad:
            raise Fault(f"{test}: the activity run failed: {bad[0]}")
        if not re.search(rf"^case {test}: ", text, re.M):
            raise Fault(f"{test}: {activity.name} is not a run of +test={test}")
        closed = re.findall(r"^POWER window closed at (\S+) ns$", text, re.M)
        if closed != [f"{end - 0.001:.3f}"]:
            raise Fault(f"{test}: the activity run did not close the window at {end - 0.001:.3f} ns")
        cycles = (end - start) / args.period_ns
        if abs(cycles - round(cycles)) > 1e-3:
            raise Fault(f"{test}: window {start} to {end} ns is not a whole number of {args.period_ns} ns cycles")
        cycles = round(cycles)
        duration = round(end * 1000) - round(start * 1000)
        stats = {}
        for scope in scopes:
            stats[scope] = read_stats(build / "pins" / f"{test}.{scope}.txt")
            if stats[scope]["duration_ps"] != duration:
                raise Fault(f"{test}: the {scope} activity lasts {stats[scope]['duration_ps']:.0f} ps, the window {duration} ps")
        if stats[args.design]["clock_toggles"] != 2 * cycles:
            raise Fault(f"{test}: {args.clock} toggles {stats[args.design]['clock_toggles']:.0f} times in the window, "
                        f"not {2 * cycles}")
        windows[test] = {"start": start, "end": end, "cycles": cycles, "stats": stats}

    # power at each corner
    corners = {}
    for corner in args.corners:
        supply, srams_supply, count, library_faults = check_libraries(args, build, corner, tests, scopes)
        faults.extend(library_faults)
        figures = {}
        for test in tests:
            parts = {}
            for scope in scopes:
                annotation = read_annotation(build / "power" / corner / f"{test}.{scope}.annotation.txt")
                pins = sum(annotation.values())
                share = 100.0 * annotation["saif"] / pins if pins else 0.0
                if share < args.min_annotated:
                    faults.append(f"{WINDOW_NAMES[test]} {scope}: {share:.2f}% of pins annotated at {corner}, "
                                  f"below {args.min_annotated:g}%")
                groups = read_groups(build / "power" / corner / f"{test}.{scope}.groups.json")
                parts[scope] = {"annotated": share, "pins": pins, "groups": groups}
            top = parts[args.design]
            srams = read_instances(build / "power" / corner / f"{test}.{args.design}.{args.sram}.json", args.srams)
            lane_ports = read_instances(build / "power" / corner / f"{test}.{args.design}.{args.lane}.json", args.lanes)
            macro = top["groups"]["Macro"]
            if abs(macro[3] - srams[3] - lane_ports[3]) > 1e-6 + 1e-3 * abs(macro[3]):
                raise Fault(f"{corner} {test}: the top's macros draw {macro[3]:.6g} W, its SRAMs and lanes "
                            f"{srams[3] + lane_ports[3]:.6g} W")
            for lane in lanes:
                if parts[lane]["groups"]["Macro"][3] != 0:
                    raise Fault(f"{corner} {test}: {lane} holds a macro")
            top_cells = minus(top["groups"]["Total"], macro)
            lane_cells = add(*(parts[lane]["groups"]["Total"] for lane in lanes))
            figures[test] = {
                "top": top_cells, "ports": lane_ports, "lanes": lane_cells,
                "cells": add(top_cells, lane_ports, lane_cells), "srams": srams, "parts": parts,
                "top_groups": {group: top["groups"][group] for group in ("Sequential", "Combinational")},
                "lane_groups": {group: add(*(parts[lane]["groups"][group] for lane in lanes))
                                for group in ("Sequential", "Combinational")},
            }
        if figures["workload"]["cells"][3] <= 0:
            raise Fault(f"{corner}: the full-load standard-cell power is not positive")
        ratio = 100.0 * figures["idle"]["cells"][3] / figures["workload"]["cells"][3]
        corners[corner] = {"supply": supply, "srams_supply": srams_supply, "libraries": count,
                           "figures": figures, "ratio": ratio}

    judged = args.corners[0]

    lines.append("Corners")
    lines.append("")
    lines.append(f"{'corner':<7} {'role':<7} {'supply':>7} {'temp':>6} {'libraries':>10}")
    for corner in args.corners:
        data = corners[corner]
        role = "judged" if corner == judged else "shown"
        lines.append(f"{corner:<7} {role:<7} {data['supply'][0]:>5g} V {data['supply'][1]:>4g} C {data['libraries']:>10}")
    sram_states = sorted(set().union(*(corners[corner]["srams_supply"] for corner in args.corners)))
    if sram_states:
        lines.append(f"The SRAM model {Path(args.sram_lib).name} ({', '.join(pvt(state) for state in sram_states)}) "
                     f"is read at every corner.")
    lines.append("")
    lines.append("Windows")
    lines.append("")
    lines.append(f"{'window':<10} {'run':<9} {'from ns':>9} {'to ns':>9} {'cycles':>7}")
    for test in tests:
        window = windows[test]
        lines.append(f"{WINDOW_NAMES[test]:<10} {test:<9} {window['start']:>9.3f} {window['end']:>9.3f} {window['cycles']:>7}")
    rows = (
        ("top cells", "top"),
        ("lane ports at the top", "ports"),
        ("lanes 0 to 7", "lanes"),
        ("standard cells", "cells"),
        ("SRAMs, left out", "srams"),
    )
    for corner in args.corners:
        data = corners[corner]
        lines.append("")
        lines.append(f"Power (mW) at {corner}, {pvt(data['supply'])} ({args.vt}), "
                     f"with the parasitics of the final layouts")
        lines.append("")
        header = f"{'part':<22}"
        for test in tests:
            header += f" | {WINDOW_NAMES[test] + ' int':>13} {'switch':>8} {'leak':>7} {'total':>8}"
        lines.append(header)
        for label, key in rows:
            row = f"{label:<22}"
            for test in tests:
                values = [1000.0 * value for value in data["figures"][test][key]]
                row += f" | {values[0]:>13.4f} {values[1]:>8.4f} {values[2]:>7.4f} {values[3]:>8.4f}"
            lines.append(row)
    lines.append("")
    lines.append("Idle power of the standard cells by group (mW)")
    lines.append("")
    lines.append(f"{'corner':<7} {'part':<6} {'group':<14} {'int':>8} {'switch':>8} {'leak':>8} {'total':>8}")
    for corner in args.corners:
        idle = corners[corner]["figures"]["idle"]
        for part, key in (("top", "top_groups"), ("lanes", "lane_groups")):
            for group, values in idle[key].items():
                values = [1000.0 * value for value in values]
                lines.append(f"{corner:<7} {part:<6} {group:<14} {values[0]:>8.4f} {values[1]:>8.4f} "
                             f"{values[2]:>8.4f} {values[3]:>8.4f}")
    lines.append("")
    lines.append("Activity")
    lines.append("")
    lines.append(f"{'window':<10} {'scope':<8} {'pins':>7} {'annotated':>10} {'nets':>7} {'nets with X':>12} {'X time':>7}")
    for test in tests:
        for scope in scopes:
            stats = windows[test]["stats"][scope]
            share = min(corners[corner]["figures"][test]["parts"][scope]["annotated"] for corner in args.corners)
            pins = corners[judged]["figures"][test]["parts"][scope]["pins"]
            lines.append(f"{WINDOW_NAMES[test]:<10} {scope:<8} {pins:>7} {share:>9.2f}% "
                         f"{stats['nets']:>7.0f} {stats['unknown_nets']:>12.0f} {100 * stats['unknown_share']:>6.2f}%")
    lines.append("")
    for corner in args.corners:
        data = corners[corner]
        figures = data["figures"]
        verdict = f"limit {args.limit:g}%" if corner == judged else "shown beside the judged corner"
        if corner == judged and args.target is not None:
            verdict += f", target {args.target:g}%"
        lines.append(f"idle / full load, standard cells, {corner} ({pvt(data['supply'])}): {data['ratio']:.2f}% "
                     f"({1000 * figures['idle']['cells'][3]:.2f} of {1000 * figures['workload']['cells'][3]:.2f} mW, {verdict})")
    lines.append("Activity comes from a zero-delay run, so glitch power is left out. Time that a net")
    lines.append("spends unknown (X) counts as time without switching. The same two activity runs")
    lines.append("are priced at every corner.")
    if corners[judged]["ratio"] > args.limit:
        faults.append(f"idle power is {corners[judged]['ratio']:.2f}% of full load at {judged}, over {args.limit:g}%")
    elif args.target is not None and corners[judged]["ratio"] > args.target:
        faults.append(f"idle power is {corners[judged]['ratio']:.2f}% of full load at {judged}, "
                      f"over the target of {args.target:g}%")
    return faults


def report_command(args):
    args.corners = args.corners.split()
    if not args.corners:
        print("report: no corner given", file=sys.stderr)
        return 1
    lines = [f"Idle-power ratio of {args.design}, final netlists",
             f"Generated by scripts/power_ratio.py (make power-ratio).", ""]
    for what, path in args.input:
        lines.append(f"{what + ':':<17} {path}")
    if args.input:
        lines.append("")
    faults = []
    if args.faults and Path(args.faults).is_file():
        faults = [line.strip() for line in Path(args.faults).read_text().splitlines() if line.strip()]
    if not faults:
        try:
            faults = evaluate(args, lines)
        except Fault as fault:
            faults = [str(fault)]
        except Exception as error:
            faults = [f"report: {type(error).__name__}: {error}"]
    faults.extend(check_unchanged(args.unchanged))
    lines.append("")
    lines.append("pass" if not faults else "FAIL " + "; ".join(faults))
    text = "\n".join(lines) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")
    return 0 if not faults else 1


# copy of the bench and its cases

def steady_copy(source, target, settle_s=2.0, tries=10):
    """Copies a file that has been left alone for a while and did not change during the copy."""
    for _ in range(tries):
        before = source.stat()
        if time.time() - before.st_mtime < settle_s:
            time.sleep(settle_s)
            continue
        shutil.copyfile(source, target)
        after = source.stat()
        if (before.st_size, before.st_mtime_ns) == (after.st_size, after.st_mtime_ns) \
                and filecmp.cmp(source, target, shallow=False):
            return
    raise Fault(f"{source} kept changing while it was copied")


def tree_files(root):
    return sorted(path.relative_to(root) for path in root.rglob("*") if path.is_file() and path.name != "stamp")


def same_tree(first, second):
    if not first.is_dir() or not second.is_dir():
        return False
    files = tree_files(first)
    if files != tree_files(second):
        return False
    return all(filecmp.cmp(first / name, second / name, shallow=False) for name in files)


def snapshot_command(args):
    out = Path(args.out)
    stamp = Path(args.stamp)
    staging = out.with_name(out.name + ".new")
    try:
        shutil.rmtree(staging, ignore_errors=True)
        staging.mkdir(parents=True)
        for name in args.file:
            source = Path(name)
            if not source.is_file():
                raise Fault(f"no bench file {source}")
            steady_copy(source, staging / source.name)
        for name in args.case:
            source = Path(name)
            files = sorted(path for path in source.glob("*") if path.is_file()) if source.is_dir() else []
            if not files:
                raise Fault(f"no case files in {source}")
            target = staging / "tests" / "cases" / source.name
            target.mkdir(parents=True)
            for path in files:
                steady_copy(path, target / path.name)
    except (Fault, OSError) as fault:
        shutil.rmtree(staging, ignore_errors=True)
        print(f"snapshot: {fault}", file=sys.stderr)
        return 1
    if stamp.is_file() and same_tree(staging, out):
        shutil.rmtree(staging)
        print(f"snapshot: {out} holds the bench and cases as they are")
        return 0
    shutil.rmtree(out, ignore_errors=True)
    staging.rename(out)
    stamp.write_text("".join(f"{path}\n" for path in tree_files(out)))
    print(f"snapshot: {out} taken again")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    window = commands.add_parser("window")
    window.add_argument("log")
    window.add_argument("test", choices=sorted(WINDOW_FIGURES))
    window.set_defaults(run=window_command)

    pins = commands.add_parser("pins")
    pins.add_argument("--saif", required=True)
    pins.add_argument("--scope", nargs=3, action="append", required=True, metavar=("NAME", "PATH", "PINS"))
    pins.add_argument("--clock", default="dsp_clk")
    pins.add_argument("--prefix", required=True)
    pins.set_defaults(run=pins_command)

    report = commands.add_parser("report")
    report.add_argument("--dir", required=True)
    report.add_argument("--out", required=True)
    report.add_argument("--faults", default="")
    report.add_argument("--design", default="tarn_eq")
    report.add_argument("--lanes", type=int, default=8)
    report.add_argument("--lane", default="tarn_lane")
    report.add_argument("--srams", type=int, default=11)
    report.add_argument("--sram", default="fakeram_256x128")
    report.add_argument("--clock", default="dsp_clk")
    report.add_argument("--period-ns", type=float, default=0.941)
    report.add_argument("--limit", type=float, default=15.0)
    report.add_argument("--target", type=float, default=None)
    report.add_argument("--min-annotated", type=float, default=100.0)
    report.add_argument("--corners", default="SS TT")
    report.add_argument("--judged-voltage", type=float, default=0.63)
    report.add_argument("--judged-temperature", type=float, default=100.0)
    report.add_argument("--sram-lib", default="")
    report.add_argument("--vt", default="LVT RVT")
    report.add_argument("--input", nargs=2, action="append", default=[], metavar=("WHAT", "PATH"))
    report.add_argument("--unchanged", action="append", default=[], metavar="LIST")
    report.set_defaults(run=report_command)

    snapshot = commands.add_parser("snapshot")
    snapshot.add_argument("--out", required=True)
    snapshot.add_argument("--stamp", required=True)
    snapshot.add_argument("--file", action="append", default=[])
    snapshot.add_argument("--case", action="append", default=[])
    snapshot.set_defaults(run=snapshot_command)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
