#!/usr/bin/env python3
# ============================================================================
# datapath_proof.py    Equivalence proofs of datapath mutants by SymbiYosys
# ============================================================================

import argparse
import json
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

# Gated units run with a clock that toggles at every solver step and a model
# of the kit's clock-gate cell, so that the gate's latch is part of the proof
GATE = ["rtl/lib/lbf_clock_gate.sv", "formal/clock_gate_model.sv"]

UNITS = {
    "lbf_lane": {
        "sources": GATE + ["rtl/lbf_lane.sv"],
        "miter": "formal/lane_clock_miter.sv",
        "top": "lane_clock_miter",
        "share": True,
    },
    "lbf_weight_ctrl": {
        "sources": GATE + ["rtl/lbf_weight_ctrl.sv"],
        "miter": "formal/weight_row_miter.sv",
        "top": "weight_row_miter",
        "share": False,
    },
}

# Name in the sign-off mutation draws: unit, line, text, replacement, engine.
# round_valid of s5-102 is stuck at its only reader, the gate enable. The
# broken copies lane-enable and weight-row are caught by the testbench, so
# they must end in a counterexample.
MUTANTS = {
    "s5-102": ("lbf_lane", 85, "shifted_valid | round_valid | !rst_n",
               "shifted_valid | 1'b0 | !rst_n", "z3"),
    "s5-8": ("lbf_weight_ctrl", 196, "count - 7'(U_SUM_FIRST + 1)",
             "count - 7'(U_SUM_FIRST + 1 - 2)", "z3"),
    "lane-enable": ("lbf_lane", 84, "assign gate_enable = in_valid | operand_valid",
                    "assign gate_enable = operand_valid", "z3"),
    "weight-row": ("lbf_weight_ctrl", 196, "count - 7'(U_SUM_FIRST + 1)",
                   "count - 7'(U_SUM_FIRST + 1 - 4)", "z3"),
}

ENGINES = {
    "z3": "smtbmc z3",
    "pdr": "abc pdr",
    "bmc3": "abc bmc3",
}


# ----------------------------------------------------------------------------
# Mutated copy
# ----------------------------------------------------------------------------

def write_mutant(name, folder):
    unit, line, text, replacement, _ = MUTANTS[name]
    source = ROOT / UNITS[unit]["sources"][-1]
    lines = source.read_text().split("\n")

    if lines[line - 1].count(text) != 1:
        sys.exit(f"mutant {name}: '{text}' is not found once on {source.name}:{line}")
    lines[line - 1] = lines[line - 1].replace(text, replacement)

    header = [index for index, value in enumerate(lines) if re.match(rf"module {unit}\b", value)]
    if len(header) != 1:
        sys.exit(f"mutant {name}: no single module {unit} in {source.name}")
    lines[header[0]] = lines[header[0]].replace(f"module {unit}", f"module {unit}_mutant", 1)

    mutant = folder / f"{unit}_mutant.sv"
    mutant.write_text("\n".join(lines))
    return mutant, f"{source.name}:{line}: {lines[line - 1].strip()}"


# ----------------------------------------------------------------------------
# Shared operators
# ----------------------------------------------------------------------------

# The copies' stage registers agree only while a stage is valid, and a
# multiplier pair on such operands is a miter that no solver here finishes.
# Each of the mutant's multipliers and shifters therefore takes the
# original's result whenever its operands equal the original's. That changes
# no value, and the solver then sees one operator where they agree.
SHARED = ("$mul", "$shl", "$shr", "$sshl", "$sshr")


def bit_names(module):
    names = {}
    for name, net in sorted(module["netnames"].items()):
        if not name.startswith(("u_gold.", "u_mutant.")):
            continue
        local = name.split(".", 1)[1]
        if local.startswith("$"):
            continue
        for offset, bit in enumerate(net["bits"]):
            names.setdefault(bit, []).append((local, offset))
    return names


def signature(cell, names):
    return (cell["type"], tuple(sorted(cell["parameters"].items())),
            cell["attributes"].get("src", "").split(":", 1)[-1],
            tuple(tuple(sorted(names.get(bit, [("const", str(bit))]))) for port in ("A", "B")
                  for bit in cell["connections"][port]))


