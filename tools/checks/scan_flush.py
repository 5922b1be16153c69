#!/usr/bin/env python3
# ============================================================================
# scan_flush.py    Trace the scan chains and flush them in simulation
# ============================================================================

import argparse
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

CHAINS = 8

KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVOURS = ("R", "L", "SL")

# Clock-to-output delay given to the flops of the model copy (ns)
CLOCK_TO_OUTPUT = 0.02


class TraceError(Exception):
    pass


def fail(message):
    print(f"SCAN FLUSH FAILED: {message}")
    sys.exit(1)


# ============================================================================
# Cell models
# ============================================================================

def model_outputs(text):
    outputs = {}
    for match in re.finditer(r"module\s+(\w+)\s*(\(.*?\))?\s*;(.*?)endmodule", text, re.S):
        name, body = match.group(1), match.group(3)
        pins = set()
        for declaration in re.finditer(r"^\s*output\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", body, re.M):
            pins.update(pin.strip() for pin in declaration.group(1).split(","))
        outputs[name] = pins
    return outputs


# The kit ships RVT models only, so the copy adds the other flavours under
# their own names. The flops get a clock-to-output delay, so that a flop
# behind a deeper branch of the clock tree cannot take the new value of
# its neighbour in the same edge.
def write_models(kit_dir, out_dir):
    text = ""
    for name in KIT_MODELS:
        text += (kit_dir / name).read_text() + "\n"
    text = re.sub(r"^(\s*buf\s*)\((QN?,\s*int_fwire_IQN?)\)", rf"\1#{CLOCK_TO_OUTPUT} (\2)", text, flags=re.M)

    copy = text
    for flavour in FLAVOURS[1:]:
        copy += "\n" + text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
    path = out_dir / "asap7_cells.v"
    path.write_text(copy)
    return path, model_outputs(copy)


def macro_outputs(macro_files):
    outputs = {}
    for path in macro_files:
        text = Path(path).read_text()
        for match in re.finditer(r"module\s+(\w+)\s*\((.*?)\);", text, re.S):
            pins = re.findall(r"output\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", match.group(2))
            outputs[match.group(1)] = set(pins)
    return outputs


# ============================================================================
# Netlist
# ============================================================================

def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:]
    return token.strip()


class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.ports = {}
        alias = {}

        text = re.sub(r"^\s*//.*$", "", Path(path).read_text(), flags=re.M)
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout"):
                self.read_port(words[0], words[1])
                continue
            if words[0] in ("wire", "reg"):
                continue
            if words[0] == "assign":
                left, right = words[1].split("=", 1)
                alias[net_name(left)] = net_name(right)
                continue
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if match is None:
                raise TraceError(f"cannot read netlist statement '{statement[:80]}'")
            cell, name = match.group(1), net_name(match.group(2))
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", match.group(3)):
                if net:
                    pins[pin] = net_name(net)
            self.cells[name] = cell
            self.pins[name] = pins

        def resolve(net):
            seen = set()
            while net in alias and net not in seen:
                seen.add(net)
                net = alias[net]
            return net

        for name, pins in self.pins.items():
            cell_outputs = outputs.get(self.cells[name], set())
            for pin, net in pins.items():
                net = resolve(net)
                pins[pin] = net
                if pin in cell_outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in list(self.ports.items()):
            target = resolve(port)
            if direction == "output" and target != port:
                self.driver.setdefault(port, self.driver.get(target))

    def read_port(self, direction, declaration):
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declaration.strip())
        if match:
            high, low = int(match.group(1)), int(match.group(2))
            for name in match.group(3).split(","):
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name.strip()}[{bit}]"] = direction
        else:
            for name in declaration.split(","):
                self.ports[name.strip()] = direction


# ============================================================================
# Chain tracing
# ============================================================================

def is_buffer(cell):
    return re.match(r"(BUF|HB)", cell) is not None


def is_inverter(cell):
    return re.match(r"(INV|CKINV)", cell) is not None


