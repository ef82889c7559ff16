import argparse
import csv
import os

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--database", default="build/final/straw_trigger.odb")
parser.add_argument("--output", default="build/handoff")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
READOUT_BITS = 130
failures = []


def edge(box):
    touching = []
    if box.xMin() == die.xMin():
        touching.append("west")
    if box.xMax() == die.xMax():
        touching.append("east")
    if box.yMin() == die.yMin():
        touching.append("south")
    if box.yMax() == die.yMax():
        touching.append("north")
    return touching[0] if len(touching) == 1 else None


# one shape a signal pin, on one edge of the die
pins = {}
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
    if len(boxes) != 1:
        failures.append(f"{term.getName()} has {len(boxes)} pin shapes, one expected")
        continue
    box = boxes[0]
    side = edge(box)
    if side is None:
        failures.append(f"{term.getName()} does not lie on exactly one edge of the die")
        continue
    pins[term.getName()] = {
        "pin": term.getName(),
        "edge": side,
        "layer": box.getTechLayer().getName(),
        "x": (box.xMin() + box.xMax()) // 2,
        "y": (box.yMin() + box.yMax()) // 2,
    }

# readout bus: west in, east out, bit 0 at the bottom
for name, side in (("readout_in", "west"), ("readout_out", "east")):
    for bit in range(READOUT_BITS):
        pin = pins.get(f"{name}[{bit}]")
        if pin is None:
            failures.append(f"{name}[{bit}] has no usable pin")
        elif pin["edge"] != side:
            failures.append(f"{name}[{bit}] is on the {pin['edge']} edge, not the {side}")

for pin in pins.values():
    if pin["edge"] in ("west", "east") and not pin["pin"].startswith("readout_"):
        failures.append(f"{pin['pin']} is on the {pin['edge']} edge, which carries only the readout bus")

level = 0
for bit in range(READOUT_BITS):
    west, east = pins.get(f"readout_in[{bit}]"), pins.get(f"readout_out[{bit}]")
    if west is None or east is None:
        continue
    if east["y"] != west["y"] or east["layer"] != west["layer"]:
        failures.append(f"readout_out[{bit}] at y {east['y'] / dbu:.3f} um on {east['layer']}, "
                        f"readout_in[{bit}] at y {west['y'] / dbu:.3f} um on {west['layer']}")
    else:
        level += 1

for name in ("readout_in", "readout_out"):
    heights = [pins[f"{name}[{bit}]"]["y"] for bit in range(READOUT_BITS) if f"{name}[{bit}]" in pins]
    if heights != sorted(heights) or len(set(heights)) != len(heights):
        failures.append(f"{name} does not rise from bit 0 at the bottom to bit {READOUT_BITS - 1} at the top")


def write(file_name, rows):
    with open(os.path.join(arguments.output, file_name), "w", newline="") as file:
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(["order", "pin", "edge", "layer", "x_um", "y_um"])
        for order, row in enumerate(rows):
            writer.writerow([order, row["pin"], row["edge"], row["layer"], f"{row['x'] / dbu:.3f}", f"{row['y'] / dbu:.3f}"])


# No list is written while a check fails, so that make never takes a wrong order as built.
if failures:
    for failure in failures:
        print(f"FAIL {failure}")
    raise SystemExit(f"FAIL pin order: {len(failures)} faults in {arguments.database}")

os.makedirs(arguments.output, exist_ok=True)
west = sorted((pin for pin in pins.values() if pin["edge"] == "west"), key=lambda pin: pin["y"])
east = sorted((pin for pin in pins.values() if pin["edge"] == "east"), key=lambda pin: pin["y"])
north = sorted((pin for pin in pins.values() if pin["edge"] == "north"), key=lambda pin: pin["x"])
south = sorted((pin for pin in pins.values() if pin["edge"] == "south"), key=lambda pin: pin["x"])
write("readout_west_pins.csv", west)
write("readout_east_pins.csv", east)
write("north_pins.csv", north)
write("south_pins.csv", south)
print(f"PASS readout_out[i] level with readout_in[i] on the same layer for {level} of {READOUT_BITS} bits")
print(f"PASS readout bits rise from bit 0 at y {west[0]['y'] / dbu:.3f} um to bit {READOUT_BITS - 1} "
      f"at y {west[-1]['y'] / dbu:.3f} um")
print(f"pins: {len(north)} north, {len(west)} west, {len(east)} east, {len(south)} south")
