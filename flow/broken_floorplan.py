#!/usr/bin/env python3
# ============================================================================
# broken_floorplan.py    Broken DEF copies for the floorplan check
# ============================================================================

import argparse
import csv
import os
import re
import shlex
import subprocess
import sys


# ----------------------------------------------------------------------------
# DEF copy
# ----------------------------------------------------------------------------

class Layout:
    """A DEF held as lines, with its components and nets indexed by name."""

    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.components = {}
        self.nets = {}
        self.pins = {}
        self.site_step = None
        section = None
        net = None
        for index, line in enumerate(self.lines):
            if self.site_step is None and line.startswith("ROW "):
                self.site_step = int(line.split("STEP")[1].split()[0])
            if re.match(r"(COMPONENTS|PINS|NETS) \d+ ;", line):
                section = line.split()[0]
                setattr(self, section.lower() + "_count", index)
                continue
            if line.startswith("END "):
                if line == "END " + str(section):
                    setattr(self, section.lower() + "_end", index)
                section = None
                continue
            if section == "NETS":
                match = re.match(r"    - (\S+)", line)
                if match:
                    net = match.group(1)
                    self.nets[net] = [index, index]
                elif net is not None:
                    self.nets[net][1] = index
            elif section in ("COMPONENTS", "PINS"):
                match = re.match(r"    - (\S+)", line)
                if match:
                    table = self.components if section == "COMPONENTS" else self.pins
                    table[match.group(1)] = index
        self.added_components = []
        self.added_nets = []
        self.dropped_components = set()

    def copy(self):
        duplicate = object.__new__(Layout)
        duplicate.__dict__.update(self.__dict__)
        duplicate.lines = list(self.lines)
        duplicate.added_components = []
        duplicate.added_nets = []
        duplicate.dropped_components = set()
        return duplicate

    def net_text(self, net):
        first, last = self.nets[net]
        return "\n".join(self.lines[first:last + 1])

    def net_pins(self, net):
        head = re.split(r"\s\+\s", self.net_text(net), maxsplit=1)[0]
        return re.findall(r"\( (\S+) (\S+) \)", head)

    def remove_pin(self, net, component, pin):
        token = re.compile(r" \( %s %s \)" % (re.escape(component), re.escape(pin)))
        first, last = self.nets[net]
        for index in range(first, last + 1):
            changed = token.sub("", self.lines[index], count=1)
            if changed != self.lines[index]:
                self.lines[index] = changed
                return
        raise SystemExit("no pin %s %s on net %s" % (component, pin, net))

    def add_pin(self, net, component, pin):
        first = self.nets[net][0]
        head = "    - %s" % net
        self.lines[first] = head + " ( %s %s )" % (component, pin) + self.lines[first][len(head):]

    def nets_of(self, component):
        found = []
        for net in self.nets:
            for owner, pin in self.net_pins(net):
                if owner == component:
                    found.append((net, pin))
        return found

    def rename_net(self, net, name):
        first = self.nets[net][0]
        self.lines[first] = self.lines[first].replace("- %s " % net, "- %s " % name, 1)

    def edit_component(self, component, pattern, replacement):
        index = self.components[component]
        changed = re.sub(pattern, replacement, self.lines[index], count=1)
        if changed == self.lines[index]:
            raise SystemExit("no change to component %s" % component)
        self.lines[index] = changed

    def write(self, path):
        lines = list(self.lines)
        for component in self.dropped_components:
            lines[self.components[component]] = None
        lines[self.nets_end] = "\n".join(self.added_nets + [lines[self.nets_end]])
        lines[self.components_end] = "\n".join(self.added_components + [lines[self.components_end]])
        count = len(self.components) - len(self.dropped_components) + len(self.added_components)
        lines[self.components_count] = "COMPONENTS %d ;" % count
        lines[self.nets_count] = "NETS %d ;" % (len(self.nets) + len(self.added_nets))
        with open(path, "w") as handle:
            handle.write("\n".join(line for line in lines if line is not None))


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

