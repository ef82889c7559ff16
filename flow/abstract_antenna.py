import argparse
import os
import tempfile
from collections import defaultdict

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--database", required=True)
parser.add_argument("--abstract", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
failures = []

# wire opcodes of OpenDB
PATH, SHORT, JUNCTION, X, Y, VIA, TECH_VIA, VIRTUAL_WIRE, RECT = 0, 1, 2, 4, 5, 7, 8, 13, 14
EXIT_TOP = 0x80
layers_by_id = {layer.getId(): layer for layer in tech.getLayers()}
tech_vias_by_id = {via.getId(): via for via in tech.getVias()}
block_vias_by_id = {via.getId(): via for via in block.getVias()}


def via_boxes(via, x, y):
    return [(box.getTechLayer(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
            for box in via.getBoxes()]


# The path iterator leaves out the patches that the router adds as RECT opcodes, so they are taken from
# the wire's opcodes, each relative to the last point before it.
def patches(wire):
    boxes = []
    states = []
    x = y = 0
    layer = None
    for index in range(wire.length()):
        code = wire.getOpcode(index)
        value = wire.getData(index)
        kind = code & 0x1F
        if kind == PATH:
            layer = layers_by_id[value]
        elif kind == JUNCTION:
            x, y, layer = states[value]
        elif kind == X:
            x = value
        elif kind == Y:
            y = value
        elif kind == VIA:
            via = block_vias_by_id[value]
            layer = via.getTopLayer() if code & EXIT_TOP else via.getBottomLayer()
        elif kind == TECH_VIA:
            via = tech_vias_by_id[value]
            layer = via.getTopLayer() if code & EXIT_TOP else via.getBottomLayer()
        elif kind == RECT:
            dx1, dy1, dx2, dy2 = value, wire.getData(index + 1), wire.getData(index + 2), wire.getData(index + 3)
            boxes.append((layer, x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2)))
        states.append((x, y, layer))
    return boxes


def wire_boxes(net):
    wire = net.getWire()
    if wire is None:
        return []
    kinds = {wire.getOpcode(index) & 0x1F for index in range(wire.length())}
    if kinds & {SHORT, VIRTUAL_WIRE}:
        failures.append(f"{net.getName()} has virtual or shorted wire paths, whose metal is unknown")
    boxes = []
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                boxes += via_boxes(via, shape.point.x(), shape.point.y())
            else:
                boxes.append((item.getTechLayer(), item.xMin(), item.yMin(), item.xMax(), item.yMax()))
    return boxes + patches(wire)


# The Python binding has no getter for a master pin's partial areas, so they are read from the LEF that
# OpenDB writes of each library.
def master_partial_areas():
    areas = defaultdict(list)
    with tempfile.TemporaryDirectory() as folder:
        for library in database.getLibs():
            path = os.path.join(folder, "library.lef")
            odb.write_lef(library, path)
            master = pin = None
            with open(path) as file:
                for line in file:
                    words = line.split()
                    if words[:1] == ["MACRO"]:
                        master = words[1]
                    elif words[:1] == ["PIN"]:
                        pin = words[1]
                    elif words[:1] in (["ANTENNAPARTIALMETALAREA"], ["ANTENNAPARTIALCUTAREA"]):
                        if len(words) < 5 or words[2] != "LAYER" or tech.findLayer(words[3]) is None:
                            failures.append(f"{master} {pin} has a partial area without a known layer: {line.strip()}")
                            continue
                        areas[(master, pin)].append((words[3], float(words[1])))
    return areas


def largest(entries):
    return max((value for value, layer in entries), default=0.0)


# The figures of a pin cover the whole net inside the block. The metal layers carry cumulative ratios,
# so the chip's check adds the block's area on every layer up to the one it checks, and the whole net's
# area on each layer, connected to the pin below that layer or not, is the conservative figure for it.
# Wire segments, via pads and cuts, patches, the pin's own shape and the partial areas of the cell and
# memory pins are counted each in full, so metal where two of them overlap (a via pad on a segment, a
# patch, a corner) is counted twice, a few hundredths of a square micron per via. Gate and diffusion areas
# are given on the pin's layer, where the chip's wire meets them.
def figures(term, partial_areas):
    net = term.getNet()
    metal = defaultdict(int)
    cut = defaultdict(int)
    for pin in term.getBPins():
        for box in pin.getBoxes():
            metal[box.getTechLayer().getName()] += box.getDX() * box.getDY()
    for layer, x1, y1, x2, y2 in wire_boxes(net):
        area = metal if layer.getType() == "ROUTING" else cut
        area[layer.getName()] += (x2 - x1) * (y2 - y1)
    if net.getSWires():
        failures.append(f"{net.getName()} has special wiring")
    if net.getITerms() and net.getWire() is None:
        failures.append(f"{net.getName()} connects {len(net.getITerms())} cell pins and has no routed wire")

    areas = {"metal": {name: value / dbu / dbu for name, value in metal.items()},
             "cut": {name: value / dbu / dbu for name, value in cut.items()}}
    gate = []
    diffusion = []
    for item in net.getITerms():
        master_term = item.getMTerm()
        if master_term.hasDefaultAntennaModel():
            gate.append(largest(master_term.getDefaultAntennaModel().getGateArea()))
        diffusion.append(largest(master_term.getDiffArea()))
        for layer_name, value in partial_areas.get((master_term.getMaster().getName(), master_term.getName()), []):
            kind = "metal" if tech.findLayer(layer_name).getType() == "ROUTING" else "cut"
            areas[kind][layer_name] = areas[kind].get(layer_name, 0.0) + value
    areas["gate"] = sum(sorted(gate))
    areas["diffusion"] = sum(sorted(diffusion))
    return areas


def number(value):
    return f"{value:.6f}".rstrip("0").rstrip(".")


def layer_order(name):
    return tech.findLayer(name).getNumber()


# lines of one pin, in the order of the LEF syntax
def antenna_lines(term, areas):
    pin_layers = {box.getTechLayer().getName() for pin in term.getBPins() for box in pin.getBoxes()}
    if len(pin_layers) != 1:
        failures.append(f"{term.getName()} has shapes on {len(pin_layers)} layers, one expected")
        return []
    pin_layer = pin_layers.pop()
    lines = []
    for name in sorted(areas["metal"], key=layer_order):
        lines.append(f"    ANTENNAPARTIALMETALAREA {number(areas['metal'][name])} LAYER {name} ;")
    for name in sorted(areas["cut"], key=layer_order):
        lines.append(f"    ANTENNAPARTIALCUTAREA {number(areas['cut'][name])} LAYER {name} ;")
    if areas["diffusion"] > 0:
        lines.append(f"    ANTENNADIFFAREA {number(areas['diffusion'])} LAYER {pin_layer} ;")
    if areas["gate"] > 0:
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"      ANTENNAGATEAREA {number(areas['gate'])} LAYER {pin_layer} ;")
    return lines


partial_areas = master_partial_areas()
pins = {}
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    pins[term.getName()] = antenna_lines(term, figures(term, partial_areas))

# figures go in front of each signal pin's first port, and nothing else of the abstract changes
with open(arguments.abstract) as file:
    abstract = file.read().splitlines()
if any(line.lstrip().startswith("ANTENNA") for line in abstract):
    failures.append(f"{arguments.abstract} already carries antenna figures")
output = []
written = set()
current = None
for line in abstract:
    words = line.split()
    if words[:1] == ["PIN"]:
        current = words[1]
        if current not in pins and current not in ("VDD", "VSS"):
            failures.append(f"the abstract has a pin {current} that the block lacks")
    elif words == ["PORT"] and current in pins and current not in written:
        output += pins[current]
        written.add(current)
    elif words[:1] == ["END"] and len(words) == 2 and words[1] == current:
        current = None
    output.append(line)
for name in sorted(set(pins) - written):
    failures.append(f"{name} has no port in the abstract")

# No abstract is written while a figure is missing, so that make never takes a partial one as built.
if failures:
    for failure in failures:
        print(f"FAIL {failure}")
    raise SystemExit(f"FAIL abstract antenna: {len(failures)} faults in {arguments.database}")

with open(arguments.output, "w") as file:
    file.write("\n".join(output) + "\n")
gated = sum(1 for lines in pins.values() if any("ANTENNAGATEAREA" in line for line in lines))
diffused = sum(1 for lines in pins.values() if any("ANTENNADIFFAREA" in line for line in lines))
print(f"antenna figures on {len(written)} signal pins, {gated} with gate area, {diffused} with diffusion area")
