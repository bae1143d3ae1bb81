# Codeblock decoder with erasure retries

from dataclasses import dataclass, field

from . import chien, codec, solver
from .codec import N, PARITY

DEPTHS = (1, 2, 3, 4, 5, 8)


@dataclass
class Attempt:
    round: int
    codeword: int
    erasures: list
    success: bool
    roots: int
    changed: int
    degree: int
    length: int
    corrections: list      # (position, error value) with a nonzero value, in ascending position
    root_positions: list


@dataclass
class BlockResult:
    codewords: list        # corrected codewords, failed ones as received
    failed: list           # per codeword
    corrected: list        # corrected[c][p], map content after the last round
    erased: list           # erased[c][p], map content after the last round
    attempts: list = field(default_factory=list)
    skipped: list = field(default_factory=list)       # (round, codeword, "mask" or "same set")
    rounds: int = 0

    @property
    def flags(self):
        return sum(1 << c for c, failed in enumerate(self.failed) if failed)

    @property
    def failed_codewords(self):
        return sum(self.failed)

    @property
    def corrected_codewords(self):
        return sum(1 for a in self.attempts if a.success and a.changed)

    @property
    def corrected_symbols(self):
        return sum(a.changed for a in self.attempts if a.success)

    @property
    def retries(self):
        return sum(1 for a in self.attempts if a.round > 1)


def decode_codeword(received, erasure_positions=(), form="ribm"):
    syndromes = codec.syndromes_horner(received)
    result = solver.solve(syndromes, list(erasure_positions), form)
    found = chien.search(result)
    success = (len(found) == result.degree
               and result.degree == result.length
               and 2 * result.length - result.erasures <= PARITY)
    corrections = [(p, value) for p, value in found if value]
    return success, result, found, corrections


def interleave(codewords):
    depth = len(codewords)
    return [codewords[k % depth][k // depth] for k in range(N * depth)]


def deinterleave(data, depth):
    return [[data[p * depth + c] for p in range(N)] for c in range(depth)]


def neighbours(codeword, depth, span):
    return {(codeword + d) % depth for d in range(-span, span + 1) if d} - {codeword}


def scan(codeword, depth, span, cap, mask, corrected):
    positions = []
    last = N * depth - 1
    for p in range(N):
        k = p * depth + codeword
        for d in range(-span, span + 1):
            other = k + d
            if d == 0 or other < 0 or other > last:
                continue
            source = other % depth
            if source in mask and corrected[source][other // depth]:
                positions.append(p)
                break

    # keep the lowest positions up to the cap
    return positions[:cap]


def decode_block(codewords, span=1, cap=32, round_limit=4, form="ribm"):
    depth = len(codewords)
    if depth not in DEPTHS:
        raise ValueError("depth %d not supported" % depth)
    data = [list(c) for c in codewords]
    corrected = [[False] * N for _ in range(depth)]
    erased = [[False] * N for _ in range(depth)]
    failed = [False] * depth
    saved = [set() for _ in range(depth)]
    block = BlockResult(codewords=data, failed=failed, corrected=corrected, erased=erased)

    def attempt(round_number, c, erasure_positions):
        success, result, found, corrections = decode_codeword(data[c], erasure_positions, form)
        if success:
            for p, value in corrections:
                data[c][p] ^= value
                corrected[c][p] = True
        failed[c] = not success
        block.attempts.append(Attempt(round=round_number, codeword=c, erasures=list(erasure_positions),
                                      success=success, roots=len(found), changed=len(corrections),
                                      degree=result.degree, length=result.length,
                                      corrections=corrections, root_positions=[p for p, _ in found]))
        return success

    # decode round 1 errors-only
    block.rounds = 1
    added = 0
    for c in range(depth):
        if attempt(1, c, []):
            added += 1

    # retry from the mask at round start
    while added and any(failed) and block.rounds < round_limit and depth > 1:
        block.rounds += 1
        mask = {c for c in range(depth) if not failed[c]}
        added = 0
        for c in range(depth):
            if not failed[c]:
                continue
            if mask & neighbours(c, depth, span) <= saved[c]:
                block.skipped.append((block.rounds, c, "mask"))
                continue
            positions = scan(c, depth, span, cap, mask, corrected)
            saved[c] = set(mask)
            previous = [p for p in range(N) if erased[c][p]]
            if positions == previous:
                block.skipped.append((block.rounds, c, "same set"))
                continue
            for p in range(N):
                erased[c][p] = p in positions
            if attempt(block.rounds, c, positions):
                added += 1
    return block
