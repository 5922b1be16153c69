#!/usr/bin/env python3
# ============================================================================
# headroom_search.py    Search for an update with a headroom below 4
# ============================================================================

import argparse
import pathlib
import random
import sys

import numpy

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "formal"))

import lbf_model as model  # noqa: E402
from skip_search import copy, matrix  # noqa: E402

ANTENNAS = model.ANTENNAS
FULL_SCALE = (1 << 15) - 1
TARGET = 4


# ----------------------------------------------------------------------------
# Headroom
# ----------------------------------------------------------------------------

# The largest of v and -v - 1 over every part, which is h of step 9
def headroom_word(inverse):
    return max(max(inverse.real), ~min(inverse.real), max(inverse.imag), ~min(inverse.imag))


def energy(inverse):
    return sum(value * value for value in inverse.real + inverse.imag)


# Eigenvalues of M' away from the all-ones direction, summed either as
# magnitudes, which draws them towards zero, or as signed values, which also
# rewards driving them below zero
def spread(inverse, top, signed=False):
    other = numpy.eye(ANTENNAS) - numpy.outer(top, top)
    values = numpy.linalg.eigvalsh(other @ matrix(inverse) @ other)
    return float(numpy.sum(values if signed else numpy.abs(values)))


# ----------------------------------------------------------------------------
# Snapshots
# ----------------------------------------------------------------------------

# Full-scale parts give |x|^2 of about 2^34, the most that one update removes
def full_scale(vector):
    return ([FULL_SCALE if value.real >= 0 else -FULL_SCALE - 1 for value in vector],
            [FULL_SCALE if value.imag >= 0 else -FULL_SCALE - 1 for value in vector])


def hadamard():
    rows = numpy.array([[1]])
    while rows.shape[0] < ANTENNAS:
        rows = numpy.block([[rows, rows], [rows, -rows]])
    return rows


PHASES = [numpy.exp(1j * numpy.pi * (0.25 + 0.5 * index)) for index in range(4)]


def perturb(sample, generator):
    real, imag = list(sample[0]), list(sample[1])
    for _ in range(generator.randint(1, 3)):
        part = real if generator.random() < 0.5 else imag
        antenna = generator.randrange(ANTENNAS)
        step = generator.choice([1, -1]) * generator.choice([1, 2, 3, 5, 9, 17, 33, 100, 300])
        part[antenna] = max(-FULL_SCALE - 1, min(FULL_SCALE, part[antenna] + step))
    return real, imag


# ----------------------------------------------------------------------------
# Greedy search
# ----------------------------------------------------------------------------

# The closing update takes a full-scale snapshot along the all-ones
# direction, which leaves about 16 of its eigenvalue and 2 in each part, so
# every other eigenvalue of M' must be near zero before it. Update n takes
# Hadamard row 1 + (n mod 7) at full scale, which removes the most from that
# direction, and small changes of it that steer the rounding of step 8 to the
# least spread. The closing update is tried from every state.
def closing(inverse, forget, top, generator, changes):
    best = None
    trials = [full_scale(top * phase) for phase in PHASES]
    for index in range(len(trials) + changes):
        sample = trials[index] if index < len(trials) else perturb(best[1], generator)
        trial = copy(inverse)
        if not trial.update(*sample, forget):
            continue
        value = (headroom_word(trial), energy(trial))
        if best is None or value < best[0]:
            best = (value, sample)
    return best


def search(forget, load, steps, seed, signed, changes=200, closing_changes=60):
    generator = random.Random(seed)
    rows = hadamard()
    top = rows[0] / numpy.sqrt(ANTENNAS)
    inverse = model.Inverse()
    inverse.reseed(load)
    history = []
    lowest = None

    for step in range(steps):
        samples = [full_scale(rows[1 + step % (ANTENNAS - 1)] * phase) for phase in PHASES]
        best = None
        for index in range(len(samples) + changes):
            if index >= len(samples) and best is None:
                break
            sample = samples[index] if index < len(samples) else perturb(best[1], generator)
            trial = copy(inverse)
            if not trial.update(*sample, forget):
                continue
            if headroom_word(trial) < TARGET:
                return history + [sample], (headroom_word(trial), step + 1), step + 1
            value = spread(trial, top, signed)
            if best is None or value < best[0]:
                best = (value, sample, trial)

        if best is None:
            print(f"update {step + 1:4d}  every snapshot of the row skips")
            return None, lowest, step
        inverse = best[2]
        history.append(best[1])

        found = closing(inverse, forget, rows[0], generator, closing_changes)
        if found is not None and (lowest is None or found[0][0] < lowest[0]):
            lowest = (found[0][0], step + 2)
        if found is not None and found[0][0] < TARGET:
            return history + [found[1]], lowest, step + 2
        values = numpy.sort(numpy.linalg.eigvalsh(matrix(inverse)))
        print(f"update {step + 1:4d}  closing h {found[0][0] if found else '-':>6}  spread {best[0]:10.1f}  "
              f"shift {inverse.shift:2d}  eigenvalues {' '.join(f'{value:.1f}' for value in values[:-1])}  "
              f"largest {values[-1]:.0f}", flush=True)
    return None, lowest, steps


def main():
    parser = argparse.ArgumentParser(description="Search for an update whose headroom word is below 4")
    parser.add_argument("--forget", type=int, default=4, help="m")
    parser.add_argument("--load", type=int, default=1 << 16, help="scalar s of the reseed")
    parser.add_argument("--steps", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--signed", action="store_true", help="score by the signed sum of the eigenvalues")
    parser.add_argument("--output", type=pathlib.Path)
    args = parser.parse_args()

    found, lowest, updates = search(args.forget, args.load, args.steps, args.seed, args.signed)
    if found is None:
        word, update = lowest if lowest else (None, None)
        print(f"HEADROOM SEARCH: no update below h = {TARGET} in {updates} updates, "
              f"lowest h {word} at update {update}")
        return 1

    inverse = model.Inverse()
    inverse.reseed(args.load)
    for sample in found:
        assert inverse.update(*sample, args.forget)
    print(f"HEADROOM SEARCH: h = {headroom_word(inverse)} at update {len(found)}, p = {inverse.shift}")

    if args.output:
        rule = "# " + "=" * 76
        lines = [
            rule,
            f"# {args.output.name}    Snapshots whose last update has a headroom below 4",
            rule,
            f"# generated by formal/headroom_search.py --seed {args.seed} --forget {args.forget} "
            f"--load {args.load}, do not edit",
            f"forget {args.forget}",
            f"load {args.load}",
        ]
        lines += ["snapshot " + " ".join(str(value) for value in real + imag) for real, imag in found]
        args.output.write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
