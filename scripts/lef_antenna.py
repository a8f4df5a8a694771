"""Hand-off abstract with the antenna figures of each signal pin's net and the clock pins marked.

Runs under openroad -python, because only OpenROAD's Python binding returns the masters' antenna areas.
"""

import argparse
import os
import re
import sys

import odb


class AntennaError(Exception):
    pass


# LEF reading

HEADER = [
    re.compile(r"VERSION \S+ ;"),
    re.compile(r'BUSBITCHARS "\S+" ;'),
    re.compile(r'DIVIDERCHAR "\S+" ;'),
    re.compile(r"UNITS"),
    re.compile(r"DATABASE MICRONS \d+ ;"),
    re.compile(r"END UNITS"),
]
MACRO_STATEMENT = re.compile(r"(FOREIGN|CLASS|SIZE|ORIGIN|SYMMETRY|SITE) .* ;")
PIN_STATEMENT = re.compile(r"(DIRECTION|USE|SHAPE) (\S+) ;")
LAYER = re.compile(r"LAYER (\S+) ;")
RECT = re.compile(r"RECT +(-?[\d.]+ +){4};")


class Pin:
    def __init__(self, name, line_number):
        self.name = name
        self.line_number = line_number
        self.direction = None
        self.use = None
        self.use_line = None
        self.layers = []


def read_abstract(path):
    """Lines of the abstract and its pins. Every line must be one that write_abstract_lef writes."""
    with open(path) as handle:
        lines = handle.read().splitlines()

    pins = []
    macro = None
    state = "header"
    pin = None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        where = f"{path}:{number}"
        if not text or text.startswith("#"):
            continue

        if state == "header":
            if any(pattern.fullmatch(text) for pattern in HEADER):
                continue
            match = re.fullmatch(r"MACRO (\S+)", text)
            if match:
                macro = match.group(1)
                state = "macro"
                continue
        elif state == "macro":
            if MACRO_STATEMENT.fullmatch(text):
                continue
            match = re.fullmatch(r"PIN (\S+)", text)
            if match:
                pin = Pin(match.group(1), number)
                pins.append(pin)
                state = "pin"
                continue
            if text == "OBS":
                state = "obs"
                continue
            if text == f"END {macro}":
                state = "library"
                continue
        elif state == "pin":
            match = PIN_STATEMENT.fullmatch(text)
            if match:
                keyword, value = match.groups()
                if keyword == "DIRECTION":
                    pin.direction = value
                elif keyword == "USE":
                    pin.use = value
                    pin.use_line = number - 1
                continue
            if text.startswith("ANTENNA"):
                raise AntennaError(f"{where}: pin {pin.name} already has antenna figures")
            if text == "PORT":
                state = "port"
                continue
            if text == f"END {pin.name}":
                state = "macro"
                continue
        elif state == "port":
            match = LAYER.fullmatch(text)
            if match:
                if match.group(1) not in pin.layers:
                    pin.layers.append(match.group(1))
                continue
            if RECT.fullmatch(text):
                continue
            if text == "END":
                state = "pin"
                continue
        elif state == "obs":
            if LAYER.fullmatch(text) or RECT.fullmatch(text):
                continue
            if text == "END":
                state = "macro"
                continue
        elif state == "library":
            if text == "END LIBRARY":
                state = "done"
                continue
        raise AntennaError(f"{where}: unparsed line in state {state}: {text}")

    if state != "done":
        raise AntennaError(f"{path}: ends in state {state}, without END LIBRARY")
    for pin in pins:
        if pin.direction is None or pin.use is None or not pin.layers:
            raise AntennaError(f"{path}:{pin.line_number}: pin {pin.name} lacks DIRECTION, USE or a PORT layer")
        if len(pin.layers) > 1:
            raise AntennaError(f"{path}:{pin.line_number}: pin {pin.name} has ports on {len(pin.layers)} layers")
    return macro, lines, pins


# areas from the database

def gate_area(mterm):
    """Largest gate area of the pin's default model, as OpenROAD's antenna checker takes it."""
    if not mterm.hasDefaultAntennaModel():
        return 0.0
    return max((area for area, _ in mterm.getDefaultAntennaModel().getGateArea()), default=0.0)


def diff_area(mterm):
    return max((area for area, _ in mterm.getDiffArea()), default=0.0)


