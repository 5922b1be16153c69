#!/usr/bin/env python3
# ============================================================================
# check_vt.py    SLVT share of the cells of a netlist
# ============================================================================

import argparse
import collections
import re
import sys

# Cells without a function take no part in the share
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s+\S+\s*\(", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        text = netlist.read()
    counts = collections.Counter(flavour for name, flavour in CELL.findall(text) if not PHYSICAL.match(name))
    total = sum(counts.values())
    if total == 0:
        print(f"VT CHECK FAILED: no standard cell in {arguments.netlist}")
        return 1

    share = 100.0 * counts["SL"] / total
    print(f"{'flavour':<8} {'cells':>8} {'share':>7}")
    for flavour, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        print(f"{name:<8} {counts[flavour]:>8} {100.0 * counts[flavour] / total:>6.1f}%")
    if share > arguments.limit:
        print(f"VT CHECK FAILED: SLVT {share:.1f}% of {total} cells, limit {arguments.limit:.1f}%")
        return 1
    print(f"VT CHECK PASSED: SLVT {share:.1f}% of {total} cells, limit {arguments.limit:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
