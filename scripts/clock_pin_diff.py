#!/usr/bin/env python3
"""Clock latency per pin of two levels (scripts/clock_pin_dump.tcl output), compared.

Prints, for each corner and clock, the pin count, each level's spread (max - min), the
range of the pins' latency changes, and the pins that changed most. Fails on an unparsed
line, an empty file or a pin that only one file has.
"""
import argparse
import sys


def read(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"clock_pin_diff: {path}:{number}: unparsed line: {line.rstrip()}")
            corner, clock, pin, value = fields
            try:
                table[(corner, clock, pin)] = float(value)
            except ValueError:
                sys.exit(f"clock_pin_diff: {path}:{number}: no latency: {line.rstrip()}")
    if not table:
        sys.exit(f"clock_pin_diff: {path}: no clock pin")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", type=int, default=5, help="pins listed per corner and clock")
    args = parser.parse_args()
    before = read(args.before)
    after = read(args.after)
    only = set(before) ^ set(after)
    if only:
        sys.exit(f"clock_pin_diff: {len(only)} pins in one file only, e.g. {sorted(only)[0]}")
    groups = sorted({(corner, clock) for corner, clock, _ in before})
    for corner, clock in groups:
        keys = [key for key in before if key[:2] == (corner, clock)]
        old = [before[key] for key in keys]
        new = [after[key] for key in keys]
        changes = sorted(((after[key] - before[key], key[2]) for key in keys),
                         key=lambda item: -abs(item[0]))
        moved = sum(1 for delta, _ in changes if abs(delta) >= 0.0005)
        deltas = [delta for delta, _ in changes]
        print(f"{corner:5} {clock:9} {len(keys):5} pins  spread {max(old) - min(old):.4f} -> "
              f"{max(new) - min(new):.4f} ns  change {min(deltas):+.4f} to {max(deltas):+.4f} ns  "
              f"{moved} pins changed by 0.5 ps or more")
        for delta, pin in changes[:args.top]:
            print(f"      {delta:+.4f}  {pin}")


if __name__ == "__main__":
    main()
