import os

# Single-threaded numpy keeps the model runs within their core budget.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

POLYNOMIAL = 0b10011
ORDER = 16


def _tables():
    exp = [0] * 30
    log = [0] * ORDER
    value = 1
    for power in range(15):
        exp[power] = value
        exp[power + 15] = value
        log[value] = power
        value <<= 1
        if value & ORDER:
            value ^= POLYNOMIAL
    return exp, log


EXP, LOG = _tables()

# FULL TABLES
MUL = [[0 if a == 0 or b == 0 else EXP[LOG[a] + LOG[b]] for b in range(ORDER)] for a in range(ORDER)]
INV = [0] + [EXP[(15 - LOG[a]) % 15] for a in range(1, ORDER)]
DIV = [[MUL[a][INV[b]] if b else None for b in range(ORDER)] for a in range(ORDER)]


def add(a, b):
    return a ^ b


def mul(a, b):
    return MUL[a][b]


def inv(a):
    if a == 0:
        raise ZeroDivisionError("GF(16) inverse of 0")
    return INV[a]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("GF(16) division by 0")
    return MUL[a][INV[b]]


def matrix_inverse(matrix):
    table = np.array(MUL, dtype=np.uint8)
    inverse_table = np.array(INV, dtype=np.uint8)
    size = len(matrix)
    work = np.concatenate([np.array(matrix, dtype=np.uint8), np.eye(size, dtype=np.uint8)], axis=1)
    for column in range(size):
        pivots = np.nonzero(work[column:, column])[0]
        if len(pivots) == 0:
            return None
        pivot = column + pivots[0]
        if pivot != column:
            work[[column, pivot]] = work[[pivot, column]]
        work[column] = table[inverse_table[work[column, column]], work[column]]
        factors = work[:, column].copy()
        factors[column] = 0
        rows = np.nonzero(factors)[0]
        if len(rows):
            work[rows] ^= table[factors[rows][:, None], work[column][None, :]]
    return work[:, size:]


def matrix_vector(matrix, vector):
    table = np.array(MUL, dtype=np.uint8)
    products = table[np.asarray(matrix, dtype=np.uint8), np.asarray(vector, dtype=np.uint8)[None, :]]
    return np.bitwise_xor.reduce(products, axis=1)
