# ============================================================================
# lbf_model.py    Bit-exact reference model of the beamformer
# ============================================================================

from operator import mul
from typing import NamedTuple

ANTENNAS = 8
BEAMS = 2
ELEMENTS = ANTENNAS * ANTENNAS

MANTISSA_WIDTH = 18
WEIGHT_WIDTH = 18
WEIGHT_LIMIT = 1 << (WEIGHT_WIDTH - 1)
BEAM_WIDTH = 16
SCALAR_MAX = (1 << 36) - 1
SCALAR_FLOOR = 1 << 16
D_MIN = 1 << 11
RESEED_DIAG = 1 << 16
SWAP_COUNTDOWN = 16
SAMPLE_SPACING = 16
MASK32 = 0xFFFFFFFF

DIAGONAL = tuple(range(0, ELEMENTS, ANTENNAS + 1))
UPPER = tuple((row, column) for row in range(ANTENNAS) for column in range(row, ANTENNAS))


# ----------------------------------------------------------------------------
# Arithmetic primitives
# ----------------------------------------------------------------------------

def rne(value, shift):
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1)) - 1 + ((value >> shift) & 1)) >> shift


def sat(value, width):
    high = (1 << (width - 1)) - 1
    if value > high:
        return high
    if value < -high - 1:
        return -high - 1
    return value


def seed_entry(index):
    divisor = 129 + 2 * index
    return ((1 << 26) + divisor) // (2 * divisor)


SEED = tuple(seed_entry(index) for index in range(64))


def normalise(value):
    """Mantissa in [2^17, 2^18) and exponent of the reciprocal's divisor."""
    exponent = value.bit_length() - 1
    if exponent < 17:
        return value << (17 - exponent), exponent
    mantissa = rne(value, exponent - 17)
    # Rounding up from 2^18 - 1/2 carries into the exponent
    if mantissa == 1 << 18:
        return 1 << 17, exponent + 1
    return mantissa, exponent


def recip(value):
    mantissa, exponent = normalise(value)
    estimate = SEED[(mantissa >> 11) & 63]
    for _ in range(2):
        estimate = rne(estimate * rne((1 << 36) - mantissa * estimate, 18), 17)
    return estimate, exponent


def forgetting(scalar, forget):
    return max(rne(scalar * ((1 << forget) - 1), forget), SCALAR_FLOOR)


def reseed_load(trace, load_shift, load_min):
    return max(load_min, rne(trace, load_shift))


def headroom(real, imag):
    largest = max(max(real), ~min(real), max(imag), ~min(imag))
    if largest <= 0:
        return 0
    return max(0, 16 - (largest.bit_length() - 1))


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


# ----------------------------------------------------------------------------
# Inverse tracking and weight job
# ----------------------------------------------------------------------------

class BeamWeights(NamedTuple):
    """Weight mantissas in Q2.16, scaled by 2^exponent."""
    real: list
    imag: list
    exponent: int
    q: int


ZERO_WEIGHTS = BeamWeights([0] * ANTENNAS, [0] * ANTENNAS, 0, 0)


