#!/usr/bin/env python3
"""Accuracy of the fixed-point whitening matrix against floating point.

For each class of window sums the largest entry of |W C W^H - I| is given for
the model's W and for the exact W rounded to the coefficient format.
"""

import argparse
import os
import random
import sys

import numpy

sys.path.insert(0, os.path.dirname(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import generate  # noqa: E402
import matrix  # noqa: E402


def hermitian(terms, scale):
    a = numpy.zeros((4, 4), complex)
    for i in range(4):
        a[i, i] = terms[i] * scale
    for (i, j), t in matrix.OFF_DIAGONAL.items():
        a[i, j] = complex(terms[t], terms[t + 1]) * scale
        a[j, i] = a[i, j].conjugate()
    return a


def lower(terms, scale):
    w = numpy.zeros((4, 4), complex)
    for i in range(4):
        w[i, i] = terms[i] * scale
    for (i, j), t in matrix.OFF_DIAGONAL.items():
        w[i, j] = complex(terms[t], terms[t + 1]) * scale
    return w


def errors(terms, loading):
    covariance = (hermitian(terms, 1.0) + loading * numpy.eye(4)) / 96.0
    model = lower(matrix.whitening_matrix(terms, loading), 1.0 / 2048)
    exact = numpy.linalg.inv(numpy.linalg.cholesky(covariance))
    rounded = numpy.round(exact * 2048) / 2048
    identity = numpy.eye(4)
    model_error = numpy.abs(model @ covariance @ model.conj().T - identity).max()
    rounded_error = numpy.abs(rounded @ covariance @ rounded.conj().T - identity).max()
    return model_error, rounded_error, numpy.linalg.cond(covariance)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=500)
    parser.add_argument("--seed", type=int, default=5)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    classes = [
        ("four sources", 4, 96),
        ("three sources", 3, 96),
        ("two sources", 2, 96),
        ("one source", 1, 96),
        ("four sources", 4, 12),
        ("one source", 1, 12),
        ("four sources", 4, 0),
    ]
    print("%-14s %7s %10s %12s %12s %12s" % ("sums", "loading", "max cond", "mean model", "max model", "max rounded"))
    for name, rank, loading in classes:
        model_errors = []
        rounded_errors = []
        conditions = []
        for _ in range(args.count):
            terms = generate.correlated_sum(rng, rank, 10 ** rng.uniform(-0.3, 1.0))
            if loading == 0 and min(terms[:4]) == 0:
                continue
            model_error, rounded_error, condition = errors(terms, loading)
            model_errors.append(model_error)
            rounded_errors.append(rounded_error)
            conditions.append(condition)
        print("%-14s %7d %10.0f %12.4f %12.4f %12.4f" % (name, loading, max(conditions), numpy.mean(model_errors),
                                                       max(model_errors), max(rounded_errors)))
    zero = matrix.whitening_matrix([0] * 16, 0)
    print("zero sum, loading 0:", zero)
    full = generate.window_sum([[(-16, -16)] * 4] * 96)
    print("full-scale rank one, loading 0:", matrix.whitening_matrix(full, 0))


if __name__ == "__main__":
    main()
