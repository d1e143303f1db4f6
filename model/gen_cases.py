#!/usr/bin/env python3
import argparse
import os

import numpy as np

import gf16
import nbldpc_model as model

DEFAULT_FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")
NOISE_SEED_BASE = 1000
SEARCH_SIGMAS = (0.34, 0.37, 0.39, 0.41)

# name, information seed, sigma, max_iterations, purpose
# The noise seed is NOISE_SEED_BASE plus the information seed, sigma 0 is a noiseless frame.
CASES = (
    ("clean", 0, 0.0, 8, "noiseless codeword, decoded after pass 0 with zero iterations"),
    ("iter_a", 1, 0.34, 8, "converges in 1 iteration, iteration_cycles reference with iter_b"),
    ("iter_b", 5, 0.34, 8, "converges in 3 iterations, iteration_cycles reference with iter_a"),
    ("noisy_0", 3, 0.34, 8, "typical frame, converges in 1 iteration"),
    ("noisy_1", 10, 0.37, 8, "typical frame, converges in 2 iterations"),
    ("noisy_2", 3, 0.39, 8, "typical frame, converges in 4 iterations but in 5 with message delay 0"),
    ("noisy_3", 7, 0.39, 8, "typical frame, converges in 3 iterations"),
    ("fail", 5, 0.41, 8, "does not converge in 8 iterations, output differs for message delays 0, 4 and 6"),
    ("cap2", 8, 0.39, 2, "not converged at max_iterations 2, converges in 3 with 8 (cap2_full)"),
    ("cap2_full", 8, 0.39, 8, "input of cap2 with max_iterations 8"),
    ("stop_slot0", 9, 0.0, 8, "stop cycle in decision-word slot 0 (block column 8, k 0), planted noiseless frame in "
                              "which discarded columns 772 773 776 777 of still-written words have new decisions "
                              "that differ from their stored ones"),
    ("stop_slot1", 6, 0.0, 8, "stop cycle in decision-word slot 1 (block column 8, k 2), planted noiseless frame in "
                              "which discarded columns 774 775 776 777 of still-written words have new decisions "
                              "that differ from their stored ones"),
    ("stop_slot2", 63, 0.34, 8, "stop cycle in decision-word slot 2 (block column 20, k 16), the memory 2 and 3 "
                                "words are written with slot 2 discarded"),
    ("stop_col0", 18, 0.37, 8, "stop in block column 0 of iteration 2, read-out after a stop there"),
    ("zero_iter", 4, 0.37, 0, "max_iterations 0 on a noisy frame, hard decisions out, not converged"),
    ("zero_llr", 12, 0.0, 0, "max_iterations 0 on a frame with many bit LLRs of magnitude 0 and either sign, hard "
                             "decisions out, where the tie to the lower symbol decides them"),
)

# ZERO MAGNITUDES
# A bit LLR of magnitude 0 leaves two symbols at the same cost, so the tie to the lower symbol decides the hard
# decision, and it differs from the sign bits wherever the sign is 1. The other bits keep the sent value.
ZERO_SHARE = {"zero_llr": 0.4}


def zero_magnitude_words(codeword, share, seed):
    rng = np.random.default_rng(seed)
    zero = rng.random((len(codeword), 4)) < share
    flipped = rng.integers(0, 2, (len(codeword), 4))
    magnitudes = rng.integers(1, 8, (len(codeword), 4))
    words = [0] * model.INGRESS_WORDS
    for column, symbol in enumerate(codeword):
        word, index = divmod(column, 4)
        for bit in range(4):
            sign = (symbol >> bit) & 1
            if zero[column, bit]:
                nibble = (sign ^ int(flipped[column, bit])) << 3
            else:
                nibble = sign << 3 | int(magnitudes[column, bit])
            words[word] |= nibble << (16 * index + 4 * bit)
    return words

# PLANTED COLUMNS
# Each entry replaces the bit LLRs of one column: column, magnitudes of bits 0 to 3, mask of inverted signs.
# The wrong columns of block column 7 are corrected in its last cycles, which the message delay hides from the
# weak columns of block column 8 that share a check with them. A weak column of block column 18 offers these a
# cheap way out through their other check, so they would change their decisions if the stop did not discard
# them. The wrong column in block column 8 is corrected in the stop cycle.
def wrong_bit(bit):
    return tuple(6 if 1 << index == bit else 7 for index in range(4))


