#!/usr/bin/env python3
"""Grid electromigration: supply currents from the sign-off IR run against the kit's DC limits."""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN_UM = 10.0
TOLERANCE_UM = 0.001

# The solver joins a via's pads to the nearest node of the layer above, and it puts nodes
# 10 um apart along a TopMetal1 strap, so a row is matched to a via whose outline, grown by
# this much, holds both of its nodes. Of those, the one nearest the lower node is taken.
VIA_REACH_UM = 6.0


class CheckError(Exception):
    pass


def read_limits(path):
    """DCCURRENTDENSITY AVERAGE of each layer: mA per um of width, or mA per cut."""
    limits = {}
    kinds = {}
    widths = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            start = re.match(r"^LAYER\s+(\S+)$", line)
            if start:
                layer = start.group(1)
                continue
            if layer is None:
                continue
            if re.match(rf"^END\s+{re.escape(layer)}$", line):
                layer = None
                continue
            kind = re.match(r"^TYPE\s+(\S+)\s*;", line)
            if kind:
                kinds[layer] = kind.group(1)
            width = re.match(r"^WIDTH\s+([0-9.]+)\s*;", line)
            if width:
                widths[layer] = float(width.group(1))
            if line.startswith("DCCURRENTDENSITY"):
                value = re.match(r"^DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;$", line)
                if not value:
                    raise CheckError(f"{path}: unparsed DCCURRENTDENSITY line of {layer}: {line}")
                limits[layer] = float(value.group(1))
    if not limits:
        raise CheckError(f"{path}: no DCCURRENTDENSITY found")
    return limits, kinds, widths


def bins_of(xmin, ymin, xmax, ymax):
    for ix in range(int(math.floor(xmin / BIN_UM)), int(math.floor(xmax / BIN_UM)) + 1):
        for iy in range(int(math.floor(ymin / BIN_UM)), int(math.floor(ymax / BIN_UM)) + 1):
            yield ix, iy


def read_geometry(path):
    """Shapes by (net, layer) and vias by (net, bottom, top), each in a grid of bins."""
    shapes = defaultdict(lambda: defaultdict(list))
    vias = defaultdict(lambda: defaultdict(list))
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        needed = ["net", "kind", "layer", "xmin", "ymin", "xmax", "ymax", "cuts", "bottom", "top"]
        if reader.fieldnames != needed:
            raise CheckError(f"{path}: columns {reader.fieldnames}, expected {needed}")
        for row in reader:
            box = tuple(float(row[key]) for key in ("xmin", "ymin", "xmax", "ymax"))
            if row["kind"] == "via":
                via = {"box": box, "cuts": int(row["cuts"]), "layer": row["layer"], "rows": 0}
                grown = (box[0] - VIA_REACH_UM, box[1] - VIA_REACH_UM, box[2] + VIA_REACH_UM, box[3] + VIA_REACH_UM)
                for key in bins_of(*grown):
                    vias[(row["net"], row["bottom"], row["top"])][key].append(via)
                # the via's pads also carry current along their own layers
                for layer in (row["bottom"], row["top"]):
                    for key in bins_of(*box):
                        shapes[(row["net"], layer)][key].append(box)
            elif row["kind"] in ("wire", "pin", "macro_pin"):
                for key in bins_of(*box):
                    shapes[(row["net"], row["layer"])][key].append(box)
            else:
                raise CheckError(f"{path}: unknown shape kind {row['kind']}")
    return shapes, vias


def holds(box, x, y, reach=TOLERANCE_UM):
    return box[0] - reach <= x <= box[2] + reach and box[1] - reach <= y <= box[3] + reach


def segment_width(boxes, x0, y0, x1, y1):
    """Narrowest shape that holds the whole segment, across the current's direction."""
    widths = []
    for box in boxes:
        if not (holds(box, x0, y0) and holds(box, x1, y1)):
            continue
        if abs(y0 - y1) <= TOLERANCE_UM and abs(x0 - x1) > TOLERANCE_UM:
            widths.append(box[3] - box[1])
        elif abs(x0 - x1) <= TOLERANCE_UM and abs(y0 - y1) > TOLERANCE_UM:
            widths.append(box[2] - box[0])
        else:
            widths.append(min(box[2] - box[0], box[3] - box[1]))
    return min(widths) if widths else None


def distance(box, x, y):
    return max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])


def find_via(candidates, lower, upper):
    best = None
    for via in candidates:
        if not (holds(via["box"], *lower, VIA_REACH_UM) and holds(via["box"], *upper, VIA_REACH_UM)):
            continue
        score = (distance(via["box"], *lower), distance(via["box"], *upper))
        if best is None or score < best[0]:
            best = (score, via)
    return best[1] if best else None


