#!/usr/bin/env python3
# ============================================================================
# netlists.py    Proves one netlist equal to another, register by register
# ============================================================================
#
# Golden and candidate are gate netlists of the block, say a synthesized
# netlist and a routed one. The scan outputs leave both as plain wires, since
# the chains are added in layout; scan_en is held at 0 and every register is
# paired by name, one to one, with all its pins equal, and every other output
# compared. Physical-only cells (taps, fill, decap) are dropped.
#
# With --macro-models the register files are no boxes: each model is mapped
# to cells and read as registers in both netlists, so that a clock gate
# ahead of a clock pin is compared through what the macro does. The model's
# read data after an edge without ren is undefined. Both copies hold the
# last word instead, one of the values that the model allows, because the
# tool takes no unknown value in the candidate.

import argparse
import json
import os
import re
import shutil
import string
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from equiv import drop_scan_outputs, libraries  # noqa: E402
import unpaired  # noqa: E402

# Cell names of the physical-only cells that the routed netlist holds
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")


# The model mapped to cells, its undefined read data replaced by the word
# held; the model must have that branch exactly once
def held_model(path, inputs):
    text = open(path).read()
    held, count = re.subn(r"\s*end\s+else\s+begin\s*rdata_out\s*<=\s*'x;\s*end", "\n    end", text)
    if count != 1:
        sys.exit(f"EQUIVALENCE FAILED: {path} has {count} undefined read branches, 1 expected")
    name = os.path.basename(path)
    source = os.path.join(inputs, "held_" + name)
    with open(source, "w") as handle:
        handle.write(held)
    mapped = os.path.splitext(name)[0] + ".v"
    script = (f"read_verilog -sv {source}; proc; memory_map; opt_clean; techmap; opt_clean; "
              f"setundef -zero; opt_clean; write_verilog -noexpr -noattr {os.path.join(inputs, mapped)}")
    result = subprocess.run(["yosys", "-q", "-p", script], env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        sys.exit(f"EQUIVALENCE FAILED: the model {path} could not be mapped")
    os.remove(source)
    return mapped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--flavours", default="R L")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--clock-gates", choices=["as_cells", "as_enables"], default="as_cells")
    parser.add_argument("--unpaired")
    args = parser.parse_args()

    work = os.path.realpath(args.out)
    shutil.rmtree(work, ignore_errors=True)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)
    cells, macros = libraries(args.platform, args.flavours.split())
    texts = {}
    for side, path in (("golden", args.golden), ("candidate", args.candidate)):
        text = open(path).read()
        if re.search(r"\boutput\s*\[7:0\]\s*scan_out\s*;", text) is None:
            sys.exit(f"EQUIVALENCE FAILED: {path} has no scan_out[7:0] output")
        texts[side] = drop_scan_outputs(text)

    # Registers that do not pair, each group with its treatment and reason
    if args.unpaired:
        groups = unpaired.read_groups(args.unpaired)
        directions = unpaired.pin_directions(cells + macros)
        cuts = {}
        for side in texts:
            texts[side], cuts[side] = unpaired.apply(texts[side], groups, side, directions,
                                                     lambda line: print(f"equivalence: {line}"))
        if cuts["golden"] != cuts["candidate"]:
            odd = sorted(set(cuts["golden"]) ^ set(cuts["candidate"]))
            sys.exit(f"EQUIVALENCE FAILED: cut registers do not pair, such as {odd[0]}")
        flops = {side: set(re.findall(r"^  DFF\w+ +\\?(\S+) +\(", text, re.M)) for side, text in texts.items()}
        if flops["golden"] != flops["candidate"]:
            odd = sorted(flops["golden"] ^ flops["candidate"])
            sys.exit(f"EQUIVALENCE FAILED: {len(odd)} flip-flops have no namesake, such as {odd[0]}")
        print(f"equivalence: flip-flops paired by name: {len(flops['golden'])}, of which {len(cuts['golden'])} "
              f"cut (data input not compared)")
        print(f"equivalence: registers left out of the pairing, as {args.unpaired} lists them:")
        for group in groups:
            counts = " and ".join(f"{len(group['bits'].get(side, []))} in the {side}"
                                  for side in ("golden", "candidate") if group["side"] in (side, "both"))
            print(f"equivalence:   {group['pattern']} ({group['treatment']}, bits: {counts}): {group['reason']}")
        with open(os.path.join(work, "unpaired.tsv"), "w") as handle:
            handle.write("side\ttreatment\tregister\n")
            for group in groups:
                for side in ("golden", "candidate"):
                    for bit in group["bits"].get(side, []):
                        handle.write(f"{side}\t{group['treatment']}\t{bit}\n")
    for side, text in texts.items():
        with open(os.path.join(inputs, side + ".v"), "w") as handle:
            handle.write(text)

    models = [held_model(path, inputs) for path in args.macro_models]
    if models:
        modelled = {os.path.splitext(os.path.basename(path))[0] for path in args.macro_models}
        macros = [path for path in macros if os.path.splitext(os.path.basename(path))[0] not in modelled]
    physical = sorted({match for path in (args.golden, args.candidate)
                       for match in re.findall(r"^\s*((?:%s)\w*)\s" % "|".join(PHYSICAL_PREFIXES),
                                               open(path).read(), re.M)})
    print(f"equivalence: physical-only cells dropped: {' '.join(physical) or 'none'}")
    template = string.Template(open(os.path.join(HERE, "netlists.yaml")).read())
    job = template.substitute(
        golden=", ".join(f"'in/{name}'" for name in ["golden.v"] + models),
        candidate=", ".join(f"'in/{name}'" for name in ["candidate.v"] + models),
        fine_cells="both" if models else "false",
        clock_gates=args.clock_gates,
        liberty=", ".join(f"'{library}'" for library in cells + macros),
        ignored=", ".join(f"'{cell}'" for cell in physical),
        threads=args.threads,
        wall=args.wall)
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write(job)

    print(f"equivalence: golden {args.golden}, candidate {args.candidate}, registers paired, scan_en held at 0, "
          f"clock gates {args.clock_gates}")
    if models:
        print(f"equivalence: register files read through their models in both netlists: {' '.join(models)}, "
              f"read data held after an edge without ren")
    start = time.time()
    # A run that outlasts the checker's own budget by ten minutes is stopped and fails
    try:
        result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, timeout=args.wall + 600)
    except subprocess.TimeoutExpired:
        print(f"EQUIVALENCE FAILED: eqcheck still ran {args.wall + 600} s after its start")
        sys.exit(1)
    print(f"equivalence: exit {result.returncode} after {time.time() - start:.0f} s (only 0 passes)")

    # What was compared; a report that can't be read fails the check
    try:
        report = json.load(open(os.path.join(work, "report.json")))
        counted = report["counted"]
        registers = report["registers"]
        points = [design["compare_points"] for design in report["designs"]]
        stores = counted["stores"]
        summary = [f"verdict {report['verdict']} (exit {report['exit_code']})",
                   f"storage bits: {stores[0]} in the golden, {stores[1]} in the candidate (flops, clock gate "
                   f"latches and register-file model bits)",
                   f"registers paired {registers['paired']}, unpaired {registers['unpaired'][0]} in the golden "
                   f"and {registers['unpaired'][1]} in the candidate, renamed {registers['renamed_count']}",
                   f"outputs compared {counted['outputs_compared']}, macro pins compared {counted['box_pins_compared']}",
                   f"compare points open {sum(point['open'] for point in points)}, "
                   f"one-sided {sum(point['one_sided'] for point in points)}",
                   f"differences {report['comparison']['differences_found']}",
                   f"instances dropped: {counted['instances_dropped'][0]} in the golden, "
                   f"{counted['instances_dropped'][1]} in the candidate (physical-only)"]
        summary += [f"assumed: {assumption}" for assumption in report["assumes"]]
        # Under as_enables a clock gate's latch has no partner, and nothing else may lack one
        if args.clock_gates == "as_enables":
            gates = [len(re.findall(r"^\s*ICG\w*\s", open(path).read(), re.M))
                     for path in (args.golden, args.candidate)]
            if list(registers["unpaired"]) != gates:
                print(f"EQUIVALENCE FAILED: {registers['unpaired']} registers unpaired, but {gates} clock gates")
                sys.exit(1)
            summary.append(f"unpaired registers are the clock gates read as enables: {gates[0]} in the golden "
                           f"and {gates[1]} in the candidate")
    except (OSError, KeyError, IndexError, TypeError, ValueError) as error:
        if result.returncode == 0:
            print(f"EQUIVALENCE FAILED: the report of eqcheck can't be read ({error})")
            sys.exit(1)
        try:
            report = json.load(open(os.path.join(work, "report.json")))
            reason = f"verdict {report.get('verdict')}, {report.get('why') or ''} {report.get('reasons') or ''}"
        except (OSError, ValueError):
            reason = "no report"
        print(f"EQUIVALENCE FAILED: exit {result.returncode} ({reason.strip()}), see {work}/eqcheck.log")
        sys.exit(result.returncode)
    for line in summary:
        print(f"equivalence: {line}")
    verdict = "PASSED" if result.returncode == 0 else "FAILED"
    print(f"EQUIVALENCE {verdict}: {args.candidate} against {args.golden}")
    sys.exit(result.returncode if result.returncode else 0)


if __name__ == "__main__":
    main()
