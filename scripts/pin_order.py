#!/usr/bin/env python3
import argparse
import re
import sys

PIN_START = re.compile(r"^\s*- (\S+) \+ NET \S+(.*)$")
LAYER = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACED = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
DIEAREA = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")


def read_pins(path):
    units = None
    die = None
    pins = []
    current = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            if units is None and UNITS.match(line):
                units = int(UNITS.match(line).group(1))
            if die is None and DIEAREA.match(line):
                die = tuple(int(value) for value in DIEAREA.match(line).groups())
            if line.startswith("PINS"):
                in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            if not in_pins:
                continue
            start = PIN_START.match(line)
            if start:
                current = {"name": start.group(1), "special": "SPECIAL" in line, "layer": None, "at": None}
                pins.append(current)
            if current is None:
                continue
            layer = LAYER.search(line)
            if layer and current["layer"] is None:
                current["layer"] = layer.group(1)
            placed = PLACED.search(line)
            if placed:
                current["at"] = (int(placed.group(1)), int(placed.group(2)))
    if units is None or die is None or not pins:
        raise ValueError("no UNITS, DIEAREA or PINS section")
    return units, die, [pin for pin in pins if not pin["special"]]


def edge_of(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description="Pin order of a placed DEF, by edge, for integration.")
    parser.add_argument("def_file")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        units, die, pins = read_pins(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL pin_order: {error}")
        return 1

    edges = {"west": [], "east": [], "south": [], "north": []}
    for pin in pins:
        if pin["at"] is None or pin["layer"] is None:
            print(f"FAIL pin_order: {pin['name']} has no placement or layer")
            return 1
        edges[edge_of(pin["at"], die)].append(pin)

    lines = [
        "# Pin order of nbldpc, written by scripts/pin_order.py from the placed DEF; do not edit.",
        "# edge  index  pin  layer  offset_um (along the edge: y from the south on west and east, x from the west on north and south)",
    ]
    for edge in ("west", "east", "north", "south"):
        along = 1 if edge in ("west", "east") else 0
        ordered = sorted(edges[edge], key=lambda pin: (pin["at"][along], pin["name"]))
        for index, pin in enumerate(ordered):
            offset = (pin["at"][along] - die[along]) / units
            lines.append(f"{edge} {index} {pin['name']} {pin['layer']} {offset:.3f}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"PASS pin_order: {len(pins)} pins on {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
