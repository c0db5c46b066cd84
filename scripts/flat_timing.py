#!/usr/bin/env python3
"""Judge of the flat timing sessions."""

import argparse
import os
import re
import sys

CHECK_NAMES = {"max": "setup", "min": "hold"}


def read_figures(path):
    """The 'key value..' lines of a session, as {key: [rest, ...]}."""
    figures = {}
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words:
                figures.setdefault(words[0], []).append(words[1:])
    return figures


def first(figures, key, default=None):
    values = figures.get(key)
    if not values:
        return default
    return values[0]


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def last_error(log):
    """The first error line of a session's log, for the report."""
    if not os.path.exists(log):
        return f"no log {log}"
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if re.match(r"^(Error|\[ERROR)", line):
            return line.strip()[:300]
    return (lines[-1].strip()[:300] if lines else "empty log")


def lane_alone(path):
    """Setup and hold WNS of the lane timed alone (stage_timing.tcl's report)."""
    if not path or not os.path.exists(path):
        return None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"setup WNS (\S+) TNS (\S+) ps, hold WNS (\S+) TNS (\S+) ps", line)
            if found:
                return {"max": float(found.group(1)), "min": float(found.group(3))}
    return None


def signed(value):
    return "none" if value is None else f"{value:+.2f}"


def class_cell(figures, key):
    words = first(figures, key, ["none"])
    return signed(number(words[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--session", nargs=3, action="append", default=[],
                        metavar=("MODE", "CORNER", "FIGURES"),
                        help="a session's figures; its log is FIGURES with .log")
    parser.add_argument("--lanes", type=int, required=True, help="lane instances at the top")
    parser.add_argument("--max-unannotated", type=int, default=0,
                        help="drivers with loads but no wires allowed per session")
    parser.add_argument("--alone", nargs=2, action="append", default=[], metavar=("CORNER", "REPORT"),
                        help="the lane's own final timing report at a corner, for comparison")
    parser.add_argument("--title", default="flat timing")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    misses = []
    rows = []
    notes = []
    paths = []
    for mode, corner, path in args.session:
        log = os.path.splitext(path)[0] + ".log"
        figures = read_figures(path)
        if figures is None or "done" not in figures:
            misses.append(f"{mode} {corner} session did not finish: {last_error(log)}")
            rows.append([mode, corner, "-", "no figures", "", "", "", "", "", ""])
            continue
        check = first(figures, "check", ["max"])[0]
        name = CHECK_NAMES.get(check, check)
        wns = number(first(figures, "wns", ["none"])[0])
        tns = number(first(figures, "tns", ["none"])[0])
        failing = first(figures, "failing_endpoints", ["?"])[0]
        nominal = first(figures, "insertion_nominal", ["none", "none"])
        derated = first(figures, "insertion_derated", ["none", "none"])
        rows.append([mode, corner, name, signed(wns), signed(tns), failing,
                     class_cell(figures, "lane_worst"), class_cell(figures, "crossing_worst"),
                     class_cell(figures, "inside_worst"),
                     f"{nominal[0]}-{nominal[1]} ({derated[0]}-{derated[1]})"])
        if wns is None:
            misses.append(f"{mode} {corner}: no {name} paths timed")
        elif wns < 0:
            misses.append(f"{mode} {corner}: {name} WNS {wns:.2f} ps, {failing} failing endpoints")
        loaded = int(first(figures, "unannotated_loaded", ["0"])[0])
        partial = int(first(figures, "partially_annotated", ["0"])[0])
        floating = first(figures, "unannotated_floating", ["0"])[0]
        spef_lanes = int(first(figures, "lane_spef_paths", ["0"])[0])
        notes.append(f"{mode} {corner}: {first(figures, 'leaf_cells', ['?'])[0]} leaf cells linked, "
                     f"lane wires at {spef_lanes} of {args.lanes} lanes; drivers without wires: "
                     f"{floating} unconnected outputs (no load, nothing to annotate), "
                     f"{loaded} with loads, {partial} partly; "
                     f"{first(figures, 'seconds', ['?'])[0]} s")
        if loaded + partial > args.max_unannotated:
            pins = ", ".join(" ".join(words) for words in figures.get("unannotated_pin", [])[:3])
            misses.append(f"{mode} {corner}: annotation: {loaded} loaded drivers without wires and {partial} "
                          f"partly annotated, {args.max_unannotated} allowed (first: {pins})")
        if spef_lanes < args.lanes:
            misses.append(f"{mode} {corner}: lane wires read for {spef_lanes} of {args.lanes} lanes")
        per_lane = " ".join(f"{words[0]} {words[1]}-{words[2]}" for words in figures.get("insertion_nominal_lane", []))
        if per_lane:
            notes.append(f"{mode} {corner} lane clock pins per lane, nominal: {per_lane}")
        for words in figures.get("path", []):
            paths.append(f"  {mode} {corner} {name}: {words[0]:>8}  {words[1]} -> {words[2]}")

    header = ["mode", "corner", "check", "WNS", "TNS", "failing", "lane start/end", "crossing",
              "inside a lane", "lane clock pins nominal (derated)"]
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    lines = [f"{args.title}: slacks and arrivals in ps, setup at SS, hold at FF, worst of each kind of path"]
    for row in [header] + rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    for corner, report in args.alone:
        alone = lane_alone(report)
        if alone:
            lines.append(f"lane alone at {corner} ({report}): setup WNS {alone['max']:+.1f}, "
                         f"hold WNS {alone['min']:+.1f}")
    lines.append("lane start/end: paths that start or end at a lane register; crossing: paths through a "
                 "lane's pins; inside a lane: from a lane's registers to the same lane's")
    lines.append("lane clock pins: earliest and latest arrival of the clock's rise at the lanes' register clock "
                 "pins, without derates (with the constraints' early and late derates)")
    lines.extend(notes)
    if paths:
        lines.append("worst paths:")
        lines.extend(paths)
    lines.append("pass" if not misses else "FAIL " + "; ".join(misses))
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0 if not misses else 1


if __name__ == "__main__":
    sys.exit(main())
