#!/usr/bin/env python3
# ============================================================================
# status_reset_proof.py    Copies without a status reset against the RTL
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
import status_reset_copies  # noqa: E402

ENGINES = {
    "pdr": "abc pdr",
    "bmc3": "abc bmc3",
    "bmc": "smtbmc yices",
}


def write_job(name, work, args):
    # The copy's module is renamed, so that both stand in one design
    text = status_reset_copies.SOURCE.read_text()
    if name != "rtl":
        text = status_reset_copies.make_copy(name, text, status_reset_copies.SOURCE)
    copy = work / "lbf_cdc_copy.sv"
    copy.write_text(text.replace("module lbf_cdc\n", "module lbf_cdc_copy\n", 1))

    sources = [ROOT / "rtl" / "lbf_pkg.sv", ROOT / "rtl" / "lib" / "lbf_sync2.sv", ROOT / "rtl" / "lbf_cdc.sv",
               ROOT / "rtl" / "lbf_apb_regs.sv", copy, ROOT / "formal" / "status_side.sv"]
    miter = ROOT / "formal" / "status_reset_miter.v"

    options = ["mode " + ("prove" if args.engine == "pdr" else "bmc"), "multiclock on", f"timeout {args.budget}"]
    if args.engine != "pdr":
        options.append(f"depth {args.depth}")
    if args.engine != "bmc":
        options.append("aigsmt yices")

    job = work / "job.sby"
    job.write_text("\n".join([
        "[options]", *options, "",
        "[engines]", ENGINES[args.engine], "",
        "[script]",
        f"read_slang {' '.join(path.name for path in sources)} --top status_side_rtl --top status_side_copy",
        f"read_verilog -formal {miter.name}",
        f"chparam -set CORE_RESET_MIN {args.core_min} -set PCLK_RESET_MIN {args.pclk_min} status_reset_miter",
        "prep -top status_reset_miter",
        "",
        "[files]", *[str(path) for path in sources + [miter]], "",
    ]))
    return job


def main():
    parser = argparse.ArgumentParser(description="Compare copies of lbf_cdc.sv with the RTL under both resets")
    parser.add_argument("names", nargs="+", help="copies of status_reset_copies.py, or rtl")
    parser.add_argument("--out", default="build/status_resets/formal")
    parser.add_argument("--engine", choices=sorted(ENGINES), default="pdr")
    parser.add_argument("--depth", type=int, default=200, help="BMC depth in steps")
    parser.add_argument("--budget", type=int, default=1200, help="wall-clock seconds a copy")
    parser.add_argument("--core-min", type=int, default=64, help="least clk_core edges of a core reset")
    parser.add_argument("--pclk-min", type=int, default=16, help="least pclk edges of a pclk reset")
    parser.add_argument("--expect-counterexample", action="store_true")
    args = parser.parse_args()

    missing = [tool for tool in ("sby", "yosys", "yosys-abc", "yosys-smtbmc", "yices-smt2") if shutil.which(tool) is None]
    if missing:
        sys.exit(f"FAILED: missing tools: {' '.join(missing)}")

    verdicts = []
    for name in args.names:
        if name != "rtl" and name not in status_reset_copies.COPIES:
            sys.exit(f"FAILED: unknown copy {name}")
        work = ROOT / args.out / f"{name}-{args.engine}"
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)
        job = write_job(name, work, args)

        start = time.monotonic()
        try:
            run = subprocess.run(["sby", "-f", job.name], cwd=work, capture_output=True, text=True,
                                 timeout=args.budget + 300)
            (work / "sby.log").write_text(run.stdout + run.stderr)
        except subprocess.TimeoutExpired:
            (work / "sby.log").write_text("killed after the budget\n")
        seconds = time.monotonic() - start

        status = work / "job" / "status"
        words = status.read_text().split() if status.exists() else []
        verdict = words[0] if words else "ERROR"
        logfile = work / "job" / "logfile.txt"
        step = re.findall(r"failed assertion .* step (\d+)", logfile.read_text() if logfile.exists() else "")
        if verdict == "PASS" and args.engine == "pdr":
            outcome = "PROVED"
        elif verdict == "PASS":
            outcome = f"BOUNDED ONLY, no difference in {args.depth} steps"
        elif verdict == "FAIL":
            outcome = f"COUNTEREXAMPLE at step {step[-1] if step else '?'}"
        else:
            outcome = f"NOT DECIDED ({verdict})"
        print(f"{name:<14} {args.engine}, resets of {args.core_min} and {args.pclk_min} edges, "
              f"{seconds:.0f} s: {outcome}", flush=True)
        verdicts.append(outcome)

    if args.expect_counterexample:
        passed = all(outcome.startswith("COUNTEREXAMPLE") for outcome in verdicts)
        print("COUNTEREXAMPLE CHECK " + ("PASSED" if passed else "FAILED"))
    else:
        passed = all(outcome == "PROVED" for outcome in verdicts)
        print("STATUS RESET CHECK " + ("PASSED" if passed else "FAILED"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
