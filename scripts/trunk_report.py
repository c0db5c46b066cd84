#!/usr/bin/env python3
"""Judge the dsp_clk tree against the clock plan: insertion window with OCV at every
sink, skew across the clock and spread of the partition clock pins."""

import argparse
import csv
import re
import sys
from bisect import bisect_right
from collections import defaultdict


def tables(lib_path, pin_name):
    """Clock tree path tables of a pin, as {timing_type: (index, values)} of cell_rise."""
    with open(lib_path) as text:
        lib = text.read()
    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", lib):
        index = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
        if index:
            templates[name] = [float(value) for value in index.group(1).split(",")]
    start = re.search(r'pin\s*\(\s*"?%s"?\s*\)' % re.escape(pin_name), lib)
    if not start:
        raise SystemExit(f"{lib_path}: no pin {pin_name}")
    found = {}
    for kind in ("max_clock_tree_path", "min_clock_tree_path"):
        where = lib.find("timing_type : %s" % kind, start.end())
        if where < 0:
            raise SystemExit(f"{lib_path}: no {kind} on {pin_name}")
        table = re.search(r"cell_rise\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", lib[where:])
        body = table.group(2)
        values = [float(value) for value in re.search(r'values\s*\(\s*"([^"]*)"', body).group(1).split(",")]
        own_index = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
        if own_index:
            index = [float(value) for value in own_index.group(1).split(",")]
        else:
            index = templates[table.group(1)]
        found[kind] = (index, values)
    return found


def lookup(table, slew):
    index, values = table
    if len(index) == 1:
        return values[0]
    position = min(max(bisect_right(index, slew) - 1, 0), len(index) - 2)
    low, high = index[position], index[position + 1]
    share = (slew - low) / (high - low)
    return values[position] + share * (values[position + 1] - values[position])


