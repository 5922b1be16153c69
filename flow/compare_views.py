#!/usr/bin/env python3
# ============================================================================
# compare_views.py    Port arcs of two hand-offs compared pin by pin
# ============================================================================

import argparse
import re
import sys

PIN = re.compile(r'^    pin\("([^"]+)"\) \{$')
TABLE = re.compile(r'^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|values)\b')
KIND = re.compile(r'timing_type : (\w+);')


def fail(message):
    print(f"compare_views: {message}", file=sys.stderr)
    sys.exit(1)


# Largest table entry of every timing type of every pin
def read_view(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(str(error))
    pins = {}
    pin = None
    kind = None
    for line in lines:
        match = PIN.match(line)
        if match:
            pin = match.group(1)
            pins[pin] = {}
            continue
        if pin is None:
            continue
        match = KIND.search(line)
        if match:
            kind = match.group(1)
            continue
        if line.strip().startswith("values(") and kind is not None:
            numbers = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", line.split("values(", 1)[1])]
            if numbers:
                pins[pin][kind] = max(pins[pin].get(kind, numbers[0]), max(numbers))
    if not pins:
        fail(f"{path}: no pin")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="hand-off folder of the start")
    parser.add_argument("--after", required=True, help="hand-off folder of the change")
    parser.add_argument("--views", nargs="+", default=["libourne_bf_slow.lib", "libourne_bf_fast.lib"])
    parser.add_argument("--threshold", type=float, default=1.0, help="ps")
    args = parser.parse_args()

    for view in args.views:
        before = read_view(f"{args.before}/{view}")
        after = read_view(f"{args.after}/{view}")
        if set(before) != set(after):
            fail(f"{view}: the pins differ: {sorted(set(before) ^ set(after))[:8]}")
        moved = []
        for pin in before:
            if set(before[pin]) != set(after[pin]):
                fail(f"{view}: pin {pin} has other timing types")
            for kind in before[pin]:
                change = after[pin][kind] - before[pin][kind]
                if abs(change) > args.threshold:
                    moved.append((abs(change), pin, kind, before[pin][kind], after[pin][kind], change))
        moved.sort(key=lambda row: (-row[0], row[1]))
        print(f"{view}: {len(before)} pins, {len(moved)} pin arcs whose largest entry moved by more than "
              f"{args.threshold} ps")
        for _, pin, kind, old, new, change in moved:
            print(f"  {pin:<18} {kind:<22} {old:9.1f} -> {new:9.1f}  {change:+7.1f}")


if __name__ == "__main__":
    main()
