#!/usr/bin/env python3
"""Sums a table of failing paths (one line per register bus and one per end) by stage of the design.

Each class takes the registers whose names match its pattern; a register that matches none is an error, so that
no failing end goes uncounted. Times are in ps, as the table gives them: logic, buffers and wire of the data path,
and the clock skew between launch and capture (negative costs slack)."""
import argparse
import csv
import re
import sys

CLASSES = [
    ("lanes C4 to C5, deviation adders", r"\.c5_deviations_"),
    ("lanes C2 to C3, group cost and index", r"\.c3_group_"),
    ("check update, router C6 to state", r"^u_check_update\d\.out_state"),
    ("input sort, forwarding register to choice", r"^u_input\..*\.chosen_q"),
    ("lanes C3 to C4, reliabilities", r"\.c4_reliabilities_"),
    ("output stage, dec_ready to word", r"^u_output\."),
]
COLUMNS = ("slack", "logic", "buffer", "wire", "best_wire", "skew", "gates")


def class_of(register):
    for name, pattern in CLASSES:
        if re.search(pattern, register):
            return name
    raise SystemExit(f"failing_classes: {register} belongs to no class")


def rows(path):
    with open(path) as table:
        found = list(csv.DictReader(table, delimiter="\t"))
    if found and not set(("register",) + COLUMNS) <= set(found[0]):
        raise SystemExit(f"failing_classes: {path} lacks a column of {COLUMNS}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("registers", help="table with a line per register bus")
    parser.add_argument("ends", help="table with a line per end")
    args = parser.parse_args()
    registers, ends = rows(args.registers), rows(args.ends)
    if not registers or not ends:
        sys.exit("failing_classes: no failing path in the tables")
    counts = {}
    for end in ends:
        counts[class_of(end["register"])] = counts.get(class_of(end["register"]), 0) + 1
    groups = {}
    for row in registers:
        groups.setdefault(class_of(row["register"]), []).append(row)
    print("class\tends\tworst\tlogic\tbuffers\twire\tbest wire\tskew\tgates")
    for name, members in sorted(groups.items(), key=lambda item: min(float(r["slack"]) for r in item[1])):
        spans = []
        for column in COLUMNS[1:]:
            values = [float(r[column]) for r in members]
            spans.append(f"{min(values):.0f} to {max(values):.0f}")
        worst = min(float(r["slack"]) for r in members)
        print(f"{name}\t{counts.get(name, 0)}\t{worst:.1f}\t" + "\t".join(spans))
    print(f"failing_classes: {len(ends)} ends in {len(registers)} register buses, {len(groups)} classes")


if __name__ == "__main__":
    main()
