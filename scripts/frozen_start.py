#!/usr/bin/env python3
"""Write the start DEF of the sign-off frozen check from a released final database.

Keeps the header, the die, the rows that bound the core, the pins and one macro, because
the check reads no start without a cell. Everything else (tracks, vias, other components,
nets) is left out, since the check compares pins, their order and the outline only.

usage: scripts/frozen_start.py --odb RELEASE.odb --release NAME OUT.def
"""
import argparse
import os
import subprocess
import sys
import tempfile

MACRO_PREFIX = "RM_IHPSG13_"


def fail(message):
    print(f"frozen-start: FAIL ({message})", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("out")
    args = parser.parse_args()
    if not os.path.isfile(args.odb):
        fail(f"missing {args.odb}")

    with tempfile.TemporaryDirectory() as scratch:
        full = os.path.join(scratch, "full.def")
        script = os.path.join(scratch, "write.tcl")
        with open(script, "w") as handle:
            handle.write(f"read_db {{{args.odb}}}\nwrite_def {{{full}}}\n")
        result = subprocess.run(["openroad", "-exit", "-no_init", script],
                                capture_output=True, text=True)
        if result.returncode != 0 or not os.path.isfile(full):
            fail(f"openroad could not write the DEF of {args.odb}: {result.stderr.strip()}")
        with open(full) as handle:
            lines = handle.read().splitlines()

    header = []
    rows = []
    pins = []
    macros = []
    section = None
    for line in lines:
        word = line.split()[0] if line.split() else ""
        if section == "COMPONENTS":
            fields = line.split()
            if line.startswith("END COMPONENTS"):
                section = "done"
            elif len(fields) > 2 and fields[0] == "-" and fields[2].startswith(MACRO_PREFIX):
                macros.append(line)
            continue
        if section == "PINS":
            pins.append(line)
            if line.startswith("END PINS"):
                section = "done"
            continue
        if word in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA"):
            header.append(line)
        elif word == "ROW":
            rows.append(line)
        elif word == "COMPONENTS":
            section = "COMPONENTS"
        elif word == "PINS":
            section = "PINS"
            pins.append(line)
    if len(header) != 6:
        fail(f"expected 6 header lines, found {len(header)}")
    if not rows:
        fail("no ROW in the database")
    if not pins or not pins[-1].startswith("END PINS"):
        fail("no complete PINS section")
    if not macros:
        fail(f"no component of a {MACRO_PREFIX}* macro")
    macro = sorted(macros, key=lambda line: line.split()[1])[0]
    if not macro.rstrip().endswith(";"):
        fail(f"unparsed component: {macro}")

    # ROW name site x y orient DO nx BY ny STEP sx sy ;
    # The rows that hold the core's lowest, highest, leftmost and rightmost edges keep its box.
    boxes = []
    for row in rows:
        fields = row.split()
        try:
            x, y, count, step = int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])
        except (IndexError, ValueError):
            fail(f"unparsed row: {row}")
        boxes.append((x, y, x + count * step, y, row))
    keep = {min(boxes, key=lambda b: (b[1], b[0]))[4], max(boxes, key=lambda b: (b[1], -b[0]))[4],
            min(boxes, key=lambda b: (b[0], b[1]))[4], max(boxes, key=lambda b: (b[2], b[1]))[4]}
    kept_rows = [row for row in rows if row in keep]

    with open(args.out, "w") as handle:
        handle.write(f"# Pins and outline of {args.release}, written by scripts/frozen_start.py\n")
        handle.write("\n".join(header + kept_rows + ["COMPONENTS 1 ;", macro, "END COMPONENTS"]
                                + pins + ["END DESIGN"]) + "\n")
    print(f"frozen-start: {args.out}, {len(kept_rows)} rows, {len(pins) and pins[0].split()[1]} pins")


if __name__ == "__main__":
    main()
