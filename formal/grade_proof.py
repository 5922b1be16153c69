#!/usr/bin/env python3
# ============================================================================
# grade_proof.py    Rebalanced units proved equal to release 1.3.1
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
RELEASE = "96cf66a"
RELEASE_NAME = "1.3.1"

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# support: files read with either form, which must equal those of the release
# release_edits: what the edits give the release form, and each edit as text
#   and replacement, found once in the release file
# parts: stage 1 registers, whose form changed
# products: stage 2 registers, each with the miter flag that lets the grade
#   copy take the release copy's value and the operands that the flag compares
GATE = ["rtl/lib/lbf_clock_gate.sv", "formal/clock_gate_model.sv"]

# Release 2.0 rounds the normalized divisor half to even, and a carry to 2^18
# raises the exponent by one. The release form is given the same
# normalisation, so that the proof still compares the Newton steps that
# release 1.4 rebalanced. No edit reaches the Newton steps.
RECIP_NORMALISATION = [
    ("  always_ff @(posedge clk) begin\n"
     "    stage_exponent <= {stage_exponent[LATENCY-2:1], exponent};\n"
     "  end\n\n",
     ""),
    ("  logic [18:0] estimate_3;\n",
     "  logic [18:0] estimate_3;\n"
     "  logic [39:0] aligned;\n"
     "  logic        aligned_up;\n"
     "  logic [18:0] rounded;\n"),
    ("  assign normalized = 18'((value_1 << zeros_1) >> 22);\n",
     "  assign aligned    = value_1 << zeros_1;\n"
     "  assign aligned_up = aligned[21] & ((|aligned[20:0]) | aligned[22]);\n"
     "  assign rounded    = {1'b0, aligned[39:22]} + {18'd0, aligned_up};\n"
     "  assign normalized = {rounded[18] | rounded[17], rounded[16:0]};\n"),
    ("  always_ff @(posedge clk) begin\n"
     "    divisor_2 <= normalized;\n"
     "  end\n",
     "  always_ff @(posedge clk) begin\n"
     "    divisor_2 <= normalized;\n"
     "  end\n\n"
     "  always_ff @(posedge clk) begin\n"
     "    stage_exponent <= {stage_exponent[LATENCY-2:2], stage_exponent[1] + 6'(rounded[18]), exponent};\n"
     "  end\n"),
]

UNITS = {
    "lbf_lane": {
        "source": "rtl/lbf_lane.sv",
        "support": GATE,
        "miter": "formal/lane_grade_miter.sv",
        "top": "lane_grade_miter",
        "multiclock": True,
        "parts": r"part_(high|low|\d)",
        "products": {"product": ("operands_loaded", 0, ["factor_a", "factor_b"])},
    },
    "lbf_recip": {
        "source": "rtl/lbf_recip.sv",
        "support": [],
        "release_edits": ("the normalisation of release 2.0", RECIP_NORMALISATION),
        "miter": "formal/recip_grade_miter.sv",
        "top": "recip_grade_miter",
        "multiclock": False,
        "parts": r"g_step\[\d\]\.partial_[12]_(high|mid|low)",
        "products": {
            f"g_step[{step}].{product}": (flag, step, [f"g_step[{step}].{operand}" for operand in operands])
            for step in (0, 1)
            for product, flag, operands in (("product_1", "first_loaded", ("divisor_in", "estimate_in")),
                                            ("product_2", "second_loaded", ("estimate_residual", "residual")))
        },
    },
}

# Broken copies of the grade form: unit, text, replacement. Each must end in
# a counterexample, the first two of a unit in the stage lemma and the third
# in the miter.
BROKEN = {
    "lane-shift": ("lbf_lane",
                   "{{(3*QUARTER-7){part_1[index][30]}}, part_1[index], {QUARTER{1'b0}}}",
                   "{{(3*QUARTER-8){part_1[index][30]}}, part_1[index], {(QUARTER+1){1'b0}}}"),
    "lane-sign": ("lbf_lane",
                  "{{(3*QUARTER-13){part_2[index][30]}}",
                  "{{(3*QUARTER-13){part_1[index][30]}}"),
    "lane-tag": ("lbf_lane",
                 "product_first <= part_first;",
                 "product_first <= operand_first;"),
    "recip-shift": ("lbf_recip",
                    "{7'd0, partial_1_mid, {PIECE{1'b0}}}",
                    "{6'd0, partial_1_mid, {(PIECE+1){1'b0}}}"),
    "recip-piece": ("lbf_recip",
                    "estimate_residual * residual[PIECE-1:0];",
                    "estimate_residual * residual[PIECE:1];"),
    "recip-delay": ("lbf_recip",
                    "estimate_residual <= estimate_product;",
                    "estimate_residual <= estimate_partial;"),
}

