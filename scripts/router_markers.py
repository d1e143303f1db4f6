#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

TYPE = re.compile(r"^violation type: (\S.*)$")
SOURCES = re.compile(r"^\s+srcs:")
BOX = re.compile(r"^\s+bbox = \(\s*-?[\d.]+,\s*-?[\d.]+\s*\) - \(\s*-?[\d.]+,\s*-?[\d.]+\s*\) on Layer (\S+)$")


class Failure(Exception):
    pass


def read_markers(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}") from None
    layers = collections.Counter()
    kinds = collections.Counter()
    kind = None
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = TYPE.match(line)
        if match:
            if kind is not None:
                raise Failure(f"{path} line {number}: marker '{kind}' has no box")
            kind = match.group(1).strip()
            continue
        if kind is not None and SOURCES.match(line):
            continue
        match = BOX.match(line)
        if kind is not None and match:
            layers[match.group(1)] += 1
            kinds[kind] += 1
            kind = None
            continue
        raise Failure(f"{path} line {number}: cannot read {line.strip()[:80]!r}")
    if kind is not None:
        raise Failure(f"{path}: the last marker '{kind}' has no box")
    return layers, kinds


# The router writes its report again after each iteration and a last time when it ends, and a clean report is an
# empty file. A report is therefore taken as final only when it is newer than the stage's input stamp, which is
# written before the stage starts, and not newer than the database that the stage writes after the route.
def check_written_in_stage(report, stamp, database):
    times = {}
    for role, path in (("report", report), ("stage input stamp", stamp), ("stage database", database)):
        try:
            times[role] = os.stat(path).st_mtime_ns
        except OSError as error:
            raise Failure(f"no {role} at {path}: {error.strerror}") from None
    if times["report"] < times["stage input stamp"]:
        raise Failure(f"{report} is older than {stamp}, so the stage did not write it")
    if times["report"] > times["stage database"]:
        raise Failure(f"{report} is newer than {database}, so the route did not end")


def main():
    parser = argparse.ArgumentParser(description="Detailed router markers by layer, failing on any on the given layers.")
    parser.add_argument("report", help="the last DRC report of the last routing stage")
    parser.add_argument("--stage-stamp", required=True, metavar="FILE",
                        help="the stage's input stamp, written before the stage runs")
    parser.add_argument("--stage-database", required=True, metavar="FILE",
                        help="the database that the stage writes after its detailed route")
    parser.add_argument("--layers", nargs="+", default=["M8", "V8", "M9"])
    arguments = parser.parse_args()

    try:
        check_written_in_stage(arguments.report, arguments.stage_stamp, arguments.stage_database)
        layers, kinds = read_markers(arguments.report)
    except Failure as failure:
        print(f"FAIL router_markers: {failure}")
        return 1

    total = sum(layers.values())
    print(f"report {arguments.report}: {total} markers")
    if total:
        print("markers by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
        print("markers by type: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    for layer in arguments.layers:
        print(f"{layer} {layers[layer]}")
    found = sum(layers[layer] for layer in arguments.layers)
    if found:
        print(f"FAIL router_markers: {found} markers on {', '.join(arguments.layers)}")
        return 1
    print(f"PASS router_markers: none on {', '.join(arguments.layers)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
