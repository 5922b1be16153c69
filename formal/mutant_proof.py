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

# The unit's own file comes last in its sources. Units with a clock gate are
# proved with multiclock, through the simulation model of the kit cell.
#
# The lane's multipliers are cut out of both copies and replaced by miter
# inputs, which the miter ties together wherever both copies multiply the
# same factors. That is an uninterpreted function, so a proof on it holds for
# the real products. With the products in place, pdr had not finished after
# 15 minutes, nor k-induction with z3 after 5.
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
    "lbf_lane": {
        "sources": ["tb/cells/icg_model.sv", "rtl/lib/lbf_clock_gate.sv", "rtl/lbf_lane.sv"],
        "miter": "formal/lane_miter.sv",
        "top": "lane_miter",
        "multiclock": True,
        "abstraction": [
            (5, "module lbf_lane (",
             "module lbf_lane (\n  input  logic [3:0][29:0] formal_3,\n  input  logic [3:0][30:0] formal_2,"
             "\n  input  logic [3:0][30:0] formal_1,\n  input  logic [3:0][30:0] formal_0,"),
            (164, "$signed(factor_a[index]) * $signed(factor_b[index][23:3*QUARTER]);", "formal_3[index];"),
            (165, "$signed(factor_a[index]) * $signed({1'b0, factor_b[index][3*QUARTER-1:2*QUARTER]});",
             "formal_2[index];"),
            (166, "$signed(factor_a[index]) * $signed({1'b0, factor_b[index][2*QUARTER-1:QUARTER]});",
             "formal_1[index];"),
            (167, "$signed(factor_a[index]) * $signed({1'b0, factor_b[index][QUARTER-1:0]});",
             "formal_0[index];"),
        ],
    },
    "lbf_weight_ctrl": {
        "sources": ["tb/cells/icg_model.sv", "rtl/lib/lbf_clock_gate.sv", "rtl/lbf_weight_ctrl.sv"],
        "miter": "formal/weight_miter.sv",
        "top": "weight_miter",
        "multiclock": True,
    },
    "lbf_recip": {
        "sources": ["rtl/lbf_recip.sv"],
    },
}


class Mutant:
    def __init__(self, unit, edits, engine, parameters=None, depth=1, note=""):
        self.unit = unit
        self.edits = edits
        self.engine = engine
        self.parameters = parameters or {}
        self.depth = depth
        self.note = note


