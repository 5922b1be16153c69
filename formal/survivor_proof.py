#!/usr/bin/env python3
# ============================================================================
# survivor_proof.py    Proofs of survivors of mutation draws 3 to 5
# ============================================================================

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "formal"))

from mutant_proof import ENGINES, RESET_CYCLES, read_result  # noqa: E402

# Signal correspondence merges the registers that the two copies share
# before pdr, which otherwise has to learn each equality on its own
ENGINES = {**ENGINES, "scorr": "abc orpos; scorr; pdr"}

# Random simulation finds a difference that lies behind the multipliers of
# the lane, where each frame of a BMC must first prove both copies equal. It
# needs a zero start, because random power-up states are never equal.
ENGINES["sim3"] = "abc sim3"

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# The clock gates are the kit cell's simulation model, a latch open while the
# clock is low. Units with a gate run in multiclock mode, where each solver
# step is a point in time and the clock is an input like any other.
ICG = ["tb/cells/icg_model.sv", "rtl/lib/lbf_clock_gate.sv"]

UNITS = {
    "lbf_beam": {
        "sources": ["rtl/lbf_beam.sv"],
        "miter": ["formal/beam_miter.sv", "formal/beam_reset_miter.sv"],
        "top": "beam_reset_miter",
        "parameters": [f"RESET_CYCLES={RESET_CYCLES}"],
        "multiclock": False,
    },
    "lbf_beam_free_reset": {
        "sources": ["rtl/lbf_beam.sv"],
        "miter": ["formal/beam_miter.sv"],
        "top": "beam_miter",
        "parameters": [f"RESET_CYCLES={RESET_CYCLES}"],
        "multiclock": False,
    },
    "lbf_sram_32x46": {
        "sources": [*ICG, "rtl/macros/fakeregfile_32x46.sv", "rtl/lib/lbf_sram_32x46.sv"],
        "miter": ["formal/sram_miter.sv"],
        "top": "sram_miter",
        "parameters": ["DATA_W=46"],
        "multiclock": True,
    },
    "lbf_lane": {
        "sources": [*ICG, "rtl/lbf_lane.sv"],
        "miter": ["formal/lane_last_miter.sv"],
        "top": "lane_last_miter",
        "parameters": [f"RESET_CYCLES={RESET_CYCLES}"],
        "multiclock": True,
    },
    "lbf_sched": {
        "sources": ["rtl/lbf_pkg.sv", *ICG, "rtl/lbf_lane.sv", "rtl/lbf_recip.sv",
                    "rtl/lbf_update_ctrl.sv", "rtl/lbf_weight_ctrl.sv", "rtl/lbf_sched.sv"],
        "miter": ["formal/sched_lane_check.sv"],
        "top": "sched_lane_check",
        "parameters": [],
        "multiclock": True,
    },
}

# ----------------------------------------------------------------------------
# Jobs
# ----------------------------------------------------------------------------