def check_net(net, path, limits, kinds, widths, shapes, vias, worst, counts):
    order = {layer: index for index, layer in enumerate(kinds)}
    via_rows = []
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            raise CheckError(f"{path}: columns {header}, expected {COLUMNS}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                raise CheckError(f"{path}:{number}: unparsed line {row}")
            try:
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
                current = abs(float(row[6]))
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line {row}")
            for layer in (layer0, layer1):
                if layer not in order:
                    raise CheckError(f"{path}:{number}: layer {layer} is not in the technology LEF")

            if layer0 == layer1:
                if layer0 not in limits:
                    raise CheckError(f"{path}:{number}: {layer0} has no DC current limit")
                key = (int(math.floor((x0 + x1) / 2 / BIN_UM)), int(math.floor((y0 + y1) / 2 / BIN_UM)))
                width = segment_width(shapes[(net, layer0)].get(key, []), x0, y0, x1, y1)
                if width is None:
                    # Inside a cell's supply pin, away from the grid's own shapes. The pin is
                    # taken to be no wider than the layer's minimum width.
                    if layer0 not in widths:
                        raise CheckError(f"{path}:{number}: no {net} shape on {layer0} holds the segment "
                                         f"({x0}, {y0}) to ({x1}, {y1}), and {layer0} has no minimum width")
                    width = widths[layer0]
                    group = layer0 + " in cell pins"
                else:
                    group = layer0
                if width <= 0:
                    raise CheckError(f"{path}:{number}: zero width on {layer0}")
                ratio = current * 1e3 / (width * limits[layer0])
                place = f"{net} ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}), {current * 1e3:.4f} mA on {width:.2f} um"
                counts[group] += 1
                if ratio > worst.get(group, (-1.0, ""))[0]:
                    worst[group] = (ratio, place)
            else:
                bottom, top = sorted((layer0, layer1), key=order.get)
                lower, upper = ((x0, y0), (x1, y1)) if layer0 == bottom else ((x1, y1), (x0, y0))
                key = (int(math.floor((x0 + x1) / 2 / BIN_UM)), int(math.floor((y0 + y1) / 2 / BIN_UM)))
                via = find_via(vias[(net, bottom, top)].get(key, []), lower, upper)
                if via is None:
                    raise CheckError(f"{path}:{number}: no {net} via from {bottom} to {top} at "
                                     f"({x0}, {y0}) to ({x1}, {y1})")
                via["rows"] += 1
                via_rows.append((via, current, x1, y1))

    # The solver may split one via into several branches. Each branch is taken to carry an
    # equal share of the via's cuts, which overstates the current per cut when they differ.
    for via, current, x, y in via_rows:
        layer = via["layer"]
        if layer not in limits:
            raise CheckError(f"{path}: {layer} has no DC current limit")
        per_cut = current * via["rows"] / via["cuts"]
        ratio = per_cut * 1e3 / limits[layer]
        place = (f"{net} ({x:.2f}, {y:.2f}), {current * 1e3:.4f} mA in {via['cuts']} cuts "
                 f"over {via['rows']} branches")
        counts[layer] += 1
        if ratio > worst.get(layer, (-1.0, ""))[0]:
            worst[layer] = (ratio, place)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--geometry", required=True, help="supply shapes from scripts/em_geometry.tcl")
    parser.add_argument("currents", nargs="+", metavar="NET=FILE", help="per-segment currents in amperes")
    args = parser.parse_args()

    try:
        limits, kinds, widths = read_limits(args.lef)
        shapes, vias = read_geometry(args.geometry)
        worst = {}
        counts = defaultdict(int)
        for entry in args.currents:
            if "=" not in entry:
                raise CheckError(f"argument {entry} is not NET=FILE")
            net, path = entry.split("=", 1)
            check_net(net, path, limits, kinds, widths, shapes, vias, worst, counts)
    except (OSError, CheckError) as error:
        print(f"EM FAIL: {error}")
        return 1

    if not worst:
        print("EM FAIL: no segment was read")
        return 1
    failed = False
    print(f"{'layer':<10} {'limit':>12} {'segments':>9} {'worst':>8}  place")
    for layer in kinds:
        for group in (layer, layer + " in cell pins"):
            if group not in worst:
                continue
            ratio, place = worst[group]
            unit = "mA/cut" if kinds[layer] == "CUT" else "mA/um"
            print(f"{layer:<10} {limits[layer]:>5g} {unit:<6} {counts[group]:>9} {ratio:>8.4f}  {place}"
                  + ("  (inside cell pins, at the layer's minimum width)" if group != layer else ""))
            failed |= ratio > 1.0
    overall = max(worst.values())
    verdict = "FAIL" if failed else "PASS"
    print(f"EM {verdict}: worst ratio {overall[0]:.4f} of the DC limit ({overall[1]})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
