#!/usr/bin/env python3
# ============================================================================
# recip_case.py    Testbench run on a divisor that exposes s2-8
# ============================================================================

import argparse
import pathlib
import shutil
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "formal"))

import gen_cases  # noqa: E402
import lbf_model as model  # noqa: E402
from lbf_stimulus import steering  # noqa: E402
from mutant_proof import write_mutant  # noqa: E402
from skip_test import run_bench  # noqa: E402

MUTANT = "s2-8"
RUN_NAME = "reseed"

# Beam 1 keeps the angle of the cases and takes this amplitude. After a
# reseed, q = rne(|a|^2 2^-14) = 179,148 (0x2BBCC), which is one of the
# 154 normalized divisors at which s2-8 moves y by one LSB, and 5 of the 16
# weight parts change with it.
AMPLITUDE = 0.58455


# ----------------------------------------------------------------------------
# Reciprocal of the mutant
# ----------------------------------------------------------------------------

# Shift and mask of each piece of the second factor, top piece first
PIECES = ((12, 0x7F), (6, 0x3F), (0, 0x3F))


def mutant_recip(value):
    """recip() of the RTL with bit 14 of the second step's low partial
    product inverted. The step is split into 6-bit pieces as in the RTL,
    which gives the model's result without the inversion."""
    exponent = value.bit_length() - 1
    if exponent >= 17:
        normalized = model.rne(value, exponent - 17)
    else:
        normalized = value << (17 - exponent)

    # A carry out of the rounding renormalizes
    if normalized == 1 << 18:
        normalized = 1 << 17
        exponent += 1
    estimate = model.SEED[(normalized >> 11) & 63]

    for step in range(2):
        product = sum(normalized * ((estimate >> shift) & mask) << shift for shift, mask in PIECES)
        residual = ((1 << 18) - model.rne(product, 18)) & 0x3FFFF
        low = estimate * (residual & 0x3F)
        if step == 1:
            low ^= 1 << 14
        total = sum(estimate * ((residual >> shift) & mask) << shift for shift, mask in PIECES[:2]) + low
        estimate = model.rne(total & ((1 << 36) - 1), 17) & 0x7FFFF
    return estimate, exponent


def weight_changes(amplitude):
    """Weight parts of beam 1 that the mutant changes after a reseed."""
    inverse = model.Inverse()
    inverse.reseed(model.RESEED_DIAG)
    vector = steering(gen_cases.SECOND_ANGLE, amplitude)
    original = model.recip
    try:
        real, imag, _ = inverse.weights(*vector)
        model.recip = mutant_recip
        mutant_real, mutant_imag, _ = inverse.weights(*vector)
    finally:
        model.recip = original
    return sum(a != b for a, b in zip(real + imag, mutant_real + mutant_imag))


def search(low=0.5, high=1.0, step=1e-5):
    """Amplitude between low and high with the most changed weight parts."""
    best = (-1, None)
    for index in range(round((high - low) / step)):
        amplitude = round(low + index * step, 5)
        best = max(best, (weight_changes(amplitude), amplitude))
    return best[1], best[0]


# ----------------------------------------------------------------------------
# Case
# ----------------------------------------------------------------------------

def add_recip_weights(case, amplitude=AMPLITUDE):
    """Reseed with beam 1 at the search's amplitude and an edge on the tick,
    so that the reseed slot's weight job divides by that q."""
    loud = gen_cases.scaled_scene(509, 1.0)
    edges = gen_cases.SymbolClock([40, 56])

    case.commit(steer1=steering(gen_cases.SECOND_ANGLE, amplitude))
    case.command(enable=1, reseed=1)
    case.stream(loud, case.core.active.decimation - case.offset_from_tick(), edges)
    ticks = case.core.ticks
    case.beat(loud(), edge=True)
    assert case.core.ticks == ticks + 1 and case.core.inverse.shift == 0
    case.run_ticks(loud, 8, edges)
    case.read_all(gen_cases.MIRRORS)


def build_case(recip=None):
    original = model.recip
    try:
        if recip:
            model.recip = recip
        case = gen_cases.case_reseed()
        before = len(case.expect)
        add_recip_weights(case)
    finally:
        model.recip = original
    return case, before


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=f"Reseed run with the divisor of {MUTANT}, RTL and mutant")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "formal" / "recip-case")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--mutant", default=MUTANT, help="the mutant the run must fail on")
    parser.add_argument("--search", action="store_true", help="search the amplitude again first")
    args = parser.parse_args()

    if args.search:
        amplitude, changes = search()
        print(f"search: amplitude {amplitude}, {changes} weight parts changed")
        if amplitude != AMPLITUDE:
            print(f"RECIP CASE FAILED: the search gives {amplitude}, the case uses {AMPLITUDE}")
            return 1

    args.out = (ROOT / args.out).resolve()
    shutil.rmtree(args.out, ignore_errors=True)
    args.out.mkdir(parents=True)

    # Expected beams of the model, and of the model with the mutant's y
    case, before = build_case()
    changed, _ = build_case(mutant_recip)
    differ = sum(a != b for a, b in zip(case.expect, changed.expect))
    print(f"case: {len(case.beats)} beats, {len(case.expect) - before} beams added, "
          f"{weight_changes(AMPLITUDE)} weight parts and {differ} beams differ with the mutant's y")
    # The run goes on with the automatic reseed cases, so the others come along
    shutil.copytree(ROOT / "tests" / "cases", args.out / "tests" / "cases")
    case.save(args.out / "tests" / "cases")

    folder = args.out / f"mutant-{args.mutant}"
    folder.mkdir()
    mutant, change = write_mutant(args.mutant, folder, suffix="")

    start = time.monotonic()
    design, _ = run_bench(args.out, "rtl", jobs=args.jobs, run=RUN_NAME)
    print(f"RTL:          {design}, {time.monotonic() - start:.0f} s with the build")
    start = time.monotonic()
    verdict, errors = run_bench(args.out, "mutant", mutant, jobs=args.jobs, run=RUN_NAME)
    print(f"mutant {args.mutant} ({change}): {verdict}, {time.monotonic() - start:.0f} s with the build")
    for line in errors[:6]:
        print(f"  {line}")

    passed = differ > 0 and design == "BENCH PASS" and verdict.startswith("BENCH FAIL")
    print("RECIP CASE " + ("PASSED" if passed else "FAILED"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
