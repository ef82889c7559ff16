import argparse
import fnmatch
import time

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--input", default="build/place/straw_trigger.odb")
parser.add_argument("--output", default="build/stitch/straw_trigger.odb")
parser.add_argument("--report", default="build/stitch/chains.txt")
parser.add_argument("--order", default="build/stitch/chain_order.txt")
arguments = parser.parse_args()
start = time.time()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.input)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# scan data in, scan enable, output, clock of each scan flop of the kit
SCAN_PINS = {
    "sg13g2_sdfrbpq_1": ("SCD", "SCE", "Q", "CLK"),
    "sg13g2_sdfrbpq_2": ("SCD", "SCE", "Q", "CLK"),
    "sg13g2_sdfrbp_1": ("SCD", "SCE", "Q", "CLK"),
    "sg13g2_sdfrbp_2": ("SCD", "SCE", "Q", "CLK"),
    "sg13g2_sdfbbp_1": ("SCD", "SCE", "Q", "CLK"),
}
CLOCK_GATES = {"sg13g2_slgcp_1": ("CLK", "GCLK")}

# chains 0 to 6 shift on clk, chain 7 on cfg_clk
CHAIN_CLOCKS = ["clk"] * 7 + ["cfg_clk"]

# A chain must never end on a synchroniser's first stage, so each first stage is stitched just ahead of the
# second stage that it feeds. Its output then reaches one flop only, through both of that flop's inputs.
FIRST_STAGES = ["*_sync.stage1$*"]


def fail(message):
    raise SystemExit(f"scan_stitch: {message}")


def location(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_source(inst):
    net = inst.findITerm(SCAN_PINS[inst.getMaster().getName()][3]).getNet()
    for step in range(32):
        if net is None:
            fail(f"{inst.getName()} has an unconnected clock")
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        source = driver(net)
        if source is None:
            fail(f"clock net {net.getName()} of {inst.getName()} has no driver")
        master = source.getInst().getMaster()
        if master.getName() in CLOCK_GATES:
            net = source.getInst().findITerm(CLOCK_GATES[master.getName()][0]).getNet()
        elif master.getName().startswith("sg13g2_buf"):
            net = source.getInst().findITerm("A").getNet()
        else:
            fail(f"clock of {inst.getName()} passes {master.getName()}, which the stitch does not follow")
    fail(f"clock of {inst.getName()} is not traced to a port")


def output_net(inst):
    iterm = inst.findITerm(SCAN_PINS[inst.getMaster().getName()][2])
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"{inst.getName()}_scan_q")
        iterm.connect(net)
    return net


# scan flops
flops = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName() in SCAN_PINS:
        flops.append(inst)
    elif master.isSequential() and master.getName() not in CLOCK_GATES and not master.isBlock():
        fail(f"{inst.getName()} is a {master.getName()}, which has no scan pins")
domain = {inst.getName(): clock_source(inst) for inst in flops}
unknown = sorted(set(domain.values()) - set(CHAIN_CLOCKS))
if unknown:
    fail(f"flops on clocks {unknown}, which no chain takes")

# synchroniser pairs
follower = {}
for inst in flops:
    if not any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in FIRST_STAGES):
        continue
    loads = [iterm for iterm in output_net(inst).getITerms() if iterm.isInputSignal()]
    if len(loads) != 1 or loads[0].getInst().getMaster().getName() not in SCAN_PINS:
        fail(f"synchroniser first stage {inst.getName()} does not feed exactly one flop")
    second = loads[0].getInst()
    if domain[second.getName()] != domain[inst.getName()]:
        fail(f"synchroniser stages {inst.getName()} and {second.getName()} are on different clocks")
    follower[inst.getName()] = second
if not follower:
    fail(f"no flop matches the synchroniser first stages {FIRST_STAGES}")
seconds = {inst.getName() for inst in follower.values()}

# units of one flop, or of a first stage and its second stage
units = {clock: [] for clock in set(CHAIN_CLOCKS)}
for inst in flops:
    if inst.getName() in seconds:
        continue
    members = [inst]
    if inst.getName() in follower:
        members.append(follower[inst.getName()])
    places = [location(member) for member in members]
    x = sum(place[0] for place in places) / len(places)
    y = sum(place[1] for place in places) / len(places)
    units[domain[inst.getName()]].append((x, y, members))


def size(group):
    return sum(len(unit[2]) for unit in group)


def bisect(group, parts):
    if parts == 1:
        return [group]
    xs = [unit[0] for unit in group]
    ys = [unit[1] for unit in group]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(group, key=lambda unit: (unit[axis], unit[1 - axis]))
    first_parts = parts // 2
    target = size(group) * first_parts / parts
    count = 0
    cut = 0
    while cut < len(ordered) and count + len(ordered[cut][2]) / 2 <= target:
        count += len(ordered[cut][2])
        cut += 1
    return bisect(ordered[:cut], first_parts) + bisect(ordered[cut:], parts - first_parts)


