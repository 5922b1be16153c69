#!/usr/bin/env python3
# ============================================================================
# stage.py    Proves two forms of a pipeline stage equal
# ============================================================================

import argparse
import os
import shutil
import string
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
VERDICTS = {0: "EQUAL", 1: "UNEQUAL"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--golden", required=True, help="word-level cells")
    parser.add_argument("--candidate", required=True, help="gate cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--wall", type=int, default=900)
    args = parser.parse_args()

    if shutil.which("eqcheck") is None:
        print("stage equivalence: NO ANSWER, eqcheck is not on PATH")
        return 2

    # Working folder on its real path, inputs one level below
    work = os.path.realpath(args.out)
    shutil.rmtree(work, ignore_errors=True)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)
    shutil.copy(args.golden, os.path.join(inputs, "golden.v"))
    shutil.copy(args.candidate, os.path.join(inputs, "candidate.v"))

    template = string.Template(open(os.path.join(HERE, "stage.yaml")).read())
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write(template.substitute(top=args.top, threads=args.threads, wall=args.wall))

    # The job's own budget ends the search; the margin only catches a hang
    start = time.time()
    try:
        result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, capture_output=True, text=True,
                                timeout=args.wall + 300)
        code = result.returncode
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        code = 2
        output = "killed after the budget\n"
    with open(os.path.join(work, "run.log"), "w") as handle:
        handle.write(output)
    seconds = time.time() - start

    verdict = [line.split("Verdict:", 1)[1].strip() for line in output.splitlines() if "Verdict:" in line]
    print(f"stage equivalence: {VERDICTS.get(code, 'NO ANSWER')} (exit {code}) after {seconds:.0f} s")
    if verdict:
        print(f"  {verdict[-1]}")
    return code if code in VERDICTS else 2


if __name__ == "__main__":
    sys.exit(main())
