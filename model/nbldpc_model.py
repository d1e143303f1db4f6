import gf16
from gf16 import MUL, INV

import numpy as np

CANDIDATES = 5
MIN_CANDIDATES = 3
MAX_CANDIDATES = 5
MESSAGE_DELAY = 5

SYMBOLS = 16
OUTSIDE_COST = 31
MESSAGE_MAX = 15
RELIABILITY_MAX = 15
SUM_MAX = 63
EMPTY = (0, 0, 0)


def state_width(candidates=CANDIDATES):
    return 4 + 12 * candidates


# STATE WORD

def normalize_deviations(deviations, candidates=CANDIDATES):
    entries = [tuple(entry) for entry in deviations if entry[0] != 0]
    if len(entries) > candidates:
        raise ValueError("more deviations than candidates")
    return entries + [EMPTY] * (candidates - len(entries))


def pack_deviations(deviations, candidates=CANDIDATES):
    word = 0
    for index, (offset, reliability, position) in enumerate(normalize_deviations(deviations, candidates)):
        word |= ((position & 15) << 8 | (reliability & 15) << 4 | (offset & 15)) << (12 * index)
    return word


def unpack_deviations(word, candidates=CANDIDATES):
    entries = []
    for index in range(candidates):
        field = (word >> (12 * index)) & 0xFFF
        entries.append((field & 15, (field >> 4) & 15, (field >> 8) & 15))
    return entries


def pack_state(state, candidates=CANDIDATES):
    syndrome, deviations = state
    return (syndrome & 15) | (pack_deviations(deviations, candidates) << 4)


def unpack_state(word, candidates=CANDIDATES):
    return (word & 15, unpack_deviations(word >> 4, candidates))


def empty_state(candidates=CANDIDATES):
    return (0, [EMPTY] * candidates)


# INTRINSIC SLOT

def pack_intrinsic(entries, decision):
    word = 0
    for index, (symbol, offset) in enumerate(entries):
        word |= (symbol & 15) << (4 * index)
        word |= (offset & 31) << (16 + 5 * index)
    return word | (decision & 15) << 36


def unpack_intrinsic(slot):
    entries = [((slot >> (4 * index)) & 15, (slot >> (16 + 5 * index)) & 31) for index in range(4)]
    return entries, (slot >> 36) & 15


# INPUT STAGE

def symbol_costs(llr_nibbles):
    costs = []
    for symbol in range(SYMBOLS):
        cost = 0
        for bit, nibble in enumerate(llr_nibbles):
            if ((symbol >> bit) & 1) != (nibble >> 3):
                cost += nibble & 7
        costs.append(cost)
    return costs


def intrinsic_list(llr_nibbles):
    costs = symbol_costs(llr_nibbles)
    ranked = sorted(range(SYMBOLS), key=lambda symbol: (costs[symbol], symbol))
    return [(symbol, costs[symbol]) for symbol in ranked[:4]]


def word_nibbles(word, index):
    field = (word >> (16 * index)) & 0xFFFF
    return [(field >> (4 * bit)) & 15 for bit in range(4)]


def intrinsic_costs(entries):
    costs = [OUTSIDE_COST] * SYMBOLS
    for symbol, offset in entries:
        costs[symbol] = offset
    return costs


# MESSAGE

def message(state, decision, coefficient, position, first_pass):
    if first_pass:
        return [0] * SYMBOLS
    syndrome, deviations = state
    row = MUL[INV[coefficient]]
    costs = [MESSAGE_MAX] * SYMBOLS
    costs[decision ^ row[syndrome]] = 0
    for offset, reliability, source in deviations:
        if offset == 0 or source == position:
            continue
        symbol = decision ^ row[syndrome ^ offset]
        if reliability < costs[symbol]:
            costs[symbol] = reliability
    return costs


# VARIABLE NODE

