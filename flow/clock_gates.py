#!/usr/bin/env python3
# ============================================================================
# clock_gates.py    Clock gates, their sinks and tree levels
# ============================================================================

import argparse
import math
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

CLOCKS = ("clk_core", "pclk")
TREE_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER_CELL = re.compile(r"^(INV|CKINV)")
TIE_CELLS = {"TIEHI": 1, "TIELO": 0}
GATE_CELL = re.compile(r"^ICG")
GATE_FLAVOUR = re.compile(r"^ICG\w*?(_ASAP7_)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SYNTHESIS_GATE = re.compile(r"^clockgate\$_\d+$")
REGION_COPY = re.compile(r"^(.+)_region_\d+$")
TREE_COPY = re.compile(r"^clone_\d+_(.+)$")
MACRO_CLOCK_PINS = {"rclk", "wclk"}
KINDS = ("register file", "RTL", "synthesis", "always enabled")
ORIGINS = ("gate", "region copy", "tree copy")
LEAF_SINKS = 12
LEAF_SPAN = 20.0
SINK_BINS = ((0, 0), (1, 1), (2, 4), (5, 8), (9, 12), (13, 16), (17, 64), (65, 256), (257, 1024), (1025, None))
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def fail(message):
    print(f"CLOCK GATES FAILED: {message}")
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"{path}: {error.strerror.lower()}")
    except UnicodeDecodeError:
        fail(f"{path}: not a text file")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "block": False, "pins": {}}
                masters[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["block"] = words[1] == "BLOCK"
            elif words[0] == "SIZE":
                try:
                    macro["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    fail(f"{path}:{number}: unread SIZE")
            elif words[0] == "PIN":
                pin = {"direction": "INPUT", "box": None}
                macro["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "RECT" and pin is not None:
                try:
                    x0, y0, x1, y1 = (float(word) for word in words[-4:])
                except ValueError:
                    fail(f"{path}:{number}: unread RECT")
                box = pin["box"] or (x0, y0, x1, y1)
                pin["box"] = (min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
            elif words[0] == "OBS":
                pin = None
    if not masters:
        fail(f"no MACRO in {' '.join(paths)}")
    for name, macro in masters.items():
        if macro["size"] is None:
            fail(f"LEF macro {name} has no SIZE")
    return masters


def def_statements(path, text):
    statement = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if line.startswith("END ") and not statement:
            yield number, line
            continue
        statement.append(line)
        if line.endswith(";"):
            yield number, " ".join(statement)
            statement = []
    if statement:
        fail(f"{path}: ends inside a statement")


def read_def(path):
    layout = {"design": None, "scale": None, "places": {}}
    section = None
    declared = {}
    complete = False
    for number, statement in def_statements(path, read_text(path)):
        words = statement.split()
        if not words:
            continue
        if section is None:
            if words[0] == "DESIGN":
                layout["design"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout["scale"] = float(words[3])
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
                declared[section] = int(words[1])
                layout.setdefault(section.lower() + "_read", 0)
            elif words[:2] == ["END", "DESIGN"]:
                complete = True
            continue
        if words[:2] == ["END", section]:
            read = layout[section.lower() + "_read"]
            if read != declared[section]:
                fail(f"{path}:{number}: {section} declares {declared[section]}, {read} read")
            section = None
            continue
        if words[0] != "-":
            fail(f"{path}:{number}: unread line in {section}")
        layout[section.lower() + "_read"] += 1
        name = words[1].replace("\\", "")
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if section == "COMPONENTS":
            if not placed:
                fail(f"{path}:{number}: component {name} is not placed")
            layout["places"][name] = (words[2], int(placed.group(2)), int(placed.group(3)), placed.group(4))
    if not complete:
        fail(f"{path}: ends before END DESIGN")
    if layout["scale"] is None or not layout["places"]:
        fail(f"{path}: no UNITS or no COMPONENTS")
    return layout


def read_netlist(path):
    text = read_text(path)
    module = re.search(r"^\s*module\s+(\w+)", text, re.M)
    if not module or not re.search(r"^\s*endmodule", text, re.M):
        fail(f"{path}: no module or no endmodule")
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(\[\d+:\d+\]\s*)?([^;]+);", text, re.M):
        if not match.group(1):
            inputs.update(name.strip() for name in match.group(2).split(","))
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*([^(){},]*?)\s*\)")
    for match in statement.finditer(text):
        master, name, body = match.groups()
        if master in KEYWORDS or PHYSICAL.match(master):
            continue
        pins = {pin: net.lstrip("\\") for pin, net in connection.findall(body) if net}
        instances[name.lstrip("\\")] = (master, pins)
    if not instances:
        fail(f"{path}: no instance")
    return module.group(1), inputs, instances


def read_registers(path):
    gates = defaultdict(set)
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: {len(fields)} fields, 6 expected")
        gate = re.fullmatch(r"behind the clock gate (\S+)", fields[5])
        if gate and fields[1] == "kept":
            gates[gate.group(1)].add(fields[2])
    if not gates:
        fail(f"{path}: no register behind a clock gate")
    return gates


# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

def pin_point(layout, masters, instance, pin):
    """Centre of a pin's shapes on the placed instance, in um."""
    master, x, y, orient = layout["places"][instance]
    scale = layout["scale"]
    width, height = masters[master]["size"]
    box = masters[master]["pins"][pin]["box"]
    if box is None:
        px, py = width / 2, height / 2
    else:
        px, py = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    local = {
        "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
        "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
    }[orient]
    return x / scale + local[0], y / scale + local[1]


def sanitized(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def analyse(label, def_path, netlist_path, masters):
    layout = read_def(def_path)
    design, inputs, instances = read_netlist(netlist_path)
    if design != layout["design"]:
        fail(f"{netlist_path} holds {design}, {def_path} holds {layout['design']}")
    unplaced = [name for name in instances if name not in layout["places"]]
    if unplaced:
        fail(f"{len(unplaced)} instances of {netlist_path} are not in {def_path}, first {unplaced[0]}")

    # Connectivity
    loads = defaultdict(list)
    outputs = {}
    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in masters:
            fail(f"{netlist_path}: master {master} of {name} is in no LEF")
        lef_pins = masters[master]["pins"]
        for pin, net in pins.items():
            if pin not in lef_pins:
                if pin + "[0]" in lef_pins:
                    continue
                fail(f"{netlist_path}: pin {pin} of {name} is not on {master}")
            if lef_pins[pin]["direction"] == "OUTPUT":
                outputs[name] = net
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    def is_sink(master, pin):
        if masters[master]["block"]:
            return pin in MACRO_CLOCK_PINS
        return pin == "CLK" and not GATE_CELL.match(master) and not TREE_CELL.match(master)

    def source(net):
        inverted = False
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            name = drivers[net]
            master, pins = instances[name]
            for prefix, value in TIE_CELLS.items():
                if master.startswith(prefix):
                    return f"tied {value ^ inverted}"
            if not TREE_CELL.match(master) or "A" not in pins:
                break
            inverted ^= bool(INVERTER_CELL.match(master))
            net = pins["A"]
        return f"{'inverted ' if inverted else ''}{net}"

    # Trace from each clock port
    sinks, buffers, gates, others = {}, {}, {}, []
    for clock in CLOCKS:
        if clock not in inputs:
            fail(f"{netlist_path}: no input port {clock}")
        pending = [(clock, (), (), ())]
        while pending:
            net, stages, cells, above = pending.pop()
            depth = sum(1 for stage in stages if stage != "gate")
            for name, pin in loads.get(net, []):
                master, pins = instances[name]
                if TREE_CELL.match(master):
                    stage = "inverter" if INVERTER_CELL.match(master) else "buffer"
                    buffers[name] = (clock, depth + 1, above[-1] if above else None)
                    if name in outputs:
                        pending.append((outputs[name], stages + (stage,), cells + (master,), above))
                elif GATE_CELL.match(master) and pin == "CLK":
                    gates[name] = {"cell": master, "clock": clock, "depth": depth,
                                   "parent": above[-1] if above else None, "output": outputs.get(name),
                                   "enable": source(pins.get("ENA")), "scan": source(pins.get("SE")),
                                   "sinks": [], "direct": 0, "buffers": 0}
                    if name in outputs:
                        pending.append((outputs[name], stages + ("gate",), cells + (master,), above + (name,)))
                elif is_sink(master, pin):
                    sinks[(name, pin)] = (clock, depth, above, net, stages, cells)
                else:
                    others.append((name, pin, clock))

    # Sinks and buffers behind each gate
    for key, (clock, depth, above, net, stages, cells) in sinks.items():
        if above:
            gate = gates[above[-1]]
            gate["sinks"].append(key)
            if net == gate["output"]:
                gate["direct"] += 1
    for clock, depth, gate in buffers.values():
        if gate:
            gates[gate]["buffers"] += 1
    children = Counter(gate["parent"] for gate in gates.values() if gate["parent"])
    for name, gate in gates.items():
        if not gate["sinks"] and not children[name]:
            if not gate["output"] or not loads.get(gate["output"]):
                fail(f"{label}: clock gate {name} drives nothing (GCLK net {gate['output'] or 'unconnected'})")
            fail(f"{label}: clock gate {name} reaches no sink through its {gate['buffers']} buffers")

    # Every clock pin must hang on a traced tree
    for name, (master, pins) in instances.items():
        if GATE_CELL.match(master) and name not in gates:
            fail(f"{label}: clock gate {name} is not reached from {' or '.join(CLOCKS)} (CLK on {pins.get('CLK')})")
        for pin in masters[master]["pins"]:
            if is_sink(master, pin) and (name, pin) not in sinks:
                net = pins.get(pin, "unconnected")
                fail(f"{label}: sink {name}/{pin} (net {net}) can't be traced back to a clock port")
    for name, pin, clock in others:
        print(f"note: {label}: {clock} reaches {name}/{pin}, which is neither a tree cell nor a sink")

    # Copies by name, checked against the enables of the gate they copy
    by_name = defaultdict(list)
    for name in gates:
        by_name[sanitized(name)].append(name)
    for name, gate in gates.items():
        gate["origin"], gate["copy_of"] = "gate", None
        for origin, pattern in (("tree copy", TREE_COPY), ("region copy", REGION_COPY)):
            match = pattern.match(name)
            if match and match.group(1) in by_name:
                found = by_name[match.group(1)]
                if len(found) > 1:
                    fail(f"{label}: copy {name} fits the names of {len(found)} gates ({', '.join(sorted(found))})")
                gate["origin"], gate["copy_of"] = origin, found[0]
                break
    for name, gate in gates.items():
        family, seen = name, {name}
        while gates[family]["copy_of"]:
            family = gates[family]["copy_of"]
            if family in seen:
                fail(f"{label}: gate {name} is a copy of itself through {family}")
            seen.add(family)
        gate["family"] = family
        original = gates[family]
        for key, pin in (("clock", "CLK"), ("enable", "ENA"), ("scan", "SE")):
            if gate[key] != original[key]:
                fail(f"{label}: {name}, by its name a copy of {family}, has {pin} on {gate[key]}, "
                     f"where {family} has {original[key]}")

    # Kind and unit of each family, placement of each gate
    families = defaultdict(list)
    for name, gate in gates.items():
        families[gate["family"]].append(name)
    for family, members in families.items():
        family_sinks = [sink for member in members for sink in gates[member]["sinks"]]
        if SYNTHESIS_GATE.match(family):
            kind = "synthesis"
        elif any(masters[instances[sink[0]][0]]["block"] for sink in family_sinks):
            kind = "register file"
        elif gates[family]["enable"] == "tied 1":
            kind = "always enabled"
        else:
            kind = "RTL"
        unit = common_unit([sink[0] for sink in family_sinks])
        for member in members:
            gates[member]["kind"] = kind
            gates[member]["unit"] = unit

    scale = layout["scale"]
    for name, gate in gates.items():
        blocks = [sink for sink in gate["sinks"] if masters[instances[sink[0]][0]]["block"]]
        gate["registers"] = len(gate["sinks"]) - len(blocks)
        gx, gy = pin_point(layout, masters, name, "GCLK")
        points = [pin_point(layout, masters, *sink) for sink in gate["sinks"]]
        gate["point"] = (gx, gy)
        if points:
            cx = sum(x for x, _ in points) / len(points)
            cy = sum(y for _, y in points) / len(points)
            gate["centroid"] = (cx, cy)
            gate["to_centroid"] = abs(gx - cx) + abs(gy - cy)
            gate["to_farthest"] = max(abs(gx - x) + abs(gy - y) for x, y in points)
            origins = [layout["places"][sink[0]][1:3] for sink in gate["sinks"]]
            xs = [x for x, _ in origins]
            ys = [y for _, y in origins]
            gate["span"] = (max(xs) - min(xs) + max(ys) - min(ys)) / scale
        else:
            gate["centroid"] = None
            gate["to_centroid"] = gate["to_farthest"] = gate["span"] = 0.0
    return {"label": label, "gates": gates, "sinks": sinks, "buffers": buffers, "others": others}


def common_unit(names):
    paths = [name.split(".")[:-1] for name in names]
    if not paths:
        return "-"
    prefix = paths[0]
    for path in paths[1:]:
        length = 0
        while length < min(len(prefix), len(path)) and prefix[length] == path[length]:
            length += 1
        prefix = prefix[:length]
    return ".".join(prefix) if prefix else "top"


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table(headers, rows, aligns):
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cells[0][column].ljust(widths[column]) for column in range(len(headers))).rstrip(), rule]
    for row in cells[1:]:
        parts = [row[column].rjust(widths[column]) if aligns[column] == "r" else row[column].ljust(widths[column])
                 for column in range(len(headers))]
        lines.append("  ".join(parts).rstrip())
    lines.append(rule)
    return lines + [""]


def section(number, title):
    heading = f"{number}. {title}"
    return [heading, "=" * len(heading), ""]


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def spread(values):
    if not values:
        return ["-", "-", "-"]
    return [f"{statistics.median(values):.1f}", f"{percentile(values, 0.9):.1f}", f"{max(values):.1f}"]


def bin_label(low, high):
    if high is None:
        return f"over {low - 1}"
    return str(low) if low == high else f"{low} to {high}"


def in_bin(value, low, high):
    return value >= low and (high is None or value <= high)


def kind_order(gate_items):
    return sorted(gate_items, key=lambda item: (KINDS.index(item[1]["kind"]), item[0]))


def stage_text(stages):
    runs = []
    for stage in stages:
        if runs and runs[-1][0] == stage:
            runs[-1][1] += 1
        else:
            runs.append([stage, 1])
    return ", ".join(stage if count == 1 else f"{count} {stage}s" for stage, count in runs) or "none"


def leaf_kind(data, sink):
    above = sink[2]
    return data["gates"][above[-1]]["kind"] if above else "ungated"


def write_report(run, layout, before, registers, out):
    gates = layout["gates"]
    labels = [layout["label"]] + ([before["label"]] if before else [])
    layouts = [layout] + ([before] if before else [])
    count = Counter(gate["kind"] for gate in gates.values())
    origins = Counter(gate["origin"] for gate in gates.values())
    core_sinks = sum(1 for sink in layout["sinks"].values() if sink[0] == "clk_core")
    pclk_sinks = len(layout["sinks"]) - core_sinks

    lines = [
        "..  " + "=" * 74,
        "..  clock_gates.rst    Clock gates of the routed layout",
        "..  " + "=" * 74,
        f"..  generated by flow/clock_gates.py (make clock-gates) from run {run}; do not edit",
        "",
        "=" * 27,
        "Libourne-BF clock gates",
        "=" * 27,
        "",
    ]

    # Gates by kind
    lines += section(1, "Gates")
    copied = ""
    if origins["region copy"] or origins["tree copy"]:
        copied = (f", {origins['region copy']} of them copies by region and {origins['tree copy']} copies "
                  f"made by the tree builder")
    compared = f", against {len(before['gates'])} on the layout of run {before['label']}" if before else ""
    lines += [
        f"The layout of run {layout['label']} has {len(gates)} clock gates on ``clk_core`` and ``pclk``{copied}"
        f"{compared}. Its clock trees reach {core_sinks} ``clk_core`` sinks and {pclk_sinks} ``pclk`` sinks, a "
        f"sink being a flop clock pin or a register-file ``rclk`` or ``wclk`` pin.",
        "",
        "A gate is taken as a synthesis gate when synthesis named it ``clockgate$_N`` in place of a register's "
        "enable multiplexer, as a register-file gate when it drives a register-file clock pin, and as an "
        "always-enabled gate when its enable is tied high. The other gates are those of the RTL. A copy is named "
        "after the gate it copies, with every character other than a letter, digit or underscore replaced by an "
        "underscore. A copy by region ends in ``_region_N``, and the tree builder puts ``clone_N_`` in front of the "
        "name of a gate it copies. A copy is counted with the gate it copies. Its clock must be the gate's, and "
        "its enable and scan enable must come from the same net or tie cell as the gate's, through buffers and "
        "inverters. Each gate's sinks are those reached from its GCLK pin through buffers, up to the next gate, "
        "if any.",
        "",
        "The gates of each kind and clock are counted in the following table, with their copies in columns of "
        "their own.",
        "",
    ]
    rows = []
    for kind in KINDS:
        for clock in CLOCKS:
            row = [kind, clock]
            for data in layouts:
                chosen = [gate for gate in data["gates"].values() if gate["kind"] == kind and gate["clock"] == clock]
                row += [sum(1 for gate in chosen if gate["origin"] == origin) for origin in ORIGINS]
                row.append(sum(len(gate["sinks"]) for gate in chosen))
            if any(row[2:]):
                rows.append(row)
    headers = ["Kind", "Clock"]
    for name in labels:
        headers += [f"Gates, {name}", f"Region copies, {name}", f"Tree copies, {name}", f"Sinks, {name}"]
    lines += table(headers, rows, "ll" + "rrrr" * len(layouts))

    families = defaultdict(list)
    for gate in gates.values():
        families[gate["family"]].append(gate)
    most = sorted((family for family, members in families.items() if len(members) > 1),
                  key=lambda family: (-len(families[family]), family))[:8]
    if most:
        copied_gates = {origin: len({gate["copy_of"] for gate in gates.values() if gate["origin"] == origin})
                        for origin in ORIGINS[1:]}
        lines += [
            f"The {origins['region copy']} copies by region were made of {copied_gates['region copy']} gates, and "
            f"the tree builder made its {origins['tree copy']} copies of {copied_gates['tree copy']} gates and "
            f"copies. The gates with the most copies are listed in the following table.",
            "",
        ]
        rows = []
        for family in most:
            members = families[family]
            member_origins = Counter(gate["origin"] for gate in members)
            rows.append([f"``{family}``", gates[family]["kind"], gates[family]["clock"],
                         member_origins["region copy"], member_origins["tree copy"],
                         sum(len(gate["sinks"]) for gate in members),
                         max(len(gate["sinks"]) for gate in members)])
        lines += table(["Gate", "Kind", "Clock", "Region copies", "Tree copies", "Sinks", "Most on one gate"],
                       rows, "lllrrrr")

    # Gates by unit
    lines += [
        "The unit of a gate is the instance prefix common to the registers behind it and its copies. The gates "
        "of each unit are listed in the following table, with their copies and the registers and register-file "
        "clock pins behind them. The distances run from the GCLK pin of a gate or copy to the centroid of its "
        "sinks' clock pins and to its farthest sink, Manhattan, in um, and are given as median, 90th percentile "
        "and maximum over the unit's gates and copies.",
        "",
    ]
    units = defaultdict(list)
    for name, gate in gates.items():
        units[(gate["kind"], gate["unit"], gate["clock"])].append(gate)
    rows = []
    for kind, unit, clock in sorted(units, key=lambda key: (KINDS.index(key[0]), key[1], key[2])):
        chosen = units[(kind, unit, clock)]
        rows.append([kind, unit, clock]
                    + [sum(1 for gate in chosen if gate["origin"] == origin) for origin in ORIGINS]
                    + [sum(gate["registers"] for gate in chosen),
                       sum(len(gate["sinks"]) - gate["registers"] for gate in chosen),
                       *spread([gate["to_centroid"] for gate in chosen]),
                       *spread([gate["to_farthest"] for gate in chosen])])
    lines += table(["Kind", "Unit", "Clock", "Gates", "Region copies", "Tree copies", "Registers",
                    "Register-file pins", "Centroid median", "p90", "max", "Farthest median", "p90", "max"],
                   rows, "lllrrrrrrrrrrr")

    if registers:
        listed = sum(len(names) for names in registers.values())
        where = Counter()
        for gate_name, names in registers.items():
            for name in names:
                sink = layout["sinks"].get((name, "CLK"))
                if sink is None:
                    where["not in the layout"] += 1
                    continue
                if not sink[2]:
                    where["ungated"] += 1
                    continue
                gate = gates[sink[2][-1]]
                if gate["family"] != gate_name:
                    where[f"behind another {gate['kind']} gate"] += 1
                elif gate["origin"] == "gate":
                    where["behind the same gate"] += 1
                else:
                    where[f"behind a {gate['origin']} of it"] += 1
        same_family = sum(where[key] for key in ("behind the same gate", "behind a region copy of it",
                                             "behind a tree copy of it"))
        copies_text = ""
        if same_family != where["behind the same gate"]:
            copies_text = " or one of its copies"
        lines += [
            f"The synthesis register record lists {listed} registers behind {len(registers)} gates, and "
            f"{same_family} of them are behind the same gate{copies_text} in the layout.",
            "",
        ]
        if same_family != listed or copies_text:
            lines += ["Where the registers of the record are in the layout is counted in the following table.", ""]
            order = ["behind the same gate", "behind a region copy of it", "behind a tree copy of it"]
            order += [f"behind another {kind} gate" for kind in KINDS] + ["ungated", "not in the layout"]
            lines += table(["In the layout", "Registers"], [[key, where[key]] for key in order if where[key]], "lr")

    # Fanout
    present = [kind for kind in KINDS if count[kind]]
    lines += section(2, "Fanout")
    lines += [
        "A gate's sinks are direct when they sit on its GCLK net, and buffered when the tree builder put buffers "
        "between the gate and them. The fanout of each kind is summarized in the following table, copies "
        "included, with the smallest, median and largest number of sinks per gate.",
        "",
    ]
    rows = []
    for kind in KINDS:
        chosen = [gate for gate in gates.values() if gate["kind"] == kind]
        if not chosen:
            continue
        sizes = [len(gate["sinks"]) for gate in chosen]
        direct = sum(gate["direct"] for gate in chosen)
        rows.append([kind, len(chosen), min(sizes), f"{statistics.median(sizes):g}", max(sizes), direct,
                     sum(sizes) - direct, sum(1 for gate in chosen if gate["buffers"]),
                     sum(gate["buffers"] for gate in chosen)])
    lines += table(["Kind", "Gates", "Min", "Median", "Max", "Direct", "Buffered", "Gates with buffers",
                    "Buffers below"], rows, "lrrrrrrrr")

    lines += [
        f"The leaves of ``clk_core`` are meant to end in gates that drive at most {LEAF_SINKS} sinks within a "
        f"span of {LEAF_SPAN:g} um. The span of a gate is the width plus the height of the box around the origins "
        f"of its sink cells, which is how the leaves were grouped. The ``clk_core`` gates and copies are measured "
        f"against these limits in the following table, the spans in um.",
        "",
    ]
    rows = []
    for data in layouts:
        for kind in KINDS:
            chosen = [gate for gate in data["gates"].values() if gate["kind"] == kind and gate["clock"] == "clk_core"]
            if chosen:
                spans = [gate["span"] for gate in chosen]
                rows.append([data["label"], kind, len(chosen), max(len(gate["sinks"]) for gate in chosen),
                             sum(1 for gate in chosen if len(gate["sinks"]) > LEAF_SINKS), *spread(spans),
                             sum(1 for span in spans if span > LEAF_SPAN)])
    lines += table(["Layout", "Kind", "Gates", "Most sinks", f"Over {LEAF_SINKS} sinks", "Span median", "p90",
                    "max", f"Over {LEAF_SPAN:g} um"], rows, "llrrrrrrr")
    over = sorted((name, gate) for name, gate in gates.items()
                  if gate["clock"] == "clk_core" and (gate["span"] > LEAF_SPAN or len(gate["sinks"]) > LEAF_SINKS))
    if over and len(over) <= 10:
        listed = ", ".join(f"``{name}`` ({len(gate['sinks'])} sinks, {gate['span']:.2f} um)" for name, gate in over)
        lines += [f"The ``clk_core`` gates of run {layout['label']} over a limit are {listed}.", ""]

    lines += [
        "The cells of the gates and copies are counted by kind in the following table.",
        "",
    ]
    cells = Counter((gate["cell"], gate["kind"]) for gate in gates.values())
    names = sorted({cell for cell, _ in cells}, key=lambda cell: (re.sub(r"_ASAP7.*", "", cell), cell))
    rows = [[cell] + [cells[(cell, kind)] for kind in present] for cell in names]
    lines += table(["Cell"] + list(present), rows, "l" + "r" * len(present))
    lines += [
        "The gates and copies are counted by their direct and their buffered sinks in the following table.",
        "",
    ]
    rows = []
    for low, high in SINK_BINS:
        row = [bin_label(low, high)]
        for kind in present:
            chosen = [gate for gate in gates.values() if gate["kind"] == kind]
            row.append(sum(1 for gate in chosen if in_bin(gate["direct"], low, high)))
            row.append(sum(1 for gate in chosen if in_bin(len(gate["sinks"]) - gate["direct"], low, high)))
        if any(row[1:]):
            rows.append(row)
    headers = ["Sinks"]
    for kind in present:
        headers += [f"{kind}, direct", f"{kind}, buffered"]
    lines += table(headers, rows, "l" + "rr" * len(present))

    # Placement
    lines += section(3, "Placement")
    lines += [
        "The distances of section 1 are summarized by kind in the following table, in um, for the gates and "
        "their copies apart.",
        "",
    ]
    rows = []
    for data in layouts:
        for kind in KINDS:
            for origin in ORIGINS:
                chosen = [gate for gate in data["gates"].values() if gate["kind"] == kind and gate["origin"] == origin]
                if chosen:
                    rows.append([data["label"], kind, origin, len(chosen),
                                 *spread([gate["to_centroid"] for gate in chosen]),
                                 *spread([gate["to_farthest"] for gate in chosen])])
    lines += table(["Layout", "Kind", "Made as", "Gates", "Centroid median", "p90", "max", "Farthest median",
                    "p90", "max"], rows, "lllrrrrrrr")
    buffered = [gate["to_farthest"] for gate in gates.values() if gate["kind"] == "synthesis" and gate["buffers"]]
    plain = [gate["to_farthest"] for gate in gates.values() if gate["kind"] == "synthesis" and not gate["buffers"]]
    if buffered and plain:
        lines += [
            f"The {len(buffered)} synthesis gates with buffers below them reach their farthest sink at a median of "
            f"{statistics.median(buffered):.1f} um, against {statistics.median(plain):.1f} um for the "
            f"{len(plain)} that drive their registers directly.",
            "",
        ]
    lines += [
        "The ten gates and copies farthest from the centroid of their sinks are listed in the following table. "
        "The positions are in um.",
        "",
    ]
    worst = sorted(gates.items(), key=lambda item: (-item[1]["to_centroid"], item[0]))[:10]
    rows = [[f"``{name}``", gate["kind"], gate["unit"], gate["clock"], len(gate["sinks"]),
             f"{gate['to_centroid']:.1f}", f"{gate['to_farthest']:.1f}", "{:.1f}, {:.1f}".format(*gate["point"]),
             "{:.1f}, {:.1f}".format(*gate["centroid"])] for name, gate in worst]
    lines += table(["Gate", "Kind", "Unit", "Clock", "Sinks", "Centroid", "Farthest", "Gate at", "Centroid at"],
                   rows, "llllrrrll")

    # Tree levels
    lines += section(4, "Tree levels")
    lines += [
        "The stages of a ``clk_core`` sink are the buffers, inverters and clock gates on its path from the clock "
        "port, in order. The sinks of each layout are counted in the following table by the kind of the gate in "
        "front of them, or as ungated, and by their stages.",
        "",
    ]
    rows = []
    for data in layouts:
        paths = Counter((leaf_kind(data, sink), stage_text(sink[4]))
                        for sink in data["sinks"].values() if sink[0] == "clk_core")
        for leaf, stages in sorted(paths, key=lambda key: ((KINDS + ("ungated",)).index(key[0]), key[1])):
            rows.append([data["label"], leaf, stages, paths[(leaf, stages)]])
    lines += table(["Layout", "Leaf", "Stages", "Sinks"], rows, "lllr")
    patterns = {stage_text(sink[4]) for sink in layout["sinks"].values() if sink[0] == "clk_core"}
    kinds = {leaf_kind(layout, sink) for sink in layout["sinks"].values() if sink[0] == "clk_core"}
    if len(patterns) == 1:
        lines += [f"Every ``clk_core`` sink of run {layout['label']} passes the same stages ({patterns.pop()}), "
                  f"whatever the kind of its gate.", ""]
    else:
        lines += [f"The ``clk_core`` sinks of run {layout['label']} pass {len(patterns)} different sequences of "
                  f"stages behind {len(kinds)} kinds of leaf.", ""]

    lines += [
        f"The cells of each stage are counted in the following table for the ``clk_core`` sinks of run "
        f"{layout['label']}, by the kind of the gate in front of them. The clock gates are counted by threshold "
        f"voltage.",
        "",
    ]
    stage_cells = Counter()
    for sink in layout["sinks"].values():
        if sink[0] == "clk_core":
            for index, cell in enumerate(sink[5], 1):
                stage_cells[(index, GATE_FLAVOUR.sub(r"ICG*\1", cell), leaf_kind(layout, sink))] += 1
    leaves = [kind for kind in KINDS + ("ungated",) if any(key[2] == kind for key in stage_cells)]
    rows = [[index, cell] + [stage_cells[(index, cell, kind)] for kind in leaves]
            for index, cell in sorted({key[:2] for key in stage_cells})]
    lines += table(["Stage", "Cell"] + leaves, rows, "rl" + "r" * len(leaves))

    lines += [
        "A buffer below a gate stops with it. The clock buffers of each tree are counted in the following table "
        "by the kind of the nearest gate above them.",
        "",
    ]
    rows = []
    for data in layouts:
        for clock in CLOCKS:
            chosen = [buffer for buffer in data["buffers"].values() if buffer[0] == clock]
            below = Counter(data["gates"][buffer[2]]["kind"] for buffer in chosen if buffer[2])
            rows.append([data["label"], clock, len(chosen), sum(1 for buffer in chosen if not buffer[2])]
                        + [below[kind] for kind in KINDS])
    lines += table(["Layout", "Clock", "Buffers", "Above every gate"] + [f"Below {kind}" for kind in KINDS],
                   rows, "llrr" + "r" * len(KINDS))

    # Gates in the tree
    lines += section(5, "Gates in the tree")
    lines += [
        "The depth of a gate is the number of buffers between the clock port and its CLK pin. The gates and "
        "copies of each kind are counted by depth in the following table.",
        "",
    ]
    columns = [(data, kind) for data in layouts for kind in KINDS
               if any(gate["kind"] == kind for gate in data["gates"].values())]
    depths = sorted({gate["depth"] for data in layouts for gate in data["gates"].values()})
    placed = [Counter((gate["kind"], gate["depth"]) for gate in data["gates"].values()) for data in layouts]
    rows = [[depth] + [placed[layouts.index(data)][(kind, depth)] for data, kind in columns] for depth in depths]
    lines += table(["Depth"] + [f"{kind}, {data['label']}" for data, kind in columns], rows, "r" * (1 + len(columns)))
    nested = sum(1 for gate in gates.values() if gate["parent"])
    if nested:
        lines += [f"Of the gates of run {layout['label']}, {nested} sit below another gate.", ""]
    else:
        lines += [f"No gate of run {layout['label']} sits below another gate.", ""]

    # Checks
    lines += section(6, "Checks")
    lines += [
        "Every gate of run " + " and run ".join(labels) + " reaches at least one sink, every flop and "
        "register-file clock pin is reached from ``clk_core`` or ``pclk``, and every copy has the clock, enable "
        "and scan enable of the gate it copies. The script stops without a report when a gate drives nothing, a "
        "sink can't be traced back to a clock port, or a copy's clock, enable or scan enable differs from its "
        "gate's.",
        "",
    ]
    for data in layouts:
        if data["others"]:
            lines += [f"On run {data['label']}, the clock trees also reach {len(data['others'])} pins that are "
                      f"neither tree cells nor sinks.", ""]

    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text("\n".join(lines).rstrip() + "\n")


def write_gate_list(layout, path):
    lines = ["gate\tkind\tunit\tclock\tx\ty\tsinks\tdepth\torigin\tcopy_of"]
    for name, gate in kind_order(layout["gates"].items()):
        lines.append(f"{name}\t{gate['kind']}\t{gate['unit']}\t{gate['clock']}\t{gate['point'][0]:.3f}\t"
                     f"{gate['point'][1]:.3f}\t{len(gate['sinks'])}\t{gate['depth']}\t{gate['origin']}\t"
                     f"{gate['copy_of'] or '-'}")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Report the clock gates of a routed layout.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", help="Verilog of the layout, by default the DEF's name with .v")
    parser.add_argument("--label", help="name of the layout in the report, by default the run")
    parser.add_argument("--before", help="DEF of an earlier layout to compare with")
    parser.add_argument("--before-netlist")
    parser.add_argument("--before-label", default="before")
    parser.add_argument("--registers", help="synthesis register record of the layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--run", required=True, help="name of the run in the run table")
    parser.add_argument("--out", required=True)
    parser.add_argument("--gates", help="tab-separated list of the gates, for the picture")
    arguments = parser.parse_args()

    masters = read_lef(arguments.lef)
    registers = read_registers(arguments.registers) if arguments.registers else None
    layout = analyse(arguments.label or arguments.run, arguments.def_file,
                     arguments.netlist or str(Path(arguments.def_file).with_suffix(".v")), masters)
    before = None
    if arguments.before:
        before = analyse(arguments.before_label, arguments.before,
                         arguments.before_netlist or str(Path(arguments.before).with_suffix(".v")), masters)

    write_report(arguments.run, layout, before, registers, arguments.out)
    if arguments.gates:
        write_gate_list(layout, arguments.gates)
    count = Counter(gate["kind"] for gate in layout["gates"].values())
    summary = ", ".join(f"{count[kind]} {kind}" for kind in KINDS)
    copies = sum(1 for gate in layout["gates"].values() if gate["copy_of"])
    print(f"CLOCK GATES WRITTEN: {arguments.out}, {len(layout['gates'])} gates ({summary}; {copies} copies) "
          f"on {arguments.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
