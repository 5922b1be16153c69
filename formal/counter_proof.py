#!/usr/bin/env python3
# ============================================================================
# counter_proof.py    Step proofs of the long status counters
# ============================================================================

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent

# ----------------------------------------------------------------------------
# Counters and their units
# ----------------------------------------------------------------------------

# The unit is the top of its proof, with the step property bound in. Boxes are
# elaborated as black boxes whose outputs are free, and cuts are further cells
# replaced by free values.
COUNTERS = {
    "samples": {
        "unit": "lbf_ingress",
        "sources": ["rtl/lbf_pkg.sv", "rtl/lbf_ingress.sv"],
        "bind": "formal/samples_step.sv",
        "boxes": [],
        "cuts": [],
    },
    "swaps": {
        "unit": "lbf_weight_ctrl",
        "sources": ["tb/cells/icg_model.sv", "rtl/lib/lbf_clock_gate.sv", "rtl/lbf_weight_ctrl.sv"],
        "bind": "formal/swaps_step.sv",
        "boxes": ["lbf_clock_gate"],
        # The registers of the weight job run on the gated clock, which a
        # single-clock proof cannot take once the gate is a box. They are cut,
        # because none of them reaches the swap logic.
        "cuts": ["lbf_weight_ctrl/w:gclk %co1:+[CLK] c:* %i"],
    },
    "ticks": {
        "unit": "lbf_sched",
        "sources": ["tb/cells/icg_model.sv", "rtl/lib/lbf_clock_gate.sv", "rtl/lbf_pkg.sv",
                    "rtl/lbf_lane.sv", "rtl/lbf_recip.sv", "rtl/lbf_update_ctrl.sv",
                    "rtl/lbf_weight_ctrl.sv", "rtl/lbf_sched.sv"],
        "bind": "formal/ticks_step.sv",
        "boxes": ["lbf_lane", "lbf_recip", "lbf_update_ctrl", "lbf_weight_ctrl"],
        "cuts": [],
    },
}

# Survivor of the sign-off mutation check on each counter, given as edits
# (line, text, replacement) of the unit's file. Survivor s2-92 holds bit 22 of
# the st_samples register at 0 on its output, so the copy masks the register
# for every reader. Each edit keeps the line count.
SURVIVORS = {
    "samples": ("s2-92", "rtl/lbf_ingress.sv", [
        (126, "always_ff @(posedge clk) begin",
         "logic [31:0] samples_q; assign st_samples = samples_q & ~32'h0040_0000; "
         "always_ff @(posedge clk) begin"),
        (128, "st_samples   <= 32'd0;", "samples_q    <= 32'd0;"),
        (133, "st_samples <= st_samples + 32'd1;", "samples_q <= st_samples + 32'd1;"),
    ]),
    "swaps": ("s3-1", "rtl/lbf_weight_ctrl.sv", [
        (431, "swaps + {31'd0, swap_now};", "(swaps & ~32'h0800_0000) + {31'd0, swap_now};"),
    ]),
    "ticks": ("s3-29", "rtl/lbf_sched.sv", [
        (287, "st_ticks <= st_ticks + 32'd1;", "st_ticks <= (st_ticks + 32'd1) & ~32'h0200_0000;"),
    ]),
}

ENGINES = {
    "z3": "smtbmc z3",
    "pdr": "abc pdr",
}


# ----------------------------------------------------------------------------
# Mutated copy
# ----------------------------------------------------------------------------

def write_mutant(counter, folder):
    survivor, path, edits = SURVIVORS[counter]
    source = ROOT / path
    lines = source.read_text().split("\n")

    changes = []
    for line, text, replacement in edits:
        if lines[line - 1].count(text) != 1:
            sys.exit(f"{survivor}: '{text}' is not found once on {source.name}:{line}")
        lines[line - 1] = lines[line - 1].replace(text, replacement)
        changes.append(f"{source.name}:{line}: {lines[line - 1].strip()}")

    mutant = folder / source.name
    mutant.write_text("\n".join(lines))
    return survivor, path, mutant, changes


# ----------------------------------------------------------------------------
# Proof job
# ----------------------------------------------------------------------------

