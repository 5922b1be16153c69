#!/usr/bin/env python3
# ============================================================================
# abstract_lef.py    Cut-layer covers and checks of the block abstract
# ============================================================================

import argparse
import re
import sys

SUPPLY_LAYER = "M9"
SUPPLY_USE = {"VDD": "POWER", "VSS": "GROUND"}

# Edge and layer of each port, in the order of the floorplan's pin table
PIN_PLAN = [
    (re.compile(r"^s_axis_"), "west", "M4"),
    (re.compile(r"^m_axis_"), "east", "M4"),
    (re.compile(r"^(clk_core|rst_core_n)$"), "south", "M5"),
    (re.compile(r"."), "north", "M5"),
]

ROUTE_KEYWORDS = {"ROUTED", "NEW", "FIXED", "COVER", "RECT", "POLYGON"}


class ParseError(Exception):
    pass


def planned(name):
    for pattern, edge, layer in PIN_PLAN:
        if pattern.search(name):
            return edge, layer
    raise ParseError(f"no planned edge for {name}")


# ----------------------------------------------------------------------------
# Technology and cell views
# ----------------------------------------------------------------------------

def read_technology(path):
    layers = {}
    vias = {}
    with open(path) as lef:
        lines = lef.read().splitlines()
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if len(words) == 2 and words[0] == "LAYER":
            name = words[1]
            index += 1
            while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                inner = lines[index].split()
                if inner[:1] == ["TYPE"]:
                    layers[name] = inner[1].rstrip(";")
                index += 1
        elif len(words) >= 2 and words[0] == "VIA":
            name = words[1]
            vias[name] = set()
            index += 1
            while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                inner = lines[index].split()
                if inner[:1] == ["LAYER"]:
                    vias[name].add(inner[1])
                index += 1
        index += 1
    if not layers:
        raise ParseError(f"no layer in {path}")
    return layers, vias


def master_layers(paths, masters):
    used = set()
    found = set()
    for path in paths:
        with open(path) as lef:
            current = None
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    current = words[1] if words[1] in masters else None
                    if current:
                        found.add(current)
                elif current and words[:2] == ["END", current]:
                    current = None
                elif current and words[:1] == ["LAYER"]:
                    used.add(words[1])
    missing = masters - found
    if missing:
        raise ParseError(f"no view of {len(missing)} masters, such as {sorted(missing)[0]}")
    return used


# ----------------------------------------------------------------------------
# DEF of the final layout
# ----------------------------------------------------------------------------

