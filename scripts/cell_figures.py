#!/usr/bin/env python3
"""Judge of the cell figures of the final layouts."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import spares
from check_floorplan import read_settings


def read_figures(path):
    """{'class': {name: (count, area)}, 'flavour': {vt: count}, 'macro': {name: (count, area)}, ...}"""
    if not os.path.exists(path):
        return None
    figures = {"class": {}, "flavour": {}, "macro": {}, "spares": [], "cells": []}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "cell":
                figures["cells"].append((float(words[1]), float(words[2]), words[3]))
            elif key == "spare":
                figures["spares"].append((words[1], words[2], float(words[3]), float(words[4]), float(words[5]),
                                          words[6]))
            elif key == "class":
                figures["class"][words[1]] = (int(words[2]), float(words[3]))
            elif key == "flavour":
                figures["flavour"][words[1]] = int(words[2])
            elif key == "macro_master":
                figures["macro"][words[1]] = (int(words[2]), float(words[3]))
            elif key in ("core_area", "die_area"):
                figures[key] = float(words[1])
            else:
                figures[key] = " ".join(words[1:])
    return figures if "done" in figures else None


def first_error(log):
    if not os.path.exists(log):
        return f"no log {log}"
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if re.match(r"^(Error|\[ERROR)", line):
            return line.strip()[:300]
    return lines[-1].strip()[:300] if lines else "empty log"


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def synthesized_cells(path):
    if not path or not os.path.exists(path):
        return None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "cells":
                return int(words[1])
    return None


def spare_clusters(figures):
    """{cluster: [spare]} of a level's figures."""
    clusters = defaultdict(list)
    for spare in figures["spares"]:
        clusters[spares.parse(spare[0])[0]].append(spare)
    return clusters


def judge_spares(name, figures, gp, plan, reach, synthesized, args, misses):
    """One row of the spare table, and the level's misses."""
    clusters = spare_clusters(figures)
    if not clusters:
        misses.append(f"{name}: no spare cells")
        return None
    members = {cluster: [(spare[0], spares.parse(spare[0])[2], spare[1]) for spare in cells]
               for cluster, cells in clusters.items()}
    centres = spares.centroids({cluster: [(spare[3], spare[4]) for spare in cells]
                                for cluster, cells in clusters.items()})
    count = len(figures["spares"])
    area = sum(spare[2] for spare in figures["spares"])
    states = Counter(spare[5].split(":")[0] for spare in figures["spares"])

    if synthesized is None:
        misses.append(f"{name}: no synthesized cell count")
        ratio = None
    else:
        ratio = share(count, synthesized)
        if ratio < args.spare_min_share:
            misses.append(f"{name}: spares {ratio:.2f}% of {synthesized} synthesized cells, "
                          f"under {args.spare_min_share:g}%")

    if plan is None:
        misses.append(f"{name}: no SPARE_KINDS in the settings")
    else:
        faults = spares.cluster_faults(members, plan)
        if faults:
            misses.append(f"{name}: {len(faults)} of {len(clusters)} clusters off SPARE_KINDS ({faults[0]})")

    targets = [(x, y, cluster) for cluster, (x, y) in centres.items()]
    nearest = spares.farthest(figures["cells"], targets)
    if reach is None:
        misses.append(f"{name}: no SPARE_REACH in the settings")
    elif nearest and nearest[0] > reach + args.spare_allowance and name.endswith("_place"):
        misses.append(f"{name}: {nearest[1]} is {nearest[0]:.1f} um from its nearest cluster, "
                      f"over {reach:g} + {args.spare_allowance:g} um")
    flops = [(spare[3], spare[4], spare[0]) for spare in figures["spares"]
             if spares.parse(spare[0])[2].startswith("flop") and not spare[5].startswith("used")]
    flop = spares.farthest(figures["cells"], flops)

    moved = None
    if gp is not None:
        before = spares.centroids({cluster: [(spare[3], spare[4]) for spare in cells]
                                   for cluster, cells in spare_clusters(gp).items()})
        shifts = sorted((abs(x - before[cluster][0]) + abs(y - before[cluster][1]), cluster)
                        for cluster, (x, y) in centres.items() if cluster in before)
        missing = sorted(set(centres) - set(before), key=spares.sort_key)
        if missing:
            misses.append(f"{name}: {len(missing)} clusters not in the placement before legalization ({missing[0]})")
        if shifts:
            moved = shifts[-1]

    usable = figures["core_area"] - sum(a for _, a in figures["macro"].values())
    logic_area = figures["class"]["logic"][1]
    return {
        "row": [name, len(clusters), count, "-" if ratio is None else f"{ratio:.2f}", f"{area:.1f}",
                f"{share(logic_area, usable):.1f}", f"{share(logic_area + area, usable):.1f}",
                states["used"], states["free"] + states["open"], states["open"],
                "-" if nearest is None else f"{nearest[0]:.1f}", "-" if flop is None else f"{flop[0]:.1f}",
                "-" if moved is None else f"{moved[0]:.2f}"],
        "nearest": nearest, "flop": flop, "moved": moved,
        "kinds": Counter((spares.parse(spare[0])[2], spare[1]) for spare in figures["spares"]),
        "regions": Counter(spares.parse(cells[0][0])[1] for cells in clusters.values()),
        "region_cells": Counter(spares.parse(spare[0])[1] for spare in figures["spares"]),
        "open": Counter(spare[5].split(":")[1] for spare in figures["spares"] if spare[5].startswith("open")),
        "used": [f"{spare[0]} ({spare[5].split(':')[1]})" for spare in figures["spares"] if spare[5].startswith("used")],
    }


