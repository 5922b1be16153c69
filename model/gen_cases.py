#!/usr/bin/env python3
# ============================================================================
# gen_cases.py    Testbench vectors from the reference model
# ============================================================================

import argparse
import copy
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import lbf_model as model
from lbf_model import (
    ADDR_COMMAND_TICK, ADDR_COMMIT, ADDR_COMMIT_TICK, ADDR_CONFIG, ADDR_CONTROL,
    ADDR_DROPS, ADDR_ID, ADDR_IRQ_MASK, ADDR_LATE_SWAPS, ADDR_LOAD, ADDR_LOAD_MIN,
    ADDR_SAMPLES, ADDR_SKIPS, ADDR_STATUS, ADDR_STEER0, ADDR_STEER1, ADDR_SWAPS,
    ADDR_TICKS, ADDR_TRACE_HI, ADDR_TRACE_LO, ADDR_UPDATE_CYC, ADDR_UPDATES,
    ADDR_WIN_ADDR, ADDR_WIN_I, ADDR_WIN_Q, ADDR_WIN_SEQ, ADDR_WINDOWS, ANTENNAS,
)
from lbf_stimulus import (
    DESIRED_ANGLE, Scene, Users, plane_wave, quantize, steering, steering_words,
)

REPOSITORY = Path(__file__).resolve().parent.parent
DEFAULT_OUTPUT = REPOSITORY / "tests" / "cases"

KIND_WRITE = 1
KIND_READ = 2
KIND_READ_ANY = 3
KIND_READ_ERROR = 4

SPACING = model.SAMPLE_SPACING
GAP_LIMIT = (1 << 15) - 1

MIRRORS = (
    ADDR_SAMPLES, ADDR_DROPS, ADDR_TICKS, ADDR_UPDATES, ADDR_SKIPS, ADDR_WINDOWS,
    ADDR_SWAPS, ADDR_LATE_SWAPS, ADDR_TRACE_LO, ADDR_TRACE_HI, ADDR_UPDATE_CYC,
    ADDR_COMMIT_TICK, ADDR_COMMAND_TICK, ADDR_STATUS,
)

ZERO = ([0] * ANTENNAS, [0] * ANTENNAS)
SECOND_ANGLE = 40.0


# ----------------------------------------------------------------------------
# Case recorder
# ----------------------------------------------------------------------------

def config_word(decimation_m1, forget, window_m1):
    return (window_m1 << 16) | (forget << 8) | decimation_m1


def pack_sample(x_real, x_imag):
    data = 0
    for antenna in range(ANTENNAS):
        word = (x_imag[antenna] & 0xFFFF) << 16 | (x_real[antenna] & 0xFFFF)
        data |= word << (32 * antenna)
    return data


class SymbolClock:
    """Symbol edges from a repeating list of symbol lengths."""

    def __init__(self, lengths):
        self.lengths = lengths
        self.index = 0
        self.position = 0

    def __call__(self):
        edge = self.position == 0
        self.position += 1
        if self.position == self.lengths[self.index]:
            self.position = 0
            self.index = (self.index + 1) % len(self.lengths)
        return edge


def no_edges():
    return False


class Case:
    """Drives the model and records the beats, ops and expected outputs."""

    def __init__(self, name, description):
        self.name = name
        self.description = description
        self.block = model.Block()
        self.beats = []
        self.ops = []
        self.expect = []
        self.in_group = False
        self.last_tick_sample = None
        self.applied = []

    @property
    def core(self):
        return self.block.core

    # Stream

    def beat(self, sample, edge=False, gap=SPACING):
        assert 1 <= gap <= GAP_LIMIT
        if self.in_group:
            self.block.end_group()
            self.in_group = False
        x_real, x_imag = sample
        ticks = self.core.ticks
        output = self.block.beat(gap, x_real, x_imag, edge)
        self.beats.append((gap, int(edge), pack_sample(x_real, x_imag)))
        if output is None:
            return False
        self.expect.append(output)
        core = self.core
        self.applied.append((sample, core.weight_memory[core.active_half] if core.weights_valid else None))
        if self.core.ticks != ticks:
            self.last_tick_sample = self.core.samples - 1
        return True

    def stream(self, source, count, edges=no_edges, gap=SPACING):
        for _ in range(count):
            self.beat(source(), edges(), gap)

    def run_ticks(self, source, ticks, edges=no_edges):
        target = self.core.ticks + ticks
        while self.core.ticks != target:
            self.beat(source(), edges())

    def offset_from_tick(self):
        """Accepted samples since the last tick, counting the next one."""
        return self.core.samples - self.last_tick_sample

    # Register access

    def group(self):
        if not self.in_group:
            self.block.begin_group()
            self.in_group = True

    def write(self, address, data):
        self.group()
        # A refused write is also kind 1, its PSLVERR follows from the address
        self.block.write(address, data)
        self.ops.append((len(self.beats), KIND_WRITE, address, data & model.MASK32))

    def read(self, address):
        self.group()
        result = self.block.read(address)
        if result.error:
            kind, data = KIND_READ_ERROR, 0
        elif result.defined:
            kind, data = KIND_READ, result.data
        else:
            kind, data = KIND_READ_ANY, 0
        self.ops.append((len(self.beats), kind, address, data))
        return result.data

    def read_all(self, addresses):
        for address in addresses:
            self.read(address)

    def write_steering(self, beam_index, vector):
        base = ADDR_STEER1 if beam_index else ADDR_STEER0
        for antenna, word in enumerate(steering_words(vector)):
            self.write(base + 4 * antenna, word)

    def commit(self, config=None, load_shift=None, load_min=None, steer0=None, steer1=None):
        if config is not None:
            self.write(ADDR_CONFIG, config)
        if load_shift is not None:
            self.write(ADDR_LOAD, load_shift)
        if load_min is not None:
            self.write(ADDR_LOAD_MIN, load_min)
        if steer0 is not None:
            self.write_steering(0, steer0)
        if steer1 is not None:
            self.write_steering(1, steer1)
        self.write(ADDR_COMMIT, 1)

    def command(self, enable=1, reseed=0, clear=0):
        self.write(ADDR_CONTROL, enable | reseed << 1 | clear << 2)

    # Output files

    def save(self, root):
        folder = root / self.name
        folder.mkdir(parents=True, exist_ok=True)
        with open(folder / "counts.hex", "w") as handle:
            handle.write(f"{len(self.beats):08x}\n{len(self.ops):08x}\n{len(self.expect):08x}\n")
        with open(folder / "beats.hex", "w") as handle:
            for gap, user, data in self.beats:
                handle.write(f"{gap << 257 | user << 256 | data:068x}\n")
        with open(folder / "ops.hex", "w") as handle:
            for before, kind, address, data in self.ops:
                handle.write(f"{before << 64 | kind << 48 | address << 32 | data:024x}\n")
        with open(folder / "expect.hex", "w") as handle:
            for user, data in self.expect:
                handle.write(f"{user << 64 | data:017x}\n")
        with open(folder / "README.txt", "w") as handle:
            handle.write("generated by model/gen_cases.py, do not edit\n\n")
            handle.write(self.description.strip() + "\n")


