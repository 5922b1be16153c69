#!/usr/bin/env python3
# ============================================================================
# spares_report.py    Spare clusters and their distance to registers
# ============================================================================

import argparse
import hashlib
import math
import re
import sys
import textwrap
from collections import Counter, defaultdict
from pathlib import Path

REGISTER_CELL = re.compile(r"^SDFH")
TREE_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
GATE_CELL = re.compile(r"^ICG")
SPARE_NAME = re.compile(r"^(spare_\d+_\d+)_([a-z]+)(\d+)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
CLOCKS = ("clk_core", "pclk")
PLAN_COLUMNS = ["cluster", "instance", "master", "x_um", "y_um", "orient", "net"]
DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}

# Units by instance-name prefix, first match wins. The crossings are split
# by the clock that reaches each register, since many of their names carry
# no _c or _p suffix.
UNITS = (
    ("ingress", ("u_ingress.",)),
    ("cov",     ("u_cov_acc.",)),
    ("lanes",   ("u_sched.u_lane0.", "u_sched.u_lane1.")),
    ("recip",   ("u_sched.u_recip.",)),
    ("update",  ("u_sched.u_update_ctrl.",)),
    ("wctrl",   ("u_sched.u_weight_ctrl.",)),
    ("sched",   ("u_sched.",)),
    ("beam",    ("u_beam.",)),
    ("apb",     ("u_apb_regs.",)),
    ("cdc_c",   ("u_cdc.",)),
    ("cdc_p",   ("u_cdc.",)),
    ("resets",  ("u_core_rst.", "u_apb_rst.")),
)
UNIT_TITLES = {
    "ingress": "ingress", "cov": "covariance", "lanes": "lanes", "recip": "reciprocal",
    "update": "update controller", "wctrl": "weight controller", "sched": "scheduler rest",
    "beam": "beam", "apb": "APB registers", "cdc_c": "crossings, clk_core side",
    "cdc_p": "crossings, pclk side", "resets": "reset synchronizers",
}

# Registers that ECO 2 will touch, by RTL name without bit index
PLACES = (
    ("a", "weight controller late-edge term",
     ("u_sched.u_weight_ctrl.late_swaps", "u_sched.u_weight_ctrl.swap_pending",
      "u_sched.u_weight_ctrl.countdown", "u_sched.u_weight_ctrl.flag_q0", "u_sched.u_weight_ctrl.flag_q1")),
    ("b", "status channel, core side",
     ("u_cdc.status_word_c", "u_cdc.status_req_c")),
    ("c", "north band pclk logic",
     ("u_cdc.status_mirror_p", "u_apb_regs.irq_mask", "u_apb_regs.irq", "u_apb_regs.apb_prdata")),
)
NORTH_BAND_MIN = 4
WIDTH = 96


def fail(message):
    print(f"SPARES REPORT FAILED: {message}")
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"{path}: {error.strerror.lower()}")
    except UnicodeDecodeError:
        fail(f"{path}: not a text file")


def base_name(name):
    return re.sub(r"\[.*", "", name.split("$")[0])


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "pins": {}}
                masters[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL"}
                macro["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
    if not masters:
        fail(f"no MACRO in {' '.join(paths)}")
    return masters


def def_statements(path, lines):
    statement = []
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        statement.append(line)
        if line.endswith(";") or line.startswith("END "):
            yield number, " ".join(statement)
            statement = []
    if statement:
        fail(f"{path}: ends inside a statement")


# Only the header and the components are read, which are the first tenth of
# a routed DEF
def read_def(path):
    layout = {"scale": None, "die": None, "cells": {}}
    declared = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror.lower()}")
    with handle:
        in_components = False
        for number, statement in def_statements(path, handle):
            words = statement.split()
            if not in_components:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout["scale"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in re.findall(r"-?\d+", statement)]
                    layout["die"] = numbers[:4]
                elif words[0] == "COMPONENTS":
                    declared = int(words[1])
                    in_components = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if words[0] != "-":
                fail(f"{path}:{number}: unread line in COMPONENTS")
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            if not placed:
                fail(f"{path}:{number}: component {words[1]} is not placed")
            layout["cells"][words[1].replace("\\", "")] = (
                words[2], int(placed.group(2)), int(placed.group(3)), placed.group(4), placed.group(1))
        else:
            fail(f"{path}: no END COMPONENTS")
    if layout["scale"] is None or layout["die"] is None:
        fail(f"{path}: no UNITS or no DIEAREA")
    if declared != len(layout["cells"]):
        fail(f"{path}: COMPONENTS declares {declared}, {len(layout['cells'])} read")
    return layout


def read_netlist(path):
    text = read_text(path)
    if not re.search(r"^\s*module\s+\w+", text, re.M) or not re.search(r"^\s*endmodule", text, re.M):
        fail(f"{path}: no module or no endmodule")
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*([^(){},]*?)\s*\)")
    for match in statement.finditer(text):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        pins = {pin: net.lstrip("\\") for pin, net in connection.findall(body) if net}
        instances[name.lstrip("\\")] = (master, pins)
    if not instances:
        fail(f"{path}: no instance")
    return instances


