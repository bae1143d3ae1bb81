# Key-equation solvers with erasures

from dataclasses import dataclass

from . import gf
from .codec import PARITY, locator

# RiBM array: delta/theta indices 0..64, locator read from 32..64
ARRAY_SIZE = 2 * PARITY + 1
LOCATOR_BASE = PARITY


@dataclass
class SolverResult:
    locator: list          # 33 coefficients, ascending powers
    evaluator: list        # 33 coefficients, ascending powers
    degree: int
    length: int            # BM length L, erasures included
    erasures: int
    high_evaluator: bool   # evaluator is the high part of Lambda(x) S(x)


def erasure_locator(positions):
    result = [1]
    for position in positions:
        result = gf.poly_mul(result, [1, locator(position)])
    return result


def _padded(polynomial, size=PARITY + 1):
    if gf.poly_degree(polynomial) >= size:
        raise ValueError("polynomial does not fit in %d coefficients" % size)
    return (list(polynomial) + [0] * size)[:size]


def berlekamp_massey(syndromes, erasure_positions=()):
    erasures = len(erasure_positions)
    if erasures > PARITY:
        raise ValueError("more than 32 erasures")

    # start from the erasure locator with L = e
    error_locator = erasure_locator(erasure_positions)
    previous = list(error_locator)
    length = erasures

    # take one discrepancy for each remaining syndrome
    for r in range(erasures, PARITY):
        discrepancy = 0
        for j, coefficient in enumerate(error_locator):
            if j > r:
                break
            discrepancy ^= gf.mul(coefficient, syndromes[r - j])

        shifted = [0] + previous
        if discrepancy == 0:
            previous = shifted
            continue
        updated = gf.poly_add(error_locator, gf.poly_scale(shifted, discrepancy))
        if 2 * length <= r + erasures:
            previous = gf.poly_scale(error_locator, gf.inv(discrepancy))
            length = r + 1 + erasures - length
        else:
            previous = shifted
        error_locator = updated

    # form the low evaluator Omega = Lambda S mod x^32
    product = gf.poly_mul(error_locator, list(syndromes))
    evaluator = product[:PARITY]
    return SolverResult(locator=_padded(error_locator), evaluator=_padded(evaluator),
                        degree=gf.poly_degree(error_locator), length=length,
                        erasures=erasures, high_evaluator=False)


# register image of the reformulated inversionless BM array with erasures
class RiBM:

    def __init__(self, syndromes):
        # load delta = theta = S(x) + x^64
        self.delta = list(syndromes) + [0] * (ARRAY_SIZE - PARITY)
        self.delta[ARRAY_SIZE - 1] = 1
        self.theta = list(self.delta)
        self.gamma = 1
        self.k = 0
        self.erasures = 0
        self.iterations = 0

    def erasure_step(self, position):
        if self.iterations:
            raise RuntimeError("erasures must come before the first BM iteration")
        x = locator(position)
        delta = self.delta
        theta = self.theta

        # multiply by (1 + X x) and drop the lowest coefficient
        # Gamma is still 1 and theta equals delta in this phase, so the iteration's datapath is reused.
        updated = [gf.mul(self.gamma, delta[i + 1] if i + 1 < ARRAY_SIZE else 0) ^ gf.mul(x, theta[i])
                   for i in range(ARRAY_SIZE)]
        self.delta = updated
        self.theta = list(updated)
        self.erasures += 1

    def bm_step(self):
        if self.erasures + self.iterations >= PARITY:
            raise RuntimeError("all 32 steps done")
        delta = self.delta
        theta = self.theta
        discrepancy = delta[0]

        # delta_i <- gamma delta_(i+1) + delta_0 theta_i
        updated = [gf.mul(self.gamma, delta[i + 1] if i + 1 < ARRAY_SIZE else 0)
                   ^ gf.mul(discrepancy, theta[i])
                   for i in range(ARRAY_SIZE)]

        # swap when the discrepancy is nonzero and k >= 0
        if discrepancy != 0 and self.k >= 0:
            self.theta = [delta[i + 1] if i + 1 < ARRAY_SIZE else 0 for i in range(ARRAY_SIZE)]
            self.gamma = discrepancy
            self.k = -self.k - 1
        else:
            self.k += 1
        self.delta = updated
        self.iterations += 1

    def done(self):
        return self.erasures + self.iterations == PARITY

    def length(self):
        return (PARITY + self.erasures - self.k) // 2

    def result(self):
        if not self.done():
            raise RuntimeError("solver has not run 32 steps")
        error_locator = self.delta[LOCATOR_BASE:LOCATOR_BASE + PARITY + 1]
        evaluator = self.delta[:PARITY] + [0]
        return SolverResult(locator=error_locator, evaluator=evaluator,
                            degree=gf.poly_degree(error_locator), length=self.length(),
                            erasures=self.erasures, high_evaluator=True)


def ribm(syndromes, erasure_positions=(), trace=None):
    if len(erasure_positions) > PARITY:
        raise ValueError("more than 32 erasures")
    array = RiBM(syndromes)
    if trace is not None:
        trace.append(("load", list(array.delta), list(array.theta), array.gamma, array.k))

    # run one erasure a step, then one BM iteration a step
    for position in erasure_positions:
        array.erasure_step(position)
        if trace is not None:
            trace.append(("erasure", list(array.delta), list(array.theta), array.gamma, array.k))
    while not array.done():
        array.bm_step()
        if trace is not None:
            trace.append(("iteration", list(array.delta), list(array.theta), array.gamma, array.k))
    return array.result()


def solve(syndromes, erasure_positions=(), form="ribm"):
    if form == "ribm":
        return ribm(syndromes, erasure_positions)
    if form == "bm":
        return berlekamp_massey(syndromes, erasure_positions)
    raise ValueError("unknown solver form %r" % form)