# Keys are the numbers of the first sign-off draw, and draw and number
# ("s2-19") for the review draws. Each edit is line, text and replacement.
# Mutant 16 inverts bit 3 of input A of the multiplexer of line 389, which is
# the default address of line 380. A register output stuck or inverted is
# applied at each reader, and the register itself stays, so that both copies
# still power up alike. Since release 1.4, partial_2_low of s2-8 holds y times
# the low 6-bit piece of the residual, not the low 12-bit half. Bit 14 keeps
# its weight in product_2, but the mutant differs at other divisors.
MUTANTS = {
    "0": Mutant("lbf_update_ctrl", [(493, "k_im[{1'b1, issue_element[1:0]}];",
                                     "k_im[{1'b1, issue_element[1:0]}] ^ 24'h00_2000;")], "z3"),
    "3": Mutant("lbf_beam", [(289, "qi_sum + qi_carry;", "qi_sum + (qi_carry ^ 35'h0_0000_4000);")], "pdr"),
    "16": Mutant("lbf_update_ctrl", [(380, "read0_address = '0;", "read0_address = 5'd8;")], "z3"),
    "94": Mutant("lbf_beam", [(107, "data_valid       <= read_active;", "data_valid       <= 1'b1;")], "pdr"),
    "100": Mutant("lbf_update_ctrl", [(106, "updating & (count == 7'(D_READY)) & d_small",
                                       "1'b0 & d_small")], "z3"),

    # Survivors of draw 2
    "s2-7": Mutant("lbf_weight_ctrl", [
        (360, "always_ff @(posedge clk) begin",
         "logic wgt_wen_q;\n  assign wgt_wen = 1'b1;\n\n  always_ff @(posedge clk) begin"),
        (362, "wgt_wen <= 1'b0;", "wgt_wen_q <= 1'b0;"),
        (364, "wgt_wen <= write_now;", "wgt_wen_q <= write_now;"),
    ], "z3", depth=2, note="wgt_wen stuck at 1"),
    "s2-8": Mutant("lbf_recip", [
        (186, "{11'd0, partial_2_low}", "{11'd0, partial_2_low ^ ((step == 1) ? 25'h000_4000 : 25'h0)}"),
    ], "sweep", note="bit 14 of g_step[1].partial_2_low inverted"),
    "s2-19": Mutant("lbf_beam", [
        (108, "weight_valid     <= data_valid;", "weight_valid     <= 1'b1;"),
        (165, "if (data_valid) begin", "if (1'b1) begin"),
        (183, "if (data_valid) begin", "if (1'b1) begin"),
        (202, "data_valid &&", "1'b1 &&"),
    ], "pdr", {"HOLD_EVERY_RESET": 1}, note="data_valid stuck at 1"),
    "s2-90": Mutant("lbf_lane", [
        (85, "round_valid | !rst_n;", "round_valid | 1'b0;"),
    ], "z3", depth=2, note="reset term of the lane clock gate enable stuck at 0"),

    # Caught mutants and broken copies, for the counterexample checks
    "s2-16": Mutant("lbf_lane", [(100, "operand_valid <= 1'b0;", "operand_valid <= 1'b1;")], "z3", depth=2,
                    note="operand_valid set in reset"),
    "s2-109": Mutant("lbf_lane", [(306, "round_im <= round_saturate(shifted_im, sticky_im);",
                                   "round_im <= 1'b0 ? round_saturate(shifted_im, sticky_im) : round_im;")],
                     "z3", depth=2, note="round_im loads without shifted_valid"),
    "s2-97": Mutant("lbf_beam", [(287, "if (multiply_valid) begin", "if (!multiply_valid) begin")], "pdr",
                    note="product stage loads while multiply_valid is low"),
    "s2-101": Mutant("lbf_weight_ctrl", [(372, "if (write_now) begin", "if (!write_now) begin")], "z3", depth=2,
                     note="weight write registers load outside the writes"),
    "s3-8": Mutant("lbf_recip", [(86, "value_1 << zeros_1", "(value_1 | 40'h00_0000_0400) << zeros_1")],
                   "sweep", note="bit 10 of value_1 stuck at 1"),
    "recip-same": Mutant("lbf_recip", [(186, "{11'd0, partial_2_low}", "{11'd0, partial_2_low ^ 25'h0}")],
                         "sweep", note="an edit that changes nothing"),
}

# pdr works on the OR of all assertions, which the invariant in the miter
# makes inductive. On the separate assertions it had not converged after
# five minutes.
ENGINES = {
    "z3": "smtbmc z3",
    "yices": "smtbmc yices",
    "pdr": "abc orpos; pdr",
    "bmc3": "abc bmc3",
}


# ----------------------------------------------------------------------------
# Mutated copy
# ----------------------------------------------------------------------------

def write_copy(key, folder, mutated, suffix, abstract):
    mutant = MUTANTS[key]
    unit = mutant.unit
    source = ROOT / UNITS[unit]["sources"][-1]
    lines = source.read_text().split("\n")

    edits = list(mutant.edits) if mutated else []
    if abstract:
        edits += UNITS[unit].get("abstraction", [])
    changes = []
    for line, text, replacement in edits:
        if lines[line - 1].count(text) != 1:
            sys.exit(f"mutant {key}: '{text}' is not found once on {source.name}:{line}")
        lines[line - 1] = lines[line - 1].replace(text, replacement)
        changes.append(f"{source.name}:{line}: {lines[line - 1].strip()}")

    if suffix:
        header = [index for index, value in enumerate(lines) if re.match(rf"module {unit}\b", value)]
        if len(header) != 1:
            sys.exit(f"mutant {key}: no single module {unit} in {source.name}")
        lines[header[0]] = lines[header[0]].replace(f"module {unit}", f"module {unit}{suffix}", 1)

    copy = folder / f"{unit}{suffix}.sv"
    copy.write_text("\n".join(lines))
    return copy, " / ".join(change.replace("\n", " ") for change in changes[:len(mutant.edits)])