def terminal_name(iterm):
    mterm = iterm.getMTerm()
    return f"{iterm.getInst().getName()}/{mterm.getName()} ({mterm.getMaster().getName()})"


def net_devices(net):
    """Gate and diffusion area on the net, with its sinks and drivers."""
    gate = 0.0
    diffusion = 0.0
    sinks = []
    drivers = []
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        direction = iterm.getIoType()
        gates = gate_area(mterm)
        diffs = diff_area(mterm)
        if direction == "INPUT":
            # a diode cell has an input pin with diffusion and no gate
            if gates <= 0.0 and diffs <= 0.0:
                raise AntennaError(f"net {net.getName()}: sink {terminal_name(iterm)} has no gate area in its LEF")
            sinks.append(iterm)
        elif direction == "OUTPUT":
            if diffs <= 0.0:
                raise AntennaError(f"net {net.getName()}: driver {terminal_name(iterm)} has no diffusion area in its LEF")
            drivers.append(iterm)
        else:
            raise AntennaError(f"net {net.getName()}: pin {terminal_name(iterm)} is {direction}")
        gate += gates
        diffusion += diffs
    return gate, diffusion, sinks, drivers


def cut_area(via):
    area = {}
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer.getType() == "CUT":
            area[layer.getName()] = area.get(layer.getName(), 0) + box.getDX() * box.getDY()
    return area


def rect_patches(wire):
    """Area of each patch rectangle of the wire, in the order the decoder meets them.

    The Python binding cannot return a patch's deltas from the decoder, so they are read from
    the wire's own data: opcode 14 (RECT) carries the first delta, three operands follow.
    """
    areas = []
    index = 0
    while index < wire.length():
        if wire.getOpcode(index) & 0x1F == 14:
            x1, y1, x2, y2 = (wire.getData(index + offset) for offset in range(4))
            areas.append(abs(x2 - x1) * abs(y2 - y1))
            index += 4
        else:
            index += 1
    return areas


def net_metal(net, dbu):
    """Metal area by routing layer (width x centreline length, plus patches) and cut area by via layer."""
    wire = net.getWire()
    if wire is None:
        raise AntennaError(f"net {net.getName()} has no routed wire")

    metal = {}
    cuts = {}
    patches = rect_patches(wire)
    patch_count = 0
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    rule = None
    width = 0
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break

        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            rule = None
            width = layer.getWidth()
            point = None
        elif opcode == odb.dbWireDecoder.RULE:
            rule = decoder.getRule()
            width = rule.getWidth()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if opcode == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()
            else:
                x, y, _ = decoder.getPoint_ext()
            if point is not None:
                length = abs(x - point[0]) + abs(y - point[1])
                metal[layer.getName()] = metal.get(layer.getName(), 0) + width * length
            point = (x, y)
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            for name, area in cut_area(via).items():
                cuts[name] = cuts.get(name, 0) + area
            # the path goes on from the via on its other layer, at the same point and rule
            layer = decoder.getLayer()
            width = layer.getWidth()
            if rule is not None:
                layer_rule = rule.getNonDefaultRule().getLayerRule(layer)
                if layer_rule is not None:
                    width = layer_rule.getWidth()
        elif opcode == odb.dbWireDecoder.RECT:
            if patch_count >= len(patches):
                raise AntennaError(f"net {net.getName()}: more patches decoded than found in the wire data")
            name = decoder.getLayer().getName()
            metal[name] = metal.get(name, 0) + patches[patch_count]
            patch_count += 1
        elif opcode not in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM):
            raise AntennaError(f"net {net.getName()}: wire opcode {opcode} is not handled")

    if patch_count != len(patches):
        raise AntennaError(f"net {net.getName()}: {len(patches)} patches in the wire data, {patch_count} decoded")
    scale = float(dbu * dbu)
    return ({name: area / scale for name, area in metal.items()},
            {name: area / scale for name, area in cuts.items()})


# LEF writing

def number(value):
    text = f"{value:.6f}".rstrip("0").rstrip(".")
    return text if text else "0"


