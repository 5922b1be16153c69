#!/usr/bin/env python3
# ============================================================================
# headroom_hold.py    Headroom search that holds eigenvalues below zero
# ============================================================================

import argparse
import pathlib
import random
import sys
import time

import numpy

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "formal"))

import lbf_model as model  # noqa: E402
from skip_search import copy, matrix  # noqa: E402
from headroom_search import full_scale, hadamard, headroom_word, PHASES  # noqa: E402

ANTENNAS = model.ANTENNAS
FULL_SCALE = (1 << 15) - 1
TARGET = 4
ZERO = ([0] * ANTENNAS, [0] * ANTENNAS)

ROWS = hadamard()
BASIS = ROWS[1:].T / numpy.sqrt(ANTENNAS)


# ----------------------------------------------------------------------------
# Eigenvalues away from the all-ones direction
# ----------------------------------------------------------------------------

# The block of M' away from the all-ones direction. The closing update leaves
# about its Schur complement, the block less the coupling through that
# direction, which --schur scores instead.
SCHUR = False


def orthogonal(inverse):
    values = matrix(inverse)
    ones = ROWS[0] / numpy.sqrt(ANTENNAS)
    block = BASIS.T @ values @ BASIS
    if SCHUR:
        coupling = BASIS.T @ values @ ones
        block = block - numpy.outer(coupling, coupling.conj()) / (ones @ values @ ones).real
    values, vectors = numpy.linalg.eigh(block)
    return values, BASIS @ vectors


# Below zero an eigenvalue counts only down to the floor, so that no
# direction is driven far below the others for the score's sake, and one
# below DEEP counts against the snapshot
DEEP = -1000.0


def score(values, floor):
    return float(numpy.sum(numpy.maximum(values, floor)) + numpy.sum(numpy.maximum(DEEP - values, 0)))


# ----------------------------------------------------------------------------
# Snapshots
# ----------------------------------------------------------------------------

def quantize(vector, amplitude):
    scale = amplitude / numpy.max(numpy.abs(numpy.concatenate([vector.real, vector.imag])))
    clip = lambda value: int(max(-FULL_SCALE - 1, min(FULL_SCALE, round(value))))
    return [clip(value) for value in vector.real * scale], [clip(value) for value in vector.imag * scale]


# Moves in pairs keep the sum of the parts, so that the snapshot takes no
# more from the all-ones direction than a step of a few LSBs gives
def perturb(sample, generator, single, largest=33):
    real, imag = list(sample[0]), list(sample[1])
    for _ in range(generator.randint(1, 3)):
        part = real if generator.random() < 0.5 else imag
        first, second = generator.sample(range(ANTENNAS), 2)
        if generator.random() < single:
            sizes = [value for value in (1, 2, 3, 5, 9, 17, 33) if value <= largest]
            step = generator.choice([1, -1]) * generator.choice(sizes)
            back = 0
        else:
            step = generator.choice([1, -1]) * generator.choice([1, 2, 3, 5, 9, 17, 33, 100, 300])
            back = -step
        if all(-FULL_SCALE - 1 <= value <= FULL_SCALE for value in (part[first] + step, part[second] + back)):
            part[first] += step
            part[second] += back
    return real, imag


# The all-ones direction must stay far above the others, and a push is kept
# to a factor of 4 or less
TOP_LEAST = 60000
DEEPEST = -2000.0
ONES = ROWS[0] / numpy.sqrt(ANTENNAS)


def top(inverse):
    return float((ONES @ matrix(inverse) @ ONES).real)


# A saturated part breaks the rank-one structure, so such a trial is dropped
SATURATED = (1 << 17) - 1


REJECTED = {"skip": 0, "saturated": 0, "denominator": 0, "top": 0, "deep": 0}


def reject(reason):
    REJECTED[reason] += 1


def apply(inverse, sample, forget):
    trial = copy(inverse)
    if not trial.update(*sample, forget):
        return reject("skip")
    if max(max(trial.real), -min(trial.real), max(trial.imag), -min(trial.imag)) >= SATURATED:
        return reject("saturated")
    if trial.probe[4] < trial.scalar // 4:
        return reject("denominator")
    if top(trial) < TOP_LEAST:
        return reject("top")
    if orthogonal(trial)[0][0] < DEEPEST * (1 << trial.shift):
        return reject("deep")
    return trial


