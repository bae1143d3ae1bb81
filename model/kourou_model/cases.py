# Constructed decode scenarios

from dataclasses import dataclass, field

from . import codec, decoder, gf, solver
from .codec import N, K
from .stream import Block, Config, decode


@dataclass
class Scenario:
    name: str
    config: Config
    received: list                 # codewords as received
    original: list                 # codewords as sent
    tail: list = field(default_factory=list)       # dropped tail of a long block
    length: int = None             # bytes sent for a short block

    def beats(self):
        data = decoder.interleave(self.received)
        if self.length is not None:
            data = data[:self.length]
            return [(byte, int(i == len(data) - 1)) for i, byte in enumerate(data)]
        beats = [(byte, 0) for byte in data]
        if self.tail:
            beats += [(byte, int(i == len(self.tail) - 1)) for i, byte in enumerate(self.tail)]
        else:
            beats[-1] = (beats[-1][0], 1)
        return beats

    def block(self, form="ribm"):
        kind = "normal" if self.length is None and not self.tail else ("short" if self.length else "long")
        return decode(Block(config=self.config, beats=self.beats(), kind=kind), form)

    def result(self, form="ribm"):
        return decoder.decode_block(self.received, span=self.config.span, cap=self.config.cap,
                                    round_limit=self.config.round_limit, form=form)


class ScenarioError(Exception):
    pass


def random_codewords(rng, depth):
    return [codec.encode([rng.randrange(256) for _ in range(K)]) for _ in range(depth)]


def with_errors(codeword, errors):
    received = list(codeword)
    for position, value in errors.items():
        received[position] ^= value
    return received


def random_errors(rng, positions):
    return {p: rng.randrange(1, 256) for p in positions}


def scenario(name, config, original, errors):
    received = [with_errors(c, errors.get(i, {})) for i, c in enumerate(original)]
    return Scenario(name=name, config=config, received=received, original=original)


def outcome(result):
    return [(a.round, a.codeword, a.success) for a in result.attempts]


# history: 3 fails round 1 with partial roots, succeeds in round 2, then 4 is retried in round 3
def review_r1(rng):
    config = Config(depth=8, span=1, cap=32, round_limit=3)
    for _ in range(200):
        original = random_codewords(rng, 8)
        positions = rng.sample(range(N), 50)
        from_2 = positions[:16]
        extra_3 = positions[16:20]
        only_5 = positions[20:28]
        extra_4 = positions[28:30]
        errors = {
            0: random_errors(rng, rng.sample(range(N), 3)),
            2: random_errors(rng, from_2),
            3: random_errors(rng, from_2 + extra_3),
            4: random_errors(rng, only_5 + rng.sample(from_2 + extra_3, 14) + extra_4),
            5: random_errors(rng, only_5),
            7: random_errors(rng, rng.sample(range(N), 5)),
        }
        case = scenario("R1", config, original, errors)
        result = case.result()
        first_3 = result.attempts[3]
        stale = {p for p, _ in first_3.corrections} - set(from_2 + extra_3 + only_5)
        if not (0 < first_3.roots < first_3.degree and stale):
            continue
        if outcome(result) != [(1, c, c not in (3, 4)) for c in range(8)] + [(2, 3, True), (2, 4, False),
                                                                            (3, 4, True)]:
            continue

        # check that stale flags of the failed pass would add erasures and make 4 fail
        corrected = [list(row) for row in result.corrected]
        for p in stale:
            corrected[3][p] = True
        mask = {0, 1, 2, 3, 5, 6, 7}
        positions_4 = decoder.scan(4, 8, 1, 32, mask, corrected)
        success, _, _, _ = decoder.decode_codeword(case.received[4], positions_4)
        if success:
            continue
        return case
    raise ScenarioError("no R1 history found")


