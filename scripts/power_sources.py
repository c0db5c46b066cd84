#!/usr/bin/env python3
"""Feed points of the top's grid under the parent's bumps, as TOML lines for signoff/tarn_eq.toml."""

import argparse
import re
import sys


def stripes(def_path, layer):
    """x of every upright stripe on the layer, by supply net, in um."""
    found = {}
    net = None
    units = None
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    net = match.group(1)
                match = re.search(r"\b%s \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)" % layer, line)
                if match and net:
                    x1, y1, x2, y2 = map(int, match.groups())
                    if x1 == x2:
                        found.setdefault(net, []).append((x1, min(y1, y2), max(y1, y2)))
    if units is None:
        sys.exit(f"{def_path}: no UNITS line")
    return {net: [(x / units, low / units, high / units) for x, low, high in rows]
            for net, rows in found.items()}, units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of one rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad width, um")
    parser.add_argument("--width", type=float, required=True, help="die width, um")
    parser.add_argument("--height", type=float, required=True, help="die height, um")
    args = parser.parse_args()

    by_net, _ = stripes(args.def_path, args.layer)
    for net in ("VDD", "VSS"):
        if not by_net.get(net):
            sys.exit(f"{args.def_path}: no {args.layer} stripes on {net}")

    # VDD bumps on the pitch from half a pitch in, VSS bumps offset by half a pitch
    half = args.pitch / 2
    starts = {"VDD": (half, half), "VSS": (args.pitch, args.pitch)}
    print(f"# {args.pitch:g} um bump pitch per rail, {args.pad:g} um pads, feed points on the "
          f"{args.layer} stripes under each pad")
    for net, (x0, y0) in starts.items():
        points = []
        bumps = 0
        y = y0
        while y < args.height:
            x = x0
            while x < args.width:
                under = [sx for sx, low, high in by_net[net]
                         if abs(sx - x) <= args.pad / 2 and low <= y <= high]
                if under:
                    bumps += 1
                    points.extend(f'["{args.layer}", {sx:.3f}, {y:.3f}]' for sx in sorted(under))
                x += args.pitch
            y += args.pitch
        if not points:
            sys.exit(f"no {net} stripe lies under a bump")
        print(f"# {net}: {bumps} bumps, {len(points)} feed points")
        print(f"sources.{net} = [" + ", ".join(points) + "]")


if __name__ == "__main__":
    main()
