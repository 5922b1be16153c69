#!/usr/bin/env python3
# ============================================================================
# integration_figures.py    Clock tap and scan_en tables for the integration notes
# ============================================================================

import argparse
import os
import re
import sys

CORNERS = [("slow", "SS"), ("typical", "TT"), ("fast", "FF")]
SCAN_CORNERS = ["SS", "FF"]
CLOCKS = ["clk_core", "pclk"]

# Insertion of the views against the latest register of the flat session,
# whose figures carry one decimal, as the read-in compares them
RECORD_TOLERANCE = 0.1


def read_figures(path):
    """Lines of a figures file, keyed by their leading words."""
    figures = {}
    if not os.path.exists(path):
        return figures
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                figures.setdefault(words[0], []).append(words[1:])
    return figures


def lookup(figures, name, *keys):
    """The values after the keys on the first line of that name, or None."""
    for words in figures.get(name, []):
        if words[:len(keys)] == list(keys):
            return words[len(keys):]
    return None


def read_insertion(path):
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        match = re.search(r"^insertion delay\s+([0-9.]+)\s", handle.read(), re.M)
    return match.group(1) if match else None


def read_manifest(path):
    if not os.path.exists(path):
        return "no MANIFEST"
    with open(path) as handle:
        text = handle.read()
    commit = re.search(r"^source commit\s+(\S+)", text, re.M)
    database = re.search(r"^\s+sha256 ([0-9a-f]{12})", text, re.M)
    return "sources {}, database sha256 {}...".format(commit.group(1)[:7] if commit else "?",
                                                      database.group(1) if database else "?")