SEQUENTIAL = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre",
              "$aldff", "$aldffe", "$dlatch", "$adlatch", "$dlatchsr", "$ff"}


class Stop(Exception):
    pass


def fail(message):
    raise Stop(message)


def run_yosys(script, folder, log):
    run = subprocess.run(["yosys", "-q", "-p", script], cwd=folder, capture_output=True, text=True)
    (folder / log).write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        fail(f"yosys stopped, see {folder / log}")


# ----------------------------------------------------------------------------
# Forms
# ----------------------------------------------------------------------------

def rename_module(text, unit, name):
    headers = re.findall(rf"^module {unit}\b", text, re.M)
    if len(headers) != 1:
        fail(f"no single module {unit}")
    return re.sub(rf"^module {unit}\b", f"module {name}", text, count=1, flags=re.M)


def write_forms(unit, broken, work):
    spec = UNITS[unit]
    for path in spec["support"]:
        if path.startswith("rtl/"):
            same = subprocess.run(["git", "diff", "--quiet", RELEASE, "--", path], cwd=ROOT)
            if same.returncode != 0:
                fail(f"{path} differs from release {RELEASE_NAME}, so the release form can't share it")

    show = subprocess.run(["git", "show", f"{RELEASE}:{spec['source']}"], cwd=ROOT, capture_output=True,
                          text=True)
    if show.returncode != 0:
        fail(f"git show {RELEASE}:{spec['source']} failed")
    text = show.stdout
    for old, new in spec.get("release_edits", ("", []))[1]:
        if text.count(old) != 1:
            fail(f"release edit: '{old.splitlines()[0].strip()}' is not found once in release {RELEASE_NAME}")
        text = text.replace(old, new)
    release = work / f"{unit}_r131.sv"
    release.write_text(rename_module(text, unit, f"{unit}_r131"))

    text = (ROOT / spec["source"]).read_text()
    change = "RTL as committed"
    if broken:
        _, old, new = BROKEN[broken]
        if text.count(old) != 1:
            fail(f"broken copy {broken}: '{old}' is not found once in {spec['source']}")
        text = text.replace(old, new)
        line = text[:text.index(new)].count("\n") + 1
        change = f"{pathlib.Path(spec['source']).name}:{line}: {text.splitlines()[line - 1].strip()}"
    grade = work / f"{unit}.sv"
    grade.write_text(text)
    return release, grade, change


# ----------------------------------------------------------------------------
# Stage lemma
# ----------------------------------------------------------------------------

def netlist(sources, top, folder, name):
    files = " ".join(str(path) for path in sources)
    run_yosys(f"read_slang {files} --top {top}; hierarchy -top {top}; proc; flatten; opt_clean; "
              f"write_json {name}.json", folder, f"{name}.log")
    return json.loads((folder / f"{name}.json").read_text())["modules"][top]


def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for offset, bit in enumerate(net["bits"]):
            names.setdefault(bit, []).append((name, offset))
    return names


