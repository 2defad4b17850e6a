# ---------------------------------------------------------------------------
# test_model.py  Self-checks of the reference model and its cases
# ---------------------------------------------------------------------------

import os
import random
import shutil
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bracken_model as bm
import check_case
import make_cases

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------


def random_codeword(rng, length):
    return bm.encode_codeword([rng.randrange(1024) for _ in range(length - 16)])


def slot_table(rng, count, positions_range):
    """Random failed slots with distinct positions."""
    slots = sorted(rng.sample(range(32), count))
    positions = dict(zip(slots, rng.sample(positions_range, count)))
    return slots, positions


def error_syndrome(errors):
    return bm.syndromes(errors)


def true_values(errors, positions):
    by_position = {p: s for s, p in positions.items()}
    return {by_position[p]: v for p, v in errors.items() if v}

# ---------------------------------------------------------------------------
# Field, code and formats
# ---------------------------------------------------------------------------


class FieldTest(unittest.TestCase):

    def test_alpha_is_primitive(self):
        seen = {bm.alpha_power(e) for e in range(1023)}
        self.assertEqual(len(seen), 1023)
        self.assertEqual(bm.alpha_power(1023), 1)
        self.assertEqual(bm.alpha_power(10), 0x009)

    def test_multiply_and_inverse(self):
        rng = random.Random(1)
        for _ in range(2000):
            a = rng.randrange(1, 1024)
            b = rng.randrange(1, 1024)
            self.assertEqual(bm.gf_mul(a, bm.gf_inv(a)), 1)
            self.assertEqual(bm.gf_div(bm.gf_mul(a, b), b), a)
            self.assertEqual(bm.gf_mul(a, b), bm.gf_mul(b, a))

    def test_multiply_matches_shift_and_add(self):
        rng = random.Random(2)
        for _ in range(500):
            a = rng.randrange(1024)
            b = rng.randrange(1024)
            product = 0
            for i in range(10):
                if b >> i & 1:
                    product ^= a << i
            for n in range(18, 9, -1):
                if product >> n & 1:
                    product ^= bm.FIELD_POLYNOMIAL << (n - 10)
            self.assertEqual(bm.gf_mul(a, b), product)


class CodeTest(unittest.TestCase):

    def test_codewords_have_zero_syndromes(self):
        rng = random.Random(3)
        for length in (17, 40, 1016):
            word = random_codeword(rng, length)
            self.assertTrue(bm.is_zero(bm.syndromes(word)))

    def test_syndrome_of_one_symbol(self):
        self.assertEqual(bm.syndromes({5: 1})[0], bm.alpha_power(5))
        self.assertEqual(bm.syndromes({5: 1})[15], bm.alpha_power(80))

    def test_erasure_step_equals_product(self):
        rng = random.Random(4)
        syndrome = [rng.randrange(1024) for _ in range(16)]
        locators = [bm.alpha_power(rng.randrange(1016)) for _ in range(9)]
        gamma, t = bm.erasure_inputs(syndrome, locators)
        product = [1]
        for x in locators:
            product = bm.poly_mul(product, [1, x])
        self.assertEqual(bm.poly_truncate(product, 17), gamma)
        self.assertEqual(bm.poly_mul(syndrome, product, 16), t)

    def test_beat_and_record_packing(self):
        word = bm.pack_beat(1, 0, 2, 9, [1, 2, 1023, 4], [15, 0, 7, 3])
        fields = bm.beat_fields(word)
        self.assertEqual((fields["sop"], fields["eop"], fields["kind"], fields["sequence"]),
                         (1, 0, 2, 9))
        self.assertEqual(fields["symbols"], [1, 2, 1023, 4])
        self.assertEqual(fields["reliabilities"], [15, 0, 7, 3])
        self.assertEqual(bm.status_fields(bm.status_record(1, 31, 1015)), (1, 31, 1015))
        self.assertEqual(bm.track_done_record(3277, 5), (2 << 15) | (3277 << 3) | 5)
        self.assertEqual(len(bm.sector_beats(0, 0, [0] * 5, [0] * 5)), 2)
        values = list(range(1, 18))
        self.assertEqual(bm.unpack_coefficients(bm.pack_coefficients(values), 17), values)

# ---------------------------------------------------------------------------
# Ranking
# ---------------------------------------------------------------------------