def write_mutant(key, folder, suffix="_mutant", abstract=False):
    return write_copy(key, folder, True, suffix, abstract)


# ----------------------------------------------------------------------------
# Proof job
# ----------------------------------------------------------------------------

def write_job(key, work, args, engine, depth):
    mutant = MUTANTS[key]
    unit = UNITS[mutant.unit]
    copy, change = write_mutant(key, work, abstract=True)
    sources = [ROOT / path for path in unit["sources"]] + [copy, ROOT / unit["miter"]]

    # An abstraction edits both copies alike, so the original is a copy too
    if "abstraction" in unit:
        (work / "original").mkdir()
        original, _ = write_copy(key, work / "original", False, "", True)
        sources[len(unit["sources"]) - 1] = original

    settings = {"RESET_CYCLES": RESET_CYCLES, **mutant.parameters}
    if args.after_reset:
        settings["CHECK_FROM"] = RESET_CYCLES
    if args.no_lemmas:
        settings["LEMMAS"] = 0
    for setting in args.set:
        name, _, value = setting.partition("=")
        settings[name] = value
    parameters = [f"-G {name}={value}" for name, value in settings.items()]

    options = [f"mode {args.mode}", f"timeout {args.budget}"]
    if engine != "pdr":
        options.append(f"depth {depth}")
    if engine in ("pdr", "bmc3"):
        options.append("aigsmt z3")
    if unit.get("multiclock"):
        options.append("multiclock on")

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
    return job, change, " ".join(parameters[1:])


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
    provable = sorted(key for key, mutant in MUTANTS.items() if mutant.engine != "sweep")
    parser.add_argument("mutants", nargs="+", choices=provable, metavar="MUTANT",
                        help="number of the first draw or draw and number: " + " ".join(provable))
    parser.add_argument("--out", default="build/formal")
    parser.add_argument("--mode", choices=["prove", "bmc"], default="prove")
    parser.add_argument("--depth", type=int, help="induction or BMC depth for smtbmc, over the mutant's own")
    parser.add_argument("--engine", choices=sorted(ENGINES), help="instead of the mutant's own")
    parser.add_argument("--budget", type=int, default=1800, help="wall-clock seconds a mutant")
    parser.add_argument("--after-reset", action="store_true", help="judge from the end of reset only")
    parser.add_argument("--no-lemmas", action="store_true", help="assert the outputs alone")
    parser.add_argument("--zero-start", action="store_true", help="power up at zero instead of any state")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="miter parameter, over the mutant's own")
    parser.add_argument("--expect-counterexample", action="store_true",
                        help="pass only where every mutant ends with a counterexample")
    args = parser.parse_args()

    missing = [tool for tool in ("sby", "yosys", "yosys-smtbmc", "yosys-abc", "z3") if shutil.which(tool) is None]
    if missing:
        sys.exit(f"missing tools: {' '.join(missing)}")

    results = []
    for key in args.mutants:
        engine = args.engine or ("bmc3" if args.mode == "bmc" else MUTANTS[key].engine)
        depth = args.depth or MUTANTS[key].depth
        work = ROOT / args.out / (f"mutant{key}" if key.isdigit() else key)
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)
        job, change, settings = write_job(key, work, args, engine, depth)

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
            outcome = f"BOUNDED ONLY, no difference in {depth} steps"
        elif verdict == "FAIL":
            outcome = f"COUNTEREXAMPLE at step {step}: {', '.join(failed)}"
        elif verdict == "UNKNOWN" and induction:
            outcome = f"NOT PROVED, induction fails at depth {depth}: {', '.join(failed)}"
        elif verdict == "TIMEOUT":
            outcome = f"NOT PROVED, budget of {args.budget} s spent"
        else:
            outcome = f"NOT PROVED, {verdict}"

        if engine == "pdr":
            method = "pdr"
        elif args.mode == "prove":
            method = f"k-induction, depth {depth}"
        else:
            method = f"BMC, depth {depth}"
        print(f"mutant {key:<6} {MUTANTS[key].note or change}")
        if MUTANTS[key].note:
            print(f"  {change}")
        print(f"  {method}, {ENGINES[engine]}, {settings or 'no parameters'}, {seconds:.0f} s: {outcome}",
              flush=True)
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
