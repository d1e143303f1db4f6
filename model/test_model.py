import os
import random

import numpy as np
import pytest

import gen_cases
import gf16
import matrix
import nbldpc_model as model
import search_matrix
import unit_vectors

CASES_FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")


@pytest.fixture(scope="module")
def code():
    return model.default_code()


def noisy_frame(code, information_seed, sigma, noise_seed):
    codeword = code.encode(model.random_information(information_seed))
    return codeword, model.channel(codeword, sigma, noise_seed)


# GF(16)

def test_field_tables():
    assert gf16.MUL[2][8] == 3
    assert sorted(gf16.EXP[:15]) == list(range(1, 16))
    for a in range(16):
        assert gf16.MUL[a][1] == a
        assert gf16.MUL[a][0] == 0
        if a:
            assert gf16.MUL[a][gf16.INV[a]] == 1
        for b in range(16):
            assert gf16.MUL[a][b] == gf16.MUL[b][a]
            for c in range(16):
                assert gf16.MUL[a][b ^ c] == gf16.MUL[a][b] ^ gf16.MUL[a][c]
                assert gf16.MUL[gf16.MUL[a][b]][c] == gf16.MUL[a][gf16.MUL[b][c]]


def test_field_product_by_shift_and_reduce():
    for a in range(16):
        for b in range(16):
            product = 0
            for bit in range(4):
                if (b >> bit) & 1:
                    product ^= a << bit
            for bit in (6, 5, 4):
                if (product >> bit) & 1:
                    product ^= gf16.POLYNOMIAL << (bit - 4)
            assert gf16.MUL[a][b] == product


# PACKING

def test_state_word_layout():
    state = (0xA, [(0x3, 0x5, 0x7), (0x1, 0x2, 0xF)])
    word = model.pack_state(state)
    assert word == 0xA | 0x753 << 4 | 0xF21 << 16
    assert model.unpack_state(word) == (0xA, [(3, 5, 7), (1, 2, 15), (0, 0, 0), (0, 0, 0), (0, 0, 0)])
    assert model.unpack_state(word, 4) == (0xA, [(3, 5, 7), (1, 2, 15), (0, 0, 0), (0, 0, 0)])
    assert model.CANDIDATES == 5
    assert model.state_width(4) == 52 and model.state_width() == 64
    full = (0xF, [(15, 15, 15)] * 5)
    assert model.pack_state(full) == (1 << 64) - 1
    assert model.unpack_state((1 << 64) - 1) == full
    with pytest.raises(ValueError):
        model.pack_state((0, [(1, 1, 1)] * 5), 4)


def test_intrinsic_slot_layout():
    slot = model.pack_intrinsic([(1, 0), (2, 3), (4, 17), (8, 28)], 9)
    assert slot & 0xFFFF == 0x8421
    assert (slot >> 16) & 31 == 0 and (slot >> 21) & 31 == 3 and (slot >> 26) & 31 == 17 and (slot >> 31) & 31 == 28
    assert slot >> 36 == 9
    assert model.unpack_intrinsic(slot) == ([(1, 0), (2, 3), (4, 17), (8, 28)], 9)


# INPUT STAGE

def test_intrinsic_list_order_and_costs():
    nibbles = [0x8 | 3, 0x2, 0x8 | 7, 0x0]
    assert model.intrinsic_list(nibbles) == [(5, 0), (13, 0), (7, 2), (15, 2)]
    assert model.intrinsic_list([0x7, 0x7, 0xF, 0xF]) == [(12, 0), (4, 7), (8, 7), (13, 7)]
    assert model.intrinsic_list([0, 0, 0, 0]) == [(0, 0), (1, 0), (2, 0), (3, 0)]


def test_ingress_word_to_columns():
    word = 0x0F00 << 16 | 0x000F
    assert model.word_nibbles(word, 0) == [0xF, 0, 0, 0]
    assert model.word_nibbles(word, 1) == [0, 0, 0xF, 0]
    assert model.intrinsic_list(model.word_nibbles(word, 1))[0] == (4, 0)


# ARITHMETIC

