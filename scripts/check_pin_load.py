#!/usr/bin/env python3
import argparse
import os
import re
import sys

import liberty

SET_LOAD = re.compile(r"^set_load\s+((?:-\w+\s+)*)(-?\d+(?:\.\d*)?(?:[eE]-?\d+)?)\s+(?:((?:-\w+\s+)*))\[\s*(.*?)\s*\]$")
OBJECTS = re.compile(r"^(all_outputs|get_ports)(?:\s+(.*))?$")
OPTIONS = {"-pin_load", "-wire_load", "-min", "-max"}


class InputError(Exception):
    pass


def commands(path, seen):
    # Each command of the file and of the files it sources, in order, with where it stands. Continued lines are
    # joined and comments dropped.
    if path in seen:
        raise InputError(f"{path} sources itself")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None
    joined = []
    for number, line in enumerate(text.splitlines(), 1):
        if joined and joined[-1][1].endswith("\\"):
            joined[-1] = (joined[-1][0], joined[-1][1][:-1] + " " + line)
        else:
            joined.append((number, line))
    for number, line in joined:
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        line = re.sub(r";\s*#.*$", "", line).strip()
        where = f"{path} line {number}"
        source = re.match(r"^source\s+(\S+)$", line)
        if line.startswith("source") and not source:
            raise InputError(f"{where}: cannot follow {line!r}")
        if source:
            target = source.group(1)
            if not os.path.isabs(target) and not os.path.exists(target):
                target = os.path.join(os.path.dirname(path), target)
            yield from commands(target, seen | {path})
        else:
            yield where, line


def glob(pattern):
    # SDC patterns know * and ? alone, so brackets are bus bits
    return re.compile("^" + "".join(".*" if char == "*" else "." if char == "?" else re.escape(char)
                                    for char in pattern) + "$")


def port_patterns(text, where):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        text = text[1:-1]
    elif text.startswith('"') and text.endswith('"'):
        text = text[1:-1]
    if not re.fullmatch(r"[\w*?\[\]\s]+", text):
        raise InputError(f"{where}: cannot read the ports {text!r}")
    return [glob(word) for word in text.split()]


def loads(path, ports):
    # the load that the file leaves on each port, the smaller of its early and late one, and where it was set
    found = {port: {} for port in ports}
    for where, line in commands(path, frozenset()):
        unit = re.search(r"\bset_units\b.*-capacitance\s+(\S+)", line)
        if unit and unit.group(1).lower() not in ("ff", "1ff"):
            raise InputError(f"{where}: capacitance in {unit.group(1)} is not handled")
        if not re.search(r"\bset_load\b", line):
            continue
        match = SET_LOAD.match(line)
        if not match:
            raise InputError(f"{where}: cannot read {line!r}")
        options = (match.group(1) + (match.group(3) or "")).split()
        if any(option not in OPTIONS for option in options):
            raise InputError(f"{where}: option {options} not handled in {line!r}")
        value = float(match.group(2))
        objects = OBJECTS.match(match.group(4))
        if not objects:
            raise InputError(f"{where}: cannot read the objects of {line!r}")
        if objects.group(1) == "all_outputs":
            if objects.group(2):
                raise InputError(f"{where}: cannot read {line!r}")
            targets = list(ports)
        else:
            patterns = port_patterns(objects.group(2) or "", where)
            targets = [port for port in ports if any(pattern.match(port) for pattern in patterns)]
        kinds = [kind for kind in ("pin", "wire") if f"-{kind}_load" in options] or ["pin"]
        sides = [side for side in ("min", "max") if f"-{side}" in options] or ["min", "max"]
        for port in targets:
            for kind in kinds:
                for side in sides:
                    found[port][(kind, side)] = (value, where)
    result = {}
    for port, values in found.items():
        total = {side: sum(values[(kind, side)][0] for kind in ("pin", "wire") if (kind, side) in values)
                 for side in ("min", "max")}
        side = min(total, key=total.get)
        places = sorted({values[(kind, side)][1] for kind in ("pin", "wire") if (kind, side) in values})
        result[port] = (total[side], "set at " + ", ".join(places) if places else "no set_load")
    return result


def main():
    parser = argparse.ArgumentParser(description="The load on every east output, as each constraint file leaves it, "
                                                 "must be at least the largest west pin capacitance of the slow view.")
    parser.add_argument("--lib", required=True)
    parser.add_argument("--design", default="nbldpc")
    parser.add_argument("--west", default="west_")
    parser.add_argument("--east", default="east_")
    parser.add_argument("sdc", nargs="+")
    args = parser.parse_args()

    try:
        library = liberty.read(args.lib)
        scale = liberty.capacitance_scale(library)
        pins = liberty.pins(liberty.the_cell(library, args.design))
    except OSError as error:
        print(f"FAIL check_pin_load: {args.lib}: {error.strerror}")
        return 1
    except liberty.LibertyError as error:
        print(f"FAIL check_pin_load: {args.lib}: {error}")
        return 1

    west = {}
    east = []
    try:
        for name, pin in sorted(pins.items()):
            direction = pin.attribute("direction")
            if name.startswith(args.west) and direction == "input":
                values = []
                for attribute in ("capacitance", "rise_capacitance", "fall_capacitance"):
                    value = pin.attribute(attribute)
                    if value is not None:
                        values.append(float(value))
                for attribute in ("rise_capacitance_range", "fall_capacitance_range"):
                    value = pin.attribute(attribute)
                    if value is not None:
                        values.append(max(float(item) for item in value))
                if not values:
                    raise liberty.LibertyError(f"{name} has no capacitance")
                west[name] = max(values) * scale
            elif name.startswith(args.east) and direction == "output":
                east.append(name)
    except (liberty.LibertyError, ValueError) as error:
        print(f"FAIL check_pin_load: {args.lib}: {error}")
        return 1
    if not west or not east:
        print(f"FAIL check_pin_load: {args.lib} has {len(west)} {args.west} inputs and {len(east)} {args.east} outputs")
        return 1
    largest = max(west, key=west.get)
    print(f"largest {args.west} pin capacitance {west[largest]:.3f} fF at {largest} ({len(west)} pins, {args.lib})")

    failures = []
    for path in args.sdc:
        try:
            load = loads(path, east)
        except InputError as error:
            failures.append(str(error))
            continue
        least = min(east, key=lambda port: load[port][0])
        value, place = load[least]
        verdict = "ok" if value >= west[largest] else "FAIL"
        print(f"{path}: least east load {value:.3f} fF ({least}, {place}) {verdict}")
        if verdict != "ok":
            failures.append(f"{path}: {least} is loaded with {value:.3f} fF, under the {west[largest]:.3f} fF "
                            f"of {largest}")

    for failure in failures:
        print(f"FAIL check_pin_load: {failure}")
    if failures:
        return 1
    print(f"PASS check_pin_load: every east output is loaded with at least {west[largest]:.3f} fF in "
          f"{len(args.sdc)} constraint files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
