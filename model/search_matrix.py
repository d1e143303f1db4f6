#!/usr/bin/env python3
import argparse
import os
import random

import gf16

SEED = 1
BLOCK = 96
BLOCK_ROWS = 3
BLOCK_COLUMNS = 24
PARITY_BLOCK_COLUMNS = (21, 22, 23)
HAZARD_DISTANCES = range(1, 10)
MODEL_FOLDER = os.path.dirname(os.path.abspath(__file__))
MATRIX_FILE = os.path.join(MODEL_FOLDER, "matrix.py")
TABLE_FILE = os.path.join(MODEL_FOLDER, os.pardir, "doc", "matrix_table.rst")


def block_rows(block_column):
    return [row for row in range(BLOCK_ROWS) if row != block_column % BLOCK_ROWS]


def hazard_pairs(row):
    return [b for b in range(BLOCK_COLUMNS - 1) if row in block_rows(b) and row in block_rows(b + 1)]


# DRAW

def split_distances(rng, limit):
    while True:
        segments = []
        distance = HAZARD_DISTANCES[0]
        while distance <= HAZARD_DISTANCES[-1]:
            length = 2 if distance < HAZARD_DISTANCES[-1] and rng.random() < 0.5 else 1
            segments.append(list(range(distance, distance + length)))
            distance += length
        if len(segments) <= limit:
            return segments


def draw(rng):
    shift = [[None] * BLOCK_COLUMNS for _ in range(BLOCK_ROWS)]
    coefficient = [[None] * BLOCK_COLUMNS for _ in range(BLOCK_ROWS)]
    for b in range(BLOCK_COLUMNS):
        for row in block_rows(b):
            shift[row][b] = rng.randrange(BLOCK)
            coefficient[row][b] = rng.randrange(1, 16)

    # Hazard pairs are aimed at the distances so that the draw can meet them at all.
    for row in range(BLOCK_ROWS):
        pairs = hazard_pairs(row)
        segments = split_distances(rng, len(pairs))
        for b, segment in zip(rng.sample(pairs, len(segments)), segments):
            difference = 2 * segment[-1] - (len(segment) - 1)
            shift[row][b + 1] = (shift[row][b] - difference) % BLOCK
    return shift, coefficient


# PROPERTIES

def column_checks(shift, coefficient):
    columns = []
    for b in range(BLOCK_COLUMNS):
        for index in range(BLOCK):
            columns.append([(row * BLOCK + (index + shift[row][b]) % BLOCK, coefficient[row][b])
                            for row in block_rows(b)])
    return columns


def short_cycles(shift):
    four = 0
    six = 0
    for missing in range(BLOCK_ROWS):
        upper, lower = [row for row in range(BLOCK_ROWS) if row != missing]
        group = [b for b in range(BLOCK_COLUMNS) if b % BLOCK_ROWS == missing]
        differences = [(shift[upper][b] - shift[lower][b]) % BLOCK for b in group]
        four += len(differences) - len(set(differences))
    for first in range(BLOCK_COLUMNS):
        if first % 3 != 2:
            continue
        for second in range(BLOCK_COLUMNS):
            if second % 3 != 0:
                continue
            for third in range(BLOCK_COLUMNS):
                if third % 3 != 1:
                    continue
                total = (shift[0][first] - shift[1][first] + shift[1][second] - shift[2][second]
                         + shift[2][third] - shift[0][third])
                if total % BLOCK == 0:
                    six += 1
    return four, six


def girth(shift, coefficient):
    columns = column_checks(shift, coefficient)
    checks = BLOCK_ROWS * BLOCK
    neighbours = [[] for _ in range(checks + len(columns))]
    for column, edges in enumerate(columns):
        for check, _ in edges:
            neighbours[check].append(checks + column)
            neighbours[checks + column].append(check)
    best = None
    for root in range(checks):
        distance = {root: 0}
        parent = {root: None}
        frontier = [root]
        while frontier:
            following = []
            for node in frontier:
                for other in neighbours[node]:
                    if other == parent[node]:
                        continue
                    if other in distance:
                        length = distance[node] + distance[other] + 1
                        if best is None or length < best:
                            best = length
                        continue
                    distance[other] = distance[node] + 1
                    parent[other] = node
                    following.append(other)
            if best is not None and best <= 2 * distance[frontier[0]] + 2:
                break
            frontier = following
    return best