# A mutant changes the unit's own file, renamed to UNIT_mutant, and is proved
# against the RTL. A check proves a property of the unit as it is, or of a
# broken copy of one of its files. A register stuck at 1 has every reader of
# the register changed, as in the mutation check.
#
# Name: kind, unit, changes (file, line, text, replacement), engine, parameters
JOBS = {
    "s3-12": ("mutant", "lbf_sram_32x46", [
        ("rtl/lib/lbf_sram_32x46.sv", 34, ".enable      (wen),", ".enable      (1'b1),"),
    ], "scorr", []),
    "s4-26": ("mutant", "lbf_beam", [
        ("rtl/lbf_beam.sv", 304, "if (accumulate_valid) begin", "if (1'b1) begin"),
        ("rtl/lbf_beam.sv", 321, "accumulate_valid &&", "1'b1 &&"),
        ("rtl/lbf_beam.sv", 322, "accumulate_valid &&", "1'b1 &&"),
        ("rtl/lbf_beam.sv", 323, "accumulate_valid &&", "1'b1 &&"),
    ], "pdr", []),
    "s4-105": ("mutant", "lbf_lane", [
        ("rtl/lbf_lane.sv", 109, "operand_last  <= in_last;", "operand_last  <= 1'b1;"),
    ], "pdr", []),
    "sched-lane": ("check", "lbf_sched", [], "pdr", []),

    # Copies that each flow must find unequal
    "s3-12-wen": ("mutant", "lbf_sram_32x46", [
        ("rtl/lib/lbf_sram_32x46.sv", 34, ".enable      (wen),", ".enable      (1'b1),"),
        ("rtl/lib/lbf_sram_32x46.sv", 48, ".wen_in    (wen),", ".wen_in    (1'b1),"),
    ], "scorr", []),
    "s4-26-short-reset": ("mutant", "lbf_beam_free_reset", [
        ("rtl/lbf_beam.sv", 304, "if (accumulate_valid) begin", "if (1'b1) begin"),
        ("rtl/lbf_beam.sv", 321, "accumulate_valid &&", "1'b1 &&"),
        ("rtl/lbf_beam.sv", 322, "accumulate_valid &&", "1'b1 &&"),
        ("rtl/lbf_beam.sv", 323, "accumulate_valid &&", "1'b1 &&"),
    ], "bmc3:40", ["RESET_CYCLES=4", "LEMMAS=0"]),
    "s4-26-tuser": ("mutant", "lbf_beam", [
        ("rtl/lbf_beam.sv", 424, "m_axis_tuser  <= 1'b0;", "m_axis_tuser  <= 1'b1;"),
    ], "pdr", []),
    "s4-105-free": ("mutant", "lbf_lane", [
        ("rtl/lbf_lane.sv", 109, "operand_last  <= in_last;", "operand_last  <= 1'b1;"),
    ], "sim3:200", ["CONTEXT=0", "RESET_CYCLES=2", "LEMMAS=0", "zero-start"]),
    "sched-lane-broken": ("check", "lbf_sched", [
        ("rtl/lbf_update_ctrl.sv", 467, "lane_last    = 2'b11;", "lane_last    = 2'b01;"),
    ], "pdr", []),
}


# ----------------------------------------------------------------------------
# Changed copies
# ----------------------------------------------------------------------------

def write_copies(name, folder):
    kind, unit, changes, _, _ = JOBS[name]
    sources = [ROOT / path for path in UNITS[unit]["sources"]]
    if kind == "mutant":
        sources.append(ROOT / UNITS[unit]["sources"][-1])

    changed = []
    for path in sorted({change[0] for change in changes}):
        source = ROOT / path
        lines = source.read_text().split("\n")
        for _, line, text, replacement in [change for change in changes if change[0] == path]:
            if lines[line - 1].count(text) != 1:
                sys.exit(f"{name}: '{text}' is not found once on {source.name}:{line}")
            lines[line - 1] = lines[line - 1].replace(text, replacement)
            changed.append(f"{source.name}:{line}: {lines[line - 1].strip()}")

        if kind == "mutant":
            module = source.stem
            header = [index for index, value in enumerate(lines) if re.match(rf"module {module}\b", value)]
            if len(header) != 1:
                sys.exit(f"{name}: no single module {module} in {source.name}")
            lines[header[0]] = lines[header[0]].replace(f"module {module}", f"module {module}_mutant", 1)
            copy = folder / f"{module}_mutant.sv"
            sources[-1] = copy
        else:
            copy = folder / source.name
            sources[sources.index(source)] = copy
        copy.write_text("\n".join(lines))

    if not changed:
        changed.append(f"{UNITS[unit]['miter'][-1].split('/')[-1]}: property of the RTL")
    return sources + [ROOT / path for path in UNITS[unit]["miter"]], changed


# ----------------------------------------------------------------------------
# Proof job
# ----------------------------------------------------------------------------

def write_job(name, work, args, engine, mode, depth):
    _, unit_name, _, _, own_parameters = JOBS[name]
    unit = UNITS[unit_name]
    sources, changed = write_copies(name, work)
    zero_start = "zero-start" in own_parameters
    own_parameters = [value for value in own_parameters if value != "zero-start"]
    values = dict(value.split("=", 1) for value in unit["parameters"] + own_parameters + args.parameter)
    parameters = " ".join(f"-G {key}={value}" for key, value in values.items())

    options = [f"mode {mode}", f"timeout {args.budget}"]
    if unit["multiclock"]:
        options.append("multiclock on")
    if engine not in ("pdr", "scorr"):
        options.append(f"depth {depth}")
    if engine != "z3":
        options.append("aigsmt z3")

    # Case tables are read as ROMs, whose contents induction would leave free,
    # so memories are mapped to logic
    job = work / "proof.sby"
    job.write_text("\n".join([
        "[options]", *options, "",
        "[engines]", ENGINES[engine], "",
        "[script]",
        f"read_slang {' '.join(path.name for path in sources)} --top {unit['top']} {parameters}",
        f"prep -top {unit['top']}",
        "memory_map",
        *(["setundef -zero -init"] if zero_start else []),
        "",
        "[files]", *[str(path) for path in sources], "",
    ]))
    return job, changed


