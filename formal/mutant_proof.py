#!/usr/bin/env python3
# ============================================================================
# mutant_proof.py    Equivalence proofs of single mutants by SymbiYosys
# ============================================================================

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
RESET_CYCLES = 64

# ----------------------------------------------------------------------------
# Units and mutants
# ----------------------------------------------------------------------------

UNITS = {
    "lbf_beam": {
        "sources": ["rtl/lbf_beam.sv"],
        "miter": "formal/beam_miter.sv",
        "top": "beam_miter",
    },
    "lbf_update_ctrl": {
        "sources": ["rtl/lbf_pkg.sv", "rtl/lbf_update_ctrl.sv"],
        "miter": "formal/update_miter.sv",
        "top": "update_miter",
    },
}

# Number in the sign-off mutation check: unit, line, text, replacement, engine.
# Mutant 16 inverts bit 3 of input A of the multiplexer of line 372, which is
# the default address of line 363.
MUTANTS = {
    0: ("lbf_update_ctrl", 476, "k_im[{1'b1, issue_element[1:0]}];",
        "k_im[{1'b1, issue_element[1:0]}] ^ 24'h00_2000;", "z3"),
    3: ("lbf_beam", 270, "qi_sum + qi_carry;", "qi_sum + (qi_carry ^ 35'h0_0000_4000);", "pdr"),
    16: ("lbf_update_ctrl", 363, "read0_address = '0;", "read0_address = 5'd8;", "z3"),
    94: ("lbf_beam", 107, "data_valid       <= read_active;", "data_valid       <= 1'b1;", "pdr"),
    100: ("lbf_update_ctrl", 106, "updating & (count == 7'(D_READY)) & d_small", "1'b0 & d_small", "z3"),
}

# pdr works on the OR of all assertions, which the invariant in the miter
# makes inductive. On the separate assertions it had not converged after
# five minutes.
ENGINES = {
    "z3": "smtbmc z3",
    "pdr": "abc orpos; pdr",
    "bmc3": "abc bmc3",
}


# ----------------------------------------------------------------------------
# Mutated copy
# ----------------------------------------------------------------------------

def write_mutant(number, folder, suffix="_mutant"):
    unit, line, text, replacement, _ = MUTANTS[number]
    source = ROOT / UNITS[unit]["sources"][-1]
    lines = source.read_text().split("\n")

    if lines[line - 1].count(text) != 1:
        sys.exit(f"mutant {number}: '{text}' is not found once on {source.name}:{line}")
    lines[line - 1] = lines[line - 1].replace(text, replacement)

    if suffix:
        header = [index for index, value in enumerate(lines) if re.match(rf"module {unit}\b", value)]
        if len(header) != 1:
            sys.exit(f"mutant {number}: no single module {unit} in {source.name}")
        lines[header[0]] = lines[header[0]].replace(f"module {unit}", f"module {unit}{suffix}", 1)

    mutant = folder / f"{unit}{suffix}.sv"
    mutant.write_text("\n".join(lines))
    return mutant, f"{source.name}:{line}: {lines[line - 1].strip()}"


# ----------------------------------------------------------------------------
# Proof job
# ----------------------------------------------------------------------------

def write_job(number, work, args, engine):
    unit = UNITS[MUTANTS[number][0]]
    mutant, change = write_mutant(number, work)
    sources = [ROOT / path for path in unit["sources"]] + [mutant, ROOT / unit["miter"]]

    parameters = [f"-G RESET_CYCLES={RESET_CYCLES}"]
    if args.after_reset:
        parameters.append(f"-G CHECK_FROM={RESET_CYCLES}")
    if args.no_lemmas:
        parameters.append("-G LEMMAS=0")

    options = [f"mode {args.mode}", f"timeout {args.budget}"]
    if engine != "pdr":
        options.append(f"depth {args.depth}")
    if engine != "z3":
        options.append("aigsmt z3")

    # Case tables are read as ROMs, whose contents induction would leave free,
    # so memories are mapped to logic
    job = work / "proof.sby"
    job.write_text("\n".join([
        "[options]", *options, "",
        "[engines]", ENGINES[engine], "",
        "[script]",
        f"read_slang {' '.join(path.name for path in sources)} --top {unit['top']} {' '.join(parameters)}",
        f"prep -top {unit['top']}",
        "memory_map",
        *(["setundef -zero -init"] if args.zero_start else []),
        "",
        "[files]", *[str(path) for path in sources], "",
    ]))
    return job, change


