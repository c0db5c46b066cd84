#!/usr/bin/env python3
"""Pin map of a routed DEF by bus, edge and layer, as a reStructuredText table."""

import argparse
import re
import sys


def read_pins(def_path):
    """Die box in um and, for every signal pin, its name, direction, layer and place in um."""
    units = None
    die = None
    pins = []
    pin = None
    in_pins = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(n) for n in re.findall(r"-?\d+", line)][:4]
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                match = re.match(r"\s+- (\S+) .*DIRECTION (\S+) \+ USE (\S+)", line)
                if match:
                    pin = None
                    if match.group(3) == "SIGNAL":
                        pin = {"name": match.group(1), "direction": match.group(2)}
                    continue
                if pin is None:
                    continue
                match = re.search(r"\+ LAYER (\S+)", line)
                if match:
                    pin["layer"] = match.group(1)
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    pin["x"] = int(match.group(1)) / units
                    pin["y"] = int(match.group(2)) / units
                    pins.append(pin)
                    pin = None
    if units is None or die is None:
        sys.exit(f"{def_path}: no UNITS or DIEAREA line")
    if not pins:
        sys.exit(f"{def_path}: no signal pins")
    return [value / units for value in die], pins


def edge_of(pin, die):
    x_low, y_low, x_high, y_high = die
    distances = {
        "west": pin["x"] - x_low,
        "east": x_high - pin["x"],
        "south": pin["y"] - y_low,
        "north": y_high - pin["y"],
    }
    return min(distances, key=distances.get)


def runs_of(places, gap=6.0):
    """Runs of pins closer than the gap, as 'low to high (count)' or a single place."""
    runs = [[places[0]]]
    for place in places[1:]:
        if place - runs[-1][-1] > gap:
            runs.append([place])
        else:
            runs[-1].append(place)
    return [f"{run[0]:.3f}" if len(run) == 1 else f"{run[0]:.3f} to {run[-1]:.3f} ({len(run)})"
            for run in runs]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    args = parser.parse_args()

    die, pins = read_pins(args.def_path)

    # group by bus, edge and layer
    groups = {}
    for pin in pins:
        bus = re.sub(r"\[\d+\]$", "", pin["name"])
        edge = edge_of(pin, die)
        along = pin["y"] if edge in ("west", "east") else pin["x"]
        key = (bus, edge, pin["layer"])
        group = groups.setdefault(key, {"direction": pin["direction"], "places": []})
        group["places"].append(along)

    edge_order = {"west": 0, "north": 1, "east": 2, "south": 3}
    rows = []
    for (bus, edge, layer), group in groups.items():
        places = sorted(group["places"])
        axis = "y" if edge in ("west", "east") else "x"
        rows.append((edge_order[edge], places[0], bus, group["direction"].lower(),
                     len(places), edge, layer, f"{axis}: " + ", ".join(runs_of(places))))
    rows.sort()

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Port")
    print("     - Dir")
    print("     - Pins")
    print("     - Edge")
    print("     - Layer")
    print("     - Position in um (pins)")
    for _, _, bus, direction, count, edge, layer, position in rows:
        print(f"   * - ``{bus}``")
        print(f"     - {direction}")
        print(f"     - {count}")
        print(f"     - {edge}")
        print(f"     - {layer}")
        print(f"     - {position}")


if __name__ == "__main__":
    main()
