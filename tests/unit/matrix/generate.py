#!/usr/bin/env python3
"""Packets and expected coefficient rows for the matrix pipeline testbench.

Each output line holds, in hexadecimal: the start interval to the previous
packet (8 bits), the bus (4 bits), the tag (8 bits), the loading (16 bits),
the window sum (320 bits) and the expected W row (256 bits).
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import matrix  # noqa: E402

OFF_DIAGONAL = matrix.OFF_DIAGONAL


def window_sum(residuals):
    terms = [0] * 16
    for e in residuals:
        for i in range(4):
            terms[i] += e[i][0] ** 2 + e[i][1] ** 2
        for (i, j), t in OFF_DIAGONAL.items():
            terms[t] += e[i][0] * e[j][0] + e[i][1] * e[j][1]
            terms[t + 1] += e[i][1] * e[j][0] - e[i][0] * e[j][1]
    return terms


def limit(value):
    return max(-16, min(15, int(round(value))))


def correlated_sum(rng, rank, scale):
    """96 residuals drawn from `rank` complex sources mixed into four components."""
    mixing = [[(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(rank)] for _ in range(4)]
    residuals = []
    for _ in range(96):
        source = [(rng.gauss(0, scale), rng.gauss(0, scale)) for _ in range(rank)]
        sample = []
        for i in range(4):
            re = sum(m[0] * s[0] - m[1] * s[1] for m, s in zip(mixing[i], source))
            im = sum(m[0] * s[1] + m[1] * s[0] for m, s in zip(mixing[i], source))
            sample.append((limit(re), limit(im)))
        residuals.append(sample)
    return window_sum(residuals)


def extreme_sum(rng):
    choice = rng.randrange(4)
    if choice == 0:
        return window_sum([[(-16, -16)] * 4] * 96)
    if choice == 1:
        return window_sum([[(-16, -16), (15, 15), (-16, 15), (15, -16)]] * 96)
    if choice == 2:
        return window_sum([[(1, 0), (0, 0), (0, 0), (0, 0)]] * 96)
    return [rng.choice([-(1 << 19), (1 << 19) - 1, 65535, -65535, 0]) for _ in range(16)]


def case(rng, kind):
    if kind == "random":
        return correlated_sum(rng, 4, 10 ** rng.uniform(-0.3, 1.0)), rng.choice([96, 96, 24, 500])
    if kind == "singular":
        return correlated_sum(rng, rng.randrange(1, 4), 10 ** rng.uniform(-0.3, 1.0)), rng.choice([0, 0, 1, 12])
    if kind == "zero":
        return [0] * 16, rng.choice([0, 96, 65535])
    if kind == "extreme":
        return extreme_sum(rng), rng.choice([0, 96, 65535])
    return [rng.randrange(-(1 << 19), 1 << 19) for _ in range(16)], rng.randrange(1 << 16)


def interval(rng, index):
    if index % 50 < 20:
        return 16
    if index % 50 < 30:
        return 16 + index % 50 - 20
    return rng.randrange(16, 90)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("output")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    kinds = ["random"] * 6 + ["singular"] * 2 + ["zero", "extreme", "garbage"]
    with open(args.output, "w") as out:
        for index in range(args.count):
            terms, loading = case(rng, rng.choice(kinds))
            partition = rng.randrange(8)
            tag = (partition << 4) | (rng.randrange(8) << 1) | rng.randrange(2)
            bus = 1 if partition >= 4 else 0
            row = matrix.pack_w(matrix.whitening_matrix([t & 0xFFFFF for t in terms], loading))
            word = matrix.pack_sum(terms)
            out.write("%02x%01x%02x%04x%080x%064x\n" % (interval(rng, index), bus, tag, loading, word, row))


if __name__ == "__main__":
    main()
