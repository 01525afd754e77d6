import dataclasses
import random
import struct
import unittest
from fractions import Fraction

from .fp8 import (CANONICAL_NAN, E4M3, E5M2, FINITE, INFINITE, NAN, NEGATIVE_INFINITY, POSITIVE_INFINITY,
                  decode, dot8, fp8_value, fp32_add, fp32_value, round_to_fp32)
from .gemm import ALL_LANES, MAX_CHUNKS, ROWS, Job
from .gen_cases import ROW_12_OFF, TILE_7_OFF, build_cases


def bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def single(value_bits):
    return struct.unpack("<f", struct.pack("<I", value_bits))[0]


class DecodeTest(unittest.TestCase):

    def test_e4m3(self):
        self.assertEqual(fp8_value(0x38, E4M3), 1)
        self.assertEqual(fp8_value(0x3C, E4M3), Fraction(3, 2))
        self.assertEqual(fp8_value(0x7E, E4M3), 448)
        self.assertEqual(fp8_value(0xFE, E4M3), -448)
        self.assertEqual(fp8_value(0x78, E4M3), 256)
        self.assertEqual(fp8_value(0x08, E4M3), Fraction(1, 64))
        self.assertEqual(fp8_value(0x07, E4M3), Fraction(7, 512))
        self.assertEqual(fp8_value(0x01, E4M3), Fraction(1, 512))
        self.assertEqual(fp8_value(0x80, E4M3), 0)
        self.assertEqual(decode(0x7F, E4M3)[0], NAN)
        self.assertEqual(decode(0xFF, E4M3)[0], NAN)
        self.assertEqual(sum(decode(code, E4M3)[0] == FINITE for code in range(256)), 254)

    def test_e5m2(self):
        self.assertEqual(fp8_value(0x3C, E5M2), 1)
        self.assertEqual(fp8_value(0x3E, E5M2), Fraction(3, 2))
        self.assertEqual(fp8_value(0x7B, E5M2), 57344)
        self.assertEqual(fp8_value(0xFB, E5M2), -57344)
        self.assertEqual(fp8_value(0x04, E5M2), Fraction(1, 16384))
        self.assertEqual(fp8_value(0x01, E5M2), Fraction(1, 65536))
        self.assertEqual(decode(0x7C, E5M2)[:2], (INFINITE, 0))
        self.assertEqual(decode(0xFC, E5M2)[:2], (INFINITE, 1))
        for code in (0x7D, 0x7E, 0x7F, 0xFD, 0xFE, 0xFF):
            self.assertEqual(decode(code, E5M2)[0], NAN)


