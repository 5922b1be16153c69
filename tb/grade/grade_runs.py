#!/usr/bin/env python3
# ============================================================================
# grade_runs.py    Testbench runs of the 1.25 GHz grade
# ============================================================================

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time

PCLK_PERIOD_PS = 4000
PASS_LINE = "BENCH PASS"


# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------

def run_one(sim, run, out, timeout):
    log = os.path.join(out, run["label"] + ".log")
    err = os.path.join(out, run["label"] + ".err")
    command = shlex.split(sim) + run["plusargs"]
    start = time.monotonic()
    with open(log, "w") as stdout, open(err, "w") as stderr:
        process = subprocess.Popen(command, stdout=stdout, stderr=stderr, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
            timed_out = False
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
            timed_out = True
    run["wall"] = time.monotonic() - start

    with open(log, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    ends = [line for line in lines if line.strip()]
    last = ends[-1] if ends else ""
    run["error_count"] = sum(line.startswith("ERROR") for line in lines)
    run["errors"] = [line for line in lines if line.startswith("ERROR")][:3]
    run["lines"] = lines

    if timed_out:
        run["verdict"] = "time-out after %d s" % timeout
    elif status != 0:
        run["verdict"] = "exit %d, last line '%s'" % (status, last)
    elif last != PASS_LINE:
        run["verdict"] = "ended with '%s'" % last if last else "no output"
    else:
        run["verdict"] = "pass"
    return run


def run_all(args, runs):
    os.makedirs(args.out, exist_ok=True)
    for name in os.listdir(args.out):
        if name.endswith((".log", ".err")):
            os.remove(os.path.join(args.out, name))
    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        done = list(pool.map(lambda run: run_one(args.sim, run, args.out, args.timeout), runs))
    return done, time.monotonic() - start


# ----------------------------------------------------------------------------
# Run lists
# ----------------------------------------------------------------------------

def label_of(plusargs):
    return "_".join(word.lstrip("+").replace("=", "-") for word in plusargs)


def bench_runs(args):
    with open("design.json") as handle:
        sets = json.load(handle)["bench"]["plusargs"]
    runs = []
    for period in args.periods:
        extra = [] if period == "default" else ["+period_ns=" + period]
        for plusargs in sets:
            words = plusargs.split() + extra
            runs.append({"label": label_of(words), "plusargs": words, "set": plusargs, "period": period})
    return runs


def core_edges_ps(period_ns):
    high = int(period_ns * 500.0 + 0.5)
    low = int(period_ns * 1000.0 + 0.5) - high
    return low + high, low


# pclk edges coincide with clk_core edges where the phase, or the phase plus
# half a pclk period, lands on a rising (low) or falling (0) clk_core edge
def sweep_phases(period_ns, step_ps, spread):
    period, rise = core_edges_ps(period_ns)
    coincident = sorted({(edge - offset) % period for edge in (0, rise) for offset in (0, PCLK_PERIOD_PS // 2)})
    phases = set(range(0, period, step_ps))
    for point in coincident:
        phases |= {point, (point - 1) % period, (point + 1) % period}
    phases |= {int(round(float(value) * 1000)) for value in spread}
    return sorted(phases), coincident, period, rise


def sweep_runs(args):
    phases, _, _, _ = sweep_phases(float(args.period), args.step_ps, args.spread)
    runs = []
    for test in args.tests:
        for phase in phases:
            words = ["+test=" + test, "+period_ns=" + args.period, "+pclk_phase_ns=%.3f" % (phase / 1000.0)]
            runs.append({"label": label_of(words), "plusargs": words, "test": test, "phase": phase})
    return runs


# ----------------------------------------------------------------------------
# Listed misses
# ----------------------------------------------------------------------------

# A listed miss is a run of the named test at the named clk_core period that
# ends with exactly one error, whose text holds the listed words. Such a run
# is reported apart and does not fail the target. Any other end of it still
# fails, so a second error or a new message is never hidden.
def apply_listed_misses(runs, misses, default_period):
    for run in runs:
        if run["verdict"] == "pass":
            continue
        words = run["plusargs"]
        period = next((word.split("=", 1)[1] for word in words if word.startswith("+period_ns=")), default_period)
        for test, miss_period, text in misses:
            if ("+test=" + test) in words and float(period) == float(miss_period) \
                    and run["verdict"].endswith("'BENCH FAIL 1 errors'") \
                    and run["error_count"] == 1 and text in run["errors"][0]:
                run["verdict"] = "listed miss"
                break


def parse_miss(value):
    found = re.match(r"^([a-z_]+)@([0-9.]+):(.+)$", value)
    if not found:
        raise argparse.ArgumentTypeError("a listed miss reads TEST@PERIOD:TEXT, not " + value)
    return found.group(1), found.group(2), found.group(3)


# ----------------------------------------------------------------------------
# Summaries
# ----------------------------------------------------------------------------

def failure_lines(runs, name):
    text = []
    for run in runs:
        if run["verdict"] not in ("pass", "listed miss"):
            text.append("  %s: %s" % (name(run), run["verdict"]))
            text.extend("      " + line for line in run["errors"])
    return text


def miss_lines(runs, name):
    text = []
    for run in runs:
        if run["verdict"] == "listed miss":
            text.append("  %s: %s" % (name(run), run["errors"][0]))
    return ["", "Listed misses:"] + text if text else []


def bench_summary(args, runs, wall):
    passed = sum(run["verdict"] == "pass" for run in runs)
    missed = sum(run["verdict"] == "listed miss" for run in runs)
    text = ["%s: %d runs, %d passed, %d listed misses, %d failed, wall time %.1f s" % (
        args.title, len(runs), passed, missed, len(runs) - passed - missed, wall), ""]
    text.append("%-30s  %-6s  %-10s  %-7s  %s" % ("Plusargs", "Period", "pclk phase", "Wall", "End"))
    for run in runs:
        period = "0.909" if run["period"] == "default" else run["period"]
        phase = "?"
        for line in run["lines"]:
            found = re.search(r"pclk phase ([0-9.]+) ns", line)
            if found:
                phase = found.group(1)
                break
        end = "BENCH PASS" if run["verdict"] == "pass" else run["verdict"]
        text.append("%-30s  %-6s  %-10s  %5.1f s  %s" % (run["set"], period, phase, run["wall"], end))
    for run in runs:
        figures = [line for line in run["lines"] if line.startswith("FIGURE")]
        if figures:
            text.append("")
            text.append("%s at %s ns:" % (run["set"], "0.909" if run["period"] == "default" else run["period"]))
            text.extend("  " + line for line in figures)
    text += miss_lines(runs, lambda run: "%s at %s" % (run["set"], run["period"]))
    failed = failure_lines(runs, lambda run: "%s at %s" % (run["set"], run["period"]))
    if failed:
        text += ["", "Failed runs:"] + failed
    return text, passed + missed == len(runs)


# Times, cycle numbers and phase labels are taken out, so that two runs
# compare equal where every outcome they print is the same
def outcome_digest(lines):
    kept = []
    for line in lines:
        if line.startswith("case "):
            continue
        line = re.sub(r"^ERROR at [0-9.]+ ns, clk_core cycle \d+, pclk cycle \d+", "ERROR", line)
        line = re.sub(r"cycle \d+", "cycle", line)
        kept.append(re.sub(r"phase \d+/\d+", "phase", line))
    return hashlib.sha256("\n".join(kept).encode()).hexdigest()[:12]


def sweep_summary(args, runs, wall):
    phases, coincident, period, rise = sweep_phases(float(args.period), args.step_ps, args.spread)
    passed = sum(run["verdict"] == "pass" for run in runs)
    missed = sum(run["verdict"] == "listed miss" for run in runs)
    text = ["%s: %d runs, %d passed, %d listed misses, %d failed, wall time %.1f s" % (
        args.title, len(runs), passed, missed, len(runs) - passed - missed, wall)]
    text.append("clk_core period %d ps (rising edges at %d ps + k %d ps), pclk period %d ps" % (period, rise, period, PCLK_PERIOD_PS))
    text.append("pclk edges meet clk_core edges at phases %s ps (modulo %d ps)" % (", ".join(map(str, coincident)), period))
    text.append("%d phases (ns): %s" % (len(phases), " ".join("%.3f" % (phase / 1000.0) for phase in phases)))
    text.append("")
    text.append("%-12s  %5s  %6s  %8s  %s" % ("Test", "Runs", "Passed", "Outcomes", "Longest run"))
    classes = {}
    for test in args.tests:
        mine = [run for run in runs if run["test"] == test]
        classes[test] = {}
        for run in mine:
            classes[test].setdefault(outcome_digest(run["lines"]), []).append(run["phase"])
        text.append("%-12s  %5d  %6d  %8d  %.1f s" % (test, len(mine), sum(run["verdict"] == "pass" for run in mine),
                                                     len(classes[test]), max(run["wall"] for run in mine)))

    # Phases whose runs printed the same outcomes
    text.append("")
    for test in args.tests:
        if len(classes[test]) > 1:
            for number, phases_of_class in enumerate(sorted(classes[test].values()), 1):
                text.append("%s outcome %d: %s" % (test, number, " ".join("%.3f" % (phase / 1000.0) for phase in phases_of_class)))

    # The handshake sweep of one run meets one phase bin at this period
    bins = {"commit": set(), "command": set()}
    for run in runs:
        for line in run["lines"]:
            found = re.match(r"(commit|command) handshake step \d+.*request at phase (\d+)/8", line)
            if found:
                bins[found.group(1)].add(int(found.group(2)))
    if any(bins.values()):
        text.append("")
        text.append("handshake phase bins met over all runs: commit %s, command %s" % (
            sorted(bins["commit"]), sorted(bins["command"])))

    coincide = sum(any("edges coincide" in line for line in run["lines"]) for run in runs)
    text.append("runs whose command sweep met coinciding edges: %d" % coincide)

    name = lambda run: "+test=%s +pclk_phase_ns=%.3f" % (run["test"], run["phase"] / 1000.0)
    text += miss_lines(runs, name)
    failed = failure_lines(runs, name)
    if failed:
        text += ["", "Failed runs:"] + failed
    return text, passed + missed == len(runs)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Testbench runs judged by their last line")
    parser.add_argument("--sim", required=True, help="simulator command with sources and top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run")
    parser.add_argument("--title", default="runs")
    parser.add_argument("--listed-miss", type=parse_miss, action="append", default=[],
                        help="TEST@PERIOD:TEXT, a run that may end with this one error")
    modes = parser.add_subparsers(dest="mode", required=True)
    bench = modes.add_parser("bench")
    bench.add_argument("--periods", nargs="+", default=["default", "0.8"])
    sweep = modes.add_parser("sweep")
    sweep.add_argument("--period", default="0.8")
    sweep.add_argument("--tests", nargs="+", required=True)
    sweep.add_argument("--step-ps", type=int, default=25)
    sweep.add_argument("--spread", nargs="*", default=[], help="more phases in ns")
    args = parser.parse_args()

    runs = bench_runs(args) if args.mode == "bench" else sweep_runs(args)
    runs, wall = run_all(args, runs)
    apply_listed_misses(runs, args.listed_miss, "0.909")
    text, ok = (bench_summary if args.mode == "bench" else sweep_summary)(args, runs, wall)

    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(text) + "\n")
    with open(os.path.join(args.out, "runs.tsv"), "w") as handle:
        for run in runs:
            handle.write("%s\t%.2f\t%s\n" % (run["label"], run["wall"], run["verdict"]))
    print("\n".join(text))
    print("%s %s" % (args.title.upper().replace("-", " "), "PASSED" if ok else "FAILED"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
