"""Picture of a layout's cells from its DEF: macros grey, other cells light, spare cells red, the ECO's cells blue.

Run with KLayout's Python module:
    python layout_image_spares.py DEF PNG --lef LEF [LEF ...] [--eco PREFIX ...] [--used-spares TIE_PATTERN]
It draws cell outlines only (no wires), about 900 pixels across, and prints how many cells of each kind it drew.
With --used-spares, the ECO's cells are the spare cells with a pin on a signal net other than the tie nets that the
pattern names, and --eco adds further cells only where it is given.
A DEF without spare or ECO cells, or a cell whose master no LEF gives, stops it with an error.
"""
import argparse
import fnmatch
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;")
NET_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
NET_USE = re.compile(r"\+\s*USE\s+(\w+)")


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        with open(path) as f:
            for line in f:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spares", default="spare_")
    parser.add_argument("--eco", nargs="+", help="name prefixes of the ECO's cells (default eco_)")
    parser.add_argument("--used-spares", metavar="TIE_PATTERN",
                        help="draw the spare cells that a signal net outside the tie nets reaches as the ECO's cells")
    args = parser.parse_args()
    if args.eco is None:
        args.eco = [] if args.used_spares else ["eco_"]

    sizes = read_sizes(args.lef)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("layout")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(["die", "macro", "logic", "spare", "eco"], 1)}
    counts = dict.fromkeys(layers, 0)
    units = None
    in_components = False
    in_nets = False
    net_name = net_use = None
    net_spares = set()
    in_net_pins = False
    used = set()
    cells = []
    with open(args.def_file) as f:
        for line in f:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                x0, y0, x1, y1 = [int(v) for v in re.findall(r"-?\d+", line)[:4]]
                top.shapes(layers["die"]).insert(db.Box(x0, y0, x1, y1))
                counts["die"] += 1
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif args.used_spares and line.startswith("NETS "):
                in_nets = True
            elif in_nets:
                # A net's spare cells count once its USE is known: the supply nets of this section reach every cell.
                words = line.strip()
                if words.startswith("- ") or words.startswith("END NETS"):
                    tie = net_name and fnmatch.fnmatchcase(net_name, args.used_spares)
                    if net_name and not tie and net_use not in ("POWER", "GROUND"):
                        used.update(net_spares)
                    if words.startswith("END NETS"):
                        in_nets = False
                        continue
                    net_name = words.split()[1]
                    net_use = None
                    net_spares = set()
                    in_net_pins = True
                    words = words[2 + len(net_name):]
                elif not words.startswith("("):
                    in_net_pins = False
                use = NET_USE.search(words)
                if use:
                    net_use = use.group(1)
                if in_net_pins:
                    pins, plus, _ = words.partition("+")
                    if plus or pins.rstrip().endswith(";"):
                        in_net_pins = False
                    found = [instance for instance, _ in NET_PIN.findall(pins) if instance.startswith(args.spares)]
                    net_spares.update(found)
            elif in_components and line.lstrip().startswith("-"):
                match = COMPONENT.match(line)
                if not match:
                    sys.exit(f"layout_image_spares: unparsed component line: {line.strip()}")
                name, master, x, y, orient = match.groups()
                if master not in sizes:
                    sys.exit(f"layout_image_spares: no LEF size for {master}")
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(x), int(y)
                box = db.Box(x, y, x + round(width * units), y + round(height * units))
                cells.append((name, box, width * height))
    for name, box, area in cells:
        if name.startswith(args.spares):
            kind = "eco" if name in used else "spare"
        elif args.eco and name.startswith(tuple(args.eco)):
            kind = "eco"
        elif area > 100:
            kind = "macro"
        else:
            kind = "logic"
        top.shapes(layers[kind]).insert(box)
        counts[kind] += 1
    if units is None or counts["die"] != 1:
        sys.exit("layout_image_spares: no UNITS or DIEAREA in the DEF")
    if counts["spare"] == 0 or counts["eco"] == 0:
        sys.exit(f"layout_image_spares: {counts['spare']} spare and {counts['eco']} ECO cells in the DEF")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    styles = {
        "die": (0x000000, 0xffffff, -1),
        "macro": (0x606060, 0xb0b0b0, 0),
        "logic": (0xd8d8d8, 0xd8d8d8, 0),
        "spare": (0xd00000, 0xd00000, 0),
        "eco": (0x0030e0, 0x0030e0, 0),
    }
    for kind, (frame, fill, dither) in styles.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{list(layers).index(kind) + 1}/0"
        props.frame_color = frame
        props.fill_color = fill
        props.dither_pattern = dither if dither >= 0 else 1
        props.width = 2 if kind in ("spare", "eco", "die") else 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    die = top.bbox()
    width_px = 900
    height_px = max(1, round(width_px * die.height() / die.width()))
    view.save_image(args.image, width_px, height_px)
    if args.used_spares:
        eco_spares = sum(1 for name, _, _ in cells if name in used)
        print(f"layout_image_spares: {counts['macro']} macro, {counts['logic']} logic, {counts['spare']} spare left, "
              f"{eco_spares} spare used" + (f", {counts['eco'] - eco_spares} eco" if args.eco else ""))
    else:
        print("layout_image_spares: " + ", ".join(f"{counts[k]} {k}" for k in ["macro", "logic", "spare", "eco"]))


if __name__ == "__main__":
    main()