def hazard_coverage(shift):
    coverage = {}
    for row in range(BLOCK_ROWS):
        for distance in HAZARD_DISTANCES:
            coverage[(row, distance)] = []
        for b in hazard_pairs(row):
            for lane in (0, 1):
                for next_lane in (0, 1):
                    value = shift[row][b] - shift[row][b + 1] + lane - next_lane
                    for distance in HAZARD_DISTANCES:
                        if (2 * distance - value) % BLOCK == 0:
                            coverage[(row, distance)].append((b, lane, next_lane))
    return coverage


def parity_matrix(shift, coefficient):
    size = BLOCK_ROWS * BLOCK
    matrix = [[0] * size for _ in range(size)]
    for slot, b in enumerate(PARITY_BLOCK_COLUMNS):
        for row in block_rows(b):
            for index in range(BLOCK):
                matrix[row * BLOCK + (index + shift[row][b]) % BLOCK][slot * BLOCK + index] = coefficient[row][b]
    return matrix


def search(seed):
    rng = random.Random(seed)
    draws = 0
    while True:
        draws += 1
        shift, coefficient = draw(rng)
        if short_cycles(shift) != (0, 0):
            continue
        coverage = hazard_coverage(shift)
        if not all(coverage.values()):
            continue
        if gf16.matrix_inverse(parity_matrix(shift, coefficient)) is None:
            continue
        return draws, shift, coefficient


# OUTPUT

def write_matrix(seed, draws, shift, coefficient):
    def rows(table):
        lines = []
        for row in table:
            lines.append("    (" + ", ".join("None" if value is None else str(value) for value in row) + "),")
        return "\n".join(lines)

    with open(MATRIX_FILE, "w") as handle:
        handle.write("# Generated by model/search_matrix.py, do not edit.\n")
        handle.write("SEED = %d\nDRAWS = %d\nBLOCK = %d\n\n" % (seed, draws, BLOCK))
        handle.write("# [block row][block column], None where the block is zero\n")
        handle.write("SHIFT = (\n%s\n)\n\n" % rows(shift))
        handle.write("COEFFICIENT = (\n%s\n)\n" % rows(coefficient))


def write_table(seed, shift, coefficient):
    rule = "============  =======  =======  ======="
    lines = [
        ".. Generated by model/search_matrix.py (seed %d), do not edit." % seed,
        "",
        rule,
        "block column  row 0    row 1    row 2",
        rule,
    ]
    for b in range(BLOCK_COLUMNS):
        cells = []
        for row in range(BLOCK_ROWS):
            cells.append("-" if shift[row][b] is None else "%d/%d" % (shift[row][b], coefficient[row][b]))
        lines.append("%-12d  %-7s  %-7s  %s" % (b, cells[0], cells[1], cells[2]))
    lines.append(rule)
    with open(TABLE_FILE, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def report(seed, draws, shift, coefficient):
    four, six = short_cycles(shift)
    print("seed %d, draws %d" % (seed, draws))
    print("4-cycles %d, 6-cycles %d, girth %d" % (four, six, girth(shift, coefficient)))
    inverse = gf16.matrix_inverse(parity_matrix(shift, coefficient))
    print("parity part invertible: %s" % (inverse is not None))
    coverage = hazard_coverage(shift)
    for row in range(BLOCK_ROWS):
        covered = ["%d:%s" % (distance, ",".join("%d" % b for b, _, _ in coverage[(row, distance)]))
                   for distance in HAZARD_DISTANCES]
        print("row %d hazard distance:pairs %s" % (row, " ".join(covered)))


def main():
    parser = argparse.ArgumentParser(description="Search and freeze the parity-check matrix.")
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--check", action="store_true", help="report the frozen matrix only")
    arguments = parser.parse_args()
    if arguments.check:
        import matrix

        report(matrix.SEED, matrix.DRAWS, matrix.SHIFT, matrix.COEFFICIENT)
        return
    draws, shift, coefficient = search(arguments.seed)
    write_matrix(arguments.seed, draws, shift, coefficient)
    write_table(arguments.seed, shift, coefficient)
    report(arguments.seed, draws, shift, coefficient)


if __name__ == "__main__":
    main()