def is_scan_flop(cell):
    return cell.startswith("SDFH")


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.clock_cache = {}
        self.end_gates = {}
        self.scan_enable_nets = self.forward_nets("scan_en")

    def forward_nets(self, net):
        # Nets that carry net through buffers and pairs of inverters
        parity = {net: 0}
        pending = [net]
        while pending:
            current = pending.pop()
            for inst, _pin in self.netlist.loads.get(current, []):
                cell = self.netlist.cells[inst]
                if not (is_buffer(cell) or is_inverter(cell)):
                    continue
                output = self.netlist.pins[inst].get("Y")
                if output and output not in parity:
                    parity[output] = parity[current] ^ is_inverter(cell)
                    pending.append(output)
        return {name for name, odd in parity.items() if not odd}

    def back_through_buffers(self, net):
        inversions = 0
        for _ in range(256):
            source = self.netlist.driver.get(net)
            if source is None:
                return net, None, inversions
            inst, _pin = source
            cell = self.netlist.cells[inst]
            if is_buffer(cell) or is_inverter(cell):
                inversions += is_inverter(cell)
                net = self.netlist.pins[inst]["A"]
                continue
            return net, inst, inversions
        raise TraceError(f"buffer loop at net {net}")

    # scan_out[i] comes from an AND of the chain end and scan_en
    def find_end_gates(self):
        for index in range(CHAINS):
            port = f"scan_out[{index}]"
            _net, gate, inversions = self.back_through_buffers(port)
            if gate is None or not self.netlist.cells[gate].startswith("AND2"):
                raise TraceError(f"{port} is not driven by an AND gate")
            if inversions % 2:
                raise TraceError(f"{port} is inverted after its AND gate")
            pins = self.netlist.pins[gate]
            enable_pins = [pin for pin in ("A", "B") if pins.get(pin) in self.scan_enable_nets]
            if len(enable_pins) != 1:
                raise TraceError(f"the AND gate of {port} ({gate}) does not take scan_en on one input")
            data_pin = "B" if enable_pins[0] == "A" else "A"
            self.end_gates[(gate, data_pin)] = index

    def clock_port(self, net):
        if net in self.clock_cache:
            return self.clock_cache[net]
        port = None
        current = net
        for _ in range(256):
            if self.netlist.ports.get(current) == "input":
                port = current
                break
            source = self.netlist.driver.get(current)
            if source is None:
                break
            inst, _pin = source
            cell = self.netlist.cells[inst]
            if cell.startswith("ICG"):
                current = self.netlist.pins[inst]["CLK"]
            elif is_buffer(cell) or is_inverter(cell):
                current = self.netlist.pins[inst]["A"]
            else:
                break
        self.clock_cache[net] = port
        return port

    def next_stage(self, net):
        # Scan inputs and chain ends reached from net through buffers and
        # inverters, with the inversions on the way
        found = []
        pending = [(net, 0)]
        reached = {net}
        while pending:
            current, inversions = pending.pop()
            for inst, pin in self.netlist.loads.get(current, []):
                cell = self.netlist.cells[inst]
                if is_scan_flop(cell) and pin == "SI":
                    found.append((inst, None, inversions))
                elif (inst, pin) in self.end_gates:
                    found.append((inst, self.end_gates[(inst, pin)], inversions))
                elif is_buffer(cell) or is_inverter(cell):
                    output = self.netlist.pins[inst].get("Y")
                    if output and output not in reached:
                        reached.add(output)
                        pending.append((output, inversions + is_inverter(cell)))
        return found

    def trace(self, index):
        net = f"scan_in[{index}]"
        flops = []
        inversions = 0
        clocks = set()
        on_chain = set()
        while True:
            stages = self.next_stage(net)
            if len(stages) != 1:
                where = flops[-1] if flops else f"scan_in[{index}]"
                if not stages:
                    raise TraceError(f"chain {index} stops after {len(flops)} flops at {where}")
                names = ", ".join(inst for inst, _end, _inv in stages[:4])
                raise TraceError(f"chain {index} forks after {len(flops)} flops at {where} into {names}")
            inst, end, path_inversions = stages[0]
            inversions += path_inversions
            if end is not None:
                if end != index:
                    raise TraceError(f"chain {index} ends at scan_out[{end}] after {len(flops)} flops")
                return flops, inversions, clocks
            if inst in on_chain:
                raise TraceError(f"chain {index} loops back to {inst}")
            on_chain.add(inst)
            flops.append(inst)
            inversions += 1
            clocks.add(self.clock_port(self.netlist.pins[inst].get("CLK")))
            se_net = self.netlist.pins[inst].get("SE")
            if se_net not in self.scan_enable_nets:
                raise TraceError(f"scan flop {inst} has SE on {se_net}, not on scan_en")
            net = self.netlist.pins[inst]["QN"]


