#!/usr/bin/env python3
"""Compares the wiring of two DEF files layer by layer and prints the shapes that differ on each layer."""
import argparse
import collections
import re
import sys


class DefError(Exception):
    pass


# VIA LAYERS
# A via changes the masks of its cut and of both metals. Tech vias come from the LEF, generated ones from the DEF.
def lef_vias(paths):
    vias = {}
    for path in paths:
        name = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["VIA"] and len(words) >= 2:
                    name = words[1]
                    vias[name] = set()
                elif name and words[:1] == ["LAYER"] and len(words) >= 2:
                    vias[name].add(words[1].rstrip(";"))
                elif name and words[:2] == ["END", name]:
                    name = None
    return vias


def statements(lines):
    text = " ".join(lines)
    for statement in text.split(" ;"):
        words = statement.split()
        if words:
            yield words


def def_vias(lines):
    vias = {}
    for words in statements(lines):
        if words[0] != "-":
            raise DefError("unparsed via definition: " + " ".join(words[:6]))
        layers = set()
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers.update(words[index + 1:index + 4])
            elif word == "RECT" or word == "POLYGON":
                layers.add(words[index + 1])
        if not layers:
            raise DefError("via %s has no layers" % words[1])
        vias[words[1]] = layers
    return vias


# SECTIONS
def read_def(path):
    sections = {}
    header = {}
    current = None
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if current is None:
                match = re.match(r"^(VIAS|NETS|SPECIALNETS|COMPONENTS|PINS|FILLS)\s+(\d+)\s*;", stripped)
                if match:
                    current = match.group(1)
                    header[current] = int(match.group(2))
                    sections[current] = []
                continue
            if stripped == "END " + current:
                current = None
                continue
            sections[current].append(stripped)
    if current is not None:
        raise DefError("%s: section %s has no end" % (path, current))
    for name in ("NETS", "SPECIALNETS", "COMPONENTS"):
        if name not in sections:
            raise DefError("%s: no %s section" % (path, name))
    return header, sections


# ROUTING
# Each element of a routed path becomes one shape: a segment between two points, a via at a point or a patch
# rectangle. Shapes are kept as a count of equal ones, per net and layer.
def number(word, where):
    if word == "*":
        return None
    try:
        return int(word)
    except ValueError:
        raise DefError("not a coordinate in %s: %s" % (where, word))


def routing(words, start, vias, where, special):
    shapes = []
    index = start
    end = len(words)
    while index < end:
        word = words[index]
        if word not in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            return shapes, index
        layer = words[index + 1]
        index += 2
        width = None
        if special:
            width = number(words[index], where)
            index += 1
        attributes = []
        while index < end and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            attributes.append(words[index + 1] + "=" + words[index + 2])
            index += 3
        if index < end and words[index] in ("TAPER",):
            index += 1
        if index < end and words[index] == "TAPERRULE":
            index += 2
        last = None
        mask = ""
        while index < end:
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if len(values) not in (2, 3):
                    raise DefError("bad point in %s: %s" % (where, " ".join(values)))
                x = number(values[0], where)
                y = number(values[1], where)
                ext = values[2] if len(values) == 3 else ""
                if last is None:
                    if x is None or y is None:
                        raise DefError("first point of a path with * in " + where)
                    point = (x, y, ext)
                else:
                    point = (last[0] if x is None else x, last[1] if y is None else y, ext)
                    ends = tuple(sorted([last, point]))
                    shapes.append((layer, ("wire", width, tuple(attributes), mask) + ends))
                last = point
                mask = ""
                index = close + 1
            elif word == "RECT":
                if words[index + 1] != "(" or words[index + 6] != ")" or last is None:
                    raise DefError("bad patch in " + where)
                box = tuple(number(value, where) for value in words[index + 2:index + 6])
                shapes.append((layer, ("rect", last[0], last[1]) + box))
                index += 7
            elif word == "MASK":
                mask = words[index + 1]
                index += 2
            elif word == "VIRTUAL":
                index += 1
            elif word in vias:
                if last is None:
                    raise DefError("via without a point in " + where)
                shape = ("via", word, last[0], last[1], mask)
                index += 1
                if index < end and words[index] == "DO":
                    shape += tuple(words[index:index + 7])
                    index += 7
                for via_layer in sorted(vias[word]):
                    shapes.append((via_layer, shape))
                mask = ""
            else:
                break
    return shapes, index


