#!/usr/bin/env python3
"""Picture of a placed or routed DEF with its spare cells marked.

Logic is drawn as grey density, macros as blocks, free spares in yellow and
spares that an ECO took in red. The picture is written as PPM and turned into
PNG by ImageMagick's convert.
"""

import argparse
import re
import subprocess

import numpy as np

SCALE = 4  # pixels per um


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        with open(path) as text:
            body = text.read()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", body, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+(\w+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--used", help="names of the spares in use, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    used = set()
    if args.used:
        with open(args.used) as text:
            used = {line.strip() for line in text if line.strip()}

    with open(args.def_file) as text:
        body = text.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", body).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", body).groups()]
    width, height = int((die[2] - die[0]) * SCALE) + 1, int((die[3] - die[1]) * SCALE) + 1
    components = body[body.index("COMPONENTS"):body.index("END COMPONENTS")]
    placed = re.findall(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", components)

    density = np.zeros((height, width), dtype=np.float32)
    image = np.zeros((height, width, 3), dtype=np.uint8)
    image[:, :] = (24, 24, 28)
    spares = []
    for name, master, x, y, orient in placed:
        px = (float(x) / units - die[0]) * SCALE
        py = (float(y) / units - die[1]) * SCALE
        if master in sizes and sizes[master][2] == "BLOCK":
            w, h = sizes[master][0], sizes[master][1]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            colour = (70, 100, 150) if "lane" in master else (70, 130, 80)
            x0, y0 = int(px), int(py)
            image[max(y0, 0):y0 + int(h * SCALE), max(x0, 0):x0 + int(w * SCALE)] = colour
        elif name.startswith("spare_"):
            spares.append((px, py, name.replace("\\", "") in used))
        elif master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        else:
            column, row = int(px), int(py)
            if 0 <= row < height and 0 <= column < width:
                density[row, column] += 1
    blurred = density.copy()
    for shift in (1, 2):
        blurred[shift:, :] += density[:-shift, :]
        blurred[:, shift:] += density[:, :-shift]
    shade = np.clip(blurred * 40, 0, 150).astype(np.uint8)
    mask = shade > 0
    for channel in range(3):
        layer = image[:, :, channel]
        layer[mask] = np.maximum(layer[mask], shade[mask])
    for px, py, taken in sorted(spares, key=lambda spare: spare[2]):
        radius = 3 if taken else 1
        colour = (240, 50, 50) if taken else (235, 200, 40)
        x0, y0 = int(px), int(py)
        image[max(y0 - radius, 0):y0 + radius + 1, max(x0 - radius, 0):x0 + radius + 1] = colour

    # DEF counts y upwards, pictures downwards
    image = image[::-1]
    ppm = args.out + ".ppm"
    with open(ppm, "wb") as handle:
        handle.write(b"P6 %d %d 255\n" % (width, height))
        handle.write(image.tobytes())
    subprocess.run(["convert", ppm, args.out], check=True)
    print("spare picture: %d spares, %d in use, %s" % (len(spares), sum(s[2] for s in spares), args.out))


if __name__ == "__main__":
    main()