class Inverse:

    def __init__(self):
        self.real = [0] * ELEMENTS
        self.imag = [0] * ELEMENTS
        self.scalar = 0
        self.shift = 0
        self.valid = False
        self.probe = None

    def reseed(self, load):
        self.real = [0] * ELEMENTS
        self.imag = [0] * ELEMENTS
        for index in DIAGONAL:
            self.real[index] = RESEED_DIAG
        self.shift = 0
        self.scalar = load
        self.valid = True

    def scaled(self):
        shift = self.shift
        if shift == 0:
            return self.real, self.imag
        return [value << shift for value in self.real], [value << shift for value in self.imag]

    def matrix_vector(self, vector_real, vector_imag):
        matrix_real, matrix_imag = self.scaled()
        out_real = []
        out_imag = []
        for row in range(0, ELEMENTS, ANTENNAS):
            row_real = matrix_real[row:row + ANTENNAS]
            row_imag = matrix_imag[row:row + ANTENNAS]
            sum_real = sum(map(mul, row_real, vector_real)) - sum(map(mul, row_imag, vector_imag))
            sum_imag = sum(map(mul, row_real, vector_imag)) + sum(map(mul, row_imag, vector_real))
            out_real.append(rne(sum_real, 15))
            out_imag.append(rne(sum_imag, 15))
        return matrix_real, matrix_imag, out_real, out_imag

    def update(self, x_real, x_imag, forget):
        """Return True for a completed update and False for a skip."""
        scalar = forgetting(min(self.scalar << self.shift, SCALAR_MAX), forget)

        matrix_real, matrix_imag, k_real, k_imag = self.matrix_vector(x_real, x_imag)
        alpha = rne(sum(map(mul, x_real, k_real)) + sum(map(mul, x_imag, k_imag)), 15)

        denominator = scalar + 256 * alpha
        if denominator < D_MIN:
            self.probe = (k_real, k_imag, [], [], denominator, None)
            return False

        reciprocal, exponent = recip(denominator)
        g_real = [rne(value * reciprocal, 18) for value in k_real]
        g_imag = [rne(value * reciprocal, 18) for value in k_imag]
        self.probe = (k_real, k_imag, g_real, g_imag, denominator, exponent)

        # Upper triangle and its mirror. rne() and sat() are written out in
        # the loop, which takes most of the model's run time.
        shift = exponent - 8
        bias = (1 << (shift - 1)) - 1
        high = (1 << (MANTISSA_WIDTH - 1)) - 1
        low = -high - 1
        new_real = [0] * ELEMENTS
        new_imag = [0] * ELEMENTS
        for row in range(ANTENNAS):
            gr = g_real[row]
            gi = g_imag[row]
            base = row * ANTENNAS
            for column in range(row, ANTENNAS):
                kr = k_real[column]
                ki = k_imag[column]
                product_real = gr * kr + gi * ki
                value = matrix_real[base + column] - ((product_real + bias + ((product_real >> shift) & 1)) >> shift)
                # One LSB of diagonal leakage keeps the stored inverse positive definite
                if column == row:
                    value += 1
                value = high if value > high else low if value < low else value
                new_real[base + column] = value
                new_real[column * ANTENNAS + row] = value
                if column == row:
                    continue
                # The Q part saturates to +-(2^17 - 1), so that its mirror fits 18 bits
                product_imag = gi * kr - gr * ki
                value = matrix_imag[base + column] - ((product_imag + bias + ((product_imag >> shift) & 1)) >> shift)
                value = high if value > high else -high if value < -high else value
                new_imag[base + column] = value
                new_imag[column * ANTENNAS + row] = -value

        self.real = new_real
        self.imag = new_imag
        self.scalar = scalar
        self.shift = headroom(new_real, new_imag)
        return True

    def beam_weights(self, steer_real, steer_imag):
        _, _, u_real, u_imag = self.matrix_vector(steer_real, steer_imag)
        q = rne(sum(map(mul, steer_real, u_real)) + sum(map(mul, steer_imag, u_imag)), 15)
        if q <= 0:
            return BeamWeights([0] * ANTENNAS, [0] * ANTENNAS, 0, q)

        reciprocal, exponent = recip(q)
        largest = max(max(map(abs, u_real)), max(map(abs, u_imag)))
        weight_exponent = max(0, largest.bit_length() - exponent)
        shift = exponent + 2 + weight_exponent
        w_real = [rne(value * reciprocal, shift) for value in u_real]
        w_imag = [rne(value * reciprocal, shift) for value in u_imag]
        assert all(-WEIGHT_LIMIT <= value < WEIGHT_LIMIT for value in w_real + w_imag), \
            f"weight part beyond 18 bits at q = {q}, E = {weight_exponent}"
        return BeamWeights(w_real, w_imag, weight_exponent, q)

    def weights(self, steer_real, steer_imag):
        """Mantissas of one beam and whether q was positive."""
        weights = self.beam_weights(steer_real, steer_imag)
        return weights.real, weights.imag, weights.q > 0


