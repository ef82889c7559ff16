import argparse
import re
import sys

import odb

# targets of the floorplan in the specification
UTILIZATION = 0.52
ASPECT = 1.3
HALO_UM = 20.0
TOP_SIGNAL_LAYER = "Metal5"
CHIP_LAYER = "TopMetal2"
QUEUE_MAP = "RM_IHPSG13_2P_256x32_c2_bm_bist"
ROAD_TABLE = "RM_IHPSG13_1P_256x48_c2_bm_bist"
READOUT_BITS = 130

parser = argparse.ArgumentParser()
parser.add_argument("--entry", default="build/scan/straw_trigger.odb")
parser.add_argument("--placed", default="build/place/straw_trigger.odb")
parser.add_argument("--settings", default="flow/flow.mk")
arguments = parser.parse_args()

results = []


def check(name, passed, detail=""):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}")


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


# flow settings
settings = {}
for line in open(arguments.settings):
    match = re.match(r"export (\w+) :?= (\S+)$", line.strip())
    if match:
        settings[match.group(1)] = match.group(2)
check("setting UTILIZATION", float(settings.get("UTILIZATION", "nan")) == UTILIZATION, settings.get("UTILIZATION"))
check("setting ASPECT", float(settings.get("ASPECT", "nan")) == ASPECT, settings.get("ASPECT"))
check("setting HALO", float(settings.get("HALO", "nan")) == HALO_UM, settings.get("HALO"))

# utilization of the netlist entering placement, scan flops included
entry = load(arguments.entry)
dbu = entry.getDbUnitsPerMicron()
core = entry.getCoreArea()
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in entry.getInsts())
utilization = area / (core.dx() * core.dy())
check("utilization entering placement", abs(utilization - UTILIZATION) < 0.01, f"{100 * utilization:.1f}%")
check("aspect ratio", abs(core.dx() / core.dy() - ASPECT) < 0.01, f"{core.dx() / core.dy():.3f}")
plain = [inst.getName() for inst in entry.getInsts() if inst.getMaster().getName().startswith("sg13g2_df")]
scan = [inst for inst in entry.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")]
check("every flop a scan flop", not plain and scan, f"{len(scan)} scan, {len(plain)} plain")

block = load(arguments.placed)
core = block.getCoreArea()
die = block.getDieArea()
halo = int(HALO_UM * dbu)
site = int(0.48 * dbu)
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]
placed_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts)
print(f"note placed utilization {100 * placed_area / (core.dx() * core.dy()):.1f}%")
unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
check("every instance placed", not unplaced, f"{len(unplaced)} unplaced")


def middle_x(box):
    return (box.xMin() + box.xMax()) // 2


def middle_y(box):
    return (box.yMin() + box.yMax()) // 2


def overlap(first, second):
    return (first.xMin() < second.xMax() and second.xMin() < first.xMax()
            and first.yMin() < second.yMax() and second.yMin() < first.yMax())


def inside(inner, outer):
    return (outer.xMin() <= inner.xMin() and inner.xMax() <= outer.xMax()
            and outer.yMin() <= inner.yMin() and inner.yMax() <= outer.yMax())


# macros: count, legality, rows from north to south, edges and pin sides
check("six memories", len([m for m in macros if m.getMaster().getName() == QUEUE_MAP]) == 4
      and len([m for m in macros if m.getMaster().getName() == ROAD_TABLE]) == 2,
      ", ".join(sorted(m.getMaster().getName() for m in macros)))
for inst in macros:
    box = inst.getBBox()
    legal = (inside(box, core) and box.xMin() % 5 == 0 and box.yMin() % 5 == 0
             and inst.getPlacementStatus() in ("FIRM", "LOCKED"))
    check(f"macro {inst.getName()} legal", legal, f"{inst.getPlacementStatus()} at {box.xMin() / dbu}, {box.yMin() / dbu}")
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        if overlap(first.getBBox(), second.getBBox()):
            check(f"macros {first.getName()} and {second.getName()} apart", False)


def pin_side(inst):
    box = inst.getBBox()
    centres = [middle_y(pin.getBBox()) for pin in inst.getITerms()
               if pin.getSigType() == "SIGNAL" and pin.getNet() is not None]
    if not centres:
        return "none"
    middle = sum(centres) / len(centres)
    return "south" if middle < middle_y(box) else "north"


