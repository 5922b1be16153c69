#!/usr/bin/env python3
# ============================================================================
# patched_design.py    Design file of the patched source copy
# ============================================================================

import argparse
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser(
    description="Write the design file of a patched copy, with its sources, bench and model "
                "named inside the copy and every other path left as it is.")
parser.add_argument("source", help="folder of the copy, relative to the project root")
parser.add_argument("output", help="design file to write")
arguments = parser.parse_args()

source = Path(arguments.source)
design = json.loads((source / "design.json").read_text())
bench = design["bench"]


def inside(names):
    return [str(source / name) for name in names]


design["files"] = inside(design["files"])
design["inc"] = inside(design["inc"])
design["model"] = str(source / design["model"])
for key in ("files", "inc", "data"):
    bench[key] = inside(bench[key])

# Spec and flow stay in the project
named = design["files"] + design["inc"] + [design["model"], design["spec"], design["flow"]["config"]]
named += design["flow"]["sdc"] + bench["files"] + bench["inc"] + bench["data"]
missing = [name for name in named if not Path(name).exists()]
if missing:
    sys.exit(f"FAILED: the design file would name missing paths: {' '.join(missing)}")

Path(arguments.output).write_text(json.dumps(design, indent=2) + "\n")
print(f"{arguments.output}: {len(design['files'])} RTL files and the bench in {source}")
