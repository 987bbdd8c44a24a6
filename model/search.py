"""Bit-exact model of the soft detector: whitener, K-best search and LLR former.

The arithmetic follows the specification, sections Whitener, K-best search
and LLR former. Every value is a Python integer.
"""

LEVELS = [2 * n - 7 for n in range(8)]
ERROR_LIMIT = 8191
LLR_LIMIT = 15

# term index of W_ij in the coefficient row, (real, imaginary) for j < i
DIAGONAL_TERM = [0, 1, 2, 3]
OFF_DIAGONAL_TERM = {
    (1, 0): (4, 5),
    (2, 0): (6, 7),
    (2, 1): (8, 9),
    (3, 0): (10, 11),
    (3, 1): (12, 13),
    (3, 2): (14, 15),
}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_vector(vector):
    """Return [(I, Q)] for samples 0 to 3."""
    return [(signed(vector >> (16 * s), 8), signed(vector >> (16 * s + 8), 8))
            for s in range(4)]


def unpack_w(w_row):
    return [signed(w_row >> (16 * t), 16) for t in range(16)]


def unpack_priors(prior_row):
    """Return [carrier a, carrier b], eight unsigned priors each."""
    return [[(prior_row >> (64 * c + 8 * n)) & 0xFF for n in range(8)]
            for c in range(2)]


def w_entry(w_terms, i, j):
    """W_ij as (real, imaginary)."""
    if i == j:
        return w_terms[DIAGONAL_TERM[i]], 0
    real, imaginary = OFF_DIAGONAL_TERM[(i, j)]
    return w_terms[real], w_terms[imaginary]


def complex_sum(w_terms, i, x):
    """sum_{j < i} W_ij x_j for x = [(real, imaginary)]."""
    total_real = 0
    total_imaginary = 0
    for j in range(i):
        w_real, w_imaginary = w_entry(w_terms, i, j)
        x_real, x_imaginary = x[j]
        total_real += w_real * x_real - w_imaginary * x_imaginary
        total_imaginary += w_real * x_imaginary + w_imaginary * x_real
    return total_real, total_imaginary


def whiten(vector, w_row):
    """Return z as eight integers in layer order (I0, Q0, I1, ...), units 2^-7."""
    y = unpack_vector(vector)
    w_terms = unpack_w(w_row)
    z = []
    for i in range(4):
        off_real, off_imaginary = complex_sum(w_terms, i, y)
        diagonal = w_terms[DIAGONAL_TERM[i]]
        z.append((diagonal * y[i][0] + off_real + 8) >> 4)
        z.append((diagonal * y[i][1] + off_imaginary + 8) >> 4)
    return z


def child_cost(target, diagonal, n):
    error = target - diagonal * LEVELS[n]
    error = max(-ERROR_LIMIT, min(ERROR_LIMIT, error))
    return (error * error) >> 10


def layer_target(z, w_terms, layer, levels):
    """Target of a layer for a node whose earlier samples have the given level indices."""
    i = layer // 2
    x = [(LEVELS[levels[2 * j]], LEVELS[levels[2 * j + 1]]) for j in range(i)]
    interference = complex_sum(w_terms, i, x)
    return z[layer] - interference[layer % 2]


def kbest(z, w_terms, priors, candidates):
    """Return the final list [(metric, levels)] in rank order, levels as eight indices."""
    survivors = [(0, [])]
    for layer in range(8):
        i = layer // 2
        diagonal = w_terms[DIAGONAL_TERM[i]]
        prior = priors[i // 2]
        children = []
        for rank, (metric, levels) in enumerate(survivors):
            target = layer_target(z, w_terms, layer, levels)
            for n in range(8):
                child_metric = metric + child_cost(target, diagonal, n) + prior[n]
                children.append((child_metric, rank, n, levels + [n]))
        children.sort(key=lambda child: child[:3])
        survivors = [(child[0], child[3]) for child in children[:candidates]]
    return survivors


def gray(n):
    return n ^ (n >> 1)


def candidate_bits(levels):
    """The 24 bits of a candidate, bit 6 s + m being b_m of sample s."""
    bits = []
    for s in range(4):
        code = (gray(levels[2 * s]) << 3) | gray(levels[2 * s + 1])
        bits.extend((code >> m) & 1 for m in range(6))
    return bits


def llr_from_list(final_list):
    word = 0
    candidate_words = [(metric, candidate_bits(levels)) for metric, levels in final_list]
    for position in range(24):
        ones = [metric for metric, bits in candidate_words if bits[position]]
        zeros = [metric for metric, bits in candidate_words if not bits[position]]
        if not ones:
            llr = LLR_LIMIT
        elif not zeros:
            llr = -LLR_LIMIT
        else:
            llr = max(-LLR_LIMIT, min(LLR_LIMIT, (min(ones) - min(zeros)) >> 3))
        word |= (llr & 0x1F) << (5 * position)
    return word


def detect(vector, w_row, prior_row, candidates):
    """Return the 120-bit LLR word of one vector."""
    z = whiten(vector, w_row)
    final_list = kbest(z, unpack_w(w_row), unpack_priors(prior_row), candidates)
    return llr_from_list(final_list)