class DotTest(unittest.TestCase):

    def test_ones(self):
        self.assertEqual(dot8([0x38] * 8, [0x38] * 8, E4M3, E4M3), bits(8.0))
        self.assertEqual(dot8([0x3C] * 8, [0x3C] * 8, E5M2, E5M2), bits(8.0))
        self.assertEqual(dot8([0x3C] * 8, [0x3E] * 8, E4M3, E5M2), bits(18.0))

    def test_cancellation(self):
        activations = [0x38, 0xB8, 0x40, 0xC0, 0x30, 0xB0, 0x7E, 0xFE]
        self.assertEqual(dot8(activations, [0x38] * 8, E4M3, E4M3), 0x00000000)
        self.assertEqual(dot8(activations[:7] + [0x00], [0x38] * 8, E4M3, E4M3), bits(448.0))

    def test_signed_zeros(self):
        self.assertEqual(dot8([0x80] * 8, [0x38, 0xB8] * 4, E4M3, E4M3), 0x00000000)
        self.assertEqual(dot8([0x80] * 8, [0x80] * 8, E5M2, E5M2), 0x00000000)

    def test_truncation_window(self):
        activations = [0x7E] + [0x38] * 7
        weights = [0x7E] + [0x06] * 7
        self.assertEqual(dot8(activations, weights, E4M3, E4M3), bits(200704.0))
        exact = sum(fp8_value(a, E4M3) * fp8_value(w, E4M3) for a, w in zip(activations, weights))
        self.assertEqual(round_to_fp32(exact), bits(200704.078125))

        self.assertEqual(dot8([0x7B, 0x01] + [0] * 6, [0x7B, 0x01] + [0] * 6, E5M2, E5M2), bits(3288334336.0))
        self.assertEqual(dot8([0x38, 0x01] + [0] * 6, [0x38, 0x38] + [0] * 6, E4M3, E4M3),
                         bits(1.0 + 2.0 ** -9))

    def test_round_to_nearest_even(self):
        big = [0x4F, 0x4F]
        self.assertEqual(dot8(big + [0x01] + [0] * 5, big + [0x01] + [0] * 5, E4M3, E4M3), bits(112.5))
        self.assertEqual(dot8(big + [0x01] * 2 + [0] * 4, big + [0x01] * 2 + [0] * 4, E4M3, E4M3),
                         bits(112.5 + 2.0 ** -17))
        self.assertEqual(dot8(big + [0x01] * 3 + [0] * 3, big + [0x01] * 3 + [0] * 3, E4M3, E4M3),
                         bits(112.5 + 2.0 ** -16))

    def test_max_normals(self):
        self.assertEqual(dot8([0x7E] * 8, [0x7E] * 8, E4M3, E4M3), bits(1605632.0))
        self.assertEqual(dot8([0x7B] * 8, [0xFB] * 8, E5M2, E5M2), bits(-26306674688.0))
        self.assertEqual(dot8([0x7E] * 8, [0x7B] * 8, E4M3, E5M2), bits(205520896.0))

    def test_subnormals(self):
        self.assertEqual(dot8([0x01] + [0] * 7, [0x01] + [0] * 7, E4M3, E4M3), bits(2.0 ** -18))
        self.assertEqual(dot8([0x01] + [0] * 7, [0x81] + [0] * 7, E5M2, E5M2), bits(-(2.0 ** -32)))
        self.assertEqual(dot8([0x07] * 8, [0x03] * 8, E4M3, E5M2), bits(168 * 2.0 ** -25))

    def test_nan(self):
        self.assertEqual(dot8([0x7F] + [0x38] * 7, [0x38] * 8, E4M3, E4M3), CANONICAL_NAN)
        self.assertEqual(dot8([0x38] * 8, [0x38] * 7 + [0xFD], E4M3, E5M2), CANONICAL_NAN)
        self.assertEqual(dot8([0x7F] + [0x00] * 7, [0x00] * 8, E4M3, E4M3), CANONICAL_NAN)
        self.assertEqual(dot8([0x7C, 0x7E] + [0] * 6, [0x3C] * 8, E5M2, E5M2), CANONICAL_NAN)

    def test_infinity(self):
        self.assertEqual(dot8([0x7C] + [0x3C] * 7, [0x3C] * 8, E5M2, E5M2), POSITIVE_INFINITY)
        self.assertEqual(dot8([0xFC] + [0x3C] * 7, [0x3C] * 8, E5M2, E5M2), NEGATIVE_INFINITY)
        self.assertEqual(dot8([0x7C] + [0x7B] * 7, [0xB8] + [0x7E] * 7, E5M2, E4M3), NEGATIVE_INFINITY)
        self.assertEqual(dot8([0x7C, 0x7C] + [0] * 6, [0x38] * 8, E5M2, E4M3), POSITIVE_INFINITY)

    def test_infinity_times_zero(self):
        self.assertEqual(dot8([0x7C] + [0x3C] * 7, [0x00] + [0x3C] * 7, E5M2, E5M2), CANONICAL_NAN)
        self.assertEqual(dot8([0x80] + [0x38] * 7, [0xFC] + [0x3C] * 7, E4M3, E5M2), CANONICAL_NAN)

    def test_opposite_infinities(self):
        self.assertEqual(dot8([0x7C, 0x7C] + [0] * 6, [0x3C, 0xBC] + [0] * 6, E5M2, E5M2), CANONICAL_NAN)
        self.assertEqual(dot8([0x7C, 0xFC] + [0] * 6, [0x38, 0x38] + [0] * 6, E5M2, E4M3), CANONICAL_NAN)

    def test_no_truncation_at_one_exponent(self):
        rng = random.Random(11)
        for afmt in (E4M3, E5M2):
            for wfmt in (E4M3, E5M2):
                for _ in range(300):
                    a_field = rng.randint(1, 14)
                    w_field = rng.randint(1, 14)
                    activations = [self.normal(rng, afmt, a_field) for _ in range(8)]
                    weights = [self.normal(rng, wfmt, w_field) for _ in range(8)]
                    exact = sum(fp8_value(a, afmt) * fp8_value(w, wfmt) for a, w in zip(activations, weights))
                    self.assertEqual(dot8(activations, weights, afmt, wfmt), round_to_fp32(exact))

    @staticmethod
    def normal(rng, fmt, field):
        if fmt == E4M3:
            return (rng.getrandbits(1) << 7) | (field << 3) | rng.getrandbits(3)
        return (rng.getrandbits(1) << 7) | (field << 2) | rng.getrandbits(2)