# Full-scale snapshots along one eigenvector at four phases, then small
# changes of the best. The rounding of step 8 spills into every direction,
# so the score weighs the lowest free eigenvalue that the update leaves
# most.
def steer(inverse, vector, forget, floor, generator, changes, weight, single, largest):
    best = None
    samples = [quantize(vector * phase, FULL_SCALE) for phase in PHASES]
    for index in range(len(samples) + changes):
        if index >= len(samples) and best is None:
            break
        sample = samples[index] if index < len(samples) else perturb(best[1], generator, single, largest)
        trial = apply(inverse, sample, forget)
        if trial is None:
            continue
        values, _ = orthogonal(trial)
        free = values[values >= floor]
        value = score(values, floor) + weight * (free[0] if len(free) else floor)
        if best is None or value < best[0]:
            best = (value, sample, trial)
    return best


# A negative eigenvalue -l is pushed to about -l / (1 - l |x|^2 / 2^22 s1),
# so the amplitude sets how far it goes. The push that lands nearest the
# goal wins.
def push(inverse, vector, goal, forget):
    best = None
    for amplitude in numpy.geomspace(64, FULL_SCALE, 160):
        sample = quantize(vector, amplitude)
        trial = apply(inverse, sample, forget)
        if trial is None:
            continue
        values, _ = orthogonal(trial)
        miss = abs(values[0] - goal)
        if best is None or miss < best[0]:
            best = (miss, sample, trial)
    return best


# ----------------------------------------------------------------------------
# Closing update
# ----------------------------------------------------------------------------

# Zero snapshots add exactly 1 to the diagonal, which lifts every eigenvalue
# by 1. Then one full-scale snapshot along the all-ones direction leaves
# about 16 of it.
def close(inverse, forget, lifts, generator, changes=40):
    lifted = copy(inverse)
    for _ in range(lifts):
        assert lifted.update(*ZERO, forget)
    best = None
    samples = [full_scale(ROWS[0] * phase) for phase in PHASES]
    for index in range(len(samples) + changes):
        if index >= len(samples) and best is None:
            break
        sample = samples[index] if index < len(samples) else perturb(best[1], generator, 0.5)
        trial = copy(lifted)
        if not trial.update(*sample, forget):
            continue
        word = headroom_word(trial)
        if best is None or word < best[0]:
            best = (word, sample)
    return best


# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------

def search(args):
    generator = random.Random(args.seed)
    inverse = model.Inverse()
    inverse.reseed(args.load)
    history = []
    lowest = None
    started = time.time()

    # Lower the all-ones direction to about 3/4, so that the shifts that
    # follow leave its parts near 98,000, midway in the range of p = 0, then
    # settle the other directions and s at its floor
    lower = ([args.lower] * ANTENNAS, [args.lower] * ANTENNAS)
    assert inverse.update(*lower, args.forget)
    history.append(lower)
    for step in range(args.settle):
        sample = full_scale(ROWS[1 + step % (ANTENNAS - 1)] * PHASES[0])
        assert inverse.update(*sample, args.forget)
        history.append(sample)

    for step in range(args.steps):
        values, vectors = orthogonal(inverse)
        held = values < -args.sustain
        free = [index for index in range(len(values)) if not held[index]]
        rising = [index for index in range(len(values)) if held[index] and values[index] > -args.hold_low]
        best = None

        # Hold: a held eigenvalue that has risen near the sustain level is
        # pushed back down
        if rising:
            index = max(rising, key=lambda item: values[item])
            found = push(inverse, vectors[:, index], -args.hold_high, args.forget)
            if found is not None:
                best = (0.0, found[1], found[2])

        # Refill: the sum moves of the steering take from the all-ones
        # direction, so it is lowered until p becomes 1, which doubles every
        # part
        if best is None and top(inverse) < args.refill:
            for amplitude in range(8, 2000, 4):
                trial = apply(inverse, ([amplitude] * ANTENNAS, [amplitude] * ANTENNAS), args.forget)
                if trial is not None and trial.shift > 0:
                    best = (0.0, ([amplitude] * ANTENNAS, [amplitude] * ANTENNAS), trial)
                    break

        # Update along the largest free eigenvalue, and steer the rounding
        # so that the lowest one falls
        if best is None and free:
            column = free[-1] if values[free[-1]] > args.cap else free[0]
            best = steer(inverse, vectors[:, column], args.forget, -args.sustain - 2, generator, args.changes,
                         args.weight, args.single, args.sum_step)
        if best is None:
            print(f"update {len(history) + 1}  every snapshot is rejected: {REJECTED}")
            break
        inverse = best[2]
        history.append(best[1])

        values, vectors = orthogonal(inverse)
        count = int(numpy.sum(values < -args.sustain))
        if step % args.every == 0 and not (values[-1] < 0 and values[-1] - values[0] < 9):
            found = close(inverse, args.forget, 0, generator, 10)
            if found is not None and (lowest is None or found[0] < lowest[0]):
                lowest = (found[0], len(history) + 1)
        if values[-1] < 0 and values[-1] - values[0] < 9:
            lift = max(0, int(round(-values[-1])) - 1)
            for extra in range(-2, 3):
                if lift + extra < 0:
                    continue
                found = close(inverse, args.forget, lift + extra, generator)
                if found is not None and (lowest is None or found[0] < lowest[0]):
                    lowest = (found[0], len(history) + lift + extra + 1)
                if found is not None and found[0] < TARGET:
                    return history + [ZERO] * (lift + extra) + [found[1]], lowest
        if step % args.every == 0:
            print(f"update {len(history):5d}  held {count}  shift {inverse.shift}  top {top(inverse):.0f}  "
                  f"eigenvalues {' '.join(f'{value:.1f}' for value in values)}  "
                  f"lowest h {lowest[0] if lowest else '-'}  {time.time() - started:.0f} s", flush=True)
    return None, lowest