def write_job(counter, work, args, engine):
    setup = COUNTERS[counter]
    sources = [ROOT / path for path in setup["sources"]]
    sources += [ROOT / "formal" / "counter_step.sv", ROOT / setup["bind"]]

    survivor = None
    changes = []
    if args.expect_counterexample:
        survivor, path, mutant, changes = write_mutant(counter, work)
        sources[setup["sources"].index(path)] = mutant

    boxes = " ".join(f"--blackboxed-module {box}" for box in setup["boxes"])
    options = ["mode prove", f"timeout {args.budget}"]
    if engine == "z3":
        options.append(f"depth {args.depth}")
    else:
        options.append("aigsmt z3")

    job = work / "proof.sby"
    job.write_text("\n".join([
        "[options]", *options, "",
        "[engines]", ENGINES[engine], "",
        "[script]",
        f"read_slang {' '.join(path.name for path in sources)} --top {setup['unit']} {boxes}".rstrip(),
        *(["cutpoint -blackbox"] if setup["boxes"] else []),
        *[f"cutpoint {cut}" for cut in setup["cuts"]],
        f"prep -top {setup['unit']}",
        "",
        "[files]", *[str(path) for path in sources], "",
    ]))
    return job, survivor, changes


def read_result(folder):
    status = folder / "status"
    words = status.read_text().split() if status.exists() else []
    verdict = words[0] if words else "ERROR"
    log = (folder / "logfile.txt").read_text() if (folder / "logfile.txt").exists() else ""

    failed = sorted(set(re.findall(r"failed assertion \S+ at (\S+) step (\d+)", log)))
    return verdict, failed


def count_assertions(folder):
    design = folder / "model" / "design.il"
    if not design.exists():
        return 0
    return len(re.findall(r'parameter \\FLAVOR "assert"', design.read_text()))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Prove the step of the long status counters")
    parser.add_argument("counters", nargs="+", choices=sorted(COUNTERS))
    parser.add_argument("--out", default="build/formal/counters")
    parser.add_argument("--engine", choices=sorted(ENGINES), default="z3")
    parser.add_argument("--depth", type=int, default=2, help="induction depth for smtbmc")
    parser.add_argument("--budget", type=int, default=300, help="wall-clock seconds a counter")
    parser.add_argument("--expect-counterexample", action="store_true",
                        help="run on the copy with the counter's survivor, and pass only on a counterexample")
    args = parser.parse_args()

    missing = [tool for tool in ("sby", "yosys", "yosys-smtbmc", "yosys-abc", "z3") if shutil.which(tool) is None]
    if missing:
        sys.exit(f"missing tools: {' '.join(missing)}")

    results = []
    for counter in args.counters:
        work = ROOT / args.out / counter
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)
        job, survivor, changes = write_job(counter, work, args, args.engine)

        start = time.monotonic()
        try:
            run = subprocess.run(["sby", "-f", job.name], cwd=work, capture_output=True, text=True,
                                 timeout=args.budget + 60)
            (work / "sby.log").write_text(run.stdout + run.stderr)
        except subprocess.TimeoutExpired:
            (work / "sby.log").write_text("killed after the budget\n")
        seconds = time.monotonic() - start

        verdict, failed = read_result(work / "proof")
        assertions = count_assertions(work / "proof")
        if assertions != 1:
            outcome = f"NOT PROVED, {assertions} assertions in the model instead of 1"
            verdict = "ERROR"
        elif verdict == "PASS":
            outcome = "PROVED"
        elif verdict == "FAIL":
            where = ", ".join(f"{place} step {step}" for place, step in failed)
            outcome = f"COUNTEREXAMPLE at {where}"
        elif verdict == "TIMEOUT":
            outcome = f"NOT PROVED, budget of {args.budget} s spent"
        else:
            outcome = f"NOT PROVED, {verdict}"

        method = f"k-induction, depth {args.depth}" if args.engine == "z3" else "pdr"
        unit = COUNTERS[counter]["unit"]
        print(f"{counter:<8} {unit}" + (f", survivor {survivor}" if survivor else ""))
        for change in changes:
            print(f"  {change}")
        print(f"  {method}, {ENGINES[args.engine]}, {seconds:.1f} s: {outcome}", flush=True)
        results.append((verdict, outcome))

    if args.expect_counterexample:
        passed = all(verdict == "FAIL" for verdict, _ in results)
        print("COUNTER COUNTEREXAMPLE CHECK " + ("PASSED" if passed else "FAILED"))
    else:
        passed = all(outcome == "PROVED" for _, outcome in results)
        print("COUNTER PROOFS " + ("PASSED" if passed else "FAILED"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
