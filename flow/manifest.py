#!/usr/bin/env python3
# ============================================================================
# manifest.py    File list, checksums and notes of the hand-off
# ============================================================================

import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys

DESIGN = "libourne_bf"
CORNER_CODES = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODE_NAMES = {"func": "functional", "shift": "shift"}
PHYSICAL = re.compile(r"^\s*(FILLER\w*|TAPCELL\w*|DECAP\w*|ENDCAP\w*)\s+\S+\s*\(", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w\S*)\s*\(", re.M)


def expected_files(corners, modes):
    files = {
        f"{DESIGN}.gds": "layout of the block with the standard cells, register files as empty cells",
        f"{DESIGN}.lef": "abstract: signal pins on M4 and M5, supply pins on M9, cover obstructions",
        f"{DESIGN}.v": "gate netlist with the physical-only cells",
        f"{DESIGN}_logical.v": "gate netlist without the physical-only cells",
        f"{DESIGN}.sdc": "constraints the functional models were written with, as the timer wrote them",
        "slice/slice.tcl": "slice-placement script",
        "slice/3_place.tcl": "placement stage, which runs the script after design repair",
        "slice/settings.tcl": "settings the script reads (section Bit slices)",
        "slice/slice_check.tcl": "comparison of planned and current sites",
        "slice/2_gplace.def": "global placement the placement stage starts from",
        "slice/slice_plan.tsv": "planned site of every slice register, as the script wrote it",
        "slice/slice_final.rpt": "planned and final site of every slice register",
    }
    for mode in modes:
        files[f"{DESIGN}_{mode}.sdc"] = f"{MODE_NAMES[mode]} constraints, self-contained"
        if mode != "func":
            files[f"{DESIGN}_{mode}_timer.sdc"] = (f"constraints the {mode} models were written with, "
                                                   "as the timer wrote them")
    for corner in corners:
        code = CORNER_CODES[corner]
        files[f"{DESIGN}_{corner}.spef"] = f"parasitics for the {code} views"
        for mode in modes:
            view = f"{DESIGN}_{corner}.lib" if mode == "func" else f"{DESIGN}_{mode}_{corner}.lib"
            files[view] = f"timing model at {code}, {MODE_NAMES[mode]} mode"
            files[f"clk_core_{mode}_{corner}.rpt"] = f"clk_core insertion delay and skew, {mode} mode, {code}"
    return files


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout


# ----------------------------------------------------------------------------
# Measured notes
# ----------------------------------------------------------------------------

def spef_note(folder, corners):
    sums = {corner: sha256(os.path.join(folder, f"{DESIGN}_{corner}.spef")) for corner in corners}
    if len(set(sums.values())) != 1:
        raise ValueError(f"the SPEF files of {', '.join(corners)} differ, though the kit has one set of rules")
    return ("The kit has one set of extraction rules, so the layout is extracted once and the SPEF "
            f"files of {', '.join(corners)} are equal.")


def netlist_note(folder):
    counts = []
    for name in (f"{DESIGN}.v", f"{DESIGN}_logical.v"):
        text = open(os.path.join(folder, name)).read()
        instances = [cell for cell, name in INSTANCE.findall(text) if cell != "module"]
        counts.append((len(instances), len(PHYSICAL.findall(text))))
    (full, physical), (logical, left) = counts
    if left:
        raise ValueError(f"{DESIGN}_logical.v still holds {left} physical-only cells")
    return (f"{DESIGN}.v holds {full} instances, {physical} of them physical-only (fillers, taps, "
            f"decaps). {DESIGN}_logical.v holds the other {logical}.")


def gds_note(folder, pattern):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(os.path.join(folder, f"{DESIGN}.gds"))
    cells = [cell for cell in layout.each_cell() if re.fullmatch(pattern, cell.name)]
    if not cells:
        raise ValueError(f"no cell matching {pattern} in the GDS")
    drawn = [cell.name for cell in cells if not cell.bbox().empty()]
    if drawn:
        raise ValueError(f"register files with layout in the GDS: {drawn}")
    return (f"The kit has no layout for the register files, so the GDS holds "
            f"{', '.join(sorted(cell.name for cell in cells))} as empty cells, and the layout "
            f"checks of a user take them as black boxes with their LEF pins.")


# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--database", required=True, help="final routed database")
    parser.add_argument("--start-database", help="routed database that an ECO started from")
    parser.add_argument("--inputs", nargs="+", required=True, help="source files of the hand-off")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--timing-notes", nargs="+", required=True, help="register-file notes of each corner")
    parser.add_argument("--checks", nargs="+", required=True, help="logs whose last line is a check verdict")
    parser.add_argument("--empty-cells", default="fakeregfile_.*")
    arguments = parser.parse_args()
    folder = arguments.dir

    # Files
    files = expected_files(arguments.corners, arguments.modes)
    present = set()
    for root, folders, names in os.walk(folder):
        folders[:] = [name for name in folders if not (root == folder and name == "work")]
        for name in names:
            present.add(os.path.relpath(os.path.join(root, name), folder))
    present.discard("MANIFEST")
    missing = sorted(set(files) - present)
    unknown = sorted(present - set(files))
    if missing or unknown:
        print(f"MANIFEST FAILED: missing {missing}, unknown {unknown}")
        return 1

    # Sources
    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain").splitlines()]
    tracked = [path for path in arguments.inputs if not path.startswith("build/")]
    changed_inputs = [line[3:] for line in git("status", "--porcelain", "--", *tracked).splitlines()]
    if not changed:
        tree = "clean"
    else:
        tree = (f"dirty, {len(changed)} paths differ from that commit, "
                + (f"inputs of the hand-off among them: {' '.join(changed_inputs)}" if changed_inputs
                   else "none of them an input of the hand-off"))

    # Notes
    try:
        notes = [
            gds_note(folder, arguments.empty_cells),
            netlist_note(folder),
            spef_note(folder, arguments.corners),
        ]
    except (OSError, ValueError, ImportError) as error:
        print(f"MANIFEST FAILED: {error}")
        return 1
    timing = []
    for path in arguments.timing_notes:
        timing += [line for line in open(path).read().splitlines() if line.strip()]
    if any(line.startswith("no port reaches") for line in timing):
        ports = ("No port reaches a register file through logic, so no setup, hold or "
                 "clock-to-output arc of the models rests on their view.")
    elif any(line.startswith("ports whose arcs pass") for line in timing):
        ports = "The arcs of the ports listed below pass a register file."
    else:
        print("MANIFEST FAILED: the timing notes do not say which ports reach a register file")
        return 1
    verdicts = []
    for path in arguments.checks:
        log = [line for line in open(path).read().splitlines() if line.strip()]
        if not log or "PASSED" not in log[-1]:
            print(f"MANIFEST FAILED: no passing verdict in {path}")
            return 1
        verdicts.append(log[-1])

    lines = [
        f"{DESIGN} hand-off views",
        "",
        f"{'source commit':<16} {commit}",
        f"{'work tree':<16} {tree}",
        f"{'final database':<16} {arguments.database}",
        f"{'':<16} sha256 {sha256(arguments.database)}",
    ]
    if arguments.start_database:
        lines += [
            f"{'ECO start':<16} {arguments.start_database}",
            f"{'':<16} sha256 {sha256(arguments.start_database)}",
        ]
    lines += [
        f"{'written':<16} {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC",
        "",
        f"{'sha256':<64}  {'bytes':>11}  {'file':<30} contents",
    ]
    for name in sorted(files, key=lambda name: (name.count("/"), name)):
        path = os.path.join(folder, name)
        lines.append(f"{sha256(path)}  {os.path.getsize(path):>11}  {name:<30} {files[name]}")

    lines += ["", "Notes", ""]
    for note in notes:
        lines.append(f"- {note}")
    register_paths = [line for line in timing if "register-to-register" in line]
    if register_paths and all("(no register file)" in line for line in register_paths):
        period = "None of these paths does on this layout."
    else:
        period = "Those marked 'a register file' below do."
    lines += [
        "- Every corner reads the typical view of the register files, so at SS and FF a figure "
        "that rests on that view is an estimate. " + ports + " The minimum period of each clock "
        "follows its worst register-to-register path, listed below, and rests on that view only "
        "where the path starts or ends at a register file. " + period + " The clock-tree delays "
        "of clk_core rest on it in part, because the tree drives the register-file clock pins "
        "with their typical pin capacitance. The paths of each corner:",
    ]
    lines += [f"    {line}" for line in timing]
    sdc_names = " and ".join(f"{DESIGN}_{mode}.sdc" for mode in arguments.modes)
    lines += [
        f"- {sdc_names} are the constraint files of each mode with each call of the sign-off "
        "clock-arrival procedure replaced by the reference register it chose on this layout, so "
        "they source no file.",
        "- Every timing model was written in a session whose constraints set no driving cell, drive "
        "or input slew on any port, so no arc counts a driver at the clock port. The models carry "
        "cell delays without the derates, which the top applies, and setup and hold values with them.",
        "- Checks of this hand-off:",
    ]
    lines += [f"    {verdict}" for verdict in verdicts]

    with open(os.path.join(folder, "MANIFEST"), "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"manifest: {len(files)} files, commit {commit[:12]}, work tree {tree.split(',')[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
