#!/usr/bin/env python3
# ============================================================================
# drc_windows.py    Windows that sign-off DRC draws checked
# ============================================================================

# Each window file of a sign-off DRC run is clipped to its window, so the
# window is read from the x extent of its vertical M3 and the y extent of its
# horizontal M2 and counted on the deck's 10 um grid. A run's windows can be
# kept in drc/windows.txt (--record), so that its window files, some 400 MB
# a run, can be deleted and the run still be counted. An earlier output of
# this script with --def (--earlier) gives the windows of earlier runs: every
# window of the die that its table of unchecked windows leaves out.

import argparse
import glob
import math
import pathlib
import re
import statistics
import sys

import klayout.db as db

M2 = (20, 0)
M3 = (30, 0)
GRID_UM = 10.0
LIST = "windows.txt"


def recorded(folder):
    path = pathlib.Path(folder, "drc", LIST)
    lines = path.read_text().splitlines()
    heading = re.fullmatch(r"(\d+) window files", lines[0] if lines else "")
    squares = [re.fullmatch(r"(\d+) (\d+)", line) for line in lines[1:]]
    if not heading or not all(squares):
        sys.exit(f"DRC WINDOWS FAILED: {path} is not a window list")
    return {(int(square[1]), int(square[2])) for square in squares}, int(heading[1])


def windows(folder, record=False):
    found = set()
    files = sorted(glob.glob(f"{folder}/drc/window*.gds"))
    if not files and pathlib.Path(folder, "drc", LIST).is_file():
        return recorded(folder)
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
    if record:
        lines = [f"{len(files)} window files"] + [f"{column} {row}" for column, row in sorted(found)]
        pathlib.Path(folder, "drc", LIST).write_text("\n".join(lines) + "\n")
    return found, len(files)


def show(squares):
    return " ".join(f"({column}, {row})" for column, row in sorted(squares))


# ----------------------------------------------------------------------------
# Die and window contents from the routed DEF
# ----------------------------------------------------------------------------

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = path.read_text()
        except OSError as error:
            sys.exit(f"DRC WINDOWS FAILED: cannot read {path}: {error.strerror}")
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


