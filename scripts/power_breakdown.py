#!/usr/bin/env python3
"""Breakdown of the top's own power in the idle and full-load windows."""

import argparse
import collections
import csv
import re
import sys

COLUMNS = ["instance", "master", "module", "kind", "clock", "enable", "q_density",
           "internal", "switching", "leakage", "total", "reaches"]


def read_cells(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            sys.exit(f"power_breakdown: {path} has columns {reader.fieldnames}")
        rows = []
        for line, row in enumerate(reader, start=2):
            try:
                for key in ("internal", "switching", "leakage", "total"):
                    row[key] = float(row[key]) * 1e3
            except ValueError:
                sys.exit(f"power_breakdown: {path} line {line} has no power figures")
            rows.append(row)
    if not rows:
        sys.exit(f"power_breakdown: {path} lists no cell")
    return {row["instance"]: row for row in rows if row["kind"] != "macro"}


def toggles(row):
    return row["q_density"] not in ("", "0") and float(row["q_density"]) > 0


def clock_label(row, ungated):
    clock = row["clock"]
    if clock == ungated:
        return "dsp_clk, ungated"
    if clock == "mac":
        return "mac_clk"
    return clock.split(".")[0]


def group(rows, key):
    groups = collections.defaultdict(list)
    for row in rows:
        groups[key(row)].append(row)
    return groups


def total(rows, field="total"):
    return sum(row[field] for row in rows)


# a lane pin name without its bit, or a register name without bits and synthesis suffixes
def endpoint(reaches):
    if not reaches:
        return ""
    words = reaches.split()
    if words[0] == "tarn_lane":
        return "lane pins " + re.sub(r"\[\d+\]", "", words[1])
    if words[0] == "register":
        name = re.sub(r"\$.*", "", words[1])
        name = re.sub(r"\\?\[\d+\\?\]", "", name)
        return "registers " + name
    if words[0] == "port":
        return "port " + re.sub(r"\[\d+\]", "", words[1])
    return " ".join(words[:2])


def report(cells, out, ungated):
    idle = cells["idle"]
    full = cells["workload"]
    names = sorted(idle)

    out.write("Cells of the top by kind and clock (mW at the corner)\n\n")
    out.write(f"{'kind':9s} {'clock':24s} {'cells':>6s} {'idle':>8s} {'idle sw':>8s} {'full':>8s}\n")
    kinds = group([idle[n] for n in names], lambda r: (r["kind"], clock_label(r, ungated) if r["kind"] != "logic" else ""))
    for (kind, clock), rows in sorted(kinds.items(), key=lambda item: -total(item[1])):
        full_rows = [full[r["instance"]] for r in rows if r["instance"] in full]
        out.write(f"{kind:9s} {clock:24s} {len(rows):6d} {total(rows):8.3f} {total(rows, 'switching'):8.3f} "
                  f"{total(full_rows):8.3f}\n")
    out.write(f"{'all':9s} {'':24s} {len(names):6d} {total(idle.values()):8.3f} "
              f"{total(idle.values(), 'switching'):8.3f} {total(full.values()):8.3f}\n\n")

    out.write("Registers by clock and module: how many have a data enable, how many toggle in each window\n\n")
    out.write(f"{'clock':24s} {'module':22s} {'regs':>5s} {'enable':>6s} {'toggle idle':>11s} "
              f"{'toggle full':>11s} {'idle':>8s} {'full':>8s}\n")
    registers = [idle[n] for n in names if idle[n]["kind"] == "register"]
    modules = group(registers, lambda r: (clock_label(r, ungated), r["module"]))
    for (clock, module), rows in sorted(modules.items(), key=lambda item: -total(item[1])):
        full_rows = [full[r["instance"]] for r in rows if r["instance"] in full]
        out.write(f"{clock:24s} {module:22s} {len(rows):5d} {sum(r['enable'] == '1' for r in rows):6d} "
                  f"{sum(toggles(r) for r in rows):11d} {sum(toggles(r) for r in full_rows):11d} "
                  f"{total(rows):8.3f} {total(full_rows):8.3f}\n")
    out.write("\n")

    out.write(f"Registers on the ungated dsp_clk by name (regs, toggling in idle, idle mW)\n\n")
    ungated_rows = [r for r in registers if r["clock"] == ungated]
    names_group = group(ungated_rows, lambda r: re.sub(r"\\?\[\d+\\?\]|\$.*", "", r["instance"]))
    for name, rows in sorted(names_group.items(), key=lambda item: -total(item[1]))[:30]:
        out.write(f"  {name:48s} {len(rows):5d} {sum(toggles(r) for r in rows):5d} {total(rows):8.3f}\n")
    out.write("\n")

    out.write("Switching logic in the idle window, by the first register, lane pin or port it reaches\n\n")
    logic = [idle[n] for n in names if idle[n]["kind"] == "logic" and idle[n]["reaches"]]
    ends = group(logic, lambda r: endpoint(r["reaches"]))
    covered = 0.0
    for name, rows in sorted(ends.items(), key=lambda item: -total(item[1])):
        if total(rows) < 0.01:
            continue
        covered += total(rows)
        full_rows = [full[r["instance"]] for r in rows if r["instance"] in full]
        out.write(f"  {name:48s} {len(rows):5d} {total(rows):8.3f} {total(full_rows):8.3f}\n")
    all_logic = [idle[n] for n in names if idle[n]["kind"] == "logic"]
    out.write(f"  {'listed above':48s} {'':5s} {covered:8.3f}\n")
    out.write(f"  {'all logic cells':48s} {len(all_logic):5d} {total(all_logic):8.3f}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--workload", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--ungated", default="dsp")
    args = parser.parse_args()
    cells = {"idle": read_cells(args.idle), "workload": read_cells(args.workload)}
    if set(cells["idle"]) != set(cells["workload"]):
        sys.exit("power_breakdown: the two windows list different cells")
    with open(args.out, "w") as out:
        out.write(f"Power of the top's own cells by group, {args.corner}\n")
        out.write("Generated by scripts/power_breakdown.py (make power-breakdown).\n\n")
        report(cells, out, args.ungated)


if __name__ == "__main__":
    main()