rows = sorted({inst.getBBox().yMin() for inst in macros}, reverse=True)
expected = [(QUEUE_MAP, "south"), (QUEUE_MAP, "north"), (ROAD_TABLE, "south")]
check("three macro rows", len(rows) == 3, f"{len(rows)} rows")
for number, (y, (master, side)) in enumerate(zip(rows, expected), start=1):
    members = sorted((inst for inst in macros if inst.getBBox().yMin() == y), key=lambda inst: inst.getBBox().xMin())
    names = [inst.getName() for inst in members]
    check(f"row {number} holds two {master}", len(members) == 2 and all(m.getMaster().getName() == master for m in members), str(names))
    if len(members) != 2:
        continue
    west, east = members
    check(f"row {number} flush west", west.getBBox().xMin() - core.xMin() < site, west.getName())
    check(f"row {number} flush east", core.xMax() - east.getBBox().xMax() < site, east.getName())
    for inst in members:
        check(f"row {number} {inst.getName()} pins {side}", pin_side(inst) == side, pin_side(inst))

# halos: recorded, free of cells and of rows
for inst in macros:
    recorded = inst.getHalo()
    sizes = (recorded.xMin(), recorded.yMin(), recorded.xMax(), recorded.yMax()) if recorded else (0, 0, 0, 0)
    check(f"halo {inst.getName()}", min(sizes) >= halo, f"{[size / dbu for size in sizes]}")
zones = []
for inst in macros:
    box = inst.getBBox()
    zones.append((inst.getName(), box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))


def in_zone(box, zone):
    _, x_low, y_low, x_high, y_high = zone
    return box.xMin() < x_high and x_low < box.xMax() and box.yMin() < y_high and y_low < box.yMax()


intruders = [inst.getName() for inst in cells for zone in zones if in_zone(inst.getBBox(), zone)]
check("no cell inside a halo", not intruders, f"{len(intruders)} cells, first {intruders[:3]}")
rows_in_halo = [row.getName() for row in block.getRows() for zone in zones if in_zone(row.getBBox(), zone)]
check("no row inside a halo", not rows_in_halo, f"{len(rows_in_halo)} rows")

# narrow channels between macros that still hold rows carry soft blockages
soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        one, two = first.getBBox(), second.getBBox()
        if max(one.xMin(), two.xMin()) < min(one.xMax(), two.xMax()):
            channel = odb.Rect(max(one.xMin(), two.xMin()), min(one.yMax(), two.yMax()),
                               min(one.xMax(), two.xMax()), max(one.yMin(), two.yMin()))
            gap = channel.dy()
        elif max(one.yMin(), two.yMin()) < min(one.yMax(), two.yMax()):
            channel = odb.Rect(min(one.xMax(), two.xMax()), max(one.yMin(), two.yMin()),
                               max(one.xMin(), two.xMin()), min(one.yMax(), two.yMax()))
            gap = channel.dx()
        else:
            continue
        rows_inside = any(overlap(row.getBBox(), channel) for row in block.getRows())
        if 0 < gap < 4 * halo and rows_inside:
            covered = any(inside(channel, box) for box in soft)
            check(f"soft blockage between {first.getName()} and {second.getName()}", covered, f"gap {gap / dbu} um")

# pins: edges, order and layers
vertical = {"Metal2", "Metal4"}
horizontal = {"Metal3", "Metal5"}


def edge(term):
    box = term.getBBox()
    sides = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
             "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(sides, key=sides.get)


def layers(term):
    return {box.getTechLayer().getName() for pin in term.getBPins() for box in pin.getBoxes()}


terms = {term.getName(): term for term in block.getBTerms() if term.getSigType() == "SIGNAL" or term.getName() in ("clk", "cfg_clk")}
wrong = []
wrong_layer = []
for name, term in terms.items():
    if name.startswith("hit_"):
        side = "north"
    elif name.startswith("readout_in"):
        side = "west"
    elif name.startswith("readout_out"):
        side = "east"
    else:
        side = "south"
    if not term.getBPins() or edge(term) != side:
        wrong.append(name)
        continue
    allowed = vertical if side in ("north", "south") else horizontal
    if not layers(term) <= allowed:
        wrong_layer.append(name)
check("pin sides", not wrong, f"{len(wrong)} misplaced, first {wrong[:4]}")
check("pin layers follow edge direction", not wrong_layer, f"{len(wrong_layer)} wrong, first {wrong_layer[:4]}")
clock_x = middle_x(terms["clk"].getBBox()) if "clk" in terms else -1
check("clk at the south centre", abs(clock_x - middle_x(die)) < 0.005 * die.dx(), f"{clock_x / dbu} um of {die.dx() / dbu}")
lanes = []
for lane in range(4):
    names = [f"hit_data[{32 * lane + bit}]" for bit in range(32)] + [f"hit_valid[{lane}]", f"hit_ready[{lane}]"]
    xs = [middle_x(terms[name].getBBox()) for name in names if name in terms]
    lanes.append((min(xs), max(xs)) if len(xs) == len(names) else None)
