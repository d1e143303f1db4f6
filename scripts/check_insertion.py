#!/usr/bin/env python3
import argparse
import re
import sys

import liberty

# The views and the reports are timed by the same delay calculation on the same parasitics and differ only by the
# views' rounding to 0.01 ps and the interpolation between their table points, so a difference over 1 ps means that
# the views and the layout no longer agree.
TOLERANCE_PS = 1.0

HEADER = re.compile(r"^clock report on (\S+), corner (\S+), (.*)$")
NUMBER = r"(-?\d+(?:\.\d+)?)"
CLOCK_LINES = {
    "sinks": re.compile(rf"^(\S+) sinks (\d+)$"),
    "insertion": re.compile(rf"^(\S+) insertion {NUMBER} ps \(limit {NUMBER} ps\) at (\S+)$"),
    "earliest": re.compile(rf"^(\S+) earliest {NUMBER} ps at (\S+)$"),
    "mean": re.compile(rf"^(\S+) mean {NUMBER} ps$"),
    "skew": re.compile(rf"^(\S+) skew {NUMBER} ps \(limit {NUMBER} ps\)$"),
    "model": re.compile(rf"^(\S+) model latest {NUMBER} ps earliest {NUMBER} ps transition {NUMBER} ps "
                        r"\(without derates\)$"),
}
VERDICT = re.compile(r"^clock report: (\d+) failures$")


class InputError(Exception):
    pass


def read_report(path, corner, clocks):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None

    headers = [HEADER.match(line) for line in lines if line.startswith("clock report on ")]
    if len(headers) != 1 or headers[0] is None:
        raise InputError(f"{path}: no single header line")
    if headers[0].group(2).upper() != corner.upper():
        raise InputError(f"{path}: the report is of corner {headers[0].group(2)}, not {corner.upper()}")
    verdicts = [VERDICT.match(line) for line in lines if line.startswith("clock report:")]
    if len(verdicts) != 1 or verdicts[0] is None:
        raise InputError(f"{path}: no verdict line, so the report did not finish")
    if int(verdicts[0].group(1)) != 0 or any(line.startswith("FAIL") for line in lines):
        raise InputError(f"{path}: the clock report itself failed")

    figures = {clock: {} for clock in clocks}
    for number, line in enumerate(lines, 1):
        words = line.split(" ", 1)
        if words[0] not in figures:
            continue
        for kind, pattern in CLOCK_LINES.items():
            match = pattern.match(line)
            if match:
                break
        else:
            raise InputError(f"{path} line {number}: cannot read {line!r}")
        if kind in figures[words[0]]:
            raise InputError(f"{path} line {number}: {words[0]} {kind} is given twice")
        figures[words[0]][kind] = match.groups()[1:]
    for clock in clocks:
        missing = [kind for kind in CLOCK_LINES if kind not in figures[clock]]
        if missing:
            raise InputError(f"{path}: {clock} has no {', '.join(missing)} line")
    return {clock: {
        "insertion": float(values["insertion"][0]),
        "skew": float(values["skew"][0]),
        "latest": float(values["model"][0]),
        "earliest": float(values["model"][1]),
        "transition": float(values["model"][2]),
    } for clock, values in figures.items()}


def table_value(library, table, transition, where):
    template_name = table.arguments[0] if table.arguments else ""
    values = table.attribute("values")
    if not isinstance(values, list) or not values:
        raise InputError(f"{where}: no values")
    values = [number for row in values for number in liberty.numbers(row, where)]
    if template_name == "scalar":
        if len(values) != 1:
            raise InputError(f"{where}: a scalar table with {len(values)} values")
        return values[0]
    templates = library.children("lu_table_template", template_name)
    if len(templates) != 1:
        raise InputError(f"{where}: no template {template_name}")
    template = templates[0]
    if template.attribute("variable_1") != "input_net_transition" or template.attribute("variable_2") is not None:
        raise InputError(f"{where}: template {template_name} is not indexed by the input transition alone")
    index = table.attribute("index_1") or template.attribute("index_1")
    if not isinstance(index, list) or len(index) != 1:
        raise InputError(f"{where}: no index_1")
    index = liberty.numbers(index[0], where)
    if len(index) != len(values) or index != sorted(index):
        raise InputError(f"{where}: {len(index)} index points for {len(values)} values")
    if not index[0] <= transition <= index[-1]:
        raise InputError(f"{where}: transition {transition} ps is outside the table ({index[0]} to {index[-1]} ps)")
    for low, high, low_value, high_value in zip(index, index[1:], values, values[1:]):
        if low <= transition <= high:
            return low_value + (high_value - low_value) * (transition - low) / (high - low)
    return values[0]