# codewords 2 and 3 fail; 2 succeeds in round 2, 3 needs erasures from 2 and 4 in round 3
def skip_rule(rng):
    config = Config(depth=8, span=1, cap=32, round_limit=4)
    for _ in range(50):
        original = random_codewords(rng, 8)
        positions = rng.sample(range(N), 50)
        from_1 = positions[:16]
        extra_2 = positions[16:20]
        from_4 = positions[20:30]
        errors = {
            1: random_errors(rng, from_1),
            2: random_errors(rng, from_1 + extra_2),
            3: random_errors(rng, from_4 + rng.sample(from_1 + extra_2, 12)),
            4: random_errors(rng, from_4),
            6: random_errors(rng, rng.sample(range(N), 4)),
        }
        case = scenario("skip rule", config, original, errors)
        result = case.result()
        expected = [(1, c, c not in (2, 3)) for c in range(8)] + [(2, 2, True), (2, 3, False), (3, 3, True)]
        if outcome(result) == expected:
            return case
    raise ScenarioError("no skip-rule history found")


# 0 and 4 fail; 0 succeeds in round 2, 4 fails again, and round 3 skips 4 without a scan
def review_r9(rng):
    config = Config(depth=8, span=1, cap=32, round_limit=4)
    for _ in range(50):
        original = random_codewords(rng, 8)
        positions = rng.sample(range(N), 60)
        from_1 = positions[:16]
        from_3 = positions[16:24]
        errors = {
            0: random_errors(rng, from_1 + positions[24:28]),
            1: random_errors(rng, from_1),
            3: random_errors(rng, from_3),
            4: random_errors(rng, from_3 + positions[28:42]),
            6: random_errors(rng, positions[42:50]),
        }
        case = scenario("R9", config, original, errors)
        result = case.result()
        expected = [(1, c, c not in (0, 4)) for c in range(8)] + [(2, 0, True), (2, 4, False)]
        if outcome(result) == expected and result.rounds == 3 and (3, 4, "mask") in result.skipped:
            return case
    raise ScenarioError("no R9 history found")


# 7 decodes at exactly 2 errors + erasures = 32; an alias erasure at position 254 would break it
def review_r11_alias(rng):
    config = Config(depth=8, span=1, cap=32, round_limit=2)
    for _ in range(50):
        original = random_codewords(rng, 8)
        from_6 = [0] + rng.sample(range(1, 254), 15)
        rest = [p for p in range(2, 254) if p not in from_6 and p - 1 not in from_6]
        from_0 = [0] + rng.sample(rest, 14)
        erased_7 = sorted(set(from_6) | {p - 1 for p in from_0 if p})
        unerased = rng.choice([p for p in range(254) if p not in erased_7])
        errors = {c: random_errors(rng, [0] + rng.sample(range(1, N), 2)) for c in range(1, 6)}
        errors[0] = random_errors(rng, from_0)
        errors[6] = random_errors(rng, from_6)
        errors[7] = random_errors(rng, erased_7 + [unerased])
        case = scenario("R11 alias", config, original, errors)
        result = case.result()
        if len(erased_7) != 30 or outcome(result)[-1] != (2, 7, True) or result.failed_codewords:
            continue
        success, _, _, _ = decoder.decode_codeword(case.received[7], erased_7 + [254])
        if not success:
            return case
    raise ScenarioError("no R11 alias case found")


# every codeword has an error at position 0, and the block's last byte is in error
def review_r11_edges(rng):
    config = Config(depth=8, span=1, cap=32, round_limit=4)
    original = random_codewords(rng, 8)
    errors = {c: random_errors(rng, [0] + rng.sample(range(1, 254), 3)) for c in range(8)}
    errors[7][254] = rng.randrange(1, 256)
    return scenario("R11 edges", config, original, errors)


# retry with modified syndromes T0 != 0, T1 = 0: degree 30 = roots, L = 31
def degree_below_length(rng):
    config = Config(depth=2, span=1, cap=32, round_limit=4)
    for _ in range(200):
        original = random_codewords(rng, 2)
        corrected_0 = sorted(rng.sample(range(1, N, 2), 15))
        erased_1 = sorted(set(corrected_0) | {p - 1 for p in corrected_0})
        outside = rng.sample([p for p in range(N) if p not in erased_1], 2)
        errors_1 = random_errors(rng, rng.sample(erased_1, 15) + [outside[0]])

        # pick the second outside value that makes T1 zero
        def modified(value):
            received = with_errors(original[1], {**errors_1, outside[1]: value})
            product = gf.poly_mul(solver.erasure_locator(erased_1), codec.syndromes_horner(received))
            return product[30], product[31]
        base = modified(0)[1]
        step = modified(1)[1] ^ base
        if step == 0 or base == 0:
            continue
        value = gf.div(base, step)
        if modified(value)[0] == 0:
            continue
        errors_1[outside[1]] = value
        case = scenario("degree below L", config, original, {0: random_errors(rng, corrected_0), 1: errors_1})
        result = case.result()
        last = result.attempts[-1]
        if (outcome(result) == [(1, 0, True), (1, 1, False), (2, 1, False)]
                and last.roots == last.degree == 30 and last.length == 31 and len(last.erasures) == 30):
            return case
    raise ScenarioError("no degree below L case found")


