# RS(255,223) encoder and syndromes

from . import gf

N = 255
K = 223
PARITY = 32
FIRST_ROOT = 112

# generator roots beta^(112+i), i = 0..31
ROOTS = [gf.beta_pow(FIRST_ROOT + i) for i in range(PARITY)]


def _generator():
    generator = [1]
    for root in ROOTS:
        generator = gf.poly_mul(generator, [root, 1])
    return generator


# generator coefficients in ascending powers, g_32 = 1
GENERATOR = _generator()


def encode(data):
    if len(data) != K:
        raise ValueError("RS(255,223) takes 223 data bytes")

    # divide data(x) x^32 by g(x), highest degree first
    remainder = [0] * PARITY
    for byte in data:
        feedback = byte ^ remainder[PARITY - 1]
        for i in range(PARITY - 1, 0, -1):
            remainder[i] = remainder[i - 1] ^ gf.mul(feedback, GENERATOR[i])
        remainder[0] = gf.mul(feedback, GENERATOR[0])

    # append the parity, highest degree first
    return list(data) + [remainder[i] for i in range(PARITY - 1, -1, -1)]


def locator(position):
    return gf.beta_pow(N - 1 - position)


def chien_point(position):
    return gf.beta_pow(position + 1)


def syndromes_direct(codeword):
    result = []
    for root in ROOTS:
        value = 0
        for position, byte in enumerate(codeword):
            if byte:
                value ^= gf.mul(byte, gf.pow(root, N - 1 - position))
        result.append(value)
    return result


def syndromes_horner(codeword):
    if len(codeword) != N:
        raise ValueError("a codeword has 255 bytes")
    result = []
    for root in ROOTS:
        step4 = [gf.pow(root, power) for power in range(5)]
        value = 0

        # run sixty-three 4-symbol steps over positions 0..251
        for word in range(63):
            base = 4 * word
            value = (gf.mul(value, step4[4])
                     ^ gf.mul(codeword[base], step4[3])
                     ^ gf.mul(codeword[base + 1], step4[2])
                     ^ gf.mul(codeword[base + 2], step4[1])
                     ^ codeword[base + 3])

        # take word 63 as a 3-symbol step so that its unused lane 3 never enters
        value = (gf.mul(value, step4[3])
                 ^ gf.mul(codeword[252], step4[2])
                 ^ gf.mul(codeword[253], step4[1])
                 ^ codeword[254])
        result.append(value)
    return result


def words_of(codeword, unused=0):
    padded = list(codeword) + [unused]
    return [padded[4 * m] | padded[4 * m + 1] << 8 | padded[4 * m + 2] << 16 | padded[4 * m + 3] << 24
            for m in range(64)]


def syndromes_from_words(words):
    codeword = []
    for m, word in enumerate(words):
        lanes = 3 if m == 63 else 4
        codeword.extend((word >> (8 * lane)) & 0xFF for lane in range(lanes))
    return syndromes_horner(codeword)


def syndrome_rows(syndromes):
    # row q holds S_(8q) .. S_(8q+7), S_(8q+i) in bits [8i+7:8i]
    return [sum(syndromes[8 * q + i] << (8 * i) for i in range(8)) for q in range(4)]