def random_source(seed, low=-(1 << 15), high=(1 << 15) - 1):
    generator = random.Random(seed)

    def source():
        return ([generator.randint(low, high) for _ in range(ANTENNAS)],
                [generator.randint(low, high) for _ in range(ANTENNAS)])
    return source


def constant_source(x_real, x_imag):
    def source():
        return list(x_real), list(x_imag)
    return source


def scaled_scene(seed, factor, **arguments):
    scene = Scene(seed, **arguments)

    def source():
        x_real, x_imag = scene.sample()
        return ([quantize(factor * value / 32768) for value in x_real],
                [quantize(factor * value / 32768) for value in x_imag])
    return source


# ----------------------------------------------------------------------------
# Snapshots on rounding ties
# ----------------------------------------------------------------------------

# A sum whose low 16 bits are 0x4000 is a tie of rne(., 15) with an even
# quotient, so it rounds down, and any change to its low bits moves it.
TIE = 1 << 14
LOW_BITS = (1 << 16) - 1


def imaginary_row_sums(inverse, x_real, x_imag):
    """Im(M' x) before the rounding of k."""
    matrix_real, matrix_imag = inverse.scaled()
    return [sum(matrix_real[ANTENNAS * row + column] * x_imag[column]
                + matrix_imag[ANTENNAS * row + column] * x_real[column]
                for column in range(ANTENNAS))
            for row in range(ANTENNAS)]


def alpha_sum(inverse, x_real, x_imag):
    """Re(x^H k) before the rounding of alpha."""
    _, _, k_real, k_imag = inverse.matrix_vector(x_real, x_imag)
    return sum(x * k for x, k in zip(x_real + x_imag, k_real + k_imag))