def pin_location(name):
    box = block.findBTerm(name).getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def length(path, begin, end):
    total = abs(path[0][0] - begin[0]) + abs(path[0][1] - begin[1])
    total += abs(path[-1][0] - end[0]) + abs(path[-1][1] - end[1])
    for previous, current in zip(path, path[1:]):
        total += abs(current[0] - previous[0]) + abs(current[1] - previous[1])
    return total


def serpentine(group, bands, axis, flip_across, flip_along):
    across = 1 - axis
    low = min(unit[across] for unit in group)
    high = max(unit[across] for unit in group)
    height = (high - low) / bands or 1.0
    rows = {}
    for unit in group:
        band = min(int((unit[across] - low) / height), bands - 1)
        rows.setdefault(band, []).append(unit)
    path = []
    forward = not flip_along
    for band in sorted(rows, reverse=flip_across):
        path += sorted(rows[band], key=lambda unit: unit[axis], reverse=not forward)
        forward = not forward
    return path


# The order through a region is a serpentine in bands along one axis. Band count, axis and corner are
# chosen for the shortest wire, counting the wires from scan_in and to scan_out.
def best_order(group, begin, end):
    best = None
    for axis in (0, 1):
        for bands in range(1, 65):
            for flip_across in (False, True):
                for flip_along in (False, True):
                    path = serpentine(group, bands, axis, flip_across, flip_along)
                    wire = length(path, begin, end)
                    if best is None or wire < best[0]:
                        best = (wire, path)
    return best


regions = bisect(units["clk"], CHAIN_CLOCKS.count("clk")) + [units["cfg_clk"]]
chains = []
for index, (clock, region) in enumerate(zip(CHAIN_CLOCKS, regions)):
    wire, path = best_order(region, pin_location(f"scan_in[{index}]"), pin_location(f"scan_out[{index}]"))
    chains.append((clock, wire, [member for unit in path for member in unit[2]]))

# scan enable, behind the port's input buffer where the flow put one
enable = block.findBTerm("scan_en").getNet()
loads = list(enable.getITerms())
if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("sg13g2_buf"):
    enable = loads[0].getInst().findITerm("X").getNet()

# stitch
for index, (clock, wire, members) in enumerate(chains):
    previous = block.findBTerm(f"scan_in[{index}]").getNet()
    for inst in members:
        data_pin, enable_pin = SCAN_PINS[inst.getMaster().getName()][:2]
        for pin, net in ((data_pin, previous), (enable_pin, enable)):
            iterm = inst.findITerm(pin)
            if iterm.getNet() is not None:
                fail(f"{inst.getName()}/{pin} is already connected to {iterm.getNet().getName()}")
            iterm.connect(net)
        previous = output_net(inst)
    if any(bterm.getIoType() == "OUTPUT" for bterm in previous.getBTerms()):
        fail(f"chain {index} ends on {members[-1].getName()}, whose output already drives a port")
    # the RTL ties scan_out low until the chains exist
    port = block.findBTerm(f"scan_out[{index}]")
    port.disconnect()
    port.connect(previous)

# trace every chain back from scan_out
seen = set()
for index, (clock, wire, members) in enumerate(chains):
    net = block.findBTerm(f"scan_out[{index}]").getNet()
    traced = []
    while not any(bterm.getName() == f"scan_in[{index}]" for bterm in net.getBTerms()):
        source = driver(net)
        if source is None or source.getInst().getMaster().getName() not in SCAN_PINS:
            fail(f"chain {index} breaks at net {net.getName()}")
        inst = source.getInst()
        data_pin, enable_pin = SCAN_PINS[inst.getMaster().getName()][:2]
        if inst.getName() in seen:
            fail(f"{inst.getName()} sits in two chains or twice in one")
        if domain[inst.getName()] != clock:
            fail(f"{inst.getName()} on {domain[inst.getName()]} is in chain {index} on {clock}")
        if inst.findITerm(enable_pin).getNet() != enable:
            fail(f"{inst.getName()}/{enable_pin} is not on the scan enable")
        seen.add(inst.getName())
        traced.append(inst)
        net = inst.findITerm(data_pin).getNet()
    traced.reverse()
    if traced != members:
        fail(f"chain {index} traced back differs from the planned order")
    if any(fnmatch.fnmatchcase(traced[-1].getName(), pattern) for pattern in FIRST_STAGES):
        fail(f"chain {index} ends on the synchroniser first stage {traced[-1].getName()}")
if len(seen) != len(flops):
    fail(f"{len(flops) - len(seen)} scan flops are in no chain")

odb.write_db(database, arguments.output)

# chain report
with open(arguments.report, "w") as report:
    report.write("chain  length  clock    wire_um  first_flop  last_flop\n")
    for index, (clock, wire, members) in enumerate(chains):
        report.write(f"{index}  {len(members)}  {clock}  {wire:.0f}  {members[0].getName()}  {members[-1].getName()}\n")
with open(arguments.order, "w") as order:
    for index, (clock, wire, members) in enumerate(chains):
        for position, inst in enumerate(members):
            order.write(f"{index} {position} {inst.getName()}\n")
print(open(arguments.report).read(), end="")
print(f"scan flops {len(flops)}, synchroniser pairs {len(follower)}, stitched in {time.time() - start:.1f} s")
