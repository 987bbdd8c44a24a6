#!/usr/bin/env python3
"""Window sums and expected coefficient rows for the matrix pipeline testbench of release 1.2.

The folder receives count.hex (the number of sums) and sums.hex, one sum a
line in hexadecimal, most significant field first:

=============  ====  =====================================================
Field          Bits  Meaning
=============  ====  =====================================================
case           4     index into CASES
kind           4     index into KINDS
flags          8     FLAG_* below
spacing        12    cycles from the previous sum's start, or from the
                     first cycle after a reset or a register access
reset at       8     cycle of the reset after the sum's first beat, or
                     before its packet's first beat with FLAG_FROM_PACKET
reset length   8     cycles of reset, 0 for none
bus            4     sum bus, 0 west and 1 east
tag            8     ``{partition, pair, parity}``
loading        16    in the sum's first beat
during         16    in the three other beats
between        16    from the cycle after the last beat to the next sum
sum            320   window sum, term t at ``[20 t + 19 : 20 t]``
w              256   expected coefficient row
=============  ====  =====================================================
"""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import generate  # noqa: E402
import matrix  # noqa: E402

CASES = ["sweep", "mixed", "loading", "reset", "overrun", "recovery"]
KINDS = ["random", "zero", "singular", "saturating", "out of range", "zero loading"]
ROUTES = [(0, 0), (0, 1), (1, 0), (1, 1)]

FLAG_UNDEFINED = 1
FLAG_OVERRUN = 2
FLAG_KEEP_BEATS = 4
FLAG_FROM_PACKET = 8
FLAG_DROPPED = 16

# resets: cycle, counted from the sum's first beat or back from its packet's first beat, length, whether the beats
# that fall into the reset are sent, and the spacing of the next sum from the first cycle after the reset
RESETS = [(0, False, 8, True, 0), (1, False, 1, True, 0), (1, False, 2, True, 0), (1, False, 3, False, 0),
          (2, False, 2, True, 1), (2, False, 1, False, 0), (3, False, 6, True, 0), (3, False, 1, False, 5),
          (4, False, 2, False, 0), (5, False, 1, False, 0), (13, False, 2, False, None), (14, False, 6, False, 0),
          (20, False, 1, False, 0), (26, False, 2, False, 2), (33, False, 1, False, 0), (38, False, 6, False, 0),
          (44, False, 1, False, 0), (2, True, 2, False, 0), (1, True, 1, False, 0)]

# spacing before a sum that starts with nothing in flight
QUIET = 100


def de_bruijn(symbols):
    """Cyclic sequence in which every ordered pair of 0..symbols-1 follows once."""
    sequence = []
    word = [0] * 3

    def extend(t, p):
        if t > 2:
            if 2 % p == 0:
                sequence.extend(word[1:p + 1])
            return
        word[t] = word[t - p]
        extend(t + 1, p)
        for j in range(word[t - p] + 1, symbols):
            word[t] = j
            extend(t + 1, t)

    extend(1, 1)
    return sequence


def rank_one_sum(rng):
    sample = [(rng.randrange(-16, 16), rng.randrange(-16, 16)) for _ in range(4)]
    return generate.window_sum([sample] * 96)


def saturating_sum(rng):
    """Terms and loading of a sum that drives a value of the datapath to the limit of its format."""
    # singular full-scale and tiny sums saturate only without loading
    choice = rng.randrange(4)
    if choice == 0:
        return generate.window_sum([[(-16, -16)] * 4] * 96), 0
    if choice == 1:
        return generate.window_sum([[(-16, -16), (15, 15), (-16, 15), (15, -16)]] * 96), 0
    if choice == 2:
        return generate.window_sum([[(1, 0), (0, 0), (0, 0), (0, 0)]] * 96), 0
    # off-diagonal far above the diagonal, so the factor and the pivots saturate at any loading
    terms = [rng.randrange(0, 4) for _ in range(4)] + [0] * 12
    for t in matrix.OFF_DIAGONAL.values():
        terms[t] = rng.choice([65535, -65535, 49152, -49152])
        terms[t + 1] = rng.choice([65535, -65535, 0])
    return terms, rng.choice([0, 96, 65535])


def out_of_range_sum(rng):
    limits = [-(1 << 19), (1 << 19) - 1, -65536, 65536, -65535, 65535, -1, 0]
    if rng.randrange(3) == 0:
        return [rng.randrange(-(1 << 19), 1 << 19) for _ in range(16)]
    return [rng.choice(limits) if rng.randrange(2) else rng.randrange(-(1 << 19), 1 << 19) for _ in range(16)]


