#!/usr/bin/env python3
import argparse
import sys

# half a database unit at 1000 per micron
EPSILON = 0.0005

# statements of a pin that carry no geometry
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "PROPERTY", "ANTENNAMODEL", "ANTENNAPARTIALMETALAREA",
                  "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA", "ANTENNAGATEAREA",
                  "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"}


# statements that take their line and end without a semicolon
LINE_STATEMENTS = {"MACRO", "PIN", "END", "PORT", "OBS", "UNITS", "PROPERTYDEFINITIONS"}


class LefError(Exception):
    pass


def statements(path):
    # Yields each statement with the line it starts on. Words left open when a line statement begins come as an
    # unterminated statement, which is an error inside a macro and a block header of the technology outside one.
    with open(path) as handle:
        words = []
        start = None
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].replace(";", " ; ")
            items = line.split()
            if items and items[0] in LINE_STATEMENTS and ";" not in items:
                if words:
                    yield start, ["(unterminated)"] + words
                    words, start = [], None
                yield number, items
                continue
            for word in items:
                if start is None:
                    start = number
                if word == ";":
                    if words:
                        yield start, words
                    words, start = [], None
                else:
                    words.append(word)
        if words:
            yield start, ["(unterminated)"] + words


def read_macro(path, wanted):
    macros = {}
    macro = pin = None
    in_port = False
    layer = None
    for line, words in statements(path):
        keyword = words[0]
        if keyword == "(unterminated)" and macro is not None:
            raise LefError(f"line {line}: statement {' '.join(words[1:])!r} has no end")
        if macro is None:
            if keyword == "MACRO" and len(words) == 2:
                macro = {"name": words[1], "size": None, "pins": {}}
            continue
        if pin is None:
            if keyword == "PIN" and len(words) == 2:
                pin = {"name": words[1], "shapes": [], "line": line}
            elif keyword == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise LefError(f"line {line}: cannot read SIZE")
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN" and [float(value) for value in words[1:]] != [0.0, 0.0]:
                raise LefError(f"line {line}: a macro ORIGIN other than 0 0 is not handled")
            elif keyword == "END" and len(words) == 2 and words[1] == macro["name"]:
                macros[macro["name"]] = macro
                macro = None
            continue
        if keyword == "END" and len(words) == 2 and words[1] == pin["name"]:
            if pin["name"] in macro["pins"]:
                raise LefError(f"line {pin['line']}: pin {pin['name']} is given twice")
            macro["pins"][pin["name"]] = pin
            pin = None
        elif keyword == "PORT":
            in_port = True
            layer = None
        elif keyword == "END" and in_port:
            in_port = False
        elif in_port and keyword == "LAYER":
            layer = words[1]
        elif in_port and keyword == "CLASS":
            continue
        elif in_port and keyword == "RECT":
            numbers = words[3:] if len(words) > 1 and words[1] == "MASK" else words[1:]
            try:
                x1, y1, x2, y2 = (float(value) for value in numbers)
            except ValueError:
                raise LefError(f"line {line}: cannot read RECT {' '.join(words[1:])}") from None
            if layer is None:
                raise LefError(f"line {line}: RECT before any LAYER in pin {pin['name']}")
            pin["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif keyword in PIN_STATEMENTS and not in_port:
            continue
        else:
            raise LefError(f"line {line}: cannot read {' '.join(words)!r} in pin {pin['name']}")
    if macro is not None or pin is not None:
        raise LefError("the file ends inside a macro")
    if wanted is None:
        if len(macros) != 1:
            raise LefError(f"{len(macros)} macros, name one")
        return next(iter(macros.values()))
    if wanted not in macros:
        raise LefError(f"no macro {wanted}")
    return macros[wanted]


def edge_view(pin, edge, width):
    # Shapes that reach the edge form the pin's face there: per layer, the span along the edge and the depth of
    # the pin. The depth is the shallowest shape's, because the abstract writer adds the pin's own wire to the pin
    # and that wire reaches in as far as the routing took it, differently on the two sides.
    faces = {}
    for layer, x1, y1, x2, y2 in pin["shapes"]:
        if edge == "west" and abs(x1) < EPSILON:
            depth = x2
        elif edge == "east" and abs(x2 - width) < EPSILON:
            depth = width - x1
        else:
            continue
        faces.setdefault(layer, []).append((y1, y2, depth))
    view = {}
    for layer, spans in faces.items():
        spans.sort()
        merged = []
        for low, high, depth in spans:
            if merged and low <= merged[-1][1] + EPSILON:
                merged[-1] = [merged[-1][0], max(merged[-1][1], high), min(merged[-1][2], depth)]
            else:
                merged.append([low, high, depth])
        view[layer] = [tuple(span) for span in merged]
    return view


def same(first, second):
    if sorted(first) != sorted(second):
        return False
    for layer in first:
        if len(first[layer]) != len(second[layer]):
            return False
        for one, other in zip(first[layer], second[layer]):
            if any(abs(a - b) > EPSILON for a, b in zip(one, other)):
                return False
    return True


def describe(view):
    return "; ".join(f"{layer} " + ", ".join(f"{low:.3f}-{high:.3f} depth {depth:.3f}" for low, high, depth in spans)
                     for layer, spans in sorted(view.items())) or "nothing on the edge"


def main():
    parser = argparse.ArgumentParser(description="Every east pin of the abstract must have its west twin's offset "
                                                 "along the edge, order, layer and shape, and every west pin a twin.")
    parser.add_argument("lef")
    parser.add_argument("--macro")
    parser.add_argument("--west", default="west_")
    parser.add_argument("--east", default="east_")
    args = parser.parse_args()
    try:
        macro = read_macro(args.lef, args.macro)
    except OSError as error:
        print(f"FAIL check_lef_pins: {args.lef}: {error.strerror}")
        return 1
    except (LefError, ValueError) as error:
        print(f"FAIL check_lef_pins: {args.lef}: {error}")
        return 1
    if macro["size"] is None:
        print(f"FAIL check_lef_pins: macro {macro['name']} has no SIZE")
        return 1
    width = macro["size"][0]

    failures = []
    sides = {}
    names = {}
    for edge, prefix in (("west", args.west), ("east", args.east)):
        sides[edge] = {}
        names[edge] = {name[len(prefix):] for name in macro["pins"] if name.startswith(prefix)}
        if not names[edge]:
            failures.append(f"no {prefix} pins")
        for suffix in sorted(names[edge]):
            view = edge_view(macro["pins"][prefix + suffix], edge, width)
            if view:
                sides[edge][suffix] = view
            else:
                failures.append(f"{prefix}{suffix} has no shape on the {edge} edge")

    west, east = sides["west"], sides["east"]
    for suffix in sorted(names["west"] - names["east"]):
        failures.append(f"{args.west}{suffix} has no twin {args.east}{suffix}")
    for suffix in sorted(names["east"] - names["west"]):
        failures.append(f"{args.east}{suffix} has no twin {args.west}{suffix}")
    for suffix in sorted(set(west) & set(east)):
        if not same(west[suffix], east[suffix]):
            failures.append(f"{args.east}{suffix} ({describe(east[suffix])}) differs from "
                            f"{args.west}{suffix} ({describe(west[suffix])})")

    def order(side):
        return [suffix for suffix, view in sorted(side.items(), key=lambda item: (
            min(span[0] for spans in item[1].values() for span in spans), item[0]))]

    west_order = order(west)
    east_order = order(east)
    if west_order != east_order:
        at = next(index for index, (a, b) in enumerate(zip(west_order + [""], east_order + [""])) if a != b)
        failures.append(f"order differs at position {at} along the edge: {args.west}"
                        f"{(west_order + ['(none)'])[at]} against {args.east}{(east_order + ['(none)'])[at]}")

    for failure in failures:
        print(f"FAIL check_lef_pins: {failure}")
    if failures:
        return 1
    layers = sorted({layer for view in east.values() for layer in view})
    print(f"PASS check_lef_pins: {len(east)} {args.east} pins of {macro['name']} match their {args.west} twins "
          f"in offset, order, layer and shape, on {' and '.join(layers)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
