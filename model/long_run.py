#!/usr/bin/env python3
# ============================================================================
# long_run.py    Ranges of the inverse fields over a long run
# ============================================================================

import argparse
import random
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from lbf_model import ANTENNAS, DIAGONAL, Inverse
from lbf_stimulus import Scene

RESEED_LOAD = 0x10000


def mixed_source(seed):
    """Scenes that stress the formats, repeated without end."""
    scene = Scene(seed)
    weak = Scene(seed + 1, desired_amplitude=0.0005, interferer_amplitude=0.005, noise=0.0002)
    strong = Scene(seed + 2, desired_amplitude=0.05, interferer_amplitude=0.9, noise=0.02)
    generator = random.Random(seed + 3)
    zero = [0] * ANTENNAS

    def silence():
        return zero, zero

    def full_scale():
        return ([generator.choice((32767, -32768)) for _ in range(ANTENNAS)],
                [generator.choice((32767, -32768)) for _ in range(ANTENNAS)])

    def single():
        return [1 << 14] + zero[1:], zero

    segments = [("scene", scene.sample, 3000), ("silence", silence, 500),
                ("full scale", full_scale, 500), ("one antenna", single, 500),
                ("weak", weak.sample, 1000), ("strong", strong.sample, 1000)]
    while True:
        for name, source, length in segments:
            for _ in range(length):
                yield name, source()


class Ranges:

    def __init__(self):
        self.updates = 0
        self.skips = 0
        self.skips_by_segment = {}
        self.reseeds = 0
        self.shift = [16, 0]
        self.scalar = [1 << 40, 0]
        self.mantissa = [0, 0]
        self.vector = 0
        self.gain = 0
        self.exponent = [64, 0]
        self.denominator = 0
        self.hermitian = True

    def widen(self, pair, value):
        pair[0] = min(pair[0], value)
        pair[1] = max(pair[1], value)

    def record(self, inverse, completed, segment):
        k_real, k_imag, g_real, g_imag, denominator, exponent = inverse.probe
        self.vector = max(self.vector, max(map(abs, k_real)), max(map(abs, k_imag)))
        if completed:
            self.updates += 1
            self.gain = max(self.gain, max(map(abs, g_real)), max(map(abs, g_imag)))
            self.widen(self.exponent, exponent)
            self.denominator = max(self.denominator, denominator)
        else:
            self.skips += 1
            self.skips_by_segment[segment] = self.skips_by_segment.get(segment, 0) + 1
        self.widen(self.shift, inverse.shift)
        self.widen(self.scalar, inverse.scalar)
        self.widen(self.mantissa, min(min(inverse.real), min(inverse.imag)))
        self.widen(self.mantissa, max(max(inverse.real), max(inverse.imag)))
        self.hermitian = self.hermitian and is_hermitian(inverse)

    def lines(self):
        return [
            f"updates      {self.updates}",
            f"skips        {self.skips}",
            *[f"  {name:<11}{count}" for name, count in self.skips_by_segment.items()],
            f"reseeds      {self.reseeds}",
            f"p            {self.shift[0]} to {self.shift[1]}",
            f"s            {self.scalar[0]} to {self.scalar[1]} (2^36 - 1 = {(1 << 36) - 1})",
            f"M parts      {self.mantissa[0]} to {self.mantissa[1]}",
            f"max |k|      {self.vector} (24-bit limit {(1 << 23) - 1})",
            f"max |g|      {self.gain} (24-bit limit {(1 << 23) - 1})",
            f"e            {self.exponent[0]} to {self.exponent[1]}",
            f"max d        {self.denominator}",
            f"hermitian    {'every update' if self.hermitian else 'NO'}",
        ]


def is_hermitian(inverse):
    real = inverse.real
    imag = inverse.imag
    for row in range(ANTENNAS):
        for column in range(row + 1, ANTENNAS):
            upper = ANTENNAS * row + column
            lower = ANTENNAS * column + row
            if real[lower] != real[upper] or imag[lower] != -imag[upper]:
                return False
    return all(imag[index] == 0 for index in DIAGONAL)


def run(updates, seed=1, forget=4):
    """Update the inverse; a skip is answered with a reseed, as software would."""
    inverse = Inverse()
    inverse.reseed(RESEED_LOAD)
    ranges = Ranges()
    source = mixed_source(seed)
    for _ in range(updates):
        segment, (x_real, x_imag) = next(source)
        completed = inverse.update(x_real, x_imag, forget)
        ranges.record(inverse, completed, segment)
        if not completed:
            inverse.reseed(RESEED_LOAD)
            ranges.reseeds += 1
    return ranges


def main():
    parser = argparse.ArgumentParser(description="Long run of the inverse update.")
    parser.add_argument("--updates", type=int, default=1000000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--forget", type=int, default=4)
    arguments = parser.parse_args()

    start = time.time()
    ranges = run(arguments.updates, arguments.seed, arguments.forget)
    print(f"long_run.py --updates {arguments.updates} --seed {arguments.seed} "
          f"--forget {arguments.forget}")
    for line in ranges.lines():
        print(line)
    print(f"time         {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