def run_job(name, args):
    # A job's own engine may be a BMC of a given depth, as bmc3:DEPTH
    engine, _, own_depth = JOBS[name][3].partition(":")
    mode, depth = ("bmc", int(own_depth)) if own_depth else (args.mode, args.depth)
    if args.engine or args.mode == "bmc":
        engine = args.engine or "bmc3"
        mode, depth = args.mode, args.depth

    work = ROOT / args.out / name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    job, changed = write_job(name, work, args, engine, mode, depth)

    start = time.monotonic()
    try:
        run = subprocess.run(["sby", "-f", job.name], cwd=work, capture_output=True, text=True,
                             timeout=args.budget + 300)
        (work / "sby.log").write_text(run.stdout + run.stderr)
    except subprocess.TimeoutExpired:
        (work / "sby.log").write_text("killed after the budget\n")
    seconds = time.monotonic() - start

    verdict, failed, step, induction = read_result(work / "proof")
    if verdict == "PASS" and mode == "prove":
        outcome = "PROVED"
    elif verdict == "PASS":
        outcome = f"BOUNDED ONLY, no failure in {depth} steps"
    elif verdict == "FAIL":
        outcome = f"COUNTEREXAMPLE at step {step}: {', '.join(failed)}"
    elif verdict == "UNKNOWN" and induction:
        outcome = f"NOT PROVED, induction fails at depth {depth}: {', '.join(failed)}"
    elif verdict == "TIMEOUT":
        outcome = f"NOT PROVED, budget of {args.budget} s spent"
    else:
        outcome = f"NOT PROVED, {verdict}"

    if engine in ("pdr", "scorr"):
        method = "pdr"
    elif engine == "sim3":
        method = f"random simulation, {depth} frames"
    elif mode == "prove":
        method = f"k-induction, depth {depth}"
    else:
        method = f"BMC, depth {depth}"
    return verdict, outcome, changed, f"{method}, {ENGINES[engine]}, {seconds:.0f} s"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Prove surviving mutants equivalent to the RTL")
    parser.add_argument("jobs", nargs="+", choices=sorted(JOBS))
    parser.add_argument("--out", default="build/formal/survivors")
    parser.add_argument("--mode", choices=["prove", "bmc"], default="prove")
    parser.add_argument("--depth", type=int, default=1, help="induction or BMC depth for smtbmc")
    parser.add_argument("--engine", choices=sorted(ENGINES), help="instead of the job's own")
    parser.add_argument("--budget", type=int, default=1800, help="wall-clock seconds a job")
    parser.add_argument("--parameter", action="append", default=[], metavar="NAME=VALUE",
                        help="miter parameter in place of the job's own")
    parser.add_argument("--expect-counterexample", action="store_true",
                        help="pass only where every job ends with a counterexample")
    args = parser.parse_args()

    missing = [tool for tool in ("sby", "yosys", "yosys-smtbmc", "yosys-abc", "z3") if shutil.which(tool) is None]
    if missing:
        sys.exit(f"missing tools: {' '.join(missing)}")

    results = []
    for name in args.jobs:
        verdict, outcome, changed, method = run_job(name, args)
        print(f"{JOBS[name][0]} {name:<18} {changed[0]}")
        for line in changed[1:]:
            print(f"{'':26}{line}")
        print(f"  {method}: {outcome}", flush=True)
        results.append((verdict, outcome))

    if args.expect_counterexample:
        passed = all(verdict == "FAIL" for verdict, _ in results)
        print("COUNTEREXAMPLE CHECK " + ("PASSED" if passed else "FAILED"))
    else:
        passed = all(outcome == "PROVED" for _, outcome in results)
        print("SURVIVOR PROOFS " + ("PASSED" if passed else "FAILED"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