def _relative_deviations(extrinsic, decision, coefficient, position, candidates):
    base = extrinsic[decision]
    row = MUL[coefficient]
    ranked = []
    for symbol in range(SYMBOLS):
        if symbol == decision:
            continue
        reliability = extrinsic[symbol] - base
        if reliability < 0:
            reliability = 0
        elif reliability > RELIABILITY_MAX:
            reliability = RELIABILITY_MAX
        ranked.append((reliability, row[symbol ^ decision]))
    ranked.sort()
    return [(offset, reliability, position) for reliability, offset in ranked[:candidates]]


def variable_node(intrinsic, message_a, message_b, coefficient_a, coefficient_b, position_a, position_b,
                  candidates=CANDIDATES):
    total = [min(SUM_MAX, intrinsic[x] + message_a[x] + message_b[x]) for x in range(SYMBOLS)]
    decision = 0
    for symbol in range(1, SYMBOLS):
        if total[symbol] < total[decision]:
            decision = symbol
    toward_a = [min(SUM_MAX, intrinsic[x] + message_b[x]) for x in range(SYMBOLS)]
    toward_b = [min(SUM_MAX, intrinsic[x] + message_a[x]) for x in range(SYMBOLS)]
    deviations_a = _relative_deviations(toward_a, decision, coefficient_a, position_a, candidates)
    deviations_b = _relative_deviations(toward_b, decision, coefficient_b, position_b, candidates)
    return decision, deviations_a, deviations_b


def lane(state_a, state_b, coef_a, coef_b, pos_a, pos_b, intrinsic_slot40, first_pass, candidates=CANDIDATES):
    entries, decision_old = unpack_intrinsic(intrinsic_slot40)
    message_a = message(state_a, decision_old, coef_a, pos_a, first_pass)
    message_b = message(state_b, decision_old, coef_b, pos_b, first_pass)
    decision_new, deviations_a, deviations_b = variable_node(
        intrinsic_costs(entries), message_a, message_b, coef_a, coef_b, pos_a, pos_b, candidates)
    return decision_old, decision_new, deviations_a, deviations_b


# CHECK UPDATE

def check_update(base_state, first_pass, first_visit, coefficient, position, decision_old, decision_new,
                 deviations, candidates=CANDIDATES):
    if first_visit:
        syndrome, base = 0, ()
    else:
        syndrome, base = base_state
    row = MUL[coefficient]
    updated = syndrome ^ row[decision_new]
    if not first_pass:
        updated ^= row[decision_old]
    merged = [(reliability, source, offset) for offset, reliability, source in base
              if offset != 0 and source != position]
    merged.extend((reliability, source, offset) for offset, reliability, source in deviations if offset != 0)
    merged.sort()
    kept = [(offset, reliability, source) for reliability, source, offset in merged[:candidates]]
    kept.extend([EMPTY] * (candidates - len(kept)))
    return (updated, kept), syndrome != 0, updated != 0


# CODE

BLOCK = 96
BLOCK_ROWS = 3
BLOCK_COLUMNS = 24
INFO_BLOCK_COLUMNS = 21
COLUMNS = BLOCK * BLOCK_COLUMNS
INFO_COLUMNS = BLOCK * INFO_BLOCK_COLUMNS
CHECKS = BLOCK * BLOCK_ROWS
CYCLES_PER_BLOCK_COLUMN = BLOCK // 2
CYCLES_PER_PASS = CYCLES_PER_BLOCK_COLUMN * BLOCK_COLUMNS
INGRESS_WORDS = COLUMNS // 4
NORTH_WORDS = INFO_COLUMNS // 16


