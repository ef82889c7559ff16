import argparse

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser(description="supply feed points where the chip's TopMetal2 straps cross the block's TopMetal1 straps")
parser.add_argument("--db", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--pitch", type=float, default=75.6)
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(arguments.db)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# chip straps: one net every pitch, the other net half a pitch further, both starting half a pitch in
offsets = {"VDD": arguments.pitch / 2, "VSS": arguments.pitch}

lines = ["# written by flow/power_sources.py from the routed database; do not edit", "[power]"]
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    columns = []
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "TopMetal1":
                continue
            if box.getDY() > box.getDX():
                columns.append(((box.xMin() + box.xMax()) / 2 / dbu, box.yMin() / dbu, box.yMax() / dbu))
    if not columns:
        raise SystemExit(f"no TopMetal1 strap on {name}")
    points = []
    for x, bottom, top in sorted(columns):
        y = die.yMin() / dbu + offsets[name]
        while y <= die.yMax() / dbu:
            if bottom <= y <= top:
                points.append(f'["TopMetal1", {x:.3f}, {y:.3f}]')
            y += arguments.pitch
    lines.append(f"sources.{name} = [")
    lines.extend(f"  {point}," for point in points)
    lines.append("]")
    print(f"{name}: {len(columns)} straps, {len(points)} feed points")

with open(arguments.output, "w") as output:
    output.write("\n".join(lines) + "\n")