def drivers(module):
    driven = {}
    for name, cell in module["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for offset, bit in enumerate(cell["connections"][port]):
                    driven[bit] = (name, port, offset)
    return driven


def register_bits(module, driven, wire):
    net = module["netnames"].get(wire)
    if net is None:
        fail(f"no register {wire}")
    data = []
    for bit in net["bits"]:
        cell, port, offset = driven.get(bit, (None, None, None))
        if cell is None or module["cells"][cell]["type"] != "$dff" or port != "Q":
            fail(f"{wire} is not held in plain flip-flops")
        data.append(module["cells"][cell]["connections"]["D"][offset])
    return data


def sanitize(name):
    return re.sub(r"\W+", "_", name).strip("_")


def port_name(module, names, bits):
    def rank(item):
        whole = item[1] == 0 and module["netnames"][item[0]]["bits"] == bits
        return (not whole, len(item[0]), item[0])

    candidates = sorted(names.get(bits[0], []), key=rank)
    if not candidates:
        fail(f"register bit {bits[0]} has no name")
    wire, offset = candidates[0]
    if (offset, len(bits)) == (0, len(module["netnames"][wire]["bits"])):
        return sanitize(wire)
    return f"{sanitize(wire)}_{offset}_{offset + len(bits) - 1}"


# The stage 2 inputs as functions of the registers that feed stage 1: the
# stage 1 registers are passed through, and the registers that the cone
# reaches become inputs. These must lie in the operands that the miter's
# flag of that stage 2 register compares, or the flag would not carry the
# lemma.
def extract_stages(module, spec, top):
    driven = drivers(module)
    names = bit_names(module)
    cells = module["cells"]

    through = {}
    for name, cell in cells.items():
        if cell["type"] not in SEQUENTIAL:
            continue
        matched = [any(re.fullmatch(spec["parts"], net) for net, _ in names.get(bit, []))
                   for bit in cell["connections"]["Q"]]
        if not any(matched):
            continue
        if not all(matched) or cell["type"] != "$dff":
            fail(f"stage 1 register {name} is not a plain flip-flop of its own")
        for q, d in zip(cell["connections"]["Q"], cell["connections"]["D"]):
            through[q] = d
    if not through:
        fail(f"no stage 1 register matches {spec['parts']}")

    def resolve(bit):
        while bit in through:
            bit = through[bit]
        return bit

    cone = {}
    boundary = {}
    outputs = {}
    for wire, (_, _, operands) in spec["products"].items():
        outputs[wire] = [resolve(bit) for bit in register_bits(module, driven, wire)]
        allowed = {bit for operand in operands for bit in module["netnames"][operand]["bits"]}
        pending = list(outputs[wire])
        seen = set()
        while pending:
            bit = pending.pop()
            if isinstance(bit, str) or bit in seen:
                continue
            seen.add(bit)
            if bit not in driven:
                fail(f"stage 2 register {wire} reads bit {bit} ({names.get(bit)}), which no cell drives")
            name, _, _ = driven[bit]
            cell = cells[name]
            if cell["type"] in SEQUENTIAL:
                if bit not in allowed:
                    fail(f"stage 2 register {wire} reads {names.get(bit)}, which the miter does not compare")
                boundary[name] = cell
                continue
            if not cell["type"].startswith("$"):
                fail(f"stage 2 register {wire} reads cell {name} of type {cell['type']}")
            connections = {}
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] == "input":
                    bits = [resolve(value) for value in bits]
                    pending.extend(bits)
                connections[port] = bits
            cone[name] = dict(cell, connections=connections)

    ports = {}
    for cell in boundary.values():
        ports[port_name(module, names, cell["connections"]["Q"])] = {"direction": "input",
                                                                     "bits": cell["connections"]["Q"]}
    for wire, bits in outputs.items():
        ports[f"{sanitize(wire)}_next"] = {"direction": "output", "bits": bits}

    netnames = {name: {"hide_name": 0, "bits": port["bits"], "attributes": {}} for name, port in ports.items()}
    return {"modules": {top: {"attributes": {}, "ports": ports, "cells": cone, "netnames": netnames}}}, len(through)


def write_lemma(unit, release, grade, work):
    spec = UNITS[unit]
    support = [ROOT / path for path in spec["support"]]
    top = f"{unit}_stages"
    shapes = []
    for form, source, module, gates in (("golden", release, f"{unit}_r131", False),
                                        ("candidate", grade, unit, True)):
        design, parts = extract_stages(netlist(support + [source], module, work, f"{form}_unit"), spec, top)
        (work / f"{form}.json").write_text(json.dumps(design))
        mapping = "techmap; opt_clean; " if gates else ""
        run_yosys(f"read_json {form}.json; hierarchy -top {top}; {mapping}"
                  f"write_verilog -noexpr -noattr {form}.v", work, f"{form}.log")
        ports = design["modules"][top]["ports"]
        shapes.append({name: (port["direction"], len(port["bits"])) for name, port in ports.items()})
        print(f"  {form}: {parts} stage 1 register bits passed through, ports {', '.join(sorted(ports))}")
    if shapes[0] != shapes[1]:
        fail("the stage lemmas of the two forms have different ports")
    return work / "golden.v", work / "candidate.v", top