def test_message_rule():
    assert model.message((3, []), 5, 7, 2, True) == [0] * 16
    state = (3, [(1, 4, 2), (6, 9, 4), (0, 0, 0)])
    costs = model.message(state, 5, 7, 2, False)
    zero = 5 ^ gf16.div(3, 7)
    via_q4 = 5 ^ gf16.div(3 ^ 6, 7)
    assert costs[zero] == 0
    assert costs[via_q4] == 9
    assert costs[5 ^ gf16.div(3 ^ 1, 7)] == 15
    assert sorted(costs) == [0, 9] + [15] * 14


def test_review_case_clipped_reliability():
    # Symbol 1 wins on the total while symbol 3 costs 3 less than it toward check A.
    slot = model.pack_intrinsic([(3, 0), (1, 1), (2, 5), (0, 6)], 1)
    state_a = (0, [])
    state_b = (2, [(2, 2, 9)])
    message_a = model.message(state_a, 1, 1, 3, False)
    message_b = model.message(state_b, 1, 1, 4, False)
    intrinsic = model.intrinsic_costs(model.unpack_intrinsic(slot)[0])
    toward_a = [intrinsic[x] + message_b[x] for x in range(16)]
    assert toward_a[3] - toward_a[1] == -3
    decision_old, decision_new, deviations_a, deviations_b = model.lane(state_a, state_b, 1, 1, 3, 4, slot, False)
    assert (decision_old, decision_new) == (1, 1)
    assert deviations_a[0] == (gf16.MUL[1][3 ^ 1], 0, 3)
    assert all(reliability >= 0 for _, reliability, _ in deviations_a)


def test_lane_ties_to_lower_symbol():
    slot = model.pack_intrinsic(model.intrinsic_list([0, 0, 0, 0]), 0)
    empty = (0, [])
    _, decision, deviations_a, _ = model.lane(empty, empty, 1, 1, 0, 1, slot, True)
    assert decision == 0
    assert deviations_a == [(1, 0, 0), (2, 0, 0), (3, 0, 0), (4, 15, 0), (5, 15, 0)]
    for candidates in (3, 4):
        _, _, short, _ = model.lane(empty, empty, 1, 1, 0, 1, slot, True, candidates)
        assert short == deviations_a[:candidates]


def test_symbol_outside_the_list_costs_31():
    slot = model.pack_intrinsic([(5, 0), (6, 14), (7, 14), (9, 14)], 5)
    state = (5 ^ 2, [])
    _, decision, _, _ = model.lane(state, state, 1, 1, 0, 1, slot, False)
    assert decision == 5


def test_check_update_rules():
    base = (6, [(3, 0, 9), (5, 2, 1), (7, 2, 9), (0, 0, 0)])
    new = [(2, 1, 9), (4, 3, 9), (6, 3, 9), (8, 5, 9)]
    state, was, now = model.check_update(base, False, False, 3, 9, 2, 7, new, 4)
    assert state == (6 ^ gf16.MUL[3][2] ^ gf16.MUL[3][7], [(2, 1, 9), (5, 2, 1), (4, 3, 9), (6, 3, 9)])
    assert was and now == (state[0] != 0)
    first, was, _ = model.check_update(base, True, False, 3, 9, 2, 7, new, 4)
    assert first[0] == 6 ^ gf16.MUL[3][7]
    visit, was, _ = model.check_update(base, True, True, 3, 9, 2, 7, new, 4)
    assert visit == (gf16.MUL[3][7], new) and not was
    short, _, _ = model.check_update((0, [(0, 0, 0)] * 4), True, True, 1, 9, 0, 0, new[:2], 4)
    assert short[1][2:] == [(0, 0, 0), (0, 0, 0)]


def test_check_update_keeps_five():
    base = (6, [(3, 0, 9), (5, 2, 1), (7, 2, 9), (0, 0, 0), (0, 0, 0)])
    new = [(2, 1, 9), (4, 3, 9), (6, 3, 9), (8, 5, 9), (9, 6, 9)]
    state, _, _ = model.check_update(base, False, False, 3, 9, 2, 7, new)
    assert state[1] == [(2, 1, 9), (5, 2, 1), (4, 3, 9), (6, 3, 9), (8, 5, 9)]
    four, _, _ = model.check_update(base[:1] + (base[1][:4],), False, False, 3, 9, 2, 7, new[:4], 4)
    assert four[1] == state[1][:4]