def weak_bit(bit):
    return tuple(1 if 1 << index == bit else 7 for index in range(4))


PLANTED = {
    "stop_slot0": tuple((column, wrong_bit(1), 1) for column in (762, 763, 766, 767, 768))
    + tuple((column, weak_bit(4), 0) for column in (772, 773, 776, 777, 1779, 1780, 1783, 1784)),
    "stop_slot1": tuple((column, wrong_bit(1), 1) for column in (764, 765, 766, 767, 772))
    + tuple((column, weak_bit(4), 0) for column in (774, 775, 776, 777, 1781, 1782, 1783, 1784)),
}


def column_field(symbol, magnitudes, inverted):
    field = 0
    for bit, magnitude in enumerate(magnitudes):
        sign = ((symbol >> bit) ^ (inverted >> bit)) & 1
        field |= (sign << 3 | magnitude) << (4 * bit)
    return field


def frame(information_seed, sigma, code, planted=(), zero_share=0.0):
    codeword = code.encode(model.random_information(information_seed))
    if zero_share > 0:
        words = zero_magnitude_words(codeword, zero_share, NOISE_SEED_BASE + information_seed)
    elif sigma == 0:
        words = model.hard_words(codeword)
    else:
        words = model.channel(codeword, sigma, NOISE_SEED_BASE + information_seed)
    for column, magnitudes, inverted in planted:
        word, index = divmod(column, 4)
        field = column_field(codeword[column], magnitudes, inverted)
        words[word] = words[word] & ~(0xFFFF << (16 * index)) | field << (16 * index)
    return words


def case_frame(name, code):
    for case_name, seed, sigma, _, _ in CASES:
        if case_name == name:
            return frame(seed, sigma, code, PLANTED.get(name, ()), ZERO_SHARE.get(name, 0.0))
    raise KeyError(name)


def stop_fields(result):
    if result.stop is None:
        return "-"
    return "%d/%d/%d/%d" % result.stop


def write_case(folder, name, words, result):
    with open(os.path.join(folder, name + ".in.hex"), "w") as handle:
        handle.writelines("%016x\n" % word for word in words)
    with open(os.path.join(folder, name + ".out.hex"), "w") as handle:
        handle.writelines("%016x\n" % word for word in result.words)
    with open(os.path.join(folder, name + ".meta.hex"), "w") as handle:
        handle.write("%02x\n%02x\n%02x\n" % (result.max_iterations, result.iterations, int(result.converged)))