def main():
    parser = argparse.ArgumentParser(description="Clock taps and scan_en figures of the hand-off views.")
    parser.add_argument("--views", required=True, help="hand-off folder")
    parser.add_argument("--figures", required=True, help="folder of the timing sessions' figure files")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    block = read_figures(os.path.join(arguments.figures, "block_func.txt"))
    scan = read_figures(os.path.join(arguments.figures, "block_shift.txt"))
    views = read_figures(os.path.join(arguments.figures, "views.txt"))
    missing = []
    failures = []

    def need(value, description, count=1):
        if value is None or len(value) < count:
            missing.append(description)
            return ["-"] * count
        return value[:count]

    # ------------------------------------------------------------------------
    # Clocks
    # ------------------------------------------------------------------------

    clock_rows = {clock: [] for clock in CLOCKS}
    for corner, code in CORNERS:
        for clock in CLOCKS:
            path = need(lookup(views, "tree_path", clock, code), f"Liberty clock tree path of {clock} at {code}", 2)
            arrivals = need(lookup(block, "arrivals", clock, code), f"register arrivals of {clock} at {code}", 2)
            tap = need(lookup(block, "tap", clock, code), f"nominal tap of {clock} at {code}")[0]
            row = [code, f"{path[0]} to {path[1]}", f"{arrivals[0]} to {arrivals[1]}", tap]
            if clock == "clk_core":
                report = os.path.join(arguments.views, f"clk_core_func_{corner}.rpt")
                insertion = read_insertion(report)
                if insertion is None:
                    missing.append(f"insertion of clk_core at {code} ({report})")
                    insertion = "-"
                latest = lookup(block, "latest", clock, code)
                if insertion != "-" and latest is not None and abs(float(insertion) - float(latest[0])) > RECORD_TOLERANCE:
                    failures.append(f"clock report gives {insertion} ps of insertion at {code}, "
                                    f"the views' netlist {latest[0]} ps")
                row.insert(1, insertion)
            clock_rows[clock].append(row)

    # ------------------------------------------------------------------------
    # scan_en
    # ------------------------------------------------------------------------

    repeaters = need(lookup(scan, "scan_en_repeaters"), "buffers and inverters of scan_en", 2)
    pins = need(lookup(scan, "scan_en_pins"), "pins of scan_en", 4)
    if pins[3] not in ("-", "0"):
        failures.append(f"{pins[3]} pins on scan_en belong to no scan flop, clock gate or scan_out gate "
                        f"(listed in {os.path.join(arguments.figures, 'block_shift.log')})")
    capacitance = [need(lookup(views, "scan_en_capacitance", code), f"scan_en capacitance at {code}")[0]
                   for _, code in CORNERS]

    timing_rows = []
    endpoints = []
    for code in SCAN_CORNERS:
        row = [code]
        for clock in CLOCKS:
            timing = need(lookup(scan, "scan_en_timing", clock, code), f"scan_en setup and hold for {clock} at {code}", 4)
            row += timing[:2]
            endpoints.append(f"{clock:<8}  {code}  setup {timing[2]}, hold {timing[3]}")
        timing_rows.append(row)

    def total(values):
        return str(sum(int(value) for value in values)) if "-" not in values else "-"

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    lines = [
        "Integration figures of the hand-off views",
        "",
        f"views         {arguments.views} ({read_manifest(os.path.join(arguments.views, 'MANIFEST'))})",
        f"figures       {arguments.figures}",
        "",
        "Clocks, in ps (integration notes, section 4.1)",
        "",
        f"{'clk_core':<8}  {'insertion':>9}  {'Liberty clock tree':>18}  {'register arrivals,':>18}  {'nominal':>7}",
        f"{'':<8}  {'':>9}  {'path, min to max':>18}  {'early to late':>18}  {'tap':>7}",
    ]
    for code, insertion, path, arrivals, tap in clock_rows["clk_core"]:
        lines.append(f"{code:<8}  {insertion:>9}  {path:>18}  {arrivals:>18}  {tap:>7}")
    lines += [
        "",
        f"{'pclk':<8}  {'Liberty clock tree':>18}  {'register arrivals,':>18}  {'nominal':>7}",
        f"{'':<8}  {'path, min to max':>18}  {'early to late':>18}  {'tap':>7}",
    ]
    for code, path, arrivals, tap in clock_rows["pclk"]:
        lines.append(f"{code:<8}  {path:>18}  {arrivals:>18}  {tap:>7}")
    flops = {clock: (lookup(block, "tap", clock, "SS") or ["-", "-"])[1] for clock in CLOCKS}
    lines += [
        "",
        f"The nominal tap is the mean arrival at {flops['clk_core']} clk_core and {flops['pclk']} pclk flops.",
        "The insertion is read from the hand-off clock reports (clk_core_func_*.rpt).",
    ]

    lines += [
        "",
        "scan_en (integration notes, section 9.3)",
        "",
        f"{'buffers and inverters':<24}{total(repeaters):>8}  ({repeaters[0]} buffers, {repeaters[1]} inverters)",
        f"{'pins':<24}{total(pins[:3]):>8}",
        f"{'  scan flops':<24}{pins[0]:>8}",
        f"{'  clock gates':<24}{pins[1]:>8}",
        f"{'  scan_out gates':<24}{pins[2]:>8}",
        f"{'pin capacitance, fF':<24}{capacitance[0]:>8}  (TT {capacitance[1]}, FF {capacitance[2]})",
        "",
        "Setup and hold at the pin, in ps",
        "",
        f"{'corner':<8}  {'clk_core':>9}  {'clk_core':>9}  {'pclk':>9}  {'pclk':>9}",
        f"{'':<8}  {'setup':>9}  {'hold':>9}  {'setup':>9}  {'hold':>9}",
    ]
    for row in timing_rows:
        lines.append(f"{row[0]:<8}  " + "  ".join(f"{value:>9}" for value in row[1:]))
    lines += ["", "Limiting pins", ""] + endpoints

    lines.append("")
    for description in missing:
        lines.append(f"missing: {description}")
    for failure in failures:
        lines.append(f"failed: {failure}")
    if missing or failures:
        lines.append(f"INTEGRATION FIGURES FAILED: {len(missing)} figures missing, {len(failures)} checks failed, "
                     f"views of {arguments.views}")
    else:
        lines.append(f"INTEGRATION FIGURES PASSED: views of {arguments.views}")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if missing or failures else 0)


if __name__ == "__main__":
    main()
