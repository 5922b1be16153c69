#!/usr/bin/env python3
# ============================================================================
# skip_search.py    Search for snapshots that make the update skip
# ============================================================================

import argparse
import pathlib
import random
import sys

import numpy

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import lbf_model as model  # noqa: E402

ANTENNAS = model.ANTENNAS
FULL_SCALE = (1 << 15) - 1


# ----------------------------------------------------------------------------
# Inverse state
# ----------------------------------------------------------------------------

def matrix(inverse):
    real, imag = inverse.scaled()
    values = numpy.array(real, dtype=float) + 1j * numpy.array(imag, dtype=float)
    return values.reshape(ANTENNAS, ANTENNAS)


def next_scalar(inverse, forget):
    shifted = min(inverse.scalar << inverse.shift, model.SCALAR_MAX)
    return max(shifted - (shifted >> forget), model.SCALAR_FLOOR)


def copy(inverse):
    other = model.Inverse()
    other.real = list(inverse.real)
    other.imag = list(inverse.imag)
    other.scalar = inverse.scalar
    other.shift = inverse.shift
    other.valid = True
    return other


# A skip needs 256 alpha below -s1, and alpha is about 16 lambda for a
# full-scale snapshot along the eigenvector of lambda, so a score below -1
# means that the next update can skip
def score(inverse, forget):
    smallest = numpy.linalg.eigvalsh(matrix(inverse))[0]
    return 4096 * smallest / next_scalar(inverse, forget)


def denominator(inverse, sample, forget):
    x_real, x_imag = sample
    _, _, k_real, k_imag = inverse.matrix_vector(x_real, x_imag)
    alpha = model.rne(sum(a * b for a, b in zip(x_real + x_imag, k_real + k_imag)), 15)
    return next_scalar(inverse, forget) + 256 * alpha


# ----------------------------------------------------------------------------
# Snapshots
# ----------------------------------------------------------------------------

def quantize(vector, amplitude):
    vector = vector / numpy.max(numpy.abs(numpy.concatenate([vector.real, vector.imag]))) * amplitude
    clip = lambda value: int(max(-FULL_SCALE - 1, min(FULL_SCALE, round(value))))
    return [clip(value) for value in vector.real], [clip(value) for value in vector.imag]


def candidates(inverse, generator, count):
    _, vectors = numpy.linalg.eigh(matrix(inverse))
    samples = []

    # Along each eigenvector at several amplitudes
    for column in range(ANTENNAS):
        for amplitude in (32767, 23170, 16384, 8192, 4096, 2048, 1024):
            phase = numpy.exp(1j * generator.uniform(0, 2 * numpy.pi))
            samples.append(quantize(vectors[:, column] * phase, amplitude))

    # Perturbed eigenvectors and random snapshots
    while len(samples) < count:
        if generator.random() < 0.4:
            noise = numpy.array([complex(generator.gauss(0, 1), generator.gauss(0, 1)) for _ in range(ANTENNAS)])
            vector = vectors[:, generator.randrange(ANTENNAS)] + 0.3 * noise / numpy.sqrt(ANTENNAS)
            phase = numpy.exp(1j * generator.uniform(0, 2 * numpy.pi))
            samples.append(quantize(vector * phase, generator.choice([32767, 16384, 4096, 1024, 256])))
        else:
            amplitude = generator.choice([32767, 8192, 1024, 128])
            samples.append(([generator.randint(-amplitude, amplitude) for _ in range(ANTENNAS)],
                            [generator.randint(-amplitude, amplitude) for _ in range(ANTENNAS)]))
    return samples


def perturb(sample, generator):
    real, imag = list(sample[0]), list(sample[1])
    for _ in range(generator.randint(1, 4)):
        part = real if generator.random() < 0.5 else imag
        antenna = generator.randrange(ANTENNAS)
        step = generator.choice([1, -1]) * generator.choice([1, 2, 3, 7, 15, 64, 255])
        part[antenna] = max(-FULL_SCALE - 1, min(FULL_SCALE, part[antenna] + step))
    return real, imag


def probes(inverse):
    _, vectors = numpy.linalg.eigh(matrix(inverse))
    for column in range(2):
        for phase in numpy.linspace(0, numpy.pi / 2, 4, endpoint=False):
            yield quantize(vectors[:, column] * numpy.exp(1j * phase), FULL_SCALE)


# ----------------------------------------------------------------------------
# Greedy search
# ----------------------------------------------------------------------------

# Each update takes the snapshot, among random and eigenvector candidates and
# small changes of the best, that leaves the lowest score. The changes steer
# the rounding of step 8, which the leakage is meant to cover.
def search(forget, load, steps, seed, count=300, changes=300):
    generator = random.Random(seed)
    inverse = model.Inverse()
    inverse.reseed(load)
    history = []

    for step in range(steps):
        best = None
        trials = candidates(inverse, generator, count)
        for index in range(count + changes):
            sample = trials[index] if index < count else perturb(best[1], generator)
            trial = copy(inverse)
            if not trial.update(*sample, forget):
                return history + [sample]
            value = score(trial, forget)
            if best is None or value < best[0]:
                best = (value, sample, trial)

        inverse = best[2]
        history.append(best[1])
        for sample in probes(inverse):
            if denominator(inverse, sample, forget) < model.D_MIN:
                return history + [sample]
        print(f"update {step + 1:4d}  score {best[0]:8.4f}  shift {inverse.shift:2d}  scalar {inverse.scalar}",
              flush=True)
    return None


def main():
    parser = argparse.ArgumentParser(description="Search for snapshots that make an update skip")
    parser.add_argument("--forget", type=int, default=4, help="m")
    parser.add_argument("--load", type=int, default=1 << 16, help="scalar s of the reseed")
    parser.add_argument("--steps", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", type=pathlib.Path)
    args = parser.parse_args()

    found = search(args.forget, args.load, args.steps, args.seed)
    if found is None:
        print(f"no skip in {args.steps} updates")
        return 1

    inverse = model.Inverse()
    inverse.reseed(args.load)
    results = [inverse.update(*sample, args.forget) for sample in found]
    assert results == [True] * (len(found) - 1) + [False]
    print(f"skip at update {len(found)}, d = {inverse.probe[4]}")

    if args.output:
        rule = "# " + "=" * 76
        lines = [
            rule,
            f"# {args.output.name}    Snapshots that make the update skip",
            rule,
            f"# generated by formal/skip_search.py --seed {args.seed} --forget {args.forget} "
            f"--load {args.load}, do not edit",
            f"forget {args.forget}",
            f"load {args.load}",
        ]
        lines += ["snapshot " + " ".join(str(value) for value in real + imag) for real, imag in found]
        args.output.write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
