#!/usr/bin/env python3
"""Merge the top's final GDS with the lane's GDS and whatever layout the
platform ships for the SRAM, and write what each macro cell holds."""

import argparse
import glob
import os
import sys

import klayout.db as db


def shape_count(layout, cell):
    # shapes of the cell and of every cell below it, each counted once
    count = 0
    for index in [cell] + list(layout.cell(cell).called_cells()):
        for layer in layout.layer_indexes():
            count += layout.cell(index).shapes(layer).size()
    return count


def instance_count(layout, top, name):
    target = layout.cell(name)
    if target is None:
        return 0
    count = 0
    iterator = layout.cell(top).begin_instances_rec()
    while not iterator.at_end():
        if iterator.inst_cell().cell_index() == target.cell_index():
            count += 1
        iterator.next()
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-cell", default="tarn_eq")
    parser.add_argument("--lane", required=True)
    parser.add_argument("--lane-cell", default="tarn_lane")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--sram-cell", default="fakeram_256x128")
    parser.add_argument("--srams", type=int, required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failures = []

    def note(text):
        lines.append(text)
        print(text)

    layout = db.Layout()
    layout.read(args.top)
    tops = [layout.cell(index).name for index in layout.each_top_cell()]
    note(f"top GDS {args.top}: top cells {' '.join(tops)}, dbu {layout.dbu}")
    if tops != [args.top_cell]:
        failures.append(f"top GDS has top cells {tops}, not {args.top_cell} alone")
    top = layout.cell(args.top_cell)
    if top is None:
        write(args.report, lines, failures + [f"no cell {args.top_cell} in {args.top}"])
        return 1
    top_index = top.cell_index()

    # the lane
    lane_layout = db.Layout()
    lane_layout.read(args.lane)
    lane_tops = [lane_layout.cell(index).name for index in lane_layout.each_top_cell()]
    if lane_tops != [args.lane_cell]:
        failures.append(f"lane GDS has top cells {lane_tops}, not {args.lane_cell} alone")
    if abs(lane_layout.dbu - layout.dbu) > 1e-12:
        failures.append(f"lane GDS dbu {lane_layout.dbu} differs from the top's {layout.dbu}")
    lane_shapes = shape_count(lane_layout, lane_layout.cell(args.lane_cell).cell_index()) \
        if lane_layout.cell(args.lane_cell) else 0
    before = shape_count(layout, layout.cell(args.lane_cell).cell_index()) \
        if layout.cell(args.lane_cell) else 0
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    layout.read(args.lane, options)
    after = shape_count(layout, layout.cell(args.lane_cell).cell_index())
    lanes = instance_count(layout, top_index, args.lane_cell)
    note(f"lane GDS {args.lane}: {lane_shapes} shapes in {args.lane_cell}; "
         f"the top's copy held {before}, the merged one holds {after}; {lanes} instances")
    if after != lane_shapes or lane_shapes == 0:
        failures.append(f"{args.lane_cell} holds {after} shapes after the merge, the lane GDS {lane_shapes}")
    if lanes != args.lanes:
        failures.append(f"{lanes} instances of {args.lane_cell}, not {args.lanes}")

    # the SRAM, from any GDS of the platform that holds it
    shipped = []
    for path in sorted(glob.glob(os.path.join(args.platform, "**", "*.gds*"), recursive=True)):
        probe = db.Layout()
        probe.read(path)
        if probe.cell(args.sram_cell) is not None and shape_count(probe, probe.cell(args.sram_cell).cell_index()):
            shipped.append(path)
    for path in shipped:
        layout.read(path, options)
    srams = instance_count(layout, top_index, args.sram_cell)
    sram = layout.cell(args.sram_cell)
    sram_shapes = shape_count(layout, sram.cell_index()) if sram else 0
    if shipped:
        note(f"SRAM {args.sram_cell}: layout from {' '.join(shipped)}, {sram_shapes} shapes, {srams} instances")
    else:
        note(f"SRAM {args.sram_cell}: the platform ({args.platform}) ships no GDS of it; "
             f"the merged GDS holds {srams} instances of an empty cell ({sram_shapes} shapes)")
    if srams != args.srams:
        failures.append(f"{srams} instances of {args.sram_cell}, not {args.srams}")

    # every other cell under the top holds shapes
    empty = []
    called = set(top.called_cells())
    for index in sorted(called):
        name = layout.cell(index).name
        if name != args.sram_cell and shape_count(layout, index) == 0:
            empty.append(name)
    note(f"cells under {args.top_cell}: {len(called)}, empty apart from the SRAM: {len(empty)}")
    if empty:
        failures.append(f"empty cells: {' '.join(empty[:10])}")

    layout.write(args.out)
    note(f"wrote {args.out}")
    write(args.report, lines, failures)
    return 1 if failures else 0


def write(path, lines, failures):
    with open(path, "w") as out:
        for line in lines:
            out.write(line + "\n")
        for failure in failures:
            out.write(f"FAIL {failure}\n")
            print(f"FAIL {failure}", file=sys.stderr)
        if not failures:
            out.write("PASS merged GDS\n")


if __name__ == "__main__":
    sys.exit(main())
