#!/usr/bin/env python3
import argparse
import os
import random

import gf16
import nbldpc_model as model

TRACE_SEED = 7
TRACE_SIGMA = 0.39

DESCRIPTION = """\
Write unit vectors for nbldpc_lane and nbldpc_check_update.

Each file has one vector per line as space-separated hex fields of fixed
width, inputs first and expected outputs after them. Lines starting with //
are comments. K is --candidates, SW = 4+12K, states and deviation lists use
the packing of the specification.

lane_K.hex (fields, hex digits):
  first_pass 1, state_a 1+3K, state_b 1+3K, coefficient_a 1, coefficient_b 1,
  position_a 1, position_b 1, intrinsic 10,
  decision_old 1, decision_new 1, deviations_a 3K, deviations_b 3K

check_update_K.hex (fields, hex digits):
  first_pass 1, first_visit 1, base_state 1+3K, coefficient 1, position 1,
  decision_old 1, decision_new 1, deviations 3K,
  new_state 1+3K, was_nonzero 1, is_nonzero 1

Deviation lists from the lane are sorted by (r, e) and all carry the lane's
position. new_state keeps the K smallest by (r, p, e) with empty slots last.

Each file holds the edge cases first, then inputs traced from the iterations
of a decoded noisy frame, then random well-formed inputs.
"""


def hex_field(value, digits):
    return format(value, "0%dx" % digits)


# RANDOM INPUTS

def random_reliability(rng):
    choice = rng.random()
    if choice < 0.15:
        return 0
    if choice < 0.3:
        return 15
    return rng.randint(0, 14)


def random_state(rng, candidates, position=None, duplicates=0.3):
    count = rng.choice([0, 1, candidates, candidates, candidates, rng.randint(0, candidates)])
    syndrome = 0 if rng.random() < 0.3 else rng.randint(1, 15)
    used = set()
    entries = []
    while len(entries) < count:
        if position is not None and rng.random() < duplicates:
            source = position
        elif entries and rng.random() < 0.3:
            source = rng.choice(entries)[2]
        else:
            source = rng.randint(0, 15)
        offset = rng.randint(1, 15)
        if (source, offset) in used:
            continue
        used.add((source, offset))
        entries.append((offset, random_reliability(rng), source))
    entries.sort(key=lambda entry: (entry[1], entry[2], entry[0]))
    return (syndrome, entries + [model.EMPTY] * (candidates - len(entries)))


def random_nibbles(rng, saturate=False):
    if saturate:
        return [rng.choice([0x7, 0xF]) for _ in range(4)]
    return [rng.randint(0, 15) for _ in range(4)]


def random_slot(rng, saturate=False):
    entries = model.intrinsic_list(random_nibbles(rng, saturate))
    choice = rng.random()
    if choice < 0.5:
        decision = entries[0][0]
    elif choice < 0.8:
        decision = rng.choice(entries)[0]
    else:
        decision = rng.randint(0, 15)
    return model.pack_intrinsic(entries, decision)


# LANE VECTORS

def lane_inputs(rng, candidates):
    kind = rng.random()
    first_pass = kind < 0.1
    position_a = rng.randint(0, 15)
    position_b = rng.randint(0, 15)
    if kind < 0.15:
        state_a = model.empty_state(candidates)
        state_b = model.empty_state(candidates)
    else:
        state_a = random_state(rng, candidates, position=position_a)
        state_b = random_state(rng, candidates, position=position_b)
    saturate = rng.random() < 0.15
    return (state_a, state_b, rng.randint(1, 15), rng.randint(1, 15), position_a, position_b,
            random_slot(rng, saturate), first_pass)


