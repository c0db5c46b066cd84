#!/usr/bin/env python3
"""Take the layout tool's abstract of the top and give it the supply pins and
obstructions that the parent needs: VDD and VSS as the straps of the supply
layers, obstructions over the whole outline below them, none on them."""

import argparse
import os
import sys


def fail(text):
    print(f"handoff_lef: {text}", file=sys.stderr)
    sys.exit(1)


def read_straps(path, layers):
    straps = {}
    uses = {}
    done = False
    for line in open(path):
        words = line.split()
        if words == ["done"]:
            done = True
            continue
        net, use, layer = words[:3]
        if layer in layers:
            straps.setdefault(net, []).append((layer, tuple(float(value) for value in words[3:7])))
            uses[net] = use
    if not done:
        fail(f"{path} did not finish")
    return straps, uses


def split_macro(lines, name):
    """Head, the macro's lines between its heading and its end, and tail."""
    start = next((i for i, line in enumerate(lines) if line.split()[:2] == ["MACRO", name]), None)
    if start is None:
        fail(f"no MACRO {name}")
    end = next((i for i in range(start + 1, len(lines)) if lines[i].split()[:2] == ["END", name]), None)
    if end is None:
        fail(f"no END {name}")
    return lines[:start + 1], lines[start + 1:end], lines[end:]


def blocks(body):
    """The macro's statements, pins and obstructions as ('line' | 'pin' | 'obs', name, lines)."""
    items = []
    index = 0
    while index < len(body):
        words = body[index].split()
        if words[:1] == ["PIN"]:
            name = words[1]
            end = next(i for i in range(index + 1, len(body)) if body[i].split()[:2] == ["END", name])
            items.append(("pin", name, body[index:end + 1]))
            index = end + 1
        elif words[:1] == ["OBS"]:
            end = next(i for i in range(index + 1, len(body)) if body[i].split() == ["END"])
            items.append(("obs", "", body[index:end + 1]))
            index = end + 1
        else:
            items.append(("line", "", [body[index]]))
            index += 1
    return items


def obstruction_rects(lines):
    rects = []
    layer = None
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            rects.append((layer, tuple(float(value) for value in words[1:5])))
    return rects


def rect_text(box):
    return "RECT " + " ".join(f"{value:g}" for value in box) + " ;"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--straps", required=True)
    parser.add_argument("--cell", default="tarn_eq")
    parser.add_argument("--supply-layers", nargs="+", required=True)
    parser.add_argument("--obstruct", nargs="+", required=True, help="routing layers to block over the outline")
    parser.add_argument("--cuts", nargs="*", default=["V8"], help="cut layers between the supply layers, left open")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.lef).read().splitlines()
    head, body, tail = split_macro(lines, args.cell)
    size = next((line.replace(";", " ").split() for line in body if line.split()[:1] == ["SIZE"]), None)
    if not size:
        fail("no SIZE")
    outline = (0.0, 0.0, float(size[1]), float(size[3]))

    straps, uses = read_straps(args.straps, args.supply_layers)
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if uses.get(net) != use:
            fail(f"no {use} straps of {net} on {' '.join(args.supply_layers)}")
        found = sorted({layer for layer, _ in straps[net]})
        if found != sorted(args.supply_layers):
            fail(f"{net} has straps on {' '.join(found)} only")

    def clipped(box):
        return (max(box[0], outline[0]), max(box[1], outline[1]), min(box[2], outline[2]), min(box[3], outline[3]))

    def supply_pin(net):
        text = [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {uses[net]} ;", "    PORT"]
        for layer in args.supply_layers:
            text.append(f"      LAYER {layer} ;")
            for strap_layer, box in sorted(straps[net]):
                if strap_layer == layer:
                    text.append("        " + rect_text(clipped(box)))
        text += ["    END", f"  END {net}"]
        return text

    items = blocks(body)
    old = [item for item in items if item[0] == "obs"]
    rects = obstruction_rects(old[0][2]) if old else []
    kept = [(layer, box) for layer, box in rects
            if layer not in args.supply_layers and layer not in args.cuts and layer not in args.obstruct]
    removed = sorted({layer for layer, _ in rects if layer in args.supply_layers or layer in args.cuts})

    obstruction = ["  OBS"]
    for layer in sorted({layer for layer, _ in kept}) + args.obstruct:
        obstruction.append(f"    LAYER {layer} ;")
        if layer in args.obstruct:
            obstruction.append("     " + rect_text(outline))
        else:
            for other, box in kept:
                if other == layer:
                    obstruction.append("     " + rect_text(box))
    obstruction.append("  END")

    out_body = []
    for kind, name, text in items:
        if kind == "obs" or (kind == "pin" and name in ("VDD", "VSS")):
            continue
        out_body.extend(text)
    out_body += supply_pin("VDD") + supply_pin("VSS") + obstruction

    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/handoff_lef.py from the layout tool's abstract {os.path.relpath(args.lef)},\n")
        out.write(f"# with VDD and VSS on the {' and '.join(args.supply_layers)} straps and obstructions over "
                  f"{args.obstruct[0]} to {args.obstruct[-1]}.\n")
        for line in head + out_body + tail:
            out.write(line + "\n")
    print(f"handoff_lef: wrote {args.out}: VDD {len(straps['VDD'])} and VSS {len(straps['VSS'])} straps, "
          f"obstructions on {' '.join(sorted({layer for layer, _ in kept}) + args.obstruct)}, "
          f"dropped on {' '.join(removed) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
