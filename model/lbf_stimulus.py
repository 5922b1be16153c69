# ============================================================================
# lbf_stimulus.py    Array scenes and beam measurements for the model
# ============================================================================

import cmath
import math
import random

from lbf_model import ANTENNAS

FULL_SCALE = 1 << 15

DESIRED_ANGLE = 10.0
INTERFERER_ANGLE = -35.0


def quantize(value):
    return max(-FULL_SCALE, min(FULL_SCALE - 1, math.floor(value * FULL_SCALE + 0.5)))


def array_response(angle):
    """Uniform linear array with half-wavelength spacing, angle in degrees."""
    phase = math.pi * math.sin(math.radians(angle))
    return [cmath.exp(1j * phase * antenna) for antenna in range(ANTENNAS)]


def steering(angle, amplitude=1.0):
    response = array_response(angle)
    return ([quantize(amplitude * value.real) for value in response],
            [quantize(amplitude * value.imag) for value in response])


def plane_wave(sine):
    """Full-scale steering vector for sin(theta) = sine."""
    phases = [math.pi * sine * antenna for antenna in range(ANTENNAS)]
    return ([math.floor(32767 * math.cos(phase) + 0.5) for phase in phases],
            [math.floor(32767 * math.sin(phase) + 0.5) for phase in phases])


def steering_words(vector):
    real, imag = vector
    return [(i & 0xFFFF) << 16 | (r & 0xFFFF) for r, i in zip(real, imag)]


class Scene:
    """A desired source, an interferer and white noise, in Q1.15.

    Both sources are QPSK of constant amplitude, to keep the sum clear of
    full scale.
    """

    def __init__(self, seed, desired_amplitude=0.05, interferer_amplitude=0.5,
                 noise=0.02, desired_angle=DESIRED_ANGLE,
                 interferer_angle=INTERFERER_ANGLE):
        self.random = random.Random(seed)
        self.desired_amplitude = desired_amplitude
        self.interferer_amplitude = interferer_amplitude
        self.noise = noise
        self.desired = array_response(desired_angle)
        self.interferer = array_response(interferer_angle)

    def qpsk(self, amplitude):
        scale = amplitude / math.sqrt(2.0)
        real = scale if self.random.random() < 0.5 else -scale
        imag = scale if self.random.random() < 0.5 else -scale
        return complex(real, imag)

    def gaussian(self):
        # Box-Muller on random(), whose sequence is fixed for a given seed
        radius = math.sqrt(-2.0 * math.log(1.0 - self.random.random()))
        angle = 2.0 * math.pi * self.random.random()
        return complex(radius * math.cos(angle), radius * math.sin(angle))

    def sample(self):
        desired = self.qpsk(self.desired_amplitude)
        interferer = self.qpsk(self.interferer_amplitude)
        values = [self.desired[antenna] * desired
                  + self.interferer[antenna] * interferer
                  + self.noise * self.gaussian()
                  for antenna in range(ANTENNAS)]
        return [quantize(value.real) for value in values], [quantize(value.imag) for value in values]


class Users:
    """Plane waves with complex Gaussian amplitudes in white noise, Q1.15.

    Each user is a (sine, rms) pair. The rms values are of the complex
    amplitude and of the complex noise on each antenna.
    """

    def __init__(self, seed, users, noise):
        self.random = random.Random(seed)
        self.users = [([cmath.exp(1j * math.pi * sine * antenna) for antenna in range(ANTENNAS)], rms)
                      for sine, rms in users]
        self.noise = noise

    def gaussian(self, rms):
        radius = rms * math.sqrt(-math.log(1.0 - self.random.random()))
        angle = 2.0 * math.pi * self.random.random()
        return complex(radius * math.cos(angle), radius * math.sin(angle))

    def sample(self):
        values = [0j] * ANTENNAS
        for response, rms in self.users:
            amplitude = self.gaussian(rms)
            values = [value + amplitude * term for value, term in zip(values, response)]
        values = [value + self.gaussian(self.noise) for value in values]
        return [quantize(value.real) for value in values], [quantize(value.imag) for value in values]


def response(w_real, w_imag, angle):
    """Magnitude of w^H a(angle) for weights in Q2.16."""
    steer = array_response(angle)
    total = sum(complex(r, -i) * value for r, i, value in zip(w_real, w_imag, steer))
    return abs(total) / (1 << 16)


def null_depth(w_real, w_imag, desired_angle=DESIRED_ANGLE,
               interferer_angle=INTERFERER_ANGLE):
    """Interferer response relative to the desired response, in dB."""
    desired = response(w_real, w_imag, desired_angle)
    interferer = response(w_real, w_imag, interferer_angle)
    if desired == 0.0:
        return math.inf
    return 20.0 * math.log10(max(interferer / desired, 1e-15))


def positive_definite(real, imag):
    """Cholesky test of the Hermitian matrix held in word order 8 i + j."""
    size = ANTENNAS
    matrix = [[complex(real[size * row + column], imag[size * row + column])
               for column in range(size)] for row in range(size)]
    lower = [[0j] * size for _ in range(size)]
    for row in range(size):
        for column in range(row + 1):
            total = matrix[row][column] - sum(lower[row][k] * lower[column][k].conjugate()
                                              for k in range(column))
            if row == column:
                if total.real <= 0.0:
                    return False
                lower[row][row] = complex(math.sqrt(total.real), 0.0)
            else:
                lower[row][column] = total / lower[column][column].real
    return True