def view_arcs(path, corner, design, clock, transition):
    try:
        library = liberty.read(path)
        scale = liberty.time_scale(library)
        cell = liberty.the_cell(library, design)
        pins = liberty.pins(cell)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None
    except liberty.LibertyError as error:
        raise InputError(f"{path}: {error}") from None
    if library.arguments != [f"{design}_{corner.lower()}"]:
        raise InputError(f"{path}: library {library.arguments} is not that of corner {corner.upper()}")
    if clock not in pins:
        raise InputError(f"{path}: no pin {clock}")
    arcs = {}
    for timing in pins[clock].children("timing"):
        kind = timing.attribute("timing_type")
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            if kind in arcs:
                raise InputError(f"{path}: {clock} has {kind} twice")
            arcs[kind] = timing
    figures = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        where = f"{path}: {clock} {kind}"
        if kind not in arcs:
            raise InputError(f"{path}: {clock} has no {kind} arc, so the view carries no insertion delay")
        tables = arcs[kind].children("cell_rise")
        if len(tables) != 1:
            raise InputError(f"{where}: {len(tables)} cell_rise tables")
        try:
            figures[kind] = table_value(library, tables[0], transition / scale, where) * scale
        except liberty.LibertyError as error:
            raise InputError(f"{where}: {error}") from None
    return figures["min_clock_tree_path"], figures["max_clock_tree_path"]


def main():
    parser = argparse.ArgumentParser(
        description="Insertion delay of the timing views against the clock report of each corner, with the limits at "
                    f"the slow corner. Views and reports must agree within {TOLERANCE_PS} ps.")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "LIBERTY", "REPORT"))
    parser.add_argument("--slow", required=True, help="corner that the limits apply to")
    parser.add_argument("--max-insertion", type=float, required=True)
    parser.add_argument("--max-skew", type=float, required=True)
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "fab_clk"])
    parser.add_argument("--design", default="nbldpc")
    args = parser.parse_args()

    if args.slow.lower() not in [name.lower() for name, _, _ in args.corner]:
        print(f"FAIL check_insertion: no report of the slow corner {args.slow}")
        return 1

    failures = []
    rows = []
    for name, library_path, report_path in args.corner:
        try:
            report = read_report(report_path, name, args.clocks)
            for clock in args.clocks:
                figures = report[clock]
                view_min, view_max = view_arcs(library_path, name, args.design, clock, figures["transition"])
                rows.append((name.upper(), clock, figures, view_min, view_max))
        except (InputError, liberty.LibertyError) as error:
            failures.append(str(error))

    print(f"{'corner':6} {'clock':9} {'view max':>9} {'latest':>9} {'diff':>6} {'view min':>9} {'earliest':>9} "
          f"{'diff':>6} {'insertion':>9} {'skew':>6} {'view skew':>9}")
    for corner, clock, figures, view_min, view_max in rows:
        late = view_max - figures["latest"]
        early = view_min - figures["earliest"]
        print(f"{corner:6} {clock:9} {view_max:9.2f} {figures['latest']:9.2f} {late:+6.2f} {view_min:9.2f} "
              f"{figures['earliest']:9.2f} {early:+6.2f} {figures['insertion']:9.1f} {figures['skew']:6.1f} "
              f"{view_max - view_min:9.1f}")
        for side, difference in (("latest", late), ("earliest", early)):
            if abs(difference) > TOLERANCE_PS:
                failures.append(f"{corner} {clock}: the view's {side} arrival is {difference:+.2f} ps from the report "
                                f"(at most {TOLERANCE_PS} ps)")
        if corner != args.slow.upper():
            continue
        for source, insertion, skew in (("report", figures["insertion"], figures["skew"]),
                                        ("view", view_max, view_max - view_min)):
            if insertion > args.max_insertion:
                failures.append(f"{corner} {clock}: {source} insertion delay {insertion:.1f} ps is over "
                                f"{args.max_insertion:g} ps")
            if skew > args.max_skew:
                failures.append(f"{corner} {clock}: {source} skew {skew:.1f} ps is over {args.max_skew:g} ps")

    for failure in failures:
        print(f"FAIL check_insertion: {failure}")
    if failures:
        return 1
    print(f"PASS check_insertion: {len(rows)} clock and corner pairs agree within {TOLERANCE_PS} ps, "
          f"limits {args.max_insertion:g} ps and {args.max_skew:g} ps met at {args.slow.upper()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
