#!/usr/bin/env python3
# ============================================================================
# drc_windows.py    Windows that sign-off DRC draws checked
# ============================================================================

# Each window file of a sign-off DRC run is clipped to its window, so the
# window is read from the x extent of its vertical M3 and the y extent of its
# horizontal M2 and counted on the deck's 10 um grid.

import argparse
import glob
import sys

import klayout.db as db

M2 = (20, 0)
M3 = (30, 0)
GRID_UM = 10.0


def windows(folder):
    found = set()
    files = sorted(glob.glob(f"{folder}/drc/window*.gds"))
    if not files:
        sys.exit(f"DRC WINDOWS FAILED: no window files in {folder}/drc")
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        layers = [layout.find_layer(*layer) for layer in (M2, M3)]
        if None in layers:
            sys.exit(f"DRC WINDOWS FAILED: {path} has no M2 or M3 shapes")
        horizontal = top.bbox_per_layer(layers[0]).to_dtype(layout.dbu)
        vertical = top.bbox_per_layer(layers[1]).to_dtype(layout.dbu)
        column = int((vertical.left + vertical.right) / 2 // GRID_UM)
        row = int((horizontal.bottom + horizontal.top) / 2 // GRID_UM)
        found.add((column, row))
    return found, len(files)


def main():
    parser = argparse.ArgumentParser(description="Count the DRC windows that sign-off runs checked.")
    parser.add_argument("folders", nargs="+", help="sign-off output folders of runs with a drc check")
    arguments = parser.parse_args()
    union = set()
    for folder in arguments.folders:
        found, files = windows(folder)
        if len(found) != files:
            sys.exit(f"DRC WINDOWS FAILED: {files} window files in {folder} but {len(found)} distinct windows")
        union |= found
        print(f"{folder}: {len(found)} windows, {len(union)} in all so far")
    print(f"DRC WINDOWS: {len(union)} distinct windows in {len(arguments.folders)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
