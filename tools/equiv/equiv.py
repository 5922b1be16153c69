#!/usr/bin/env python3
# ============================================================================
# equiv.py    Proves a netlist equal to the RTL
# ============================================================================

import argparse
import os
import re
import shutil
import string
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
GROUPS = [("INVBUF", "220122", ".gz"), ("SIMPLE", "211120", ".gz"), ("AO", "211120", ".gz"),
          ("OA", "211120", ".gz"), ("SEQ", "220123", "")]
MACROS = ["fakeregfile_64x64", "fakeregfile_32x46"]
X_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def libraries(platform, flavours):
    folder = os.path.join(platform, "lib", "NLDM")
    cells = [os.path.join(folder, f"asap7sc7p5t_{group}_{flavour}VT_SS_nldm_{date}.lib{suffix}")
             for flavour in flavours for group, date, suffix in GROUPS]
    return cells, [os.path.join(folder, f"{name}.lib") for name in MACROS]


# Scan outputs leave the netlist as plain wires, since the reference lacks the chains
def drop_scan_outputs(text):
    header = re.search(r"module\s+libourne_bf\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in header.group(1).split(",") if port.strip() != "scan_out"]
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    return re.sub(r"\boutput(\s*\[7:0\]\s*)scan_out\s*;", r"wire\1scan_out;", text, count=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--flavours", default="R L")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    # Working folder on its real path, inputs one level below
    work = os.path.realpath(args.out)
    shutil.rmtree(work, ignore_errors=True)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)
    shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))

    netlist = open(args.netlist).read()
    scan = re.search(r"^\s*SDF\w+\s", netlist, re.M) is not None
    if scan:
        netlist = drop_scan_outputs(netlist)
    with open(os.path.join(inputs, "netlist.v"), "w") as handle:
        handle.write(netlist)

    # Reference
    cells, macros = libraries(args.platform, args.flavours.split())
    command = ["gatesyn", "ref", "--top", "libourne_bf", "-o", os.path.join(inputs, "reference.v"),
               "--findings", os.path.join(work, "findings.txt")]
    for library in cells + macros:
        command += ["--lib", library]
    if scan:
        command += ["--remove-port", "scan_out"]
    command += [os.path.abspath(path) for path in args.rtl]
    if subprocess.run(command).returncode != 0:
        sys.exit("reference failed")

    # An x in the RTL may take either value, as in the sign-off comparison
    kinds = {line.split()[0] for line in open(os.path.join(work, "findings.txt")) if line.strip()}
    golden_x = "dont_care" if kinds & X_FINDINGS else "free"

    template = string.Template(open(os.path.join(HERE, "job.yaml")).read())
    job = template.substitute(
        liberty=", ".join(f"'{library}'" for library in cells + macros),
        golden_x=golden_x,
        constants="constants: {scan_en: 0}" if scan else "",
        threads=args.threads,
        wall=args.wall)
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write(job)

    print(f"equivalence: {args.netlist}, scan {'held off' if scan else 'absent'}, golden_x {golden_x}")
    start = time.time()
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    print(f"equivalence: exit {result.returncode} after {time.time() - start:.0f} s (only 0 passes)")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
