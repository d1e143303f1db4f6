#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys

# The kit's 7.5-track library has no MUX2, so the AO22 with one of the inverters on its select is the group's
# multiplexer.
GROUP = ("INVx1_ASAP7_75t_R:2 BUFx2_ASAP7_75t_R:1 NAND2xp5_ASAP7_75t_R:2 NOR2xp33_ASAP7_75t_R:2 "
         "AOI21xp5_ASAP7_75t_R:1 OAI21xp5_ASAP7_75t_R:1 AO22x1_ASAP7_75t_R:1 SDFHx1_ASAP7_75t_R:1 "
         "TIELOx1_ASAP7_75t_R:1")

SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+)_\w+$")
PHYSICAL_CLASSES = {"WELLTAP", "SPACER", "ENDCAP", "ANTENNACELL"}

# sections read for their content, and sections that hold nothing about cells or their connections
READ_SECTIONS = {"COMPONENTS", "NETS", "PINS"}
SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "BLOCKAGES", "SPECIALNETS"}
STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID"}
COMPONENT_OPTIONS = {"SOURCE", "WEIGHT", "EEQMASTER", "REGION", "PROPERTY", "MASKSHIFT", "HALO", "ROUTEHALO"}

# faults printed at most
SHOWN = 20


class Failure(Exception):
    pass