@pytest.mark.parametrize("candidates", [3, 4, 5])
def test_unit_vector_states_are_well_formed(candidates):
    rng = random.Random(5)
    for _ in range(500):
        syndrome, entries = unit_vectors.random_state(rng, candidates, position=rng.randint(0, 15))
        full = [entry for entry in entries if entry[0]]
        assert entries[len(full):] == [(0, 0, 0)] * (candidates - len(full))
        assert full == sorted(full, key=lambda entry: (entry[1], entry[2], entry[0]))
        assert len({(p, e) for e, _, p in full}) == len(full)


# MATRIX

def test_matrix_structure(code):
    for b in range(model.BLOCK_COLUMNS):
        assert matrix.SHIFT[b % 3][b] is None
        assert all(matrix.SHIFT[row][b] is not None for row in range(3) if row != b % 3)
    for row in range(3):
        assert sum(value is not None for value in matrix.SHIFT[row]) == 16
    assert all(len(members) == 16 for members in code.check_columns)


def test_matrix_search_properties():
    assert search_matrix.short_cycles(matrix.SHIFT) == (0, 0)
    assert search_matrix.girth(matrix.SHIFT, matrix.COEFFICIENT) >= 8
    assert all(search_matrix.hazard_coverage(matrix.SHIFT).values())
    assert gf16.matrix_inverse(search_matrix.parity_matrix(matrix.SHIFT, matrix.COEFFICIENT)) is not None


def test_matrix_is_reproduced_by_search():
    draws, shift, coefficient = search_matrix.search(matrix.SEED)
    assert draws == matrix.DRAWS
    assert [list(row) for row in matrix.SHIFT] == shift
    assert [list(row) for row in matrix.COEFFICIENT] == coefficient


def test_lifted_graph_has_no_short_cycles(code):
    for column, edges in enumerate(code.edges):
        (check_a, _, _, _), (check_b, _, _, _) = edges
        reach_a = {other for member, _ in code.check_columns[check_a] if member != column
                   for other, _, _, _ in code.edges[member] if other != check_a}
        reach_b = {other for member, _ in code.check_columns[check_b] if member != column
                   for other, _, _, _ in code.edges[member] if other != check_b}
        assert check_b not in reach_a
        assert not reach_a & reach_b


