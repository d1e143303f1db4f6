#!/usr/bin/env python3
import argparse
import re
import sys

# BUMP MAP
# An area array of 16 um pads at a pitch of 25 um in both directions, VDD and VSS in a checkerboard, so that each net
# has a pad every 35 um along the diagonals. The rows are centred on the die's height, and the first column lies half
# a pitch in from the west edge. A pad feeds every M9 strap of its net under it, at four points along the strap.
PAD = 16.0
PITCH = 25.0
POINTS = (-6.0, -2.0, 2.0, 6.0)


def straps(def_text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", def_text).groups()]
    section = re.search(r"\nSPECIALNETS \d+ ;\n(.*?)\nEND SPECIALNETS", def_text, re.S)
    if not section:
        sys.exit("bump_sources: the layout has no special nets")
    found = {}
    for block in re.split(r"\n\s*- ", "\n" + section.group(1))[1:]:
        net = block.split()[0]
        for width, x0, y0, x1, y1 in re.findall(
                r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", block):
            if x1 not in ("*", x0):
                continue
            found.setdefault(net, []).append((int(x0) / units, int(y0) / units, int(y1 if y1 != "*" else y0) / units))
    for net in ("VDD", "VSS"):
        if not found.get(net):
            sys.exit(f"bump_sources: no upright M9 strap on {net}")
    return die[2] / units, die[3] / units, found


def feed_points(width, height, found):
    points = {"VDD": [], "VSS": []}
    rows = int((height - PAD) // PITCH) + 1
    bottom = (height - (rows - 1) * PITCH) / 2
    for row in range(rows):
        y = bottom + row * PITCH
        count = int((width - PITCH / 2) // PITCH) + 1
        for index in range(count):
            x = PITCH / 2 + index * PITCH
            net = "VDD" if (index + row) % 2 == 0 else "VSS"
            for strap_x, y0, y1 in found[net]:
                if abs(strap_x - x) > PAD / 2:
                    continue
                for offset in POINTS:
                    if min(y0, y1) <= y + offset <= max(y0, y1):
                        points[net].append((strap_x, round(y + offset, 3)))
    for net, listed in points.items():
        if not listed:
            sys.exit(f"bump_sources: no feed point on {net}")
    return points


def toml_lines(points):
    lines = []
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        items = [f'["M9", {x:.2f}, {y:.2f}]' for x, y in sorted(points[net])]
        for start in range(0, len(items), 6):
            lines.append("    " + ", ".join(items[start:start + 6]) + ",")
        lines.append("]")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--toml", help="configuration whose sources lists are replaced")
    args = parser.parse_args()
    width, height, found = straps(open(args.def_file).read())
    lines = toml_lines(feed_points(width, height, found))
    if not args.toml:
        print("\n".join(lines))
        return
    text = open(args.toml).read()
    pattern = re.compile(r"sources\.VDD = \[\n.*?\n\]\nsources\.VSS = \[\n.*?\n\]", re.S)
    if not pattern.search(text):
        sys.exit(f"bump_sources: no sources lists in {args.toml}")
    text = pattern.sub(lambda match: "\n".join(lines), text, count=1)
    open(args.toml, "w").write(text)
    print(f"bump_sources: {sum(1 for line in lines if line.startswith('    '))} lines written into {args.toml}")


if __name__ == "__main__":
    main()