def transform(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def def_pin(statement, dbu):
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
    ports = []
    index = 2
    while index < len(words):
        word = words[index]
        if word in ("+", ";"):
            index += 1
        elif word in ("NET", "DIRECTION", "USE"):
            if word != "NET":
                pin[word.lower()] = words[index + 1]
            index += 2
        elif word == "SPECIAL":
            index += 1
        elif word == "PORT":
            ports.append({"shapes": [], "origin": None})
            index += 1
        elif word == "LAYER":
            if not ports:
                ports.append({"shapes": [], "origin": None})
            points = words[index + 2:index + 10]
            if points[0::4] != ["(", "("] or points[3::4] != [")", ")"]:
                raise ParseError(f"pin {pin['name']}: unknown shape {' '.join(points)}")
            numbers = [int(value) for value in points[1:3] + points[5:7]]
            ports[-1]["shapes"].append((words[index + 1], numbers))
            index += 10
        elif word in ("PLACED", "FIXED", "COVER"):
            ports[-1]["origin"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            index += 6
        else:
            raise ParseError(f"pin {pin['name']}: unknown word {word}")
    for port in ports:
        if port["origin"] is None:
            raise ParseError(f"pin {pin['name']} has a port without a location")
        x, y, orient = port["origin"]
        for layer, (x1, y1, x2, y2) in port["shapes"]:
            corners = [transform(x1, y1, orient), transform(x2, y2, orient)]
            xs = sorted(corner[0] + x for corner in corners)
            ys = sorted(corner[1] + y for corner in corners)
            pin["shapes"].append((layer, tuple(round(value / dbu, 4) for value in (xs[0], ys[0], xs[1], ys[1]))))
    return pin


def read_def(path, layers, tech_vias):
    die = None
    dbu = None
    pins = {}
    masters = set()
    vias = dict(tech_vias)
    used = set()
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                if head == "UNITS":
                    dbu = int(words[3])
                elif head == "DIEAREA":
                    numbers = [int(value) for value in words if value.lstrip("-").isdigit()]
                    die = tuple(round(value / dbu, 4) for value in numbers[:4])
                elif head in ("VIAS", "PINS", "COMPONENTS", "NETS", "SPECIALNETS"):
                    section = head
                continue
            if section == "VIAS":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    tokens = statement.split()
                    vias[tokens[1]] = {word for word in tokens if word in layers}
                    statement = ""
            elif section == "PINS":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    pin = def_pin(statement.strip(), dbu)
                    pins[pin["name"]] = pin
                    statement = ""
            elif section == "COMPONENTS":
                if head == "-":
                    masters.add(words[2])
            else:
                for previous, word in zip([""] + words, words):
                    if word in layers and previous in ROUTE_KEYWORDS:
                        used.add(word)
                    elif word in vias:
                        used.update(vias[word])
    if die is None or not pins:
        raise ParseError(f"no die area or no pins in {path}")
    return die, pins, masters, used


# ----------------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------------

def read_abstract(path):
    with open(path) as lef:
        lines = lef.read().splitlines()
    macro = None
    state = "top"
    pin = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        head = words[0]
        if state == "top":
            if head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE", "UNITS"):
                continue
            if head == "END" and words[1:2] in (["UNITS"], ["LIBRARY"]):
                continue
            if head == "MACRO" and macro is None:
                macro = {"name": words[1], "pins": {}, "obs": {}}
                state = "macro"
                continue
        elif state == "macro":
            if head in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
                macro[head.lower()] = words[1:-1]
                continue
            if head == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
                continue
            if head == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
                macro["pins"][pin["name"]] = pin
                state = "pin"
                continue
            if head == "OBS":
                state = "obs"
                continue
            if head == "END" and words[1:2] == [macro["name"]]:
                state = "top"
                continue
        elif state == "pin":
            if head in ("DIRECTION", "USE", "SHAPE"):
                pin[head.lower()] = words[1]
                continue
            if head == "PORT":
                state = "port"
                continue
            if head == "END" and words[1:2] == [pin["name"]]:
                state = "macro"
                continue
        elif state in ("port", "obs"):
            if head == "LAYER":
                layer = words[1]
                if state == "obs":
                    macro["obs"].setdefault(layer, [])
                continue
            if head == "RECT":
                rect = tuple(round(float(value), 4) for value in words[1:5])
                if state == "obs":
                    macro["obs"][layer].append(rect)
                else:
                    pin["shapes"].append((layer, rect))
                continue
            if head == "END" and len(words) == 1:
                state = "pin" if state == "port" else "macro"
                continue
        raise ParseError(f"{path}:{number}: unparsed line: {line.strip()}")
    if macro is None or state != "top":
        raise ParseError(f"{path}: no complete MACRO")
    return macro


# ----------------------------------------------------------------------------
# Cut-layer covers
# ----------------------------------------------------------------------------

# The writer leaves cut layers out of the cover obstructions. Each cut layer
# of the wiring gets a cover over the whole block, as the metal layers have.
# The supply layer holds nothing but the supply pins, so its cover is taken
# out: over the pins it would read as a short with every top strap on them.
def drop_cover(lines, start, end, layer):
    kept = lines[:start + 1]
    skipping = False
    for line in lines[start + 1:end]:
        if line.strip().startswith("LAYER "):
            skipping = line.split()[1] == layer
        if not skipping:
            kept.append(line)
    return kept + lines[end:]


def add_covers(arguments):
    layers, tech_vias = read_technology(arguments.tech)
    die, pins, masters, used = read_def(arguments.def_file, layers, tech_vias)
    cuts = [name for name in layers if layers[name] == "CUT" and name in used]
    with open(arguments.lef) as lef:
        lines = lef.read().splitlines()
    try:
        start = lines.index("  OBS")
        end = lines.index("  END", start)
    except ValueError:
        print(f"ABSTRACT COVERS FAILED: no OBS section in {arguments.lef}")
        return 1
    width, height = die[2] - die[0], die[3] - die[1]
    added = []
    for name in cuts:
        added += [f"    LAYER {name} ;", f"     RECT  0 0 {width:g} {height:g} ;"]
    lines[end:end] = added
    lines = drop_cover(lines, start, end + len(added), SUPPLY_LAYER)
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"abstract: cover obstructions added on {' '.join(cuts) or 'no cut layer'}, none on {SUPPLY_LAYER}")
    return 0


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check(arguments):
    results = []

    def verdict(ok, item, detail):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'}  {item:<18} {detail}")

    try:
        layers, tech_vias = read_technology(arguments.tech)
        die, def_pins, masters, used = read_def(arguments.def_file, layers, tech_vias)
        used |= master_layers(arguments.cells, masters)
        macro = read_abstract(arguments.lef)
    except (ParseError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  {'parse':<18} {error}")
        print("ABSTRACT CHECK FAILED: the views could not be read")
        return 1

    # Outline
    width, height = round(die[2] - die[0], 4), round(die[3] - die[1], 4)
    verdict(macro["name"] == arguments.design and macro.get("class") == ["BLOCK"], "macro",
            f"{macro['name']}, CLASS {' '.join(macro.get('class', ['none']))}")
    verdict(macro.get("size") == (width, height), "size",
            f"{macro.get('size')} against the die {width} x {height} um")

    # Signal pins against the DEF and the plan
    lef_signals = {name: pin for name, pin in macro["pins"].items() if name not in SUPPLY_USE}
    def_signals = {name: pin for name, pin in def_pins.items() if name not in SUPPLY_USE}
    absent = sorted(set(def_signals) - set(lef_signals))
    extra = sorted(set(lef_signals) - set(def_signals))
    verdict(not absent and not extra, "signal pins",
            f"{len(lef_signals)} in the LEF, {len(def_signals)} in the DEF"
            + (f", absent {absent[:3]}" if absent else "") + (f", extra {extra[:3]}" if extra else ""))

    differ = []
    misplaced = []
    for name in sorted(set(lef_signals) & set(def_signals)):
        pin = lef_signals[name]
        if pin["direction"] != def_signals[name]["direction"] or sorted(pin["shapes"]) != sorted(def_signals[name]["shapes"]):
            differ.append(name)
        edge, layer = planned(name)
        touching = {
            "west": lambda rect: rect[0] <= 0,
            "east": lambda rect: rect[2] >= width,
            "south": lambda rect: rect[1] <= 0,
            "north": lambda rect: rect[3] >= height,
        }[edge]
        if not pin["shapes"] or any(shape_layer != layer or not touching(rect) for shape_layer, rect in pin["shapes"]):
            misplaced.append(f"{name} ({edge} {layer})")
    verdict(not differ, "pin shapes",
            "direction, layer and rectangle of every pin as in the DEF" if not differ
            else f"{len(differ)} differ, such as {differ[:3]}")
    verdict(not misplaced, "pin edges",
            "every pin on its planned edge and layer" if not misplaced
            else f"{len(misplaced)} off, such as {misplaced[:3]}")

    # Supply pins
    for net, use in SUPPLY_USE.items():
        pin = macro["pins"].get(net)
        if pin is None:
            verdict(False, f"supply {net}", "absent")
            continue
        layers_used = sorted({shape_layer for shape_layer, rect in pin["shapes"]})
        same = net in def_pins and sorted(pin["shapes"]) == sorted(def_pins[net]["shapes"])
        verdict(pin["use"] == use and layers_used == [SUPPLY_LAYER] and same, f"supply {net}",
                f"USE {pin['use']}, {len(pin['shapes'])} shapes on {' '.join(layers_used) or 'no layer'}"
                + (", as in the DEF" if same else ", not as in the DEF"))

    # Obstructions, on every layer in use but the supply layer, whose pins
    # the top must be able to strap over
    needed = [name for name in layers if layers[name] in ("ROUTING", "CUT") and name in used
              and name != SUPPLY_LAYER]
    missing = [name for name in needed if not macro["obs"].get(name)]
    verdict(not missing, "obstructions",
            f"{len(needed)} layers in use ({needed[0]} to {needed[-1]}), "
            + ("every one obstructed" if not missing else f"none on {' '.join(missing)}"))
    verdict(not macro["obs"].get(SUPPLY_LAYER), "supply layer",
            f"no obstruction on {SUPPLY_LAYER}" if not macro["obs"].get(SUPPLY_LAYER)
            else f"{len(macro['obs'][SUPPLY_LAYER])} obstruction shapes on {SUPPLY_LAYER} over the supply pins")

    failures = results.count(False)
    if failures:
        print(f"ABSTRACT CHECK FAILED: {failures} checks on {arguments.lef}")
        return 1
    print(f"ABSTRACT CHECK PASSED: {len(results)} checks on {arguments.lef}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    covers = commands.add_parser("covers", help="add cover obstructions on the cut layers in use")
    covers.add_argument("lef")
    covers.add_argument("output")
    covers.add_argument("--tech", required=True)
    covers.add_argument("--def", dest="def_file", required=True)
    covers.set_defaults(run=add_covers)

    checks = commands.add_parser("check", help="check the abstract against the final DEF")
    checks.add_argument("lef")
    checks.add_argument("--tech", required=True)
    checks.add_argument("--def", dest="def_file", required=True)
    checks.add_argument("--cells", nargs="+", required=True, help="LEF views of the cells and macros")
    checks.add_argument("--design", default="libourne_bf")
    checks.set_defaults(run=check)

    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
