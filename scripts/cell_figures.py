#!/usr/bin/env python3
"""Judge of the cell figures of the final layouts."""

import argparse
import os
import re
import sys


def read_figures(path):
    """{'class': {name: (count, area)}, 'flavour': {vt: count}, 'macro': {name: (count, area)}, ...}"""
    if not os.path.exists(path):
        return None
    figures = {"class": {}, "flavour": {}, "macro": {}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "class":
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", required=True, help="figures of the lane's final database")
    parser.add_argument("--lane-place", help="figures of the lane's placed database")
    parser.add_argument("--top", required=True, help="figures of the top's final database")
    parser.add_argument("--lane-master", default="tarn_lane")
    parser.add_argument("--slvt-limit", type=float, default=32.0, help="SLVT share allowed, percent")
    parser.add_argument("--plan-utilization", type=float, default=60.0,
                        help="the partition's planned utilization at placement, percent")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    misses = []
    levels = {}
    for name, path in (("lane", args.lane), ("top", args.top), ("lane_place", args.lane_place)):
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
        lines.append(f"lane final: {share(sum(a for _, a in lane['class'].values()) - lane['class']['filler'][1], lane['core_area']):.1f}% "
                     f"of the core with taps and decaps, {share(sum(a for _, a in lane['class'].values()), lane['core_area']):.1f}% with fillers too")
    if top:
        usable = top["core_area"] - sum(a for _, a in top["macro"].values())
        physical = sum(top["class"].get(c, (0, 0.0))[1] for c in ("tap", "decap", "physical"))
        lines.append(f"top final: {share(top['class']['logic'][1] + physical, usable):.1f}% of its free core "
                     f"with taps and decaps ({top['class'].get('decap', (0, 0))[0]} decaps, "
                     f"{top['class'].get('decap', (0, 0.0))[1]:.1f} um2)")
        lines.append("macros at the top: " + ", ".join(f"{n} x {name} ({a:.1f} um2)"
                                                     for name, (n, a) in sorted(top["macro"].items())))
    lines.append(f"SLVT limit: at most {args.slvt_limit:g}% of the logic cells at each level and in all")
    for name in ("lane", "top", "lane_place"):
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