def known_value(position):
    return gf.alpha_pow(position)


def known_errors(positions):
    return {p: known_value(p) for p in positions}


# errors-only, every position corrected once over two depth-8 blocks
def review_r6_errors(rng):
    config = Config(depth=8, span=1, cap=32, round_limit=4)
    scenarios = []
    for half in range(2):
        original = random_codewords(rng, 8)
        errors = {c: known_errors([p for p in range(N) if p % 16 == 8 * half + c]) for c in range(8)}
        scenarios.append(scenario("R6 errors-only %d" % half, config, original, errors))
    return scenarios


# even codewords decode alone, odd ones only with every error erased; four blocks cover every position
def review_r6_erasures(rng):
    config = Config(depth=8, span=1, cap=32, round_limit=2)
    scenarios = []
    for quarter in range(4):
        original = random_codewords(rng, 8)
        even = {2 * i: [p for p in range(N) if p % 16 == 4 * quarter + i] for i in range(4)}
        corrected = [[p in even.get(c, ()) for p in range(N)] for c in range(8)]
        errors = {c: known_errors(positions) for c, positions in even.items()}
        for c in (1, 3, 5, 7):
            errors[c] = known_errors(decoder.scan(c, 8, 1, 32, set(even), corrected))
        scenarios.append(scenario("R6 erasures %d" % quarter, config, original, errors))
    return scenarios


# single errors at positions 0 and 252..254
def review_r7(rng):
    edges = [0, 252, 253, 254]
    original = random_codewords(rng, 4)
    spread = scenario("R7 depth 4", Config(depth=4, span=1, cap=32, round_limit=4), original,
                      {c: random_errors(rng, [edges[c]]) for c in range(4)})
    original = random_codewords(rng, 1)
    together = scenario("R7 depth 1", Config(depth=1, span=1, cap=32, round_limit=4), original,
                        {0: random_errors(rng, edges)})
    return [spread, together]


def word_burst(word):
    return [p for p in range(4 * word, 4 * word + 4) if p < N]


# four corrected positions in one word, alone and feeding a retry
def review_r12(rng):
    original = random_codewords(rng, 8)
    errors = {}
    for c in range(8):
        words = rng.sample(range(63), 3) + [63] if c % 2 else rng.sample(range(63), 4)
        errors[c] = random_errors(rng, [p for w in words for p in word_burst(w)])
    bursts = scenario("R12 depth 8", Config(depth=8, span=3, cap=32, round_limit=4), original, errors)

    original = random_codewords(rng, 2)
    burst_positions = [p for w in (0, 17, 40, 63) for p in word_burst(w)]
    extra = rng.sample([p for p in range(N) if p not in burst_positions and p + 1 not in burst_positions], 3)
    errors = {0: random_errors(rng, burst_positions), 1: random_errors(rng, burst_positions + extra)}
    retry = scenario("R12 depth 2", Config(depth=2, span=1, cap=32, round_limit=4), original, errors)
    return [bursts, retry]


# depth 1 run with correctable and uncorrectable blocks
def review_r5(rng):
    config = Config(depth=1, span=2, cap=32, round_limit=4)
    scenarios = []
    for i, count in enumerate((0, 5, 16, 17, 9, 30)):
        original = random_codewords(rng, 1)
        scenarios.append(scenario("R5 depth 1 #%d" % i, config, original,
                                  {0: random_errors(rng, rng.sample(range(N), count))}))
    return scenarios