def nets(lines, vias, special, path):
    result = {}
    for words in statements(lines):
        if words[0] != "-" or len(words) < 2:
            raise DefError("%s: unparsed net statement: %s" % (path, " ".join(words[:6])))
        name = words[1]
        where = "net " + name
        index = 2
        pins = []
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            pins.append(" ".join(words[index + 1:close]))
            index = close + 1
        shapes = collections.Counter()
        attributes = []
        while index < len(words):
            if words[index] != "+":
                raise DefError("%s: unparsed word in %s: %s" % (path, where, words[index]))
            key = words[index + 1]
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                found, index = routing(words, index + 1, vias, where, special)
                shapes.update(found)
            elif key in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN", "ESTCAP", "FIXEDBUMP", "FREQUENCY"):
                attributes.append(key + "=" + words[index + 2])
                index += 3
            elif key == "PROPERTY":
                attributes.append(key + "=" + words[index + 2] + ":" + words[index + 3])
                index += 4
            else:
                raise DefError("%s: unknown attribute in %s: %s" % (path, where, key))
        if name in result:
            raise DefError("%s: net %s appears twice" % (path, name))
        result[name] = (sorted(pins), sorted(attributes), shapes)
    return result


def components(lines, path):
    result = {}
    for words in statements(lines):
        if words[0] != "-" or len(words) < 3:
            raise DefError("%s: unparsed component: %s" % (path, " ".join(words[:6])))
        result[words[1]] = " ".join(words[2:])
    return result


def load(path, lef_via_layers):
    header, sections = read_def(path)
    vias = dict(lef_via_layers)
    vias.update(def_vias(sections.get("VIAS", [])))
    design = {
        "nets": nets(sections["NETS"], vias, False, path),
        "special": nets(sections["SPECIALNETS"], vias, True, path),
        "components": components(sections["COMPONENTS"], path),
        "fills": collections.Counter(" ".join(words) for words in statements(sections.get("FILLS", []))),
    }
    for section, key in (("NETS", "nets"), ("SPECIALNETS", "special"), ("COMPONENTS", "components")):
        if header[section] != len(design[key]):
            raise DefError("%s: %s says %d and holds %d" % (path, section, header[section], len(design[key])))
    return design


def wire_length(shapes):
    total = 0
    for (layer, shape), count in shapes.items():
        if shape[0] == "wire":
            (x0, y0, _), (x1, y1, _) = shape[4], shape[5]
            total += count * (abs(x1 - x0) + abs(y1 - y0))
    return total


