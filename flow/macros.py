import fnmatch
import os
import re

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb("build/floorplan/outline.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(microns * dbu))


def to_um(value):
    return value / dbu


halo = to_dbu(float(os.environ["HALO"]))
band_density = float(os.environ["BAND_DENSITY"])
core = block.getCoreArea()
site_width = to_dbu(0.48)
row_height = to_dbu(3.78)


def snap(value, grid, origin):
    return origin + (value - origin) // grid * grid


# memories by the lane that writes them and the arm that reads them
roles = {
    "queue_west": ("RM_IHPSG13_2P_256x32_c2_bm_bist", r"search_up\.u_queue\."),
    "queue_east": ("RM_IHPSG13_2P_256x32_c2_bm_bist", r"search_down\.u_queue\."),
    "map_west": ("RM_IHPSG13_2P_256x32_c2_bm_bist", r"search_up\.u_map\."),
    "map_east": ("RM_IHPSG13_2P_256x32_c2_bm_bist", r"search_down\.u_map\."),
    "road_west": ("RM_IHPSG13_1P_256x48_c2_bm_bist", r"search_up\.u_road_ram\."),
    "road_east": ("RM_IHPSG13_1P_256x48_c2_bm_bist", r"search_down\.u_road_ram\."),
}
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
found = {}
for role, (master, pattern) in roles.items():
    matches = [inst for inst in macros
               if inst.getMaster().getName() == master and re.search(pattern, inst.getName())]
    if len(matches) != 1:
        names = [inst.getName() for inst in matches]
        raise SystemExit(f"macro role {role}: expected one {master} matching {pattern}, found {names}")
    found[role] = matches[0]
if len(set(found.values())) != len(macros):
    raise SystemExit(f"{len(macros)} macros in the netlist, {len(set(found.values()))} placed by role")

# Band heights come from the cells each band holds, at the planned density. Registers and clock gates
# keep their unit's name; logic that synthesis renamed joins the band of the nearest named cell.
bands = {
    "north": ["*u_lane.*", "u_drift_table.*", "u_slot_align.*"],
    "channel": ["u_search_*", "u_passthrough.*"],
}
scan_master = block.getDataBase().findMaster("sg13g2_sdfrbpq_1")
scan_area = to_um(scan_master.getWidth()) * to_um(scan_master.getHeight())
band_of = {}
frontier = []
for inst in block.getInsts():
    if inst.getMaster().isBlock() or inst.getName().startswith("_"):
        continue
    band_of[inst.getName()] = "south"
    for name, patterns in bands.items():
        if any(fnmatch.fnmatch(inst.getName(), pattern) for pattern in patterns):
            band_of[inst.getName()] = name
    frontier.append(inst)
while frontier:
    reached = []
    for inst in frontier:
        for pin in inst.getITerms():
            net = pin.getNet()
            if net is None or net.getSigType() != "SIGNAL" or net.getITermCount() > 32:
                continue
            for other in net.getITerms():
                neighbour = other.getInst()
                if neighbour.getName() not in band_of and not neighbour.getMaster().isBlock():
                    band_of[neighbour.getName()] = band_of[inst.getName()]
                    reached.append(neighbour)
    frontier = reached
band_area = {"north": 0.0, "channel": 0.0, "south": 0.0}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if master.getName().startswith("sg13g2_dfrbp"):
        area = scan_area
    else:
        area = to_um(master.getWidth()) * to_um(master.getHeight())
    band_area[band_of.get(inst.getName(), "south")] += area

queue_height = found["queue_west"].getMaster().getHeight()
map_height = found["map_west"].getMaster().getHeight()
road_height = found["road_west"].getMaster().getHeight()
fixed = queue_height + map_height + road_height + 2 * halo
free = core.dy() - fixed - 4 * halo
width_um = to_um(core.dx())
needed = {band: area / band_density / width_um for band, area in band_area.items()}
scale = to_um(free) / sum(needed.values())
usable = {band: to_dbu(height * scale) for band, height in needed.items()}

# The pass-through corridor needs two Metal3 tracks a bit in the channel, one for each direction
readout_bits = len([term for term in block.getBTerms() if term.getName().startswith("readout_in")])
corridor = to_dbu(readout_bits * 2 * 0.42)
if usable["channel"] < corridor:
    shortfall = corridor - usable["channel"]
    usable["channel"] = corridor
    rest = usable["north"] + usable["south"]
    usable["north"] -= shortfall * usable["north"] // rest
    usable["south"] = free - usable["north"] - usable["channel"]


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(snap(x, site_width, core.xMin()), snap(y, row_height, core.yMin()))
    inst.setPlacementStatus("FIRM")
    odb.dbBox_create(inst, halo, halo, halo, halo)


# row 1: queue memories under the north band, pins south into the channel
row_top = core.yMax() - usable["north"] - halo
for role, west in (("queue_west", True), ("queue_east", False)):
    width = found[role].getMaster().getWidth()
    x = core.xMin() if west else core.xMax() - width
    place(found[role], x, row_top - queue_height, "R0")
row_1_bottom = found["queue_west"].getBBox().yMin()

# row 2: map memories below the channel, pins north into it
row_top = row_1_bottom - usable["channel"] - 2 * halo
for role, west in (("map_west", True), ("map_east", False)):
    width = found[role].getMaster().getWidth()
    x = core.xMin() if west else core.xMax() - width
    place(found[role], x, row_top - map_height, "MX")
row_2_bottom = found["map_west"].getBBox().yMin()

# row 3: road tables back to back with the maps, pins south
row_top = row_2_bottom - 2 * halo
for role, west in (("road_west", True), ("road_east", False)):
    width = found[role].getMaster().getWidth()
    x = core.xMin() if west else core.xMax() - width
    place(found[role], x, row_top - road_height, "R0")

# no rows under macros or their halos
design.evalTclString(f"cut_rows -halo_width_x {to_um(halo)} -halo_width_y {to_um(halo)}")


# Soft blockages go over channels between macros too narrow to hold useful logic. A channel that the
# halos leave without rows needs none, and the placer counts every blockage against each fence as well.
def has_rows(x_low, y_low, x_high, y_high):
    for row in block.getRows():
        box = row.getBBox()
        if box.xMin() < x_high and x_low < box.xMax() and box.yMin() < y_high and y_low < box.yMax():
            return True
    return False


narrow = 4 * halo
boxes = [inst.getBBox() for inst in macros]
blocked = 0
for index, first in enumerate(boxes):
    for second in boxes[index + 1:]:
        channels = [
            (max(first.xMin(), second.xMin()), min(first.yMax(), second.yMax()),
             min(first.xMax(), second.xMax()), max(first.yMin(), second.yMin())),
            (min(first.xMax(), second.xMax()), max(first.yMin(), second.yMin()),
             max(first.xMin(), second.xMin()), min(first.yMax(), second.yMax())),
        ]
        for x_low, y_low, x_high, y_high in channels:
            width = min(x_high - x_low, y_high - y_low)
            length = max(x_high - x_low, y_high - y_low)
            if 0 < width < narrow and length > 0 and has_rows(x_low, y_low, x_high, y_high):
                odb.dbBlockage_create(block, x_low, y_low, x_high, y_high).setSoft()
                blocked += 1

# pass-through stages in fences where the corridor crosses the central gap
stages = {"stage_1": [], "stage_2": []}
for term in block.getBTerms():
    net = term.getNet()
    if term.getName().startswith("readout_in"):
        stages["stage_1"] += [pin.getInst() for pin in net.getITerms() if pin.getMTerm().getName() == "D"]
    if term.getName().startswith("readout_out"):
        stages["stage_2"] += [pin.getInst() for pin in net.getITerms() if pin.getMTerm().getName() == "Q"]
for name, flops in stages.items():
    if len(flops) != readout_bits:
        raise SystemExit(f"pass-through {name}: {len(flops)} flops for {readout_bits} bits")

gap_low = found["queue_west"].getBBox().xMax() + halo
gap_high = found["queue_east"].getBBox().xMin() - halo
fence_low = row_2_bottom + map_height
fence_high = row_1_bottom

# The fences take the channel's full height in the gap and are filled to half, below the placer's
# target density of 0.6.
fence_density = 0.5
fence_width = to_dbu(readout_bits * scan_area / fence_density / to_um(fence_high - fence_low))
fence_width = (fence_width // site_width + 1) * site_width
spare = (gap_high - gap_low - 2 * fence_width) // 3
if spare < to_dbu(10):
    raise SystemExit(f"central gap of {to_um(gap_high - gap_low):.1f} um too narrow for two fences of {to_um(fence_width):.1f} um")
for name, x_low in (("stage_1", gap_low + spare), ("stage_2", gap_high - spare - fence_width)):
    region = odb.dbRegion_create(block, f"passthrough_{name}")
    region.setRegionType("EXCLUSIVE")
    x_low = snap(x_low, site_width, core.xMin())
    odb.dbBox_create(region, x_low, fence_low, x_low + fence_width, fence_high)
    group = odb.dbGroup_create(region, f"passthrough_{name}")
    for flop in stages[name]:
        group.addInst(flop)

with open("build/floorplan/macros.txt", "w") as report:
    for band, area in band_area.items():
        report.write(f"band {band} cells_um2 {area:.0f} height_um {to_um(usable[band]):.1f}\n")
    for role, inst in found.items():
        box = inst.getBBox()
        report.write(f"macro {role} {inst.getName()} {inst.getOrient()} "
                     f"{to_um(box.xMin()):.2f} {to_um(box.yMin()):.2f}\n")
    report.write(f"soft_blockages {blocked}\n")
    report.write(f"fence_width_um {to_um(fence_width):.2f}\n")

design.writeDb("build/floorplan/straw_trigger.odb")