def kind_sum(rng, kind):
    """Terms and loading of one sum of the given kind."""
    scale = 10 ** rng.uniform(-0.3, 1.0)
    if kind == "random":
        return generate.correlated_sum(rng, 4, scale), rng.choice([96, 96, 24, 500, rng.randrange(1, 1 << 16)])
    if kind == "zero":
        return [0] * 16, rng.choice([96, 65535, 1])
    if kind == "singular":
        if rng.randrange(2):
            return rank_one_sum(rng), rng.choice([1, 12])
        return generate.correlated_sum(rng, rng.randrange(1, 4), scale), rng.choice([1, 12])
    if kind == "saturating":
        return saturating_sum(rng)
    if kind == "out of range":
        return out_of_range_sum(rng), rng.randrange(1 << 16)
    choice = rng.randrange(4)
    if choice == 0:
        return [0] * 16, 0
    if choice == 1:
        return rank_one_sum(rng), 0
    return generate.correlated_sum(rng, rng.randrange(1, 5), scale), 0


def at_limit(values, bits):
    return any(v >= (1 << (bits - 1)) - 1 or v <= -(1 << (bits - 1)) for v in values)


def saturates(terms, loading, row):
    """Whether the factor, the partial rows, the inverse or the coefficients reach a limit of their format."""
    steps = matrix.factorize([t & 0xFFFFF for t in terms], loading)
    return (any(at_limit(v, matrix.FACTOR_BITS) for v in steps["factor"].values())
            or any(at_limit(v, matrix.PARTIAL_BITS) for v in steps["partial"].values())
            or any(at_limit(v, matrix.INVERSE_BITS) for v in steps["inverse"].values())
            or at_limit(matrix.unpack_w(row), matrix.COEFFICIENT_BITS))


def expected_row(terms, loading):
    return matrix.pack_w(matrix.whitening_matrix([t & 0xFFFFF for t in terms], loading))


class CaseFile:
    def __init__(self, rng):
        self.rng = rng
        self.lines = []
        self.kinds = {kind: [0, 0, 0] for kind in KINDS}

    def add(self, case, kind, terms, loading, spacing, route=None, flags=0, reset_at=0, reset_length=0,
            during=None, between=None):
        bus, east = route if route is not None else self.rng.choice(ROUTES)
        tag = ((4 * east + self.rng.randrange(4)) << 4) | (self.rng.randrange(8) << 1) | self.rng.randrange(2)
        during = loading if during is None else during
        between = loading if between is None else between
        row = expected_row(terms, loading)
        off_diagonal = [terms[t + part] for t in matrix.OFF_DIAGONAL.values() for part in (0, 1)]
        self.kinds[kind][0] += 1
        self.kinds[kind][1] += saturates(terms, loading, row)
        self.kinds[kind][2] += any(d < 0 or d > 65535 for d in terms[:4]) or any(abs(v) > 65535 for v in off_diagonal)
        fields = [(CASES.index(case), 1), (KINDS.index(kind), 1), (flags, 2), (spacing, 3), (reset_at, 2),
                  (reset_length, 2), (bus, 1), (tag, 2), (loading, 4), (during, 4), (between, 4),
                  (matrix.pack_sum(terms), 80), (row, 64)]
        self.lines.append("".join("%0*x" % (digits, value) for value, digits in fields))
        return row

    def write(self, folder):
        with open(os.path.join(folder, "sums.hex"), "w") as out:
            out.write("// generated by tests/unit/matrix/generate_1_2.py\n")
            out.write("\n".join(self.lines) + "\n")
        with open(os.path.join(folder, "count.hex"), "w") as out:
            out.write("%08x\n" % len(self.lines))


def sweep(cases, first, last):
    """Every spacing from first to last, each over every ordered pair of kinds and of routes."""
    kinds = de_bruijn(len(KINDS))
    routes = de_bruijn(len(ROUTES))
    length = math.lcm(len(kinds), len(routes))
    for spacing in range(first, last + 1):
        seen_kinds = set()
        seen_routes = set()
        for i in range(length):
            kind = KINDS[kinds[i % len(kinds)]]
            route = ROUTES[routes[i % len(routes)]]
            terms, loading = kind_sum(cases.rng, kind)
            cases.add("sweep", kind, terms, loading, 0 if not cases.lines else spacing, route)
            if i > 0:
                seen_kinds.add((kinds[(i - 1) % len(kinds)], kinds[i % len(kinds)]))
                seen_routes.add((routes[(i - 1) % len(routes)], routes[i % len(routes)]))
        assert len(seen_kinds) == len(KINDS) ** 2 and len(seen_routes) == len(ROUTES) ** 2
    return length


def mixed_spacing(rng, minimum, latency, previous):
    while True:
        choice = rng.randrange(10)
        if choice < 4:
            spacing = minimum + rng.randrange(4)
        elif choice < 7:
            spacing = rng.randrange(minimum, latency + 16)
        elif choice < 9:
            spacing = rng.randrange(latency + 16, 200)
        else:
            spacing = rng.randrange(200, 1000)
        if spacing != previous:
            return spacing