class AddTest(unittest.TestCase):

    def test_nan(self):
        self.assertEqual(fp32_add(0x7F800001, bits(1.0)), CANONICAL_NAN)
        self.assertEqual(fp32_add(bits(1.0), 0xFFC12345), CANONICAL_NAN)
        self.assertEqual(fp32_add(CANONICAL_NAN, POSITIVE_INFINITY), CANONICAL_NAN)

    def test_infinity(self):
        self.assertEqual(fp32_add(POSITIVE_INFINITY, NEGATIVE_INFINITY), CANONICAL_NAN)
        self.assertEqual(fp32_add(NEGATIVE_INFINITY, POSITIVE_INFINITY), CANONICAL_NAN)
        self.assertEqual(fp32_add(POSITIVE_INFINITY, POSITIVE_INFINITY), POSITIVE_INFINITY)
        self.assertEqual(fp32_add(POSITIVE_INFINITY, bits(-3.0e38)), POSITIVE_INFINITY)
        self.assertEqual(fp32_add(bits(5.0), NEGATIVE_INFINITY), NEGATIVE_INFINITY)

    def test_zero(self):
        self.assertEqual(fp32_add(bits(1.5), bits(-1.5)), 0x00000000)
        self.assertEqual(fp32_add(0x80000000, 0x80000000), 0x00000000)
        self.assertEqual(fp32_add(0x00000000, bits(-2.5)), bits(-2.5))

    def test_ties(self):
        self.assertEqual(fp32_add(bits(1.0), bits(2.0 ** -24)), bits(1.0))
        self.assertEqual(fp32_add(bits(1.0 + 2.0 ** -23), bits(2.0 ** -24)), bits(1.0 + 2.0 ** -22))
        self.assertEqual(fp32_add(bits(1.0), bits(2.0 ** -24 + 2.0 ** -40)), bits(1.0 + 2.0 ** -23))
        self.assertEqual(fp32_add(bits(-1.0), bits(-(2.0 ** -24))), bits(-1.0))

    def test_against_python_floats(self):
        rng = random.Random(7)
        for _ in range(20000):
            x_exponent = rng.randint(-60, 60)
            y_exponent = x_exponent + rng.randint(-30, 30)
            x = (rng.getrandbits(1) << 31) | ((x_exponent + 127) << 23) | rng.getrandbits(23)
            y = (rng.getrandbits(1) << 31) | ((y_exponent + 127) << 23) | rng.getrandbits(23)
            if rng.random() < 0.05:
                y = (x ^ (1 << 31)) + rng.randint(-2, 2)
            self.assertEqual(fp32_add(x, y), bits(single(x) + single(y)), f"{x:08x} + {y:08x}")


class RoundTest(unittest.TestCase):

    def test_values(self):
        self.assertEqual(round_to_fp32(Fraction(1, 3)), 0x3EAAAAAB)
        self.assertEqual(round_to_fp32(Fraction(-1, 10)), 0xBDCCCCCD)
        self.assertEqual(round_to_fp32(Fraction(2 ** 24 + 1)), bits(2.0 ** 24))
        self.assertEqual(round_to_fp32(Fraction(2 ** 24 + 3)), bits(2.0 ** 24 + 4))

    def test_range_ends(self):
        self.assertEqual(round_to_fp32(Fraction(1, 2 ** 149)), 0x00000001)
        self.assertEqual(round_to_fp32(Fraction(1, 2 ** 150)), 0x00000000)
        self.assertEqual(round_to_fp32(Fraction(3, 2 ** 150)), 0x00000002)
        self.assertEqual(round_to_fp32(Fraction(2 ** 24 - 1, 2 ** 150)), 0x00800000)
        self.assertEqual(round_to_fp32(Fraction(2 ** 128 - 2 ** 104)), 0x7F7FFFFF)
        self.assertEqual(round_to_fp32(Fraction(2 ** 128 - 2 ** 103)), POSITIVE_INFINITY)

    def test_round_trip(self):
        rng = random.Random(3)
        for _ in range(5000):
            value_bits = rng.getrandbits(32)
            if (value_bits >> 23) & 0xFF == 0xFF or value_bits == 0x80000000:
                continue
            self.assertEqual(round_to_fp32(fp32_value(value_bits)), value_bits)
            self.assertEqual(float(fp32_value(value_bits)), single(value_bits))


