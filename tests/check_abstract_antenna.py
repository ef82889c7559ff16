import argparse
import os
import tempfile
from collections import defaultdict

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--database", required=True)
parser.add_argument("--abstract", required=True)
parser.add_argument("--raw", help="the abstract as write_abstract_lef wrote it")
parser.add_argument("--tech-lef", default=os.environ.get("TECH_LEF"))
arguments = parser.parse_args()

failures = []
KEYWORDS = ("ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA", "ANTENNAGATEAREA")


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


# The Python binding has no getter for a pin's partial areas, so they are read from the LEF that OpenDB
# writes of a library it holds.
def lef_partial_areas(library, tech):
    areas = defaultdict(dict)
    with tempfile.TemporaryDirectory() as folder:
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
                        fail(f"{master} {pin}: partial area without a known layer: {line.strip()}")
                        continue
                    areas[(master, pin)][(words[0], words[3])] = float(words[1])
    return areas


# routed layout
layout = odb.dbDatabase.create()
odb.read_db(layout, arguments.database)
block = layout.getChip().getBlock()
tech = layout.getTech()
dbu = block.getDbUnitsPerMicron()
layers = {layer.getId(): layer for layer in tech.getLayers()}
tech_vias = {via.getId(): via for via in tech.getVias()}
block_vias = {via.getId(): via for via in block.getVias()}
master_partials = {}
for library in layout.getLibs():
    master_partials.update(lef_partial_areas(library, tech))

# wire opcodes of OpenDB, with their flag bits
PATH, SHORT, JUNCTION, RULE, X, Y, COLINEAR, VIA, TECH_VIA = range(9)
VIRTUAL_WIRE, RECT = 13, 14
EXTENSION = EXIT_TOP = BLOCK_RULE = 0x80


def segment(half, start, end):
    (x1, y1, ext1), (x2, y2, ext2) = start, end
    ext1 = half if ext1 is None else ext1
    ext2 = half if ext2 is None else ext2
    if (x1, y1) == (x2, y2):
        return x1 - half, y1 - half, x1 + half, y1 + half
    if y1 == y2:
        (low, low_ext), (high, high_ext) = sorted([(x1, ext1), (x2, ext2)])
        return low - low_ext, y1 - half, high + high_ext, y1 + half
    if x1 == x2:
        (low, low_ext), (high, high_ext) = sorted([(y1, ext1), (y2, ext2)])
        return x1 - half, low - low_ext, x1 + half, high + high_ext
    raise ValueError(f"diagonal segment from {start} to {end}")


def half_width(layer, rule):
    if rule is not None:
        layer_rule = rule.getNonDefaultRule().getLayerRule(layer)
        if layer_rule is not None:
            return layer_rule.getWidth() // 2
    return layer.getWidth() // 2


