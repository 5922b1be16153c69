#!/usr/bin/env python3
# ============================================================================
# recip_sweep.py    Reciprocal mutants simulated over every divisor
# ============================================================================

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from mutant_proof import MUTANTS, ROOT, write_mutant  # noqa: E402

LATENCY = 15


# ----------------------------------------------------------------------------
# Divisors behind a normalized value
# ----------------------------------------------------------------------------

def divisors(value):
    """Describe the divisors v >= 1 whose normalized form dm equals value."""
    if value == 0:
        return "v = 0 only"
    trailing = (value & -value).bit_length() - 1
    smallest = value >> min(trailing, 17)
    return (f"v = dm 2^k to (dm + 1) 2^k - 1 for k >= 0, and v = dm >> j for j <= {min(trailing, 17)} "
            f"(smallest v {smallest})")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    sweepable = sorted(key for key, mutant in MUTANTS.items() if mutant.unit == "lbf_recip")
    parser = argparse.ArgumentParser(description="Compare lbf_recip with a mutated copy over every divisor")
    parser.add_argument("mutants", nargs="+", choices=sweepable, metavar="MUTANT",
                        help="draw and number: " + " ".join(sweepable))
    parser.add_argument("--out", default="build/formal/recip")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--expect-difference", action="store_true",
                        help="pass only where every mutant differs somewhere")
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        sys.exit("missing tool: verilator")

    results = []
    for key in args.mutants:
        work = ROOT / args.out / key
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)
        copy, change = write_mutant(key, work)

        start = time.monotonic()
        build = subprocess.run(
            ["verilator", "--binary", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "recip_sweep",
             "--Mdir", str(work / "obj"), "-j", str(args.jobs), "-o", "sweep",
             str(ROOT / "rtl/lbf_recip.sv"), str(copy), str(ROOT / "formal/recip_sweep.sv")],
            capture_output=True, text=True)
        (work / "build.log").write_text(build.stdout + build.stderr)
        run = None
        if build.returncode == 0:
            run = subprocess.run([str(work / "obj" / "sweep")], capture_output=True, text=True, timeout=600)
            (work / "sweep.log").write_text(run.stdout + run.stderr)
        seconds = time.monotonic() - start

        log = run.stdout if run else ""
        found = re.findall(r"^DIFF value (\w+) y (\w+) (\w+) e (\d+) (\d+)$", log, re.M)
        summary = re.search(r"^SWEEP judged (\d+) values, (\d+) differ$", log, re.M)
        if build.returncode != 0:
            verdict, outcome = "ERROR", f"build failed, see {work / 'build.log'}"
        elif "SWEEP EQUAL" in log:
            verdict, outcome = "EQUAL", f"equal over {summary.group(1)} values"
        elif "SWEEP DIFFERS" in log:
            verdict, outcome = "DIFFERS", f"{summary.group(2)} of {summary.group(1)} values differ"
        else:
            verdict, outcome = "ERROR", f"no verdict, see {work / 'sweep.log'}"

        with open(work / "differences.tsv", "w") as table:
            table.write("normalized\tgold_y\tmutant_y\tgold_e\tmutant_e\tdivisors\n")
            for value, gold_y, mutant_y, gold_e, mutant_e in found:
                normalized = int(value, 16)
                if normalized >= 1 << 17 or normalized == 0:
                    table.write(f"{normalized:#07x}\t{gold_y}\t{mutant_y}\t{gold_e}\t{mutant_e}\t"
                                f"{divisors(normalized)}\n")

        print(f"mutant {key:<6} {change}")
        print(f"  Verilator sweep of 2^18 values, {seconds:.0f} s: {outcome}", flush=True)
        for value, gold_y, mutant_y, _, _ in found[:8]:
            print(f"    value {value}: y {gold_y} against {mutant_y}")
        if len(found) > 8:
            print(f"    ... {len(found) - 8} more in {work / 'differences.tsv'}")
        results.append(verdict)

    if args.expect_difference:
        passed = all(verdict == "DIFFERS" for verdict in results)
        print("DIFFERENCE CHECK " + ("PASSED" if passed else "FAILED"))
    else:
        passed = all(verdict == "EQUAL" for verdict in results)
        print("RECIP SWEEP " + ("PASSED" if passed else "FAILED"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