def read_result(folder):
    status = folder / "status"
    verdict = status.read_text().split()[0] if status.exists() and status.read_text().split() else "ERROR"
    log = (folder / "logfile.txt").read_text() if (folder / "logfile.txt").exists() else ""

    failed = sorted(set(re.findall(r"failed assertion \S+ at (\S+)", log)))
    checked = re.findall(r"(?:basecase|engine_\d+): ##\s+\S+\s+Checking assertions in step (\d+)", log)
    step = checked[-1] if checked else "?"
    induction = "returned FAIL for induction" in log
    return verdict, failed, step, induction


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Prove mutants equivalent to the RTL")
    parser.add_argument("mutants", type=int, nargs="+", choices=sorted(MUTANTS))
    parser.add_argument("--out", default="build/formal")
    parser.add_argument("--mode", choices=["prove", "bmc"], default="prove")
    parser.add_argument("--depth", type=int, default=1, help="induction or BMC depth for smtbmc")
    parser.add_argument("--engine", choices=sorted(ENGINES), help="instead of the mutant's own")
    parser.add_argument("--budget", type=int, default=1800, help="wall-clock seconds a mutant")
    parser.add_argument("--after-reset", action="store_true", help="judge from the end of reset only")
    parser.add_argument("--no-lemmas", action="store_true", help="assert the outputs alone")
    parser.add_argument("--zero-start", action="store_true", help="power up at zero instead of any state")
    parser.add_argument("--expect-counterexample", action="store_true",
                        help="pass only where every mutant ends with a counterexample")
    args = parser.parse_args()

    missing = [tool for tool in ("sby", "yosys", "yosys-smtbmc", "yosys-abc", "z3") if shutil.which(tool) is None]
    if missing:
        sys.exit(f"missing tools: {' '.join(missing)}")

    results = []
    for number in args.mutants:
        engine = args.engine or ("bmc3" if args.mode == "bmc" else MUTANTS[number][4])
        work = ROOT / args.out / f"mutant{number}"
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)
        job, change = write_job(number, work, args, engine)

        start = time.monotonic()
        try:
            run = subprocess.run(["sby", "-f", job.name], cwd=work, capture_output=True, text=True,
                                 timeout=args.budget + 300)
            (work / "sby.log").write_text(run.stdout + run.stderr)
        except subprocess.TimeoutExpired:
            (work / "sby.log").write_text("killed after the budget\n")
        seconds = time.monotonic() - start

        verdict, failed, step, induction = read_result(work / "proof")
        if verdict == "PASS" and args.mode == "prove":
            outcome = "PROVED"
        elif verdict == "PASS":
            outcome = f"BOUNDED ONLY, no difference in {args.depth} steps"
        elif verdict == "FAIL":
            outcome = f"COUNTEREXAMPLE at step {step}: {', '.join(failed)}"
        elif verdict == "UNKNOWN" and induction:
            outcome = f"NOT PROVED, induction fails at depth {args.depth}: {', '.join(failed)}"
        elif verdict == "TIMEOUT":
            outcome = f"NOT PROVED, budget of {args.budget} s spent"
        else:
            outcome = f"NOT PROVED, {verdict}"

        if engine == "pdr":
            method = "pdr"
        elif args.mode == "prove":
            method = f"k-induction, depth {args.depth}"
        else:
            method = f"BMC, depth {args.depth}"
        print(f"mutant {number:<4} {change}")
        print(f"  {method}, {ENGINES[engine]}, {seconds:.0f} s: {outcome}", flush=True)
        results.append((verdict, outcome))

    if args.expect_counterexample:
        passed = all(verdict == "FAIL" for verdict, _ in results)
        print("COUNTEREXAMPLE CHECK " + ("PASSED" if passed else "FAILED"))
    else:
        passed = all(outcome == "PROVED" for _, outcome in results)
        print("MUTANT PROOFS " + ("PASSED" if passed else "FAILED"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
