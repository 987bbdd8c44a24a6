#!/usr/bin/env python3
"""Largest magnitudes of the search's intermediate values over a folder of detector cases.

Usage: search_bounds.py FOLDER [--candidates K]

FOLDER holds a stimulus.hex of generate_cases.py or directed_cases.py. Each figure is printed
with the bound that the width of release 1.1 takes from the arithmetic, and the script exits 1
if a figure exceeds its bound. The counts below the figures show how often the cases reach the
saturations, clamps and ties.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import search  # noqa: E402

BOUNDS = {
    "level product |W_ii a|": 229376,
    "difference, layers 0 and 1": 491520,
    "difference, layers 2 to 7": 491519,
    "value before the level term": 3670016,
    "target before the clamp": 3211264,
    "child of the best parent": 65775,
    "relative survivor metric": 65775,
}


def search_figures(vector, w_row, prior_row, candidates, figures, counts):
    z = search.whiten(vector, w_row)
    w_terms = search.unpack_w(w_row)
    priors = search.unpack_priors(prior_row)

    def note(name, value):
        figures[name] = max(figures.get(name, 0), abs(value))

    def count(name, condition=True):
        counts[name] = counts.get(name, 0) + (1 if condition else 0)

    survivors = [(0, [])]
    for layer in range(8):
        i = layer // 2
        diagonal = w_terms[search.DIAGONAL_TERM[i]]
        prior = priors[i // 2]
        best = survivors[0][0]
        children = []
        for rank, (metric, levels) in enumerate(survivors):
            target = search.layer_target(z, w_terms, layer, levels)
            note("target before the clamp", target)
            if layer > 1:
                count("carried targets", True)
                count("carried targets beyond the clamp", abs(target) > 262143)
            if layer > 0 and layer % 2 == 0:
                note("value before the level term", search.layer_target(z, w_terms, layer, levels[:-1] + [0]))
            for n in range(8):
                product = diagonal * search.LEVELS[n]
                note("level product |W_ii a|", product)
                if layer < 2:
                    note("difference, layers 0 and 1", target - product)
                else:
                    note("difference, layers 2 to 7", max(-262143, min(262143, target)) - product)
                cost = search.child_cost(target, diagonal, n)
                child = metric - best + cost + prior[n]
                count("children", True)
                count("children with a saturated error", abs(target - product) > search.ERROR_LIMIT)
                count("children above 131,071", child > 131071)
                if rank == 0:
                    note("child of the best parent", child)
                children.append((metric + cost + prior[n], rank, n, levels + [n]))
        children.sort(key=lambda child: child[:3])
        count("layers with a tie across the last survivor", children[candidates - 1][0] == children[candidates][0])
        count("layers with tied survivors", any(children[k][0] == children[k + 1][0] for k in range(candidates - 1)))
        survivors = [(child[0], child[3]) for child in children[:candidates]]
        for metric, _ in survivors:
            note("relative survivor metric", metric - survivors[0][0])
    for metric, _ in survivors[1:]:
        distance = metric - survivors[0][0]
        count("final distances 113 to 135", 113 <= distance <= 135)
        count("final distances of 136 or more", distance >= 136)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--candidates", type=int, default=2)
    arguments = parser.parse_args()

    figures = {}
    counts = {}
    with open(os.path.join(arguments.folder, "stimulus.hex")) as handle:
        for line in handle:
            if line.startswith("//") or not line.strip():
                continue
            word = int(line, 16)
            vector = word & ((1 << 64) - 1)
            w_row = (word >> 64) & ((1 << 256) - 1)
            priors = (word >> 320) & ((1 << 128) - 1)
            search_figures(vector, w_row, priors, arguments.candidates, figures, counts)

    failed = False
    for name, bound in BOUNDS.items():
        flag = "" if figures[name] <= bound else "  EXCEEDS"
        failed = failed or bool(flag)
        print("%-32s %9d  bound %9d%s" % (name, figures[name], bound, flag))
    print()
    for name, value in counts.items():
        print("%-44s %9d" % (name, value))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
