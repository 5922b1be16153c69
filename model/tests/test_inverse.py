# ============================================================================
# test_inverse.py    Symmetry, null depth and field ranges of the inverse
# ============================================================================

import pytest

from lbf_model import SCALAR_FLOOR, SCALAR_MAX, Inverse
from lbf_stimulus import DESIRED_ANGLE, Scene, null_depth, steering
from long_run import is_hermitian, run

UPDATES = 20000
SETTLE = 200
RESEED_LOAD = 0x10000

# model/null_depth.py measured a worst null of -24.5 dB at m = 4 and -36.9 dB
# at m = 10 over seeds 1 to 5. The bounds keep about 3 dB of margin.
NULL_BOUND = {4: -21.0, 10: -33.0}


def track(forget, noise):
    """Run the scene; return the first failure as text, or None."""
    scene = Scene(1, noise=noise)
    steer = steering(DESIRED_ANGLE)
    inverse = Inverse()
    inverse.reseed(RESEED_LOAD)
    for update in range(UPDATES):
        if not inverse.update(*scene.sample(), forget):
            return f"update {update} skipped"
        if not is_hermitian(inverse):
            return f"update {update} left the inverse not Hermitian"
        if update >= SETTLE:
            w_real, w_imag, positive = inverse.weights(*steer)
            depth = null_depth(w_real, w_imag)
            if not positive or depth > NULL_BOUND[forget]:
                return f"update {update}: null depth {depth:.1f} dB"
    return None


# Interferer 20 dB above the desired source and 25 dB above the noise
@pytest.mark.parametrize("forget", [4, 10])
def test_hermitian_and_null_depth(forget):
    assert track(forget, noise=0.02) is None


# Interferer 31 dB above the noise
def test_null_depth_strong_interferer():
    assert track(4, noise=0.01) is None


def test_field_ranges():
    ranges = run(UPDATES, seed=1, forget=4)
    assert ranges.hermitian
    assert 0 <= ranges.shift[0] and ranges.shift[1] <= 16
    assert SCALAR_FLOOR <= ranges.scalar[0] and ranges.scalar[1] <= SCALAR_MAX
    assert -(1 << 17) <= ranges.mantissa[0] and ranges.mantissa[1] < 1 << 17
    assert ranges.vector < 1 << 23
    assert ranges.gain < 1 << 23
    assert ranges.exponent[0] >= 11