def main():
    parser = argparse.ArgumentParser(description="Search for an update whose headroom word is below 4")
    parser.add_argument("--forget", type=int, default=4, help="m")
    parser.add_argument("--load", type=int, default=1 << 16, help="scalar s of the reseed")
    parser.add_argument("--settle", type=int, default=60, help="Hadamard updates before the search")
    parser.add_argument("--steps", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--changes", type=int, default=200)
    parser.add_argument("--sustain", type=float, default=4.0, help="an eigenvalue below minus this is held")
    parser.add_argument("--hold-low", type=float, default=30.0, help="a held eigenvalue above minus this is pushed")
    parser.add_argument("--hold-high", type=float, default=300.0, help="goal of a push, negated")
    parser.add_argument("--cap", type=float, default=20.0, help="a free eigenvalue above this is lowered first")
    parser.add_argument("--weight", type=float, default=6.0, help="weight of the lowest free eigenvalue")
    parser.add_argument("--lower", type=int, default=296, help="parts of the first snapshot")
    parser.add_argument("--single", type=float, default=0.3, help="share of moves that change the sum of the parts")
    parser.add_argument("--sum-step", type=int, default=33, help="largest move that changes the sum of the parts")
    parser.add_argument("--refill", type=float, default=600000.0, help="all-ones eigenvalue that starts a refill")
    parser.add_argument("--every", type=int, default=1)
    parser.add_argument("--output", type=pathlib.Path)
    parser.add_argument("--schur", action="store_true", help="score the Schur complement of the all-ones direction")
    args = parser.parse_args()

    global SCHUR
    SCHUR = args.schur
    found, lowest = search(args)
    if found is None:
        print(f"HEADROOM HOLD: no update below h = {TARGET}, lowest h {lowest}")
        return 1

    inverse = model.Inverse()
    inverse.reseed(args.load)
    for sample in found:
        assert inverse.update(*sample, args.forget)
    print(f"HEADROOM HOLD: h = {headroom_word(inverse)} at update {len(found)}, p = {inverse.shift}")

    if args.output:
        rule = "# " + "=" * 76
        lines = [
            rule,
            f"# {args.output.name}    Snapshots whose last update has a headroom below 4",
            rule,
            f"# generated by formal/headroom_hold.py {' '.join(sys.argv[1:])}, do not edit",
            f"forget {args.forget}",
            f"load {args.load}",
        ]
        lines += ["snapshot " + " ".join(str(value) for value in real + imag) for real, imag in found]
        args.output.write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