def prove_lemma(unit, release, grade, work, args):
    folder = work / "stages"
    folder.mkdir()
    golden, candidate, top = write_lemma(unit, release, grade, folder)
    start = time.monotonic()
    run = subprocess.run([sys.executable, str(ROOT / "tools/equiv/stage.py"), "--golden", str(golden),
                          "--candidate", str(candidate), "--top", top, "--out", str(folder / "check"),
                          "--threads", str(args.threads), "--wall", str(args.budget)],
                         capture_output=True, text=True)
    seconds = time.monotonic() - start
    (folder / "check.log").write_text(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        print(f"  {line.strip()}")
    outcome = {0: "PROVED", 1: "COUNTEREXAMPLE"}.get(run.returncode, "UNDECIDED")
    print(f"  stage lemma, equivalence check, {seconds:.0f} s: {outcome}", flush=True)
    return outcome, seconds


# ----------------------------------------------------------------------------
# Miter
# ----------------------------------------------------------------------------

# The grade copy's stage 2 register takes the release copy's input while
# the miter's flag is set. The stage lemma shows that this changes no value,
# and the solver then never compares the two multiplier forms.
def feed_products(design, spec, top):
    module = design["modules"][top]
    driven = drivers(module)
    cells = module["cells"]
    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))

    fed = 0
    for wire, (flag, index, _) in spec["products"].items():
        flag_bits = module["netnames"].get(flag, {}).get("bits", [])
        if index >= len(flag_bits) or isinstance(flag_bits[index], str):
            fail(f"no miter flag {flag}[{index}]")
        release = register_bits(module, driven, f"u_release.{wire}")
        grade = register_bits(module, driven, f"u_grade.{wire}")
        if len(release) != len(grade):
            fail(f"{wire} differs in width between the copies")

        width = len(grade)
        fed_bits = list(range(next_bit, next_bit + width))
        next_bit += width
        cells[f"grade_feed_{sanitize(wire)}"] = {
            "hide_name": 0, "type": "$mux", "attributes": {},
            "parameters": {"WIDTH": format(width, "032b")},
            "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": grade, "B": release, "S": [flag_bits[index]], "Y": fed_bits},
        }
        for bit, fed_bit in zip(module["netnames"][f"u_grade.{wire}"]["bits"], fed_bits):
            name, _, offset = driven[bit]
            cells[name]["connections"]["D"][offset] = fed_bit
        fed += 1
    return fed


def write_miter(unit, release, grade, work, args):
    spec = UNITS[unit]
    sources = [ROOT / path for path in spec["support"]] + [release, grade, ROOT / spec["miter"]]
    parameters = "-G LEMMAS=0" if args.no_lemmas else ""
    if spec["multiclock"]:
        # The SV reader takes the proof clock as a black box, which the
        # Verilog reader then fills in, because only the latter knows the
        # global clock
        stub = ROOT / "formal/clock_source_stub.sv"
        reader = (f"read_slang {' '.join(str(path) for path in sources + [stub])} --top {spec['top']} "
                  f"--blackboxed-module clock_source {parameters}; "
                  f"read_verilog -formal {ROOT / 'formal/clock_source.v'}")
    else:
        reader = f"read_slang {' '.join(str(path) for path in sources)} --top {spec['top']} {parameters}"
    run_yosys(f"{reader}; hierarchy -top {spec['top']}; proc; flatten; opt_clean; write_json flat.json",
              work, "flat.log")

    design = json.loads((work / "flat.json").read_text())
    fed = 0 if args.no_feed else feed_products(design, spec, spec["top"])
    (work / "fed.json").write_text(json.dumps(design))

    options = [f"mode {args.mode}", f"depth {args.depth}", f"timeout {args.budget}"]
    if spec["multiclock"]:
        options.append("multiclock on")
    job = work / "miter.sby"
    job.write_text("\n".join([
        "[options]", *options, "",
        "[engines]", "smtbmc z3", "",
        "[script]", "read_json fed.json", f"prep -top {spec['top']}",
        *(["setundef -zero -init"] if args.zero_start else []), "",
        "[files]", str(work / "fed.json"), "",
    ]))
    return job, fed


def read_result(folder):
    status = folder / "status"
    words = status.read_text().split() if status.exists() else []
    verdict = words[0] if words else "ERROR"
    log = (folder / "logfile.txt").read_text() if (folder / "logfile.txt").exists() else ""
    failed = sorted(set(re.findall(r"failed assertion \S+ at (\S+)", log)))
    checked = re.findall(r"(?:basecase|engine_\d+): ##\s+\S+\s+Checking assertions in step (\d+)", log)
    step = checked[-1] if checked else "?"
    return verdict, failed, step


