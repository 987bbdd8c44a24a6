"""Bit-exact model of the matrix pipeline: window sum and loading in, whitening matrix out.

The arithmetic follows the specification, section Matrix pipeline. Every
value is an integer and every shift of a negative number floors.
"""

import math

TERMS = 16
SUM_BITS = 20
COEFFICIENT_BITS = 16

# term index of the real part of each off-diagonal entry (i, j), i > j
OFF_DIAGONAL = {(1, 0): 4, (2, 0): 6, (2, 1): 8, (3, 0): 10, (3, 1): 12, (3, 2): 14}

# reciprocal square root
ROOT_GUARD = 2
SEGMENT_BITS = 12

# datapath formats
SCHUR_BITS = 20
FACTOR_BITS = 17
INVERSE_BITS = 20
PARTIAL_BITS = 19
SQRT96 = 40132  # round(sqrt(96) * 2^12)


def signed(value, bits):
    """Two's complement reading of the low `bits` bits of value."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def root_value(normalized):
    """floor(2^(24 + ROOT_GUARD) / sqrt(normalized)), through two floors."""
    return math.isqrt((1 << (48 + 2 * ROOT_GUARD)) // normalized)


def root_table():
    """Entries 32 to 127 of the interpolation table: (base, slope)."""
    table = {}
    for index in range(32, 128):
        top = root_value(index << SEGMENT_BITS)
        bottom = root_value((index + 1) << SEGMENT_BITS)
        middle = root_value((2 * index + 1) << (SEGMENT_BITS - 1))
        base = (3 * top - bottom + 2 * middle + 2) >> 2
        table[index] = (base, top - bottom)
    return table


ROOT_TABLE = root_table()


def reciprocal_root(pivot):
    """Return (y, k) with y * 2^(k - 23) close to 2 / sqrt(pivot), pivot in 1..2^19-1."""
    shift = 0
    normalized = pivot
    while normalized < (1 << 17):
        normalized <<= 2
        shift += 1
    base, slope = ROOT_TABLE[normalized >> SEGMENT_BITS]
    offset = normalized & ((1 << SEGMENT_BITS) - 1)
    estimate = base - ((slope * offset) >> SEGMENT_BITS)
    return (estimate + (1 << (ROOT_GUARD - 1))) >> ROOT_GUARD, shift


def factorize(sum_terms, loading):
    """All intermediate values of one matrix, for the model and for debugging."""
    terms = [signed(t, SUM_BITS) for t in sum_terms]
    pivot = [(clamp(terms[i], 0, 65535) + (loading & 0xFFFF)) * 4 for i in range(4)]
    schur = {}
    for (i, j), t in OFF_DIAGONAL.items():
        schur[(i, j)] = [clamp(terms[t], -65535, 65535) * 4,
                         clamp(terms[t + 1], -65535, 65535) * 4]

    root = [0] * 4
    shift = [0] * 4
    factor = {}
    for j in range(4):
        root[j], shift[j] = reciprocal_root(clamp(pivot[j], 1, (1 << 19) - 1))
        scale = 18 - shift[j]
        for i in range(j + 1, 4):
            factor[(i, j)] = [saturate(round_shift(v * root[j], scale), FACTOR_BITS)
                              for v in schur[(i, j)]]
        for i in range(j + 1, 4):
            li = factor[(i, j)]
            square = li[0] * li[0] + li[1] * li[1]
            pivot[i] = saturate(round_shift(pivot[i] * 4096 - square, 12), SCHUR_BITS)
            for k in range(j + 1, i):
                lk = factor[(k, j)]
                real = li[0] * lk[0] + li[1] * lk[1]
                imaginary = li[1] * lk[0] - li[0] * lk[1]
                v = schur[(i, k)]
                schur[(i, k)] = [saturate(round_shift(v[0] * 4096 - real, 12), SCHUR_BITS),
                                 saturate(round_shift(v[1] * 4096 - imaginary, 12), SCHUR_BITS)]

    inverse = {}
    for j in range(4):
        inverse[(j, j)] = [saturate(round_shift(root[j] * SQRT96, 20 - shift[j]), INVERSE_BITS), 0]
    partial = {}
    for i in range(1, 4):
        for j in range(i - 1, -1, -1):
            real = 0
            imaginary = 0
            for k in range(j, i):
                l = factor[(i, k)]
                w = inverse[(k, j)]
                real -= l[0] * w[0] - l[1] * w[1]
                imaginary -= l[0] * w[1] + l[1] * w[0]
            scale = 17 - shift[i]
            partial[(i, j)] = [saturate(round_shift(real, scale), PARTIAL_BITS),
                               saturate(round_shift(imaginary, scale), PARTIAL_BITS)]
            inverse[(i, j)] = [saturate(round_shift(n * root[i], 13), INVERSE_BITS)
                               for n in partial[(i, j)]]
    return {"root": root, "shift": shift, "factor": factor, "partial": partial,
            "inverse": inverse}


def whitening_matrix(sum_terms, loading):
    """W of one window sum: 16 signed terms in the coefficient term order."""
    inverse = factorize(sum_terms, loading)["inverse"]
    out = [0] * TERMS
    for j in range(4):
        out[j] = saturate(round_shift(inverse[(j, j)][0], 4), COEFFICIENT_BITS)
    for (i, j), t in OFF_DIAGONAL.items():
        out[t] = saturate(round_shift(inverse[(i, j)][0], 4), COEFFICIENT_BITS)
        out[t + 1] = saturate(round_shift(inverse[(i, j)][1], 4), COEFFICIENT_BITS)
    return out


def pack_w(terms):
    """256-bit coefficient row, term t at [16 t + 15 : 16 t]."""
    row = 0
    for t, value in enumerate(terms):
        row |= (value & 0xFFFF) << (16 * t)
    return row


def pack_sum(terms):
    """320-bit window sum, term t at [20 t + 19 : 20 t]."""
    word = 0
    for t, value in enumerate(terms):
        word |= (value & 0xFFFFF) << (20 * t)
    return word


def unpack_sum(word):
    return [signed(word >> (20 * t), SUM_BITS) for t in range(TERMS)]


def unpack_w(row):
    return [signed(row >> (16 * t), COEFFICIENT_BITS) for t in range(TERMS)]