class RankTest(unittest.TestCase):

    def test_ties_go_to_lower_slot(self):
        failed = list(range(20))
        reliabilities = {s: 5 for s in failed}
        self.assertEqual(bm.ranked_slots(reliabilities, failed), failed)
        self.assertEqual(bm.erasure_list(reliabilities, failed, 0), list(range(14)))
        self.assertEqual(bm.erasure_list(reliabilities, failed, 7), [])

    def test_mixed_ties(self):
        failed = [3, 7, 9, 12, 20, 21, 30] + list(range(22, 30)) + [0, 1, 2]
        reliabilities = {s: (s * 7) % 4 for s in failed}
        ranks = bm.slot_ranks(reliabilities, failed)
        self.assertEqual(sorted(ranks.values()), list(range(len(failed))))
        order = bm.ranked_slots(reliabilities, failed)
        self.assertEqual(order, sorted(failed, key=lambda s: (reliabilities[s], s)))
        self.assertEqual(bm.erasure_list(reliabilities, failed, 2), sorted(order[:10]))

    def test_one_list_up_to_sixteen(self):
        failed = list(range(0, 32, 2))
        reliabilities = {s: 15 - s % 16 for s in failed}
        self.assertEqual(bm.list_count(16), 1)
        self.assertEqual(bm.list_count(17), 8)
        self.assertEqual(bm.erasure_list(reliabilities, failed, 0), failed)

# ---------------------------------------------------------------------------
# Decoding
# ---------------------------------------------------------------------------