def read_plan(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != PLAN_COLUMNS:
        fail(f"{path}: header is not {' '.join(PLAN_COLUMNS)}")
    plan = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(PLAN_COLUMNS):
            fail(f"{path}:{number}: {len(fields)} fields, {len(PLAN_COLUMNS)} expected")
        row = dict(zip(PLAN_COLUMNS, fields))
        try:
            row["x_um"], row["y_um"] = float(row["x_um"]), float(row["y_um"])
        except ValueError:
            fail(f"{path}:{number}: unread place")
        plan[row["instance"]] = row
    if not plan:
        fail(f"{path}: no cell")
    return plan


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def cell_box(layout, masters, name):
    master, x, y, orient, status = layout["cells"][name]
    if master not in masters:
        fail(f"master {master} of {name} is in no LEF")
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    scale = layout["scale"]
    return (x / scale, y / scale, x / scale + width, y / scale + height)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


# Clock port of every register, walked forward through the tree cells
def register_clocks(instances, masters):
    loads = defaultdict(list)
    outputs = {}
    for name, (master, pins) in instances.items():
        if master not in masters:
            fail(f"netlist: master {master} of {name} is in no LEF")
        lef_pins = masters[master]["pins"]
        for pin, net in pins.items():
            direction = lef_pins.get(pin, {}).get("direction", "INPUT")
            if direction == "OUTPUT":
                outputs[name] = net
            else:
                loads[net].append((name, pin))
    clocks = {}
    for clock in CLOCKS:
        pending = [clock]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, []):
                master = instances[name][0]
                if TREE_CELL.match(master) or (GATE_CELL.match(master) and pin == "CLK"):
                    if name in outputs:
                        pending.append(outputs[name])
                elif REGISTER_CELL.match(master) and pin == "CLK":
                    clocks[name] = clock
    return clocks


def unit_of(name, clock):
    for unit, prefixes in UNITS:
        if name.startswith(prefixes):
            if unit == "cdc_c" and clock != "clk_core":
                continue
            if unit == "cdc_p" and clock != "pclk":
                continue
            return unit
    return None


def distance(point, other):
    return math.hypot(point[0] - other[0], point[1] - other[1])


def nearest(point, registers):
    return min(((distance(point, where), name) for name, where in registers), default=(None, None))


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table(header, rows, aligns):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]

    def text(row):
        return "  ".join(str(cell).ljust(width) if align == "l" else str(cell).rjust(width)
                         for cell, width, align in zip(row, widths, aligns)).rstrip()

    return [text(header)] + [text(row) for row in rows]


def short_master(master):
    match = re.fullmatch(r"(\w+?)_ASAP7_75t_(\w+)", master)
    return f"{match.group(1)}_{match.group(2)}" if match else master


def composition(masters):
    count = Counter(short_master(master) for master in masters)
    return ", ".join(f"{number} {master}" if number > 1 else master for master, number in count.items())


