#!/usr/bin/env python3
# Testbench scenario generator

import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from kourou_model import cases, casefile, stream  # noqa: E402
from kourou_model.stream import Config  # noqa: E402

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
SIZE_LIMIT = 3 * 1024 * 1024


def workload(rng):
    return [cases.workload_block(rng, i) for i in range(6)]


def latency(rng):
    return cases.latency_blocks(rng)


def depths(rng):
    scenarios = []

    # depth 1 has no retries
    config = Config(depth=1, span=1, cap=32, round_limit=15)
    scenarios.append(cases.random_block(rng, "depth 1 clean", config, [0]))
    scenarios.append(cases.random_block(rng, "depth 1 correctable", Config(1, 2, 0, 1), [12]))
    scenarios.append(cases.random_block(rng, "depth 1 limit", Config(1, 3, 32, 15), [16]))
    scenarios.append(cases.random_block(rng, "depth 1 uncorrectable", Config(1, 3, 32, 1), [24]))

    # clean, mixed, retry and retry with retries disabled
    for index, depth in enumerate((2, 3, 4, 5, 8)):
        span = index % 3 + 1
        other_span = (index + 1) % 3 + 1
        scenarios.append(cases.random_block(rng, "depth %d clean" % depth, Config(depth, other_span, 32, 15),
                                            [0] * depth))
        counts = [rng.randrange(0, 17) for _ in range(depth - 1)] + [rng.randrange(17, 41)]
        scenarios.append(cases.random_block(rng, "depth %d mixed" % depth, Config(depth, span, 32, 1), counts))
        uncorrectable = depth - 1 if depth >= 4 else None
        retry = cases.retry_block(rng, "depth %d retry" % depth, Config(depth, span, 32, 15), uncorrectable)
        scenarios.append(retry)
        for name, config in (("cap 0", Config(depth, other_span, 0, 15)),
                             ("limit 1", Config(depth, span, 32, 1))):
            scenarios.append(cases.Scenario(name="depth %d retry %s" % (depth, name), config=config,
                                            received=retry.received, original=retry.original))
    return scenarios


def lengths(rng):
    scenarios = []
    for depth in (1, 4, 8):
        config = Config(depth=depth, span=1, cap=32, round_limit=4)
        size = 255 * depth

        def normal(name):
            counts = [rng.randrange(0, 12) for _ in range(depth)]
            return cases.random_block(rng, "depth %d %s" % (depth, name), config, counts)
        scenarios += [
            normal("normal first"),
            cases.short_scenario(rng, "depth %d short of one byte" % depth, config, 1),
            normal("normal after short"),
            cases.long_scenario(rng, "depth %d long, tail 1" % depth, config, 1),
            cases.short_scenario(rng, "depth %d short by one" % depth, config, size - 1),
            cases.long_scenario(rng, "depth %d long, tail 37" % depth, config, 37),
            cases.short_scenario(rng, "depth %d short half" % depth, config, size // 2),
            normal("normal last"),
        ]
    return scenarios


def review(rng):
    scenarios = [cases.review_r1(rng)]
    scenarios += cases.review_r5(rng)
    scenarios += cases.review_r6_errors(rng)
    scenarios += cases.review_r6_erasures(rng)
    scenarios += cases.review_r7(rng)
    scenarios.append(cases.review_r9(rng))
    scenarios.append(cases.review_r11_edges(rng))
    scenarios.append(cases.review_r11_alias(rng))
    scenarios += cases.review_r12(rng)
    scenarios.append(cases.skip_rule(rng))
    scenarios.append(cases.degree_below_length(rng))
    return scenarios


def halves(rng):
    return cases.review_r2(rng)


def smoke(rng):
    config = Config(depth=2, span=1, cap=32, round_limit=4)
    return [cases.random_block(rng, "smoke clean", config, [0, 0]),
            cases.random_block(rng, "smoke errors", config, [3, 2])]


def stress(rng):
    scenarios = []

    # depth 8, three to seven codewords failing round 1, retries into rounds 3 and 4
    config = Config(depth=8, span=1, cap=32, round_limit=4)
    for index, pattern in enumerate(("source second third lost lost third second source",
                                     "source second third lost lost lost third second",
                                     "source second third lost alone alone alone alone",
                                     "source second third lost alone lost lost second",
                                     "source second third lost alone alone lost alone")):
        scenarios.append(cases.chain_block(rng, "stress depth 8 #%d" % index, config, pattern.split()))

    # depth 4, codeword 1 recovered in round 2 and codeword 2 retried in round 3
    config = Config(depth=4, span=1, cap=32, round_limit=4)
    for index in range(6):
        last = "third" if index % 2 else "retried"
        scenarios.append(cases.chain_block(rng, "stress depth 4 #%d" % index, config,
                                           ["source", "second", last, "alone"]))
    return scenarios


def history(result):
    # codewords attempted in each round, + for a success and - for a failure
    rounds = []
    for number in range(1, result.rounds + 1):
        attempts = ["%d%s" % (a.codeword, "+" if a.success else "-") for a in result.attempts if a.round == number]
        rounds.append("r%d %s" % (number, " ".join(attempts) if attempts else "none"))
    return ", ".join(rounds)


SCENARIOS = (
    ("smoke.hex", smoke, 1),
    ("workload.hex", workload, 2),
    ("latency.hex", latency, 3),
    ("depths.hex", depths, 4),
    ("lengths.hex", lengths, 5),
    ("review.hex", review, 6),
    ("stress.hex", stress, 7),
    ("halves.hex", halves, 8),
)


def cross_check(path, blocks):
    # read the file back and decode its input again with the plain BM solver
    for (config, beats, output, statistics), block in zip(casefile.read(path), blocks):
        framed = stream.frame(beats, config)
        if len(framed) != 1:
            raise SystemExit("%s: block framed as %d blocks" % (path, len(framed)))
        again = stream.decode(framed[0], form="bm")
        if again.output != output or casefile.block_words(again)[-7:] != statistics:
            raise SystemExit("%s: BM solver disagrees with the file" % path)


def main(output=CASES_DIR):
    os.makedirs(output, exist_ok=True)
    total = 0
    for file_name, builder, seed in SCENARIOS:
        print("%s:" % file_name, flush=True)
        blocks = []
        for case in builder(random.Random(seed)):
            block = case.block()
            blocks.append(block)
            print("  %-28s depth %d span %d cap %2d limit %2d  %-6s  failed %d  corrected %d/%3d  "
                  "retries %d  rounds %d" % (case.name, block.depth, block.config.span, block.config.cap,
                                              block.config.round_limit, block.kind, block.failed_codewords,
                                              block.corrected_codewords, block.corrected_symbols,
                                              block.retries, block.rounds), flush=True)
            if block.rounds > 2:
                print("    %s" % history(block.result), flush=True)
        path = os.path.join(output, file_name)
        words = casefile.write(path, blocks)
        cross_check(path, blocks)
        size = os.path.getsize(path)
        total += size
        print("  %d blocks, %d words, %d bytes, checked against the BM solver" % (len(blocks), words, size))
    print("total %d bytes in %s" % (total, os.path.normpath(output)))
    if total > SIZE_LIMIT:
        raise SystemExit("scenario files exceed 3 MB")


if __name__ == "__main__":
    main(*sys.argv[1:2])