class DecodeTest(unittest.TestCase):

    def test_random_errata_decode_to_codeword(self):
        rng = random.Random(5)
        for _ in range(400):
            word = random_codeword(rng, 60)
            f = rng.randrange(17)
            e = rng.randrange((16 - f) // 2 + 1)
            wrong = rng.sample(range(60), f + e)
            received = list(word)
            for p in wrong:
                received[p] ^= rng.randrange(1, 1024)
            syndrome = bm.syndromes(received)
            gamma, _ = bm.erasure_inputs(syndrome, [bm.alpha_power(p) for p in wrong[:f]])
            lam, omega, length = bm.errata_berlekamp_massey(syndrome, gamma, f)
            self.assertEqual(length, f + e)
            self.assertEqual(bm.poly_degree(lam), f + e)
            for p in range(60):
                if bm.poly_evaluate(lam, bm.alpha_power(-p)) == 0:
                    received[p] ^= bm.forney_value(lam, omega, bm.alpha_power(p))
            self.assertEqual(received, word)

    def test_track_rules_correct_failed_errors(self):
        rng = random.Random(6)
        for _ in range(300):
            count = rng.choice([1, 8, 15, 16, 17, 20, 32])
            slots, positions = slot_table(rng, count, range(1016))
            reliabilities = {s: rng.randrange(16) for s in slots}
            order = bm.ranked_slots(reliabilities, slots)
            limit = count if count <= 16 else 14
            wrong = rng.sample(order[:limit], rng.randint(1, limit))
            errors = {positions[s]: rng.randrange(1, 1024) for s in wrong}
            result = bm.decode_interleave(error_syndrome(errors), positions,
                                          reliabilities, slots)
            self.assertEqual(result.accepted_list, 0)
            self.assertEqual(dict(result.corrections), true_values(errors, positions))

    def test_zero_syndromes_need_nothing(self):
        result = bm.decode_interleave([0] * 16, {0: 5}, {0: 3}, [0])
        self.assertTrue(result.zero)
        self.assertEqual(result.lists, [])

    def test_passed_error_is_never_corrected(self):
        rng = random.Random(7)
        for count in (0, 1, 14, 15, 17, 32):
            slots, positions = slot_table(rng, count, range(1, 1016))
            reliabilities = {s: rng.randrange(16) for s in slots}
            errors = {0: rng.randrange(1, 1024)}
            result = bm.decode_interleave(error_syndrome(errors), positions,
                                          reliabilities, slots)
            self.assertIsNone(result.accepted_list)

    def test_list_zero_rejects_one_unerased_error(self):
        rng = random.Random(8)
        slots, positions = slot_table(rng, 18, range(1016))
        reliabilities = {s: rng.randrange(16) for s in slots}
        order = bm.ranked_slots(reliabilities, slots)
        errors = {positions[s]: rng.randrange(1, 1024) for s in order[:12] + order[-1:]}
        result = bm.decode_interleave(error_syndrome(errors), positions, reliabilities, slots)
        self.assertFalse(result.lists[0].accepted)
        self.assertEqual(result.lists[0].length, 15)
        self.assertEqual(result.accepted_list, 1)
        self.assertEqual(dict(result.corrections), true_values(errors, positions))

    def test_seven_errors_at_list_seven_eight_rejected(self):
        rng = random.Random(9)
        slots, positions = slot_table(rng, 24, range(1016))
        reliabilities = {s: rng.randrange(16) for s in slots}
        order = bm.ranked_slots(reliabilities, slots)
        errors = {positions[s]: rng.randrange(1, 1024) for s in order[-7:]}
        result = bm.decode_interleave(error_syndrome(errors), positions, reliabilities, slots)
        self.assertEqual(result.accepted_list, 7)
        self.assertEqual(result.lists[7].erasures, [])
        self.assertEqual(dict(result.corrections), true_values(errors, positions))
        for count in (8, 9):
            errors = {positions[s]: rng.randrange(1, 1024) for s in order[-count:]}
            result = bm.decode_interleave(error_syndrome(errors), positions,
                                          reliabilities, slots)
            self.assertIsNone(result.accepted_list)

    def test_list_three(self):
        rng = random.Random(10)
        slots, positions = slot_table(rng, 20, range(1016))
        reliabilities = {s: rng.randrange(4) for s in slots}
        order = bm.ranked_slots(reliabilities, slots)
        errors = {positions[s]: rng.randrange(1, 1024) for s in order[:8] + order[-3:]}
        result = bm.decode_interleave(error_syndrome(errors), positions, reliabilities, slots)
        self.assertEqual(result.accepted_list, 3)
        self.assertEqual(dict(result.corrections), true_values(errors, positions))

# ---------------------------------------------------------------------------
# Cases behind the review fixes
# ---------------------------------------------------------------------------


class HazardTest(unittest.TestCase):

    def test_list_zero_with_two_unerased_errors(self):
        """F = 32: a locator that a limit of 16 would pass is rejected at list 0."""
        rng = random.Random(11)
        found = 0
        for _ in range(20000):
            slots, positions = slot_table(rng, 32, range(1016))
            reliabilities = {s: rng.randrange(16) for s in slots}
            order = bm.ranked_slots(reliabilities, slots)
            wrong = rng.sample(order[:10], 6) + rng.sample(order[14:], 2)
            errors = {positions[s]: rng.randrange(1, 1024) for s in wrong}
            syndrome = error_syndrome(errors)
            first = bm.decode_list(syndrome, positions, reliabilities, slots, 0)
            loose = (bm.poly_degree(first.lam) == first.length == len(first.roots)
                     and 2 * first.length - 14 <= 16)
            if not loose:
                continue
            found += 1
            self.assertFalse(first.accepted)
            values = {s: bm.forney_value(first.lam, first.omega,
                                         bm.alpha_power(positions[s])) for s in first.roots}
            self.assertNotEqual({s: v for s, v in values.items() if v},
                                true_values(errors, positions))
            result = bm.decode_interleave(syndrome, positions, reliabilities, slots)
            self.assertEqual(result.accepted_list, 2)
            self.assertEqual(dict(result.corrections), true_values(errors, positions))
            if found == 3:
                break
        self.assertEqual(found, 3)

    def test_degree_drop(self):
        """T_14 = a, T_15 = 0 at f = 14: deg Lambda 14 against L_e 15."""
        rng = random.Random(12)
        slots, positions = slot_table(rng, 14, range(2, 1016))
        locators = [bm.alpha_power(positions[s]) for s in slots]
        first = rng.randrange(1, 1024)
        t_first = bm.modified_syndromes(bm.syndromes({0: first}), locators)
        t_unit = bm.modified_syndromes(bm.syndromes({1: 1}), locators)
        second = bm.gf_div(t_first[15], t_unit[15])
        errors = {0: first, 1: second}
        for s in slots[:5]:
            errors[positions[s]] = rng.randrange(1, 1024)
        syndrome = error_syndrome(errors)
        reliabilities = {s: 0 for s in slots}
        result = bm.decode_list(syndrome, positions, reliabilities, slots, 0)
        self.assertNotEqual(result.t[14], 0)
        self.assertEqual(result.t[15], 0)
        self.assertEqual(result.length, 15)
        self.assertEqual(bm.poly_degree(result.lam), 14)
        self.assertEqual(len(result.roots), 14)
        self.assertLessEqual(2 * result.length - 14, 16)
        self.assertFalse(result.accepted)

    def test_scratch_recovered_by_passed_record(self):
        """F = 17 with a scratch: a passed record for one slot leaves F = 16."""
        rng = random.Random(13)
        length = 8
        image = bm.TrackImage(length, 24, rng)
        failed = rng.sample(image.positions, 17)
        slots = dict(zip(failed, range(17)))
        for j in range(length):
            for p in failed:
                image.inject(p, j, rng.randrange(1, 1024))
                image.set_reliability(p, j, rng.randrange(16))
        model = bm.DeviceModel()
        model.ring_write(bm.REG_SECTOR_LEN, length)
        model.ring_write(bm.REG_RETRY_MAX, 1)
        for p in image.positions:
            kind = bm.KIND_FAILED if p in slots else bm.KIND_PASSED
            sequence = model.record(bm.status_record(kind, slots.get(p, 0), p))
            for word in bm.sector_beats(kind, sequence, image.received(p),
                                        image.reliabilities[p]):
                model.beat(word)
        model.record(bm.status_record(bm.KIND_END))
        first = model.passes[-1]
        self.assertTrue(first.retry)
        self.assertEqual(first.uncorrected, length)
        self.assertEqual(len(first.records), 18)

        recovered = failed[0]
        sequence = model.record(bm.status_record(bm.KIND_PASSED, slots[recovered], recovered))
        for word in bm.sector_beats(bm.KIND_PASSED, sequence, image.errors[recovered],
                                    [15] * length):
            model.beat(word)
        model.record(bm.status_record(bm.KIND_END))
        second = model.passes[-1]
        self.assertEqual(second.failed_count, 16)
        self.assertEqual(second.uncorrected, 0)
        self.assertEqual(second.records, [bm.track_done_record(0, 0)])
        fixed = {bm.correction_fields(w) for w in second.corrections}
        expected = {(p, j, image.errors[p][j]) for p in failed[1:] for j in range(length)}
        self.assertEqual(fixed, expected)

# ---------------------------------------------------------------------------
# Device model rules
# ---------------------------------------------------------------------------


class DeviceTest(unittest.TestCase):

    def setUp(self):
        self.model = bm.DeviceModel()
        self.model.ring_write(bm.REG_SECTOR_LEN, 4)
        self.model.ring_write(bm.REG_RETRY_MAX, 0)

    def send(self, kind, slot, position, symbols):
        sequence = self.model.record(bm.status_record(kind, slot, position))
        for word in bm.sector_beats(kind, sequence, list(symbols), [0] * len(symbols)):
            self.model.beat(word)

    def test_refused_sector_length(self):
        self.model.ring_write(bm.REG_SECTOR_LEN, 3278)
        self.model.ring_write(bm.REG_SECTOR_LEN, 3)
        self.assertEqual(self.model.ring_read(bm.REG_SECTOR_LEN), 4)
        self.assertEqual(self.model.ring_read(bm.REG_ID), 0xB7C1)

    def test_overflow_takes_the_sector_as_passed(self):
        for slot in range(32):
            self.send(bm.KIND_FAILED, slot, 100 + slot, [0] * 4)
        self.send(bm.KIND_FAILED, 3, 200, [0, 7, 0, 0])
        self.model.record(bm.status_record(bm.KIND_END))
        result = self.model.passes[-1]
        self.assertEqual(result.failed_count, 32)
        self.assertEqual(result.uncorrected, 1)
        self.assertEqual(result.records, [bm.track_done_record(1, bm.FLAG_OVERFLOW)])

    def test_sequence_resynchronization(self):
        self.model.record(bm.status_record(bm.KIND_PASSED, 0, 20))
        self.model.record(bm.status_record(bm.KIND_PASSED, 0, 21))
        self.send(bm.KIND_PASSED, 0, 22, [0] * 4)
        self.model.record(bm.status_record(bm.KIND_END))
        self.assertEqual(self.model.passes[-1].records,
                         [bm.track_done_record(0, bm.FLAG_SEQUENCE)])

    def test_duplicate_sector_is_dropped(self):
        sequence = self.model.record(bm.status_record(bm.KIND_PASSED, 0, 20))
        beats = bm.sector_beats(bm.KIND_PASSED, sequence, [5, 0, 0, 0], [0] * 4)
        for word in beats + beats:
            self.model.beat(word)
        self.assertEqual(self.model.syndromes[0], bm.syndromes({20: 5}))
        self.assertEqual(self.model.flags, bm.FLAG_SEQUENCE)

    def test_misplaced_eop_and_kinds(self):
        self.model.ring_write(bm.REG_SECTOR_LEN, 8)
        self.model.ring_write(bm.REG_RETRY_MAX, 1)
        self.send(bm.KIND_UPDATE, 4, 30, [1] + [0] * 7)
        self.assertEqual(self.model.failed, set())
        self.assertEqual(self.model.flags, bm.FLAG_PROTOCOL)
        self.model.flags = 0
        self.send(bm.KIND_FAILED, 4, 31, [0] * 8)
        self.send(bm.KIND_FAILED, 4, 32, [0] * 8)
        self.assertEqual(self.model.slot_positions[4], 32)
        self.assertEqual(self.model.flags, bm.FLAG_PROTOCOL)
        self.model.flags = 0
        sequence = self.model.record(bm.status_record(bm.KIND_PASSED, 0, 40))
        self.model.beat(bm.pack_beat(1, 1, 0, sequence, [0] * 4, [0] * 4))
        self.model.beat(bm.pack_beat(0, 0, 0, sequence, [0] * 4, [0] * 4))
        self.assertEqual(self.model.flags, bm.FLAG_PROTOCOL)

    def test_hints_order_and_twelve_bit_count(self):
        self.model.ring_write(bm.REG_SECTOR_LEN, 1100)
        self.model.ring_write(bm.REG_RETRY_MAX, 1)
        self.send(bm.KIND_FAILED, 9, 50, [0] * 1100)
        self.send(bm.KIND_FAILED, 2, 51, [0] * 1100)
        self.send(bm.KIND_PASSED, 0, 52, [1] * 1100)
        self.model.record(bm.status_record(bm.KIND_END))
        result = self.model.passes[-1]
        self.assertEqual(result.records, [bm.hint_record(2, 51), bm.hint_record(9, 50),
                                          bm.end_of_hints_record(1100)])
        self.assertEqual(bm.hints_fields(result.records[-1])[1], 1100)

    def test_hints_worst_first(self):
        self.model.ring_write(bm.REG_RETRY_MAX, 1)
        rng = random.Random(14)
        table = rng.sample(range(32), 18)
        reliabilities = {s: [rng.randrange(16) for _ in range(4)] for s in table}
        for slot in table:
            self.send_with(bm.KIND_FAILED, slot, 100 + slot, [0] * 4, reliabilities[slot])
        self.send(bm.KIND_PASSED, 0, 10, [1, 1, 0, 1])
        self.model.record(bm.status_record(bm.KIND_END))
        result = self.model.passes[-1]
        counts = {s: 0 for s in table}
        for j in (0, 1, 3):
            for s in bm.erasure_list({t: reliabilities[t][j] for t in table}, table, 0):
                counts[s] += 1
        order = sorted(table, key=lambda s: (-counts[s], s))
        self.assertEqual(result.records[:-1], [bm.hint_record(s, 100 + s) for s in order])
        self.assertEqual(result.records[-1], bm.end_of_hints_record(3))
        self.assertGreater(len(set(counts.values())), 1)

    def send_with(self, kind, slot, position, symbols, reliabilities):
        sequence = self.model.record(bm.status_record(kind, slot, position))
        for word in bm.sector_beats(kind, sequence, symbols, reliabilities):
            self.model.beat(word)

    def test_record_numbering_restarts_after_track_done(self):
        self.assertEqual(self.model.record(bm.status_record(bm.KIND_PASSED, 0, 1)), 0)
        self.assertEqual(self.model.record(bm.status_record(bm.KIND_END)), 1)
        self.assertEqual(self.model.phase, "idle")
        self.assertEqual(self.model.record(bm.status_record(bm.KIND_END)), 0)

# ---------------------------------------------------------------------------
# Cases and their checker
# ---------------------------------------------------------------------------


class CaseTest(unittest.TestCase):

    def test_every_case_checks(self):
        with tempfile.TemporaryDirectory() as scratch:
            for name in make_cases.CASES:
                if name in ("workload", "parity_top_bits", "many_uncorrected"):
                    continue
                folder = make_cases.make_case(name).write(scratch)
                check_case.check_folder(folder)

    def test_checker_fails_on_a_corrupted_case(self):
        with tempfile.TemporaryDirectory() as scratch:
            folder = make_cases.make_case("f20").write(scratch)
            path = os.path.join(folder, "corrections.hex")
            with open(path) as handle:
                lines = handle.read().splitlines()
            lines[5] = "%010x" % (int(lines[5], 16) ^ 1)
            with open(path, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            with self.assertRaises(check_case.CaseError):
                check_case.check_folder(folder)

    def test_case_files_are_small(self):
        for name in make_cases.CASES:
            folder = os.path.join(make_cases.CASES_DIR, name)
            if os.path.isdir(folder):
                size = sum(os.path.getsize(os.path.join(folder, f)) for f in os.listdir(folder))
                self.assertLess(size, 1 << 20, name)


if __name__ == "__main__":
    unittest.main(verbosity=2)
