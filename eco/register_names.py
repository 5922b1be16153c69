#!/usr/bin/env python3
# ============================================================================
# register_names.py    Release registers kept by name after a patch
# ============================================================================

import argparse
import sys

FIELDS = ("source", "fate", "instance", "pin", "polarity", "detail")

parser = argparse.ArgumentParser(
    description="Check that every register row of the release record is unchanged in the "
                "patched record, and list the rows the patch added.")
parser.add_argument("release", help="register record of the release synthesis")
parser.add_argument("patched", help="register record of the patched synthesis")
arguments = parser.parse_args()


def read_record(path):
    rows = {}
    problems = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if f"# {chr(9).join(FIELDS)}" not in lines:
        problems.append(f"{path}: no header line naming {', '.join(FIELDS)}")
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != len(FIELDS):
            problems.append(f"{path}:{number}: {len(fields)} fields, {len(FIELDS)} expected")
        elif fields[0] in rows:
            problems.append(f"{path}:{number}: {fields[0]} listed twice")
        else:
            rows[fields[0]] = fields
    if not rows:
        problems.append(f"{path}: no register rows")
    return rows, problems


release, release_problems = read_record(arguments.release)
patched, patched_problems = read_record(arguments.patched)
problems = release_problems + patched_problems

for source, fields in sorted(release.items()):
    if source not in patched:
        problems.append(f"{source}: missing from the patched record")
    elif patched[source] != fields:
        changes = [f"{name} {old} -> {new}" for name, old, new in zip(FIELDS, fields, patched[source])
                   if old != new]
        problems.append(f"{source}: {', '.join(changes)}")

added = sorted(source for source in patched if source not in release)
for source in added:
    print(f"added    {chr(9).join(patched[source])}")
for problem in problems:
    print(f"problem  {problem}")

if problems:
    print(f"REGISTER NAMES FAILED: {len(problems)} problems, {len(added)} rows added")
    sys.exit(1)
print(f"REGISTER NAMES PASSED: {len(release)} release rows unchanged, {len(added)} rows added")