def prove_miter(unit, release, grade, work, args):
    folder = work / "miter"
    folder.mkdir()
    job, fed = write_miter(unit, release, grade, folder, args)
    start = time.monotonic()
    try:
        run = subprocess.run(["sby", "-f", job.name], cwd=folder, capture_output=True, text=True,
                             timeout=args.budget + 300)
        (folder / "sby.log").write_text(run.stdout + run.stderr)
    except subprocess.TimeoutExpired:
        (folder / "sby.log").write_text("killed after the budget\n")
    seconds = time.monotonic() - start

    verdict, failed, step = read_result(folder / "miter")
    if verdict == "PASS" and args.mode == "prove":
        outcome = "PROVED"
    elif verdict == "FAIL":
        outcome = "COUNTEREXAMPLE"
    else:
        outcome = "UNDECIDED"
    method = f"{'k-induction' if args.mode == 'prove' else 'BMC'}, depth {args.depth}"
    detail = {"PROVED": "",
              "COUNTEREXAMPLE": f" at step {step}: {', '.join(failed)}",
              "UNDECIDED": f" ({verdict})"}[outcome]
    print(f"  miter, {fed} stage 2 registers fed, {method}, smtbmc z3, "
          f"{seconds:.0f} s: {outcome}{detail}", flush=True)
    return outcome, seconds


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=f"Prove the rebalanced units equal to release {RELEASE_NAME}")
    parser.add_argument("names", nargs="+", help=f"units ({', '.join(UNITS)}) or broken copies "
                        f"({', '.join(BROKEN)})")
    parser.add_argument("--out", default="build/formal/grade")
    parser.add_argument("--mode", choices=["prove", "bmc"], default="prove")
    parser.add_argument("--depth", type=int, default=4, help="induction or BMC depth in solver steps")
    parser.add_argument("--budget", type=int, default=900, help="wall-clock seconds for each part")
    parser.add_argument("--threads", type=int, default=3, help="threads of the equivalence check")
    parser.add_argument("--no-lemmas", action="store_true", help="assert the outputs alone in the miter")
    parser.add_argument("--skip-lemma", action="store_true", help="run the miter alone")
    parser.add_argument("--no-feed", action="store_true",
                        help="leave the grade copy's stage 2 registers on its own multipliers")
    parser.add_argument("--zero-start", action="store_true", help="power up at zero instead of any state")
    parser.add_argument("--expect-counterexample", action="store_true",
                        help="pass only where every broken copy ends in a counterexample")
    args = parser.parse_args()

    for name in args.names:
        if name not in UNITS and name not in BROKEN:
            parser.error(f"{name} is neither a unit nor a broken copy")
        if args.expect_counterexample != (name in BROKEN):
            parser.error(f"{name}: broken copies go with --expect-counterexample, and units without it")

    missing = [tool for tool in ("git", "sby", "yosys", "yosys-smtbmc", "yosys-abc", "z3") if shutil.which(tool) is None]

    passed = True
    for name in args.names:
        unit = BROKEN[name][0] if name in BROKEN else name
        work = ROOT / args.out / name
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)

        start = time.monotonic()
        outcomes = []
        try:
            if missing:
                fail(f"missing tools: {' '.join(missing)}")
            release, grade, change = write_forms(unit, name if name in BROKEN else None, work)
            edited, edits = UNITS[unit].get("release_edits", ("", []))
            against = f"release {RELEASE_NAME} ({RELEASE})"
            if edits:
                against += f" with {edited} ({len(edits)} edits)"
            print(f"{name}: {unit} against {against}, {change}", flush=True)
            if not args.skip_lemma:
                outcomes.append(prove_lemma(unit, release, grade, work, args)[0])
            if outcomes != ["COUNTEREXAMPLE"]:
                outcomes.append(prove_miter(unit, release, grade, work, args)[0])
        except Stop as stop:
            print(f"{name}: error: {stop}", flush=True)
            outcomes.append("ERROR")
        seconds = time.monotonic() - start

        if args.expect_counterexample:
            ok = "COUNTEREXAMPLE" in outcomes
            print(f"{name}: COUNTEREXAMPLE {'FOUND' if ok else 'NOT FOUND'} in {seconds:.0f} s", flush=True)
        else:
            ok = not args.skip_lemma and outcomes == ["PROVED", "PROVED"]
            print(f"{name}: {'PASSED' if ok else 'FAILED'} in {seconds:.0f} s", flush=True)
        passed &= ok

    if args.expect_counterexample:
        print("GRADE COUNTEREXAMPLE CHECK " + ("PASSED" if passed else "FAILED"))
    else:
        print("GRADE PROOFS " + ("PASSED" if passed else "FAILED"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