def lane_edge_inputs(candidates):
    full_15 = (0, [(offset, 15, offset) for offset in range(1, candidates + 1)])
    zero_r = (3, [(offset, 0, 2) for offset in range(1, candidates + 1)])
    empty = model.empty_state(candidates)
    all_zero = model.pack_intrinsic(model.intrinsic_list([0, 0, 0, 0]), 0)
    all_max = model.pack_intrinsic(model.intrinsic_list([0xF, 0x7, 0xF, 0x7]), 5)
    review = model.pack_intrinsic([(3, 0), (1, 1), (2, 5), (0, 6)], 1)
    review_b = (2, [(2, 2, 5)] + [model.EMPTY] * (candidates - 1))
    own_only = (9, [(offset, 1, 7) for offset in range(1, candidates + 1)])
    same_symbol = (4, [(1, 3, 0), (1, 2, 1), (1, 9, 2)] + [model.EMPTY] * (candidates - 3))
    return [
        (empty, empty, 1, 1, 0, 0, all_zero, True),
        (empty, empty, 7, 9, 3, 12, all_max, True),
        (empty, empty, 7, 9, 3, 12, all_max, False),
        (full_15, full_15, 15, 15, 15, 15, all_max, False),
        (zero_r, zero_r, 2, 3, 2, 2, all_zero, False),
        (zero_r, zero_r, 2, 3, 5, 5, all_zero, False),
        ((0, [model.EMPTY] * candidates), review_b, 1, 1, 3, 4, review, False),
        ((0, [model.EMPTY] * candidates), review_b, 1, 1, 3, 5, review, False),
        (own_only, own_only, 6, 11, 7, 7, all_max, False),
        (own_only, own_only, 6, 11, 6, 8, all_max, False),
        (same_symbol, same_symbol, 13, 4, 9, 1, all_zero, False),
    ]


def lane_line(inputs, candidates):
    state_a, state_b, coef_a, coef_b, pos_a, pos_b, slot, first_pass = inputs
    decision_old, decision_new, deviations_a, deviations_b = model.lane(
        state_a, state_b, coef_a, coef_b, pos_a, pos_b, slot, first_pass, candidates)
    state_digits = 1 + 3 * candidates
    fields = [
        hex_field(int(first_pass), 1),
        hex_field(model.pack_state(state_a, candidates), state_digits),
        hex_field(model.pack_state(state_b, candidates), state_digits),
        hex_field(coef_a, 1), hex_field(coef_b, 1), hex_field(pos_a, 1), hex_field(pos_b, 1),
        hex_field(slot, 10),
        hex_field(decision_old, 1), hex_field(decision_new, 1),
        hex_field(model.pack_deviations(deviations_a, candidates), 3 * candidates),
        hex_field(model.pack_deviations(deviations_b, candidates), 3 * candidates),
    ]
    return " ".join(fields)


# CHECK UPDATE VECTORS

def check_inputs(rng, candidates):
    kind = rng.random()
    first_visit = kind < 0.1
    first_pass = kind < 0.2
    position = rng.randint(0, 15)
    base = random_state(rng, candidates, position=position, duplicates=0.4)
    state_a = random_state(rng, candidates, position=position)
    state_b = random_state(rng, candidates)
    slot = random_slot(rng, rng.random() < 0.15)
    coefficient = rng.randint(1, 15)
    decision_old, decision_new, deviations, _ = model.lane(
        state_a, state_b, coefficient, rng.randint(1, 15), position, rng.randint(0, 15), slot,
        first_pass, candidates)
    return (base, first_pass, first_visit, coefficient, position, decision_old, decision_new, deviations)


def check_edge_inputs(candidates):
    empty = model.empty_state(candidates)
    garbage = (11, [(15, 15, 15)] * candidates)
    own = (6, [(offset, 0, 9) for offset in range(1, candidates + 1)])
    best = (1, [(offset, 0, offset) for offset in range(1, candidates + 1)])
    saturated = (15, [(offset, 15, 10 + offset) for offset in range(1, candidates + 1)])
    fresh = [(offset, 0, 9) for offset in range(2, candidates + 2)]
    worst = [(offset, 15, 9) for offset in range(1, candidates + 1)]
    mixed = (4, [(3, 0, 9), (5, 2, 1), (7, 2, 9)] + [model.EMPTY] * (candidates - 3))
    return [
        (empty, True, True, 1, 9, 0, 0, worst),
        (garbage, True, True, 5, 9, 3, 3, fresh),
        (saturated, True, False, 5, 9, 3, 3, fresh),
        (own, False, False, 4, 9, 2, 2, worst),
        (own, False, False, 4, 9, 2, 7, fresh),
        (best, False, False, 8, 9, 6, 1, worst),
        (best, False, False, 8, 0, 6, 1, [(offset, 0, 0) for offset in range(1, candidates + 1)]),
        (saturated, False, False, 15, 9, 15, 15, worst),
        (saturated, False, False, 15, 14, 15, 0, [(offset, 15, 14) for offset in range(1, candidates + 1)]),
        (mixed, False, False, 3, 9, 0, 11, fresh),
        ((gf16.MUL[3][5], [model.EMPTY] * candidates), False, False, 3, 2, 5, 0, fresh),
    ]