def beam(weights, x_real, x_imag):
    w_real, w_imag = weights.real, weights.imag
    out_real = sum(map(mul, w_real, x_real)) + sum(map(mul, w_imag, x_imag))
    out_imag = sum(map(mul, w_real, x_imag)) - sum(map(mul, w_imag, x_real))
    shift = 16 - weights.exponent
    return sat(rne(out_real, shift), BEAM_WIDTH), sat(rne(out_imag, shift), BEAM_WIDTH)


def covariance(x_real, x_imag):
    """Products c_ij = rne(x_i conj(x_j), 13) in word order 8 i + j."""
    out_real = []
    out_imag = []
    for row in range(ANTENNAS):
        ar = x_real[row]
        ai = x_imag[row]
        for column in range(ANTENNAS):
            br = x_real[column]
            bi = x_imag[column]
            out_real.append(rne(ar * br + ai * bi, 13))
            out_imag.append(rne(ai * br - ar * bi, 13))
    return out_real, out_imag


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

class Settings:
    """One set of shadow or active configuration fields."""

    def __init__(self):
        self.config = 0x003F040F
        self.load = 0x00000008
        self.load_min = 0x00010000
        self.steer = [[0] * ANTENNAS for _ in range(BEAMS)]

    def copy(self):
        other = Settings()
        other.config = self.config
        other.load = self.load
        other.load_min = self.load_min
        other.steer = [list(words) for words in self.steer]
        return other

    @property
    def decimation(self):
        return max(self.config & 0xFF, 15) + 1

    @property
    def forget(self):
        return min(max((self.config >> 8) & 0xF, 4), 10)

    @property
    def window_length(self):
        return ((self.config >> 16) & 0xFFF) + 1

    @property
    def load_shift(self):
        return self.load & 0x1F

    def steering(self, beam_index):
        words = self.steer[beam_index]
        return ([to_signed(word, 16) for word in words],
                [to_signed(word >> 16, 16) for word in words])


# ----------------------------------------------------------------------------
# Core
# ----------------------------------------------------------------------------

FLAG_UPDATE_SKIPPED = 0
FLAG_BEAM0_QNONPOS = 1
FLAG_BEAM1_QNONPOS = 2
FLAG_BEAT_DROPPED = 3


