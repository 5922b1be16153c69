#!/usr/bin/env python3
# ============================================================================
# fold_diff.py    Folded sources against the patched copy of ECO 1
# ============================================================================
#
# Extracts the sources of COMMIT (the last commit that holds ECO 1 as
# patches), runs its make eco1-source there, and compares the patched copy's
# rtl/, tb/, model/ and tests/cases with those of the working tree. Every
# changed line must be a named difference; any other line, and any file that
# only one side holds, fails the check.

import argparse
import difflib
import re
import shutil
import subprocess
import sys
from pathlib import Path

FOLDERS = ["rtl", "tb", "model", "tests/cases"]
SKIPPED = {"__pycache__", ".pytest_cache"}

# Named differences: the bench's cases folder, which the copy held in its own
# folder under build/ and the sources hold in tests/cases
NAMED = {
    "tb/lbf_tb.sv": [
        r"^\s*// The ECO 1 copy holds the release cases and its own, and the bench runs$",
        r"^\s*// from the project root, so the copy's folder is the default$",
        r'^\s*string cases_folder\s*= "build/eco1/src/tests/cases";$',
        r"^\s*// The bench runs from the project root; \+cases= names another folder$",
        r'^\s*string cases_folder\s*= "tests/cases";$',
    ],
}


def files_under(root):
    found = set()
    for folder in FOLDERS:
        base = root / folder
        if not base.exists():
            continue
        for path in base.rglob("*"):
            if path.is_file() and not SKIPPED & set(path.relative_to(root).parts):
                found.add(str(path.relative_to(root)))
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare the folded sources with ECO 1's patched copy.")
    parser.add_argument("--commit", required=True, help="commit whose make eco1-source makes the copy")
    parser.add_argument("--work", type=Path, required=True, help="scratch folder, emptied first")
    parser.add_argument("--tree", type=Path, default=Path("."), help="folded working tree (default: .)")
    parser.add_argument("--out", type=Path, required=True, help="report to write")
    arguments = parser.parse_args()

    if arguments.work.exists():
        shutil.rmtree(arguments.work)
    source = arguments.work / "source"
    source.mkdir(parents=True)
    archive = subprocess.run(["git", "archive", arguments.commit], check=True, capture_output=True).stdout
    subprocess.run(["tar", "-x", "-C", str(source)], input=archive, check=True)
    (source / "build").mkdir()
    made = subprocess.run(["make", "--no-print-directory", "eco1-source"], cwd=source,
                          capture_output=True, text=True)
    if made.returncode != 0:
        sys.exit(f"FOLD CHECK FAILED: make eco1-source at {arguments.commit} failed:\n{made.stdout}{made.stderr}")
    copy = source / "build" / "eco1" / "src"

    before = files_under(copy)
    after = files_under(arguments.tree)
    lines = [f"folded sources of {arguments.tree.resolve().name} against make eco1-source at {arguments.commit}",
             f"folders compared: {' '.join(FOLDERS)}",
             f"files: {len(before)} in the copy, {len(after)} in the sources", ""]
    failures = []
    for name in sorted(before - after):
        failures.append(f"only in the copy: {name}")
    for name in sorted(after - before):
        failures.append(f"only in the sources: {name}")

    named_lines = 0
    for name in sorted(before & after):
        old = (copy / name).read_bytes()
        new = (arguments.tree / name).read_bytes()
        if old == new:
            continue
        try:
            old_text = old.decode().splitlines()
            new_text = new.decode().splitlines()
        except UnicodeDecodeError:
            failures.append(f"binary file differs: {name}")
            continue
        patterns = [re.compile(pattern) for pattern in NAMED.get(name, [])]
        diff = list(difflib.unified_diff(old_text, new_text, f"copy/{name}", f"sources/{name}", lineterm="", n=0))
        lines.extend(diff)
        for line in diff[2:]:
            if line.startswith("@@"):
                continue
            text = line[1:]
            if any(pattern.match(text) for pattern in patterns):
                named_lines += 1
            else:
                failures.append(f"unnamed difference in {name}: {line}")

    lines.append("")
    lines.append(f"named lines that differ: {named_lines}")
    lines.extend(failures)
    if failures:
        lines.append(f"FOLD CHECK FAILED: {len(failures)} differences are not named")
    else:
        lines.append(f"FOLD CHECK PASSED: {len(before)} files equal the copy but for {named_lines} named lines "
                     "(the bench's cases folder)")
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    print(lines[-1])
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