def table(header, rows):
    widths = [max(len(str(r[i])) for r in rows + [header]) for i in range(len(header))]
    return ["  ".join(str(c).ljust(w) for c, w in zip(r, widths)).rstrip() for r in [header] + rows]


def spare_lines(levels, args, misses):
    settings = {"lane": read_settings(args.lane_settings) if args.lane_settings else {},
                "top": read_settings(args.top_settings) if args.top_settings else {}}
    counts = {"lane": synthesized_cells(args.lane_counts), "top": synthesized_cells(args.top_counts)}
    results = {}
    for name in ("lane", "lane_place", "top", "top_place"):
        if name not in levels:
            continue
        side = name.split("_")[0]
        plan = spares.plan_of(settings[side])
        reach = args.spare_reach
        if reach is None and settings[side].get("SPARE_REACH"):
            reach = float(settings[side]["SPARE_REACH"])
        judged = judge_spares(name, levels[name], levels.get(f"{side}_gp"), plan, reach, counts[side], args, misses)
        if judged:
            results[name] = judged
    if not results:
        return []

    lines = ["spare cells, left out of every figure above; distances are Manhattan, from a logic cell's centre "
             "to a cluster's centroid or a spare flop's centre"]
    lines += table(["level", "clusters", "spares", "% of synth", "spare um2", "util % without", "with", "in use", "free",
                    "open input", "to cluster um", "to free flop um", "moved um"],
                   [result["row"] for result in results.values()])
    shown = [name for name in ("lane", "top") if name in results]
    kinds = sorted({key for name in shown for key in results[name]["kinds"]},
                   key=lambda key: (not key[0].startswith("flop"), key[0].startswith("tie"), key[0]))
    lines += table(["kind", "cell"] + shown,
                   [[kind, master] + [results[name]["kinds"].get((kind, master), "-") for name in shown]
                    for kind, master in kinds])
    for name in shown:
        regions = results[name]["regions"]
        lines.append(f"{name} spares by region, clusters (cells): " + ", ".join(
            f"{region} {n} ({results[name]['region_cells'][region]})" for region, n in sorted(regions.items())))
    for name, result in results.items():
        if result["nearest"]:
            distance, cell, cluster = result["nearest"]
            lines.append(f"{name} farthest from a cluster: {cell}, {distance:.1f} um from {cluster}")
        if result["flop"]:
            distance, cell, flop = result["flop"]
            lines.append(f"{name} farthest from a free spare flop: {cell}, {distance:.1f} um from {flop}")
        if result["used"]:
            lines.append(f"{name} spares in use: {len(result['used'])}: " + ", ".join(result["used"][:20])
                         + (" and more" if len(result["used"]) > 20 else ""))
        if result["open"]:
            lines.append(f"{name} spares with an input on no net: "
                         + ", ".join(f"{n} on {pins}" for pins, n in sorted(result["open"].items())))
    lines.append(f"spare limits: at least {args.spare_min_share:g}% of the synthesized cells, every cluster as "
                 f"SPARE_KINDS, every logic cell of a placed database within SPARE_REACH + "
                 f"{args.spare_allowance:g} um of a cluster; the moves of legalization are shown, not judged")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", required=True, help="figures of the lane's final database")
    parser.add_argument("--lane-place", help="figures of the lane's placed database")
    parser.add_argument("--top", required=True, help="figures of the top's final database")
    parser.add_argument("--top-place", help="figures of the top's placed database")
    parser.add_argument("--lane-master", default="tarn_lane")
    parser.add_argument("--slvt-limit", type=float, default=32.0, help="SLVT share allowed, percent")
    parser.add_argument("--plan-utilization", type=float, default=60.0,
                        help="the partition's planned utilization at placement, percent")
    parser.add_argument("--lane-gp", help="figures of the lane's globally placed database")
    parser.add_argument("--top-gp", help="figures of the top's globally placed database")
    parser.add_argument("--lane-settings", action="append", help="the lane's flow settings (repeat)")
    parser.add_argument("--top-settings", action="append", help="the top's flow settings (repeat)")
    parser.add_argument("--lane-counts", help="the lane's synthesized cell counts")
    parser.add_argument("--top-counts", help="the top's synthesized cell counts")
    parser.add_argument("--spare-min-share", type=float, default=1.0,
                        help="spares wanted, percent of the synthesized cells")
    parser.add_argument("--spare-reach", type=float, help="reach in um, in place of SPARE_REACH")
    parser.add_argument("--spare-allowance", type=float, default=spares.LEGALIZATION_ALLOWANCE,
                        help="reach added for legalization, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    misses = []
    levels = {}
    for name, path in (("lane", args.lane), ("top", args.top), ("lane_place", args.lane_place),
                       ("top_place", args.top_place), ("lane_gp", args.lane_gp), ("top_gp", args.top_gp)):
        if path is None:
            continue
        figures = read_figures(path)
        log = os.path.splitext(path)[0] + ".log"
        if figures is None:
            misses.append(f"{name}: database not read: {first_error(log)}")
        elif figures["class"].get("logic", (0, 0))[0] == 0:
            misses.append(f"{name}: {figures.get('database')} holds no logic cells")
        else:
            levels[name] = figures

    rows = []
    lines = []
    header = ["level", "logic cells", "logic um2", "core um2", "macros um2", "util %",
              "SLVT", "SLVT %", "LVT", "RVT", "other"]

    def row(label, cells, area, core, macros, flavours):
        usable = core - macros
        utilization = share(area, usable)
        slvt = flavours.get("SLVT", 0)
        rows.append([label, cells, f"{area:.1f}", f"{core:.1f}", f"{macros:.1f}", f"{utilization:.1f}",
                     slvt, f"{share(slvt, cells):.1f}", flavours.get("LVT", 0), flavours.get("RVT", 0),
                     flavours.get("other", 0)])
        if share(slvt, cells) > args.slvt_limit:
            misses.append(f"{label}: SLVT share {share(slvt, cells):.1f}% over the {args.slvt_limit:g}% limit "
                          f"({slvt} of {cells} logic cells)")
        return utilization

    lane = levels.get("lane")
    top = levels.get("top")
    if lane:
        cells, area = lane["class"]["logic"]
        macros = sum(a for _, a in lane["macro"].values())
        row(lane.get("design", "lane"), cells, area, lane["core_area"], macros, lane["flavour"])
    if top:
        cells, area = top["class"]["logic"]
        macros = sum(a for _, a in top["macro"].values())
        row(f"{top.get('design', 'top')} own", cells, area, top["core_area"], macros, top["flavour"])
    if lane and top:
        lanes, lane_block_area = top["macro"].get(args.lane_master, (0, 0.0))
        if lanes == 0:
            misses.append(f"the top holds no {args.lane_master} instance")
        srams = sum(a for name, (_, a) in top["macro"].items() if name != args.lane_master)
        lane_cells, lane_area = lane["class"]["logic"]
        top_cells, top_area = top["class"]["logic"]
        flavours = {vt: top["flavour"].get(vt, 0) + lanes * lane["flavour"].get(vt, 0)
                    for vt in ("SLVT", "LVT", "RVT", "other")}
        row(f"all ({lanes} lanes + top)", top_cells + lanes * lane_cells, top_area + lanes * lane_area,
            top["core_area"], srams, flavours)

    widths = [max(len(str(r[i])) for r in rows + [header]) for i in range(len(header))]
    lines.append("cell figures of the final layouts: logic cells only (no macros, fillers, taps or decaps); "
                 "util = logic area / (core - macros)")
    for r in [header] + rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(r, widths)).rstrip())

    place = levels.get("lane_place")
    if place:
        cells, area = place["class"]["logic"]
        taps = place["class"].get("tap", (0, 0.0))[1]
        core = place["core_area"] - sum(a for _, a in place["macro"].values())
        lines.append(f"lane at placement ({os.path.basename(place.get('database', ''))}): "
                     f"{share(area, core):.1f}% logic, {share(area + taps, core):.1f}% with taps, "
                     f"against the planned start of {args.plan_utilization:g}% (a figure, not a limit)")
    if lane:
        placed = sum(a for name, (_, a) in lane["class"].items() if name != "spare")
        lines.append(f"lane final: {share(placed - lane['class']['filler'][1], lane['core_area']):.1f}% "
                     f"of the core with taps and decaps, {share(placed, lane['core_area']):.1f}% with fillers too")
    if top:
        usable = top["core_area"] - sum(a for _, a in top["macro"].values())
        physical = sum(top["class"].get(c, (0, 0.0))[1] for c in ("tap", "decap", "physical"))
        lines.append(f"top final: {share(top['class']['logic'][1] + physical, usable):.1f}% of its free core "
                     f"with taps and decaps ({top['class'].get('decap', (0, 0))[0]} decaps, "
                     f"{top['class'].get('decap', (0, 0.0))[1]:.1f} um2)")
        lines.append("macros at the top: " + ", ".join(f"{n} x {name} ({a:.1f} um2)"
                                                     for name, (n, a) in sorted(top["macro"].items())))
    lines.append(f"SLVT limit: at most {args.slvt_limit:g}% of the logic cells at each level and in all")
    lines += spare_lines(levels, args, misses)
    for name in ("lane", "top", "lane_place", "top_place", "lane_gp", "top_gp"):
        if name in levels:
            lines.append(f"{name}: {levels[name].get('database')}")
    lines.append("pass" if not misses else "FAIL " + "; ".join(misses))
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0 if not misses else 1


if __name__ == "__main__":
    sys.exit(main())
