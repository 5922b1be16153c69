#!/usr/bin/env python3
# ============================================================================
# null_depth.py    Null depth and stability of the inverse by seed
# ============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from lbf_model import ANTENNAS, Inverse
from lbf_stimulus import DESIRED_ANGLE, Scene, null_depth, positive_definite, steering

RESEED_LOAD = 0x10000
SETTLE = 200
ZERO = [0] * ANTENNAS

# Per-part noise deviation and the resulting interference-to-noise ratio
NOISE = {0.02: "25 dB", 0.01: "31 dB"}


def steady(forget, noise, seed, updates):
    scene = Scene(seed, noise=noise)
    steer = steering(DESIRED_ANGLE)
    inverse = Inverse()
    inverse.reseed(RESEED_LOAD)
    skips = 0
    first = None
    worst = -200.0
    for update in range(updates):
        if not inverse.update(*scene.sample(), forget):
            skips += 1
            if first is None:
                first = update
        if update >= SETTLE:
            w_real, w_imag, _ = inverse.weights(*steer)
            worst = max(worst, null_depth(w_real, w_imag))
    return skips, first, worst


def silent(seed, converge=600, quiet=400, after=320, bound=-21.0):
    scene = Scene(seed)
    steer = steering(DESIRED_ANGLE)
    inverse = Inverse()
    inverse.reseed(RESEED_LOAD)
    for _ in range(converge):
        inverse.update(*scene.sample(), 4)
    definite = True
    for _ in range(quiet):
        inverse.update(ZERO, ZERO, 4)
        definite = definite and positive_definite(inverse.real, inverse.imag)

    skips = 0
    last_above = -1
    for update in range(after):
        if not inverse.update(*scene.sample(), 4):
            skips += 1
        if null_depth(*inverse.weights(*steer)[:2]) > bound:
            last_above = update
    return definite, skips, last_above + 1


def main():
    parser = argparse.ArgumentParser(description="Null depth of beam 0 by seed.")
    parser.add_argument("--updates", type=int, default=20000)
    parser.add_argument("--seeds", type=int, default=5)
    arguments = parser.parse_args()

    print(f"Steady state, {arguments.updates} updates, worst null after {SETTLE} updates")
    print(f"{'INR':<7} {'m':>3} {'seed':>5} {'skips':>7} {'first skip':>11} {'worst null':>11}")
    for noise, label in NOISE.items():
        for forget in (4, 10):
            for seed in range(1, arguments.seeds + 1):
                skips, first, worst = steady(forget, noise, seed, arguments.updates)
                text = "q <= 0" if worst == float("inf") else f"{worst:.1f} dB"
                first = "-" if first is None else first
                print(f"{label:<7} {forget:>3} {seed:>5} {skips:>7} {first:>11} {text:>11}",
                      flush=True)

    print()
    print("Silent period at m = 4, INR 25 dB: 600 updates, 400 silent, 320 after")
    print(f"{'seed':>5} {'definite':>9} {'skips':>7} {'null under -21 dB from update':>30}")
    for seed in range(1, 11):
        definite, skips, recovered = silent(seed)
        print(f"{seed:>5} {str(definite):>9} {skips:>7} {recovered:>30}", flush=True)


if __name__ == "__main__":
    main()