class Die:
    def __init__(self, path, sizes):
        self.path = path
        self.sizes = sizes
        self.macros = []
        self.cells = []
        self.pins = []
        self.segments = []
        self.width = self.height = None
        units = None
        section = None
        net_lines, pin_lines = [], []
        try:
            handle = open(path)
        except OSError as error:
            sys.exit(f"DRC WINDOWS FAILED: cannot read {path}: {error.strerror}")
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    corners = [float(value) for value in re.findall(r"-?\d+", line)]
                    self.width, self.height = corners[2] - corners[0], corners[3] - corners[1]
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                elif words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                elif section == "COMPONENTS" and words[0] == "-":
                    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                    if place and words[2] in sizes:
                        self.macros.append((words[1], words[2], float(place[1]), float(place[2]), place[3]))
                    elif place:
                        self.cells.append((words[2], float(place[1]), float(place[2])))
                elif section == "PINS":
                    if words[0] == "-":
                        self._pin(pin_lines)
                        pin_lines = []
                    pin_lines.append(line)
                elif section == "NETS":
                    if words[0] == "-":
                        self._net(net_lines)
                        net_lines = []
                    net_lines.append(line)
        self._pin(pin_lines)
        self._net(net_lines)
        if units is None or self.width is None:
            sys.exit(f"DRC WINDOWS FAILED: {path} has no UNITS or DIEAREA")
        if not self.cells or not self.segments:
            sys.exit(f"DRC WINDOWS FAILED: {path} has no placed cells or no routed signal wire")
        self.width, self.height = self.width / units, self.height / units
        self.cells = [(master, x / units, y / units) for master, x, y in self.cells]
        self.macros = [self._outline(name, master, x / units, y / units, orient)
                       for name, master, x, y, orient in self.macros]
        self.pins = [(x / units, y / units) for x, y in self.pins]
        self.segments = [[value / units for value in segment] for segment in self.segments]
        self.columns = math.ceil(self.width / GRID_UM - 1e-9)
        self.rows = math.ceil(self.height / GRID_UM - 1e-9)
        self.pitch = (self.width / self.columns, self.height / self.rows)
        self.wire = self._wire()

    def _outline(self, name, master, x, y, orient):
        width, height = self.sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return name, (x, y, x + width, y + height)

    def _pin(self, lines):
        text = " ".join(lines)
        if not lines or re.search(r"\+ USE (POWER|GROUND)", text):
            return
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        if place:
            self.pins.append((float(place[1]), float(place[2])))

    def _net(self, lines):
        if not lines or re.search(r"\+ USE (POWER|GROUND)", " ".join(lines)):
            return
        for line in lines:
            route = re.search(r"(?:ROUTED|NEW)\s+\S+\s+(.*)", line)
            if not route:
                continue
            # Points end at the first word, a via or a RECT patch.
            path = re.split(r"[A-Za-z_]", route[1], maxsplit=1)[0]
            x = y = None
            for point in POINT.finditer(path):
                next_x = x if point[1] == "*" else float(point[1])
                next_y = y if point[2] == "*" else float(point[2])
                if x is not None:
                    self.segments.append((x, y, next_x, next_y))
                x, y = next_x, next_y

    def square(self, x, y):
        column = min(int(x // self.pitch[0]), self.columns - 1)
        row = min(int(y // self.pitch[1]), self.rows - 1)
        return column, row

    def _wire(self):
        wire = {(column, row): 0.0 for column in range(self.columns) for row in range(self.rows)}
        for x1, y1, x2, y2 in self.segments:
            if y1 == y2:
                along, low, high, pitch, across = 0, min(x1, x2), max(x1, x2), self.pitch[0], y1
            elif x1 == x2:
                along, low, high, pitch, across = 1, min(y1, y2), max(y1, y2), self.pitch[1], x1
            else:
                sys.exit(f"DRC WINDOWS FAILED: {self.path} has a slanted wire at ({x1}, {y1})")
            for index in range(int(low // pitch), int(high // pitch) + 1):
                length = min(high, (index + 1) * pitch) - max(low, index * pitch)
                if length <= 0:
                    continue
                if along == 0:
                    key = (min(index, self.columns - 1), self.square(0, across)[1])
                else:
                    key = (self.square(across, 0)[0], min(index, self.rows - 1))
                wire[key] += length
        return wire

    def contents(self, square):
        kinds = {"cells": 0, "taps": 0, "fillers": 0}
        for master, x, y in self.cells:
            if self.square(x, y) != square:
                continue
            if master.startswith("TAPCELL"):
                kinds["taps"] += 1
            elif master.startswith("FILLER"):
                kinds["fillers"] += 1
            else:
                kinds["cells"] += 1
        kinds["pins"] = sum(self.square(x, y) == square for x, y in self.pins)
        left, bottom = square[0] * self.pitch[0], square[1] * self.pitch[1]
        kinds["macros"] = []
        for name, (x1, y1, x2, y2) in self.macros:
            width = min(x2, left + self.pitch[0]) - max(x1, left)
            height = min(y2, bottom + self.pitch[1]) - max(y1, bottom)
            if width > 0 and height > 0:
                kinds["macros"].append(f"{name} {width * height:.0f} um2")
        if not self.sizes:
            kinds["macros"] = ["not read (no --lef)"]
        return kinds


def earlier_checked(path, die):
    """Windows that an earlier output of this script counts as checked"""
    lines = path.read_text().splitlines()
    heads = [index for index, line in enumerate(lines) if line.startswith("Unchecked windows:")]
    if len(heads) != 1:
        sys.exit(f"DRC WINDOWS FAILED: {path} holds {len(heads)} tables of unchecked windows, not one")
    head = re.fullmatch(r"Unchecked windows: (\d+) of (\d+) \(die ([\d.]+) x ([\d.]+) um, (\d+) x (\d+) windows, "
                        r"contents from .*\)", lines[heads[0]])
    if not head:
        sys.exit(f"DRC WINDOWS FAILED: unparsed line in {path}: {lines[heads[0]]}")
    if (head[3], head[4]) != (f"{die.width:.2f}", f"{die.height:.2f}") or \
            (int(head[5]), int(head[6])) != (die.columns, die.rows):
        sys.exit(f"DRC WINDOWS FAILED: {path} describes a die of {head[3]} x {head[4]} um in "
                 f"{head[5]} x {head[6]} windows, not that of {die.path}")
    unchecked = set()
    for line in lines[heads[0] + 1:]:
        if line.startswith("Signal wire per window"):
            break
        if line.startswith("window "):
            continue
        square = re.match(r"\((\d+), (\d+)\) ", line)
        if not square:
            sys.exit(f"DRC WINDOWS FAILED: unparsed line in {path}: {line}")
        unchecked.add((int(square[1]), int(square[2])))
    else:
        if int(head[1]):
            sys.exit(f"DRC WINDOWS FAILED: the table of unchecked windows in {path} has no end line")
    if len(unchecked) != int(head[1]):
        sys.exit(f"DRC WINDOWS FAILED: {path} lists {len(unchecked)} unchecked windows but counts {head[1]}")
    every = {(column, row) for column in range(die.columns) for row in range(die.rows)}
    return every - unchecked


def report_unchecked(die, union):
    every = {(column, row) for column in range(die.columns) for row in range(die.rows)}
    stray = union - every
    if stray:
        sys.exit(f"DRC WINDOWS FAILED: windows {show(stray)} lie outside the die of {die.path}")
    unchecked = sorted(every - union)
    print()
    print(f"Unchecked windows: {len(unchecked)} of {len(every)} "
          f"(die {die.width:.2f} x {die.height:.2f} um, {die.columns} x {die.rows} windows, contents from {die.path})")
    if not unchecked:
        return
    print(f"{'window':<10}{'x um':<18}{'y um':<18}{'cells':>7}{'taps':>6}{'fillers':>9}{'pins':>6}"
          f"{'signal wire um':>16}  macros")
    for column, row in unchecked:
        kinds = die.contents((column, row))
        x = f"{column * die.pitch[0]:.2f} to {(column + 1) * die.pitch[0]:.2f}"
        y = f"{row * die.pitch[1]:.2f} to {(row + 1) * die.pitch[1]:.2f}"
        print(f"{f'({column}, {row})':<10}{x:<18}{y:<18}{kinds['cells']:>7}{kinds['taps']:>6}{kinds['fillers']:>9}"
              f"{kinds['pins']:>6}{die.wire[column, row]:>16.1f}  {', '.join(kinds['macros']) or 'none'}")
    wire = sorted(die.wire.values())
    print(f"Signal wire per window over the die: least {wire[0]:.1f} um, median {statistics.median(wire):.1f} um, "
          f"most {wire[-1]:.1f} um")


def main():
    parser = argparse.ArgumentParser(description="Count the DRC windows that sign-off runs checked.")
    parser.add_argument("folders", nargs="+", help="sign-off output folders of runs with a drc check")
    parser.add_argument("--def", dest="die", type=pathlib.Path,
                        help="routed DEF of the layout; lists the windows that no run checked, with their contents")
    parser.add_argument("--lef", type=pathlib.Path, nargs="*", default=[],
                        help="LEF files of the macros, whose outlines are then placed over the windows")
    parser.add_argument("--record", action="store_true",
                        help="write each run's windows to drc/windows.txt, read when its window files are gone")
    parser.add_argument("--earlier", type=pathlib.Path,
                        help="an earlier output of this script with --def: the windows it left unchecked are "
                             "taken as the only ones that its runs did not check")
    arguments = parser.parse_args()
    if arguments.earlier and not arguments.die:
        sys.exit("DRC WINDOWS FAILED: --earlier needs --def")
    die = Die(arguments.die, macro_sizes(arguments.lef)) if arguments.die else None
    union = set()
    if arguments.earlier:
        union = earlier_checked(arguments.earlier, die)
        print(f"{arguments.earlier}: {len(union)} windows checked by its runs, {len(union)} in all so far")
    for folder in arguments.folders:
        found, files = windows(folder, arguments.record)
        if len(found) != files:
            sys.exit(f"DRC WINDOWS FAILED: {files} window files in {folder} but {len(found)} distinct windows")
        union |= found
        listed = "" if glob.glob(f"{folder}/drc/window*.gds") else f" (drc/{LIST})"
        print(f"{pathlib.Path(folder).name}: {len(found)} windows{listed}, {len(union)} in all so far")
        print(f"    {show(found)}")
    earlier = f" and the runs of {arguments.earlier}" if arguments.earlier else ""
    print(f"DRC WINDOWS: {len(union)} distinct windows in {len(arguments.folders)} runs{earlier}")
    if die:
        report_unchecked(die, union)
    return 0


if __name__ == "__main__":
    sys.exit(main())