def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Failure(f"cannot read LEF {path}: {error.strerror}") from None
        macro = pin = None
        for number, line in enumerate(lines, 1):
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            if macro is None:
                if words[0] == "MACRO" and len(words) == 2:
                    macro = {"class": None, "size": None, "pins": {}}
                    name = words[1]
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == name and pin is None:
                if macro["size"] is None or not macro["class"]:
                    raise Failure(f"{path} line {number}: macro {name} has no SIZE or CLASS")
                masters[name] = macro
                macro = None
            elif pin is None and words[0] == "CLASS":
                macro["class"] = words[1:]
            elif pin is None and words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise Failure(f"{path} line {number}: cannot read SIZE of {name}")
                macro["size"] = (float(words[1]), float(words[3]))
            elif pin is None and words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif pin is not None and words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                macro["pins"][pin]["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                macro["pins"][pin]["use"] = words[1]
        if macro is not None:
            raise Failure(f"{path}: the file ends inside macro {name}")
    return masters


def sections(path):
    # Yields (keyword, head line, body) for every part of the DEF; a lone statement has an empty body.
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise Failure(f"cannot read DEF {path}: {error.strerror}") from None
    index = 0
    while index < len(lines):
        line = lines[index].split("#", 1)[0].strip()
        index += 1
        if not line:
            continue
        keyword = line.split()[0]
        if line == "END DESIGN":
            return
        if keyword in READ_SECTIONS or keyword in SKIPPED_SECTIONS:
            start = index
            while index < len(lines) and lines[index].strip() != f"END {keyword}":
                index += 1
            if index == len(lines):
                raise Failure(f"section {keyword} has no END")
            yield keyword, line, "\n".join(lines[start:index])
            index += 1
        elif keyword in STATEMENTS and line.endswith(";"):
            yield keyword, line, ""
        else:
            raise Failure(f"cannot read section or statement {line[:60]!r}")
    raise Failure("the DEF has no END DESIGN")


def declared_count(line, section):
    match = re.fullmatch(rf"{section}\s+(\d+)\s*;", line)
    if not match:
        raise Failure(f"cannot read the head of section {section}: {line!r}")
    return int(match.group(1))


def read_components(line, body, masters, units):
    components = {}
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Failure(f"cannot read component {' '.join(words[:6])!r}")
        name, master = words[1], words[2]
        if master not in masters:
            raise Failure(f"component {name}: master {master} is in none of the LEF files")
        place = None
        index = 3
        while index < len(words):
            if words[index] != "+" or index + 1 == len(words):
                raise Failure(f"cannot read component {name} at {words[index]!r}")
            option = words[index + 1]
            if option in ("PLACED", "FIXED", "COVER"):
                try:
                    opening, x, y, closing, orient = words[index + 2:index + 7]
                    place = (int(x) / units, int(y) / units, orient)
                except ValueError:
                    raise Failure(f"cannot read the place of component {name}") from None
                if opening != "(" or closing != ")":
                    raise Failure(f"cannot read the place of component {name}")
                index += 7
            elif option == "UNPLACED":
                index += 2
            elif option in COMPONENT_OPTIONS:
                index += 2
                while index < len(words) and words[index] != "+":
                    index += 1
            else:
                raise Failure(f"component {name}: cannot read option {option}")
        components[name] = {"master": master, "place": place}
    if len(components) != declared_count(line, "COMPONENTS"):
        raise Failure(f"COMPONENTS declares {declared_count(line, 'COMPONENTS')}, the section holds {len(components)}")
    return components


def read_pins(line, body):
    directions = {}
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise Failure(f"cannot read pin {' '.join(words[:6])!r}")
        directions[words[1]] = None
        for index in range(2, len(words) - 2):
            if words[index] == "+" and words[index + 1] == "DIRECTION":
                directions[words[1]] = words[index + 2]
    if len(directions) != declared_count(line, "PINS"):
        raise Failure(f"PINS declares {declared_count(line, 'PINS')}, the section holds {len(directions)}")
    return directions


def read_nets(line, body):
    nets = {}
    pin_net = {}
    ports = collections.defaultdict(list)
    for statement in body.split(";"):
        head = re.split(r"\s\+\s", " " + statement + " ", maxsplit=1)[0].split()
        if not head:
            continue
        if head[0] != "-" or len(head) < 2 or (len(head) - 2) % 4:
            raise Failure(f"cannot read net {' '.join(head[:6])!r}")
        name = head[1]
        pins = []
        for index in range(2, len(head), 4):
            opening, instance, pin, closing = head[index:index + 4]
            if opening != "(" or closing != ")":
                raise Failure(f"cannot read the pins of net {name}")
            if instance == "PIN":
                ports[name].append(pin)
                continue
            if (instance, pin) in pin_net:
                raise Failure(f"pin {instance}/{pin} is on nets {pin_net[(instance, pin)]} and {name}")
            pin_net[(instance, pin)] = name
            pins.append((instance, pin))
        nets[name] = pins
    if len(nets) != declared_count(line, "NETS"):
        raise Failure(f"NETS declares {declared_count(line, 'NETS')}, the section holds {len(nets)}")
    return nets, pin_net, ports


def read_used(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read the list of used spares {path}: {error.strerror}") from None
    names = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) > 1:
            raise Failure(f"{path} line {number}: cannot read {line.strip()!r}")
        names += words
    if not names:
        raise Failure(f"the list of used spares {path} names no cell")
    return names


def is_tie(master):
    return not any(view["direction"] == "INPUT" for view in master["pins"].values())


def kind_name(master):
    return master.split("_")[0]


def centre(component, masters):
    x, y, orient = component["place"]
    width, height = masters[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def composition(text):
    group = collections.Counter()
    for item in text.split():
        master, _, count = item.partition(":")
        group[master] += int(count or 1)
    return group


def group_faults(label, members, wanted, used, components, masters, nets, pin_net, has_load):
    faults = []
    found = collections.Counter(components[name]["master"] for name in members)
    if found != wanted:
        faults.append(f"{label} holds {dict(found)}; missing {dict(wanted - found)}, extra {dict(found - wanted)}")
    pins = {name: masters[components[name]["master"]]["pins"] for name in members}
    ties = [name for name in members if is_tie(masters[components[name]["master"]])]
    inputs = set()
    outputs = set()
    for name in members:
        for pin, view in pins[name].items():
            if view["use"] in ("POWER", "GROUND"):
                continue
            if view["direction"] == "INPUT":
                inputs.add((name, pin))
            elif view["direction"] == "OUTPUT" and name not in ties:
                outputs.add((name, pin))
    tied = {(name, pin) for name, pin in inputs if name not in used}
    tie_pins = [(name, pin) for name in ties for pin, view in pins[name].items() if view["direction"] == "OUTPUT"]
    if len(ties) != 1 or len(tie_pins) != 1:
        faults.append(f"{label} has {len(ties)} tie cells, not one")
    elif pin_net.get(tie_pins[0]) is None:
        # A group whose every spare is used may have lost its tie net.
        if tied:
            faults.append(f"{label}: the tie output {tie_pins[0][0]}/{tie_pins[0][1]} drives no net")
    else:
        tie_net = pin_net[tie_pins[0]]
        if not tie_net.startswith("spare_"):
            faults.append(f"{label}: the tie net {tie_net} is not named spare_*")
        on_net = set(nets[tie_net]) - {tie_pins[0]}
        for instance, pin in sorted(tied - on_net):
            where = f"on net {pin_net[(instance, pin)]}" if (instance, pin) in pin_net else "open"
            faults.append(f"{label}: input {instance}/{pin} is {where}, not on the tie net {tie_net}")
        for instance, pin in sorted(on_net - tied):
            if (instance, pin) in inputs:
                faults.append(f"{label}: input {instance}/{pin} of a used spare is still on the tie net {tie_net}")
            else:
                faults.append(f"{label}: the tie net {tie_net} reaches {instance}/{pin}, outside the group's inputs")
    for instance, pin in sorted(inputs - tied):
        if (instance, pin) not in pin_net:
            faults.append(f"{label}: input {instance}/{pin} of a used spare is open")
    for instance, pin in sorted(outputs):
        net = pin_net.get((instance, pin))
        if instance not in used:
            if net is not None:
                faults.append(f"{label}: output {instance}/{pin} is connected to net {net}")
        elif net is None:
            faults.append(f"{label}: output {instance}/{pin} of a used spare is open")
        elif not has_load(net, (instance, pin)):
            faults.append(f"{label}: output {instance}/{pin} of a used spare drives net {net}, which has no load")
    return faults


def farthest(logic_points, targets):
    largest = -1.0
    at = None
    for name, (x, y) in logic_points:
        distance = min((x - tx) ** 2 + (y - ty) ** 2 for tx, ty in targets)
        if distance > largest:
            largest, at = distance, name
    return math.sqrt(largest), at


def check(args):
    faults = []
    masters = read_lef(args.lef)
    listed = read_used(args.used) if args.used else []
    units = None
    components = nets = pin_net = None
    port_directions = {}
    for keyword, line, body in sections(args.def_file):
        if keyword == "UNITS":
            match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+)\s*;", line)
            if not match:
                raise Failure(f"cannot read {line!r}")
            units = int(match.group(1))
        elif keyword == "COMPONENTS":
            if units is None:
                raise Failure("COMPONENTS comes before UNITS")
            components = read_components(line, body, masters, units)
        elif keyword == "PINS":
            port_directions = read_pins(line, body)
        elif keyword == "NETS":
            nets, pin_net, ports = read_nets(line, body)
    if components is None or nets is None:
        raise Failure("the DEF has no COMPONENTS or no NETS section")

    # CELLS BY KIND
    spares = {}
    logic = []
    for name, component in components.items():
        master = masters[component["master"]]
        kind = master["class"]
        if name.startswith("spare_"):
            spares[name] = component
        elif kind[0] == "BLOCK" or (kind[0] == "CORE" and len(kind) > 1 and kind[1] in PHYSICAL_CLASSES):
            continue
        else:
            if component["place"] is None:
                raise Failure(f"logic cell {name} is not placed")
            logic.append(name)
    if not spares:
        raise Failure("no spare cells")
    if not logic:
        raise Failure("no logic cells")

    # USED SPARES
    used = set()
    for name, count in collections.Counter(listed).items():
        if count > 1:
            faults.append(f"used spare {name} is listed {count} times")
        if name not in spares:
            faults.append(f"used spare {name} is no spare cell of the DEF")
        elif is_tie(masters[spares[name]["master"]]):
            faults.append(f"used spare {name} is a tie cell")
        else:
            used.add(name)

    def has_load(net, driver):
        for instance, pin in nets[net]:
            view = masters[components[instance]["master"]]["pins"].get(pin) if instance in components else None
            if (instance, pin) != driver and view and view["direction"] in ("INPUT", "INOUT"):
                return True
        return any(port_directions.get(port) in ("OUTPUT", "INOUT") for port in ports.get(net, ()))

    # GROUPS
    groups = collections.defaultdict(list)
    for name, component in sorted(spares.items()):
        match = SPARE_NAME.match(name)
        if not match:
            faults.append(f"spare {name} has no group in its name (spare_<column>_<row>_<cell>)")
            continue
        if component["place"] is None:
            faults.append(f"spare {name} is not placed")
            continue
        groups[(int(match.group(1)), int(match.group(2)))].append(name)
    wanted = composition(args.group)
    centres = {}
    for key, members in sorted(groups.items()):
        faults += group_faults(f"group {key[0]}_{key[1]}", members, wanted, used, components, masters, nets, pin_net,
                               has_load)
        points = [centre(components[name], masters) for name in members]
        centres[key] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # COUNT AND SHARE
    share = 100.0 * len(spares) / len(logic)
    print(f"spares: {len(spares)} cells in {len(groups)} groups, {share:.2f}% of {len(logic)} logic cells "
          f"(limits {args.min_share}% to {args.max_share}%)")
    if not args.min_share <= share <= args.max_share:
        faults.append(f"the spares are {share:.2f}% of the logic cells, outside {args.min_share}% to {args.max_share}%")

    # DISTANCE TO THE NEAREST GROUP
    logic_points = [(name, centre(components[name], masters)) for name in logic]
    if centres:
        largest, at = farthest(logic_points, list(centres.values()))
        print(f"largest distance to a group: {largest:.2f} um, at {at} (limit {args.max_distance} um)")
        if largest > args.max_distance:
            faults.append(f"logic cell {at} is {largest:.2f} um from the nearest group, over {args.max_distance} um")
    if not args.used and args.max_free_distance is None:
        return faults

    # USED AND LEFT BY KIND
    cells = [name for name in spares if not is_tie(masters[spares[name]["master"]])]
    found = {spares[name]["master"] for name in cells}
    kinds = [master for master in wanted if master in found] + sorted(found - set(wanted))
    used_kinds = collections.Counter(spares[name]["master"] for name in used)
    left = [name for name in cells if name not in used]
    left_kinds = collections.Counter(spares[name]["master"] for name in left)
    print(f"spares used: {len(used)} of {len(cells)}, tie cells aside: "
          + ", ".join(f"{kind_name(master)} {used_kinds[master]}" for master in kinds))
    group_of = {name: key for key, members in groups.items() for name in members}
    used_groups = collections.Counter(group_of[name] for name in used if name in group_of)
    print("spares used by group: "
          + (", ".join(f"{column}_{row} {count}" for (column, row), count in sorted(used_groups.items())) or "none"))
    print(f"spares left: {len(left)} of {len(cells)}, tie cells aside: "
          + ", ".join(f"{kind_name(master)} {left_kinds[master]}" for master in kinds))

    # SPREAD OF THOSE LEFT
    for master in kinds:
        targets = [centre(spares[name], masters) for name in left
                   if spares[name]["master"] == master and spares[name]["place"] is not None]
        if targets:
            largest, at = farthest(logic_points, targets)
            print(f"largest distance to a free {kind_name(master)}: {largest:.2f} um, at {at}")
            if args.max_free_distance is not None and largest > args.max_free_distance:
                faults.append(f"logic cell {at} is {largest:.2f} um from the nearest free {kind_name(master)}, "
                              f"over {args.max_free_distance} um")
        else:
            print(f"largest distance to a free {kind_name(master)}: none left")
            if args.max_free_distance is not None:
                faults.append(f"no free {kind_name(master)} is left")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Spare cell groups of a placed DEF: composition, ties, count, spread.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files of every master")
    parser.add_argument("--group", default=GROUP, help="masters of one group, as MASTER:COUNT items")
    parser.add_argument("--max-distance", type=float, default=25.0, help="um from a logic cell to the nearest group")
    parser.add_argument("--min-share", type=float, default=0.8, help="percent of the logic cells")
    parser.add_argument("--max-share", type=float, default=1.5, help="percent of the logic cells")
    parser.add_argument("--used", metavar="FILE", help="spares connected by an ECO, one instance a line")
    parser.add_argument("--max-free-distance", type=float, metavar="UM",
                        help="um from a logic cell to the nearest free spare of each kind")
    args = parser.parse_args()

    try:
        faults = check(args)
    except Failure as error:
        faults = [str(error)]
    for fault in faults[:SHOWN]:
        print(f"fault: {fault}")
    if len(faults) > SHOWN:
        print(f"... and {len(faults) - SHOWN} more")
    if faults:
        print(f"FAIL check_spares: {len(faults)} faults")
        return 1
    print("PASS check_spares")
    return 0


if __name__ == "__main__":
    sys.exit(main())
