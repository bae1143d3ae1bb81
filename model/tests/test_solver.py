# Key-equation solver and Forney tests

import random
import unittest

from kourou_model import chien, codec, decoder, gf, solver


def corrupt(rng, word, errors, erasures, erase_errors_only=False):
    positions = rng.sample(range(codec.N), errors + erasures)
    received = list(word)
    for p in positions[:errors]:
        received[p] ^= rng.randrange(1, 256)
    for p in positions[errors:]:
        if not erase_errors_only:
            received[p] ^= rng.randrange(256)
    return received, sorted(positions[errors:])


class SolverTest(unittest.TestCase):

    def setUp(self):
        self.rng = random.Random(202)

    def codeword(self):
        return codec.encode([self.rng.randrange(256) for _ in range(codec.K)])

    def test_up_to_16_errors_decode_exactly(self):
        for errors in range(17):
            word = self.codeword()
            received, _ = corrupt(self.rng, word, errors, 0)
            success, result, _, corrections = decoder.decode_codeword(received)
            self.assertTrue(success, errors)
            self.assertEqual(result.length, errors)
            for p, value in corrections:
                received[p] ^= value
            self.assertEqual(received, word)

    def test_errors_and_erasures_within_32_decode_exactly(self):
        for _ in range(60):
            erasures = self.rng.randrange(33)
            errors = self.rng.randrange((32 - erasures) // 2 + 1)
            word = self.codeword()
            received, erased = corrupt(self.rng, word, errors, erasures)
            for form in ("ribm", "bm"):
                success, result, _, corrections = decoder.decode_codeword(received, erased, form)
                self.assertTrue(success, (errors, erasures, form))
                self.assertLessEqual(2 * result.length - result.erasures, 32)
                fixed = list(received)
                for p, value in corrections:
                    fixed[p] ^= value
                self.assertEqual(fixed, word)

    def test_beyond_capacity_fails(self):
        cases = [(17, 0), (20, 0), (40, 0), (1, 31), (2, 29), (9, 15), (16, 1)]
        for errors, erasures in cases:
            for _ in range(4):
                word = self.codeword()
                received, erased = corrupt(self.rng, word, errors, erasures)
                success, _, _, _ = decoder.decode_codeword(received, erased)
                self.assertFalse(success, (errors, erasures))

    def test_solver_forms_agree(self):
        for trial in range(400):
            erasures = self.rng.randrange(33) if trial % 2 else 0
            errors = self.rng.randrange(25)
            word = self.codeword()
            received, erased = corrupt(self.rng, word, errors, erasures)
            syndromes = codec.syndromes_horner(received)
            plain = solver.berlekamp_massey(syndromes, erased)
            array = solver.ribm(syndromes, erased)
            self.assertEqual(plain.locator[0], 1)
            scale = array.locator[0]
            self.assertNotEqual(scale, 0)
            self.assertEqual(array.locator, [gf.mul(scale, c) for c in plain.locator])
            self.assertEqual((array.length, array.degree, array.erasures),
                             (plain.length, plain.degree, plain.erasures))
            self.assertEqual(chien.search(array), chien.search(plain))

    def test_ribm_register_invariant(self):
        word = self.codeword()
        received, erased = corrupt(self.rng, word, 6, 9)
        syndromes = codec.syndromes_horner(received)
        extended = list(syndromes) + [0] * 32 + [1]
        trace = []
        result = solver.ribm(syndromes, erased, trace)
        self.assertEqual(len(trace), 33)

        # delta[i] is the coefficient of x^(32+i) of Lambda (S + x^64)
        product = gf.poly_mul(result.locator, extended)
        self.assertEqual(trace[-1][1], product[32:32 + 65])
        low = gf.poly_mul(result.locator, syndromes)
        self.assertEqual(result.evaluator[:32], (low + [0] * 64)[32:64])
        self.assertEqual(result.evaluator[32], 0)

    def test_forney_factor_with_both_evaluators(self):
        for erasures in (0, 10, 24):
            word = self.codeword()
            received, erased = corrupt(self.rng, word, 4, erasures)
            syndromes = codec.syndromes_horner(received)
            result = solver.ribm(syndromes, erased)
            for p, value in chien.search(result):
                point = codec.chien_point(p)
                odd = gf.poly_eval(chien.odd_part(result.locator), point)
                factor = gf.pow(point, 144)
                self.assertEqual(factor, gf.alpha_pow(54 * (p + 1)))
                self.assertEqual(value, gf.mul(factor, gf.div(gf.poly_eval(result.evaluator, point), odd)))
                self.assertEqual(value, word[p] ^ received[p])

    def test_root_without_odd_part_gets_zero(self):
        x = codec.locator(40)
        squared = gf.poly_mul([1, x], [1, x])
        result = solver.SolverResult(locator=squared + [0] * 30, evaluator=[1] + [0] * 32, degree=2,
                                     length=2, erasures=0, high_evaluator=True)
        self.assertEqual(chien.search(result), [(40, 0)])

    def test_erasure_without_error_is_not_changed(self):
        word = self.codeword()
        received = list(word)
        received[3] ^= 0x11
        success, result, found, corrections = decoder.decode_codeword(received, [3, 100, 200])
        self.assertTrue(success)
        self.assertEqual(sorted(p for p, _ in found), [3, 100, 200])
        self.assertEqual(corrections, [(3, 0x11)])


if __name__ == "__main__":
    unittest.main()