class Core:
    """The clk_core side, driven one accepted sample at a time."""

    def __init__(self):
        self.active = Settings()
        self.enable = True
        self.auto_reseed = False
        self.pending_commit = None
        self.pending_command = None

        # Counters
        self.samples = 0
        self.drops = 0
        self.ticks = 0
        self.updates = 0
        self.skips = 0
        self.windows = 0
        self.swaps = 0
        self.late_swaps = 0
        self.commit_tick = 0
        self.command_tick = 0
        self.sticky = 0
        self.updates_since_clear = 0

        # Sample path
        self.decimation_count = 0
        self.edge_pending = False
        self.swap_pending = False
        self.countdown = 0

        # Inverse and weights
        self.inverse = Inverse()
        self.reseed_pending = False
        self.weight_memory = [[ZERO_WEIGHTS] * BEAMS for _ in range(2)]
        self.jobs = []
        self.active_half = 0
        self.weights_valid = False

        # Covariance window
        self.window_count = 0
        self.accumulator = ([0] * ELEMENTS, [0] * ELEMENTS)
        self.closed = None
        self.trace = 0

    # Events from the register side

    def receive_commit(self, settings):
        self.pending_commit = settings.copy()

    def receive_command(self, enable, reseed, clear, auto_reseed=False):
        if self.pending_command is None:
            self.pending_command = [enable, reseed, clear, auto_reseed]
        else:
            # Both commands take effect in order at the same tick
            self.pending_command[0] = enable
            self.pending_command[1] |= reseed
            self.pending_command[2] |= clear
            self.pending_command[3] = auto_reseed

    def drop(self):
        self.drops = (self.drops + 1) & MASK32
        self.sticky |= 1 << FLAG_BEAT_DROPPED

    # Accepted sample

    def sample(self, x_real, x_imag, edge):
        self.samples = (self.samples + 1) & MASK32

        if self.swap_pending and self.countdown > 0:
            self.countdown -= 1

        if edge:
            if self.swap_pending:
                if self.countdown == 0:
                    self.active_half ^= 1
                    self.swaps = (self.swaps + 1) & MASK32
                    self.swap_pending = False
                    self.weights_valid = True
                else:
                    self.late_swaps = (self.late_swaps + 1) & MASK32
            self.edge_pending = True

        if self.weights_valid:
            outputs = [beam(weights, x_real, x_imag) for weights in self.weight_memory[self.active_half]]
        else:
            outputs = [(0, 0)] * BEAMS

        self.decimation_count += 1
        if self.decimation_count >= self.active.decimation:
            self.decimation_count = 0
            self.tick(x_real, x_imag)

        return outputs

    def tick(self, x_real, x_imag):
        index = self.ticks
        self.ticks = (self.ticks + 1) & MASK32

        # Step 1: commit and command
        if self.pending_commit is not None:
            self.active = self.pending_commit
            self.pending_commit = None
            self.commit_tick = index
        if self.pending_command is not None:
            enable, reseed, clear, auto_reseed = self.pending_command
            self.pending_command = None
            self.enable = enable
            self.auto_reseed = auto_reseed
            if reseed:
                self.reseed_pending = True
            if clear:
                self.clear()
            self.command_tick = index

        # Step 2: reseed or update
        if self.reseed_pending:
            self.inverse.reseed(reseed_load(self.trace, self.active.load_shift, self.active.load_min))
            self.reseed_pending = False
        elif self.enable and self.inverse.valid:
            if self.inverse.update(x_real, x_imag, self.active.forget):
                self.updates = (self.updates + 1) & MASK32
                self.updates_since_clear += 1
            else:
                self.skips = (self.skips + 1) & MASK32
                self.sticky |= 1 << FLAG_UPDATE_SKIPPED
                # Consumed in step 2 of the next slot
                if self.auto_reseed:
                    self.reseed_pending = True

        # Step 3: weight job
        if self.enable and self.inverse.valid and self.edge_pending:
            self.weight_job(index)
            self.edge_pending = False
            self.swap_pending = True
            self.countdown = SWAP_COUNTDOWN

        # Step 4: covariance window
        if self.enable:
            self.accumulate(x_real, x_imag)

    def clear(self):
        self.drops = 0
        self.skips = 0
        self.swaps = 0
        self.late_swaps = 0
        self.updates_since_clear = 0
        self.sticky = 0

    def weight_job(self, tick_index):
        idle = self.active_half ^ 1
        job = []
        for index in range(BEAMS):
            weights = self.inverse.beam_weights(*self.active.steering(index))
            if weights.q <= 0:
                self.sticky |= 1 << (FLAG_BEAM0_QNONPOS + index)
            job.append(weights)
        self.weight_memory[idle] = job
        self.jobs.append((tick_index, job))

    def accumulate(self, x_real, x_imag):
        product_real, product_imag = covariance(x_real, x_imag)
        if self.window_count == 0:
            self.accumulator = (product_real, product_imag)
        else:
            acc_real, acc_imag = self.accumulator
            self.accumulator = ([a + b for a, b in zip(acc_real, product_real)],
                                [a + b for a, b in zip(acc_imag, product_imag)])
        self.window_count += 1

        # A shorter committed N closes the window on this snapshot
        if self.window_count >= self.active.window_length:
            self.closed = self.accumulator
            self.windows = (self.windows + 1) & MASK32
            self.trace = sum(self.closed[0][index] for index in DIAGONAL)
            self.window_count = 0

    def status_mirror(self):
        return (int(self.inverse.valid)
                | int(self.weights_valid) << 1
                | int(self.enable) << 2
                | self.active_half << 3
                | self.sticky << 4
                | int(self.auto_reseed) << 11)


# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

ID_VALUE = 0x4C424601

ADDR_ID = 0x000
ADDR_CONFIG = 0x004
ADDR_LOAD = 0x008
ADDR_LOAD_MIN = 0x00C
ADDR_COMMIT = 0x010
ADDR_CONTROL = 0x014
ADDR_IRQ_MASK = 0x018
ADDR_STATUS = 0x01C
ADDR_STEER0 = 0x020
ADDR_STEER1 = 0x040
ADDR_SAMPLES = 0x060
ADDR_DROPS = 0x064
ADDR_TICKS = 0x068
ADDR_UPDATES = 0x06C
ADDR_SKIPS = 0x070
ADDR_WINDOWS = 0x074
ADDR_SWAPS = 0x078
ADDR_LATE_SWAPS = 0x07C
ADDR_TRACE_LO = 0x080
ADDR_TRACE_HI = 0x084
ADDR_UPDATE_CYC = 0x088
ADDR_COMMIT_TICK = 0x08C
ADDR_COMMAND_TICK = 0x090
ADDR_WIN_ADDR = 0x0A0
ADDR_WIN_I = 0x0A4
ADDR_WIN_Q = 0x0A8
ADDR_WIN_SEQ = 0x0AC

CONFIG_MASK = 0x0FFF0FFF
LOAD_MASK = 0x1F
IRQ_MASK_MASK = 0xF
WIN_ADDR_MASK = 0x3F

READ_ONLY = {
    ADDR_ID, ADDR_STATUS, ADDR_SAMPLES, ADDR_DROPS, ADDR_TICKS, ADDR_UPDATES,
    ADDR_SKIPS, ADDR_WINDOWS, ADDR_SWAPS, ADDR_LATE_SWAPS, ADDR_TRACE_LO,
    ADDR_TRACE_HI, ADDR_UPDATE_CYC, ADDR_COMMIT_TICK, ADDR_COMMAND_TICK,
    ADDR_WIN_I, ADDR_WIN_Q, ADDR_WIN_SEQ,
}
READ_WRITE = {
    ADDR_CONFIG, ADDR_LOAD, ADDR_LOAD_MIN, ADDR_COMMIT, ADDR_CONTROL,
    ADDR_IRQ_MASK, ADDR_WIN_ADDR,
} | {ADDR_STEER0 + 4 * index for index in range(ANTENNAS)} \
  | {ADDR_STEER1 + 4 * index for index in range(ANTENNAS)}


class ApbResult:

    def __init__(self, data=0, error=False, defined=True):
        self.data = data
        self.error = error
        self.defined = defined


