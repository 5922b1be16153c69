#!/usr/bin/env python3
# ============================================================================
# fourstate_netlist.py    Four-state reset simulation of a routed netlist
# ============================================================================

import argparse
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_flush import Netlist, TraceError, Tracer, macro_outputs, write_models  # noqa: E402

CLOCKS = ("clk_core", "pclk")
WIDTH_LIMIT = 1024

# The shadow steering vectors are ports of u_apb_regs, built from one word
# register for each element
ALIASES = {
    "u_apb_regs.shadow_steer0": re.compile(r"u_apb_regs\.g_steer\[\d+\]\.beam0_word$"),
    "u_apb_regs.shadow_steer1": re.compile(r"u_apb_regs\.g_steer\[\d+\]\.beam1_word$"),
}

FLOP_NAME = re.compile(r"(?P<register>.+?)(?:\[(?P<bit>\d+)\])?\$_(?P<kind>[A-Z0-9_]+?)_$")


def fail(message):
    print(f"FOURSTATE NETLIST FAILED: {message}")
    sys.exit(1)


def is_flop(cell):
    return re.match(r"(SDFH|DFFHQN)", cell) is not None


# ============================================================================
# Register list
# ============================================================================

def rtl_registers(bench):
    text = Path(bench).read_text()
    names = re.findall(r"`WATCH\(([\w.\[\]]+)\)", text)
    count = re.search(r"localparam\s+int\s+REGISTERS\s*=\s*(\d+)\s*;", text)
    if not names or count is None:
        raise ValueError(f"no register list in {bench}")
    if len(set(names)) != int(count.group(1)):
        raise ValueError(f"{bench} lists {len(set(names))} registers, not its REGISTERS of {count.group(1)}")
    return sorted(set(names))


def netlist_registers(netlist, tracer):
    # Flops by register name, with the clock port behind each
    registers = defaultdict(list)
    unnamed = []
    for inst, cell in netlist.cells.items():
        if not is_flop(cell):
            continue
        match = FLOP_NAME.fullmatch(inst)
        if match is None:
            unnamed.append(inst)
            continue
        clock = tracer.clock_port(netlist.pins[inst].get("CLK"))
        bit = int(match.group("bit")) if match.group("bit") else -1
        registers[match.group("register")].append((bit, inst, match.group("kind"), clock))
    return registers, unnamed


def select(registers, rtl_names):
    # Every register of the RTL list, and every other one that the netlist
    # shows with a synchronous reset
    groups = {}
    missing = []
    used = set()
    for name in rtl_names:
        if name in ALIASES:
            found = sorted(register for register in registers if ALIASES[name].match(register))
        else:
            found = [name] if name in registers else []
        if not found:
            missing.append(name)
            continue
        groups[name] = ("list", [flop for register in found for flop in sorted(registers[register])])
        used.update(found)

    for register, flops in sorted(registers.items()):
        if register in used or not any(kind.startswith("SDFF") for _bit, _inst, kind, _clock in flops):
            continue
        groups[register] = ("reset", sorted(flops))
    return groups, missing


def write_include(groups, path):
    lines = {clock: [] for clock in CLOCKS}
    for name, (_source, flops) in sorted(groups.items()):
        clock = flops[0][3]
        references = ", ".join(f"dut.\\{inst} .QN" for _bit, inst, _kind, _clock in reversed(flops))
        lines[clock].append(f'    watch("{name}", {{{references}}});')

    text = f"localparam int REGISTERS = {len(groups)};\n"
    for clock in CLOCKS:
        text += f"\nfunction automatic void watch_{clock}();\n"
        text += "\n".join(lines[clock]) + "\nendfunction\n"
    path.write_text(text)


def check_groups(groups):
    errors = []
    for name, (_source, flops) in groups.items():
        clocks = sorted({str(clock) for _bit, _inst, _kind, clock in flops})
        if len(clocks) != 1 or clocks[0] not in CLOCKS:
            errors.append(f"{name} is clocked from {', '.join(clocks)}")
        if len(flops) > WIDTH_LIMIT:
            errors.append(f"{name} has {len(flops)} bits, more than {WIDTH_LIMIT}")
    return errors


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
    parser.add_argument("--registers", required=True)
    parser.add_argument("--sim", required=True)
    parser.add_argument("--plusargs", default="")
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
        rtl_names = rtl_registers(args.registers)
        models, outputs = write_models(Path(args.platform) / "verilog" / "stdcell", out_dir)
        outputs.update(macro_outputs(args.macros))
        netlist = Netlist(netlist_path, outputs)
    except (OSError, TraceError, ValueError) as error:
        fail(f"{error}")
    unknown = sorted({cell for cell in netlist.cells.values() if cell not in outputs})
    if unknown:
        fail(f"no model for {', '.join(unknown[:6])}")

    # Registers
    registers, unnamed = netlist_registers(netlist, Tracer(netlist))
    groups, missing = select(registers, rtl_names)
    errors = [f"{name} of the RTL list has no flop in the netlist" for name in missing]
    errors += check_groups(groups)
    listed = sum(source == "list" for source, _flops in groups.values())
    added = len(groups) - listed
    bits = sum(len(flops) for _source, flops in groups.values())
    flop_count = sum(len(flops) for flops in registers.values()) + len(unnamed)

    with open(out_dir / "registers.rpt", "w") as report:
        report.write(f"netlist {netlist_path}\n")
        report.write(f"flops {flop_count}, named after the RTL {flop_count - len(unnamed)}\n")
        for name, (source, flops) in sorted(groups.items()):
            kinds = ",".join(sorted({kind for _bit, _inst, kind, _clock in flops}))
            report.write(f"{name:48} {flops[0][3]:8} {len(flops):4} bits  {source:5}  {kinds}\n")
        for inst in unnamed:
            report.write(f"unnamed {inst}\n")
        for error in errors:
            report.write(f"error: {error}\n")
    print(f"{len(groups)} registers watched ({bits} flops): {listed} of the RTL list, "
          f"{added} more with a reset in the netlist; {len(unnamed)} of {flop_count} flops "
          f"not named after the RTL ({time.time() - start:.1f} s)")
    for error in errors[:10]:
        print(f"error: {error}")
    if errors:
        more = f"{len(errors) - 1} more errors, " if len(errors) > 1 else ""
        fail(f"{errors[0]} ({more}see {out_dir / 'registers.rpt'})")
    write_include(groups, out_dir / "fourstate_registers.svh")

    # Simulation
    command = [*shlex.split(args.sim), "-nospecify", f"+incdir+{out_dir}", "--top", "fourstate_netlist_tb",
               str(models), *args.macros, str(netlist_path), args.bench, *shlex.split(args.plusargs)]
    (out_dir / "command.txt").write_text(" ".join(command) + "\n")
    log_path = out_dir / "fourstate_netlist.log"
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
                (re.search(r"FOURSTATE (PASSED|FAILED): (.*)", line) for line in lines) if match]
    if status is None:
        fail(f"simulation timed out after {args.timeout} s, see {log_path}")
    details = [line for line in lines if line.startswith(("error", "resets"))]
    print("\n".join(details[:12]))
    if status == 0 and verdicts and verdicts[-1][0] == "PASSED":
        print(f"FOURSTATE NETLIST PASSED: {verdicts[-1][1]} ({seconds:.0f} s)")
        return

    if not verdicts:
        print("\n".join(lines[-10:]))
    message = verdicts[-1][1] if verdicts else f"simulation exited with {status} and no verdict"
    fail(f"{message} ({seconds:.0f} s, see {log_path})")


if __name__ == "__main__":
    main()