# COMPARISON
def compare(old, new, args):
    added = collections.Counter()
    removed = collections.Counter()
    layer_nets = collections.defaultdict(set)
    changed = {}
    for kind in ("nets", "special"):
        names = set(old[kind]) | set(new[kind])
        for name in sorted(names):
            before = old[kind].get(name, ([], [], collections.Counter()))
            after = new[kind].get(name, ([], [], collections.Counter()))
            gone = before[2] - after[2]
            came = after[2] - before[2]
            if not gone and not came and before[:2] == after[:2]:
                continue
            changed[(kind, name)] = (name not in old[kind], name not in new[kind], before[:2] != after[:2], after[2])
            for (layer, shape), count in gone.items():
                removed[layer] += count
                layer_nets[layer].add(name)
            for (layer, shape), count in came.items():
                added[layer] += count
                layer_nets[layer].add(name)

    moved = sum(1 for name in set(old["components"]) | set(new["components"])
                if old["components"].get(name) != new["components"].get(name))
    fill_changes = sum(((old["fills"] - new["fills"]) + (new["fills"] - old["fills"])).values())

    print("%-6s %9s %9s %6s" % ("layer", "removed", "added", "nets"))
    for layer in sorted(set(added) | set(removed), key=layer_order):
        print("%-6s %9d %9d %6d" % (layer, removed[layer], added[layer], len(layer_nets[layer])))
    signal = [name for kind, name in changed if kind == "nets"]
    special = [name for kind, name in changed if kind == "special"]
    print("signal nets with changed wiring or pins: %d" % len(signal))
    print("special nets changed: %d%s" % (len(special), (" (" + ", ".join(special) + ")") if special else ""))
    print("components changed, added or removed: %d" % moved)
    print("fill shapes changed: %d" % fill_changes)
    print("layers changed: %s" % (" ".join(sorted(set(added) | set(removed), key=layer_order)) or "none"))

    if args.lengths:
        lengths = sorted(((wire_length(value[3]), name) for (kind, name), value in changed.items() if kind == "nets"),
                         reverse=True)
        dbu = args.dbu
        for length, name in lengths[:args.lengths]:
            print("length %10.3f um  %s" % (length / dbu, name))

    if args.pin_changes:
        with open(args.pin_changes, "w") as text:
            for name in sorted(set(old["nets"]) | set(new["nets"])):
                before = set(old["nets"][name][0]) if name in old["nets"] else set()
                after = set(new["nets"][name][0]) if name in new["nets"] else set()
                for kind, pins in (("lost", before - after), ("gained", after - before)):
                    for pin in sorted(pins):
                        text.write("%s %s %s\n" % (kind, name, pin))

    failures = []
    if args.frozen:
        hit = [layer for layer in args.frozen.split(",") if added[layer] or removed[layer]]
        if hit:
            failures.append("frozen layers changed: " + " ".join(hit))
    if args.expect_nets:
        with open(args.expect_nets) as text:
            expected = {line.strip() for line in text if line.strip() and not line.startswith("#")}
        outside = sorted(set(signal) - expected)
        if outside:
            failures.append("%d nets changed that the list does not name, first %s" % (len(outside), outside[0]))
    if args.same_cells and (moved or fill_changes):
        failures.append("%d components and %d fill shapes changed" % (moved, fill_changes))
    if args.same_special and special:
        failures.append("special nets changed: " + " ".join(special))
    for failure in failures:
        print("FAIL " + failure)
    return 1 if failures else 0


def layer_order(layer):
    match = re.match(r"^([A-Za-z]+)(\d*)$", layer)
    if not match:
        return (2, 0, layer)
    return (0 if match.group(1) in ("M", "V") else 1, int(match.group(2) or 0) * 2 + (match.group(1) == "V"), layer)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, for the layers of its vias")
    parser.add_argument("--frozen", help="comma-separated layers on which any change fails")
    parser.add_argument("--expect-nets", help="file of the nets that may change, one a line")
    parser.add_argument("--same-cells", action="store_true", help="fail if a component or fill shape changed")
    parser.add_argument("--same-special", action="store_true", help="fail if a special net changed")
    parser.add_argument("--pin-changes", help="write each pin that a net lost or gained to this file")
    parser.add_argument("--lengths", type=int, default=0, help="print the wire length of the N longest changed nets")
    parser.add_argument("--dbu", type=float, default=1000.0)
    args = parser.parse_args()
    try:
        vias = lef_vias(args.lef)
        if not vias:
            raise DefError("no via in " + " ".join(args.lef))
        old = load(args.old, vias)
        new = load(args.new, vias)
    except (DefError, OSError, IndexError, ValueError) as error:
        print("FAIL %s" % error)
        return 1
    return compare(old, new, args)


if __name__ == "__main__":
    sys.exit(main())
