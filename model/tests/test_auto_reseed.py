# ============================================================================
# test_auto_reseed.py    Automatic reseed after a skipped update
# ============================================================================

import pytest

from gen_cases import SKIP_SNAPSHOTS, config_word
from lbf_model import (
    ADDR_COMMIT, ADDR_CONFIG, ADDR_CONTROL, ADDR_LOAD, ADDR_LOAD_MIN, ADDR_STATUS, DIAGONAL,
    FLAG_UPDATE_SKIPPED, READ_ONLY, READ_WRITE, RESEED_DIAG, Block, rne,
)

ENABLE = 0x1
RESEED = 0x2
CLEAR = 0x4
AUTO_RESEED = 0x8
STATUS_AUTO_RESEED = 1 << 11
ZERO = ([0] * 8, [0] * 8)


def skip_snapshots():
    settings = {}
    snapshots = []
    for line in SKIP_SNAPSHOTS.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "snapshot":
            values = [int(word) for word in words[1:]]
            snapshots.append((values[:8], values[8:]))
        else:
            settings[words[0]] = int(words[1])
    return settings, snapshots


def write_group(block, writes):
    block.begin_group()
    for address, data in writes:
        block.write(address, data)
    block.end_group()


def tick(block, sample=ZERO):
    ticks = block.core.ticks
    outputs = [block.beat(16, *ZERO, False) for _ in range(15)]
    outputs.append(block.beat(16, *sample, False))
    assert None not in outputs
    assert block.core.ticks == ticks + 1
    return outputs


def status(block):
    result = block.read(ADDR_STATUS)
    assert result.defined and not result.error
    return result.data


def reach_skip(control, window_m1=63, load_shift=8):
    """Reseed at D = 16 and play the snapshots of SKIP_SNAPSHOTS, whose last
    update is skipped, with the CONTROL bits given."""
    settings, snapshots = skip_snapshots()
    block = Block()
    write_group(block, [
        (ADDR_CONFIG, config_word(15, settings["forget"], window_m1)),
        (ADDR_LOAD, load_shift),
        (ADDR_LOAD_MIN, settings["load"]),
        (ADDR_COMMIT, 1),
        (ADDR_CONTROL, control | RESEED),
    ])
    for sample in [ZERO] + snapshots:
        tick(block, sample)
    core = block.core
    assert core.skips == 1 and core.updates == len(snapshots) - 1
    assert core.sticky >> FLAG_UPDATE_SKIPPED & 1
    return block, settings["load"]


def is_reseeded(inverse, load):
    diagonal_only = all(inverse.real[index] == (RESEED_DIAG if index in DIAGONAL else 0)
                        for index in range(64))
    return diagonal_only and not any(inverse.imag) and inverse.shift == 0 \
        and inverse.scalar == load


# Register map

def test_control_reads_back_auto_reseed():
    block = Block()
    assert block.read(ADDR_CONTROL).data == ENABLE
    write_group(block, [(ADDR_CONTROL, 0xFFFFFFFF)])
    assert block.read(ADDR_CONTROL).data == ENABLE | AUTO_RESEED
    write_group(block, [(ADDR_CONTROL, AUTO_RESEED)])
    assert block.read(ADDR_CONTROL).data == AUTO_RESEED
    write_group(block, [(ADDR_CONTROL, 0)])
    assert block.read(ADDR_CONTROL).data == 0


def test_status_mirrors_active_setting():
    block = Block()
    assert status(block) & STATUS_AUTO_RESEED == 0
    write_group(block, [(ADDR_CONTROL, ENABLE | AUTO_RESEED)])
    assert block.read(ADDR_CONTROL).data == ENABLE | AUTO_RESEED
    assert status(block) & STATUS_AUTO_RESEED == 0
    tick(block)
    assert status(block) & STATUS_AUTO_RESEED

    write_group(block, [(ADDR_CONTROL, ENABLE)])
    assert status(block) & STATUS_AUTO_RESEED
    tick(block)
    assert status(block) & STATUS_AUTO_RESEED == 0


def test_probe_leaves_no_trace():
    """The release probe, made before the first reseed, ends with the state
    of a block given the same writes with bit 3 at 0."""
    settings, snapshots = skip_snapshots()
    blocks = []
    for probe in (AUTO_RESEED, 0):
        block = Block()
        write_group(block, [(ADDR_CONTROL, ENABLE | probe)])
        assert block.read(ADDR_CONTROL).data == ENABLE | probe
        outputs = tick(block)
        write_group(block, [
            (ADDR_CONFIG, config_word(15, settings["forget"], 63)),
            (ADDR_LOAD_MIN, settings["load"]),
            (ADDR_COMMIT, 1),
            (ADDR_CONTROL, ENABLE | RESEED),
        ])
        for sample in [ZERO] + snapshots + [ZERO] * 3:
            outputs += tick(block, sample)
        assert block.core.skips == 1
        registers = {address: block.read(address).data
                     for address in sorted(READ_ONLY | READ_WRITE)}
        blocks.append((outputs, registers))
    assert blocks[0] == blocks[1]