def trace_chains(netlist):
    tracer = Tracer(netlist)
    tracer.find_end_gates()
    chains = []
    errors = []
    placed = set()
    for index in range(CHAINS):
        try:
            flops, inversions, clocks = tracer.trace(index)
        except TraceError as error:
            errors.append(str(error))
            continue
        if len(clocks) != 1 or None in clocks:
            errors.append(f"chain {index} is clocked from {sorted(str(clock) for clock in clocks)}")
        placed.update(flops)
        chains.append((index, flops, inversions, sorted(str(clock) for clock in clocks)))

    # Spare flops stay off the chains with every input on a tie-low net and
    # QN open; one that a chain reaches or that has another connection fails
    spares = [name for name, cell in netlist.cells.items() if is_scan_flop(cell) and name.startswith("spare_")]
    for name in spares:
        if name in placed:
            errors.append(f"spare flop {name} is on a chain")
            continue
        pins = netlist.pins[name]
        for pin in ("CLK", "D", "SE", "SI"):
            driver = netlist.driver.get(pins.get(pin))
            if driver is None or not netlist.cells[driver[0]].startswith("TIELO"):
                errors.append(f"spare flop {name} has {pin} on {pins.get(pin)}, not on a tie-low net")
        if pins.get("QN") and netlist.loads.get(pins["QN"]):
            errors.append(f"spare flop {name} drives {pins.get('QN')}")

    scan_flops = [name for name, cell in netlist.cells.items() if is_scan_flop(cell) and name not in spares]
    missing = len(scan_flops) - len(placed)
    if not errors and missing:
        errors.append(f"{missing} of {len(scan_flops)} scan flops are on no chain")
    return chains, errors, len(scan_flops), len(spares)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--sim", required=True)
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    netlist_path = Path(args.netlist)
    if not netlist_path.is_file():
        fail(f"no netlist at {netlist_path}")

    # Models and netlist
    start = time.time()
    try:
        models, outputs = write_models(Path(args.platform) / "verilog" / "stdcell", out_dir)
        outputs.update(macro_outputs(args.macros))
        netlist = Netlist(netlist_path, outputs)
    except (OSError, TraceError, ValueError) as error:
        fail(f"{error}")
    unknown = sorted({cell for cell in netlist.cells.values() if cell not in outputs})
    if unknown:
        fail(f"no model for {', '.join(unknown[:6])}")

    # Chains
    try:
        chains, errors, flop_count, spare_count = trace_chains(netlist)
    except TraceError as error:
        fail(str(error))
    with open(out_dir / "chains.rpt", "w") as report:
        report.write(f"netlist {netlist_path}\n")
        for index, flops, inversions, clocks in chains:
            report.write(f"chain {index}  {'/'.join(clocks):8}  {len(flops):5} flops  "
                         f"{inversions - len(flops):4} inverters  first {flops[0] if flops else '-'}  "
                         f"last {flops[-1] if flops else '-'}\n")
        report.write(f"spare flops off the chains: {spare_count}\n")
        for error in errors:
            report.write(f"error: {error}\n")
    print(f"traced {sum(len(chain[1]) for chain in chains)} of {flop_count} scan flops "
          f"in {time.time() - start:.1f} s, {spare_count} spare flops off the chains")
    for error in errors:
        print(f"error: {error}")
    if errors:
        more = f"{len(errors) - 1} more errors, " if len(errors) > 1 else ""
        fail(f"{errors[0]} ({more}see {out_dir / 'chains.rpt'})")

    # Simulation
    plusargs = [f"+margin={args.margin}"]
    for index, flops, inversions, _clocks in chains:
        plusargs.append(f"+chain_length_{index}={len(flops)}")
        plusargs.append(f"+chain_inverts_{index}={inversions % 2}")
    command = [*shlex.split(args.sim), "-nospecify", "--top", "scan_flush_tb",
               str(models), *args.macros, str(netlist_path), args.bench, *plusargs]
    (out_dir / "command.txt").write_text(" ".join(command) + "\n")
    log_path = out_dir / "scan_flush.log"
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = None
    seconds = time.time() - start

    lines = log_path.read_text(errors="replace").splitlines()
    verdicts = [match.group(1, 2) for match in
                (re.search(r"SCAN FLUSH (PASSED|FAILED): (.*)", line) for line in lines) if match]
    if status is None:
        fail(f"simulation timed out after {args.timeout} s, see {log_path}")
    if status == 0 and verdicts and verdicts[-1][0] == "PASSED":
        print(f"SCAN FLUSH PASSED: {verdicts[-1][1]} ({seconds:.0f} s)")
        return

    details = [line for line in lines if line.startswith(("mismatch", "unknown", "error"))]
    print("\n".join(details[:10]))
    print("\n".join(line for line in lines if line.startswith("chain ")))
    if not verdicts:
        print("\n".join(lines[-10:]))
    message = verdicts[-1][1] if verdicts else f"simulation exited with {status} and no verdict"
    fail(f"{message} ({seconds:.0f} s, see {log_path})")


if __name__ == "__main__":
    main()