class Code:
    def __init__(self, shift=None, coefficient=None):
        if shift is None:
            import matrix

            shift, coefficient = matrix.SHIFT, matrix.COEFFICIENT
        self.shift = shift
        self.coefficient = coefficient
        self.rows_of = [[row for row in range(BLOCK_ROWS) if shift[row][b] is not None] for b in range(BLOCK_COLUMNS)]
        self.position = [[None] * BLOCK_COLUMNS for _ in range(BLOCK_ROWS)]
        self.first_block_column = []
        for row in range(BLOCK_ROWS):
            members = [b for b in range(BLOCK_COLUMNS) if shift[row][b] is not None]
            for index, b in enumerate(members):
                self.position[row][b] = index
            self.first_block_column.append(members[0])

        # Per column: (check, coefficient, position, first visit in pass 0) toward A and B
        self.edges = []
        for b in range(BLOCK_COLUMNS):
            for index in range(BLOCK):
                self.edges.append(tuple(
                    (row * BLOCK + (index + shift[row][b]) % BLOCK, coefficient[row][b], self.position[row][b],
                     b == self.first_block_column[row])
                    for row in self.rows_of[b]))
        self.check_columns = [[] for _ in range(CHECKS)]
        for column, edges in enumerate(self.edges):
            for check, value, _, _ in edges:
                self.check_columns[check].append((column, value))
        self._parity_inverse = None

    def syndromes(self, symbols):
        result = []
        for members in self.check_columns:
            total = 0
            for column, value in members:
                total ^= MUL[value][symbols[column]]
            result.append(total)
        return result

    def parity_inverse(self):
        if self._parity_inverse is None:
            matrix = [[0] * CHECKS for _ in range(CHECKS)]
            for column in range(INFO_COLUMNS, COLUMNS):
                for check, value, _, _ in self.edges[column]:
                    matrix[check][column - INFO_COLUMNS] = value
            self._parity_inverse = gf16.matrix_inverse(matrix)
            if self._parity_inverse is None:
                raise ValueError("parity part is singular")
        return self._parity_inverse

    def encode(self, information):
        if len(information) != INFO_COLUMNS:
            raise ValueError("need %d information symbols" % INFO_COLUMNS)
        symbols = list(information) + [0] * (COLUMNS - INFO_COLUMNS)
        parity = gf16.matrix_vector(self.parity_inverse(), self.syndromes(symbols))
        symbols[INFO_COLUMNS:] = [int(value) for value in parity]
        return symbols

    def with_syndromes(self, information, syndromes):
        # The parity symbols are solved so that check c ends with syndromes[c] instead of 0.
        if len(information) != INFO_COLUMNS or len(syndromes) != CHECKS:
            raise ValueError("need %d information symbols and %d syndromes" % (INFO_COLUMNS, CHECKS))
        symbols = list(information) + [0] * (COLUMNS - INFO_COLUMNS)
        target = [left ^ right for left, right in zip(self.syndromes(symbols), syndromes)]
        parity = gf16.matrix_vector(self.parity_inverse(), target)
        symbols[INFO_COLUMNS:] = [int(value) for value in parity]
        return symbols


_DEFAULT_CODE = None


def default_code():
    global _DEFAULT_CODE
    if _DEFAULT_CODE is None:
        _DEFAULT_CODE = Code()
    return _DEFAULT_CODE


# CHANNEL

LLR_SCALE = 1.0
LLR_MAGNITUDE_MAX = 7


def quantize_llr(llr):
    magnitude = min(LLR_MAGNITUDE_MAX, int(abs(llr) * LLR_SCALE + 0.5))
    return (8 if llr < 0 else 0) | magnitude


def channel(symbols, sigma, seed):
    if sigma <= 0:
        raise ValueError("sigma must be positive, use hard_words for a noiseless frame")
    rng = np.random.default_rng(seed)
    bits = np.array([[(symbol >> bit) & 1 for bit in range(4)] for symbol in symbols], dtype=np.int64)
    received = 1.0 - 2.0 * bits + rng.normal(0.0, sigma, bits.shape)
    llrs = 2.0 * received / (sigma * sigma)
    words = []
    for word in range(INGRESS_WORDS):
        value = 0
        for index in range(4):
            for bit in range(4):
                value |= quantize_llr(llrs[4 * word + index, bit]) << (16 * index + 4 * bit)
        words.append(value)
    return words


def hard_words(symbols):
    words = []
    for word in range(INGRESS_WORDS):
        value = 0
        for index in range(4):
            symbol = symbols[4 * word + index]
            for bit in range(4):
                value |= (LLR_MAGNITUDE_MAX | (8 if (symbol >> bit) & 1 else 0)) << (16 * index + 4 * bit)
        words.append(value)
    return words


def random_information(seed):
    rng = np.random.default_rng(seed)
    return [int(value) for value in rng.integers(0, 16, INFO_COLUMNS)]