def generate(folder):
    code = model.default_code()
    os.makedirs(folder, exist_ok=True)
    lines = [
        "# Generated by model/gen_cases.py with CANDIDATES %d, do not edit." % model.CANDIDATES,
        "# name max_iterations iterations converged stop(iteration/block_column/k/slot) sigma purpose",
    ]
    for name, seed, sigma, max_iterations, purpose in CASES:
        words = frame(seed, sigma, code, PLANTED.get(name, ()), ZERO_SHARE.get(name, 0.0))
        result = model.decode(words, max_iterations)
        if result.converged and any(code.syndromes(result.decisions)):
            raise RuntimeError("%s: converged with a nonzero syndrome" % name)
        write_case(folder, name, words, result)
        line = "%s %d %d %d %s %.2f %s" % (name, max_iterations, result.iterations, int(result.converged),
                                           stop_fields(result), sigma, purpose)
        lines.append(line)
        print(line, flush=True)
    with open(os.path.join(folder, "manifest.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


# SYNDROME WEIGHT
# The weight is recounted from the final decisions and must equal the decoder's running count.
def checked_weight(code, name, result):
    weight = sum(1 for syndrome in code.syndromes(result.decisions) if syndrome)
    if result.syndrome_weight != weight:
        raise RuntimeError("%s: syndrome weight %d, the decisions leave %d checks unsatisfied"
                           % (name, result.syndrome_weight, weight))
    if result.converged and weight != 0:
        raise RuntimeError("%s: converged with syndrome weight %d" % (name, weight))
    if weight > model.CHECKS:
        raise RuntimeError("%s: syndrome weight %d above %d checks" % (name, weight, model.CHECKS))
    return weight


def generate_weights(folder):
    code = model.default_code()
    os.makedirs(folder, exist_ok=True)
    lines = [
        "# Generated by model/gen_cases.py (make cases-rev2) with CANDIDATES %d, do not edit." % model.CANDIDATES,
        "# name max_iterations converged weight",
    ]
    for name, seed, sigma, max_iterations, _ in CASES:
        words = frame(seed, sigma, code, PLANTED.get(name, ()), ZERO_SHARE.get(name, 0.0))
        result = model.decode(words, max_iterations)
        weight = checked_weight(code, name, result)
        with open(os.path.join(folder, name + ".weight.hex"), "w") as handle:
            handle.write("%03x\n" % weight)
        line = "%s %d %d %d" % (name, max_iterations, int(result.converged), weight)
        lines.append(line)
        print(line, flush=True)
    with open(os.path.join(folder, "manifest.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


# WEIGHT CASES OF REVISION 2
# A frame with max_iterations 0 is built from decisions that leave a chosen set of checks unsatisfied, which pass 0
# gives back as its hard decisions, so its weight is exact by construction. The others are noisy frames that hit
# their cap before converging. Each name carries the weight that the model must give.
WEIGHT_SEED_BASE = 3000

# weight, purpose
CHOSEN_WEIGHTS = (
    (0, "codeword, converged in pass 0 with max_iterations 0"),
    (1, "at near-miss threshold 1, above threshold 0"),
    (2, "above near-miss threshold 1"),
    (3, "between near-miss thresholds 1 and 7"),
    (6, "below near-miss threshold 7"),
    (7, "at near-miss threshold 7"),
    (8, "above near-miss threshold 7"),
    (14, "below near-miss threshold 15"),
    (15, "at near-miss threshold 15"),
    (16, "above near-miss threshold 15"),
    (85, "weight bits 0, 2, 4 and 6"),
    (170, "weight bits 1, 3, 5 and 7"),
    (255, "weight bits 0 to 7"),
    (256, "weight bit 8 alone"),
    (288, "every check unsatisfied"),
)

# name, information seed, sigma, max_iterations, purpose
# Each frame capped below 8 converges under a cap of 8.
CAPPED_CASES = (
    ("cap31_weight_0125", 3103, 0.45, 31, "does not converge in 31 iterations"),
    ("cap31_weight_0004", 3104, 0.42, 31, "does not converge in 31 iterations, near miss at the longest cap"),
    ("cap08_weight_0001", 147, 0.39, 8, "does not converge in 8 iterations, one check short"),
    ("cap02_weight_0002", 100, 0.39, 2, "capped at 2 short of converging"),
    ("cap01_weight_0003", 206, 0.37, 1, "capped at 1 short of converging"),
    ("cap01_weight_0006", 221, 0.37, 1, "capped at 1 short of converging"),
    ("cap01_weight_0007", 135, 0.39, 1, "capped at 1 short of converging"),
    ("cap01_weight_0008", 101, 0.39, 1, "capped at 1 short of converging"),
    ("cap01_weight_0014", 106, 0.39, 1, "capped at 1 short of converging"),
    ("cap01_weight_0015", 233, 0.37, 1, "capped at 1 short of converging"),
    ("cap01_weight_0016", 142, 0.39, 1, "capped at 1 short of converging"),
)


def chosen_weight_name(weight):
    return "weight_%04d" % weight


def chosen_weight_frame(weight, code):
    seed = WEIGHT_SEED_BASE + weight
    rng = np.random.default_rng(seed)
    syndromes = [0] * model.CHECKS
    for check in rng.choice(model.CHECKS, weight, replace=False):
        syndromes[int(check)] = int(rng.integers(1, 16))
    decisions = code.with_syndromes(model.random_information(seed), syndromes)
    return model.hard_words(decisions), syndromes


def weight_cases():
    # name, max_iterations, frame builder, purpose
    cases = [(chosen_weight_name(weight), 0, lambda code, weight=weight: chosen_weight_frame(weight, code)[0],
              purpose) for weight, purpose in CHOSEN_WEIGHTS]
    cases += [(name, max_iterations, lambda code, seed=seed, sigma=sigma: frame(seed, sigma, code), purpose)
              for name, seed, sigma, max_iterations, purpose in CAPPED_CASES]
    return cases


def weight_case_frame(name, code):
    for case_name, max_iterations, build, _ in weight_cases():
        if case_name == name:
            return build(code), max_iterations
    raise KeyError(name)


def named_weight(name):
    return int(name.rsplit("_", 1)[1])


def generate_weight_cases(folder):
    code = model.default_code()
    os.makedirs(folder, exist_ok=True)
    lines = [
        "# Generated by model/gen_cases.py (make cases-rev2-weight) with CANDIDATES %d, do not edit."
        % model.CANDIDATES,
        "# name max_iterations iterations converged weight near_miss(threshold 0/1/7/15) purpose",
        "# NAME.weight.hex holds LAST[24:16]. NAME.near_miss.hex has bit t set where a near-miss threshold of t",
        "# sets IRQ_STATUS[3] of nbldpc_rev3.",
    ]
    for name, max_iterations, build, purpose in weight_cases():
        words = build(code)
        result = model.decode(words, max_iterations)
        weight = checked_weight(code, name, result)
        if weight != named_weight(name):
            raise RuntimeError("%s: the model gives weight %d" % (name, weight))
        if max_iterations > 0 and (result.converged or result.iterations != max_iterations):
            raise RuntimeError("%s: converged in %d iterations under a cap of %d"
                               % (name, result.iterations, max_iterations))
        write_case(folder, name, words, result)
        with open(os.path.join(folder, name + ".weight.hex"), "w") as handle:
            handle.write("%03x\n" % weight)
        mask = model.near_miss_mask(result.converged, weight)
        with open(os.path.join(folder, name + ".near_miss.hex"), "w") as handle:
            handle.write("%04x\n" % mask)
        events = "/".join(str(int(result.near_miss(threshold))) for threshold in (0, 1, 7, 15))
        line = "%s %d %d %d %d %s %s" % (name, max_iterations, result.iterations, int(result.converged), weight,
                                         events, purpose)
        lines.append(line)
        print(line, flush=True)
    with open(os.path.join(folder, "manifest.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def squash_text(result):
    # Discarded columns of still-written decision words whose new decision differs from the stored one
    if result.stop is None:
        return "-"
    entries = ["%s%s" % (entry.text(), "" if entry.column < model.INFO_COLUMNS else "p")
               for entry in result.discarded_changes()]
    return "%d:%s" % (len(result.squashed), ",".join(entries) or "-")


def search(first, count, sigmas, candidates, delays):
    code = model.default_code()
    for seed in range(first, first + count):
        for sigma in sigmas:
            words = frame(seed, sigma, code)
            result = model.decode(words, 8, candidates)
            line = "seed %d sigma %.2f converged %d iterations %d stop %s squashed %s" % (
                seed, sigma, int(result.converged), result.iterations, stop_fields(result), squash_text(result))
            if delays:
                changed = []
                for delay in (0, 4, 6):
                    other = model.decode(words, 8, candidates, message_delay=delay)
                    if other.words != result.words:
                        changed.append("%d:words" % delay)
                    elif (other.iterations, other.stop) != (result.iterations, result.stop):
                        changed.append("%d:stop" % delay)
                line += " delays %s" % (",".join(changed) or "-")
            print(line, flush=True)


def hazard_candidates(code, victim):
    # Plants in which a culprit of the previous block column is corrected unseen by the victim
    block_column, index = divmod(victim, model.BLOCK)
    victim_k = index // 2
    previous = model.BLOCK * (block_column - 1)
    bits = (1, 2, 4, 8)
    edges = code.edges[victim]
    for culprit_k in range(model.CYCLES_PER_BLOCK_COLUMN + victim_k - model.MESSAGE_DELAY,
                           model.CYCLES_PER_BLOCK_COLUMN):
        for culprit in (previous + 2 * culprit_k, previous + 2 * culprit_k + 1):
            shared = {check: value for check, value, _, _ in code.edges[culprit]}
            for (check, value, _, _), (other, other_value, _, _) in (edges, edges[::-1]):
                if check not in shared:
                    continue
                for culprit_bit in bits:
                    victim_bit = gf16.div(gf16.MUL[shared[check]][culprit_bit], value)
                    if victim_bit not in bits:
                        continue
                    offset = gf16.MUL[other_value][victim_bit]
                    for helper, helper_value in code.check_columns[other]:
                        for helper_bit in bits:
                            if helper == victim or gf16.MUL[helper_value][helper_bit] != offset:
                                continue
                            for stop_k in range(victim_k % 2, victim_k):
                                stop_pair = previous + model.BLOCK + 2 * stop_k
                                for stop in (stop_pair, stop_pair + 1):
                                    yield ((culprit, wrong_bit(culprit_bit), culprit_bit), (stop, wrong_bit(1), 1),
                                           (victim, weak_bit(victim_bit), 0), (helper, weak_bit(helper_bit), 0))


def hazard_plants(block_column, seed):
    code = model.default_code()
    first = model.BLOCK * block_column
    for victim in range(first + 2, first + 12):
        for planted in hazard_candidates(code, victim):
            result = model.decode(frame(seed, 0.0, code, planted), 2)
            if victim in [entry.column for entry in result.discarded_changes()]:
                print("victim %d culprit %d stop column %d helper %d stop %s squashed %s" % (
                    victim, planted[0][0], planted[1][0], planted[3][0], stop_fields(result), squash_text(result)),
                    flush=True)
                break
        else:
            print("victim %d none" % victim, flush=True)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench frames and their expected results.")
    parser.add_argument("folder", nargs="?", default=DEFAULT_FOLDER)
    parser.add_argument("--weights", metavar="FOLDER",
                        help="write the syndrome weight of every case into FOLDER instead (revision nbldpc_rev2)")
    parser.add_argument("--weight-cases", metavar="FOLDER",
                        help="write the weight cases of revision nbldpc_rev2 with their near-miss events into FOLDER "
                             "instead")
    parser.add_argument("--search", type=int, metavar="SEEDS",
                        help="list the outcome of SEEDS information seeds at each search sigma instead, with the "
                             "count of discarded columns in still-written decision words and those whose decision "
                             "would change (column:stored>new, p for a parity column)")
    parser.add_argument("--first", type=int, default=0,
                        help="first information seed of the search, or the seed of --plants (default 0)")
    parser.add_argument("--sigmas", default=",".join("%.2f" % sigma for sigma in SEARCH_SIGMAS),
                        help="comma-separated search sigmas (default %(default)s)")
    parser.add_argument("--candidates", type=int, default=model.CANDIDATES,
                        help="CANDIDATES of the search, 3 to 5 (default %d)" % model.CANDIDATES)
    parser.add_argument("--delays", action="store_true",
                        help="also decode with message delays 0, 4 and 6 and list those that change the outcome")
    parser.add_argument("--plants", type=int, metavar="BLOCK_COLUMN",
                        help="list, for each column of the block column's first group, a planted noiseless frame "
                             "whose stop discards that column with a changed decision")
    arguments = parser.parse_args()
    if not model.MIN_CANDIDATES <= arguments.candidates <= model.MAX_CANDIDATES:
        parser.error("candidates must be 3 to 5")
    if arguments.plants is not None:
        if not 1 <= arguments.plants < model.BLOCK_COLUMNS:
            parser.error("the block column of --plants must be 1 to 23")
        hazard_plants(arguments.plants, arguments.first)
    elif arguments.weights:
        generate_weights(arguments.weights)
    elif arguments.weight_cases:
        generate_weight_cases(arguments.weight_cases)
    elif arguments.search:
        sigmas = [float(value) for value in arguments.sigmas.split(",")]
        search(arguments.first, arguments.search, sigmas, arguments.candidates, arguments.delays)
    else:
        generate(arguments.folder)


if __name__ == "__main__":
    main()