# The wire is decoded here from its opcodes, apart from OpenDB's path iterator that the abstract's
# figures come from, so that the two agree only if both read the wire right.
def wire_shapes(net):
    wire = net.getWire()
    shapes = []
    if wire is None:
        return shapes
    states = {}
    layer = rule = previous = None
    x = y = half = 0
    index = 0
    while index < wire.length():
        start = index
        code = wire.getOpcode(index)
        value = wire.getData(index)
        kind = code & 0x1F
        if kind in (SHORT, VIRTUAL_WIRE):
            raise ValueError("virtual or shorted path")
        if kind in (PATH, JUNCTION):
            if kind == PATH:
                layer = layers[value]
            else:
                x, y, layer = states[value]
            rule = previous = None
            half = half_width(layer, rule)
        elif kind == RULE:
            rule = odb.dbTechLayerRule_getTechLayerRule(block if code & BLOCK_RULE else tech, value)
            half = rule.getWidth() // 2
        elif kind in (X, Y):
            if kind == X:
                x = value
            else:
                y = value
            if kind == X and previous is None:
                index += 1
                code = wire.getOpcode(index)
                y = wire.getData(index)
            extension = None
            if code & EXTENSION:
                index += 1
                extension = wire.getData(index)
            if previous is not None:
                shapes.append((layer, *segment(half, previous, (x, y, extension))))
            previous = (x, y, extension)
        elif kind == COLINEAR:
            if code & EXTENSION:
                previous = (x, y, value)
            elif previous is not None and previous[2] is not None:
                previous = (x, y, None)
            elif previous is not None:
                shapes.append((layer, *segment(half, previous, (x, y, None))))
        elif kind in (VIA, TECH_VIA):
            via = (block_vias if kind == VIA else tech_vias)[value]
            for box in via.getBoxes():
                shapes.append((box.getTechLayer(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
            layer = via.getTopLayer() if code & EXIT_TOP else via.getBottomLayer()
            half = half_width(layer, rule)
            previous = (x, y, None)
        elif kind == RECT:
            corners = [value] + [wire.getData(index + offset) for offset in (1, 2, 3)]
            index += 3
            shapes.append((layer, x + min(corners[0], corners[2]), y + min(corners[1], corners[3]),
                           x + max(corners[0], corners[2]), y + max(corners[1], corners[3])))
        for step in range(start, index + 1):
            states[step] = (x, y, layer)
        index += 1
    return shapes


def expected_figures(term):
    net = term.getNet()
    pin_layers = {box.getTechLayer().getName() for pin in term.getBPins() for box in pin.getBoxes()}
    if len(pin_layers) != 1:
        fail(f"{term.getName()}: pin shapes on {len(pin_layers)} layers")
        return {}
    pin_layer = pin_layers.pop()
    area = defaultdict(int)
    for pin in term.getBPins():
        for box in pin.getBoxes():
            area[("ANTENNAPARTIALMETALAREA", pin_layer)] += box.getDX() * box.getDY()
    try:
        shapes = wire_shapes(net)
    except (KeyError, ValueError) as error:
        fail(f"{term.getName()}: wire of {net.getName()} cannot be decoded ({error})")
        return {}
    if net.getITerms() and not shapes:
        fail(f"{term.getName()}: net {net.getName()} has no routed wire")
    for layer, x1, y1, x2, y2 in shapes:
        keyword = "ANTENNAPARTIALMETALAREA" if layer.getType() == "ROUTING" else "ANTENNAPARTIALCUTAREA"
        area[(keyword, layer.getName())] += (x2 - x1) * (y2 - y1)
    figures = {key: value / dbu / dbu for key, value in area.items()}
    gate = diffusion = 0.0
    for item in net.getITerms():
        master_term = item.getMTerm()
        if master_term.hasDefaultAntennaModel():
            gate += max((value for value, layer in master_term.getDefaultAntennaModel().getGateArea()), default=0.0)
        diffusion += max((value for value, layer in master_term.getDiffArea()), default=0.0)
        for key, value in master_partials.get((master_term.getMaster().getName(), master_term.getName()), {}).items():
            figures[key] = figures.get(key, 0.0) + value
    if gate > 0:
        figures[("ANTENNAGATEAREA", pin_layer)] = gate
    if diffusion > 0:
        figures[("ANTENNADIFFAREA", pin_layer)] = diffusion
    return figures


expected = {}
supplies = set()
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        supplies.add(term.getName())
    else:
        expected[term.getName()] = expected_figures(term)

# the abstract as written, at the precision of its text
written = defaultdict(dict)
with open(arguments.abstract) as file:
    abstract = file.read().splitlines()
pin = None
for number, line in enumerate(abstract, 1):
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    elif words[:1] and words[0].startswith("ANTENNA") and words[0] != "ANTENNAMODEL":
        if words[0] not in KEYWORDS or len(words) != 5 or words[2] != "LAYER" or words[4] != ";":
            fail(f"{pin}: unparsed line {number}: {line.strip()}")
            continue
        key = (words[0], words[3])
        if key in written[pin]:
            fail(f"{pin}: {words[0]} on {words[3]} given twice")
        written[pin][key] = float(words[1])

# the abstract as OpenDB reads it, as the chip's router will
readback = odb.dbDatabase.create()
if not arguments.tech_lef or not os.path.isfile(arguments.tech_lef):
    raise SystemExit(f"FAIL abstract antenna: no technology LEF ({arguments.tech_lef})")
odb.read_lef(readback, arguments.tech_lef)
library = odb.read_lef(readback, arguments.abstract)
macro = library.findMaster(block.getName()) if library else None
if macro is None:
    raise SystemExit(f"FAIL abstract antenna: OpenDB found no macro {block.getName()} in {arguments.abstract}")
read = defaultdict(dict)
for key, partials in lef_partial_areas(library, readback.getTech()).items():
    if key[0] == block.getName():
        read[key[1]].update(partials)
for master_term in macro.getMTerms():
    name = master_term.getName()
    entries = [("ANTENNADIFFAREA", value, layer) for value, layer in master_term.getDiffArea()]
    if master_term.hasDefaultAntennaModel():
        entries += [("ANTENNAGATEAREA", value, layer)
                    for value, layer in master_term.getDefaultAntennaModel().getGateArea()]
    for keyword, value, layer in entries:
        if layer is None:
            fail(f"{name}: {keyword} read without a layer")
            continue
        read[name][(keyword, layer.getName())] = value
    if name not in expected and name not in supplies:
        fail(f"{name}: the abstract has a pin that the block lacks")


# Text figures carry six decimals. OpenDB writes the partial areas it read with six significant digits,
# so those are held to that precision.
def compare(pin, source, figures, partial_relative):
    for key in sorted(set(expected[pin]) | set(figures)):
        keyword, layer = key
        relative = partial_relative if keyword.startswith("ANTENNAPARTIAL") else 0.0
        if key not in figures:
            fail(f"{pin}: {keyword} on {layer} missing from the {source} (layout {expected[pin][key]:.6f})")
        elif key not in expected[pin]:
            fail(f"{pin}: {keyword} on {layer} in the {source} is {figures[key]:.6f}, the layout has none")
        else:
            tolerance = max(0.5e-6, abs(expected[pin][key]) * relative) + 1e-9
            if abs(figures[key] - expected[pin][key]) > tolerance:
                fail(f"{pin}: {keyword} on {layer} is {figures[key]:.6f} in the {source}, "
                     f"{expected[pin][key]:.6f} in the layout")


compared = 0
abstract_pins = {master_term.getName() for master_term in macro.getMTerms()}
for pin in sorted(expected):
    if pin not in abstract_pins:
        fail(f"{pin}: missing from the abstract")
        continue
    if not expected[pin]:
        continue
    compare(pin, "abstract text", written.get(pin, {}), 0.0)
    compare(pin, "abstract as OpenDB reads it", read.get(pin, {}), 5e-6)
    compared += len(expected[pin])
for pin in sorted(supplies):
    if written.get(pin) or read.get(pin):
        fail(f"{pin}: a supply pin carries antenna figures")

# nothing but the antenna lines added to the abstract as written
if arguments.raw:
    with open(arguments.raw) as file:
        raw = file.read().splitlines()
    kept = [line for line in abstract if not line.split()[:1] or not line.split()[0].startswith("ANTENNA")]
    if kept != raw:
        first = next((n for n, (a, b) in enumerate(zip(kept, raw), 1) if a != b), min(len(kept), len(raw)) + 1)
        fail(f"the abstract differs from {arguments.raw} outside its antenna lines, first at line {first}")

if failures:
    raise SystemExit(f"FAIL abstract antenna: {len(failures)} faults in {arguments.abstract}")
gated = sum(1 for figures in expected.values() if any(key[0] == "ANTENNAGATEAREA" for key in figures))
print(f"PASS {len(expected)} signal pins, {compared} figures, equal in the abstract and in OpenDB's reading of it "
      f"to the layout's ({gated} pins with gate area); {len(supplies)} supply pins without figures")
