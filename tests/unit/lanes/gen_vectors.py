#!/usr/bin/env python3
"""Chien/Forney lane unit vectors from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from kourou_model import chien, codec, solver  # noqa: E402


def received_word(rng, errors, erasures=()):
    data = [rng.randrange(256) for _ in range(codec.K)]
    received = codec.encode(data)
    for p in errors:
        received[p] ^= rng.randrange(1, 256)
    for p in erasures:
        received[p] ^= rng.randrange(0, 256)
    return received


def case(rng, kind, index):
    erased = []
    if kind == "single":
        errors = [index % codec.N]
    elif kind == "within":
        erasures = rng.randrange(0, 33)
        count = rng.randrange(0, (codec.PARITY - erasures) // 2 + 1)
        positions = rng.sample(range(codec.N), count + erasures)
        errors = positions[:count]
        erased = sorted(positions[count:])
    elif kind == "beyond":
        errors = rng.sample(range(codec.N), rng.randrange(17, 40))
    elif kind == "edges":
        errors = [0, 1, 2, 3, 251, 252, 253, 254]
    elif kind == "burst":
        first = rng.randrange(0, codec.N - 16)
        errors = list(range(first, first + 16))
    elif kind == "aligned burst":
        first = 4 * rng.randrange(0, 59)
        errors = list(range(first, first + 16))
    elif kind == "erasures only":
        erased = sorted(rng.sample(range(codec.N), 32))
        errors = []
    else:
        errors = []
    received = received_word(rng, errors, erased)
    result = solver.ribm(codec.syndromes_horner(received), erased)
    found = chien.search(result)
    corrected = list(received)
    for p, value in found:
        corrected[p] ^= value
    unused = rng.randrange(256)
    words = [rng.randrange(8), rng.randrange(3), rng.randrange(2)]
    words += result.locator + result.evaluator
    words += [result.degree, result.length, result.erasures, len(found), sum(1 for _, v in found if v)]
    words += received + [unused] + corrected + [unused]
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=2)
    parser.add_argument("--random", type=int, default=120)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    plan = [("none", 1), ("edges", 2), ("single", codec.N), ("erasures only", 6), ("burst", 12),
            ("aligned burst", 12), ("within", arguments.random), ("beyond", arguments.random // 3)]
    lines = []
    for kind, count in plan:
        for index in range(count):
            lines.append(" ".join("%02x" % w for w in case(rng, kind, index)))
        print("gen_vectors: %d %s cases" % (count, kind))

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write("%x\n" % len(lines))
        handle.write("\n".join(lines) + "\n")
    print("gen_vectors: %d cases -> %s" % (len(lines), arguments.output))


if __name__ == "__main__":
    main()
