#!/usr/bin/env python3
"""Nets whose routing differs between two DEF files of one design, by kind.

A reading, not a check: it lists every net of the second DEF whose NETS entry (connections
and wiring) is not the same text as in the first, sorted into clock nets (clknet*), nets made
by the ECO (a name prefix) and the rest. With --near X Y R (um) it also names the changed
nets that have a wire point within R um (Manhattan) of X, Y, to find the neighbours that
reach a path's cells (points written with a "*" coordinate are skipped there). It stops with an error on a DEF without a NETS section.
"""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)")


def read_nets(path):
    """Return ({net: entry text}, database units per um)."""
    nets = {}
    units = None
    current = None
    lines = []
    in_nets = False
    seen_end = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                seen_end = True
                break
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith("- "):
                current = text.split()[1]
                lines = [text]
            elif current is not None:
                lines.append(text)
            if current is not None and text.endswith(";"):
                nets[current] = "\n".join(lines)
                current = None
    if not in_nets or not seen_end or units is None:
        sys.exit(f"def-net-diff: ERROR {path}: no complete NETS section or no UNITS line")
    return nets, units


def kind(name, prefix):
    if name.startswith("clknet"):
        return "clock"
    if name.startswith(prefix):
        return "eco"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--prefix", default="eco1_", help="name prefix of nets made by the ECO")
    parser.add_argument("--near", nargs=3, type=float, metavar=("X", "Y", "R"))
    parser.add_argument("--list", action="store_true", help="print every changed net")
    args = parser.parse_args()

    before, _ = read_nets(args.before)
    after, units = read_nets(args.after)
    changed = sorted(name for name, text in after.items() if before.get(name) != text)
    removed = sorted(set(before) - set(after))
    counts = {"clock": 0, "eco": 0, "other": 0}
    for name in changed:
        counts[kind(name, args.prefix)] += 1
    new = sum(1 for name in changed if name not in before)
    print(f"def-net-diff: {len(changed)} nets differ ({new} new), {len(removed)} removed; "
          f"clock {counts['clock']}, {args.prefix}* {counts['eco']}, other {counts['other']}")
    if args.list:
        for name in changed:
            print(f"  {kind(name, args.prefix):5s} {name}")
    if args.near:
        x, y, radius = args.near
        for name in changed:
            points = [(int(a) / units, int(b) / units) for a, b in POINT.findall(after[name])]
            if not points:
                continue
            distance = min(abs(px - x) + abs(py - y) for px, py in points)
            if distance <= radius:
                print(f"  near ({x:g}, {y:g}): {kind(name, args.prefix):5s} {name} at {distance:.1f} um")


if __name__ == "__main__":
    main()