class JobTest(unittest.TestCase):

    def make_job(self):
        columns, chunks, passes, per_batch = 3, 2, 3, 2
        weights = []
        for pass_index in range(passes):
            matrix = [[0x00] * columns for _ in range(16)]
            for column in range(columns):
                matrix[0][column] = 0x38 + 8 * column
                matrix[8][column] = 0x38 + pass_index
            weights.append(matrix)
        activations = []
        for batch in range(2):
            matrix = [[0x00] * 16 for _ in range(ROWS)]
            for row in range(ROWS):
                matrix[row][0] = (0x80 * batch) | (0x20 + row)
                matrix[row][8] = 0x30
            activations.append(matrix)
        lane_en = ALL_LANES & ~(1 << 5) & ~(0x7 << 21)
        job = Job(columns, chunks, passes, per_batch, E4M3, E4M3, lane_en, weights, activations)
        job.check()
        return job

    def test_registers_and_counts(self):
        job = self.make_job()
        job.wfmt = E5M2
        self.assertEqual(job.shape_register(), 0x00010102)
        self.assertEqual(job.passes_register(), 0x0102)
        self.assertEqual(len(job.weight_beats()), 18)
        self.assertEqual(len(job.activation_words()), 96)
        self.assertEqual(len(job.result_beats()), 54)

    def test_limits(self):
        job = self.make_job()
        self.assertEqual(ROWS, 24)
        self.assertEqual(ALL_LANES, 0x00FFFFFF)
        self.assertEqual(MAX_CHUNKS, 85)
        job.chunks = MAX_CHUNKS
        self.assertEqual(job.shape_register(), 0x00005402)
        self.assertEqual(job.activation_word_count(), 2 * 8 * 3 * 85)
        job = self.make_job()
        job.lane_en = 1 << 24
        with self.assertRaises(ValueError):
            job.check()
        job = self.make_job()
        job.chunks = MAX_CHUNKS + 1
        job.weights = [[[0] * 3 for _ in range(8 * job.chunks)] for _ in range(3)]
        job.activations = [[[0] * (8 * job.chunks) for _ in range(ROWS)] for _ in range(2)]
        with self.assertRaises(ValueError):
            job.check()

    def test_stream_layout(self):
        job = self.make_job()
        beats = job.weight_beats()
        self.assertEqual(beats[1], 0x40)
        self.assertEqual(beats[(1 * 2 + 1) * 3 + 2], 0x39)
        self.assertEqual(beats[3], 0x38)
        words = job.activation_words()
        self.assertEqual(words[0], 0x20)
        self.assertEqual(words[6 + 3 + 2], 0x30)
        self.assertEqual(words[6 * 2 + 1], 0x20 + 7)
        self.assertEqual(words[48 + 6 * 7 + 2], 0x80 | (0x20 + 23))

    def test_results(self):
        job = self.make_job()
        beats = job.result_beats()
        for pass_index in range(3):
            for column in range(3):
                for index in range(6):
                    beat = beats[(pass_index * 3 + column) * 6 + index]
                    for i in range(4):
                        row = 4 * index + i
                        value = (beat >> (32 * i)) & 0xFFFFFFFF
                        if row == 5 or row >= 21:
                            self.assertEqual(value, 0x00000000)
                            continue
                        activation = fp8_value((0x80 if pass_index == 2 else 0) | (0x20 + row), E4M3)
                        expected = activation * 2 ** column + Fraction(1, 2) * fp8_value(0x38 + pass_index, E4M3)
                        self.assertEqual(single(value), float(expected), (pass_index, column, row))


class QueuedConfigTest(unittest.TestCase):

    def setUp(self):
        self.jobs = build_cases()["queued_config"][1]

    def test_settings(self):
        settings = [(job.columns, job.lane_en, job.wfmt, job.afmt) for job in self.jobs]
        self.assertEqual(settings, [(64, ALL_LANES, E4M3, E4M3), (64, ROW_12_OFF, E5M2, E4M3),
                                    (64, TILE_7_OFF, E4M3, E5M2)])

    def test_neighbour_settings_change_results(self):
        # a job that ran with the lane enables or the formats of the job beside it must give other results
        for before, after in zip(self.jobs, self.jobs[1:]):
            for job, other, pass_index in ((after, before, 0), (before, after, before.passes - 1)):
                own = job.pass_result(pass_index)
                for changes in ({"lane_en": other.lane_en}, {"wfmt": other.wfmt, "afmt": other.afmt}):
                    swapped = dataclasses.replace(job, **changes)
                    self.assertNotEqual(swapped.pass_result(pass_index), own, (job.describe(), changes))


if __name__ == "__main__":
    unittest.main()