def alpha_tie_sample(case, radius):
    """Antenna 0 alone, about radius in magnitude, with alpha on a tie.

    Right after a reseed k = 2 x, so the sum is 2 |x|^2.
    """
    inverse = case.core.inverse
    assert inverse.shift == 0
    assert inverse.real == [model.RESEED_DIAG if index in model.DIAGONAL else 0
                            for index in range(model.ELEMENTS)]
    for real in range(radius, radius // 2, -1):
        for imag in range(real):
            if 2 * (real * real + imag * imag) & LOW_BITS == TIE:
                sample = ([real] + [0] * (ANTENNAS - 1), [imag] + [0] * (ANTENNAS - 1))
                assert alpha_sum(inverse, *sample) & LOW_BITS == TIE
                return sample
    raise ValueError("no alpha tie near the radius")


def k_tie_sample(case, base):
    """base with one part replaced, so that a row of Im(M' x) ends on a tie."""
    inverse = case.core.inverse
    matrix_real, matrix_imag = inverse.scaled()
    for row in range(ANTENNAS):
        for column in range(ANTENNAS):
            # An odd coefficient reaches every residue through its own part of x
            for real_part in (False, True):
                x_real, x_imag = list(base[0]), list(base[1])
                element = ANTENNAS * row + column
                coefficient = matrix_imag[element] if real_part else matrix_real[element]
                if coefficient % 2 == 0:
                    continue
                if real_part:
                    x_real[column] = 0
                else:
                    x_imag[column] = 0
                rest = imaginary_row_sums(inverse, x_real, x_imag)[row]
                value = (TIE - rest) * pow(coefficient, -1, 1 << 16) & LOW_BITS
                value -= (value >> 15) << 16
                if real_part:
                    x_real[column] = value
                else:
                    x_imag[column] = value
                assert imaginary_row_sums(inverse, x_real, x_imag)[row] & LOW_BITS == TIE
                return x_real, x_imag
    raise ValueError("no odd element in M'")


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_workload():
    case = Case("workload", """
Sustained traffic at D = 16, m = 4, N = 64, one beat every 16 cycles. A
desired source at 10 degrees and an interferer 20 dB stronger at -35 degrees
in noise. Beam 0 is steered at the desired source and beam 1 at 40 degrees.
Reseed at the start, symbol edges every 72 or 80 samples.
""")
    scene = Scene(101)

    # Start
    case.read_all([ADDR_ID, ADDR_STATUS])
    case.commit(config=config_word(15, 4, 63), load_shift=8, load_min=0x10000,
                steer0=steering(DESIRED_ANGLE), steer1=steering(SECOND_ANGLE))
    case.command(enable=1, reseed=1)

    # Traffic
    case.stream(scene.sample, 5500, SymbolClock([80, 72, 72, 72, 72, 72, 72]))

    # Mirrors
    case.read_all(MIRRORS)
    return case


def case_swap_edges():
    case = Case("swap_edges", """
Weight swaps against symbol edges 14, 15 and 16 samples after the tick of
the weight job, at D = 32 and then D = 16. Run at +spacing=16 and
+spacing=18 with the same expected data.
""")
    scene = Scene(202)

    case.commit(config=config_word(31, 4, 63), steer0=steering(DESIRED_ANGLE),
                steer1=steering(30.0))
    case.command(enable=1, reseed=1)

    # Edge before the first tick, so that the reseed tick runs a weight job
    case.beat(scene.sample(), edge=True)
    case.run_ticks(scene.sample, 1)

    # Edge offsets from the tick, one list per tick period
    periods_d32 = [
        [14, 15, 16],
        [15, 17],
        [16],
        [14],
        [32],
        [1, 16],
        [20],
        [],
        [16],
        [16],
        [14, 15, 16, 17],
    ]
    periods_d16 = [
        [16],
        [16],
        [16],
        [15, 16],
        [14],
        [16],
        [14, 15],
        [],
        [],
    ]

    def run_periods(periods, decimation):
        for offsets in periods:
            for offset in range(1, decimation + 1):
                assert case.offset_from_tick() == offset
                case.beat(scene.sample(), edge=offset in offsets)

    run_periods(periods_d32, 32)
    case.read_all([ADDR_SWAPS, ADDR_LATE_SWAPS, ADDR_STATUS])
    case.commit(config=config_word(15, 4, 63))
    run_periods(periods_d16[:1], 32)
    run_periods(periods_d16[1:], 16)

    case.read_all(MIRRORS)
    return case


def case_window():
    case = Case("window", """
Window readback at N = 1 and D = 16: reset values, a read before any window
has closed, an address sweep, the same word across window swaps, a window
held while adaptation is disabled.
""")
    source = random_source(303)
    sweep = [0, 1, 9, 10, 27, 36, 45, 56, 63, 7]

    # Before any window closes
    case.read_all([ADDR_WIN_ADDR, ADDR_WIN_Q, ADDR_WIN_SEQ, ADDR_WINDOWS])
    case.write(ADDR_WIN_ADDR, 9)
    case.read_all([ADDR_WIN_I, ADDR_WIN_Q, ADDR_WIN_SEQ])
    case.commit(config=config_word(15, 4, 0))

    # First window
    case.run_ticks(source, 1)
    case.read_all([ADDR_WINDOWS, ADDR_TRACE_LO, ADDR_TRACE_HI])
    for address in sweep:
        case.write(ADDR_WIN_ADDR, address)
        case.read_all([ADDR_WIN_ADDR, ADDR_WIN_I, ADDR_WIN_Q, ADDR_WIN_SEQ])

    # Same word across swaps
    for _ in range(3):
        case.run_ticks(source, 1)
        case.read_all([ADDR_WIN_Q, ADDR_WIN_SEQ, ADDR_WIN_I, ADDR_WIN_Q, ADDR_WIN_SEQ,
                       ADDR_WINDOWS, ADDR_TRACE_LO, ADDR_TRACE_HI])

    # Several samples between ticks, one read group in the middle
    case.stream(source, 9)
    case.write(ADDR_WIN_ADDR, 0x1C5)
    case.read_all([ADDR_WIN_ADDR, ADDR_WIN_I, ADDR_WIN_Q, ADDR_WIN_SEQ])
    case.run_ticks(source, 1)
    case.read_all([ADDR_WIN_I, ADDR_WIN_Q, ADDR_WIN_SEQ])

    # Adaptation disabled holds the closed window
    case.command(enable=0)
    case.run_ticks(source, 3)
    case.read_all([ADDR_WINDOWS, ADDR_WIN_I, ADDR_WIN_Q, ADDR_WIN_SEQ, ADDR_TRACE_LO])
    case.command(enable=1)
    case.run_ticks(source, 2)

    # Final sweep
    for address in sweep[::-1]:
        case.write(ADDR_WIN_ADDR, address)
        case.read_all([ADDR_WIN_I, ADDR_WIN_Q, ADDR_WIN_SEQ])
    case.read_all(MIRRORS)
    return case


def case_window_long():
    case = Case("window_long", """
One full window of N = 4096 snapshots at D = 16. Every snapshot is -32768 on
both parts of every antenna, so every accumulator word reaches 2^30 and the
trace reaches 2^33. The other samples carry a two-source scene.
""")
    scene = Scene(404)
    full_scale = ([-(1 << 15)] * ANTENNAS, [-(1 << 15)] * ANTENNAS)
    edges = SymbolClock([160])

    case.commit(config=config_word(15, 4, 4095), steer0=steering(DESIRED_ANGLE),
                steer1=steering(SECOND_ANGLE))
    case.command(enable=1, reseed=1)

    def source():
        if case.core.decimation_count == case.core.active.decimation - 1:
            return full_scale
        return scene.sample()

    # Half a window
    case.stream(source, 2048 * 16, edges)
    case.write(ADDR_WIN_ADDR, 0)
    case.read_all([ADDR_WINDOWS, ADDR_WIN_I, ADDR_WIN_Q, ADDR_WIN_SEQ, ADDR_TRACE_LO,
                   ADDR_TRACE_HI])

    # Second half closes the window
    case.stream(source, 2048 * 16, edges)
    assert case.core.windows == 1 and case.core.trace == 1 << 33
    for address in [0, 9, 63, 7, 56]:
        case.write(ADDR_WIN_ADDR, address)
        case.read_all([ADDR_WIN_I, ADDR_WIN_Q, ADDR_WIN_SEQ])
    case.read_all(MIRRORS)
    return case


def case_reseed():
    case = Case("reseed", """
Reseed before any window has closed (load from LOAD_MIN), after an all-zero
window with LOAD_MIN = 0, with a zero steering vector for beam 1, and in the
slot of a window-closing tick after a 20 dB power step, then at D = 256 and
m = 10. Then a reseed followed by two updates whose snapshots put alpha and
one element of k exactly on a rounding tie, and last a reseed with beam 1 at
an amplitude whose q ends the reciprocal's second Newton step near a tie.
""")
    quiet = scaled_scene(505, 0.1)
    loud = scaled_scene(506, 1.0)
    edges = SymbolClock([40, 56])

    # Reseed before any window has closed
    case.commit(config=config_word(15, 4, 3), load_shift=0, load_min=0x100,
                steer0=steering(DESIRED_ANGLE), steer1=steering(SECOND_ANGLE))
    case.command(enable=1, reseed=1)
    case.run_ticks(loud, 10, edges)
    case.read_all([ADDR_WINDOWS, ADDR_TRACE_LO, ADDR_TRACE_HI, ADDR_UPDATES, ADDR_STATUS])

    # All-zero window, then a reseed with LOAD_MIN = 0
    def zeros():
        return ZERO
    while case.core.window_count != 0:
        case.run_ticks(zeros, 1, edges)
    case.run_ticks(zeros, 4, edges)
    assert case.core.trace == 0
    case.read_all([ADDR_TRACE_LO, ADDR_TRACE_HI, ADDR_WINDOWS])
    case.commit(load_min=0)
    case.command(enable=1, reseed=1)
    case.run_ticks(loud, 12, edges)
    case.read_all([ADDR_UPDATES, ADDR_SKIPS, ADDR_STATUS])

    # Zero steering vector for beam 1
    case.commit(steer1=ZERO)
    case.run_ticks(loud, 8, edges)
    case.read_all([ADDR_STATUS, ADDR_SWAPS])
    case.commit(steer1=steering(SECOND_ANGLE))
    case.run_ticks(loud, 4, edges)

    # Reseed on the tick closing a loud window after a quiet one
    case.commit(load_min=0x100)
    while case.core.window_count != 0:
        case.run_ticks(quiet, 1, edges)
    case.run_ticks(quiet, 4, edges)
    quiet_trace = case.core.trace
    case.run_ticks(loud, 3, edges)
    case.read_all([ADDR_TRACE_LO, ADDR_TRACE_HI, ADDR_WINDOWS])
    case.command(enable=1, reseed=1)
    windows = case.core.windows
    case.run_ticks(loud, 1, edges)
    assert case.core.windows == windows + 1
    assert case.core.inverse.scalar == quiet_trace
    assert case.core.trace > 50 * quiet_trace
    case.run_ticks(loud, 6, edges)
    case.read_all([ADDR_TRACE_LO, ADDR_TRACE_HI, ADDR_WINDOWS, ADDR_COMMAND_TICK])

    # D = 256 and m = 10, with another reseed on a window-closing tick
    case.commit(config=config_word(255, 10, 1), load_shift=2)
    case.run_ticks(loud, 2, SymbolClock([200, 312]))
    while case.core.window_count != 1:
        case.run_ticks(quiet, 1, edges)
    case.command(enable=1, reseed=1)
    windows = case.core.windows
    case.run_ticks(loud, 1, edges)
    assert case.core.windows == windows + 1
    case.run_ticks(loud, 3, SymbolClock([200, 312]))
    case.read_all([ADDR_UPDATES, ADDR_SKIPS, ADDR_STATUS])

    # Rounding ties of alpha and of k, each followed by a weight job. A
    # LOAD_SHIFT of 31 makes the load LOAD_MIN, so d stays small and a
    # change of alpha by one moves the inverse.
    case.commit(config=config_word(15, 4, 63), load_shift=31, load_min=0x10000)
    case.command(enable=1, reseed=1)
    case.run_ticks(loud, 1, edges)
    case.stream(loud, case.core.active.decimation - case.offset_from_tick(), edges)
    case.beat(alpha_tie_sample(case, 2048), edge=True)
    case.run_ticks(loud, 2, edges)
    case.stream(loud, case.core.active.decimation - case.offset_from_tick(), edges)
    case.beat(k_tie_sample(case, loud()), edge=True)
    case.run_ticks(loud, 6, edges)
    case.read_all(MIRRORS)
    add_recip_weights(case)
    return case


# Beam 1 at 40 degrees with this amplitude gives q = rne(|a|^2 2^-14) =
# 179,148 after a reseed, a divisor at which the second Newton step of the
# reciprocal ends within 2^14 of a rounding tie. formal/recip_case.py finds
# the amplitude and shows the run failing on mutant s2-8.
RECIP_AMPLITUDE = 0.58455


def add_recip_weights(case):
    """Reseed with beam 1 at RECIP_AMPLITUDE and an edge on the tick, so that
    the reseed slot's weight job divides by that q."""
    loud = scaled_scene(509, 1.0)
    edges = SymbolClock([40, 56])

    case.commit(steer1=steering(SECOND_ANGLE, RECIP_AMPLITUDE))
    case.command(enable=1, reseed=1)
    case.stream(loud, case.core.active.decimation - case.offset_from_tick(), edges)
    ticks = case.core.ticks
    case.beat(loud(), edge=True)
    assert case.core.ticks == ticks + 1 and case.core.inverse.shift == 0
    case.run_ticks(loud, 8, edges)
    case.read_all(MIRRORS)


SKIP_SNAPSHOTS = REPOSITORY / "formal" / "skip_snapshots.txt"


def read_skip_snapshots():
    settings = {}
    snapshots = []
    for line in SKIP_SNAPSHOTS.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "snapshot":
            values = [int(word) for word in words[1:]]
            snapshots.append((values[:ANTENNAS], values[ANTENNAS:]))
        else:
            settings[words[0]] = int(words[1])
    return settings, snapshots


def play_skip_snapshots(case):
    """Reseed at D = 16 with the m and LOAD_MIN of SKIP_SNAPSHOTS, then one
    snapshot a tick from it, zero samples between. The last update has d
    below 2^11 and is skipped."""
    settings, snapshots = read_skip_snapshots()
    zero = ([0] * ANTENNAS, [0] * ANTENNAS)
    updates, skips = case.core.updates, case.core.skips
    case.commit(config=config_word(15, settings["forget"], 63), load_shift=8,
                load_min=settings["load"])
    case.command(enable=1, reseed=1)
    for sample in [zero] + snapshots:
        ticks = case.core.ticks
        case.stream(lambda: zero, 15)
        case.beat(sample)
        assert case.core.ticks == ticks + 1
    assert case.core.updates == updates + len(snapshots) - 1
    assert case.core.skips == skips + 1


def case_silent():
    case = Case("silent", """
From reset, the snapshots of formal/skip_snapshots.txt, whose last update is
skipped. Then a reseed at m = 4 and D = 16, zero samples for 400 updates, the
signal (0.5, 0, ..., 0) for 64 updates, and the two-source scene for 64
updates.
""")
    scene = Scene(606)
    edges = SymbolClock([80])
    single = ([1 << 14] + [0] * (ANTENNAS - 1), [0] * ANTENNAS)

    # Skipped update
    play_skip_snapshots(case)
    case.read_all([ADDR_UPDATES, ADDR_SKIPS, ADDR_STATUS])
    skips = case.core.skips

    case.commit(config=config_word(15, 4, 63), steer0=steering(DESIRED_ANGLE),
                steer1=steering(SECOND_ANGLE))
    case.command(enable=1, reseed=1)

    # Silence
    updates = case.core.updates
    case.run_ticks(constant_source(*ZERO), 401, edges)
    assert case.core.updates == updates + 400
    case.read_all([ADDR_UPDATES, ADDR_SKIPS, ADDR_STATUS])

    # Signal returns
    case.run_ticks(constant_source(*single), 64, edges)
    case.read_all([ADDR_UPDATES, ADDR_SKIPS, ADDR_STATUS])
    case.run_ticks(scene.sample, 64, edges)
    assert case.core.skips == skips
    case.read_all(MIRRORS)
    return case


def case_saturation():
    case = Case("saturation", """
Full-scale inputs (+32767 or -32768 on every part) with weights that drive
both beams into saturation, then beats closer than 16 cycles: drops,
DROPS, BEAT_DROPPED and IRQ_MASK, cleared by a CLEAR command.
""")
    generator = random.Random(707)

    def full_scale():
        return ([generator.choice((32767, -32768)) for _ in range(ANTENNAS)],
                [generator.choice((32767, -32768)) for _ in range(ANTENNAS)])

    narrow = ([quantize(0.25)] + [0] * (ANTENNAS - 1), [0] * ANTENNAS)
    case.write(ADDR_IRQ_MASK, 0x8)
    case.read(ADDR_IRQ_MASK)
    case.commit(config=config_word(15, 4, 63), steer0=narrow, steer1=steering(0.0, 0.1))
    case.command(enable=1, reseed=1)
    edges = SymbolClock([48])
    case.run_ticks(full_scale, 12, edges)
    case.read_all([ADDR_DROPS, ADDR_STATUS])

    # Drops, each measured from the last accepted beat
    patterns = [
        [5, 11],
        [15, 1],
        [10, 10],
        [1, 1, 1, 1, 12],
        [16],
        [8, 8],
        [3, 20],
    ]
    for gaps in patterns:
        case.stream(full_scale, 20, edges)
        for position, gap in enumerate(gaps):
            case.beat(full_scale(), edge=(position == 0), gap=gap)
    case.read_all([ADDR_DROPS, ADDR_STATUS, ADDR_IRQ_MASK, ADDR_SAMPLES])

    # Clear at the next tick
    case.command(enable=1, clear=1)
    case.run_ticks(full_scale, 1, edges)
    case.read_all([ADDR_DROPS, ADDR_STATUS, ADDR_SWAPS, ADDR_LATE_SWAPS])
    case.stream(full_scale, 2, edges)
    case.beat(full_scale(), gap=4)
    case.stream(full_scale, 40, edges)
    case.write(ADDR_IRQ_MASK, 0xFFFFFFF1)
    case.read_all(MIRRORS + (ADDR_IRQ_MASK,))
    return case


def case_commits():
    case = Case("commits", """
Register map and commits while running: reset values, RW readback, APB
errors, configuration and steering commits (m, D, N, LOAD_SHIFT, LOAD_MIN),
clamped fields, COMMIT_TICK and COMMAND_TICK, CLEAR, ENABLE off and on.
""")
    scene = Scene(808)
    edges = SymbolClock([56, 40])
    steer_words = [ADDR_STEER0 + 4 * antenna for antenna in range(2 * ANTENNAS)]

    # Reset values
    case.read_all([ADDR_ID, ADDR_CONFIG, ADDR_LOAD, ADDR_LOAD_MIN, ADDR_COMMIT, ADDR_CONTROL,
                   ADDR_IRQ_MASK, ADDR_WIN_ADDR, ADDR_WIN_Q, ADDR_WIN_SEQ])
    case.read_all(steer_words)
    case.read_all(MIRRORS)

    # APB errors and address bits 1:0
    for address in [0x094, 0x098, 0x09C, 0x0B0, 0x100, 0x800, 0xFFC]:
        case.read(address)
    for address in [ADDR_ID, ADDR_STATUS, ADDR_SAMPLES, ADDR_TICKS, ADDR_TRACE_LO,
                    ADDR_UPDATE_CYC, ADDR_COMMIT_TICK, ADDR_WIN_I, ADDR_WIN_SEQ, 0x094, 0xFFC]:
        case.write(address, 0xFFFFFFFF)
    case.read_all([ADDR_ID, ADDR_STATUS, ADDR_SAMPLES, 0x003, ADDR_CONFIG | 2])

    # RW readback
    for address, value in [(ADDR_CONFIG, 0xFFFFFFFF), (ADDR_LOAD, 0xFFFFFFFF),
                           (ADDR_LOAD_MIN, 0xFFFFFFFF), (ADDR_IRQ_MASK, 0xFFFFFFFF),
                           (ADDR_WIN_ADDR, 0xFFFFFFFF), (ADDR_CONFIG, 0x5A5A5A5A),
                           (ADDR_LOAD, 0x5A5A5A5A), (ADDR_LOAD_MIN, 0x5A5A5A5A),
                           (ADDR_IRQ_MASK, 0x5A5A5A5A), (ADDR_WIN_ADDR, 0x5A5A5A5A)]:
        case.write(address, value)
        case.read(address)
    for index, address in enumerate(steer_words):
        case.write(address, 0x01234567 * (index + 1))
    case.read_all(steer_words)
    case.write(ADDR_WIN_ADDR, 0)

    # First configuration
    case.write(ADDR_CONFIG | 1, config_word(15, 4, 15))
    case.commit(load_shift=8, load_min=0x10000, steer0=steering(DESIRED_ANGLE),
                steer1=steering(SECOND_ANGLE))
    case.command(enable=1, reseed=1)
    case.read_all([ADDR_CONFIG, ADDR_CONTROL])
    case.run_ticks(scene.sample, 10, edges)
    case.read_all([ADDR_COMMIT_TICK, ADDR_COMMAND_TICK, ADDR_STATUS, ADDR_TICKS,
                   ADDR_UPDATES, ADDR_COMMIT, ADDR_CONTROL])

    # m = 10, D = 32, N = 8
    case.commit(config=config_word(31, 10, 7))
    case.run_ticks(scene.sample, 6, edges)
    case.read_all([ADDR_COMMIT_TICK, ADDR_COMMAND_TICK, ADDR_WINDOWS, ADDR_TICKS])

    # N below the open window's count
    while case.core.window_count != 5:
        case.run_ticks(scene.sample, 1, edges)
    windows = case.core.windows
    case.commit(config=config_word(31, 10, 2))
    case.run_ticks(scene.sample, 1, edges)
    assert case.core.windows == windows + 1
    case.read_all([ADDR_WINDOWS, ADDR_COMMIT_TICK, ADDR_TRACE_LO])

    # N equal to the open window's count
    case.commit(config=config_word(31, 10, 63))
    while case.core.window_count != 3:
        case.run_ticks(scene.sample, 1, edges)
    windows = case.core.windows
    case.commit(config=config_word(31, 10, 2))
    case.run_ticks(scene.sample, 1, edges)
    assert case.core.windows == windows + 1
    case.read_all([ADDR_WINDOWS, ADDR_COMMIT_TICK])

    # Clamped DECIM_M1 and FORGET_M
    case.commit(config=config_word(3, 15, 3))
    case.read(ADDR_CONFIG)
    case.run_ticks(scene.sample, 3, edges)
    assert case.core.active.decimation == 16 and case.core.active.forget == 10
    case.read_all([ADDR_CONFIG, ADDR_COMMIT_TICK, ADDR_TICKS, ADDR_SAMPLES])
    case.commit(config=config_word(15, 0, 3))
    case.run_ticks(scene.sample, 3, edges)
    assert case.core.active.forget == 4

    # Shadow writes after a commit do not join it
    case.write(ADDR_CONFIG, config_word(15, 6, 3))
    case.write(ADDR_COMMIT, 1)
    case.write(ADDR_CONFIG, config_word(15, 8, 3))
    case.read(ADDR_COMMIT)
    case.read(ADDR_STATUS)
    case.run_ticks(scene.sample, 2, edges)
    assert case.core.active.forget == 6
    case.read_all([ADDR_CONFIG, ADDR_COMMIT, ADDR_STATUS, ADDR_COMMIT_TICK])

    # Two commits before one tick
    case.commit(steer0=steering(-60.0))
    case.commit(steer0=steering(DESIRED_ANGLE), config=config_word(15, 5, 3))
    case.run_ticks(scene.sample, 4, edges)
    assert case.core.active.forget == 5

    # Late edge and drops before a clear
    case.beat(scene.sample(), edge=True)
    case.run_ticks(scene.sample, 1)
    case.beat(scene.sample(), edge=True)
    assert case.core.late_swaps > 0
    case.beat(scene.sample(), gap=7)
    case.beat(scene.sample(), gap=9)
    case.run_ticks(scene.sample, 2, edges)
    case.read_all([ADDR_DROPS, ADDR_LATE_SWAPS, ADDR_SWAPS, ADDR_STATUS])

    # ENABLE off
    case.command(enable=0)
    case.read(ADDR_CONTROL)
    case.stream(scene.sample, 3)
    assert case.offset_from_tick() > 1 and case.core.enable
    case.read_all([ADDR_CONTROL, ADDR_STATUS])
    case.run_ticks(scene.sample, 1, edges)
    updates = case.core.updates
    case.run_ticks(scene.sample, 4, edges)
    assert case.core.updates == updates
    case.read_all([ADDR_STATUS, ADDR_UPDATES, ADDR_WINDOWS, ADDR_TICKS, ADDR_COMMAND_TICK,
                   ADDR_SWAPS])

    # Clear while disabled, so that UPDATE_CYC stays 0
    case.command(enable=0, clear=1)
    case.run_ticks(scene.sample, 1, edges)
    case.read_all([ADDR_DROPS, ADDR_SKIPS, ADDR_SWAPS, ADDR_LATE_SWAPS, ADDR_UPDATE_CYC,
                   ADDR_STATUS, ADDR_COMMAND_TICK])

    # ENABLE on
    case.command(enable=1)
    case.run_ticks(scene.sample, 6, edges)
    case.read_all([ADDR_STATUS, ADDR_UPDATES, ADDR_COMMAND_TICK, ADDR_UPDATE_CYC])

    # Commit and command at one tick
    case.commit(load_shift=4, load_min=0x40, config=config_word(15, 4, 3))
    case.command(enable=1, reseed=1)
    case.run_ticks(scene.sample, 1, edges)
    assert case.core.commit_tick == case.core.command_tick
    case.read_all([ADDR_COMMIT_TICK, ADDR_COMMAND_TICK, ADDR_TRACE_LO, ADDR_TRACE_HI])
    case.run_ticks(scene.sample, 8, edges)

    # Reseed with LOAD_MIN above the trace share
    case.commit(load_shift=31, load_min=0x00FF0000)
    case.command(enable=1, reseed=1)
    case.run_ticks(scene.sample, 8, edges)

    case.read_all(MIRRORS)
    case.read_all([ADDR_CONFIG, ADDR_LOAD, ADDR_LOAD_MIN, ADDR_CONTROL])
    return case


STRONG_SINE = -0.162
WEAK_SINE = 0.276
STRONG_TICKS = 442
SYMBOL = 16

# Beats of each symbol that carry a probe along STEER0 and STEER1
PROBE_BEATS = (5, 6)


def half_vector(vector):
    return [model.rne(value, 1) for value in vector[0]], [model.rne(value, 1) for value in vector[1]]


def case_strong_user():
    case = Case("strong_user", """
A user 26 dB above the noise at sin(theta) = -0.162 and a weak user at
0.276, 6 dB below it, with complex Gaussian amplitudes of rms 0.2 and 0.005
and complex noise of rms 0.01 on each antenna. Beam 1 is steered at the
strong user and beam 0 at the weak one, both at full scale. D = 16, m = 6,
N = 64 and an edge on every tick sample. Beats 16k + 5 and 16k + 6 carry
half the steering vector of beam 0 and of beam 1, rounded half to even,
which that beam must pass at a gain of 1 (output 16384) once the weights
are valid.
""")
    scene = Users(1001, [(STRONG_SINE, 0.2), (WEAK_SINE, 0.005)], noise=0.01)
    weak = plane_wave(WEAK_SINE)
    strong = plane_wave(STRONG_SINE)
    probes = {PROBE_BEATS[0]: half_vector(weak), PROBE_BEATS[1]: half_vector(strong)}

    case.commit(config=config_word(SYMBOL - 1, 6, 63), load_shift=8, load_min=0x10000,
                steer0=weak, steer1=strong)
    case.command(enable=1, reseed=1)

    # The scene is drawn on probe beats too, so that a probe replaces a sample
    # and shifts nothing
    case.probes = []
    for index in range(STRONG_TICKS * SYMBOL):
        position = index % SYMBOL
        sample = scene.sample()
        case.beat(probes.get(position, sample), edge=position == SYMBOL - 1)
        if position in PROBE_BEATS and case.core.weights_valid:
            beam_index = PROBE_BEATS.index(position)
            case.probes.append((index, beam_index, case.core.weight_memory[case.core.active_half][beam_index]))
    assert case.core.ticks == STRONG_TICKS

    case.read_all(MIRRORS)
    return case


def on_ticks(case):
    """Edges on every tick sample, so that every slot runs a weight job."""
    def edges():
        return case.core.decimation_count == case.core.active.decimation - 1
    return edges


# Every antenna at I = 16384 and antenna 0 also at Q = 157 give a trace of
# 7 * 32768 + 32771 = 262147, whose half is a tie that rounds up
TRACE_SAMPLE = ([16384] * ANTENNAS, [157] + [0] * (ANTENNAS - 1))
TRACE = 262147
QUIET = 1024


def scalar_sensitive(case, other_scalar, candidates):
    """The first candidate snapshot whose update leaves another M when s is
    other_scalar."""
    inverse = case.core.inverse
    for sample in candidates:
        results = []
        for scalar in (inverse.scalar, other_scalar):
            trial = copy.deepcopy(inverse)
            trial.scalar = scalar
            assert trial.update(*sample, case.core.active.forget)
            results.append((trial.real, trial.imag))
        if results[0] != results[1]:
            return sample
    raise ValueError("no candidate depends on one LSB of s")


def case_rounding():
    case = Case("rounding", """
Three segments, each with beams that depend on the rounding half to even of
one narrowing, at D = 16, m = 4, N = 1 and an edge on every tick sample.
First, random steering vectors and random full-scale samples with LOAD_SHIFT
1 and LOAD_MIN 0, and three reseeds, so that the reciprocal normalizes d and
q above 2^17. Second, a reseed at LOAD_MIN 100009 and LOAD_SHIFT 31, whose
first update has s' = 100009 and s1 = 93758. Third, a window whose trace is
262147 and a reseed at LOAD_SHIFT 1, so that s = 131074. The first update
after each of the last two reseeds takes a small snapshot chosen so that one
LSB of s changes the inverse, and later snapshots are small too. The other
samples are at full scale.
""")
    loud = random_source(1101)
    quiet = random_source(1102, -QUIET, QUIET)
    edges = on_ticks(case)

    def quiet_ticks():
        return quiet() if edges() else loud()

    def to_tick():
        case.stream(loud, case.core.active.decimation - case.offset_from_tick(), edges)

    # Reciprocal normalisation
    case.commit(config=config_word(15, 4, 0), load_shift=1, load_min=0, steer0=loud(), steer1=loud())
    for _ in range(3):
        case.command(enable=1, reseed=1)
        case.run_ticks(loud, 6, edges)
    case.read_all([ADDR_UPDATES, ADDR_SKIPS, ADDR_STATUS])

    # Forgetting term
    case.commit(load_shift=31, load_min=100009)
    case.command(enable=1, reseed=1)
    case.run_ticks(loud, 1, edges)
    assert case.core.inverse.scalar == 100009 and case.core.inverse.shift == 0
    to_tick()

    # A scalar of 100010 gives the s1 = 93759 that rounding down would give
    case.beat(scalar_sensitive(case, 100010, (quiet() for _ in range(1000))), edges())
    assert case.core.inverse.scalar == 93758
    case.run_ticks(quiet_ticks, 4, edges)

    # Reseed load
    case.commit(load_shift=1, load_min=0)
    to_tick()
    case.beat(TRACE_SAMPLE, edges())
    assert case.core.trace == TRACE
    case.read_all([ADDR_TRACE_LO, ADDR_TRACE_HI])
    case.command(enable=1, reseed=1)
    case.run_ticks(loud, 1, edges)
    assert case.core.inverse.scalar == (TRACE + 1) // 2
    to_tick()

    # Rounding down would give a load of TRACE // 2
    case.beat(scalar_sensitive(case, TRACE // 2, (quiet() for _ in range(1000))), edges())
    case.run_ticks(quiet_ticks, 4, edges)
    case.read_all(MIRRORS)
    return case


# ----------------------------------------------------------------------------
# Weight exponents
# ----------------------------------------------------------------------------

# With a positive definite inverse the exponent stays below about 12, since
# |u|^2 <= lambda_max q and lambda_max of M' is below 2^21. The case therefore
# drives M' indefinite first.
EXPONENT_GROWTH = 3
EXPONENT_MIN_HIGH = 17
EXPONENT_TRIALS = 20000
EXPONENT_STEPS = 1000
EXPONENT_DRAWS = 200
CARRY_REACH = 64


def update_denominator(inverse, sample, forget):
    """d of an update with this snapshot, and its k, leaving the inverse."""
    scalar = model.forgetting(min(inverse.scalar << inverse.shift, model.SCALAR_MAX), forget)
    _, _, k_real, k_imag = inverse.matrix_vector(*sample)
    alpha = model.rne(sum(x * k for x, k in zip(sample[0] + sample[1], k_real + k_imag)), 15)
    return scalar + 256 * alpha, (k_real, k_imag)


def along(direction, amplitude):
    largest = max(map(abs, direction[0] + direction[1]))
    return tuple([round(amplitude * value / largest) for value in part] for part in direction)


def mixture(first, second, weight, amplitude):
    scale_first = (1.0 - weight) / max(map(abs, first[0] + first[1]))
    scale_second = weight / max(map(abs, second[0] + second[1]))
    return along(tuple([a * scale_first + b * scale_second for a, b in zip(*parts)]
                       for parts in zip(first, second)), amplitude)


def narrow_sample(inverse, direction, forget):
    """The snapshot along direction whose d is least at or above 2^11."""
    best = None
    amplitude = 32767.0
    while amplitude > 16.0:
        sample = along(direction, amplitude)
        denominator, k = update_denominator(inverse, sample, forget)
        if denominator >= model.D_MIN and (best is None or denominator < best[0]):
            best = (denominator, sample, k)
        amplitude *= 0.999
    return best


def exponent_vectors(inverse, negative, source, generator):
    """Steering vectors by exponent, found between a vector of positive q
    and the direction negative, whose q is negative."""
    found = {}

    def record(vector):
        weights = inverse.beam_weights(*vector)
        if weights.q > 0:
            found.setdefault(weights.exponent, vector)
        return weights.q > 0

    positive = [vector for vector in (source() for _ in range(EXPONENT_DRAWS)) if record(vector)][0]
    for amplitude in (32767, 8192, 2048):
        assert not record(mixture(positive, negative, 1.0, amplitude))
        low, high = 0.0, 1.0
        for _ in range(60):
            middle = (low + high) / 2
            if record(mixture(positive, negative, middle, amplitude)):
                low = middle
            else:
                high = middle
        for step in range(EXPONENT_STEPS):
            record(mixture(positive, negative, low * step / EXPONENT_STEPS, amplitude))

        # One LSB of a moves q by far more than 1 near the boundary, so the
        # highest exponents come from small changes of a few parts
        base = mixture(positive, negative, low, amplitude)
        for _ in range(EXPONENT_TRIALS):
            vector = (list(base[0]), list(base[1]))
            for _ in range(generator.randint(1, 3)):
                part = generator.randrange(2 * ANTENNAS)
                values = vector[part // ANTENNAS]
                values[part % ANTENNAS] = max(-(1 << 15), min((1 << 15) - 1,
                                              values[part % ANTENNAS] + generator.randint(-4, 4)))
            record(vector)
    return found


def beam_coefficients(weights, part):
    """Factors of (x_I, x_Q) in the sum of the I (part 0) or Q (part 1) output."""
    if part == 0:
        return weights.real + weights.imag
    return [-value for value in weights.imag] + weights.real


def beam_sum(weights, part, sample):
    return sum(c * x for c, x in zip(beam_coefficients(weights, part), sample[0] + sample[1]))


def rounding_event(weights, total):
    """'even' or 'odd' for a tie by the quotient's parity, 'carry' where
    0x7FFF rounds up into saturation, else None."""
    shift = 16 - weights.exponent
    if shift <= 0:
        return None
    quotient = total >> shift
    if quotient < -(1 << 15) or quotient > (1 << 15) - 1:
        return None
    guard = total >> (shift - 1) & 1
    if guard and quotient == (1 << 15) - 1:
        return "carry"
    if guard and total & ((1 << (shift - 1)) - 1) == 0:
        return "odd" if quotient & 1 else "even"
    return None


def single_part(part, value):
    sample = ([0] * ANTENNAS, [0] * ANTENNAS)
    sample[part // ANTENNAS][part % ANTENNAS] = value
    return sample


def tie_sample(weights, part, parity):
    """One part of x set so that the output part ends on a tie."""
    if not 0 < 16 - weights.exponent <= 8:
        return None
    coefficients = beam_coefficients(weights, part)
    for size in range(1, 1 << (18 - weights.exponent)):
        for index, coefficient in enumerate(coefficients):
            for value in (size, -size):
                if rounding_event(weights, coefficient * value) == parity:
                    return single_part(index, value)
    return None


def carry_sample(weights, part):
    """x whose output part is 0x7FFF before the round-up, from the largest
    factors down to the smallest."""
    shift = 16 - weights.exponent
    if shift <= 0:
        return None
    target = ((1 << 16) - 1 << (shift - 1)) + ((1 << (shift - 1)) >> 1)
    coefficients = beam_coefficients(weights, part)
    values = [0] * (2 * ANTENNAS)
    residual = target
    for index in sorted(range(2 * ANTENNAS), key=lambda index: -abs(coefficients[index])):
        if coefficients[index]:
            values[index] = max(-(1 << 15), min((1 << 15) - 1, round(residual / coefficients[index])))
            residual = target - sum(c * v for c, v in zip(coefficients, values))
    # The last step can leave a residual near the smallest factor, which
    # two parts then close
    order = sorted((index for index in range(2 * ANTENNAS) if coefficients[index]),
                   key=lambda index: abs(coefficients[index]))
    for first in order:
        for change in sorted(range(-CARRY_REACH, CARRY_REACH + 1), key=abs):
            for second in order:
                trial = list(values)
                trial[first] += change
                rest = target - sum(c * v for c, v in zip(coefficients, trial))
                trial[second] += round(rest / coefficients[second])
                if max(trial) > (1 << 15) - 1 or min(trial) < -(1 << 15):
                    continue
                sample = (trial[:ANTENNAS], trial[ANTENNAS:])
                if rounding_event(weights, beam_sum(weights, part, sample)) == "carry":
                    return sample
    return None


def fitting_sample(weights, source, generator):
    """A sample whose beam fits 16 bits, one LSB on the part with the
    smallest factor when E is 16 or more."""
    if weights.exponent < 16:
        size = 1 << max(0, 11 - weights.exponent)
        return [value % (2 * size + 1) - size for value in source()[0]], \
            [value % (2 * size + 1) - size for value in source()[1]]
    coefficients = beam_coefficients(weights, 0)
    index = min((index for index in range(2 * ANTENNAS) if coefficients[index]),
                key=lambda index: abs(coefficients[index]))
    return single_part(index, generator.choice((1, -1)))


def case_exponent():
    case = Case("exponent", """
Weight exponents from 0 to 19. The snapshots of formal/skip_snapshots.txt
and three updates whose d lies just above 2^11 leave an indefinite inverse,
which tick snapshots that skip their update then hold. Steering vectors near
the boundary of positive q give one job of each exponent found. The other
samples put beam parts on rounding ties at exponents of 8 to 15, both
parities, and on 0x7FFF with a round-up that saturates.
""")
    generator = random.Random(1201)
    loud = random_source(1202)
    edges = on_ticks(case)
    forget = read_skip_snapshots()[0]["forget"]

    # Indefinite inverse
    play_skip_snapshots(case)
    direction = read_skip_snapshots()[1][-1]
    for _ in range(EXPONENT_GROWTH):
        _, sample, direction = narrow_sample(case.core.inverse, direction, forget)
        case.stream(lambda: ZERO, 15)
        updates = case.core.updates
        case.beat(sample)
        assert case.core.updates == updates + 1
    hold = along(direction, 32767)
    assert update_denominator(case.core.inverse, hold, forget)[0] < model.D_MIN

    # Steering pairs, two exponents each
    vectors = exponent_vectors(case.core.inverse, direction, loud, generator)
    exponents = sorted(vectors)
    assert any(8 <= value <= 15 for value in exponents) and 16 in exponents
    assert any(value >= EXPONENT_MIN_HIGH for value in exponents)
    if len(exponents) % 2:
        exponents.append(exponents[0])
    pairs = [(vectors[first], vectors[second]) for first, second in zip(exponents[0::2], exponents[1::2])]

    def pick(slot):
        if not case.core.weights_valid:
            return loud()
        beams = case.core.weight_memory[case.core.active_half]
        plans = [
            lambda: tie_sample(beams[0], 0, "even"),
            lambda: tie_sample(beams[0], 0, "odd"),
            lambda: tie_sample(beams[1], 0, "even"),
            lambda: tie_sample(beams[1], 0, "odd"),
            lambda: tie_sample(beams[0], 1, "even"),
            lambda: tie_sample(beams[1], 1, "even"),
            lambda: carry_sample(beams[0], 0),
            lambda: carry_sample(beams[1], 0),
            lambda: fitting_sample(beams[0], loud, generator),
            lambda: fitting_sample(beams[1], loud, generator),
        ]
        sample = plans[slot]() if slot < len(plans) else None
        return sample or loud()

    # Weights of each job in use for the period after the next tick
    for steer in pairs + [None, None]:
        if steer:
            case.commit(steer0=steer[0], steer1=steer[1])
        assert case.offset_from_tick() == 1
        for slot in range(case.core.active.decimation - 1):
            case.beat(pick(slot), edges())
        skips = case.core.skips
        case.beat(hold, edges())
        assert case.core.skips == skips + 1
    case.read_all(MIRRORS)
    return case


def rounding_events(case):
    """Ties and saturating round-ups of the case's output parts, by kind
    and exponent."""
    events = {}
    for sample, beams in case.applied:
        for weights in beams or ():
            for part in (0, 1):
                event = rounding_event(weights, beam_sum(weights, part, sample))
                if event:
                    events[event, weights.exponent] = events.get((event, weights.exponent), 0) + 1
    return events


CASES = {
    "workload": case_workload,
    "swap_edges": case_swap_edges,
    "window": case_window,
    "window_long": case_window_long,
    "reseed": case_reseed,
    "silent": case_silent,
    "saturation": case_saturation,
    "commits": case_commits,
    "strong_user": case_strong_user,
    "rounding": case_rounding,
    "exponent": case_exponent,
}


def generate(root, names=None):
    results = []
    for name in names or CASES:
        case = CASES[name]()
        case.save(root)
        results.append(case)
    return results


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--output", type=Path, default=DEFAULT_OUTPUT)
    parser.add_argument("names", nargs="*", metavar="NAME", help=", ".join(CASES))
    arguments = parser.parse_args()
    unknown = [name for name in arguments.names if name not in CASES]
    if unknown:
        parser.error("unknown case " + ", ".join(unknown))

    print(f"{'case':<12} {'beats':>7} {'ops':>5} {'expected':>9} {'cycles':>9}")
    cases = generate(arguments.output, arguments.names)
    for case in cases:
        cycles = sum(gap for gap, _, _ in case.beats) + 600 * len({op[0] for op in case.ops})
        print(f"{case.name:<12} {len(case.beats):>7} {len(case.ops):>5} "
              f"{len(case.expect):>9} {cycles:>9}")

    # Beam rounding at high exponents
    for case in cases:
        if case.name == "exponent":
            jobs = {}
            for _, job in case.core.jobs:
                for weights in job:
                    if weights.q > 0:
                        jobs[weights.exponent] = jobs.get(weights.exponent, 0) + 1
            events = rounding_events(case)
            print("exponent: jobs by E " + " ".join(f"{key}:{jobs[key]}" for key in sorted(jobs)))
            for kind in ("even", "odd", "carry"):
                print(f"exponent: {kind} by E " + " ".join(
                    f"{exponent}:{count}" for (name, exponent), count in sorted(events.items()) if name == kind))


if __name__ == "__main__":
    main()