def share_operators(design, top):
    module = design["modules"][top]
    cells = module["cells"]
    names = bit_names(module)
    gold = {}
    for name, cell in cells.items():
        if cell["type"] in SHARED and "lbf_" in cell["attributes"].get("src", "") \
                and "_mutant.sv" not in cell["attributes"]["src"]:
            gold.setdefault(signature(cell, names), []).append(cell)

    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    shared = 0
    for name, cell in list(cells.items()):
        if cell["type"] not in SHARED or "_mutant.sv" not in cell["attributes"].get("src", ""):
            continue
        matches = gold.get(signature(cell, names), [])
        if len(matches) != 1:
            sys.exit(f"no single original for operator {name} at {cell['attributes']['src']}")
        original = matches[0]

        width = len(cell["connections"]["Y"])
        own = list(range(next_bit, next_bit + width))
        equal = list(range(next_bit + width, next_bit + width + 3))
        next_bit += width + 3
        result = cell["connections"]["Y"]
        cell["connections"]["Y"] = own

        def parameters(**values):
            return {key: format(value, "032b") for key, value in values.items()}

        for port, bit in (("A", equal[0]), ("B", equal[1])):
            cells[f"{name}_equal_{port}"] = {
                "hide_name": 1, "type": "$eq", "attributes": {},
                "parameters": parameters(A_SIGNED=0, B_SIGNED=0, A_WIDTH=len(cell["connections"][port]),
                                         B_WIDTH=len(original["connections"][port]), Y_WIDTH=1),
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": cell["connections"][port], "B": original["connections"][port], "Y": [bit]},
            }
        cells[f"{name}_equal"] = {
            "hide_name": 1, "type": "$and", "attributes": {},
            "parameters": parameters(A_SIGNED=0, B_SIGNED=0, A_WIDTH=1, B_WIDTH=1, Y_WIDTH=1),
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [equal[0]], "B": [equal[1]], "Y": [equal[2]]},
        }
        cells[f"{name}_share"] = {
            "hide_name": 1, "type": "$mux", "attributes": {},
            "parameters": parameters(WIDTH=width),
            "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": own, "B": original["connections"]["Y"], "S": [equal[2]], "Y": result},
        }
        shared += 1
    return shared


def write_shared(work, reader, unit):
    flat = work / "flat.json"
    script = "; ".join(reader + [f"prep -top {unit['top']}", "flatten", "memory_map", "opt_clean",
                                 f"write_json {flat.name}"])
    run = subprocess.run(["yosys", "-q", "-p", script], cwd=work, capture_output=True, text=True)
    (work / "share.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        sys.exit(f"yosys could not flatten {unit['top']}, see {work / 'share.log'}")

    design = json.loads(flat.read_text())
    shared = share_operators(design, unit["top"])
    if shared == 0:
        sys.exit(f"no operator of {unit['top']} was shared")
    (work / "shared.json").write_text(json.dumps(design))
    return work / "shared.json", shared


# ----------------------------------------------------------------------------
# Proof job
# ----------------------------------------------------------------------------

def write_job(name, work, args, engine):
    unit = UNITS[MUTANTS[name][0]]
    mutant, change = write_mutant(name, work)
    sources = [ROOT / path for path in unit["sources"]] + [mutant, ROOT / unit["miter"]]
    stub = ROOT / "formal/clock_source_stub.sv"
    clock = ROOT / "formal/clock_source.v"

    parameters = [f"-G RESET_CYCLES={RESET_CYCLES}"]
    if args.after_reset:
        parameters.append(f"-G CHECK_FROM={RESET_CYCLES}")
    if args.no_lemmas:
        parameters.append("-G LEMMAS=0")

    options = [f"mode {args.mode}", "multiclock on", f"timeout {args.budget}"]
    if engine != "pdr":
        options.append(f"depth {args.depth}")
    if engine != "z3":
        options.append("aigsmt z3")

    # The SV reader takes the proof clock as a black box, which the Verilog
    # reader then fills in, because only the latter knows the global clock
    reader = [f"read_slang {' '.join(path.name for path in sources + [stub])} --top {unit['top']} "
              f"--blackboxed-module clock_source {' '.join(parameters)}",
              f"read_verilog -formal {clock.name}"]
    files = sources + [stub, clock]
    shared = 0
    if unit["share"]:
        for path in files:
            if path.parent != work:
                shutil.copy(path, work / path.name)
        design, shared = write_shared(work, reader, unit)
        reader = [f"read_json {design.name}"]
        files = [design]

    job = work / "proof.sby"
    job.write_text("\n".join([
        "[options]", *options, "",
        "[engines]", ENGINES[engine], "",
        "[script]",
        *reader,
        f"prep -top {unit['top']}",
        "memory_map",
        *(["setundef -zero -init"] if args.zero_start else []),
        "",
        "[files]", *[str(path) for path in files], "",
    ]))
    if shared:
        change += f" ({shared} operators shared)"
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
    parser = argparse.ArgumentParser(description="Prove datapath mutants equivalent to the RTL")
    parser.add_argument("mutants", nargs="+", choices=sorted(MUTANTS))
    parser.add_argument("--out", default="build/formal/datapath")
    parser.add_argument("--mode", choices=["prove", "bmc"], default="prove")
    parser.add_argument("--depth", type=int, default=4, help="induction or BMC depth in solver steps")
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
    for name in args.mutants:
        engine = args.engine or ("bmc3" if args.mode == "bmc" else MUTANTS[name][4])
        work = ROOT / args.out / name
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)
        job, change = write_job(name, work, args, engine)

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
        print(f"mutant {name:<12} {change}")
        print(f"  {method}, {ENGINES[engine]}, {seconds:.0f} s: {outcome}", flush=True)
        results.append((verdict, outcome))

    if args.expect_counterexample:
        passed = all(verdict == "FAIL" for verdict, _ in results)
        print("COUNTEREXAMPLE CHECK " + ("PASSED" if passed else "FAILED"))
    else:
        passed = all(outcome == "PROVED" for _, outcome in results)
        print("DATAPATH PROOFS " + ("PASSED" if passed else "FAILED"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
