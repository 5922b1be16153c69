# ============================================================================
# test_weights.py    Weight exponent, beam apply and gain of 1
# ============================================================================

import math
import random

import pytest

import gen_cases
from lbf_model import BeamWeights, Inverse, beam, recip, rne, sat, to_signed
from lbf_stimulus import Scene, steering

HALF_DIAGONAL = math.sqrt(0.5)


# ----------------------------------------------------------------------------
# Gain
# ----------------------------------------------------------------------------

# Bound on |w^H a - 1| of one job, with S = sum |a_i| / 2^15. Its terms are
# the reciprocal's error (test_arithmetic.py), the rounding of q by 1/2 and
# Im(a^H u) 2^-15 of at most S / sqrt 2 (from rounding u to integers), both
# over q, and the 16 weight parts rounded to 1/2 LSB of 2^(E - 16).
RECIPROCAL_ERROR = 2.0 ** -15


def gain_bound(q, exponent, steer_real, steer_imag):
    total = sum(math.hypot(r, i) for r, i in zip(steer_real, steer_imag)) / 2.0 ** 15
    quotient = math.hypot(0.5, HALF_DIAGONAL * total) / q
    mantissa = HALF_DIAGONAL * total * 2.0 ** (exponent - 16)
    return RECIPROCAL_ERROR + (1 + RECIPROCAL_ERROR) * quotient + mantissa


def gain(weights, steer_real, steer_imag):
    """w^H a with w in Q2.16 scaled by 2^E and a in Q1.15."""
    real = sum(w * a for w, a in zip(weights.real + weights.imag, steer_real + steer_imag))
    imag = sum(w * a for w, a in zip(weights.real, steer_imag)) - sum(w * a for w, a in zip(weights.imag, steer_real))
    return complex(real, imag) * 2.0 ** (weights.exponent - 31)


# ----------------------------------------------------------------------------
# Exponent against the saturating weights
# ----------------------------------------------------------------------------

def saturated_weights(inverse, steer_real, steer_imag):
    """u, q, e and the weights sat(rne(u y, e + 2), 18)."""
    _, _, u_real, u_imag = inverse.matrix_vector(steer_real, steer_imag)
    q = rne(sum(a * u for a, u in zip(steer_real + steer_imag, u_real + u_imag)), 15)
    reciprocal, exponent = recip(q)
    weights = [sat(rne(value * reciprocal, exponent + 2), 18) for value in u_real + u_imag]
    return u_real + u_imag, q, exponent, weights


def random_vector(generator):
    return ([generator.randint(-32768, 32767) for _ in range(8)],
            [generator.randint(-32768, 32767) for _ in range(8)])


def test_exponent_zero_below_reciprocal_exponent():
    """E_b = 0 and the weights of release 1.5 whenever h_b < 2^e, and every
    exponent is max(0, bitlen(h_b) - e)."""
    generator = random.Random(5)
    scene = Scene(5)
    inverse = Inverse()
    inverse.reseed(0x10000)
    below = above = 0
    for update in range(400):
        inverse.update(*scene.sample(), 4)
        for vector in [steering(10.0), steering(-35.0), random_vector(generator),
                       steering(0.0, 0.01 * (update % 50 + 1))]:
            weights = inverse.beam_weights(*vector)
            parts, q, exponent, old = saturated_weights(inverse, *vector)
            if q <= 0:
                continue
            largest = max(map(abs, parts))
            assert weights.exponent == max(0, largest.bit_length() - exponent)
            if largest < 1 << exponent:
                below += 1
                assert weights.real + weights.imag == old
            else:
                above += 1
    assert below > 100 and above > 100


def test_small_steering_vectors():
    """The exponent absorbs the 1/c of a steering vector scaled by c, until q
    rounds to 0."""
    inverse = Inverse()
    inverse.reseed(0x10000)
    exponents = []
    for amplitude in [1.0, 0.5, 0.1, 0.01, 0.002, 0.001]:
        vector = steering(20.0, amplitude)
        weights = inverse.beam_weights(*vector)
        assert all(abs(value) <= 1 << 16 for value in weights.real + weights.imag)
        assert abs(gain(weights, *vector) - 1) <= gain_bound(weights.q, weights.exponent, *vector)
        exponents.append(weights.exponent)
    assert exponents == sorted(exponents) and exponents[-1] >= 7
    assert inverse.beam_weights(*steering(20.0, 0.0005)) == BeamWeights([0] * 8, [0] * 8, 0, 0)


# ----------------------------------------------------------------------------
# Beam apply
# ----------------------------------------------------------------------------