def read_plan(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def spare_of(plan, cluster, prefix, row=None):
    for entry in plan:
        if entry["cluster"] == cluster and entry["master"].startswith(prefix):
            if row is None or entry["instance"].endswith(str(row)):
                return entry
    raise SystemExit("cluster %s has no %s cell" % (cluster, prefix))


def def_name(name):
    return re.sub(r"\[(\d+)\]", r"\\[\1\\]", name)


def chain_link(layout):
    """First net that joins the QN of one chain flop to the SI of the next."""
    for net in layout.nets:
        pins = layout.net_pins(net)
        drivers = [owner for owner, pin in pins if pin == "QN" and not owner.startswith("spare_")]
        loads = [owner for owner, pin in pins if pin == "SI" and not owner.startswith("spare_")]
        if len(drivers) == 1 and len(loads) == 1:
            return net, loads[0]
    raise SystemExit("no chain link found")


def foreign_input(layout, avoid):
    """First A pin of a cell outside the spares, on a net that no case touches."""
    for net in layout.nets:
        if net.startswith("spare_") or net in avoid:
            continue
        for owner, pin in layout.net_pins(net):
            if pin == "A" and owner != "PIN" and not owner.startswith("spare_"):
                return net, owner
    raise SystemExit("no input found outside the spares")


def make_cases(layout, plan, cluster, kept_net, kept_port):
    nand = spare_of(plan, cluster, "NAND2")
    inverter = spare_of(plan, cluster, "INV")
    buffer = spare_of(plan, cluster, "BUF")
    flop = spare_of(plan, cluster, "SDFH")
    tie = [spare_of(plan, cluster, "TIELO", row) for row in (0, 1)]
    kept = def_name(kept_net)
    cases = []

    def case(name, rule, fragment, edit=None, plan_path=None):
        cases.append({"name": name, "rule": rule, "fragment": fragment, "edit": edit, "plan": plan_path})

    # Spares removed, moved, turned loose or changed
    def removed(copy):
        for net, pin in copy.nets_of(nand["instance"]):
            copy.remove_pin(net, nand["instance"], pin)
        copy.dropped_components.add(nand["instance"])
    case("spare_removed", "spare_cells", nand["instance"], removed)

    def moved(copy):
        copy.edit_component(inverter["instance"], r"\( (\d+) ",
                            lambda match: "( %d " % (int(match.group(1)) + copy.site_step))
    case("spare_moved", "spare_places", inverter["instance"] + " at", moved)

    def unfixed(copy):
        copy.edit_component(buffer["instance"], r"\+ FIXED ", "+ PLACED ")
    case("spare_unfixed", "spare_places", buffer["instance"] + " PLACED", unfixed)

    def master(copy):
        copy.edit_component(nand["instance"], r" NAND2xp5_", " NAND2xp67_")
    case("spare_master", "spare_cells", nand["instance"] + " NAND2xp67", master)

    unplanned = "spare_9_9_" + inverter["instance"].rsplit("_", 1)[1]
    def added(copy):
        line = copy.lines[copy.components[inverter["instance"]]]
        copy.added_components.append(line.replace("- %s " % inverter["instance"], "- %s " % unplanned, 1))
    case("spare_unplanned", "spare_cells", unplanned, added)

    # Ties
    def input_moved(copy):
        copy.remove_pin(nand["net"], nand["instance"], "A")
        copy.add_pin(kept, nand["instance"], "A")
    case("input_moved", "spare_ties", "%s A on %s" % (nand["instance"], kept), input_moved)

    outside_net, outside_cell = foreign_input(layout, {kept})
    def reaches_out(copy):
        copy.remove_pin(outside_net, outside_cell, "A")
        copy.add_pin(nand["net"], outside_cell, "A")
    case("tie_reaches_out", "spare_ties", "reaches %s A" % outside_cell, reaches_out)

    def swapped(copy):
        for this, other in ((tie[0], tie[1]), (tie[1], tie[0])):
            copy.remove_pin(this["net"], this["instance"], "L")
            copy.add_pin(other["net"], this["instance"], "L")
    case("tie_swapped", "spare_ties", "%s driven by %s" % (tie[0]["net"], tie[1]["instance"]), swapped)

    # Outputs
    def output_connected(copy):
        copy.add_pin(kept, inverter["instance"], "Y")
    case("output_connected", "spare_outputs", "%s Y on %s" % (inverter["instance"], kept), output_connected)

    # Spare flop spliced into a chain
    link, next_flop = chain_link(layout)
    def spliced(copy):
        copy.remove_pin(link, next_flop, "SI")
        copy.remove_pin(flop["net"], flop["instance"], "SI")
        copy.add_pin(link, flop["instance"], "SI")
        copy.added_nets.append("    - %s_splice ( %s QN ) ( %s SI ) + USE SIGNAL ;"
                               % (flop["instance"], flop["instance"], next_flop))
    case("flop_in_chain", "spare_scan", flop["instance"] + " on chain", spliced)

    # Kept nets
    def kept_renamed(copy):
        copy.rename_net(kept, kept + "_renamed")
    case("kept_net_renamed", "kept_nets", kept_net, kept_renamed)

    renamed_port = re.sub(r"\[(\d+)\]", r"_\1", kept_port)
    def port_renamed(copy):
        index = copy.pins[kept_port]
        copy.lines[index] = copy.lines[index].replace("- %s " % kept_port, "- %s " % renamed_port, 1)
        first, last = copy.nets[kept_port]
        for line in range(first, last + 1):
            copy.lines[line] = copy.lines[line].replace("( PIN %s )" % kept_port, "( PIN %s )" % renamed_port)
    case("kept_port_renamed", "kept_nets", kept_port, port_renamed)

    # No plan at all
    case("plan_missing", "spare_cells", "no plan", plan_path="missing_spares.tsv")
    return cases


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run_check(command, def_path, plan_path, log_path, timeout):
    environment = dict(os.environ, CHECK_DEF=def_path, SPARE_PLAN=plan_path)
    try:
        result = subprocess.run(shlex.split(command), env=environment, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout)
        output, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as error:
        output, status = (error.stdout or "") + "\ntimed out after %d s\n" % timeout, None
    except OSError as error:
        output, status = "check did not start: %s\n" % error, None
    with open(log_path, "w") as handle:
        handle.write(output)
    return output, status


def failed_rules(output):
    return sorted({line.split()[1] for line in output.splitlines() if line.startswith("FAIL ")})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", required=True, help="command that runs the floorplan check")
    parser.add_argument("--cluster", help="cluster to break, the first of the plan by default")
    parser.add_argument("--kept-net", default="u_apb_regs.read_value[13]")
    parser.add_argument("--kept-port", default="apb_paddr[5]")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    plan = read_plan(arguments.plan)
    cluster = arguments.cluster or plan[0]["cluster"]
    layout = Layout(arguments.def_path)
    cases = make_cases(layout, plan, cluster, arguments.kept_net, arguments.kept_port)

    # Unbroken DEF
    clean_output, status = run_check(arguments.check, arguments.def_path, arguments.plan,
                                     os.path.join(arguments.out, "unbroken.log"), arguments.timeout)
    clean_faults = {line for line in clean_output.splitlines() if line.startswith("fault ")}
    clean_passed = status == 0 and "FLOORPLAN CHECK PASSED" in clean_output
    if clean_passed:
        rows = [("unbroken", "-", "passes", "")]
    else:
        rows = [("unbroken", "-", "FAILS", ", ".join(failed_rules(clean_output)) or "no verdict")]

    # Broken copies
    wrong = 0
    for case in cases:
        def_path, plan_path = arguments.def_path, arguments.plan
        if case["edit"]:
            copy = layout.copy()
            case["edit"](copy)
            def_path = os.path.join(arguments.out, case["name"] + ".def")
            copy.write(def_path)
        if case["plan"]:
            plan_path = os.path.join(arguments.out, case["plan"])
        output, status = run_check(arguments.check, def_path, plan_path,
                                   os.path.join(arguments.out, case["name"] + ".log"), arguments.timeout)
        rule_failed = any(line.startswith("FAIL  %s " % case["rule"]) for line in output.splitlines())
        named = [line for line in output.splitlines()
                 if line.startswith("fault %s " % case["rule"]) and case["fragment"] in line
                 and line not in clean_faults]
        others = [rule for rule in failed_rules(output) if rule != case["rule"]]
        if status not in (None, 0) and "FLOORPLAN CHECK FAILED" in output and rule_failed and named:
            verdict = "fails"
        elif rule_failed:
            verdict = "WRONG, fault not named"
        else:
            verdict = "WRONG, exit %s" % status
        wrong += verdict != "fails"
        detail = named[0] if named else ""
        if others:
            detail += "  (also %s)" % ", ".join(others)
        rows.append((case["name"], case["rule"], verdict, detail))

    # Summary
    lines = ["%-18s %-14s %-18s %s" % row for row in rows]
    if clean_passed and wrong == 0:
        lines.append("BROKEN FLOORPLAN PASSED: %d copies fail on their rule, the unbroken DEF passes" % len(cases))
    else:
        lines.append("BROKEN FLOORPLAN FAILED: %d of %d copies wrong, unbroken DEF %s"
                     % (wrong, len(cases), "passes" if clean_passed else "fails"))
    with open(os.path.join(arguments.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if clean_passed and wrong == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