def test_every_hazard_distance_occurs_in_the_schedule(code):
    visits = [[] for _ in range(model.CHECKS)]
    for column, edges in enumerate(code.edges):
        block_column, index = divmod(column, model.BLOCK)
        for check, _, _, _ in edges:
            visits[check].append(model.CYCLES_PER_BLOCK_COLUMN * block_column + index // 2)
    for row in range(3):
        gaps = set()
        for check in range(row * model.BLOCK, (row + 1) * model.BLOCK):
            cycles = sorted(visits[check])
            gaps.update(later - earlier for earlier, later in zip(cycles, cycles[1:]))
        assert set(range(1, 10)) <= gaps, row


def test_short_cycle_finder_sees_a_planted_cycle():
    shift = [list(row) for row in matrix.SHIFT]
    shift[1][3] = (shift[2][3] + shift[1][0] - shift[2][0]) % 96
    assert search_matrix.short_cycles(shift)[0] > 0


# ENCODER AND DECODER

def test_encoder_gives_zero_syndromes(code):
    for seed in range(3):
        codeword = code.encode(model.random_information(seed))
        assert not any(code.syndromes(codeword))
        assert codeword[:model.INFO_COLUMNS] == model.random_information(seed)
    broken = code.encode(model.random_information(0))
    broken[100] ^= 1
    assert any(code.syndromes(broken))


def test_noiseless_frame_needs_no_iteration(code):
    codeword = code.encode(model.random_information(11))
    result = model.decode(model.hard_words(codeword), 8)
    assert result.converged and result.iterations == 0 and result.stop is None
    assert result.decisions == codeword
    assert result.words[0] == sum(codeword[i] << (4 * i) for i in range(16))


def test_zero_iterations_give_hard_decisions(code):
    words = gen_cases.case_frame("zero_iter", code)
    result = model.decode(words, 0)
    assert not result.converged and result.iterations == 0
    assert result.decisions == [entries[0][0] for entries in model.load(words)]


def test_zero_magnitudes_decide_ties(code):
    words = gen_cases.case_frame("zero_llr", code)
    result = model.decode(words, 0)
    assert not result.converged and result.iterations == 0
    for index in range(4):
        columns = range(index, model.INFO_COLUMNS, 4)
        for bit in range(4):
            nibbles = [model.word_nibbles(words[column // 4], index)[bit] for column in columns]
            assert nibbles.count(0) >= 50 and nibbles.count(8) >= 50
            # A magnitude of 0 leaves the bit of the lower symbol, 0, whatever its sign.
            for column, nibble in zip(columns, nibbles):
                if nibble & 7 == 0:
                    assert (result.decisions[column] >> bit) & 1 == 0
            signs = [nibble >> 3 for nibble in nibbles]
            differing = sum(((result.decisions[column] >> bit) & 1) != sign for column, sign in zip(columns, signs))
            assert differing >= 50


def test_noisy_frame_converges_and_states_match_decisions(code):
    codeword, words = noisy_frame(code, 3, 0.34, 1003)
    result = model.decode(words, 8)
    assert result.converged and result.iterations >= 1
    assert result.decisions == codeword
    iteration, block_column, k, slot = result.stop
    assert slot == (k // 2) % 3
    assert [state[0] for state in result.states] == code.syndromes(result.decisions)


def test_iteration_cap_is_a_prefix(code):
    words = gen_cases.case_frame("cap2_full", code)
    full = model.decode(words, 8)
    capped = model.decode(words, full.iterations - 1)
    assert full.converged and full.iterations >= 2
    assert not capped.converged and capped.iterations == full.iterations - 1


def test_message_delay_changes_the_result(code):
    words = gen_cases.case_frame("noisy_2", code)
    delayed = model.decode(words, 8)
    immediate = model.decode(words, 8, message_delay=0)
    assert delayed.converged and immediate.converged
    assert immediate.iterations == delayed.iterations + 1


def test_failing_case_depends_on_the_exact_delay(code):
    words = gen_cases.case_frame("fail", code)
    expected = model.decode(words, 8)
    assert not expected.converged
    for delay in (0, 4, 6):
        assert model.decode(words, 8, message_delay=delay).words != expected.words


def test_first_pass_starts_empty(code):
    first = noisy_frame(code, 0, 0.37, 1000)[1]
    second = noisy_frame(code, 3, 0.34, 1003)[1]
    alone = model.decode(second, 8)
    decoder = model.Decoder()
    decoder.decode(first, 8)
    after = decoder.decode(second, 8)
    assert (after.words, after.iterations, after.converged, after.stop, after.states) == \
        (alone.words, alone.iterations, alone.converged, alone.stop, alone.states)

    # Without the empty start the stale states of the first frame must show.
    stale = model.Code(matrix.SHIFT, matrix.COEFFICIENT)
    stale.edges = [tuple((check, value, position, False) for check, value, position, _ in edges)
                   for edges in stale.edges]
    decoder = model.Decoder(code=stale)
    decoder.decode(first, 8)
    polluted = decoder.decode(second, 8)
    assert (polluted.words, polluted.iterations, polluted.converged) != \
        (alone.words, alone.iterations, alone.converged)


# EARLY STOP

def expected_squash(stop):
    # Discarded columns that share a decision word with a kept column, from the memory layout alone
    _, block_column, k, _ = stop
    kept = set()
    discarded = set()
    for cycle in range(model.CYCLES_PER_BLOCK_COLUMN):
        for lane_index in (0, 1):
            column = model.BLOCK * block_column + 2 * cycle + lane_index
            (kept if cycle <= k else discarded).add(column)
    address = {column: (column % 4, column // 12) for column in kept | discarded}
    written = {address[column] for column in kept}
    return {column for column in discarded if address[column] in written}


def stopped_cases():
    return [name for name, _, _, _, _ in gen_cases.CASES if name.startswith("stop_")] + ["noisy_1", "iter_b"]


@pytest.mark.parametrize("name", stopped_cases())
def test_squashed_columns_follow_the_word_rule(code, name):
    result = model.decode(gen_cases.case_frame(name, code), 8)
    assert result.converged and result.stop is not None
    assert {entry.column for entry in result.squashed} == expected_squash(result.stop)
    counts = {0: 4, 1: 8, 2: 6, 3: 4, 4: 2, 5: 0}
    assert len(result.squashed) == counts[result.stop[2] % 6]
    for entry in result.squashed:
        assert entry.stored == result.decisions[entry.column]


@pytest.mark.parametrize("name, slot, columns", [
    ("stop_slot0", 0, {772, 773, 776, 777}),
    ("stop_slot1", 1, {774, 775, 776, 777}),
])
def test_discarded_slots_keep_the_stored_decision(code, name, slot, columns):
    seed = [case[1] for case in gen_cases.CASES if case[0] == name][0]
    codeword = code.encode(model.random_information(seed))
    words = gen_cases.case_frame(name, code)
    result = model.decode(words, 8)
    assert result.converged and result.stop[3] == slot and result.decisions == codeword
    changed = result.discarded_changes()
    assert {entry.column for entry in changed} == columns
    assert all(entry.column < model.INFO_COLUMNS for entry in changed)

    # The discarded columns' would-be decisions, from a run that ignores the stop
    continued = model.decode(words, result.iterations, early_stop=False)
    for entry in result.squashed:
        assert continued.decisions[entry.column] == entry.new

    # Writing the new decisions into the discarded slots would change the north words.
    wrong = list(result.decisions)
    for entry in result.squashed:
        wrong[entry.column] = entry.new
    assert model.north_words(wrong) != result.words
    assert any(code.syndromes(wrong))


# SYNDROME WEIGHT

def unsatisfied(code, decisions):
    return sum(1 for syndrome in code.syndromes(decisions) if syndrome)


@pytest.mark.parametrize("name, max_iterations", [(case[0], case[3]) for case in gen_cases.CASES])
def test_syndrome_weight_of_every_case(code, name, max_iterations):
    result = model.decode(gen_cases.case_frame(name, code), max_iterations)
    assert result.syndrome_weight == unsatisfied(code, result.decisions)
    assert 0 <= result.syndrome_weight <= model.CHECKS
    if result.converged:
        assert result.syndrome_weight == 0
    else:
        assert result.syndrome_weight > 0
    if name in ("fail", "cap2", "zero_iter", "zero_llr"):
        assert not result.converged


@pytest.mark.parametrize("seed, sigma, max_iterations", [
    (20, 0.37, 8), (21, 0.41, 3), (22, 0.45, 1), (23, 0.45, 0), (24, 0.43, 2)])
def test_syndrome_weight_of_random_frames(code, seed, sigma, max_iterations):
    _, words = noisy_frame(code, seed, sigma, 2000 + seed)
    result = model.decode(words, max_iterations)
    assert result.syndrome_weight == unsatisfied(code, result.decisions)
    assert result.syndrome_weight <= model.CHECKS
    assert (result.syndrome_weight == 0) == result.converged
    if result.stop is None:
        assert result.syndrome_weight == sum(1 for state in result.states if state[0])


@pytest.mark.parametrize("name", ["zero_iter", "zero_llr"])
def test_syndrome_weight_of_the_hard_decisions(code, name):
    words = gen_cases.case_frame(name, code)
    hard = [entries[0][0] for entries in model.load(words)]
    result = model.decode(words, 0)
    assert result.syndrome_weight == unsatisfied(code, hard) > 0


@pytest.mark.parametrize("name", ["stop_slot0", "stop_slot1"])
def test_syndrome_weight_after_a_stop_keeps_the_stored_decisions(code, name):
    result = model.decode(gen_cases.case_frame(name, code), 8)
    assert result.converged and result.discarded_changes()
    assert result.syndrome_weight == 0
    wrong = list(result.decisions)
    for entry in result.squashed:
        wrong[entry.column] = entry.new
    assert unsatisfied(code, wrong) > 0


def test_syndrome_weight_at_the_cap_is_the_last_pass(code):
    words = gen_cases.case_frame("cap2", code)
    capped = model.decode(words, 2)
    once = model.decode(words, 1)
    assert not capped.converged and capped.iterations == 2
    assert capped.syndrome_weight == unsatisfied(code, capped.decisions)
    assert capped.syndrome_weight != once.syndrome_weight


def test_weight_check_fails_on_a_bad_result(code):
    result = model.decode(gen_cases.case_frame("cap2", code), 2)
    assert gen_cases.checked_weight(code, "cap2", result) == result.syndrome_weight
    result.syndrome_weight += 1
    with pytest.raises(RuntimeError):
        gen_cases.checked_weight(code, "cap2", result)
    result.syndrome_weight -= 1
    result.converged = True
    with pytest.raises(RuntimeError):
        gen_cases.checked_weight(code, "cap2", result)


# COMMITTED CASES

def read_manifest():
    manifest = os.path.join(CASES_FOLDER, "manifest.txt")
    if not os.path.exists(manifest):
        pytest.fail("tests/cases/manifest.txt is missing, run make cases")
    with open(manifest) as handle:
        entries = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    assert entries
    return {fields[0]: fields for fields in entries}


def test_committed_cases_match_the_model():
    entries = read_manifest()
    assert list(entries) == [case[0] for case in gen_cases.CASES]
    for name, fields in entries.items():
        max_iterations = int(fields[1])
        with open(os.path.join(CASES_FOLDER, name + ".in.hex")) as handle:
            words = [int(line, 16) for line in handle]
        with open(os.path.join(CASES_FOLDER, name + ".out.hex")) as handle:
            expected = [int(line, 16) for line in handle]
        with open(os.path.join(CASES_FOLDER, name + ".meta.hex")) as handle:
            meta = [int(line, 16) for line in handle]
        result = model.decode(words, max_iterations)
        assert len(words) == 576 and len(expected) == 126
        assert result.words == expected, name
        assert meta == [max_iterations, result.iterations, int(result.converged)], name
        assert fields[2:5] == [str(result.iterations), str(int(result.converged)), result.stop_text()], name


def test_committed_cases_serve_their_purpose():
    entries = read_manifest()
    outcome = {name: (int(fields[1]), int(fields[2]), fields[3] == "1", fields[4]) for name, fields in entries.items()}
    assert outcome["clean"] == (8, 0, True, "-")
    assert outcome["iter_a"][1:3] == (1, True) and outcome["iter_b"][1:3] == (3, True)
    for index in range(4):
        _, iterations, converged, _ = outcome["noisy_%d" % index]
        assert converged and 1 <= iterations <= 6
    assert outcome["fail"][:3] == (8, 8, False)
    assert outcome["cap2"][:3] == (2, 2, False)
    assert outcome["cap2_full"][0] == 8 and outcome["cap2_full"][2] and outcome["cap2_full"][1] > 2
    for slot in range(3):
        assert outcome["stop_slot%d" % slot][3].split("/")[3] == str(slot)
    assert outcome["stop_col0"][3].split("/")[1] == "0"
    assert outcome["zero_iter"] == (0, 0, False, "-")
    assert outcome["zero_llr"] == (0, 0, False, "-")
    with open(os.path.join(CASES_FOLDER, "cap2.in.hex")) as capped, \
            open(os.path.join(CASES_FOLDER, "cap2_full.in.hex")) as full:
        assert capped.read() == full.read()


# COMMITTED WEIGHTS OF THE REVISION

WEIGHT_FOLDER = os.path.join(CASES_FOLDER, "rev2")


def read_weight(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    if len(lines) != 2 or lines[1] != "" or len(lines[0]) != 3:
        raise ValueError("%s: expected one line of three hex digits" % path)
    weight = int(lines[0], 16)
    if weight > model.CHECKS:
        raise ValueError("%s: weight %d above %d checks" % (path, weight, model.CHECKS))
    return weight


@pytest.mark.parametrize("text", ["18\n", "018", "018\n000\n", "12g\n", "121\n", ""])
def test_weight_reader_fails_on_a_bad_file(tmp_path, text):
    path = tmp_path / "bad.weight.hex"
    path.write_text(text)
    with pytest.raises(ValueError):
        read_weight(str(path))


def test_committed_weights_match_the_model(code):
    manifest = os.path.join(WEIGHT_FOLDER, "manifest.txt")
    if not os.path.exists(manifest):
        pytest.fail("tests/cases/rev2/manifest.txt is missing, run make cases-rev2")
    with open(manifest) as handle:
        lines = handle.read().splitlines()
    assert lines[0].startswith("# Generated by model/gen_cases.py (make cases-rev2)")
    entries = [line.split() for line in lines if not line.startswith("#")]
    assert [fields[0] for fields in entries] == [case[0] for case in gen_cases.CASES]
    for (name, _, _, max_iterations, _), fields in zip(gen_cases.CASES, entries):
        result = model.decode(gen_cases.case_frame(name, code), max_iterations)
        weight = read_weight(os.path.join(WEIGHT_FOLDER, name + ".weight.hex"))
        assert weight == result.syndrome_weight, name
        assert fields[1:] == [str(max_iterations), str(int(result.converged)), str(weight)], name


# NEAR MISS OF REVISION 3

@pytest.mark.parametrize("converged, weight, threshold, expected", [
    (False, 1, 0, False), (False, 288, 0, False),
    (False, 1, 1, True), (False, 2, 1, False),
    (False, 6, 7, True), (False, 7, 7, True), (False, 8, 7, False),
    (False, 14, 15, True), (False, 15, 15, True), (False, 16, 15, False), (False, 288, 15, False),
    (False, 0, 15, False), (True, 0, 0, False), (True, 0, 15, False)])
def test_near_miss_rule(converged, weight, threshold, expected):
    assert model.near_miss(converged, weight, threshold) is expected
    assert bool(model.near_miss_mask(converged, weight) >> threshold & 1) is expected


def test_near_miss_mask_is_every_threshold():
    for converged, weight in [(True, 0)] + [(False, weight) for weight in range(model.CHECKS + 1)]:
        mask = model.near_miss_mask(converged, weight)
        assert mask == sum(1 << threshold for threshold in range(16)
                           if model.near_miss(converged, weight, threshold))
        assert mask == (0 if converged or not 1 <= weight <= 15 else (0xFFFF << weight) & 0xFFFF)


@pytest.mark.parametrize("converged, weight, threshold", [
    (False, 1, -1), (False, 1, 16), (False, -1, 7), (False, 289, 7), (True, 1, 7)])
def test_near_miss_fails_on_bad_input(converged, weight, threshold):
    with pytest.raises(ValueError):
        model.near_miss(converged, weight, threshold)


def test_near_miss_of_decoded_frames(code):
    capped = model.decode(gen_cases.case_frame("cap2", code), 2)
    converged = model.decode(gen_cases.case_frame("iter_a", code), 8)
    assert capped.syndrome_weight == 2 and converged.converged
    for threshold in range(16):
        assert capped.near_miss(threshold) is (threshold >= 2)
        assert not converged.near_miss(threshold)


# WEIGHT CASES OF THE REVISION

def test_chosen_syndromes_are_met(code):
    rng = np.random.default_rng(8)
    syndromes = [int(value) for value in rng.integers(0, 16, model.CHECKS)]
    information = model.random_information(8)
    symbols = code.with_syndromes(information, syndromes)
    assert symbols[:model.INFO_COLUMNS] == information
    assert code.syndromes(symbols) == syndromes
    assert code.with_syndromes(information, [0] * model.CHECKS) == code.encode(information)
    with pytest.raises(ValueError):
        code.with_syndromes(information, syndromes[1:])


@pytest.mark.parametrize("weight", [case[0] for case in gen_cases.CHOSEN_WEIGHTS])
def test_chosen_weight_frames(code, weight):
    words, syndromes = gen_cases.chosen_weight_frame(weight, code)
    hard = [entries[0][0] for entries in model.load(words)]
    assert code.syndromes(hard) == syndromes
    assert sum(1 for syndrome in syndromes if syndrome) == weight
    result = model.decode(words, 0)
    assert result.syndrome_weight == weight and result.converged == (weight == 0) and result.iterations == 0


WEIGHT_CASES_FOLDER = os.path.join(CASES_FOLDER, "rev2_weight")


def read_mask(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    if len(lines) != 2 or lines[1] != "" or len(lines[0]) != 4:
        raise ValueError("%s: expected one line of four hex digits" % path)
    return int(lines[0], 16)


@pytest.mark.parametrize("text", ["ff80", "0ff80\n", "ff80\n0000\n", "ff8g\n", ""])
def test_near_miss_reader_fails_on_a_bad_file(tmp_path, text):
    path = tmp_path / "bad.near_miss.hex"
    path.write_text(text)
    with pytest.raises(ValueError):
        read_mask(str(path))


def read_weight_manifest():
    manifest = os.path.join(WEIGHT_CASES_FOLDER, "manifest.txt")
    if not os.path.exists(manifest):
        pytest.fail("tests/cases/rev2_weight/manifest.txt is missing, run make cases-rev2-weight")
    with open(manifest) as handle:
        lines = handle.read().splitlines()
    assert lines[0].startswith("# Generated by model/gen_cases.py (make cases-rev2-weight)")
    return [line.split(None, 6) for line in lines if not line.startswith("#")]


def test_committed_weight_cases_match_the_model(code):
    entries = read_weight_manifest()
    assert [fields[0] for fields in entries] == [case[0] for case in gen_cases.weight_cases()]
    for fields in entries:
        name = fields[0]
        built, max_iterations = gen_cases.weight_case_frame(name, code)
        with open(os.path.join(WEIGHT_CASES_FOLDER, name + ".in.hex")) as handle:
            words = [int(line, 16) for line in handle]
        with open(os.path.join(WEIGHT_CASES_FOLDER, name + ".out.hex")) as handle:
            expected = [int(line, 16) for line in handle]
        with open(os.path.join(WEIGHT_CASES_FOLDER, name + ".meta.hex")) as handle:
            meta = [int(line, 16) for line in handle]
        assert words == built, name
        result = model.decode(words, max_iterations)
        weight = read_weight(os.path.join(WEIGHT_CASES_FOLDER, name + ".weight.hex"))
        mask = read_mask(os.path.join(WEIGHT_CASES_FOLDER, name + ".near_miss.hex"))
        assert result.words == expected, name
        assert meta == [max_iterations, result.iterations, int(result.converged)], name
        assert weight == result.syndrome_weight == unsatisfied(code, result.decisions) == gen_cases.named_weight(name)
        assert mask == model.near_miss_mask(result.converged, weight), name
        events = "/".join(str(int(result.near_miss(threshold))) for threshold in (0, 1, 7, 15))
        assert fields[1:6] == [str(max_iterations), str(result.iterations), str(int(result.converged)), str(weight),
                               events], name


def test_committed_weight_cases_serve_their_purpose(code):
    entries = read_weight_manifest()
    outcome = {fields[0]: (int(fields[1]), int(fields[2]), fields[3] == "1", int(fields[4])) for fields in entries}
    weights = [weight for _, _, _, weight in outcome.values()]
    for bit in range(9):
        assert any(weight >> bit & 1 for weight in weights), bit
        assert any(not weight >> bit & 1 for weight in weights), bit
    assert outcome["weight_0288"] == (0, 0, False, model.CHECKS)
    assert outcome["weight_0000"] == (0, 0, True, 0)
    capped = [name for name, (cap, iterations, converged, weight) in outcome.items()
              if cap == 31 and iterations == 31 and not converged and weight > 0]
    assert len(capped) >= 1
    for near in (1, 2, 3, 6, 7, 8, 14, 15, 16):
        assert outcome[gen_cases.chosen_weight_name(near)] == (0, 0, False, near)
    for name, _, _, cap, _ in gen_cases.CAPPED_CASES:
        assert outcome[name][:3] == (cap, cap, False)
        if cap < 8:
            words, _ = gen_cases.weight_case_frame(name, code)
            assert model.decode(words, 8).converged, name
