# ============================================================================
# test_arithmetic.py    Rounding, saturation and reciprocal primitives
# ============================================================================

import math
import random
from fractions import Fraction

from lbf_model import SEED, forgetting, headroom, normalise, recip, reseed_load, rne, sat


def test_rne_ties_to_even():
    cases = [
        (5, 1, 2), (7, 1, 4), (-5, 1, -2), (-7, 1, -4),
        (6, 2, 2), (10, 2, 2), (14, 2, 4), (-6, 2, -2), (-10, 2, -2),
        (9, 2, 2), (11, 2, 3), (-9, 2, -2), (-11, 2, -3), (3, 0, 3),
        (3, -2, 12), (-5, -8, -1280),
    ]
    for value, shift, expected in cases:
        assert rne(value, shift) == expected, (value, shift)


def test_rne_matches_definition():
    generator = random.Random(1)
    for _ in range(20000):
        shift = generator.randint(1, 40)
        value = generator.randint(-(1 << 50), 1 << 50)
        quotient = value >> shift
        remainder = value - (quotient << shift)
        half = 1 << (shift - 1)
        expected = quotient + (remainder > half or (remainder == half and quotient & 1))
        assert rne(value, shift) == expected


def test_sat_limits():
    assert sat(1 << 17, 18) == (1 << 17) - 1
    assert sat(-(1 << 17) - 1, 18) == -(1 << 17)
    assert sat(-(1 << 17), 18) == -(1 << 17)
    assert sat(12345, 16) == 12345


def test_seed_table():
    assert len(SEED) == 64
    assert SEED[0] == 260112
    assert SEED[63] == 131586
    for index, value in enumerate(SEED):
        assert value == math.floor(Fraction(1 << 25, 129 + 2 * index) + Fraction(1, 2))


# The measured worst case is 1.3e-5 (2^-16.3)
RECIPROCAL_ERROR = 2.0 ** -15


def reciprocal_error(value):
    estimate, exponent = recip(value)
    return abs(estimate * value / 2.0 ** (18 + exponent) - 1.0)


def test_reciprocal_accuracy():
    generator = random.Random(2)
    values = list(range(1, 1 << 13))
    values += [generator.randint(1, 1 << 48) for _ in range(20000)]
    values += [1 << shift for shift in range(48)] + [(1 << shift) - 1 for shift in range(1, 48)]
    worst = max(reciprocal_error(value) for value in values)
    assert worst < RECIPROCAL_ERROR


# Narrowings that round half to even

def test_normalise():
    assert normalise(1048583) == (131073, 20)
    assert normalise((1 << 19) - 1) == (1 << 17, 19)
    assert recip((1 << 19) - 1)[1] == 19
    assert normalise((1 << 18) - 1) == ((1 << 18) - 1, 17)
    assert normalise(1 << 11) == (1 << 17, 11)
    assert normalise(1) == (1 << 17, 0)
    generator = random.Random(3)
    for _ in range(20000):
        value = generator.randint(1, 1 << 40)
        mantissa, exponent = normalise(value)
        assert 1 << 17 <= mantissa < 1 << 18
        assert abs(Fraction(value, 1 << max(exponent - 17, 0)) * 2 ** min(exponent - 17, 0) - mantissa) <= Fraction(1, 2)


def test_forgetting_term():
    assert forgetting(100009, 4) == 93758
    assert forgetting(1 << 16, 4) == 1 << 16
    assert forgetting((1 << 36) - 1, 10) == rne(((1 << 36) - 1) * 1023, 10)


def test_reseed_load():
    assert reseed_load(0x180, 8, 0) == 2
    assert reseed_load(0x80, 8, 0) == 0
    assert reseed_load(0x180, 8, 3) == 3
    assert reseed_load(0x12345, 0, 0) == 0x12345


def test_headroom():
    assert headroom([1 << 16] + [0] * 63, [0] * 64) == 0
    assert headroom([(1 << 17) - 1] + [0] * 63, [0] * 64) == 0
    assert headroom([-(1 << 16)] + [0] * 63, [0] * 64) == 1
    assert headroom([-(1 << 16) - 1] + [0] * 63, [0] * 64) == 0
    assert headroom([0] * 64, [0] * 63 + [3]) == 15
    assert headroom([0] * 64, [0] * 63 + [-1]) == 0
    assert headroom([0] * 64, [0] * 64) == 0
    assert headroom([1] + [0] * 63, [0] * 64) == 16