def errors_by_codeword(depth, by_index):
    errors = {}
    for k, value in by_index.items():
        if value:
            errors.setdefault(k % depth, {})[k // depth] = value
    return errors


# transmission-order bursts that push each target codeword past 16 errors
def burst_errors(rng, depth, targets, target_bursts, long_bursts, singles):
    size = N * depth
    by_index = {}
    for target in targets:
        positions = rng.sample(range(N), target_bursts)
        for p in positions:
            k = p * depth + target
            start = k - rng.choice((0, 1)) if depth > 1 else k
            length = 2 if rng.random() < 0.85 else 3
            for index in range(max(start, 0), min(start + length, size)):
                by_index[index] = rng.randrange(1, 256)
    for _ in range(long_bursts):
        length = rng.randrange(6, 25)
        start = rng.randrange(size - length)
        for index in range(start, start + length):
            by_index[index] = rng.randrange(256)
    for index in rng.sample(range(size), singles):
        by_index[index] = rng.randrange(1, 256)
    return errors_by_codeword(depth, by_index)


def retried_in_round_2(result, targets):
    first = {a.codeword for a in result.attempts if a.round == 1 and not a.success}
    second = {a.codeword for a in result.attempts if a.round == 2 and a.success}
    return first == set(targets) and second == set(targets) and result.failed_codewords == 0


# depth 8, span 2: exactly two codewords fail round 1 and succeed in round 2
def workload_block(rng, index):
    config = Config(depth=8, span=2, cap=32, round_limit=4)
    for _ in range(400):
        first = rng.randrange(8)
        targets = sorted((first, (first + rng.randrange(3, 6)) % 8))
        original = random_codewords(rng, 8)
        errors = burst_errors(rng, 8, targets, rng.randrange(17, 23), rng.randrange(1, 4), rng.randrange(2, 7))
        case = scenario("workload %d" % index, config, original, errors)
        if retried_in_round_2(case.result(), targets):
            return case
    raise ScenarioError("no workload block found")


# runs of consecutive target positions, each one burst in transmission order
def run_errors(rng, depth, target, total):
    by_index = {}
    while total > 0:
        length = min(total, rng.randrange(3, 7))
        start = rng.randrange(N - length)
        for index in range(start * depth + target, (start + length - 1) * depth + target + 1):
            by_index[index] = rng.randrange(1, 256)
        total -= length
    errors = errors_by_codeword(depth, by_index)
    errors.setdefault(target, {})
    return errors


# one target codeword that only a retry corrects, at any depth above 1
def retry_block(rng, name, config, uncorrectable=None):
    depth = config.depth
    for _ in range(400):
        target = rng.randrange(depth)
        original = random_codewords(rng, depth)
        if rng.random() < 0.5:
            bursts = rng.randrange(10, 17) if depth == 2 else rng.randrange(17, 22)
            errors = burst_errors(rng, depth, [target], bursts, 0, 0)
        else:
            errors = run_errors(rng, depth, target, rng.randrange(10, 16))
        singles = [p for p in rng.sample(range(N), 40) if p not in errors[target]]
        errors[target].update(random_errors(rng, singles[:max(0, 17 - len(errors[target])) + 1]))
        if uncorrectable is not None and uncorrectable != target:
            errors[uncorrectable] = random_errors(rng, rng.sample(range(N), 40))
        case = scenario(name, config, original, errors)
        result = decoder.decode_block(case.received, span=config.span, cap=32, round_limit=15)
        expected_failed = {uncorrectable} - {None}
        first = {a.codeword for a in result.attempts if a.round == 1 and not a.success}
        second = {a.codeword for a in result.attempts if a.round == 2 and a.success}
        final = {c for c, failed in enumerate(result.failed) if failed}
        if target not in expected_failed and first == {target} | expected_failed and second == {target} \
                and final == expected_failed:
            return case
    raise ScenarioError("no retry block found for %s" % name)


# depth 4 blocks with every lane class in every codeword, then a block corrected with erasures
def latency_blocks(rng):
    config = Config(depth=4, span=1, cap=32, round_limit=4)
    scenarios = []
    for shift in range(4):
        original = random_codewords(rng, 4)
        errors = {}
        for c in range(4):
            lane = (shift + c) % 4
            errors[c] = random_errors(rng, [4 * rng.randrange(63) + lane])
        scenarios.append(scenario("latency lanes %d" % shift, config, original, errors))

    original = random_codewords(rng, 4)
    by_lane = [rng.sample([p for p in range(N) if p % 4 == lane], 5) for lane in range(4)]
    target = [p for positions in by_lane for p in positions]
    rng.shuffle(target)
    errors = {0: known_errors([rng.choice(positions) for positions in by_lane]),
              1: known_errors(target[:10]), 2: known_errors(target), 3: known_errors(target[10:])}
    scenarios.append(scenario("latency erasures", config, original, errors))
    return scenarios


def short_scenario(rng, name, config, length):
    original = random_codewords(rng, config.depth)
    case = scenario(name, config, original, {})
    case.length = length
    return case


def long_scenario(rng, name, config, tail):
    original = random_codewords(rng, config.depth)
    errors = {c: random_errors(rng, rng.sample(range(N), rng.randrange(0, 6))) for c in range(config.depth)}
    case = scenario(name, config, original, errors)
    case.tail = [rng.randrange(256) for _ in range(tail)]
    return case


def random_block(rng, name, config, counts):
    original = random_codewords(rng, config.depth)
    errors = {c: random_errors(rng, rng.sample(range(N), count)) for c, count in enumerate(counts)}
    return scenario(name, config, original, errors)


# R2: a depth-8 block retries codeword 0 in round 3 while the block after next, at depth 1 and clean,
# has already closed and waits for the syndrome half of the same parity
def review_r2(rng):
    older = Config(depth=8, span=1, cap=32, round_limit=4)
    newer = Config(depth=1, span=1, cap=32, round_limit=4)
    roles = ["third", "second", "source", "alone", "alone", "alone", "alone", "lost"]
    scenarios = []
    for index in range(2):
        scenarios.append(chain_block(rng, "R2 older #%d" % index, older, roles))
        scenarios.append(random_block(rng, "R2 next #%d" % index, newer, [6]))
        scenarios.append(random_block(rng, "R2 after next #%d" % index, newer, [0]))
    return scenarios


# error counts of the chain roles
CHAIN_ERRORS = {"source": 16, "lost": 40}


def chain_history(result):
    first = {a.codeword for a in result.attempts if a.round == 1 and not a.success}
    succeeded = {r: {a.codeword for a in result.attempts if a.round == r and a.success} for r in (2, 3)}
    retried = {a.codeword for a in result.attempts if a.round == 3}
    final = {c for c, failed in enumerate(result.failed) if failed}
    return first, succeeded, retried, final


def chain_matches(result, roles):
    def having(*names):
        return {c for c, role in enumerate(roles) if role in names}
    first, succeeded, retried, final = chain_history(result)
    return (first == having("second", "third", "lost", "retried") and succeeded[2] == having("second")
            and succeeded[3] == having("third") and final == having("lost", "retried")
            and having("retried") <= retried)


# retries that lean on the corrections of neighbours, round after round
#   alone    decodes in round 1 with a few errors
#   source   decodes in round 1, and its 16 corrections erase most errors of a "second" neighbour
#   second   fails round 1 and decodes in round 2
#   third    fails rounds 1 and 2 and decodes in round 3 from a "second" neighbour's corrections
#   retried  like third, but with too many errors outside the erasures, so it stays failed
#   lost     40 errors, fails every attempt
def chain_block(rng, name, config, roles):
    depth = config.depth
    for _ in range(100):
        original = random_codewords(rng, depth)
        corrected = [[False] * N for _ in range(depth)]
        errors = {}

        # place the independent roles first
        for c, role in enumerate(roles):
            if role in ("alone", "source", "lost"):
                count = CHAIN_ERRORS.get(role, rng.randrange(0, 5))
                errors[c] = random_errors(rng, rng.sample(range(N), count))

        # then each role from the corrections of the role it leans on
        for role, leans_on, inside, outside in (("second", "source", 12, 6), ("third", "second", 14, 4),
                                                ("retried", "second", 14, 12)):
            for c, positions in errors.items():
                for p in positions:
                    corrected[c][p] = True
            for c in range(depth):
                if roles[c] != role:
                    continue
                mask = {n for n in decoder.neighbours(c, depth, config.span) if roles[n] == leans_on}
                erasable = decoder.scan(c, depth, config.span, config.cap, mask, corrected)
                others = [p for p in range(N) if p not in erasable]
                errors[c] = random_errors(rng, rng.sample(erasable, inside) + rng.sample(others, outside))

        case = scenario(name, config, original, errors)
        if chain_matches(case.result(), roles):
            return case
    raise ScenarioError("no chain history found for %s" % name)
