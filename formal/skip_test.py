#!/usr/bin/env python3
# ============================================================================
# skip_test.py    Testbench run that reaches an update skip
# ============================================================================

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "formal"))

import gen_cases  # noqa: E402
import lbf_model as model  # noqa: E402
from mutant_proof import write_mutant  # noqa: E402

SNAPSHOTS = ROOT / "formal" / "skip_snapshots.txt"
SKIP_MUTANT = "100"

# The testbench finds a case by its run name in tests/cases below the folder
# it runs in. The case is written there under the name of a plain run.
RUN_NAME = "silent"

VERILATOR_OPTIONS = [
    "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
    "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--top-module", "lbf_tb", "-o", "bench",
]


# ----------------------------------------------------------------------------
# Case
# ----------------------------------------------------------------------------

def read_snapshots(path):
    settings = {}
    snapshots = []
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "snapshot":
            values = [int(word) for word in words[1:]]
            snapshots.append((values[:model.ANTENNAS], values[model.ANTENNAS:]))
        else:
            settings[words[0]] = int(words[1])
    return settings["forget"], settings["load"], snapshots


def build_case(folder):
    forget, load, snapshots = read_snapshots(SNAPSHOTS)
    case = gen_cases.Case(RUN_NAME, f"""
Reseed with LOAD_MIN = {load:#x} and m = {forget} at D = 16, then one snapshot
a tick from {SNAPSHOTS.name}. Every update but the last completes, and the
last is skipped. The mirrors are read at the end.
""")
    zero = ([0] * model.ANTENNAS, [0] * model.ANTENNAS)

    # Reseed at the first tick
    case.read_all([model.ADDR_ID, model.ADDR_STATUS])
    case.commit(config=gen_cases.config_word(15, forget, 63), load_shift=8, load_min=load)
    case.command(enable=1, reseed=1)

    # One snapshot on every later tick, zero samples between
    for sample in [zero] + snapshots:
        ticks = case.core.ticks
        case.stream(lambda: zero, 15)
        case.beat(sample)
        assert case.core.ticks == ticks + 1

    core = case.core
    assert core.updates == len(snapshots) - 1 and core.skips == 1, "the snapshots no longer skip"
    case.read_all(gen_cases.MIRRORS)
    case.save(folder / "tests" / "cases")
    return len(case.beats), core.updates, core.skips, core.status_mirror()


# ----------------------------------------------------------------------------
# Testbench runs
# ----------------------------------------------------------------------------

def sources(replacement=None):
    files = json.loads((ROOT / "design.json").read_text())["files"]
    rtl = [replacement if replacement and pathlib.Path(path).name == replacement.name else ROOT / path
           for path in files]
    cells = [ROOT / "tb" / "cells" / "icg_model.sv"] + sorted((ROOT / "rtl" / "macros").glob("*.sv"))
    bench = [ROOT / "tb" / "lbf_tb_pkg.sv", ROOT / "tb" / "lbf_tb.sv"]
    return [str(path) for path in cells + rtl + bench]


def run_bench(folder, name, replacement=None, jobs=2, run=RUN_NAME):
    build = folder / name
    includes = [f"-I{ROOT / path}" for path in ("tb", "rtl", "rtl/lib")]
    command = ["verilator", *VERILATOR_OPTIONS, "-j", str(jobs), "--Mdir", str(build), *includes,
               *sources(replacement)]
    built = subprocess.run(command, capture_output=True, text=True)
    (folder / f"{name}_build.log").write_text(built.stdout + built.stderr)
    if built.returncode != 0 or not (build / "bench").exists():
        return "BUILD FAILED", []

    ran = subprocess.run([str(build / "bench"), f"+test={run}", "+period_ns=0.909"], cwd=folder,
                         capture_output=True, text=True, timeout=600)
    output = ran.stdout + ran.stderr
    (folder / f"{name}_run.log").write_text(output)
    lines = [line for line in output.splitlines() if line.startswith(("ERROR", "BENCH"))]
    verdict = next((line for line in reversed(lines) if line.startswith("BENCH")), "NO VERDICT")
    return verdict, [line for line in lines if line.startswith("ERROR")]


def main():
    parser = argparse.ArgumentParser(description="Testbench run on the skip snapshots, RTL and mutant 100")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "formal" / "skip")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--mutant", default=SKIP_MUTANT, help="the mutant the run must fail on")
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        sys.exit("missing tool: verilator")
    args.out = (ROOT / args.out).resolve()
    shutil.rmtree(args.out, ignore_errors=True)
    args.out.mkdir(parents=True)

    beats, updates, skips, status = build_case(args.out)
    print(f"case: {beats} beats, model gives UPDATES {updates}, SKIPS {skips}, STATUS {status:#x}")

    mutant_folder = args.out / f"mutant{args.mutant}"
    mutant_folder.mkdir()
    mutant, change = write_mutant(args.mutant, mutant_folder, suffix="")

    design, _ = run_bench(args.out, "rtl", jobs=args.jobs)
    print(f"RTL:        {design}")
    changed, errors = run_bench(args.out, "mutant", mutant, jobs=args.jobs)
    print(f"mutant {args.mutant} ({change}): {changed}")
    for line in errors:
        print(f"  {line}")

    passed = design == "BENCH PASS" and changed.startswith("BENCH FAIL")
    print("SKIP TEST " + ("PASSED" if passed else "FAILED"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
