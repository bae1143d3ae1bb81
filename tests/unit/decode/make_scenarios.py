#!/usr/bin/env python3
"""Write the decode control scenarios for tb_decode_control.sv into build/unit/decode/."""

import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from kourou_model import codec, decoder  # noqa: E402

OUTPUT = os.path.join(ROOT, "build", "unit", "decode")
N = codec.N


def retry_block(received, depth, span, cap, limit):
    """Decode one block with the model and return its attempts and failure flags."""
    block = decoder.decode_block(received, span, cap, limit)
    return block.attempts, block.flags


def make_block(rng, depth, burst_start=None, burst_length=0, extra=None, unused_random=True):
    """Encode random codewords and add a burst in transmission order plus extra errors."""
    codewords = [codec.encode([rng.randrange(256) for _ in range(codec.K)]) for _ in range(depth)]
    received = [list(word) for word in codewords]
    if burst_start is not None:
        for k in range(burst_start, min(burst_start + burst_length, N * depth)):
            received[k % depth][k // depth] ^= rng.randrange(1, 256)
    for c, count in (extra or {}).items():
        positions = rng.sample(range(N), count)
        for p in positions:
            received[c][p] ^= rng.randrange(1, 256)
    return received


class Scenario:
    def __init__(self, name):
        self.name = name
        self.blocks = []
        self.attempts = []
        self.history = []

    def add(self, rng, received, depth, span, cap, limit, short=False, arrival=0):
        words = []
        for c in range(8):
            if c < len(received):
                unused = rng.randrange(256)
                words.extend(codec.words_of(received[c], unused))
            else:
                words.extend(rng.randrange(1 << 32) for _ in range(64))
        rows = []
        for c in range(8):
            if c < depth and not short:
                rows.extend(codec.syndrome_rows(codec.syndromes_from_words(words[64 * c:64 * c + 64])))
            else:
                rows.extend([0] * 4)
        block_index = len(self.blocks)
        map_rows = [0] * 256
        scans = 0
        if short:
            attempts, flags = [], (1 << depth) - 1
        else:
            block = decoder.decode_block(received, span, cap, limit)
            attempts, flags = block.attempts, block.flags
            scans = sum(1 for a in attempts if a.round > 1)
            scans += sum(1 for _, _, reason in block.skipped if reason == "same set")
            self.history.append(block)
            if depth > 1:
                for c in range(depth):
                    for p in range(N):
                        map_rows[p] |= (int(block.corrected[c][p]) << c) | (int(block.erased[c][p]) << (8 + c))
        failed = bin(flags).count("1")
        good = [a for a in attempts if a.success]
        corrected_codewords = sum(1 for a in good if a.changed)
        corrected_symbols = sum(a.changed for a in good)
        retries = sum(1 for a in attempts if a.round > 1)
        self.blocks.append((depth, span, cap, limit, int(short), arrival, words, rows, map_rows,
                            (flags, failed, corrected_codewords, corrected_symbols, retries, scans)))
        for a in attempts:
            self.attempts.append((block_index, a))
        return attempts, flags

    def write(self):
        os.makedirs(OUTPUT, exist_ok=True)
        path = os.path.join(OUTPUT, self.name + ".txt")
        with open(path, "w") as out:
            out.write("%d\n" % len(self.blocks))
            for depth, span, cap, limit, short, arrival, words, rows, map_rows, expect in self.blocks:
                out.write("%d %d %d %d %d %d\n" % (depth, span, cap, limit, short, arrival))
                out.write(" ".join("%08x" % w for w in words) + "\n")
                out.write(" ".join("%016x" % r for r in rows) + "\n")
                out.write(" ".join("%04x" % r for r in map_rows) + "\n")
                out.write("%d %d %d %d %d %d\n" % expect)
            out.write("%d\n" % len(self.attempts))
            for block_index, a in self.attempts:
                out.write("%d %d %d %d %s\n" % (block_index, a.round, a.codeword, len(a.erasures),
                                             " ".join(str(p) for p in a.erasures)))
                out.write("%d %d %d %d %d %d %d %s\n" % (
                    a.roots, a.changed, a.degree, a.length, len(a.erasures), int(a.success),
                    len(a.corrections), " ".join("%d %d" % fix for fix in a.corrections)))
        print("wrote %s: %d blocks, %d attempts" % (path, len(self.blocks), len(self.attempts)))


def describe(attempts, flags):
    rounds = " ".join("%s%d%s/%d" % ("r%d:" % a.round if a.round > 1 else "", a.codeword, "+" if a.success else "-",
                                     len(a.erasures)) for a in attempts)
    return "flags %02x: %s" % (flags, rounds)


def search(rng, tries, build, accept):
    """Draw blocks until one has the wanted history."""
    for _ in range(tries):
        received, settings = build(rng)
        attempts, flags = retry_block(received, *settings)
        if accept(attempts, flags):
            return received, settings, attempts, flags
    raise RuntimeError("no block with the wanted history found")


def main():
    rng = random.Random(int(os.environ.get("SEED", "1")))
    scenarios = []

    # round-2 success from erasures
    def build_round2(r):
        start = r.randrange(0, 255 * 8 - 100)
        return make_block(r, 8, start, 96, {3: 7}), (8, 1, 32, 4)

    def accept_round2(attempts, flags):
        return any(a.round > 1 and a.success for a in attempts) and flags == 0

    scenario = Scenario("round2")
    received, settings, attempts, flags = search(rng, 200, build_round2, accept_round2)
    scenario.add(rng, received, *settings)
    print("round2:", describe(attempts, flags))
    scenarios.append(scenario)

    # stale flags: fail with partial roots, succeed in round 2, neighbour in round 3
    def build_stale(r):
        start = r.randrange(0, 255 * 8 - 120)
        return make_block(r, 8, start, 96, {3: 6, 4: 9, 5: 6}), (8, 1, 32, 4)

    def accept_stale(attempts, flags):
        first = {a.codeword: a for a in attempts if a.round == 1}
        late = [a for a in attempts if a.round > 1]
        round2 = [a.codeword for a in late if a.success]
        return (any(not a.success and a.changed for a in first.values())
                and len(late) >= 3 and any(a.codeword == 4 for a in late)
                and late[-1].codeword == 4 and 3 in round2)

    scenario = Scenario("stale")
    received, settings, attempts, flags = search(rng, 400, build_stale, accept_stale)
    scenario.add(rng, received, *settings)
    print("stale:", describe(attempts, flags))
    scenarios.append(scenario)

    # span 3 at depth 2
    def build_span3(r):
        start = r.randrange(0, 255 * 2 - 40)
        return make_block(r, 2, start, 30, {1: 4}), (2, 3, 32, 4)

    def accept_span3(attempts, flags):
        return any(a.round > 1 for a in attempts)

    scenario = Scenario("span3")
    received, settings, attempts, flags = search(rng, 200, build_span3, accept_span3)
    scenario.add(rng, received, *settings)
    print("span3:", describe(attempts, flags))
    scenarios.append(scenario)

    # cap truncation
    def build_cap(r):
        start = r.randrange(0, 255 * 4 - 100)
        return make_block(r, 4, start, 48, {1: 6}), (4, 2, 10, 3)

    def accept_cap(attempts, flags):
        return any(a.round > 1 and len(a.erasures) == 10 for a in attempts)

    scenario = Scenario("cap")
    received, settings, attempts, flags = search(rng, 200, build_cap, accept_cap)
    scenario.add(rng, received, *settings)
    print("cap:", describe(attempts, flags))
    scenarios.append(scenario)

    # round limit 1 and depth 1, with a short block between
    scenario = Scenario("limits")
    received = make_block(rng, 8, 400, 96, {3: 7})
    attempts, flags = scenario.add(rng, received, 8, 1, 32, 1)
    print("limit 1:", describe(attempts, flags))
    received = make_block(rng, 1, 10, 17)
    attempts, flags = scenario.add(rng, received, 1, 1, 32, 4)
    print("depth 1 failing:", describe(attempts, flags))
    received = make_block(rng, 5, 0, 0)
    scenario.add(rng, received, 5, 1, 32, 4, short=True)
    received = make_block(rng, 1, 100, 9)
    attempts, flags = scenario.add(rng, received, 1, 1, 32, 4)
    print("depth 1 correcting:", describe(attempts, flags))
    received = make_block(rng, 3, 300, 60, {0: 8})
    attempts, flags = scenario.add(rng, received, 3, 3, 32, 4)
    print("depth 3:", describe(attempts, flags))
    scenarios.append(scenario)

    # overlapping blocks and throughput, two retries a block at depth 8
    def build_two(r):
        start = r.randrange(0, 255 * 8 - 200)
        return make_block(r, 8, start, 100, {2: 6, 6: 6}), (8, 1, 32, 4)

    def accept_two(attempts, flags):
        late = [a for a in attempts if a.round > 1]
        return len(late) == 2 and all(a.success for a in late)

    for name, spacing in (("stream", 2040), ("saturate", 0)):
        scenario = Scenario(name)
        for index in range(6):
            received, settings, attempts, flags = search(rng, 400, build_two, accept_two)
            scenario.add(rng, received, *settings, arrival=spacing * index)
        print("%s: 6 blocks with two retries each" % name)
        scenarios.append(scenario)

    # heavier blocks, back to back: a failed retry with its restore, and a third round
    def accept_heavy(attempts, flags):
        late = [a for a in attempts if a.round > 1]
        return len(late) >= 3 and any(not a.success for a in late) and any(a.round > 2 for a in late)

    # codewords 0 and 4 fail round 1, only 0 succeeds in round 2, round 3 is settled by the skip rule
    def build_worst(r):
        received = make_block(r, 8, 0, 100, {0: 7, 4: 14})
        return received, (8, 1, 32, 4)

    def accept_worst(attempts, flags):
        history = [(a.round, a.codeword, a.success) for a in attempts if a.round > 1]
        return history == [(2, 0, True), (2, 4, False)]

    scenario = Scenario("worst")
    for index in range(6):
        received, settings, attempts, flags = search(rng, 2000, build_worst, accept_worst)
        scenario.add(rng, received, *settings)
    print("worst:", describe(attempts, flags))
    scenarios.append(scenario)

    scenario = Scenario("heavy")
    for index in range(6):
        received, settings, attempts, flags = search(rng, 2000, build_stale, accept_heavy)
        scenario.add(rng, received, *settings)
        print("heavy:", describe(attempts, flags))
    scenarios.append(scenario)

    # neighbour that succeeds earlier in the same round, then helps in the next
    def build_neighbour(r):
        start = r.randrange(0, 255 * 8 - 120)
        received = make_block(r, 8, start, 96, {4: 4})
        for p in r.sample(range(N), 8):
            received[3][p] ^= r.randrange(1, 256)
            received[4][p] ^= r.randrange(1, 256)
        return received, (8, 1, 32, 4)

    def accept_neighbour(attempts, flags):
        history = [(a.round, a.codeword, a.success) for a in attempts if a.round > 1]
        return (2, 3, True) in history and (2, 4, False) in history and (3, 4, True) in history

    scenario = Scenario("neighbour")
    received, settings, attempts, flags = search(rng, 1000, build_neighbour, accept_neighbour)
    scenario.add(rng, received, *settings)
    print("neighbour:", describe(attempts, flags))
    scenarios.append(scenario)

    # bursts at both ends of the block, where the scan window leaves the codeword
    def build_edges(r):
        depth = r.choice((2, 3, 4, 5, 8))
        burst = 12 * depth
        start = 0 if r.random() < 0.5 else 255 * depth - burst
        failing = r.randrange(depth)
        return make_block(r, depth, start, burst, {failing: 7}), (depth, 3, 32, 4)

    def accept_edges(attempts, flags):
        return any(a.round > 1 and a.success and (0 in a.erasures or 254 in a.erasures) for a in attempts)

    scenario = Scenario("edges")
    for _ in range(4):
        received, settings, attempts, flags = search(rng, 400, build_edges, accept_edges)
        scenario.add(rng, received, *settings)
        print("edges at depth %d:" % settings[0], describe(attempts, flags))

    # An error at the last byte of codeword 0 must not erase the last byte of codeword 7, because
    # its index lies past the block.
    received = make_block(rng, 8)
    for p in list(range(236, 252)) + [254]:
        received[0][p] ^= rng.randrange(1, 256)
    for p in range(238, 254):
        received[6][p] ^= rng.randrange(1, 256)
    for p in rng.sample(range(200), 5) + list(range(240, 255)):
        received[7][p] ^= rng.randrange(1, 256)
    attempts, flags = scenario.add(rng, received, 8, 1, 32, 4)
    print("last byte:", describe(attempts, flags))
    scenarios.append(scenario)

    # random blocks, back to back
    def random_block(r):
        depth = r.choice((1, 2, 3, 4, 5, 8))
        span = r.randrange(1, 4)
        cap = r.choice((0, 4, 6, 8, 12, 20, 32))
        limit = r.randrange(1, 8)
        failing = r.sample(range(depth), r.randrange(0, depth + 1))
        burst = r.randrange(0, 15 * depth + 1)
        start = r.randrange(0, 255 * depth - burst + 1)
        extra = {c: r.randrange(2, 11) for c in failing}
        return make_block(r, depth, start, burst, extra), (depth, span, cap, limit)

    for name, seed in (("random", 11), ("random2", 12), ("random3", 13)):
        scenario = Scenario(name)
        block_rng = random.Random(seed * 1000 + int(os.environ.get("SEED", "1")))
        for index in range(14):
            if block_rng.random() < 0.1:
                depth = block_rng.choice((1, 2, 3, 4, 5, 8))
                scenario.add(block_rng, make_block(block_rng, depth), depth, 1, 32, 4, short=True)
                continue
            received, settings = random_block(block_rng)
            scenario.add(block_rng, received, *settings)
        scenarios.append(scenario)

    # same set and a set that loses positions under the cap
    def accept_rules(attempts, flags):
        previous = {}
        lost = False
        for a in attempts:
            if a.codeword in previous and not set(previous[a.codeword]) <= set(a.erasures):
                lost = True
            previous[a.codeword] = a.erasures
        return lost

    scenario = Scenario("rules")
    received, settings, attempts, flags = search(rng, 2000, random_block, accept_rules)
    scenario.add(rng, received, *settings)
    print("set loses a position:", describe(attempts, flags))
    for _ in range(2000):
        received, settings = random_block(rng)
        block = decoder.decode_block(received, *settings[1:])
        if any(reason == "same set" for _, _, reason in block.skipped):
            scenario.add(rng, received, *settings)
            print("same set:", describe(block.attempts, block.flags))
            break
    else:
        raise RuntimeError("no block with an unchanged set found")

    # A neighbour that succeeds earlier in the same round must not count for the skip rule.
    def build_late(r):
        depth = r.choice((5, 8))
        failing = r.sample(range(depth), r.randrange(3, depth))
        burst = r.randrange(8 * depth, 14 * depth)
        start = r.randrange(0, 255 * depth - burst)
        extra = {c: r.randrange(3, 12) for c in failing}
        return make_block(r, depth, start, burst, extra), (depth, r.choice((2, 3)), 32, 6)

    def accept_late(attempts, flags):
        for i, a in enumerate(attempts):
            if a.round < 2 or a.success:
                continue
            if not any(b.round == a.round + 1 and b.codeword == a.codeword for b in attempts):
                continue
            same_round = [j for j in range(i) if attempts[j].round == a.round]
            for j in same_round:
                between = any(attempts[k].round == a.round for k in range(j + 1, i))
                if attempts[j].success and between and attempts[j].codeword != a.codeword:
                    return True
        return False

    for _ in range(2):
        received, settings, attempts, flags = search(rng, 2000, build_late, accept_late)
        scenario.add(rng, received, *settings)
        print("late neighbour:", describe(attempts, flags))
    scenarios.append(scenario)

    for scenario in scenarios:
        scenario.write()

    # report which rules the scenarios reach
    seen = {"retry": 0, "retry success": 0, "round 3 or later": 0, "skip by mask": 0, "same set": 0,
            "set lost a position": 0, "cap reached": 0, "failed with changes": 0}
    for scenario in scenarios:
        for block in scenario.history:
            previous = {}
            for a in block.attempts:
                seen["retry"] += a.round > 1
                seen["retry success"] += a.round > 1 and a.success
                seen["round 3 or later"] += a.round > 2
                seen["failed with changes"] += (not a.success) and a.changed > 0
                if a.codeword in previous and not set(previous[a.codeword]) <= set(a.erasures):
                    seen["set lost a position"] += 1
                previous[a.codeword] = a.erasures
            for _, _, reason in block.skipped:
                seen["skip by mask" if reason == "mask" else "same set"] += 1
        for block_settings, block in zip([b for b in scenario.blocks if not b[4]], scenario.history):
            cap = block_settings[2]
            seen["cap reached"] += sum(1 for a in block.attempts if a.round > 1 and len(a.erasures) == cap)
    print("coverage:", ", ".join("%s %d" % item for item in seen.items()))


if __name__ == "__main__":
    main()
