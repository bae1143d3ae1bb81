# GF(2^8) arithmetic

POLYNOMIAL = 0x187
ORDER = 255

EXP = [0] * 512
LOG = [0] * 256

# build the power and log tables of alpha = 0x02
_value = 1
for _power in range(ORDER):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= POLYNOMIAL
for _power in range(ORDER, 512):
    EXP[_power] = EXP[_power - ORDER]
del _value, _power


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def mul_bitwise(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= POLYNOMIAL
    return product


def inv(a):
    if a == 0:
        raise ZeroDivisionError("inverse of zero in GF(2^8)")
    return EXP[(ORDER - LOG[a]) % ORDER]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % ORDER]


def alpha_pow(exponent):
    return EXP[exponent % ORDER]


def pow(a, exponent):
    if a == 0:
        if exponent == 0:
            return 1
        if exponent < 0:
            raise ZeroDivisionError("negative power of zero in GF(2^8)")
        return 0
    return EXP[(LOG[a] * exponent) % ORDER]


BETA = alpha_pow(11)


def beta_pow(exponent):
    return EXP[(11 * exponent) % ORDER]


# evaluate sum c_i x^i, coefficients in ascending powers
def poly_eval(coefficients, x):
    result = 0
    if x == 0:
        return coefficients[0] if coefficients else 0
    log_x = LOG[x]
    for coefficient in reversed(coefficients):
        if result:
            result = EXP[LOG[result] + log_x]
        result ^= coefficient
    return result


def poly_mul(a, b):
    product = [0] * (len(a) + len(b) - 1)
    for i, ai in enumerate(a):
        if ai == 0:
            continue
        for j, bj in enumerate(b):
            if bj:
                product[i + j] ^= EXP[LOG[ai] + LOG[bj]]
    return product


def poly_scale(a, factor):
    return [mul(c, factor) for c in a]


def poly_add(a, b):
    size = max(len(a), len(b))
    return [(a[i] if i < len(a) else 0) ^ (b[i] if i < len(b) else 0) for i in range(size)]


def poly_degree(a):
    for i in range(len(a) - 1, -1, -1):
        if a[i]:
            return i
    return -1
