# ============================================================================
# test_silent.py    Inverse through a silent period at m = 4
# ============================================================================

import pytest

from lbf_model import SCALAR_FLOOR, Inverse
from lbf_stimulus import DESIRED_ANGLE, Scene, null_depth, positive_definite, steering

FORGET = 4
CONVERGE = 600
SILENT = 400
RECOVERY = 20
HOLD = 300
NULL_BOUND = -21.0
SEEDS = range(1, 11)
ZERO = [0] * 8


def silent_period(seed):
    scene = Scene(seed)
    inverse = Inverse()
    inverse.reseed(0x10000)
    for _ in range(CONVERGE):
        inverse.update(*scene.sample(), FORGET)
    for update in range(SILENT):
        assert inverse.update(ZERO, ZERO, FORGET), f"seed {seed}: silent update {update} skipped"
        assert positive_definite(inverse.real, inverse.imag), f"seed {seed}: silent update {update}"
    return scene, inverse


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_silence_keeps_inverse_positive_definite(seed):
    _, inverse = silent_period(seed)
    assert inverse.scalar == SCALAR_FLOOR


# Within RECOVERY updates of the signal's return the null is back under
# NULL_BOUND, and it stays there with no skip for HOLD updates.
def test_null_depth_recovers_after_silence():
    steer = steering(DESIRED_ANGLE)
    failures = []
    for seed in SEEDS:
        scene, inverse = silent_period(seed)
        for update in range(RECOVERY + HOLD):
            if not inverse.update(*scene.sample(), FORGET):
                failures.append(f"seed {seed}: update {update} skipped")
                break
            depth = null_depth(*inverse.weights(*steer)[:2])
            if update >= RECOVERY and depth > NULL_BOUND:
                failures.append(f"seed {seed}: update {update} null depth {depth:.1f} dB")
                break
    assert not failures, failures