# DECODER

class Result:
    def __init__(self, decisions, states, converged, iterations, stop, max_iterations, syndrome_weight,
                 squashed=()):
        self.words = north_words(decisions)
        self.decisions = decisions
        self.states = states
        self.converged = converged
        self.iterations = iterations
        self.stop = stop
        self.max_iterations = max_iterations
        self.syndrome_weight = syndrome_weight   # checks left unsatisfied, LAST[24:16] of nbldpc_rev2
        self.squashed = list(squashed)

    def discarded_changes(self):
        return [entry for entry in self.squashed if entry.stored != entry.new]

    def stop_text(self):
        if self.stop is None:
            return "-"
        return "%d/%d/%d/%d" % self.stop

    def near_miss(self, threshold):
        return near_miss(self.converged, self.syndrome_weight, threshold)


class Squashed:
    # A column discarded by the stop whose decision word is still written, so its slot keeps the stored decision.
    __slots__ = ("column", "k", "memory", "slot", "stored", "new")

    def __init__(self, column, k, memory, slot, stored, new):
        self.column = column
        self.k = k
        self.memory = memory
        self.slot = slot
        self.stored = stored
        self.new = new

    def text(self):
        return "%d:%x>%x" % (self.column, self.stored, self.new)


def decision_address(column):
    group = column // 4
    return column % 4, group // 3, group % 3


def north_words(decisions):
    words = []
    for word in range(NORTH_WORDS):
        value = 0
        for index in range(16):
            value |= decisions[16 * word + index] << (4 * index)
        words.append(value)
    return words


def load(ingress_words):
    if len(ingress_words) != INGRESS_WORDS:
        raise ValueError("need %d ingress words" % INGRESS_WORDS)
    slots = []
    for word in ingress_words:
        for index in range(4):
            slots.append(intrinsic_list(word_nibbles(word, index)))
    return slots


