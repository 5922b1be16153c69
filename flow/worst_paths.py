#!/usr/bin/env python3
# ============================================================================
# worst_paths.py    Worst sign-off timing paths for the run record
# ============================================================================

import argparse
import re
import sys
from collections import OrderedDict

PATH_LINE = re.compile(
    r"^\s*(?:(\d+)\s+)?(?:([-\d.]+)\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
PORT_LINE = re.compile(r"^\s*(?:(\d+)\s+)?(?:([-\d.]+)\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([\^v])\s+(\S+)\s+\((in|out)\)\s*$")
LABEL_LINE = re.compile(r"^\s*([-\d.]+)\s+([-\d.]+)\s+(.+?)\s*$")


def fail(message):
    print(f"worst_paths: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Report parsing
# ----------------------------------------------------------------------------

def split_paths(text):
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if block.startswith("Startpoint: "):
            paths.append(block)
    return paths


def parse_path(block, source):
    fields = {}
    for key, pattern in (("start", r"Startpoint: (\S+)"), ("end", r"Endpoint: (\S+)"),
                         ("group", r"Path Group: (.+)"), ("type", r"Path Type: (\w+)"),
                         ("slack", r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)")):
        match = re.search(pattern, block, re.M)
        if not match:
            fail(f"{source}: no {key} in a path")
        fields[key] = match.group(1).strip()

    # Launch half: from the first line to the data arrival time
    launch, _, capture = block.partition("data arrival time")
    if not capture:
        fail(f"{source}: path to {fields['end']} has no data arrival time")

    stages = []
    for line in launch.splitlines():
        match = PORT_LINE.match(line)
        if match:
            stages.append({"delay": float(match.group(4)), "time": float(match.group(5)),
                           "pin": match.group(7), "cell": "port " + match.group(8)})
            continue
        match = PATH_LINE.match(line)
        if match:
            stages.append({"delay": float(match.group(4)), "time": float(match.group(5)),
                           "pin": match.group(7), "cell": match.group(8)})

    start_name = fields["start"]
    end_name = fields["end"]
    start_index = None
    for index, stage in enumerate(stages):
        if stage["pin"].rsplit("/", 1)[0] == start_name and stage["pin"].endswith(("/CLK", "/CK")):
            start_index = index
            break
        if stage["pin"] == start_name and stage["cell"] == "port in":
            start_index = index
            break
    if start_index is None:
        fail(f"{source}: start point {start_name} not found in its path")
    if not stages or not stages[-1]["pin"].startswith(end_name):
        fail(f"{source}: end point {end_name} is not the last stage of its path")

    clock_stages = stages[:start_index + 1]
    data_stages = stages[start_index + 1:-1]
    end_stage = stages[-1]

    capture_stages = []
    labels = {}
    for line in capture.splitlines():
        match = PATH_LINE.match(line)
        if match:
            capture_stages.append({"delay": float(match.group(4)), "time": float(match.group(5)),
                                   "pin": match.group(7), "cell": match.group(8)})
            continue
        match = LABEL_LINE.match(line)
        if match and not re.match(r"^[-\d.]+$", match.group(3)):
            labels.setdefault(match.group(3), float(match.group(1)))

    launch_arrival = clock_stages[-1]["time"]
    edge_time = labels.get("clock " + fields["group"] + " (rise edge)")
    capture_arrival = capture_stages[-1]["time"] if capture_stages else None

    return {
        **fields,
        "slack": float(fields["slack"]),
        "start_cell": clock_stages[-1]["cell"],
        "end_cell": end_stage["cell"],
        "end_pin": end_stage["pin"],
        "launch_arrival": launch_arrival,
        "arrival": end_stage["time"],
        "data_stages": data_stages,
        "capture_arrival": capture_arrival,
        "labels": labels,
        "edge_time": edge_time,
    }


def read_paths(report):
    try:
        with open(report) as handle:
            text = handle.read()
    except OSError as error:
        fail(str(error))
    paths = [parse_path(block, report) for block in split_paths(text)]
    if not paths:
        fail(f"{report}: no path")
    return paths


# ----------------------------------------------------------------------------
# Summary of one path
# ----------------------------------------------------------------------------

def cell_family(cell):
    base = cell.split("_ASAP7")[0]
    return re.sub(r"x\w+$", "", base)


def describe(path, title, unit_scale):
    ps = lambda value: value * unit_scale
    stages = path["data_stages"]
    lines = [f"{title}: slack {ps(path['slack']):+.1f} ps",
             f"  start  {path['start']} ({path['start_cell']})",
             f"  end    {path['end_pin']} ({path['end_cell']})"]
    if not stages:
        fail(f"{title}: no data stages")

    # The first stage of a register path is the register's own clock-to-output
    data_delay = path["arrival"] - path["launch_arrival"]
    if path["start_cell"].startswith("port"):
        logic = stages
        lines.append(f"  port arrival {ps(path['launch_arrival']):.1f} ps (reference clock arrival and input "
                     f"delay), data path {ps(data_delay):.1f} ps, logic depth {len(logic)} cells")
    else:
        launch = stages[0]
        logic = stages[1:]
        lines.append(f"  clock arrival at start {ps(path['launch_arrival']):.1f} ps, "
                     f"data path {ps(data_delay):.1f} ps, logic depth {len(logic)} cells after the "
                     f"register's {ps(launch['delay']):.1f} ps clock-to-output")

    families = OrderedDict()
    for stage in logic:
        family = cell_family(stage["cell"])
        count, total = families.get(family, (0, 0.0))
        families[family] = (count + 1, total + stage["delay"])
    ranked = sorted(families.items(), key=lambda item: -item[1][1])
    parts = [f"{name} {count} x {ps(total):.1f}" for name, (count, total) in ranked[:6]]
    rest = sum(total for _, (count, total) in ranked[6:])
    if len(ranked) > 6:
        parts.append(f"others {ps(rest):.1f}")
    if logic:
        lines.append("  cell delay by type (ps): " + ", ".join(parts))
        longest = sorted(logic, key=lambda stage: -stage["delay"])[:3]
        lines.append("  longest stages (ps): " + ", ".join(
            f"{stage['pin']} {stage['cell'].split('_ASAP7')[0]} {ps(stage['delay']):.1f}" for stage in longest))
    else:
        lines.append("  no logic between the two registers")

    labels = path["labels"]
    terms = []
    if path["capture_arrival"] is not None and path["edge_time"] is not None:
        terms.append(f"clock arrival at end {ps(path['capture_arrival'] - path['edge_time']):.1f} ps after its edge")
    for label, name in (("clock uncertainty", "uncertainty"), ("clock reconvergence pessimism", "CRPR"),
                        ("library setup time", "setup"), ("library hold time", "hold")):
        if label in labels:
            terms.append(f"{name} {ps(labels[label]):+.1f}")
    if terms:
        lines.append("  capture: " + ", ".join(terms))
    return lines


# ----------------------------------------------------------------------------
# Clock-gate enable checks
# ----------------------------------------------------------------------------

# The reports hold a few paths of each group, so the enable checks of the
# clock gates are taken from the endpoint table of the same run
def gate_checks(table, side):
    masters = {}
    checks = []
    try:
        with open(table) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(str(error))
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "cell" and len(fields) >= 4:
            for instance in fields[3:]:
                masters[instance] = fields[1]
        elif fields[0] == "slack" and len(fields) >= 6 and fields[1] == side and fields[2] in ("setup", "hold"):
            if fields[5].endswith("/ENA"):
                checks.append((float(fields[4]), fields[5], fields[6] if len(fields) > 6 else "-"))
    gates = [check for check in checks if masters.get(check[1].rsplit("/", 1)[0], "").startswith("ICG")]
    if not gates:
        fail(f"{table}: no clock-gate enable check")
    return gates, masters


def describe_gate(table, side, title, unit_scale):
    gates, masters = gate_checks(table, side)
    gates.sort()
    slack, end, start = gates[0]
    instance = end.rsplit("/", 1)[0]
    return [f"{title}: slack {slack * unit_scale:+.1f} ps, worst of {len(gates)} clock-gate enables",
            f"  start  {start}",
            f"  end    {end} ({masters[instance]})"]


# ----------------------------------------------------------------------------
# Selection
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, help="timing folder of a sign-off run")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Reports are in ns
    scale = 1000.0
    selections = [
        ("func/SS/setup.rpt", "clk_core", 3, "setup, func, SS"),
        ("func/SS/setup.rpt", "pclk", 1, "setup, func, SS"),
        ("func/FF/hold.rpt", None, 1, "hold, func, FF"),
        ("shift/FF/hold.rpt", None, 1, "hold, shift, FF"),
    ]

    out = [f"Generated by flow/worst_paths.py from {args.timing} (run {args.run}, sources {args.commit}).",
           "Each report holds the five worst paths of each path group, and the clock-gate enable checks come "
           "from the endpoint table of the same corner and mode; times in ps.", ""]
    for report, group, count, kind in selections:
        paths = read_paths(f"{args.timing}/{report}")
        if group is not None:
            paths = [path for path in paths if path["group"] == group]
        paths = [path for path in paths if path["group"] != "path delay"] if group is None else paths
        if len(paths) < count:
            fail(f"{report}: {len(paths)} paths of group {group}, {count} wanted")
        paths.sort(key=lambda path: path["slack"])
        for index, path in enumerate(paths[:count]):
            name = group or path["group"]
            title = f"{name} {kind}, path {index + 1} of {count}" if count > 1 else f"{name} {kind}, worst"
            out.extend(describe(path, title, scale))
            out.append("")

    for mode in ("func", "shift"):
        for corner, side, check in (("SS", "max", "setup"), ("FF", "min", "hold")):
            title = f"clock-gate enable {check}, {mode}, {corner}, worst"
            out.extend(describe_gate(f"{args.timing}/{mode}/{corner}/sta.tsv", side, title, scale))
            out.append("")

    with open(args.output, "w") as handle:
        handle.write("\n".join(out).rstrip() + "\n")
    print(f"worst_paths: {args.output}")


if __name__ == "__main__":
    main()
