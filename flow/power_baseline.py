#!/usr/bin/env python3
# ============================================================================
# power_baseline.py    Workload power by group and clock-gating estimates
# ============================================================================
#
# Every figure comes from sign-off's power check and the files beside it.
# The script fails when one is missing, a line can't be read, or the groups
# do not add up to sign-off's total, and with --ranked on a change of the
# earlier release that missed its estimate by more than 20% without a
# written reason.

import argparse
import json
import re
import statistics
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

MACRO_OUTPUTS = {"rdata_out"}
CELL_OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
TOTAL_TOLERANCE_MW = 0.01
REASON_SHARE = 0.20
UNWRITTEN = "to be written"
GATE_PARTS = ("register-file gates", "RTL gates", "inferred gates", "always-enabled gates")
GATE_GROUPS = {"register-file gates": "clock gates, register files", "RTL gates": "clock gates, RTL",
               "inferred gates": "clock gates, inferred", "always-enabled gates": "clock gates, always enabled"}
INFERRED_GATE = re.compile(r"clockgate\$_\d+$")
SYNTHESIS_FAMILY = re.compile(r"clockgate(\$_|__)\d+$")
ALWAYS_FAMILY = re.compile(r"leafgate_\d+$")
TREE_COPY = re.compile(r"^clone_\d+_")
REGION_COPY = re.compile(r"_region_\d+$")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
RELEASE_HEADER = ["record", "key", "power_mw", "gate_mw", "saving_mw", "flops", "gated", "gates", "text"]


