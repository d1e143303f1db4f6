#!/usr/bin/env python3
import argparse
import re
import sys

# ASAP7 masters end in _ASAP7_75t_<flavour>: R (RVT), L (LVT), SL (SLVT), SRAM
MASTER = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

# fill, taps and decaps are no logic cells
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")


def masters_from_def(path):
    masters = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components and line.lstrip().startswith("-"):
                fields = line.split()
                if len(fields) < 3:
                    raise ValueError(f"unparsed component line: {line.strip()}")
                masters.append(fields[2])
    if not in_components:
        raise ValueError("no COMPONENTS section")
    return masters


def masters_from_verilog(path):
    masters = []
    cell = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = cell.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a netlist or DEF.")
    parser.add_argument("design", help="placed DEF or gate-level Verilog")
    parser.add_argument("--max-pct", type=float, default=28.0)
    args = parser.parse_args()

    try:
        if args.design.endswith(".def"):
            masters = masters_from_def(args.design)
        else:
            masters = masters_from_verilog(args.design)
    except (OSError, ValueError) as error:
        print(f"FAIL vt_share: {error}")
        return 1

    counts = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    for master in masters:
        if PHYSICAL.match(master):
            continue
        match = MASTER.search(master)
        if match:
            counts[match.group(1)] += 1
    logic = sum(counts.values())
    if logic == 0:
        print("FAIL vt_share: no standard cells found")
        return 1

    share = 100.0 * counts["SL"] / logic
    print(f"cells {logic} RVT {counts['R']} LVT {counts['L']} SLVT {counts['SL']} SRAM {counts['SRAM']}")
    print(f"slvt_share_pct {share:.2f} limit {args.max_pct:.2f}")
    if share > args.max_pct:
        print("FAIL vt_share: SLVT share over the limit")
        return 1
    print("PASS vt_share")
    return 0


if __name__ == "__main__":
    sys.exit(main())