def antenna_lines(pin, figures, tech):
    gate, diffusion, metal, cuts = figures
    level = {layer.getName(): index for index, layer in enumerate(tech.getLayers())}
    pin_layer = pin.layers[0]
    lines = []
    for name in sorted(metal, key=level.get):
        lines.append(f"    ANTENNAPARTIALMETALAREA {number(metal[name])} LAYER {name} ;")
    for name in sorted(cuts, key=level.get):
        lines.append(f"    ANTENNAPARTIALCUTAREA {number(cuts[name])} LAYER {name} ;")
    if diffusion > 0.0:
        lines.append(f"    ANTENNADIFFAREA {number(diffusion)} LAYER {pin_layer} ;")
    if gate > 0.0:
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"      ANTENNAGATEAREA {number(gate)} LAYER {pin_layer} ;")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True, help="final database")
    parser.add_argument("--abstract", required=True, help="abstract from write_abstract_lef")
    parser.add_argument("--clock", action="append", default=[], help="pin to mark USE CLOCK")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # a failed run leaves no abstract behind
    if os.path.exists(arguments.output):
        os.remove(arguments.output)

    for path in (arguments.odb, arguments.abstract):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise AntennaError(f"missing or empty input {path}")
    macro, lines, pins = read_abstract(arguments.abstract)

    db = odb.dbDatabase.create()
    if odb.read_db(db, arguments.odb) is None or db.getChip() is None:
        raise AntennaError(f"{arguments.odb} holds no design")
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    if block.getName() != macro:
        raise AntennaError(f"abstract is MACRO {macro}, database block is {block.getName()}")

    lef_names = {pin.name for pin in pins}
    for name in arguments.clock:
        if name not in lef_names:
            raise AntennaError(f"clock pin {name} is not in the abstract")

    inserts = {}
    counts = {"INPUT": 0, "OUTPUT": 0, "clock": 0, "diode": 0}
    for pin in pins:
        if pin.use in ("POWER", "GROUND"):
            continue
        if pin.use != "SIGNAL":
            raise AntennaError(f"pin {pin.name} has USE {pin.use}, expected SIGNAL, POWER or GROUND")
        bterm = block.findBTerm(pin.name)
        if bterm is None:
            raise AntennaError(f"pin {pin.name} of the abstract is not in the database")
        if bterm.getIoType() != pin.direction:
            raise AntennaError(f"pin {pin.name} is {pin.direction} in the abstract, {bterm.getIoType()} in the database")
        if pin.direction not in ("INPUT", "OUTPUT"):
            raise AntennaError(f"pin {pin.name} is {pin.direction}")
        net = bterm.getNet()
        if net is None:
            raise AntennaError(f"pin {pin.name} has no net")
        if len(net.getBTerms()) != 1:
            raise AntennaError(f"net {net.getName()} joins {len(net.getBTerms())} block pins")

        clock = pin.name in arguments.clock
        if clock != (net.getSigType() == "CLOCK"):
            raise AntennaError(f"pin {pin.name}: net {net.getName()} is {net.getSigType()} in the database, "
                               f"but the pin is {'' if clock else 'not '}named as a clock")

        gate, diffusion, sinks, drivers = net_devices(net)
        if pin.direction == "INPUT":
            if gate <= 0.0:
                raise AntennaError(f"input {pin.name}: net {net.getName()} reaches no gate")
        elif not drivers:
            raise AntennaError(f"output {pin.name}: net {net.getName()} has no driver")
        metal, cuts = net_metal(net, dbu)

        inserts[pin.use_line] = antenna_lines(pin, (gate, diffusion, metal, cuts), tech)
        if clock:
            lines[pin.use_line] = lines[pin.use_line].replace("USE SIGNAL", "USE CLOCK")
            counts["clock"] += 1
        counts[pin.direction] += 1
        if any(iterm.getInst().getMaster().getType() == "CORE_ANTENNACELL" for iterm in sinks):
            counts["diode"] += 1

    for bterm in block.getBTerms():
        if bterm.getName() not in lef_names:
            raise AntennaError(f"database pin {bterm.getName()} is missing from the abstract")

    output = []
    for index, line in enumerate(lines):
        output.append(line)
        if index == 0:
            output.append("# Antenna figures and clock pin use added by scripts/lef_antenna.py from the final database")
        output.extend(inserts.get(index, []))
    temporary = arguments.output + ".tmp"
    with open(temporary, "w") as handle:
        handle.write("\n".join(output) + "\n")
    os.replace(temporary, arguments.output)
    print(f"lef_antenna: {counts['INPUT']} inputs, {counts['OUTPUT']} outputs, {counts['clock']} clock pins, "
          f"diodes on {counts['diode']} pin nets, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except AntennaError as error:
        print(f"lef_antenna: FAIL ({error})", file=sys.stderr)
        sys.exit(1)
