# Field and code arithmetic tests

import random
import unittest

from kourou_model import codec, gf


class FieldTest(unittest.TestCase):

    def test_table_multiply_matches_shift_and_add(self):
        for a in range(256):
            for b in range(256):
                self.assertEqual(gf.mul(a, b), gf.mul_bitwise(a, b))

    def test_alpha_and_beta_are_primitive(self):
        self.assertEqual(len({gf.alpha_pow(i) for i in range(255)}), 255)
        self.assertEqual(len({gf.beta_pow(i) for i in range(255)}), 255)
        self.assertEqual(gf.BETA, gf.pow(2, 11))

    def test_inverse(self):
        for a in range(1, 256):
            self.assertEqual(gf.mul(a, gf.inv(a)), 1)
            self.assertEqual(gf.div(1, a), gf.inv(a))

    def test_polynomial_is_0x187(self):
        self.assertEqual(gf.mul_bitwise(0x80, 0x02), 0x87)
        self.assertEqual(gf.alpha_pow(8), 0x87)


class CodecTest(unittest.TestCase):

    def setUp(self):
        self.rng = random.Random(101)

    def codeword(self):
        return codec.encode([self.rng.randrange(256) for _ in range(codec.K)])

    def test_generator_roots(self):
        for root in codec.ROOTS:
            self.assertEqual(gf.poly_eval(codec.GENERATOR, root), 0)
        self.assertEqual(len(codec.GENERATOR), 33)
        self.assertEqual(codec.GENERATOR[32], 1)

    def test_clean_codewords_have_zero_syndromes(self):
        for _ in range(20):
            word = self.codeword()
            self.assertEqual(codec.syndromes_horner(word), [0] * 32)
            self.assertEqual(codec.syndromes_direct(word), [0] * 32)

    def test_systematic_layout(self):
        data = [self.rng.randrange(256) for _ in range(codec.K)]
        self.assertEqual(codec.encode(data)[:codec.K], data)

    def test_horner_matches_direct_evaluation(self):
        for _ in range(10):
            word = [self.rng.randrange(256) for _ in range(codec.N)]
            self.assertEqual(codec.syndromes_horner(word), codec.syndromes_direct(word))

    def test_single_error_syndromes(self):
        word = self.codeword()
        for position in (0, 1, 251, 252, 253, 254):
            received = list(word)
            received[position] ^= 0x5A
            x = codec.locator(position)
            expected = [gf.mul(0x5A, gf.pow(x, 112 + i)) for i in range(32)]
            self.assertEqual(codec.syndromes_horner(received), expected)

    def test_unused_byte_never_enters(self):
        word = self.codeword()
        for unused in (0x00, 0x01, 0xFF):
            self.assertEqual(codec.syndromes_from_words(codec.words_of(word, unused)), [0] * 32)

    def test_syndrome_store_rows(self):
        syndromes = list(range(1, 33))
        rows = codec.syndrome_rows(syndromes)
        self.assertEqual(len(rows), 4)
        self.assertEqual(rows[0] & 0xFF, 1)
        self.assertEqual(rows[1] >> 56, 16)
        self.assertEqual(rows[3], int.from_bytes(bytes(range(25, 33)), "little"))

    def test_chien_point_is_inverse_locator(self):
        for position in range(codec.N):
            self.assertEqual(gf.mul(codec.locator(position), codec.chien_point(position)), 1)
        self.assertEqual(gf.beta_pow(256), codec.chien_point(0))


if __name__ == "__main__":
    unittest.main()
