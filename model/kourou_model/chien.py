# Chien search and Forney error values

from . import gf
from .codec import N, FIRST_ROOT, PARITY, chien_point

# Y = P^f Omega(P) / Lambda_odd(P) at the Chien point P = beta^(p+1) = X^-1.
# The RiBM array emits the high part of Lambda(x) S(x), which takes f = 144 instead of 112.
LOW_EVALUATOR_FACTOR = FIRST_ROOT
HIGH_EVALUATOR_FACTOR = FIRST_ROOT + PARITY


def odd_part(polynomial):
    return [c if i % 2 else 0 for i, c in enumerate(polynomial)]


def position_factor(position, high_evaluator):
    exponent = HIGH_EVALUATOR_FACTOR if high_evaluator else LOW_EVALUATOR_FACTOR
    return gf.beta_pow(exponent * (position + 1))


def roots(error_locator):
    return [p for p in range(N) if gf.poly_eval(error_locator, chien_point(p)) == 0]


def error_value(result, position):
    point = chien_point(position)
    denominator = gf.poly_eval(odd_part(result.locator), point)

    # a repeated root has no Forney value, so nothing is changed there
    if denominator == 0:
        return 0
    numerator = gf.poly_eval(result.evaluator, point)
    return gf.mul(position_factor(position, result.high_evaluator), gf.div(numerator, denominator))


def search(result):
    return [(p, error_value(result, p)) for p in roots(result.locator)]