def mixed(cases, case, count, minimum, latency):
    spacing = None
    for _ in range(count):
        spacing = mixed_spacing(cases.rng, minimum, latency, spacing)
        kind = cases.rng.choice(KINDS)
        terms, loading = kind_sum(cases.rng, kind)
        cases.add(case, kind, terms, loading, spacing)


def loading_changes(cases, count, minimum):
    """Loading that differs in the beats after the first and between sums, each value changing W."""
    rng = cases.rng
    values = [0, 1, 12, 96, 500, 65535]
    before = None
    for _ in range(count):
        while True:
            kind = rng.choice(["random", "singular", "zero", "zero loading"])
            terms, loading = kind_sum(rng, kind)
            loading = rng.choice(values + [rng.randrange(1 << 16)]) if kind != "zero loading" else 0
            during = rng.choice(values + [rng.randrange(1 << 16)])
            between = rng.choice(values + [rng.randrange(1 << 16)])
            row = expected_row(terms, loading)
            others = [during, between] + ([before] if before is not None else [])
            if all(other != loading and expected_row(terms, other) != row for other in others):
                break
        spacing = rng.choice([minimum, minimum, minimum + 1, rng.randrange(minimum, 90)])
        cases.add("loading", kind, terms, loading, spacing, during=during, between=between)
        before = between


def resets(cases, minimum):
    """A reset at each step of the schedule, the next sum mostly in the first cycle after it."""
    rng = cases.rng
    for step, from_packet, length, keep, after in RESETS:
        flags = FLAG_DROPPED | (FLAG_FROM_PACKET if from_packet else 0) | (FLAG_KEEP_BEATS if keep else 0)
        kind = rng.choice(KINDS)
        terms, loading = kind_sum(rng, kind)
        cases.add("reset", kind, terms, loading, QUIET, flags=flags, reset_at=step, reset_length=length)
        for spacing in (minimum if after is None else after, minimum):
            kind = rng.choice(KINDS)
            terms, loading = kind_sum(rng, kind)
            cases.add("reset", kind, terms, loading, spacing)

    # two sums in flight at one reset
    for spacing in (QUIET, minimum):
        kind = rng.choice(KINDS)
        terms, loading = kind_sum(rng, kind)
        reset = (10, 1) if spacing == minimum else (0, 0)
        cases.add("reset", kind, terms, loading, spacing, flags=FLAG_DROPPED, reset_at=reset[0],
                  reset_length=reset[1])
    kind = rng.choice(KINDS)
    terms, loading = kind_sum(rng, kind)
    cases.add("reset", kind, terms, loading, 0)


def overrun(cases, minimum):
    """One sum a cycle too early after its predecessor; the coefficients of both are undefined."""
    for spacing, flags in ((QUIET, FLAG_UNDEFINED), (minimum - 1, FLAG_UNDEFINED | FLAG_OVERRUN)):
        kind = cases.rng.choice(KINDS)
        terms, loading = kind_sum(cases.rng, kind)
        cases.add("overrun", kind, terms, loading, spacing, flags=flags)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--spacing", type=int, default=31, help="smallest spacing that the pipeline accepts")
    parser.add_argument("--latency", type=int, default=49)
    parser.add_argument("--last", type=int, help="largest spacing of the sweep, by default the latency + 12")
    parser.add_argument("--mixed", type=int, default=500)
    parser.add_argument("--loading", type=int, default=200)
    parser.add_argument("--recovery", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    last = args.latency + 12 if args.last is None else args.last
    if args.spacing < 5 or last < args.spacing:
        parser.error("the sweep needs 5 <= spacing <= last")

    cases = CaseFile(random.Random(args.seed))
    per_spacing = sweep(cases, args.spacing, last)
    mixed(cases, "mixed", args.mixed, args.spacing, args.latency)
    loading_changes(cases, args.loading, args.spacing)
    resets(cases, args.spacing)
    overrun(cases, args.spacing)
    mixed(cases, "recovery", args.recovery, args.spacing, args.latency)
    cases.write(args.folder)
    print("%d sums: sweep of spacings %d to %d with %d sums each, %d mixed, %d loading, %d reset, 2 overrun, "
          "%d recovery" % (len(cases.lines), args.spacing, last, per_spacing, args.mixed, args.loading,
                           3 * len(RESETS) + 3, args.recovery))
    for kind, (count, saturated, clamped) in cases.kinds.items():
        print("%-12s  %5d sums, %5d with a value at its limit, %5d with a term outside its clamp"
              % (kind, count, saturated, clamped))


if __name__ == "__main__":
    main()