def fail(message):
    print(f"POWER BASELINE FAILED: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_instances(path):
    rows = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: unexpected header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: unread line")
        rows[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = pattern.match(line)
        if not match and line.startswith("foreach ") and activity:
            break
        if not match:
            fail(f"{path}:{number}: unread line")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_macro_energy(path):
    """Per pin of each register file: rise and fall energy (pJ) and direction."""
    text = Path(path).read_text()
    cell = re.search(r"cell\s*\(\s*(\w+)\s*\)", text)
    if not cell:
        fail(f"{path}: no cell")
    pins = {}
    for match in re.finditer(r"(?:pin|bus)\s*\(\s*(\w+)\s*\)\s*\{", text):
        name = match.group(1)
        depth, position = 1, match.end()
        while depth:
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        body = text[match.end():position]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        # Groups under exclusive when conditions must agree, and count once
        groups = []
        for power in re.finditer(r"internal_power\s*\(\s*\)\s*\{(.*?)\n\s{8}\}", body, re.S):
            energy = {"rise": 0.0, "fall": 0.0}
            for kind in ("rise", "fall"):
                table = re.search(kind + r"_power\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]+)\"", power.group(1))
                if table:
                    values = [float(value) for value in table.group(1).split(",")]
                    if max(values) != min(values):
                        fail(f"{path}: pin {name} has an internal power table that is not flat")
                    energy[kind] = values[0]
            groups.append(("when" in power.group(1), energy["rise"], energy["fall"]))
        if groups and all(conditional for conditional, _, _ in groups):
            if len({(rise, fall) for _, rise, fall in groups}) != 1:
                fail(f"{path}: pin {name} has conditional internal power of different energies")
            rise, fall = groups[0][1:]
        else:
            rise = sum(group[1] for group in groups)
            fall = sum(group[2] for group in groups)
        pins[name] = (direction.group(1) if direction else "?", rise, fall)
    return cell.group(1), pins


def read_netlist(path):
    """Instances with their cell and pin nets, and the top's output ports."""
    text = Path(path).read_text()
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(\[\d+:\d+\]\s*)?([^;]+);", text, re.M):
        for name in match.group(2).split(","):
            name = name.strip()
            if match.group(1):
                high, low = (int(value) for value in re.findall(r"\d+", match.group(1)))
                outputs.update(f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1))
            else:
                outputs.add(name)
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        if cell.startswith(PHYSICAL):
            continue
        name = name.lstrip("\\").replace("\\", "")
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            nets = nets.strip().strip("{}")
            pins[pin] = [net.strip().lstrip("\\").replace("\\", "").strip() for net in nets.split(",")]
        instances[name] = (cell, pins)
    return instances, outputs


def read_registers(path):
    """Synthesis register record: instance name to RTL name, and the clock
    gate that each register sits behind."""
    names, gates = {}, {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) >= 3 and fields[1] == "kept":
            names[fields[2]] = fields[0]
            match = re.match(r"behind the clock gate (\S+)$", fields[5]) if len(fields) >= 6 else None
            if match:
                gates[fields[2]] = match.group(1)
    return names, gates


def read_duty(path):
    duty = {}
    cycles = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("# cycles"):
            words = line.split()
            cycles = {words[2]: int(words[3]), words[4]: int(words[5])}
            continue
        if line.startswith("#") or line.startswith("register\t"):
            continue
        if len(line.split("\t")) != 5:
            fail(f"{path}:{number}: unread line")
        registers, kind, clock, enable, value = line.split("\t")
        for register in registers.split("|"):
            duty[register] = (kind, clock.split("|")[0], enable, float(value))
    if not duty or not cycles:
        fail(f"{path}: no duty rows or no cycle counts")
    return duty, cycles


def read_timing(path):
    flops, enables, paths = {}, {}, defaultdict(list)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "register_d" and len(fields) == 3:
            flops[fields[1]] = float(fields[2])
        elif fields[0] == "macro_enable" and len(fields) == 3:
            enables[fields[1]] = float(fields[2])
        elif fields[0] == "path" and len(fields) == 3:
            paths[fields[1]].append(fields[2])
        else:
            fail(f"{path}:{number}: unread line")
    return flops, enables, paths


def read_release(path):
    """Groups and ranked changes of an earlier release, as --release-out
    writes them. A group's cell count is kept in the flops column."""
    if not Path(path).exists():
        fail(f"missing {path}")
    release = {"run": None, "commit": None, "total": None, "groups": [], "changes": {}, "gate": None}
    header = False
    end = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        if end is not None:
            fail(f"{path}:{number}: a line after the end record")
        fields = line.split("\t")
        if not header:
            if fields != RELEASE_HEADER:
                fail(f"{path}:{number}: unexpected header")
            header = True
            continue
        if len(fields) != len(RELEASE_HEADER):
            fail(f"{path}:{number}: unread line")
        record, key, power, gate_power, saving, flops, gated, gates, text = fields
        try:
            if record == "run":
                release["run"], release["commit"] = key, text
            elif record == "total":
                release["total"] = float(power)
            elif record == "gate":
                release["gate"] = float(power)
            elif record == "group":
                release["groups"].append((text, float(power), None if flops == "-" else int(flops)))
            elif record == "change":
                release["changes"][key] = dict(text=text, power=float(power), gate_power=float(gate_power),
                                               saving=float(saving), flops=int(flops), gated=int(gated),
                                               gates=int(gates))
            elif record == "end":
                end = (int(flops), int(gates))
            else:
                fail(f"{path}:{number}: unread line")
        except ValueError:
            fail(f"{path}:{number}: unread line")
    if not header or None in (release["run"], release["total"], release["gate"]) or not release["groups"]:
        fail(f"{path}: no run, total, gate or group records")
    # The end record counts the groups and changes, so that a cut file fails
    if end != (len(release["groups"]), len(release["changes"])):
        fail(f"{path}: no end record that counts its {len(release['groups'])} groups and "
             f"{len(release['changes'])} changes, so the file may be cut short")
    summed = sum(value for _, value, _ in release["groups"])
    if abs(summed - release["total"]) > TOTAL_TOLERANCE_MW:
        fail(f"{path}: the groups add up to {summed:.4f} mW, the file's total is {release['total']:.4f} mW")
    return release


def read_reasons(path):
    if not Path(path).exists():
        fail(f"missing {path}")
    reasons = {}
    header = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if not header:
            if fields != ["change", "reason"]:
                fail(f"{path}:{number}: unexpected header")
            header = True
            continue
        if len(fields) != 2 or not fields[1].strip():
            fail(f"{path}:{number}: unread line")
        reasons[fields[0]] = fields[1].strip()
    if not header:
        fail(f"{path}: no header")
    return reasons


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

UNIT_ORDER = ["u_ingress", "u_cov_acc", "u_sched.u_lane0", "u_sched.u_lane1", "u_sched.u_recip",
              "u_sched.u_update_ctrl", "u_sched.u_weight_ctrl", "u_sched", "u_beam", "u_apb_regs", "u_cdc",
              "memory wrappers", "reset synchronizers", "ports"]


def unit_of(name):
    if name.startswith("u_sched."):
        second = name.split(".")[1]
        for unit in ("u_lane0", "u_lane1", "u_recip", "u_update_ctrl", "u_weight_ctrl"):
            if second == unit or second.startswith(unit + "["):
                return "u_sched." + unit
        return "u_sched"
    first = re.split(r"[.\[]", name)[0]
    if re.match(r"u_(cov|inv)_mem\d|u_wgt_mem", first):
        return "memory wrappers"
    if first in ("u_core_rst", "u_apb_rst"):
        return "reset synchronizers"
    if first in UNIT_ORDER:
        return first
    return None


def classify(name, cell):
    if name.startswith("spare_"):
        return "spare"
    if cell.startswith(PHYSICAL):
        return "physical"
    if cell.startswith("fakeregfile"):
        return "register file"
    if name.startswith("clkbuf") or cell.startswith("ICG"):
        return "clock tree"
    if cell.startswith(("SDFH", "DFFH", "DFFL", "DLL", "DHL", "SDFL", "ASYNC")):
        return "register"
    return "logic"


def attribute_logic(instances, outputs, register_unit):
    """Unit of each logic cell by the registers and outputs its fan-out reaches."""
    sinks = defaultdict(list)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if not net:
                    continue
                if (cell.startswith("fakeregfile") and pin in MACRO_OUTPUTS) or \
                   (not cell.startswith("fakeregfile") and pin in CELL_OUTPUTS):
                    drivers.setdefault(net, name)
                else:
                    sinks[net].append(name)
    logic = {name for name, (cell, _) in instances.items() if classify(name, cell) == "logic"}
    reach = {}
    for start in logic:
        if start in reach:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in reach and not expanded:
                continue
            cell, pins = instances[name]
            nets = [net for pin, names in pins.items() if pin in CELL_OUTPUTS for net in names if net]
            if not expanded:
                reach[name] = None
                stack.append((name, True))
                for net in nets:
                    for sink in sinks.get(net, []):
                        if sink in logic and sink not in reach:
                            stack.append((sink, False))
                continue
            counts = Counter()
            for net in nets:
                if net in outputs:
                    counts["ports"] += 1
                for sink in sinks.get(net, []):
                    if sink in logic:
                        counts.update(reach.get(sink) or {})
                    else:
                        unit = register_unit.get(sink)
                        if unit:
                            counts[unit] += 1
            # Keep the count small: the shares of the three largest units
            reach[name] = Counter(dict(counts.most_common(3)))
    return {name: (counts.most_common(1)[0][0] if counts else "ports") for name, counts in reach.items()}


def clock_gate_of(netlist, drivers, name, pin):
    """The clock gate ahead of a clock pin, through the tree's buffers, or
    None when the pin hangs on the free clock."""
    nets = netlist[name][1].get(pin) or [None]
    net = nets[0]
    for _ in range(64):
        source = drivers.get(net)
        if source is None:
            return None
        cell, pins = netlist[source]
        if cell.startswith("ICG"):
            return source
        if "A" not in pins:
            return None
        net = pins["A"][0]
    fail(f"the clock of {name}/{pin} does not reach a root within 64 cells")


def gate_part(name, macro_gates):
    """Part of a clock gate. A copy by region or by the tree builder is
    counted with the gate it copies."""
    family = name
    while True:
        stripped = REGION_COPY.sub("", TREE_COPY.sub("", family))
        if stripped == family:
            break
        family = stripped
    if name in macro_gates or family in {re.sub(r"\W", "_", gate) for gate in macro_gates}:
        return "register-file gates"
    if SYNTHESIS_FAMILY.match(family):
        return "inferred gates"
    if ALWAYS_FAMILY.match(family):
        return "always-enabled gates"
    return "RTL gates"


def grade_label(period_ps):
    return f"{1e3 / period_ps:.4g} GHz"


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
    return lines


def mw(value):
    return f"{value * 1e3:.3f}"


def signed(value, digits=3):
    return f"{round(value, digits) + 0.0:+.{digits}f}"


def join(items):
    items = list(items)
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def per_grade(results, value):
    """One figure when every grade gives the same, else each with its grade."""
    values = [value(result) for result in results]
    if len(set(values)) == 1:
        return values[0]
    return join(f"{text} at {result['label']}" for text, result in zip(values, results))


def grade_table(results, headers, rows_of, aligns):
    if len(results) == 1:
        return table(headers, rows_of(results[0]), aligns)
    rows = [(result["label"],) + tuple(row) for result in results for row in rows_of(result)]
    return table(["Clock"] + headers, rows, "l" + aligns)


# ----------------------------------------------------------------------------
# One sign-off run
# ----------------------------------------------------------------------------

def analyse(shared, signoff_dir, duty_path, timing_path, run, period_ps):
    netlist, outputs, drivers = shared["netlist"], shared["outputs"], shared["drivers"]
    rtl_name, register_gate, adders = shared["rtl_name"], shared["register_gate"], shared["adders"]
    signoff = Path(signoff_dir)
    for path in (signoff / "report.json", signoff / "power" / "instances.tsv", signoff / "activity" / "activity.tcl",
                 duty_path, timing_path):
        if not Path(path).exists():
            fail(f"missing {path}")
    report = json.loads((signoff / "report.json").read_text())
    if "power" not in report.get("checks", {}) or "power_mw" not in report["checks"]["power"].get("figures", {}):
        fail(f"{signoff / 'report.json'}: no power check with a power_mw figure")
    figures = report["checks"]["power"]["figures"]
    total_mw = figures["power_mw"]["value"]
    power_items = {item["name"]: item["text"] for item in report["checks"]["power"]["items"]}
    instances = shared["instances"][run]
    activity = read_activity(signoff / "activity" / "activity.tcl")
    duty, cycles = read_duty(duty_path)
    flop_slack, enable_slack, enable_paths = read_timing(timing_path)

    clk_rate = activity["clk_core"][0]
    pclk_rate = activity["pclk"][0]

    # Register files
    bus_activity = defaultdict(dict)
    for key, value in activity.items():
        match = re.match(r"(.*\.u_macro)\.(\w+\[\d+\])$", key)
        if match:
            bus_activity[match.group(1)][match.group(2)] = value
    energies = {}
    for library in sorted((signoff / "power").glob("macro*.lib")):
        name, pins = read_macro_energy(library)
        energies[name] = pins
    macros = []
    for name, (cell, internal, switching, leakage, total) in sorted(instances.items()):
        if classify(name, cell) != "register file":
            continue
        if cell not in energies:
            fail(f"no Liberty view of {cell} in {signoff / 'power'}")
        if name not in netlist:
            fail(f"register file {name} is not in the netlist {shared['netlist_path']}")
        # The clock pins from the view; the data pins are the rest of the
        # instance report's internal power, and the bus pins' energy, which
        # the report leaves out, is computed apart
        split = {"rclk": 0.0, "wclk": 0.0}
        rates = {"rclk": 0.0, "wclk": 0.0}
        bus_pins = 0.0
        for pin, (direction, rise, fall) in energies[cell].items():
            single = activity.get(f"{name}.{pin}")
            rate = single[0] if single else 0.0
            rate += sum(value[0] for key, value in bus_activity[name].items() if key.startswith(f"{pin}["))
            watts = rate / 2 * (rise + fall) * 1e-12
            if pin in split:
                split[pin] = watts
                rates[pin] = rate
            elif single is None:
                bus_pins += watts
        split["data"] = internal - split["rclk"] - split["wclk"]
        if split["data"] < 0:
            fail(f"{name}: the clock pins give {split['rclk'] + split['wclk']:.6g} W, more than the instance "
                 f"report's internal {internal:.6g} W")
        ren = activity.get(f"{name}.ren_in")
        wen = activity.get(f"{name}.wen_in")
        if ren is None or wen is None:
            fail(f"{name}: no activity on ren_in or wen_in")
        gates = {pin: clock_gate_of(netlist, drivers, name, pin) for pin in ("rclk", "wclk")}
        for gate in gates.values():
            if gate and gate not in instances:
                fail(f"clock gate {gate} of {name} is not in the instance report")
        macros.append(dict(name=name.split(".")[0], cell=cell, split=split, switching=switching, leakage=leakage,
                           total=total, adder=adders[cell] * 1e-3, ren=ren[1], wen=wen[1], bus_pins=bus_pins,
                           rates=rates, gates=gates))

    # Registers: clock-pin energy a transition, from flops whose data and
    # output never moved in the workload
    static = defaultdict(list)
    for name, (cell, internal, switching, leakage, total) in instances.items():
        if classify(name, cell) != "register":
            continue
        clock = activity.get(f"{name}.CLK", (0.0, 0.0))[0]
        data = activity.get(f"{name}.D", (1.0, 0.0))[0]
        output = activity.get(f"{name}.QN", (1.0, 0.0))[0]
        if clock > 0 and data == 0 and output == 0:
            static[cell].append(internal / clock)
    if not static:
        fail("no flop with still data to measure the clock-pin energy")
    every = statistics.median(value for values in static.values() for value in values)
    clock_energy = {cell: statistics.median(values) for cell, values in static.items() if len(values) >= 3}

    # A register counts as gated when the record puts it behind a clock gate
    # or its RTL clock is a gated one. The enable sets hold every register
    # with an RTL enable on a free RTL clock, gated by synthesis or not, and
    # are what a later release measures a unit's change on.
    gate_load = Counter(gate for name, gate in register_gate.items() if name in instances)
    for gate in gate_load:
        if gate not in instances:
            fail(f"clock gate {gate} of the register record is not in the instance report")
    register_unit = {}
    units = defaultdict(lambda: defaultdict(float))
    gating = defaultdict(lambda: defaultdict(float))
    enable_sets = defaultdict(lambda: defaultdict(float))
    unmatched_names = []
    for name, (cell, internal, switching, leakage, total) in instances.items():
        if classify(name, cell) == "register file":
            register_unit[name] = "memory wrappers"
            continue
        if classify(name, cell) != "register":
            continue
        unit = unit_of(name) or "top"
        register_unit[name] = unit
        clock = activity.get(f"{name}.CLK", (0.0, 0.0))[0]
        energy = clock_energy.get(cell, every)
        clock_pin = min(energy * clock, internal)
        record = units[unit]
        record["count"] += 1
        record["clock_pin"] += clock_pin
        record["data"] += internal - clock_pin + switching
        record["leakage"] += leakage
        record["total"] += total
        gate = register_gate.get(name)
        inferred = bool(gate and INFERRED_GATE.match(gate))
        source = rtl_name.get(name)
        row = duty.get(source) if source else None
        if row is None:
            unmatched_names.append(name)
            gated = gate is not None or clock < 0.999 * min(clk_rate, pclk_rate) or \
                (pclk_rate * 1.001 < clock < 0.999 * clk_rate)
            record["gated" if gated else "ungated"] += 1
            record["inferred" if inferred else "rtl"] += gated
            record["inferred_outside"] += inferred
            continue
        kind, rtl_clock, enable, share = row
        free = rtl_clock in ("clk_core", "pclk")
        if free and enable != "-":
            enabled = enable_sets[unit]
            enabled["bits"] += 1
            enabled["clock_pin"] += clock_pin
            if inferred:
                enabled["gated"] += 1
                enabled.setdefault("gates", Counter())[gate] += 1
        elif inferred:
            record["inferred_outside"] += 1
        if gate or not free:
            record["gated"] += 1
            record["inferred" if inferred else "rtl"] += 1
            continue
        record["ungated"] += 1
        if enable == "-":
            record["no_enable"] += 1
            continue
        candidate = gating[unit]
        candidate["bits"] += 1
        candidate["clock_pin"] += clock_pin
        candidate["saving"] += clock_pin * (1 - share)
        candidate["duty_weighted"] += clock_pin * share
        candidate.setdefault("names", []).append((name, enable))
        slack = flop_slack.get(name)
        if slack is not None:
            candidate["worst_slack"] = min(candidate.get("worst_slack", 1e9), slack)

    # Logic by unit, clock tree by part, leakage by Vt flavour
    logic_unit = attribute_logic(netlist, outputs, register_unit)
    logic = defaultdict(lambda: defaultdict(float))
    macro_gates = {gate for macro in macros for gate in macro["gates"].values() if gate}
    clock_tree = defaultdict(lambda: defaultdict(float))
    leakage_parts = defaultdict(lambda: defaultdict(float))
    physical = defaultdict(float)
    spares = defaultdict(float)
    for name, (cell, internal, switching, leakage, total) in instances.items():
        kind = classify(name, cell)
        # Spare cells are a group of their own, leakage included, since
        # their inputs are tied and they never switch
        if kind == "spare":
            spares["count"] += 1
            spares["power"] += internal + switching + leakage
            continue
        if kind == "physical":
            physical["count"] += 1
            physical["power"] += internal + switching + leakage
            continue
        if kind == "register file":
            part = leakage_parts["register files"]
        else:
            flavour = FLAVOUR.search(cell)
            part = leakage_parts[f"{FLAVOURS[flavour.group(1)]} cells" if flavour else "other cells"]
        part["count"] += 1
        part["leakage"] += leakage
        if kind == "clock tree":
            part = "buffers" if not cell.startswith("ICG") else gate_part(name, macro_gates)
            clock_tree[part]["count"] += 1
            clock_tree[part]["dynamic"] += internal + switching
            clock_tree[part]["leakage"] += leakage
        elif kind == "logic":
            unit = logic_unit.get(name)
            if unit is None:
                fail(f"logic cell {name} is not in the netlist {shared['netlist_path']}")
            part = logic[unit]
            part["count"] += 1
            part["dynamic"] += internal + switching
            part["leakage"] += leakage

    # Totals by group, checked against sign-off's figure
    groups = []
    for macro in macros:
        groups.append((f"{macro['name']} ``rclk``", macro["split"]["rclk"], None))
        groups.append((f"{macro['name']} ``wclk``", macro["split"]["wclk"], None))
        groups.append((f"{macro['name']} data pins and outputs", macro["split"]["data"] + macro["switching"], None))
    groups.append(("clock tree buffers", clock_tree["buffers"]["dynamic"], int(clock_tree["buffers"]["count"])))
    for part in GATE_PARTS:
        if clock_tree[part]["count"]:
            groups.append((GATE_GROUPS[part], clock_tree[part]["dynamic"], int(clock_tree[part]["count"])))
    for unit in UNIT_ORDER + ["top"]:
        if unit in units:
            groups.append((f"registers, {unit}", units[unit]["clock_pin"] + units[unit]["data"],
                           int(units[unit]["count"])))
    for unit in UNIT_ORDER + ["top"]:
        if unit in logic:
            groups.append((f"logic, {unit}", logic[unit]["dynamic"], int(logic[unit]["count"])))
    for part in ("register files", "SLVT cells", "LVT cells", "RVT cells", "other cells"):
        if part in leakage_parts:
            groups.append((f"leakage, {part}", leakage_parts[part]["leakage"], int(leakage_parts[part]["count"])))
    groups.append(("register files' fixed adder", sum(macro["adder"] for macro in macros), len(macros)))
    if spares["count"]:
        groups.append(("spare cells", spares["power"], int(spares["count"])))
    if physical["power"]:
        groups.append(("filler, tap and decap cells", physical["power"], int(physical["count"])))
    summed = sum(value for _, value, _ in groups)
    if abs(summed * 1e3 - total_mw) > TOTAL_TOLERANCE_MW:
        fail(f"run {run}: the groups add up to {summed * 1e3:.4f} mW, sign-off gives {total_mw:.4f} mW")

    # ------------------------------------------------------------------------
    # Candidates: what is still on a free clock
    # ------------------------------------------------------------------------

    def set_gate_power(enabled):
        # A gate that serves registers of more than one unit is shared by
        # its register count
        used = enabled.get("gates", Counter())
        return sum(instances[gate][4] * count / gate_load[gate] for gate, count in used.items())

    icg_cost = [row[4] for row in instances.values() if row[0].startswith("ICG")]
    gate_cost = statistics.median(icg_cost) if icg_cost else 0.0
    candidates = []
    pin_rows = []
    for macro in macros:
        for pin, share, enable in (("rclk", macro["ren"], "ren_in"), ("wclk", macro["wen"], "wen_in")):
            if macro["gates"][pin]:
                continue
            saving = macro["split"][pin] * (1 - share) - gate_cost
            slack = enable_slack.get(f"{macro['name']}.u_macro/{enable}")
            path = enable_paths.get(f"{macro['name']}.u_macro/{enable}", [])
            capture = path[[index for index, line in enumerate(path) if "data arrival time" in line][0]:] \
                if any("data arrival time" in line for line in path) else []
            buffers = [line for line in capture if re.search(r"clkbuf\S*/Y", line)]
            latency = None
            for line in capture:
                match = re.match(rf"\s*[-0-9.]+\s+([-0-9.]+)\s+\^ {re.escape(macro['name'])}\.u_macro/{pin}", line)
                if match:
                    latency = float(match.group(1)) - period_ps
            pin_rows.append((f"{macro['name']} ``{pin}``", f"{share * 100:.2f}", mw(macro["split"][pin]), mw(saving),
                             "-" if slack is None else f"{slack:.1f}",
                             "-" if latency is None else f"{latency:.1f}", len(buffers)))
            candidates.append(dict(key=f"{macro['name']}/{pin}", saving=saving, power=macro["split"][pin],
                                   gate_power=0.0, flops=0, gated=0, gates=1,
                                   text=f"gate ``{pin}`` of {macro['name']} on ``{enable.split('_')[0]}``"))

    unit_rows = []
    for unit in UNIT_ORDER + ["top"]:
        if unit not in gating:
            continue
        candidate = gating[unit]
        enables = len({enable for _, enable in candidate["names"]})
        weighted = candidate["duty_weighted"] / candidate["clock_pin"] if candidate["clock_pin"] else 0.0
        saving = candidate["saving"] - enables * gate_cost
        unit_rows.append((unit, int(candidate["bits"]), enables, f"{weighted * 100:.1f}", mw(candidate["clock_pin"]),
                          mw(candidate["saving"]), mw(saving),
                          "-" if "worst_slack" not in candidate else f"{candidate['worst_slack']:.1f}"))
        enabled = enable_sets[unit]
        candidates.append(dict(key=f"{unit}/enables", saving=saving, power=enabled["clock_pin"],
                               gate_power=set_gate_power(enabled), flops=int(enabled["bits"]),
                               gated=int(enabled["gated"]), gates=enables,
                               text=f"gate the ungated enable registers of {unit} "
                                    f"({enables} {'enable' if enables == 1 else 'enables'})"))
    ranked = sorted(candidates, key=lambda item: (item["saving"], item["text"]), reverse=True)

    return dict(run=run, period_ps=period_ps, label=grade_label(period_ps), total_mw=total_mw, figures=figures,
                power_items=power_items, instances=instances, clk_rate=clk_rate, cycles=cycles, macros=macros,
                clock_energy=clock_energy, every=every, units=units, unmatched_names=unmatched_names, logic=logic,
                clock_tree=clock_tree, groups=groups, summed=summed, gate_cost=gate_cost, icg_count=len(icg_cost),
                gate_load=gate_load, gating=gating, enable_sets=enable_sets, set_gate_power=set_gate_power,
                pin_rows=pin_rows, unit_rows=unit_rows, ranked=ranked)


# ----------------------------------------------------------------------------
# Earlier release's changes, measured
# ----------------------------------------------------------------------------

def measure(result, before, reasons, arguments):
    compared = []
    missing = []
    instances, macros, enable_sets = result["instances"], result["macros"], result["enable_sets"]
    by_macro = {macro["name"]: macro for macro in macros}
    for key, change in sorted(before["changes"].items(), key=lambda item: (item[1]["saving"], item[1]["text"]),
                              reverse=True):
        where, _, what = key.rpartition("/")
        if what in ("rclk", "wclk"):
            if where not in by_macro:
                fail(f"{arguments.before}: change {key} names a register file that is not in this run")
            gate = by_macro[where]["gates"][what]
            now = by_macro[where]["split"][what]
            gate_power = instances[gate][4] if gate else 0.0
            gates, flops, gated = int(gate is not None), None, None
            made = gate is not None
        elif what == "enables":
            if where not in enable_sets:
                fail(f"{arguments.before}: change {key} names a unit with no enable registers in this run")
            enabled = enable_sets[where]
            now = enabled["clock_pin"]
            gate_power = result["set_gate_power"](enabled)
            gates, flops, gated = len(enabled.get("gates", {})), int(enabled["bits"]), int(enabled["gated"])
            made = gated > change["gated"]
        else:
            fail(f"{arguments.before}: change {key} is neither a register-file clock pin nor a unit's enables")
        measured = (change["power"] - now * 1e3 - (gate_power * 1e3 - change["gate_power"])) if made else None
        estimate = change["saving"]
        differs = measured is not None and abs(measured - estimate) > REASON_SHARE * abs(estimate)
        compared.append(dict(key=key, change=change, now=now, gate_power=gate_power, gates=gates, flops=flops,
                             gated=gated, measured=measured, differs=differs))
        if differs and reasons.get(key, UNWRITTEN) == UNWRITTEN:
            missing.append(f"change {key} saved {measured:.3f} mW against an estimate of {estimate:.3f} mW "
                           f"({(measured - estimate) / abs(estimate) * 100:+.0f}%), and "
                           f"{arguments.reasons} gives no reason")
    unknown = sorted(set(reasons) - set(before["changes"]))
    if unknown:
        fail(f"{arguments.reasons}: reasons for changes that {arguments.before} does not rank: {', '.join(unknown)}")
    if missing and not arguments.draft:
        for line in missing:
            print(line)
        fail(f"{len(missing)} of the changes missed the estimate by more than {REASON_SHARE * 100:.0f}% "
             "without a reason")
    return compared, missing


def write_release(path, result, commit):
    rows = [RELEASE_HEADER, ["run", result["run"], "-", "-", "-", "-", "-", "-", commit],
            ["total", "-", f"{result['total_mw']:.6f}", "-", "-", "-", "-", "-", "sign-off's power check"],
            ["gate", "-", f"{result['gate_cost'] * 1e3:.6f}", "-", "-", "-", "-", "-", "median clock gate"]]
    rows += [["group", "-", f"{value * 1e3:.6f}", "-", "-", "-" if count is None else str(count), "-", "-", label]
             for label, value, count in result["groups"]]
    rows += [["change", item["key"], f"{item['power'] * 1e3:.6f}", f"{item['gate_power'] * 1e3:.6f}",
              f"{item['saving'] * 1e3:.6f}", str(item["flops"]), str(item["gated"]), str(item["gates"]),
              item["text"]] for item in result["ranked"]]
    rows += [["end", "-", "-", "-", "-", str(len(result["groups"])), "-", str(len(result["ranked"])),
              "counts of groups and changes"]]
    lines = [f"# generated by flow/power_baseline.py (make power-release) from run {result['run']}, "
             f"sources {commit}; do not edit"]
    lines += ["\t".join(row) for row in rows]
    Path(path).write_text("\n".join(lines) + "\n")
    print(f"POWER BASELINE: {len(result['groups'])} groups and {len(result['ranked'])} changes written to {path}")


# ----------------------------------------------------------------------------
# Notes on the comparison
# ----------------------------------------------------------------------------

# A figure of the notes is a decimal number, or a whole number of three
# digits or more, other than a release or section number
FIGURE = re.compile(r"(?<![\w.\-])[-+]?(\d+(?:\.\d+)?)(?![\w.\-]*\w)")
NOT_FIGURE = re.compile(r"\b(release|releases|section|sections)\s+\d+(?:\.\d+)*(?:\s+and\s+\d+(?:\.\d+)*)?", re.I)


def read_notes(path):
    """The paragraphs of the notes, without their banner."""
    lines = Path(path).read_text().splitlines()
    while lines and (lines[0].startswith("..") or not lines[0].strip()):
        lines.pop(0)
    if not lines:
        fail(f"{path}: no paragraph")
    return "\n".join(lines).strip()


def unfounded_figures(notes, document):
    """Figures of the notes that the document does not give."""
    given = set(FIGURE.findall(document))
    quoted = FIGURE.findall(NOT_FIGURE.sub("", notes))
    return sorted({figure for figure in quoted if ("." in figure or len(figure) >= 3) and figure not in given})


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def heading(number, title):
    text = f"{number}. {title}"
    return [text, "=" * len(text), ""]


def document(arguments, results, adders, before, compared, reasons, notes):
    first = results[0]
    runs = join(result["run"] for result in results)
    several = len(results) > 1
    lines = [
        "..  " + "=" * 74,
        "..  power.rst    Workload power baseline of the block",
        "..  " + "=" * 74,
        f"..  generated by flow/power_baseline.py (make power-baseline) from {'runs' if several else 'run'} "
        f"{runs}; do not edit",
        "",
        "=" * 30,
        "Libourne-BF power baseline",
        "=" * 30,
        "",
    ]
    number = 0

    # Workload power
    number += 1
    lines += heading(number, "Workload power")
    if several:
        draws = join(f"{result['total_mw']:.3f} mW at {result['label']} (run {result['run']})" for result in results)
        checks = join(f"\"{result['power_items'].get('total', 'no total item')}\" at {result['label']}"
                      for result in results)
        lines += [f"At the workload, the block draws {draws}. The runs are of one layout, with sources "
                  f"``{arguments.commit}``, and their figures are those of sign-off's power checks, {checks}."]
    else:
        lines += [f"The block draws {first['total_mw']:.3f} mW at the workload (run {first['run']}, sources "
                  f"``{arguments.commit}``). The figure is sign-off's power check: "
                  f"{first['power_items'].get('total', 'no total item')}."]
    lines[-1] += (f" {'Each' if several else 'It'} is the power of the routed layout with extracted parasitics and "
                  "the activity of the workload "
                  "test, run without cell delays, so glitch power is left out. The register files have a typical "
                  "view and no layout. Their power is what their Liberty view states plus the fixed adder of the "
                  "specification "
                  f"({', '.join(f'{cell} {value} mW' for cell, value in sorted(adders.items()))} each), so every "
                  "register-file figure below is an estimate.")
    for result in results:
        figures = result["figures"]
        if "workload_ns" in figures and "workload_energy_nj" in figures:
            lines[-1] += (f" At {result['label']}, ``clk_core`` runs at {result['period_ps'] / 1e3:g} ns and the "
                          f"workload lasts {figures['workload_ns']['value']:.1f} ns, in which the block takes "
                          f"{figures['workload_energy_nj']['value']:.1f} nJ.")
    lines += ["",
              "The groups are listed in the following table. Dynamic power (internal and switching) and leakage "
              f"are given apart, and the groups add up to the total within {TOTAL_TOLERANCE_MW} mW. A register's "
              "dynamic power is split into its clock pin and the rest (data, output and its net) in section 3. "
              "The cells column counts the buffers, gates, flops or cells of a group."]
    if len(results) == 2:
        lines[-1] += (f" The ratio is the group's power at {results[1]['label']} over its power at "
                      f"{results[0]['label']}, and the ratio of the clock frequencies is "
                      f"{results[0]['period_ps'] / results[1]['period_ps']:.3f}.")
    lines += [""]
    headers = ["Group", "Cells"]
    for result in results:
        headers += [f"{result['label']} (mW)" if several else "Power (mW)",
                    f"{result['label']} share (%)" if several else "Share (%)"]
    if len(results) == 2:
        headers += ["Ratio"]
    rows = []
    for index, (label, _, count) in enumerate(first["groups"]):
        row = [label, "-" if count is None else count]
        for result in results:
            value = result["groups"][index][1]
            row += [mw(value), f"{value * 1e3 / result['total_mw'] * 100:.1f}"]
        if len(results) == 2:
            low, high = (result["groups"][index][1] for result in results)
            row += ["-" if abs(low) < 0.5e-6 else f"{high / low:.3f}"]
        rows.append(row)
    totals = ["total", "-"]
    for result in results:
        totals += [f"{result['total_mw']:.3f}", "100.0"]
    if len(results) == 2:
        totals += [f"{results[1]['total_mw'] / results[0]['total_mw']:.3f}"]
    rows.append(totals)
    lines += table(headers, rows, "l" + "r" * (len(headers) - 1))
    lines += [""]
    if several:
        lines += ["The sections that follow give the figures of each frequency in rows of their own, marked in "
                  "the clock column.", ""]

    # Register files
    number += 1
    lines += heading(number, "Register files")
    lines += ["Each register-file clock pin draws the energy of its Liberty view on every edge that reaches it, "
              "whether or not the port reads or writes, so most of a register file's power comes from the two "
              "clock pins. The split of each register file's Liberty power is given in the following table. The "
              "clock-pin figures are the view's energies times the pins' toggle rates in the workload, and the "
              "data figure is the rest of the instance report's dynamic power (the ``ren_in`` and ``wen_in`` "
              "pins and the output nets). The view also gives the address and data buses an energy on every "
              "transition, which the instance report does not count. That energy is given apart in the last "
              "column and is not in the total. The duty is the share of workload time with ``ren`` or ``wen`` "
              "high, from the static probability of the pin in the workload's activity. The enables are "
              "launched by ``clk_core`` registers, so this is also the share of ``clk_core`` cycles.", ""]

    def macro_rows(result):
        return [(macro["name"], macro["cell"], mw(macro["split"]["rclk"]), mw(macro["split"]["wclk"]),
                 mw(macro["split"]["data"] + macro["switching"]), mw(macro["leakage"]), mw(macro["total"]),
                 f"{macro['adder'] * 1e3:.1f}", f"{macro['ren'] * 100:.2f}", f"{macro['wen'] * 100:.2f}",
                 mw(macro["bus_pins"])) for macro in result["macros"]]

    lines += grade_table(results, ["Instance", "View", "rclk (mW)", "wclk (mW)", "Data (mW)", "Leakage (mW)",
                                   "Liberty (mW)", "Adder (mW)", "ren (%)", "wen (%)", "Buses (mW)"],
                         macro_rows, "llrrrrrrrrr")
    lines += ["",
              "The clock of each pin is listed in the following table. A pin is gated when the routed netlist "
              "has a clock gate ahead of it, directly or through clock-tree buffers. The toggle rate is the "
              "pin's rate in the workload as a share of ``clk_core``'s, so a gated pin runs close to its "
              "enable's duty and an ungated one at 100%. The gate's power is its total in the instance report, "
              "including the switching of the gated clock net, and is counted with the clock gates in "
              "section 1.", ""]

    def pin_rows(result):
        rows = []
        for macro in result["macros"]:
            for pin, share in (("rclk", macro["ren"]), ("wclk", macro["wen"])):
                gate = macro["gates"][pin]
                rows.append((f"{macro['name']} ``{pin}``", f"``{gate}``" if gate else "none", f"{share * 100:.2f}",
                             f"{macro['rates'][pin] / result['clk_rate'] * 100:.2f}", mw(macro["split"][pin]),
                             mw(result["instances"][gate][4]) if gate else "-"))
        return rows

    lines += grade_table(results, ["Clock pin", "Clock gate", "Enable duty (%)", "Toggle rate (%)", "Pin (mW)",
                                   "Gate (mW)"], pin_rows, "llrrrr")
    lines += [""]

    # Clock tree and registers
    number += 1
    lines += heading(number, "Clock tree and registers")
    parts = [part for part in GATE_PARTS if any(result["clock_tree"][part]["count"] for result in results)]
    lines += ["The clock tree is every ``clkbuf`` cell that the tree builder placed and every clock gate, of "
              "``clk_core`` and ``pclk``. The gates are counted in parts: those ahead of the register-file clock "
              "pins, those written in the RTL of the units (lanes, ``lbf_cov_acc`` and the weight engine), and "
              "those that synthesis put in place of the enable multiplexers of registers (named "
              "``clockgate$_N``)"]
    if "always-enabled gates" in parts:
        lines[-1] += (", with the always-enabled gates (named ``leafgate_N``, enable tied high) that put the "
                      "ungated flops behind a gate like every other leaf")
    lines[-1] += (". A copy of a gate, which the layout names after the gate with ``_region_N`` or ``clone_N_``, "
                  "is counted with the gate it copies. Their power is given in the following table.")
    lines += [""]
    def part_rows(result):
        tree = result["clock_tree"]
        return [(part, int(tree[part]["count"]), mw(tree[part]["dynamic"]), mw(tree[part]["leakage"]))
                for part in ["buffers"] + parts]

    lines += grade_table(results, ["Part", "Cells", "Dynamic (mW)", "Leakage (mW)"], part_rows, "lrrr")
    lines += [""]
    def energy_text(result):
        energies = ", ".join(f"{cell} {value * 1e15:.3f} fJ" for cell, value in sorted(result["clock_energy"].items()))
        return f"{energies}, other flops taking the median of all such flops, {result['every'] * 1e15:.3f} fJ"

    text = ("The clock-pin power of a flop is its energy per clock transition times the toggle rate of its clock "
            "pin. The energy is measured on the flops whose data and output never moved in the workload, whose "
            "internal power is then their clock pin's alone")
    if len({energy_text(result) for result in results}) > 1:
        text += ". " + " ".join(f"At {result['label']} the energies are {energy_text(result)}." for result in results)
    else:
        text += f" ({energy_text(first)})."
    lines += [text]
    lines[-1] += (" The registers of each unit are listed in the following table. A register is gated when the "
                  "synthesis register record puts it behind a clock gate, or when its RTL clock is the output of one "
                  "of the RTL gates. The inferred column counts the registers behind a gate of synthesis.")
    if "always-enabled gates" in parts:
        lines[-1] += " A flop behind an always-enabled gate counts as ungated."
    lines += [""]

    def unit_rows(result):
        rows = []
        for unit in UNIT_ORDER + ["top"]:
            if unit not in result["units"]:
                continue
            record = result["units"][unit]
            rows.append((unit, int(record["count"]), int(record["rtl"]), int(record["inferred"]),
                         int(record["ungated"]), mw(record["clock_pin"]), mw(record["data"]), mw(record["leakage"])))
        return rows

    lines += grade_table(results, ["Unit", "Flops", "RTL gate", "Inferred gate", "Ungated", "Clock pins (mW)",
                                   "Data (mW)", "Leakage (mW)"], unit_rows, "lrrrrrrr")
    unmatched = [f"# run {result['run']}\n" + "".join(f"{name}\n" for name in sorted(result["unmatched_names"]))
                 for result in results]
    Path(arguments.out).with_suffix(".unmatched.txt").write_text("".join(unmatched))
    count = per_grade(results, lambda result: str(len(result["unmatched_names"])))
    lines += ["", f"Of the flops, {count} have no register of the same name in the elaborated RTL. They are "
              "counted as gated when the register record puts them behind a gate or their clock pin toggles "
              "slower than its clock, and ungated otherwise. Their names are written beside the build's copy of "
              "this file."]
    outside = per_grade(results, lambda result: str(int(sum(record["inferred_outside"]
                                                            for record in result["units"].values()))))
    if outside != "0":
        lines += ["", f"Of the registers behind an inferred gate, {outside} have no RTL enable on a free clock in "
                  "the enable simulation, or no RTL name, so they are in no unit's enable set."]
    lines += [""]

    # Logic
    number += 1
    lines += heading(number, "Logic")
    lines += ["Logic cells keep no unit in the flat netlist, so each is given to the unit whose registers its "
              "fan-out reaches most often, counted through the logic that follows it. Repair and hold buffers "
              "are counted with the unit that they serve. The result is given in the following table.", ""]
    def logic_rows(result):
        logic = result["logic"]
        return [(unit, int(logic[unit]["count"]), mw(logic[unit]["dynamic"]), mw(logic[unit]["leakage"]))
                for unit in UNIT_ORDER + ["top"] if unit in logic]

    lines += grade_table(results, ["Unit", "Cells", "Dynamic (mW)", "Leakage (mW)"], logic_rows, "lrrr")
    lines += [""]

    if arguments.ranked:
        number = ranked_sections(lines, number, first)
    else:
        number = duty_section(lines, number, results)

    # Earlier release beside this run
    if before:
        name = before["run"]
        before_groups = {label: (value, count) for label, value, count in before["groups"]}
        now_labels = [label for label, _, _ in first["groups"]]
        labels = now_labels + [label for label, _, _ in before["groups"] if label not in now_labels]
        number += 1
        lines += heading(number, f"Against run {name}")
        draws = join(f"{result['total_mw']:.3f} mW" + (f" at {result['label']}" if several else "")
                     for result in results)
        lines += [f"The block draws {draws} against {before['total']:.3f} mW in run {name} (sources "
                  f"``{before['commit']}``), whose figures are read from ``{arguments.before}``. The groups of "
                  f"run {name} and of {'each grade' if several else 'this run'} are set side by side in the "
                  "following table. Each change is the later figure less the earlier one. A group or a count that "
                  "one run lacks is shown as a dash.", ""]
        headers = ["Group", f"Cells, {name}", "Cells", f"{name} (mW)"]
        for result in results:
            headers += [f"{result['label']} (mW)" if several else "This run (mW)",
                        f"Change at {result['label']} (mW)" if several else "Change (mW)"]
        rows = []
        for label in labels:
            old, old_count = before_groups.get(label, (None, None))
            index = now_labels.index(label) if label in now_labels else None
            count = first["groups"][index][2] if index is not None else None
            row = [label, "-" if old_count is None else old_count, "-" if count is None else count,
                   "-" if old is None else f"{old:.3f}"]
            for result in results:
                new = result["groups"][index][1] if index is not None else None
                row += ["-" if new is None else mw(new), signed((new or 0.0) * 1e3 - (old or 0.0))]
            rows.append(row)
        row = ["total", "-", "-", f"{before['total']:.3f}"]
        for result in results:
            row += [f"{result['total_mw']:.3f}", signed(result["total_mw"] - before["total"])]
        rows.append(row)
        lines += table(headers, rows, "l" + "r" * (len(headers) - 1))
        lines += [""]
        if not arguments.ranked:
            lines += [f"This baseline ranks no change and measures none of those that run {name} ranked. With "
                      "``POWER_RANKED=1`` at one grade, ``make power-baseline`` also estimates the changes still "
                      "open and measures those of the earlier run against their estimates.", ""]
        if notes:
            lines += [notes, ""]
        if arguments.ranked:
            ranked_comparison(lines, name, before, compared, reasons, first, arguments)
    return lines


def duty_section(lines, number, results):
    """Registers whose enable no clock gate takes, with the enable's duty."""
    number += 1
    lines += heading(number, "Enable duty")
    cycles = join(f"{result['cycles'].get('clk_core', 0)} ``clk_core`` cycles at {result['label']}"
                  if len(results) > 1 else f"{result['cycles'].get('clk_core', 0)} ``clk_core`` cycles"
                  for result in results)
    lines += ["The registers with an RTL enable on a free clock that no gate of synthesis or of the RTL serves are "
              "listed by unit in the following table. The enable duty of each register comes from a simulation of "
              "the workload test on the elaborated RTL (``flow/power_enables.py``), with ``clk_core`` at the "
              f"period of the sign-off run, over {cycles}. The idle share is each register's clock-pin power "
              "times the share of cycles with its enable low. The slack is the worst setup slack at those "
              "registers' data pins, at the slow corner in mode func, which the enable feeds through a "
              "multiplexer."]
    if any(result["clock_tree"]["always-enabled gates"]["count"] for result in results):
        lines[-1] += " A register behind an always-enabled gate is listed, since that gate passes every edge."
    lines += [""]
    if any(result["unit_rows"] for result in results):
        lines += grade_table(results, ["Unit", "Flops", "Enables", "Duty (%)", "Clock pins (mW)", "Idle share (mW)",
                                       "Data slack (ps)"],
                             lambda result: [row[:6] + row[7:] for row in result["unit_rows"]], "lrrrrrr")
    else:
        lines += ["No register with an enable is left on a free clock."]
    lines += [""]
    return number


def ranked_sections(lines, number, result):
    """Clock gating still open and the ranked changes, of one run."""
    clock_tree, gate_load, pin_rows, unit_rows = (result[key] for key in ("clock_tree", "gate_load", "pin_rows",
                                                                           "unit_rows"))
    ranked, gate_cost, total_mw, gating = result["ranked"], result["gate_cost"], result["total_mw"], result["gating"]
    number += 1
    lines += heading(number, "Clock gating")
    lines += ["The estimates below take off the power of one clock gate at ``clk_core`` for each enable "
              f"({gate_cost * 1e6:.1f} uW, the median of the block's {result['icg_count']} gates in this run). They "
              "leave out the clock-tree buffers that a gate would also stop."]
    if clock_tree["inferred gates"]["count"]:
        inferred_load = [count for gate, count in gate_load.items() if INFERRED_GATE.match(gate)]
        lines[-1] += (f" Synthesis put one gate per {statistics.mean(inferred_load):.1f} registers on average in "
                      "this run, so an enable that feeds more registers than that takes more than one gate.")
    lines += [""]
    if pin_rows:
        lines += ["A clock gate ahead of a register-file clock pin, enabled by ``ren`` or ``wen``, would stop the "
                  "pin in the cycles in which the port is idle. The pins still on the free clock are listed in the "
                  "following table. The estimate is the pin's power times the idle share, less one gate.", ""]
        lines += table(["Clock pin", "Enable duty (%)", "Now (mW)", "Saving (mW)", "Enable slack (ps)",
                        "Clock arrival (ps)", "Tree levels"], pin_rows, "lrrrrrr")
        lines += ["",
                  "The enable slack is the setup slack of ``ren_in`` or ``wen_in`` at the register file, at the "
                  "slow corner in mode func. The clock arrival is that of the pin's clock edge, and the tree "
                  "levels are the buffers ahead of it. A gate must see its enable before the rising edge reaches "
                  "it, one level above the pin, and its own delay then lengthens the pin's clock path. Expect the "
                  "enable's slack to fall by the gate's delay and setup and by the delay of the leaf level above "
                  "it, some 60 to 100 ps at the slow corner, against the slack in the table. The tree builder then "
                  "balances the gated pins against the flops with one more level on their path. The enables pass "
                  "hold buffers, which the register files' 50 ps hold time needed, and a gate's enable has a hold "
                  "check of its own.", ""]
    else:
        lines += ["Every register-file clock pin is behind a clock gate in this run (section 2), so no pin is left "
                  "to gate.", ""]

    lines += ["The registers with an RTL enable that no clock gate serves are listed by unit in the following "
              "table. The enable duty of each register comes from a simulation of the workload test on the "
              f"elaborated RTL (``flow/power_enables.py``, {result['cycles'].get('clk_core', 0)} ``clk_core`` "
              "cycles). The idle share column is each register's clock-pin power times its idle share, before the "
              "cost of the gates. "
              "The slack is the worst setup slack at those registers' data pins, which the enable feeds through "
              "a multiplexer.", ""]
    if unit_rows:
        lines += table(["Unit", "Flops", "Enables", "Duty (%)", "Clock pins (mW)", "Idle share (mW)",
                        "Less gates (mW)", "Data slack (ps)"], unit_rows, "lrrrrrrr")
    else:
        lines += ["No register with an enable is left on a free clock."]
    lines += [""]

    pin_savings = [item["saving"] for item in ranked if item["key"].endswith(("/rclk", "/wclk"))
                   and item["saving"] > 0.1e-3]
    number += 1
    lines += heading(number, "Ranked changes")
    lines += ["The changes still open are ranked by their estimated saving at the workload in the following "
              "table. A negative figure means the gates would cost more than they save."]
    if pin_savings:
        lines[-1] += (f" The {len(pin_savings)} register-file clock pins whose port is idle most of the time would "
                      f"save {sum(pin_savings) * 1e3:.1f} mW together, "
                      f"{sum(pin_savings) * 1e3 / total_mw * 100:.0f}% of the block's power at the workload.")
    lines += [""]
    rows = [(rank, item["text"], f"{item['saving'] * 1e3:.3f}") for rank, item in enumerate(ranked, 1)]
    lines += table(["Rank", "Change", "Saving (mW)"], rows, "rlr") if rows else ["No change is left to rank."]
    lines += [""]

    # What the open changes need
    number += 1
    lines += heading(number, "What the changes need")
    if pin_rows:
        lines += ["A clock gate ahead of each register-file clock pin goes into the SRAM wrappers of ``rtl/lib``, "
                  "as an ``lbf_clock_gate`` (a library gate whose test enable is ``scan_en``) for ``rclk`` enabled "
                  "by ``ren`` and one for ``wclk`` enabled by ``wen``. The register files act only on a clock edge "
                  "with their enable high, so the function is unchanged, and the window read port, which reads "
                  "through ``ren``, keeps working with the stream stopped. The constraints need no exception, since "
                  "the gate's enable is timed by the library's clock-gating checks. The tree builder must hang the "
                  "gated pins below their gates and balance them against the flops within the insertion and skew "
                  "targets, and the clock check must count the pins behind the gates. The testbench runs as it is. "
                  "The equivalence check must read the library gates as enables, and the four-state, scan-flush "
                  "and sign-off power checks show what the gates change.", ""]
    paying = sorted((item for item in ranked if item["key"].endswith("/enables") and item["saving"] > 0),
                    key=lambda item: item["saving"], reverse=True)
    if paying:
        named = join(f"``{item['key'].split('/')[0]}``" for item in paying[:3])
        tight = sorted((gating[item["key"].split("/")[0]]["worst_slack"], item["key"].split("/")[0])
                       for item in paying if "worst_slack" in gating[item["key"].split("/")[0]])
        lines += ["Gating the ungated registers with an enable takes a clock gate for each enable that feeds "
                  "enough bits, inferred by synthesis or written into the units, with ``scan_en`` as the test "
                  f"enable. The units that would save most are {named}. "
                  + (f"The data slack of ``{tight[0][1]}`` ({tight[0][0]:.1f} ps) is the smallest of them, so its "
                     "gates must sit close to the registers. " if tight else "")
                  + "Every new gate adds a branch that the tree builder balances against the free ones, which "
                  "costs skew, and the equivalence, four-state and scan-flush checks apply to it. The figures are "
                  "estimates at the workload. They leave out the clock-tree buffers that a gate also stops and the "
                  "multiplexers that it replaces, and each change must be measured again by sign-off's power "
                  "check.", ""]
    else:
        lines += ["No open change saves power at the workload.", ""]
    return number


def ranked_comparison(lines, name, before, compared, reasons, result, arguments):
    """The earlier run's changes, measured against their estimates."""
    clock_tree = result["clock_tree"]
    before_groups = {label: value for label, value, _ in before["groups"]}
    lines += [f"The changes that run {name} ranked are measured in the following table, named by the key of "
              f"``{arguments.reasons}``. For a register-file pin, the measured saving is the pin's power in run "
              f"{name}, less its power in this run, less the power of the gate now ahead of it. For a unit, it "
              "is the clock-pin power of the unit's enable registers (those with an RTL enable on a free RTL "
              f"clock, gated or not) in run {name}, less their clock-pin power in this run, less the growth in "
              "the power of the inferred gates that serve them. A gate that serves registers of more than one "
              "unit is shared by its register count. A gate's power includes the switching of its gated clock "
              "net, which in an ungated tree is counted with the leaf buffer that drives it. The flops column "
              "gives how many of the enable registers are behind an inferred gate. A change counts as made "
              f"when the pin has a gate, or when more of the unit's registers are gated than in run {name}. "
              "The clock-tree buffers are measured in a row of their own, with no estimate, as the group's "
              "change between the runs. The difference is the measured saving less the estimate, as a share "
              f"of the estimate, and every change made that differs by more than {REASON_SHARE * 100:.0f}% "
              "needs a written reason.", ""]
    rows = []
    for item in compared:
        change = item["change"]
        flops = "-" if item["flops"] is None else f"{item['gated']} of {item['flops']}"
        if item["flops"] is not None and (item["flops"] != change["flops"] or change["gated"]):
            flops += f" (was {change['gated']} of {change['flops']})"
        rows.append((item["key"], flops, change["gates"], item["gates"], f"{change['power']:.3f}",
                     mw(item["now"]), f"{round(item['gate_power'] * 1e3 - change['gate_power'], 3) + 0.0:.3f}",
                     f"{change['saving']:.3f}",
                     "not made" if item["measured"] is None else f"{item['measured']:.3f}",
                     "-" if item["measured"] is None else
                     signed((item["measured"] - change["saving"]) / abs(change["saving"]) * 100, 0)))
    old_buffers = before_groups.get("clock tree buffers")
    if old_buffers is None:
        fail(f"{arguments.before}: no clock tree buffers group")
    rows.append(("clock tree buffers", "-", "-", "-", f"{old_buffers:.3f}", mw(clock_tree["buffers"]["dynamic"]),
                 "-", "-", f"{old_buffers - clock_tree['buffers']['dynamic'] * 1e3:.3f}", "-"))
    lines += table(["Change", "Flops gated", "Gates estimated", "Gates", f"{name} (mW)", "This run (mW)",
                    "Added gates (mW)", "Estimate (mW)", "Measured (mW)", "Difference (%)"], rows, "lrrrrrrrrr")
    lines += [""]
    differing = [item for item in compared if item["differs"]]
    if differing:
        if len(differing) == 1:
            lines += [f"The reason for the change that differs from its estimate by more than "
                      f"{REASON_SHARE * 100:.0f}% is given in the following table.", ""]
        else:
            lines += [f"The reasons for the {len(differing)} changes that differ from their estimate by more "
                      f"than {REASON_SHARE * 100:.0f}% are given in the following table.", ""]
        rows = [(item["key"], reasons.get(item["key"], UNWRITTEN)) for item in differing]
        lines += table(["Change", "Reason"], rows, "ll")
    else:
        lines += [f"Every change made is within {REASON_SHARE * 100:.0f}% of its estimate."]
    lines += [""]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the power baseline from sign-off runs of one layout.")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--period-ps", type=float, action="append", required=True,
                        help="clk_core period of a grade; the options below are given once for each grade")
    parser.add_argument("--signoff", action="append", required=True, help="sign-off output folder of the run")
    parser.add_argument("--duty", action="append", required=True)
    parser.add_argument("--timing", action="append", required=True)
    parser.add_argument("--run", action="append", required=True, help="name of the run in the run table")
    parser.add_argument("--out", help="the document")
    parser.add_argument("--release-out", help="groups and ranked changes of the run, for a later --before")
    parser.add_argument("--before", help="groups and ranked changes of an earlier release")
    parser.add_argument("--notes", help="paragraphs on the comparison with --before, set after its table")
    parser.add_argument("--ranked", action="store_true",
                        help="estimate the changes still open, and measure those of --before")
    parser.add_argument("--reasons", help="written reasons for the changes that missed their estimate")
    parser.add_argument("--draft", action="store_true",
                        help="write the document even when a reason is missing; the script still fails")
    arguments = parser.parse_args()
    grades = list(zip(arguments.period_ps, arguments.signoff, arguments.duty, arguments.timing, arguments.run))
    if len({len(arguments.period_ps), len(arguments.signoff), len(arguments.duty), len(arguments.timing),
            len(arguments.run)}) != 1:
        fail("give --period-ps, --signoff, --duty, --timing and --run once for each grade")
    if not arguments.out and not arguments.release_out:
        fail("nothing to write: give --out, --release-out or both")
    if (arguments.ranked or arguments.release_out) and len(grades) != 1:
        fail("ranked changes and --release-out take one grade")
    if arguments.ranked and arguments.before and not arguments.reasons:
        fail("--ranked with --before needs --reasons")
    if arguments.notes and not arguments.before:
        fail("--notes needs --before")

    for path in (arguments.limits, arguments.netlist, arguments.registers, arguments.notes):
        if path and not Path(path).exists():
            fail(f"missing {path}")
    before = read_release(arguments.before) if arguments.before else None
    reasons = read_reasons(arguments.reasons) if arguments.ranked and arguments.before else {}
    adders = tomllib.loads(Path(arguments.limits).read_text())["power"]["macro_mw"]
    netlist, outputs = read_netlist(arguments.netlist)
    rtl_name, register_gate = read_registers(arguments.registers)
    drivers = {}
    for name, (cell, pins) in netlist.items():
        macro = cell.startswith("fakeregfile")
        for pin, nets in pins.items():
            if (macro and pin in MACRO_OUTPUTS) or (not macro and pin in CELL_OUTPUTS):
                for net in nets:
                    if net:
                        drivers.setdefault(net, name)
    shared = dict(netlist=netlist, outputs=outputs, drivers=drivers, rtl_name=rtl_name, register_gate=register_gate,
                  adders=adders, netlist_path=arguments.netlist)

    # Every grade must be a run of the same layout
    shared["instances"] = {}
    for period, signoff, duty, timing, run in grades:
        path = Path(signoff) / "power" / "instances.tsv"
        if not path.exists():
            fail(f"missing {path}")
        shared["instances"][run] = read_instances(path)
    masters = {name: row[0] for name, row in shared["instances"][grades[0][4]].items()}
    for run in [grade[4] for grade in grades[1:]]:
        if {name: row[0] for name, row in shared["instances"][run].items()} != masters:
            fail(f"the instance reports of runs {grades[0][4]} and {run} differ, so the runs are not of one layout")
    results = [analyse(shared, signoff, duty, timing, run, period) for period, signoff, duty, timing, run in grades]

    compared, missing = measure(results[0], before, reasons, arguments) if arguments.ranked and before else ([], [])
    if arguments.release_out:
        write_release(arguments.release_out, results[0], arguments.commit)
    if not arguments.out:
        return 0

    notes = read_notes(arguments.notes) if arguments.notes else None
    if notes:
        unfounded = unfounded_figures(notes, "\n".join(document(arguments, results, adders, before, compared,
                                                                 reasons, None)))
        if unfounded:
            fail(f"{arguments.notes} quotes figures that the document does not give: {', '.join(unfounded)}")
    text = "\n".join(document(arguments, results, adders, before, compared, reasons, notes)) + "\n"
    Path(arguments.out).write_text(text)
    if missing:
        for line in missing:
            print(line)
        fail(f"{len(missing)} of the changes missed the estimate by more than {REASON_SHARE * 100:.0f}% without "
             f"a reason; the draft is written to {arguments.out}")
    for result in results:
        print(f"POWER BASELINE PASSED: run {result['run']}, {len(result['groups'])} groups add up to "
              f"{result['summed'] * 1e3:.3f} mW against sign-off's {result['total_mw']:.3f} mW")
    print(f"POWER BASELINE: written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