def test_beam_apply_shifts_by_exponent():
    x_real = [1000, -2000, 300, 0, 0, 0, 0, 7]
    x_imag = [-500, 100, 0, 0, 0, 0, 0, 3]
    w_real = [1 << 16, 3, -5, 0, 0, 0, 0, 1]
    w_imag = [7, -(1 << 15), 0, 0, 0, 0, 0, 0]
    out_real = sum(w * x for w, x in zip(w_real + w_imag, x_real + x_imag))
    out_imag = sum(w * x for w, x in zip(w_real, x_imag)) - sum(w * x for w, x in zip(w_imag, x_real))
    for exponent in [0, 1, 5, 15, 16, 17, 20, 24]:
        weights = BeamWeights(w_real, w_imag, exponent, 1)
        expected = (sat(rne(out_real, 16 - exponent), 16), sat(rne(out_imag, 16 - exponent), 16))
        assert beam(weights, x_real, x_imag) == expected
    assert beam(BeamWeights(w_real, w_imag, 17, 1), x_real, x_imag) == (sat(2 * out_real, 16), sat(2 * out_imag, 16))
    assert beam(BeamWeights([0, 0, 0, 0, 0, 0, 0, 1], [0] * 8, 24, 1), [0] * 7 + [1], [0] * 8) == (256, 0)


# ----------------------------------------------------------------------------
# Gain of 1 with a strong user
# ----------------------------------------------------------------------------

@pytest.fixture(scope="module")
def strong_user():
    return gen_cases.case_strong_user()


def test_strong_user_gain(strong_user):
    core = strong_user.core
    steering_vectors = [core.active.steering(index) for index in range(2)]
    failures = []
    exponents = []
    worst = 0.0
    for tick, job in core.jobs:
        for index, weights in enumerate(job):
            assert weights.q > 0, f"tick {tick} beam {index}: q = {weights.q}"
            exponents.append(weights.exponent)
            error = abs(gain(weights, *steering_vectors[index]) - 1)
            worst = max(worst, error)
            bound = gain_bound(weights.q, weights.exponent, *steering_vectors[index])
            if error > bound:
                failures.append(f"tick {tick} beam {index}: |w^H a - 1| = {error:.4f} over {bound:.4f}"
                                f" (q = {weights.q}, E = {weights.exponent})")
    assert not failures, f"{len(failures)} jobs, worst {worst:.4f}, first " + "; ".join(failures[:3])
    assert len(exponents) == 2 * gen_cases.STRONG_TICKS and max(exponents) > 0


# A probe is a/2 rounded, off by at most 1/2 on each part, and the output
# rounds once more
def test_strong_user_probes(strong_user):
    core = strong_user.core
    steering_vectors = [core.active.steering(index) for index in range(2)]
    failures = []
    for index, beam_index, weights in strong_user.probes:
        word = strong_user.expect[index][1] >> (32 * beam_index)
        output = complex(to_signed(word, 16), to_signed(word >> 16, 16))
        scale = 2.0 ** (weights.exponent - 16)
        total = sum(math.hypot(r, i) for r, i in zip(weights.real, weights.imag)) * scale
        bound = 16384 * gain_bound(weights.q, weights.exponent, *steering_vectors[beam_index]) \
            + HALF_DIAGONAL * (total + 1)
        if abs(output - 16384) > bound:
            failures.append(f"beat {index} beam {beam_index}: {output} over {bound:.1f} from 16384")
    assert len(strong_user.probes) == 2 * (gen_cases.STRONG_TICKS - 2)
    assert not failures, f"{len(failures)} probes, first " + "; ".join(failures[:3])


# ----------------------------------------------------------------------------
# Exponents of case exponent
# ----------------------------------------------------------------------------

def rounding_misses(case):
    """What the case lacks as a test of the beam rounding at high exponents."""
    exponents = {weights.exponent for _, job in case.core.jobs for weights in job if weights.q > 0}
    events = gen_cases.rounding_events(case)
    misses = []
    for name, low, high in [("8 to 15", 8, 15), ("16", 16, 16), ("17 to 24", 17, 24)]:
        if not any(low <= value <= high for value in exponents):
            misses.append(f"no job with E of {name}")
    for kind in ("even", "odd"):
        if not any(count for (name, exponent), count in events.items() if name == kind and exponent >= 8):
            misses.append(f"no {kind} tie at E of 8 or more")
    if not any(name == "carry" for name, _ in events):
        misses.append("no round-up from 0x7FFF")
    return misses


@pytest.fixture(scope="module")
def exponent_case():
    return gen_cases.case_exponent()


def test_exponent_case_covers_rounding(exponent_case):
    assert rounding_misses(exponent_case) == []
    exponents = sorted({weights.exponent for _, job in exponent_case.core.jobs for weights in job})
    assert exponents == list(range(20))


def test_rounding_misses_on_low_exponents():
    assert len(rounding_misses(gen_cases.case_rounding())) == 6


def test_exponent_case_events_agree_with_beam(exponent_case):
    """Every event is one the model's beam output shows."""
    for sample, beams in exponent_case.applied:
        for weights in beams or ():
            outputs = beam(weights, *sample)
            for part in (0, 1):
                total = gen_cases.beam_sum(weights, part, sample)
                event = gen_cases.rounding_event(weights, total)
                shift = 16 - weights.exponent
                if event == "carry":
                    assert outputs[part] == 32767 and rne(total, shift) == 32768
                elif event:
                    assert total % (1 << shift) == 1 << (shift - 1)
                    assert (rne(total, shift) == total >> shift) == (event == "even")