def main():
    parser = argparse.ArgumentParser(description="Report the spare-cell clusters of a layout.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", help="Verilog of the layout, by default the DEF's name with .v")
    parser.add_argument("--plan", required=True, help="cluster plan written by the spares stage")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=10.0, help="largest distance of a place to a cluster, um")
    parser.add_argument("--band-row", type=int, default=5, help="grid row of the north band")
    parser.add_argument("--run", required=True)
    parser.add_argument("--command", required=True, help="command that made the report, for its first line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if not arguments.run:
        fail("no run name (RUN=...)")

    masters = read_lef(arguments.lef)
    layout = read_def(arguments.def_file)
    netlist_path = arguments.netlist or str(Path(arguments.def_file).with_suffix(".v"))
    instances = read_netlist(netlist_path)
    plan = read_plan(arguments.plan)

    # Clusters
    clusters = defaultdict(list)
    for name in layout["cells"]:
        if name.startswith("spare_"):
            match = SPARE_NAME.match(name)
            if not match:
                fail(f"spare cell {name} has no cluster name")
            clusters[match.group(1)].append(name)
    if not clusters:
        fail(f"{arguments.def_file} holds no spare cell")

    # Plan against layout
    differences = []
    for name, row in plan.items():
        if name not in layout["cells"]:
            differences.append(f"{name} is in the plan, not in the layout")
            continue
        master, x, y, orient, status = layout["cells"][name]
        scale = layout["scale"]
        if (master != row["master"] or abs(x / scale - row["x_um"]) > 0.0005 or abs(y / scale - row["y_um"]) > 0.0005
                or DEF_ORIENT.get(orient) != row["orient"]):
            differences.append(f"{name} is {master} at ({x / scale:.3f}, {y / scale:.3f}) {orient} in the layout, "
                               f"{row['master']} at ({row['x_um']:.3f}, {row['y_um']:.3f}) {row['orient']} in the plan")
    for members in clusters.values():
        for name in members:
            if name not in plan:
                differences.append(f"{name} is in the layout, not in the plan")
    if differences:
        fail(f"{len(differences)} spare cells differ between layout and plan, first: {differences[0]}")
    unfixed = sorted(name for members in clusters.values() for name in members if layout["cells"][name][4] != "FIXED")

    # Tie-offs and the plan's net names, from the netlist
    tied = open_pins = 0
    open_kinds = Counter()
    renamed = []
    for members in clusters.values():
        for name in members:
            if name not in instances:
                fail(f"spare cell {name} is not in {netlist_path}")
            master, pins = instances[name]
            nets = set()
            for pin, data in masters[master]["pins"].items():
                if data["use"] in ("POWER", "GROUND"):
                    continue
                net = pins.get(pin)
                if data["direction"] == "INPUT":
                    if net and re.fullmatch(re.escape(SPARE_NAME.match(name).group(1)) + r"_low\d", net):
                        tied += 1
                    else:
                        open_pins += 1
                        open_kinds[f"{pin} of {short_master(master)}"] += 1
                if net:
                    nets.add(net)
            if plan[name]["net"] != "-" and plan[name]["net"] not in nets:
                renamed.append((name, plan[name]["net"], ", ".join(sorted(nets)) or "none"))

    # Registers by unit
    clocks = register_clocks(instances, masters)
    registers = defaultdict(list)
    everything = []
    pclk_side = []
    unassigned = []
    for name, (master, x, y, orient, status) in layout["cells"].items():
        if not REGISTER_CELL.match(master) or name.startswith("spare_"):
            continue
        clock = clocks.get(name)
        unit = unit_of(name, clock)
        if unit is None:
            unassigned.append(f"{name} ({clock or 'no clock'})")
            continue
        where = centre(cell_box(layout, masters, name))
        registers[unit].append((name, where))
        everything.append((name, where))
        if clock == "pclk":
            pclk_side.append((name, where))
    if unassigned:
        fail(f"{len(unassigned)} registers in no unit, first {unassigned[0]}")
    if not pclk_side:
        fail("no register is clocked by pclk")

    sites = {}
    for cluster, members in clusters.items():
        boxes = [cell_box(layout, masters, name) for name in members]
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        sites[cluster] = (box, centre(box))
    order = sorted(clusters, key=lambda cluster: tuple(int(part) for part in cluster.split("_")[1:]))

    # Places of ECO 2
    by_base = defaultdict(list)
    for name, where in everything:
        by_base[base_name(name)].append((name, where))
    place_rows = []
    verdicts = []
    for label, title, names in PLACES:
        members = []
        for rtl_name in names:
            if rtl_name not in by_base:
                fail(f"place {label}: no register named {rtl_name}")
            members += by_base[rtl_name]
        best = min((distance(sites[cluster][1], where), cluster, name)
                   for cluster in clusters for name, where in members)
        xs = [where[0] for name, where in members]
        ys = [where[1] for name, where in members]
        verdict = "PASS" if best[0] <= arguments.limit else "FAIL"
        verdicts.append((label, verdict))
        place_rows.append((label, title, len(members), f"{min(xs):.1f}-{max(xs):.1f}", f"{min(ys):.1f}-{max(ys):.1f}",
                           best[1], f"{best[0]:.1f}", verdict, best[2]))

    # North band
    # Only clusters of the north band's grid row count, so that clusters of
    # the row below near pclk registers cannot stand in for it
    band = [cluster for cluster in order if cluster.split("_")[-1] == str(arguments.band_row)
            and nearest(sites[cluster][1], pclk_side)[0] <= arguments.limit]
    band_verdict = "PASS" if len(band) >= NORTH_BAND_MIN else "FAIL"

    # Text
    scale = layout["scale"]
    die = layout["die"]
    digest = hashlib.sha256(Path(arguments.def_file).read_bytes()).hexdigest()
    lines = [
        f"Generated by {arguments.command} (flow/spares_report.py), run {arguments.run}",
        f"Layout {arguments.def_file} (sha256 {digest[:12]}), netlist {netlist_path}",
        f"Plan {arguments.plan}",
        "",
        "1. Clusters",
        "",
    ]
    notes = (
        f"The layout holds {sum(len(members) for members in clusters.values())} spare cells in {len(clusters)} "
        f"clusters on a die of {(die[2] - die[0]) / scale:g} x {(die[3] - die[1]) / scale:g} um. Every cell is "
        f"where the plan puts it, with the same master and orientation, and "
        + ("every cell is FIXED. " if not unfixed else f"{len(unfixed)} cells are not FIXED (first {unfixed[0]}). ")
        + f"Of the {tied + open_pins} input pins, {tied} are on the tie-low net of their cluster"
        + (f" and {open_pins} are open ({', '.join(f'{kind}, {count}' for kind, count in sorted(open_kinds.items()))})."
           if open_pins else ".")
    )
    if renamed:
        first = renamed[0]
        notes += (f" The plan names a net that the netlist does not hold on {len(renamed)} of "
                  f"{sum(1 for row in plan.values() if row['net'] != '-')} cells (first {first[0]}, "
                  f"plan {first[1]}, netlist {first[2]}).")
    lines += textwrap.wrap(notes, WIDTH)

    compositions = {cluster: composition(sorted(layout["cells"][name][0] for name in clusters[cluster]))
                    for cluster in order}
    keys = {}
    for cluster in order:
        keys.setdefault(compositions[cluster], chr(ord("A") + len(keys)))
    lines += ["", "The masters column refers to these sets of cells:", ""]
    for text, key in keys.items():
        lines += textwrap.wrap(text, WIDTH, initial_indent=f"  {key}  ", subsequent_indent="     ")
    lines += ["", "The site is the lower-left corner of the cluster, in um.", ""]
    rows = [(cluster, f"{sites[cluster][0][0]:.3f}", f"{sites[cluster][0][1]:.3f}", len(clusters[cluster]),
             keys[compositions[cluster]]) for cluster in order]
    lines += table(("cluster", "x", "y", "cells", "masters"), rows, "lrrrl")

    lines += ["", "2. Nearest register of each unit", ""]
    lines += textwrap.wrap(
        "Registers are the SDFH cells of the layout outside the clusters, by instance-name prefix as listed "
        "below. The crossings are split by the clock port that reaches the register's CLK pin through the "
        "tree.", WIDTH)
    lines.append("")
    unit_rows = [(unit, UNIT_TITLES[unit], " ".join(prefixes), len(registers[unit])) for unit, prefixes in UNITS]
    lines += table(("unit", "name", "prefix", "registers"), unit_rows, "lllr")
    lines += ["", f"The distance from each cluster to the nearest register of each unit is given in the "
                  f"following", "table, in um from centre to centre.", ""]
    rows = []
    for cluster in order:
        cells = [cluster]
        for unit, prefixes in UNITS:
            gap = nearest(sites[cluster][1], registers[unit])[0]
            cells.append("-" if gap is None else f"{gap:.1f}")
        rows.append(cells)
    lines += table(["cluster"] + [unit for unit, prefixes in UNITS], rows, "l" + "r" * len(UNITS))

    lines += ["", "3. Places of ECO 2", ""]
    lines += textwrap.wrap(
        f"Each place is the set of registers listed below. Its nearest cluster is the one closest to any of "
        f"its registers, and the place passes when that distance is at most {arguments.limit:g} um. The x and y "
        f"columns give the range of the register centres in um.", WIDTH)
    lines.append("")
    for label, title, names in PLACES:
        lines += textwrap.wrap(f"{title}: {', '.join(names)}", WIDTH,
                               initial_indent=f"  {label}  ", subsequent_indent="     ")
    lines.append("")
    lines += table(("place", "registers", "x", "y", "cluster", "distance", "verdict"),
                   [(row[0],) + row[2:8] for row in place_rows], "lrrrlrl")
    lines.append("")
    lines += [f"Nearest register of place {row[0]}: {row[8]}" for row in place_rows]

    lines += ["", "4. North band", ""]
    lines += textwrap.wrap(
        f"{len(band)} clusters of grid row {arguments.band_row} lie within {arguments.limit:g} um of one of the "
        f"{len(pclk_side)} pclk registers, "
        f"and at least {NORTH_BAND_MIN} are needed: {band_verdict}.", WIDTH)
    lines += textwrap.wrap(" ".join(band) if band else "none", WIDTH, initial_indent="  ", subsequent_indent="  ")

    failed = [f"place {label}" for label, verdict in verdicts if verdict == "FAIL"]
    if band_verdict == "FAIL":
        failed.append("north band")
    summary = (f"{len(clusters)} clusters, places {', '.join(f'{label} {verdict}' for label, verdict in verdicts)}, "
               f"north band {len(band)} clusters {band_verdict}")
    verdict_line = f"SPARES REPORT {'FAILED' if failed else 'PASSED'}: {summary}"
    lines += ["", verdict_line]

    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    for row in place_rows:
        print(f"place {row[0]}: {row[2]} registers, nearest {row[5]} at {row[6]} um, {row[7]}")
    print(f"north band: {len(band)} clusters, {band_verdict}")
    print(f"{verdict_line} ({arguments.out})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
