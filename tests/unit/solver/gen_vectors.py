#!/usr/bin/env python3
"""Solver unit vectors from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from kourou_model import codec, gf, solver  # noqa: E402


def corrupt(codeword, errors, erasures, rng):
    positions = rng.sample(range(codec.N), errors + erasures)
    erased = sorted(positions[:erasures])
    received = list(codeword)
    for p in positions[erasures:]:
        received[p] ^= rng.randrange(1, 256)
    for p in erased:
        received[p] ^= rng.randrange(0, 256)
    return received, erased


def scaled_equal(a, b):
    # equal up to a nonzero factor
    pivot = next(i for i, c in enumerate(b) if c)
    if a[pivot] == 0:
        return False
    factor = gf.div(a[pivot], b[pivot])
    return all(x == gf.mul(y, factor) for x, y in zip(a, b))


def make_case(rng, kind):
    data = [rng.randrange(256) for _ in range(codec.K)]
    codeword = codec.encode(data)
    if kind == "random":
        syndromes = [rng.randrange(256) for _ in range(codec.PARITY)]
        erased = sorted(rng.sample(range(codec.N), rng.randrange(0, 33)))
        return syndromes, erased
    erasures = rng.randrange(0, 33)
    if kind == "within":
        errors = rng.randrange(0, (codec.PARITY - erasures) // 2 + 1)
    else:
        low = (codec.PARITY - erasures) // 2 + 1
        errors = rng.randrange(low, low + 8)
        errors = min(errors, codec.N - erasures)
    if kind == "erasures only":
        erasures = 32
        errors = 0
    received, erased = corrupt(codeword, errors, erasures, rng)
    return codec.syndromes_horner(received), erased


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--cases", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    kinds = ["within"] * 6 + ["beyond"] * 3 + ["random", "erasures only"]
    lines = []
    counts = {}
    for index in range(arguments.cases):
        kind = kinds[index % len(kinds)] if index else "within"
        syndromes, erased = make_case(rng, kind)
        if index == 0:
            syndromes = [0] * codec.PARITY
            erased = []
        result = solver.ribm(syndromes, erased)
        plain = solver.berlekamp_massey(syndromes, erased)

        # the array must agree with plain BM before its registers are used as reference
        assert result.length == plain.length and result.degree == plain.degree
        assert scaled_equal(result.locator, plain.locator)
        counts[kind] = counts.get(kind, 0) + 1
        words = [len(erased)] + syndromes + erased + result.locator + result.evaluator
        words += [result.degree, result.length, result.erasures]
        lines.append(" ".join("%02x" % w for w in words))

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write("%x\n" % len(lines))
        handle.write("\n".join(lines) + "\n")
    print("gen_vectors: %d cases %s -> %s" % (len(lines), counts, arguments.output))


if __name__ == "__main__":
    main()