class Decoder:
    def __init__(self, candidates=CANDIDATES, message_delay=MESSAGE_DELAY, code=None):
        self.candidates = candidates
        self.message_delay = message_delay
        self.code = code or default_code()
        self.states = [empty_state(candidates)] * CHECKS

    def decode(self, ingress_words, max_iterations=8, trace=None, early_stop=True):
        if not 0 <= max_iterations <= 31:
            raise ValueError("max_iterations is 0 to 31")
        code = self.code
        candidates = self.candidates
        states = self.states
        slots = load(ingress_words)
        intrinsic = [intrinsic_costs(entries) for entries in slots]
        decisions = [entries[0][0] for entries in slots]
        count = 0

        # PASS 0
        zero = [0] * SYMBOLS
        for column in range(COLUMNS):
            (check_a, coef_a, pos_a, first_a), (check_b, coef_b, pos_b, first_b) = code.edges[column]
            decision = decisions[column]
            decision_new, deviations_a, deviations_b = variable_node(
                intrinsic[column], zero, zero, coef_a, coef_b, pos_a, pos_b, candidates)
            for check, coefficient, position, first, deviations in (
                    (check_a, coef_a, pos_a, first_a, deviations_a), (check_b, coef_b, pos_b, first_b, deviations_b)):
                state, was, now = check_update(states[check], True, first, coefficient, position, decision,
                                               decision_new, deviations, candidates)
                states[check] = state
                count += now - was

        if count == 0 or max_iterations == 0:
            return Result(decisions, list(states), count == 0, 0, None, max_iterations, count)

        # ITERATIONS
        # Each check keeps its newest state and the one before, with the issue cycle of both.
        never = -(1 << 30)
        updated = [never] * CHECKS
        previous = list(states)
        previous_cycle = [never] * CHECKS
        visible = self.message_delay + 1

        def seen_state(check, cycle):
            if updated[check] <= cycle - visible:
                return states[check]
            if previous_cycle[check] <= cycle - visible:
                return previous[check]
            raise RuntimeError("message delay beyond the kept history")

        def lane_at(column, cycle):
            (check_a, coef_a, pos_a, _), (check_b, coef_b, pos_b, _) = code.edges[column]
            seen_a = seen_state(check_a, cycle)
            seen_b = seen_state(check_b, cycle)
            message_a = message(seen_a, decisions[column], coef_a, pos_a, False)
            message_b = message(seen_b, decisions[column], coef_b, pos_b, False)
            return (seen_a, seen_b) + variable_node(
                intrinsic[column], message_a, message_b, coef_a, coef_b, pos_a, pos_b, candidates)

        def squashed_columns(block_column, k, cycle):
            # Later cycles of the stop's six-cycle group share decision words with its kept columns.
            entries = []
            group_start = k - k % 6
            for later in range(k + 1, group_start + 6):
                if group_start + later % 2 > k:
                    continue
                for lane_index in (0, 1):
                    column = BLOCK * block_column + 2 * later + lane_index
                    decision_new = lane_at(column, cycle + later - k)[2]
                    memory, _, slot = decision_address(column)
                    entries.append(Squashed(column, later, memory, slot, decisions[column], decision_new))
            return entries

        cycle = 0
        for iteration in range(1, max_iterations + 1):
            for block_column in range(BLOCK_COLUMNS):
                for k in range(CYCLES_PER_BLOCK_COLUMN):
                    for lane_index in (0, 1):
                        column = BLOCK * block_column + 2 * k + lane_index
                        (check_a, coef_a, pos_a, _), (check_b, coef_b, pos_b, _) = code.edges[column]
                        decision_old = decisions[column]
                        seen_a, seen_b, decision_new, deviations_a, deviations_b = lane_at(column, cycle)
                        if trace is not None:
                            trace.append(("lane", seen_a, seen_b, coef_a, coef_b, pos_a, pos_b,
                                          pack_intrinsic(slots[column], decision_old),
                                          decision_old, decision_new, deviations_a, deviations_b))
                        for check, coefficient, position, deviations in (
                                (check_a, coef_a, pos_a, deviations_a), (check_b, coef_b, pos_b, deviations_b)):
                            base = states[check]
                            state, was, now = check_update(base, False, False, coefficient, position,
                                                           decision_old, decision_new, deviations, candidates)
                            if trace is not None:
                                trace.append(("check", base, coefficient, position, decision_old, decision_new,
                                              deviations, state, was, now))
                            previous[check] = base
                            previous_cycle[check] = updated[check]
                            states[check] = state
                            updated[check] = cycle
                            count += now - was
                        decisions[column] = decision_new
                    if count == 0 and early_stop:
                        stop = (iteration, block_column, k, (k // 2) % 3)
                        squashed = squashed_columns(block_column, k, cycle)
                        return Result(decisions, list(states), True, iteration, stop, max_iterations, count,
                                      squashed)
                    cycle += 1
        return Result(decisions, list(states), count == 0, max_iterations, None, max_iterations, count)


# NEAR MISS
# IRQ_STATUS[3] of nbldpc_rev3: a frame that did not converge with a syndrome weight of 1 to the threshold
# (CONFIG[19:16]). A threshold of 0 never sets it.
NEAR_MISS_THRESHOLD_MAX = 15


def near_miss(converged, weight, threshold):
    if not 0 <= threshold <= NEAR_MISS_THRESHOLD_MAX:
        raise ValueError("near-miss threshold %d outside 0 to %d" % (threshold, NEAR_MISS_THRESHOLD_MAX))
    if not 0 <= weight <= CHECKS:
        raise ValueError("syndrome weight %d outside 0 to %d" % (weight, CHECKS))
    if converged and weight:
        raise ValueError("a converged frame leaves no check unsatisfied, weight %d given" % weight)
    return not converged and 1 <= weight <= threshold


def near_miss_mask(converged, weight):
    # bit t set where threshold t sets the event
    return sum(1 << threshold for threshold in range(NEAR_MISS_THRESHOLD_MAX + 1)
               if near_miss(converged, weight, threshold))


def decode(ingress_words, max_iterations=8, candidates=CANDIDATES, message_delay=MESSAGE_DELAY, code=None,
           trace=None, early_stop=True):
    return Decoder(candidates, message_delay, code).decode(ingress_words, max_iterations, trace, early_stop)