def number(text):
    return float(text) if text not in ("", None) else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arrivals", help="CSV of nominal clock arrivals from clock_arrivals.tcl")
    parser.add_argument("--lane-lib", required=True, help="the lane's slow-corner Liberty")
    parser.add_argument("--lane-clock", default="dsp_clk", help="clock pin of the lane")
    parser.add_argument("--period", type=float, default=941.0)
    parser.add_argument("--ocv", type=float, default=0.05, help="derate on the whole path")
    parser.add_argument("--window", type=float, nargs=2, default=(470.0, 560.0), metavar=("EARLY", "LATE"),
                        help="earliest and latest insertion with OCV, ps")
    parser.add_argument("--skew", type=float, default=100.0, help="limit across dsp_clk, ps")
    parser.add_argument("--partition-skew", type=float, default=20.0,
                        help="limit between the partition clock pins, ps")
    parser.add_argument("--partition-plan", type=float, default=5.0,
                        help="planned spread of the partition clock pins, ps")
    parser.add_argument("--lane-sinks", help="CSV of the lanes' register clock arrivals from flat "
                        "timing, which then stand in for the lane's Liberty inside each lane")
    parser.add_argument("--partition-spread", type=float, default=80.0,
                        help="limit on the spread inside a partition, ps")
    parser.add_argument("--falling", default=r"^(SDFL|DFFL)",
                        help="masters whose clock pin takes the falling edge")
    parser.add_argument("--out", help="also write the report here")
    args = parser.parse_args()

    lane = tables(args.lane_lib, args.lane_clock)
    early_limit, late_limit = args.window
    falling = re.compile(args.falling)

    with open(args.arrivals) as text:
        rows = list(csv.DictReader(text))
    flat_lanes = args.lane_sinks is not None
    if flat_lanes:
        with open(args.lane_sinks) as text:
            lane_rows = list(csv.DictReader(text))
        if not lane_rows:
            raise SystemExit(f"{args.lane_sinks}: no lane registers")
        rows += lane_rows

    lines = []
    failures = []

    def say(line=""):
        lines.append(line)

    # nominal, late and early insertion of every sink
    sinks = []
    gates = {}
    partitions = []
    root = None
    for row in rows:
        rise, fall, slew = number(row["rise"]), number(row["fall"]), number(row["slew"]) or 0.0
        if row["kind"] == "root":
            root = rise
        elif row["kind"] == "gate":
            gates[row["region"]] = (row["name"], rise)
        elif row["kind"] == "partition":
            late_inside = lookup(lane["max_clock_tree_path"], slew)
            early_inside = lookup(lane["min_clock_tree_path"], slew)
            # the lane's model carries its own OCV, so its nominal tree lies between the two
            inside = (late_inside / (1 + args.ocv) + early_inside / (1 - args.ocv)) / 2
            late = (1 + args.ocv) * rise + late_inside
            early = (1 - args.ocv) * rise + early_inside
            partitions.append(dict(name=row["name"], region=row["region"], pin=rise, slew=slew,
                                   late_inside=late_inside, early_inside=early_inside))
            if not flat_lanes:
                sinks.append(dict(name=row["name"], region=row["region"], nominal=rise + inside,
                                  late=late, early=early))
        elif row["kind"] == "sink":
            if falling.search(row["master"]):
                if fall is None:
                    raise SystemExit(f"no falling arrival at {row['name']}")
                nominal = fall - args.period / 2
            else:
                if rise is None:
                    raise SystemExit(f"no rising arrival at {row['name']}")
                nominal = rise
            sinks.append(dict(name=row["name"], region=row["region"], nominal=nominal,
                              late=(1 + args.ocv) * nominal, early=(1 - args.ocv) * nominal))

    if not sinks:
        raise SystemExit(f"{args.arrivals}: no clock sinks")

    inside = "the lanes' registers from flat timing" if flat_lanes else "the lanes' Liberty inside"
    say(f"dsp_clk insertion at the slow corner, {len(sinks)} sinks, OCV {args.ocv:.0%}, "
        f"window {early_limit:.0f} to {late_limit:.0f} ps, {inside}")
    if root is not None:
        say(f"arrival at the root multiplexer input {root:.1f} ps")
    say()

    # by region
    by_region = defaultdict(list)
    for sink in sinks:
        by_region[sink["region"]].append(sink)
    say(f"{'Region':<28} {'Gate':>7} {'Sinks':>6} {'Min':>7} {'Mean':>7} {'Max':>7} {'Spread':>7} "
        f"{'Late':>7} {'Early':>7}")
    for region in sorted(by_region, key=lambda name: (name != "ungated", name)):
        members = by_region[region]
        nominal = [sink["nominal"] for sink in members]
        late = max(sink["late"] for sink in members)
        early = min(sink["early"] for sink in members)
        gate = gates.get(region, (None, None))[1]
        gate_text = f"{gate:7.1f}" if gate is not None else f"{'-':>7}"
        verdict = ""
        if late > late_limit or early < early_limit:
            verdict = "  FAIL"
            failures.append(f"{region}: insertion {early:.1f} to {late:.1f} ps with OCV, "
                            f"outside {early_limit:.0f} to {late_limit:.0f}")
        if region.startswith("u_lane") and max(nominal) - min(nominal) > args.partition_spread:
            verdict = "  FAIL"
            failures.append(f"{region}: spread {max(nominal) - min(nominal):.1f} ps, "
                            f"limit {args.partition_spread:.0f}")
        say(f"{region:<28} {gate_text} {len(members):6d} {min(nominal):7.1f} "
            f"{sum(nominal) / len(nominal):7.1f} {max(nominal):7.1f} {max(nominal) - min(nominal):7.1f} "
            f"{late:7.1f} {early:7.1f}{verdict}")
    say()

    # partition clock pins
    if partitions:
        say(f"{'Partition':<28} {'Gate':>7} {'Pin':>7} {'Slew':>6} {'Inside late':>12} "
            f"{'Inside early':>13} {'Late':>7} {'Early':>7}")
        for part in sorted(partitions, key=lambda item: item["name"]):
            gate = gates.get(part["region"], (None, None))[1]
            late = (1 + args.ocv) * part["pin"] + part["late_inside"]
            early = (1 - args.ocv) * part["pin"] + part["early_inside"]
            gate_text = f"{gate:7.1f}" if gate is not None else f"{'-':>7}"
            say(f"{part['name']:<28} {gate_text} {part['pin']:7.1f} {part['slew']:6.1f} "
                f"{part['late_inside']:12.1f} {part['early_inside']:13.1f} {late:7.1f} {early:7.1f}")
        pins = [part["pin"] for part in partitions]
        spread = max(pins) - min(pins)
        verdict = "pass" if spread <= args.partition_skew else "FAIL"
        note = "" if spread <= args.partition_plan else f" (over the planned {args.partition_plan:.0f} ps)"
        say(f"{verdict}  partition pins within {spread:.1f} ps, limit {args.partition_skew:.0f}{note}")
        if verdict == "FAIL":
            failures.append(f"partition pins {spread:.1f} ps apart, limit {args.partition_skew:.0f}")

    # across the clock
    nominal = [sink["nominal"] for sink in sinks]
    skew = max(nominal) - min(nominal)
    verdict = "pass" if skew <= args.skew else "FAIL"
    say(f"{verdict}  skew across dsp_clk {skew:.1f} ps (nominal {min(nominal):.1f} to {max(nominal):.1f}), "
        f"limit {args.skew:.0f}")
    if verdict == "FAIL":
        failures.append(f"skew across dsp_clk {skew:.1f} ps, limit {args.skew:.0f}")
    late = max(sinks, key=lambda sink: sink["late"])
    early = min(sinks, key=lambda sink: sink["early"])
    window_ok = late["late"] <= late_limit and early["early"] >= early_limit
    say(f"{'pass' if window_ok else 'FAIL'}  latest {late['late']:.1f} ps at {late['name']}, "
        f"earliest {early['early']:.1f} ps at {early['name']}")

    say()
    if failures:
        for failure in failures:
            say(f"FAIL  {failure}")
        say(f"trunk report: {len(failures)} checks failed")
    else:
        say("trunk report: every check passes")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as report:
            report.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
