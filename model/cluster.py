from matrix import whitening_matrix, pack_w
from search import detect

CANDIDATES = 2

PARTITIONS = 8
PAIRS = 8
LANES = 2
ROTATION_BEATS = 32
WINDOW_VECTORS = 96
BUFFER_VECTORS = 128
FIRST_OUTPUT_VECTOR = 96
FIRST_OUTPUT_BEAT = (FIRST_OUTPUT_VECTOR + BUFFER_VECTORS) * ROTATION_BEATS
DEFAULT_LOADING = 96
SUM_BITS = 20

# a stream whose length is a multiple of this repeats every output
STREAM_PERIOD_BEATS = 3 * WINDOW_VECTORS * ROTATION_BEATS


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def close_offset(partition, pair):
    return 12 * pair + partition + partition // 2


def hop_count(partition):
    return 4 - partition if partition < 4 else partition - 3


def slot(beat, lane):
    """Partition, pair and vector index of a lane in a beat counted from the alignment."""
    return 4 * lane + beat % 4, (beat // 4) % PAIRS, beat // ROTATION_BEATS


def slot_tag(partition, pair):
    return (partition << 3) | pair


def lane_word(tag, vector):
    return (tag << 64) | vector


def split_beat(word):
    """The two lanes of an eq_data word as (tag, vector)."""
    lanes = []
    for lane in range(LANES):
        field = (word >> (70 * lane)) & ((1 << 70) - 1)
        lanes.append((field >> 64, field & ((1 << 64) - 1)))
    return lanes


def join_beat(lanes):
    return sum(lane_word(tag, vector) << (70 * lane) for lane, (tag, vector) in enumerate(lanes))


def is_alignment_beat(word):
    (tag0, _), (tag1, _) = split_beat(word)
    return tag0 == slot_tag(0, 0) and tag1 == slot_tag(4, 0)


# residual and covariance

def components(vector):
    """I and Q of samples 0 to 3 as eight signed bytes, I first."""
    return [signed(vector >> (8 * position), 8) for position in range(8)]


def residual(vector):
    errors = [(component & 31) - 16 for component in components(vector)]
    return [(errors[2 * s], errors[2 * s + 1]) for s in range(4)]


OFF_DIAGONAL = [(1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2)]


def covariance_update(vector):
    e = residual(vector)
    terms = [e[i][0] * e[i][0] + e[i][1] * e[i][1] for i in range(4)]
    for i, j in OFF_DIAGONAL:
        terms.append(e[i][0] * e[j][0] + e[i][1] * e[j][1])
        terms.append(e[i][1] * e[j][0] - e[i][0] * e[j][1])
    return terms


def pack_sum(terms):
    word = 0
    for t, term in enumerate(terms):
        assert -(1 << (SUM_BITS - 1)) <= term < (1 << (SUM_BITS - 1))
        word |= (term & ((1 << SUM_BITS) - 1)) << (SUM_BITS * t)
    return word


# window schedule

def window_of(vector_index, offset):
    """Window that holds a vector of a pair; window 0 ends at the close offset."""
    if vector_index <= offset:
        return 0
    return (vector_index - offset + WINDOW_VECTORS - 1) // WINDOW_VECTORS


def window_vectors(window, offset):
    first = 0 if window == 0 else offset + WINDOW_VECTORS * (window - 1) + 1
    return range(first, offset + WINDOW_VECTORS * window + 1)


def close_beat(partition, pair, window):
    vector_index = close_offset(partition, pair) + WINDOW_VECTORS * window
    return ROTATION_BEATS * vector_index + 4 * pair + partition % 4


def sum_arrival(partition, pair, window):
    """Beat of a window's close plus the sum bus hops, which orders sums at the matrix pipeline."""
    return close_beat(partition, pair, window) + 2 * hop_count(partition)


def is_output_beat(beat):
    return beat >= FIRST_OUTPUT_BEAT


class Cluster:
    """The cluster from one alignment on, for a stream of valid beats.

    stream(beat) gives the eq_data word of a beat counted from the aligned
    beat, loading(partition, pair, window) the diagonal loading in force when
    that window's sum reaches the matrix pipeline, and priors[partition][pair]
    the 128-bit prior row.
    """

    def __init__(self, stream, priors, loading=lambda partition, pair, window: DEFAULT_LOADING,
                 candidates=CANDIDATES):
        self.stream = stream
        self.priors = priors
        self.loading = loading
        self.candidates = candidates
        self.sums = {}
        self.rows = {}

    def vector(self, partition, pair, vector_index):
        beat = ROTATION_BEATS * vector_index + 4 * pair + partition % 4
        return split_beat(self.stream(beat))[partition // 4][1]

    def window_sum(self, partition, pair, window):
        key = (partition, pair, window)
        if key not in self.sums:
            total = [0] * 16
            for vector_index in window_vectors(window, close_offset(partition, pair)):
                update = covariance_update(self.vector(partition, pair, vector_index))
                total = [a + b for a, b in zip(total, update)]
            pack_sum(total)
            self.sums[key] = total
        return self.sums[key]

    def coefficient_row(self, partition, pair, window):
        """The W row written for a window, which is never 0 (window 0 is not sent)."""
        assert window >= 1
        key = (partition, pair, window, self.loading(partition, pair, window))
        if key not in self.rows:
            terms = whitening_matrix(self.window_sum(partition, pair, window), key[3])
            self.rows[key] = pack_w(terms)
        return self.rows[key]

    def lane_output(self, beat, lane):
        """LLR word and tag leaving with a beat, or None when the lane is not output."""
        if not is_output_beat(beat):
            return None
        partition, pair, arrival = slot(beat, lane)
        outgoing = arrival - BUFFER_VECTORS
        window = window_of(outgoing, close_offset(partition, pair))
        llr = detect(self.vector(partition, pair, outgoing),
                     self.coefficient_row(partition, pair, window),
                     self.priors[partition][pair], self.candidates)
        return llr, slot_tag(partition, pair)

    def output(self, beat):
        """(llr_data, llr_tag) for the beat, or None while llr_valid is low."""
        lanes = [self.lane_output(beat, lane) for lane in range(LANES)]
        if lanes[0] is None:
            return None
        data = lanes[0][0] | (lanes[1][0] << 120)
        tag = lanes[0][1] | (lanes[1][1] << 6)
        return data, tag


def align(words):
    """Index of the beat that the spine head aligns on, among the valid beats after rst_n."""
    for index, word in enumerate(words):
        if is_alignment_beat(word):
            return index
    return None
