# ============================================================================
# test_reseed.py    Reseed load and its place in the slot
# ============================================================================

from lbf_model import (
    ADDR_COMMIT, ADDR_CONFIG, ADDR_CONTROL, ADDR_LOAD, ADDR_LOAD_MIN, DIAGONAL,
    RESEED_DIAG, SCALAR_FLOOR, Block,
)
from lbf_stimulus import Scene, quantize

CONTROL_RESEED = 0x3


def configure(block, window_m1, load_shift, load_min):
    block.begin_group()
    block.write(ADDR_CONFIG, window_m1 << 16 | 4 << 8 | 15)
    block.write(ADDR_LOAD, load_shift)
    block.write(ADDR_LOAD_MIN, load_min)
    block.write(ADDR_COMMIT, 1)
    block.write(ADDR_CONTROL, CONTROL_RESEED)
    block.end_group()


def reseed(block):
    block.begin_group()
    block.write(ADDR_CONTROL, CONTROL_RESEED)
    block.end_group()


def run_ticks(block, source, ticks):
    target = block.core.ticks + ticks
    while block.core.ticks != target:
        assert block.beat(16, *source(), False) is not None


def scaled(scene, factor):
    def source():
        x_real, x_imag = scene.sample()
        return ([quantize(factor * value / 32768) for value in x_real],
                [quantize(factor * value / 32768) for value in x_imag])
    return source


def is_reseeded(inverse, load):
    diagonal_only = all(inverse.real[index] == (RESEED_DIAG if index in DIAGONAL else 0)
                        for index in range(64))
    return diagonal_only and not any(inverse.imag) and inverse.shift == 0 \
        and inverse.scalar == load


def test_reseed_before_first_window_uses_load_min():
    block = Block()
    configure(block, window_m1=3, load_shift=0, load_min=0x1234)
    run_ticks(block, Scene(1).sample, 1)
    assert block.core.windows == 0
    assert is_reseeded(block.core.inverse, 0x1234)


def test_zero_window_with_zero_load_min():
    block = Block()
    zero = ([0] * 8, [0] * 8)
    configure(block, window_m1=3, load_shift=0, load_min=0)
    run_ticks(block, lambda: zero, 4)
    assert block.core.windows == 1 and block.core.trace == 0
    reseed(block)
    run_ticks(block, Scene(2).sample, 1)
    assert is_reseeded(block.core.inverse, 0)
    run_ticks(block, Scene(2).sample, 1)
    assert block.core.inverse.scalar == SCALAR_FLOOR
    assert block.core.skips == 0


# The loud window closes in the reseed's own slot
def test_reseed_on_window_closing_tick_uses_previous_trace():
    block = Block()
    scene = Scene(3)
    configure(block, window_m1=3, load_shift=0, load_min=0x100)
    run_ticks(block, scaled(scene, 0.1), 8)
    quiet_trace = block.core.trace
    assert block.core.windows == 2 and quiet_trace > 0x100

    run_ticks(block, scene.sample, 3)
    reseed(block)
    updates = block.core.updates
    run_ticks(block, scene.sample, 1)

    assert block.core.windows == 3
    assert block.core.trace > 50 * quiet_trace
    assert block.core.updates == updates
    assert is_reseeded(block.core.inverse, quiet_trace)
