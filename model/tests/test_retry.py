# Retry rule tests on constructed blocks

import random
import unittest

from kourou_model import cases, codec, decoder
from kourou_model.stream import Config


def history(result):
    return [(a.round, a.codeword, a.success) for a in result.attempts]


class RetryRuleTest(unittest.TestCase):

    def check_block(self, case, result):
        # failed codewords stay as received, the map holds only successful corrections
        for c, failed in enumerate(result.failed):
            changed = [p for p in range(codec.N) if result.codewords[c][p] != case.received[c][p]]
            flagged = [p for p in range(codec.N) if result.corrected[c][p]]
            if failed:
                self.assertEqual(result.codewords[c], case.received[c])
                self.assertEqual(flagged, [])
            else:
                self.assertEqual(result.codewords[c], case.original[c])
                self.assertEqual(flagged, changed)
        self.assertEqual(result.corrected_symbols,
                         sum(result.codewords[c][p] != case.received[c][p]
                             for c in range(len(result.codewords)) for p in range(codec.N)))

    def test_r1_failed_pass_leaves_no_flags(self):
        case = cases.review_r1(random.Random(1))
        result = case.result()
        self.check_block(case, result)
        first = result.attempts[3]
        self.assertTrue(0 < first.roots < first.degree)
        self.assertEqual(history(result)[8:], [(2, 3, True), (2, 4, False), (3, 4, True)])

        # the round-3 set of 4 contains no position next to a root of the failed pass only
        sources = {p for a in result.attempts if a.success and a.codeword in (3, 5) for p, _ in a.corrections}
        stale = {p for p, _ in first.corrections} - sources
        self.assertTrue(stale)
        self.assertFalse(stale & set(result.attempts[-1].erasures))

    def test_r1_round_limit_stops_before_round_3(self):
        case = cases.review_r1(random.Random(1))
        limited = decoder.decode_block(case.received, span=1, cap=32, round_limit=2)
        self.assertEqual(limited.rounds, 2)
        self.assertEqual(limited.failed_codewords, 1)
        self.assertTrue(limited.failed[4])

    def test_r11_edges(self):
        case = cases.review_r11_edges(random.Random(2))
        result = case.result()
        self.check_block(case, result)
        self.assertEqual(result.failed_codewords, 0)
        for c in range(8):
            self.assertTrue(result.corrected[c][0])
        self.assertTrue(result.corrected[7][254])

    def test_r11_alias_adds_no_erasure(self):
        case = cases.review_r11_alias(random.Random(3))
        result = case.result()
        self.check_block(case, result)
        last = result.attempts[-1]
        self.assertEqual((last.round, last.codeword, last.success), (2, 7, True))
        self.assertNotIn(254, last.erasures)
        self.assertEqual(2 * (last.length - len(last.erasures)) + len(last.erasures), 32)
        aliased, _, _, _ = decoder.decode_codeword(case.received[7], last.erasures + [254])
        self.assertFalse(aliased)

    def test_skip_rule_retries_with_new_neighbour(self):
        case = cases.skip_rule(random.Random(4))
        result = case.result()
        self.check_block(case, result)
        self.assertEqual(history(result)[8:], [(2, 2, True), (2, 3, False), (3, 3, True)])
        from_2 = {p for a in result.attempts if a.codeword == 2 and a.success for p, _ in a.corrections}
        self.assertTrue(from_2 & set(result.attempts[-1].erasures))
        self.assertFalse(from_2 & set(result.attempts[-2].erasures) - {p for a in result.attempts
                                                                       if a.codeword == 4
                                                                       for p, _ in a.corrections})

    def test_r9_round_3_settled_by_mask(self):
        case = cases.review_r9(random.Random(5))
        result = case.result()
        self.check_block(case, result)
        self.assertEqual(result.rounds, 3)
        self.assertIn((3, 4, "mask"), result.skipped)
        self.assertEqual(result.retries, 2)

    def test_degree_below_length_fails(self):
        case = cases.degree_below_length(random.Random(6))
        result = case.result()
        self.check_block(case, result)
        last = result.attempts[-1]
        self.assertEqual(last.round, 2)
        self.assertFalse(last.success)
        self.assertEqual(last.roots, last.degree)
        self.assertNotEqual(last.degree, last.length)
        self.assertLessEqual(2 * last.length - len(last.erasures), 32)
        self.assertTrue(result.failed[1])

    def test_same_set_is_not_attempted(self):
        case = cases.review_r9(random.Random(5))
        result = decoder.decode_block(case.received, span=1, cap=0, round_limit=4)
        self.assertEqual(result.retries, 0)
        self.assertEqual(result.rounds, 2)
        self.assertIn((2, 0, "same set"), result.skipped)
        self.assertIn((2, 4, "same set"), result.skipped)

    def test_cap_keeps_lowest_positions(self):
        corrected = [[p % 3 == 0 for p in range(codec.N)], [False] * codec.N]
        full = decoder.scan(1, 2, 1, 255, {0}, corrected)
        self.assertEqual(decoder.scan(1, 2, 1, 10, {0}, corrected), full[:10])
        self.assertEqual(decoder.scan(1, 2, 1, 0, {0}, corrected), [])
        self.assertEqual(decoder.scan(1, 2, 1, 255, set(), corrected), [])

    def test_scan_uses_transmission_index(self):
        corrected = [[False] * codec.N for _ in range(8)]
        corrected[0][10] = True
        self.assertEqual(decoder.scan(7, 8, 1, 32, {0}, corrected), [9])
        self.assertEqual(decoder.scan(6, 8, 1, 32, {0}, corrected), [])
        self.assertEqual(decoder.scan(6, 8, 2, 32, {0}, corrected), [9])
        self.assertEqual(decoder.scan(1, 8, 1, 32, {0}, corrected), [10])
        corrected[0][0] = True
        self.assertEqual(decoder.scan(7, 8, 3, 32, {0}, corrected), [9])

    def test_neighbour_sets(self):
        self.assertEqual(decoder.neighbours(0, 8, 2), {1, 2, 6, 7})
        self.assertEqual(decoder.neighbours(0, 2, 3), {1})
        self.assertEqual(decoder.neighbours(1, 3, 3), {0, 2})
        self.assertEqual(decoder.neighbours(0, 1, 3), set())

    def test_depth_1_runs_one_round(self):
        for scenario in cases.review_r5(random.Random(7)):
            result = scenario.result()
            self.assertEqual(result.rounds, 1)
            self.assertEqual(result.retries, 0)
            self.assertEqual(result.erased, [[False] * codec.N])

    def test_no_success_in_round_1_stops(self):
        rng = random.Random(8)
        original = cases.random_codewords(rng, 3)
        case = cases.scenario("all fail", Config(3, 1, 32, 15), original,
                              {c: cases.random_errors(rng, rng.sample(range(codec.N), 20)) for c in range(3)})
        result = case.result()
        self.assertEqual(result.rounds, 1)
        self.assertEqual(result.failed_codewords, 3)

    def test_r6_every_position_with_erasures(self):
        covered = set()
        for case in cases.review_r6_erasures(random.Random(9)):
            for form in ("ribm", "bm"):
                result = case.result(form)
                self.check_block(case, result)
                self.assertEqual(result.failed_codewords, 0)
            for a in result.attempts:
                if a.round == 2:
                    self.assertTrue(a.success)
                    self.assertEqual(sorted(p for p, _ in a.corrections), a.erasures)
                    for p, value in a.corrections:
                        self.assertEqual(value, cases.known_value(p))
                        covered.add(p)
        self.assertEqual(covered, set(range(codec.N)))

    def test_workload_blocks_retry_two_codewords(self):
        rng = random.Random(10)
        for index in range(2):
            case = cases.workload_block(rng, index)
            result = case.result()
            self.check_block(case, result)
            self.assertEqual(result.retries, 2)
            self.assertEqual(sum(1 for a in result.attempts if a.round == 2 and a.success), 2)

    def test_chain_blocks_recover_in_rounds_2_and_3(self):
        rng = random.Random(11)
        for roles in (["source", "second", "third", "lost", "alone", "alone", "lost", "alone"],
                      ["source", "second", "retried", "alone"]):
            config = Config(len(roles), 1, 32, 4)
            case = cases.chain_block(rng, "chain", config, roles)
            result = case.result()
            self.check_block(case, result)
            self.assertTrue(cases.chain_matches(result, roles))
            self.assertIn((3, 2), [(a.round, a.codeword) for a in result.attempts])


if __name__ == "__main__":
    unittest.main()