def check_line(inputs, candidates):
    base, first_pass, first_visit, coefficient, position, decision_old, decision_new, deviations = inputs
    new_state, was_nonzero, is_nonzero = model.check_update(
        base, first_pass, first_visit, coefficient, position, decision_old, decision_new, deviations, candidates)
    state_digits = 1 + 3 * candidates
    fields = [
        hex_field(int(first_pass), 1), hex_field(int(first_visit), 1),
        hex_field(model.pack_state(base, candidates), state_digits),
        hex_field(coefficient, 1), hex_field(position, 1),
        hex_field(decision_old, 1), hex_field(decision_new, 1),
        hex_field(model.pack_deviations(deviations, candidates), 3 * candidates),
        hex_field(model.pack_state(new_state, candidates), state_digits),
        hex_field(int(was_nonzero), 1), hex_field(int(is_nonzero), 1),
    ]
    return " ".join(fields)


# DECODER TRACE

def traced_inputs(count, candidates):
    code = model.default_code()
    codeword = code.encode(model.random_information(TRACE_SEED))
    words = model.channel(codeword, TRACE_SIGMA, TRACE_SEED)
    trace = []
    model.decode(words, 8, candidates, trace=trace)
    lanes = [entry for entry in trace if entry[0] == "lane"]
    checks = [entry for entry in trace if entry[0] == "check"]
    lane_vectors = [entry[1:8] + (False,) for entry in lanes[::max(1, len(lanes) // count)][:count]]
    check_vectors = [(entry[1], False, False) + entry[2:7] for entry in checks[::max(1, len(checks) // count)][:count]]
    return lane_vectors, check_vectors


def write_file(path, header, lines):
    with open(path, "w") as handle:
        handle.write("// %s\n" % header)
        for line in lines:
            handle.write(line + "\n")


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("folder", help="output folder, created if missing")
    parser.add_argument("--count", type=int, default=2000, help="random vectors per file (default 2000)")
    parser.add_argument("--candidates", type=int, default=model.CANDIDATES,
                        help="CANDIDATES, 3 to 5 (default %d)" % model.CANDIDATES)
    parser.add_argument("--seed", type=int, default=1, help="random seed (default 1)")
    parser.add_argument("--traced", type=int, default=2000,
                        help="vectors per file taken from a decoded noisy frame (default 2000)")
    arguments = parser.parse_args()
    candidates = arguments.candidates
    if not model.MIN_CANDIDATES <= candidates <= model.MAX_CANDIDATES:
        parser.error("candidates must be 3 to 5")
    os.makedirs(arguments.folder, exist_ok=True)
    rng = random.Random(arguments.seed)
    traced_lanes, traced_checks = traced_inputs(arguments.traced, candidates) if arguments.traced else ([], [])

    lane_vectors = lane_edge_inputs(candidates) + traced_lanes
    lane_vectors += [lane_inputs(rng, candidates) for _ in range(arguments.count)]
    write_file(os.path.join(arguments.folder, "lane_%d.hex" % candidates),
               "first_pass state_a state_b coef_a coef_b pos_a pos_b intrinsic"
               " | decision_old decision_new deviations_a deviations_b",
               [lane_line(inputs, candidates) for inputs in lane_vectors])

    check_vectors = check_edge_inputs(candidates) + traced_checks
    check_vectors += [check_inputs(rng, candidates) for _ in range(arguments.count)]
    write_file(os.path.join(arguments.folder, "check_update_%d.hex" % candidates),
               "first_pass first_visit base_state coefficient position decision_old decision_new deviations"
               " | new_state was_nonzero is_nonzero",
               [check_line(inputs, candidates) for inputs in check_vectors])
    print("%d lane and %d check-update vectors written to %s" % (len(lane_vectors), len(check_vectors),
                                                                 arguments.folder))


if __name__ == "__main__":
    main()
