#!/usr/bin/env python3
"""Compare the abstract, as the layout tool read it back, with the final DEF:
outline, signal pins with their sides, layers and shapes, supply pins on the
supply layers, and obstructions."""

import argparse
import sys

EPSILON = 0.0006


def read_dump(path):
    rows = []
    done = False
    for line in open(path):
        words = line.split()
        if words == ["done"]:
            done = True
        elif words:
            rows.append(words)
    if not done:
        raise SystemExit(f"FAIL {path} did not finish")
    return rows


def box(words):
    return tuple(float(value) for value in words)


def side(shape, outline):
    x0, y0, x1, y1 = outline
    left, bottom, right, top = shape
    sides = []
    if abs(left - x0) < EPSILON:
        sides.append("W")
    if abs(right - x1) < EPSILON:
        sides.append("E")
    if abs(bottom - y0) < EPSILON:
        sides.append("S")
    if abs(top - y1) < EPSILON:
        sides.append("N")
    return "".join(sides) or "inside"


def covers(outer, inner):
    return (outer[0] <= inner[0] + EPSILON and outer[1] <= inner[1] + EPSILON
            and outer[2] >= inner[2] - EPSILON and outer[3] >= inner[3] - EPSILON)


def overlaps(one, other):
    return one[0] < other[2] - EPSILON and other[0] < one[2] - EPSILON \
        and one[1] < other[3] - EPSILON and other[1] < one[3] - EPSILON


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="dump of the abstract")
    parser.add_argument("--def", dest="def_", required=True, help="dump of the final DEF")
    parser.add_argument("--supply-layers", nargs="+", required=True)
    parser.add_argument("--obstruct", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lef = read_dump(args.lef)
    design = read_dump(args.def_)
    lines = []
    failures = []

    outlines = [[box(row[1:5]) for row in rows if row[0] == "outline"] for rows in (lef, design)]
    if len(outlines[0]) != 1 or len(outlines[1]) != 1:
        failures.append("no single outline in each dump")
        outline = None
    else:
        outline = outlines[1][0]
        lines.append(f"outline: abstract {outlines[0][0]}, DEF {outline}")
        if any(abs(a - b) > EPSILON for a, b in zip(outlines[0][0], outline)):
            failures.append(f"outline {outlines[0][0]} differs from the DEF's {outline}")
    classes = [row[1] for row in lef if row[0] == "class"]
    if classes != ["BLOCK"]:
        failures.append(f"the abstract's class is {classes}, not BLOCK")

    def pins(rows):
        found = {}
        for row in rows:
            if row[0] == "pin":
                name, use, direction, layer = row[1], row[2], row[3], row[4]
                found.setdefault(name, {"use": use, "direction": direction, "shapes": []})
                found[name]["shapes"].append((layer, box(row[5:9])))
        return found

    abstract, final = pins(lef), pins(design)
    signals = sorted(name for name, pin in final.items() if pin["use"] not in ("POWER", "GROUND"))
    abstract_signals = sorted(name for name, pin in abstract.items() if pin["use"] not in ("POWER", "GROUND"))
    lines.append(f"signal pins: abstract {len(abstract_signals)}, DEF {len(signals)}")
    only_def = sorted(set(signals) - set(abstract_signals))
    only_lef = sorted(set(abstract_signals) - set(signals))
    if only_def:
        failures.append(f"{len(only_def)} pins only in the DEF, first {only_def[0]}")
    if only_lef:
        failures.append(f"{len(only_lef)} pins only in the abstract, first {only_lef[0]}")
    differ = 0
    sides = {}
    for name in sorted(set(signals) & set(abstract_signals)):
        ours = sorted((layer, side(shape, outline), shape) for layer, shape in abstract[name]["shapes"]) if outline else []
        theirs = sorted((layer, side(shape, outline), shape) for layer, shape in final[name]["shapes"]) if outline else []
        if abstract[name]["direction"] != final[name]["direction"]:
            failures.append(f"{name}: direction {abstract[name]['direction']}, DEF {final[name]['direction']}")
        if [(layer, where) for layer, where, _ in ours] != [(layer, where) for layer, where, _ in theirs]:
            differ += 1
            failures.append(f"{name}: abstract {[(l, w) for l, w, _ in ours]}, DEF {[(l, w) for l, w, _ in theirs]}")
            continue
        if any(abs(a - b) > EPSILON for (_, _, one), (_, _, other) in zip(ours, theirs) for a, b in zip(one, other)):
            differ += 1
            failures.append(f"{name}: abstract shapes {[s for _, _, s in ours]}, DEF {[s for _, _, s in theirs]}")
            continue
        for layer, where, _ in theirs:
            sides[(where, layer)] = sides.get((where, layer), 0) + 1
    if any(where == "inside" for where, _ in sides):
        failures.append("a signal pin of the DEF is off the edge")
    lines.append("signal pins by side and layer: " + ", ".join(
        f"{where} {layer} {count}" for (where, layer), count in sorted(sides.items())))
    lines.append(f"signal pins that differ: {differ}")

    # supply pins on the supply layers, over every supply pin of the DEF
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = abstract.get(name)
        if pin is None or pin["use"] != use:
            failures.append(f"no {use} pin {name} in the abstract")
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        lines.append(f"{name}: {len(pin['shapes'])} shapes on {' '.join(layers)}")
        if layers != sorted(args.supply_layers):
            failures.append(f"{name} has shapes on {layers}, not on {sorted(args.supply_layers)}")
        for layer, shape in final.get(name, {"shapes": []})["shapes"]:
            if not any(layer == other_layer and covers(other, shape) for other_layer, other in pin["shapes"]):
                failures.append(f"{name} pin of the DEF on {layer} at {shape} has no shape in the abstract")
                break

    # obstructions over the whole outline below the supply layers, none on them
    obstructions = [(row[1], box(row[2:6])) for row in lef if row[0] == "obstruction"]
    for layer in args.obstruct:
        if outline and not any(l == layer and covers(shape, outline) for l, shape in obstructions):
            failures.append(f"no obstruction over the outline on {layer}")
    supply_shapes = [(layer, shape) for name in ("VDD", "VSS") for layer, shape in abstract.get(name, {"shapes": []})["shapes"]]
    for layer, shape in obstructions:
        if any(layer == l and overlaps(shape, s) for l, s in supply_shapes):
            failures.append(f"an obstruction on {layer} at {shape} covers a supply pin")
            break
    lines.append("obstructions on " + " ".join(sorted({layer for layer, _ in obstructions})))

    with open(args.out, "w") as out:
        out.write("abstract read back against the final DEF\n")
        for line in lines:
            out.write(line + "\n")
        for failure in failures[:40]:
            out.write(f"FAIL {failure}\n")
        if failures:
            out.write(f"FAIL abstract: {len(failures)} differences, first: {failures[0]}\n")
        else:
            out.write("PASS abstract: outline, pins and obstructions as the DEF has them\n")
    print(open(args.out).read(), end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