class Block:
    """Register file, stream acceptance and core of one libourne_bf."""

    def __init__(self):
        self.core = Core()
        self.shadow = Settings()
        self.control_enable = 1
        self.control_auto_reseed = 0
        self.irq_mask = 0
        self.window_address = 0
        self.window_q = 0
        self.window_q_defined = True
        self.window_sequence = 0
        self.commit_in_flight = False
        self.command_in_flight = False
        self.cycles_since_accept = None

    # Stream

    def begin_group(self):
        """The stream stops for a group of register accesses."""
        self.cycles_since_accept = None

    def end_group(self):
        """Every handshake of the group settles before the stream resumes."""
        self.commit_in_flight = False
        self.command_in_flight = False

    def beat(self, gap, x_real, x_imag, edge):
        """Drive one beat; return the output beat or None for a drop."""
        if self.cycles_since_accept is not None:
            self.cycles_since_accept += gap
            if self.cycles_since_accept < SAMPLE_SPACING:
                self.core.drop()
                return None
        self.cycles_since_accept = 0
        outputs = self.core.sample(x_real, x_imag, edge)
        data = 0
        for index, (real, imag) in enumerate(outputs):
            data |= ((imag & 0xFFFF) << 16 | (real & 0xFFFF)) << (32 * index)
        return int(edge), data

    # APB

    def write(self, address, data):
        address &= 0xFFC
        data &= MASK32
        if address not in READ_WRITE:
            return ApbResult(error=True)
        if address == ADDR_CONFIG:
            self.shadow.config = data & CONFIG_MASK
        elif address == ADDR_LOAD:
            self.shadow.load = data & LOAD_MASK
        elif address == ADDR_LOAD_MIN:
            self.shadow.load_min = data
        elif address == ADDR_COMMIT:
            self.core.receive_commit(self.shadow)
            self.commit_in_flight = True
        elif address == ADDR_CONTROL:
            self.control_enable = data & 1
            self.control_auto_reseed = data >> 3 & 1
            self.core.receive_command(bool(data & 1), bool(data & 2), bool(data & 4), bool(data & 8))
            self.command_in_flight = True
        elif address == ADDR_IRQ_MASK:
            self.irq_mask = data & IRQ_MASK_MASK
        elif address == ADDR_WIN_ADDR:
            self.window_address = data & WIN_ADDR_MASK
        elif ADDR_STEER0 <= address < ADDR_STEER1 + 4 * ANTENNAS:
            beam_index = (address - ADDR_STEER0) // (4 * ANTENNAS)
            antenna = (address >> 2) & (ANTENNAS - 1)
            self.shadow.steer[beam_index][antenna] = data
        return ApbResult()

    def read(self, address):
        address &= 0xFFC
        core = self.core
        if address not in READ_ONLY and address not in READ_WRITE:
            return ApbResult(error=True)

        if address == ADDR_STATUS:
            # The busy bits are unknown until the group's handshakes settle
            value = core.status_mirror()
            defined = not (self.commit_in_flight or self.command_in_flight)
            return ApbResult(value, defined=defined)
        if address == ADDR_COMMIT:
            return ApbResult(0, defined=not self.commit_in_flight)
        if address == ADDR_UPDATE_CYC:
            return ApbResult(0, defined=core.updates_since_clear == 0)
        if address == ADDR_WIN_I:
            return self.read_window()
        if address == ADDR_WIN_Q:
            return ApbResult(self.window_q, defined=self.window_q_defined)

        values = {
            ADDR_ID: ID_VALUE,
            ADDR_CONFIG: self.shadow.config,
            ADDR_LOAD: self.shadow.load,
            ADDR_LOAD_MIN: self.shadow.load_min,
            ADDR_CONTROL: self.control_enable | self.control_auto_reseed << 3,
            ADDR_IRQ_MASK: self.irq_mask,
            ADDR_SAMPLES: core.samples,
            ADDR_DROPS: core.drops,
            ADDR_TICKS: core.ticks,
            ADDR_UPDATES: core.updates,
            ADDR_SKIPS: core.skips,
            ADDR_WINDOWS: core.windows,
            ADDR_SWAPS: core.swaps,
            ADDR_LATE_SWAPS: core.late_swaps,
            ADDR_TRACE_LO: core.trace & MASK32,
            ADDR_TRACE_HI: core.trace >> 32,
            ADDR_COMMIT_TICK: core.commit_tick,
            ADDR_COMMAND_TICK: core.command_tick,
            ADDR_WIN_ADDR: self.window_address,
            ADDR_WIN_SEQ: self.window_sequence,
        }
        if address in values:
            return ApbResult(values[address])
        beam_index = (address - ADDR_STEER0) // (4 * ANTENNAS)
        antenna = (address >> 2) & (ANTENNAS - 1)
        return ApbResult(self.shadow.steer[beam_index][antenna])

    def read_window(self):
        core = self.core
        self.window_sequence = core.windows
        if core.closed is None:
            self.window_q = 0
            self.window_q_defined = False
            return ApbResult(0, defined=False)
        self.window_q = core.closed[1][self.window_address] & MASK32
        self.window_q_defined = True
        return ApbResult(core.closed[0][self.window_address] & MASK32)