# Skip with and without the setting

def test_skip_reseeds_at_next_tick():
    block, load = reach_skip(ENABLE | AUTO_RESEED)
    core = block.core
    assert core.reseed_pending and status(block) & STATUS_AUTO_RESEED
    assert core.windows == 0
    updates = core.updates
    command_tick = core.command_tick

    tick(block)
    assert is_reseeded(core.inverse, load)
    assert core.updates == updates and core.skips == 1
    assert core.command_tick == command_tick
    assert not core.reseed_pending

    _, snapshots = skip_snapshots()
    tick(block, snapshots[-1])
    assert core.updates == updates + 1 and core.skips == 1


@pytest.mark.parametrize("sample", [
    ([-32768] * 8, [-32768] * 8),
    ([32767] * 8, [-32768] * 8),
    ([32767, -32768] * 4, [0] * 8),
    ZERO,
])
def test_first_update_after_reseed_never_skips(sample):
    """A load of 0 and full-scale snapshots still give d >= 2^16."""
    _, snapshots = skip_snapshots()
    for first in [sample] + snapshots:
        block = Block()
        write_group(block, [
            (ADDR_LOAD_MIN, 0),
            (ADDR_COMMIT, 1),
            (ADDR_CONTROL, ENABLE | RESEED | AUTO_RESEED),
        ])
        tick(block)
        tick(block, first)
        assert block.core.updates == 1 and block.core.skips == 0


def test_skip_without_setting_keeps_inverse():
    block, _ = reach_skip(ENABLE)
    core = block.core
    real, imag = list(core.inverse.real), list(core.inverse.imag)
    assert not core.reseed_pending

    updates = core.updates
    tick(block)
    assert core.updates == updates + 1
    assert not is_reseeded(core.inverse, core.inverse.scalar)
    assert (real, imag) != (core.inverse.real, core.inverse.imag)


def test_setting_after_skip_gives_no_reseed():
    block, _ = reach_skip(ENABLE)
    write_group(block, [(ADDR_CONTROL, ENABLE | AUTO_RESEED)])
    updates = block.core.updates
    tick(block)
    assert block.core.auto_reseed
    assert block.core.updates == updates + 1


# Requests in the consuming slot

def test_command_reseed_merges():
    block, load = reach_skip(ENABLE | AUTO_RESEED)
    core = block.core
    write_group(block, [(ADDR_CONTROL, ENABLE | AUTO_RESEED | RESEED)])
    index = core.ticks
    updates = core.updates
    tick(block)
    assert is_reseeded(core.inverse, load)
    assert core.command_tick == index
    tick(block)
    assert core.updates == updates + 1


def test_clear_keeps_reseed():
    block, load = reach_skip(ENABLE | AUTO_RESEED)
    write_group(block, [(ADDR_CONTROL, ENABLE | AUTO_RESEED | CLEAR)])
    tick(block)
    assert is_reseeded(block.core.inverse, load)
    assert block.core.skips == 0 and block.core.sticky == 0


def test_disable_keeps_reseed():
    block, load = reach_skip(ENABLE | AUTO_RESEED)
    core = block.core
    write_group(block, [(ADDR_CONTROL, AUTO_RESEED)])
    window_count = core.window_count
    tick(block)
    assert is_reseeded(core.inverse, load)
    assert core.window_count == window_count
    tick(block)
    assert is_reseeded(core.inverse, load)


def test_clearing_setting_keeps_pending_reseed():
    block, load = reach_skip(ENABLE | AUTO_RESEED)
    write_group(block, [(ADDR_CONTROL, ENABLE)])
    tick(block)
    assert not block.core.auto_reseed
    assert is_reseeded(block.core.inverse, load)


def test_commit_sets_load():
    block, _ = reach_skip(ENABLE | AUTO_RESEED)
    write_group(block, [(ADDR_LOAD_MIN, 0x23456), (ADDR_COMMIT, 1)])
    tick(block)
    assert is_reseeded(block.core.inverse, 0x23456)


# Load from the window closed in the skip's own slot

@pytest.mark.parametrize("load_shift", [0, 8])
def test_window_closed_in_skip_slot_sets_load(load_shift):
    _, snapshots = skip_snapshots()
    block, load = reach_skip(ENABLE | AUTO_RESEED, window_m1=len(snapshots), load_shift=load_shift)
    core = block.core
    assert core.windows == 1 and core.trace > load
    tick(block)
    assert is_reseeded(core.inverse, max(load, rne(core.trace, load_shift)))