ordered = all(lanes) and all(lanes[n][1] < lanes[n + 1][0] for n in range(3))
check("hit lanes west to east", ordered, str([(low / dbu, high / dbu) for low, high in lanes if lanes[0]]))
level = []
for bit in range(READOUT_BITS):
    left, right = terms.get(f"readout_in[{bit}]"), terms.get(f"readout_out[{bit}]")
    if left is None or right is None or abs(middle_y(left.getBBox()) - middle_y(right.getBBox())) > 10:
        level.append(bit)
check("readout_out[i] level with readout_in[i]", not level, f"{len(level)} bits off, first {level[:4]}")
pairing = sorted((inst.getBBox() for inst in macros if inst.getMaster().getName() == QUEUE_MAP), key=lambda box: box.yMin())
if len(pairing) == 4:
    channel_low, channel_high = pairing[1].yMax(), pairing[2].yMin()
    gap_low, gap_high = min(pairing[2].xMax(), pairing[3].xMax()), max(pairing[2].xMin(), pairing[3].xMin())
    readout = [term for name, term in terms.items() if name.startswith("readout_")]
    check("readout pins across the memory channel",
          all(channel_low < middle_y(term.getBBox()) < channel_high for term in readout),
          f"channel {channel_low / dbu} to {channel_high / dbu} um")
else:
    check("memory channel found", False, "four pairing memories expected")

# pass-through stages in their fences where the corridor crosses the central gap
regions = [region for region in block.getRegions() if region.getName().startswith("passthrough")]
check("two pass-through fences", len(regions) == 2, str([region.getName() for region in regions]))
for region in regions:
    boxes = list(region.getBoundaries())
    members = list(region.getRegionInsts()) + [inst for group in region.getGroups() for inst in group.getInsts()]
    flops = [inst for inst in members if inst.getMaster().getName().startswith("sg13g2_sdf")]
    check(f"{region.getName()} holds the readout stage", len(flops) == READOUT_BITS and len(members) == READOUT_BITS,
          f"{len(flops)} flops of {len(members)}")
    check(f"{region.getName()} is {region.getRegionType()}", region.getRegionType() == "EXCLUSIVE")
    outside = [inst.getName() for inst in members if not any(inside(inst.getBBox(), box) for box in boxes)]
    check(f"{region.getName()} members inside", not outside, f"{len(outside)} outside")
    if len(pairing) == 4:
        placed_right = all(gap_low < box.xMin() and box.xMax() < gap_high and channel_low <= box.yMin()
                           and box.yMax() <= channel_high for box in boxes)
        check(f"{region.getName()} in the central gap at channel height", placed_right)
if len(regions) == 2:
    check("pass-through fences apart", not any(overlap(one, two) for one in regions[0].getBoundaries()
                                                for two in regions[1].getBoundaries()))

# routing layers: signals up to Metal5, the grid on Metal1, Metal5 and TopMetal1, nothing on TopMetal2
tech = block.getTech()
top_level = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
check("signal routing layers", block.getMaxRoutingLayer() == top_level and block.getMinRoutingLayer() >= 1,
      f"levels {block.getMinRoutingLayer()} to {block.getMaxRoutingLayer()}")
high_pins = [name for name, term in terms.items()
             if any(tech.findLayer(layer).getRoutingLevel() > top_level for layer in layers(term))]
check("no signal pin above Metal5", not high_pins, str(high_pins[:4]))
grid_layers = set()
for net in block.getNets():
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.getTechLayer() is not None:
                grid_layers.add(box.getTechLayer().getName())
            else:
                grid_layers.add(box.getBlockVia().getTopLayer().getName())
check("grid layers", {"Metal1", "Metal5", "TopMetal1"} <= grid_layers and CHIP_LAYER not in grid_layers, str(sorted(grid_layers)))
supply_pins = {term.getName(): layers(term) for term in block.getBTerms() if term.getSigType() in ("POWER", "GROUND")}
check("supply pins on TopMetal1", set(supply_pins) == {"VDD", "VSS"} and all(found == {"TopMetal1"} for found in supply_pins.values()),
      str(supply_pins))

# supplies of every cell and memory
loose = [f"{inst.getName()}/{pin.getMTerm().getName()}" for inst in insts for pin in inst.getITerms()
         if pin.getSigType() in ("POWER", "GROUND") and pin.getNet() is None]
check("every supply pin connected", not loose, f"{len(loose)} loose, first {loose[:3]}")

failed = results.count(False)
print(f"{len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
