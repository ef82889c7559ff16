import argparse
import pathlib

import klayout.db as kdb
import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser(description="fill keep-out markers around the routed wires of the setup-critical nets")
parser.add_argument("--db", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--parasitics", required=True, help="folder holding the slow and fast SPEF to time with")
parser.add_argument("--slack", type=float, default=0.25)
parser.add_argument("--distance", type=float, default=2.0)
parser.add_argument("--layers", nargs="+", default=["Metal2", "Metal3", "Metal4", "Metal5"])
parser.add_argument("--neighbours", action="store_true", help="mark the metal layers directly above and below as well")
parser.add_argument("--output", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

markers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
unknown = [name for name in arguments.layers if name not in markers]
if unknown:
    raise SystemExit(f"no nofill marker known for {' '.join(unknown)}")
order = list(markers)
layers = {name: number for name, number in markers.items() if name in arguments.layers}

tech = Tech()
design = Design(tech)
design.readDb(arguments.db)
block = design.getBlock()
top_name = block.getName()
scale = block.getDbUnitsPerMicron()

# timing with the given parasitics
parasitics = pathlib.Path(arguments.parasitics)
for scene in ("slow", "fast"):
    if not (parasitics / f"{top_name}_{scene}.spef").is_file():
        raise SystemExit(f"no {scene} SPEF in {parasitics}")


# evalTclString hands back a Tcl error as its result, so each script reports how it ended
def tcl(script):
    result = design.evalTclString(f"if {{[catch {{{script}}} result]}} {{set status \"FAILED $result\"}} else {{set status \"DONE $result\"}}")
    status, _, value = result.partition(" ")
    if status != "DONE":
        raise SystemExit(f"Tcl failed: {value or result}")
    return value


tcl("source flow/libraries.tcl")
tcl("source flow/parasitics.tcl")
tcl("source flow/handoff_loop.tcl")
tcl(f"read_corners {{{parasitics}}}")

# Every net whose driver lies on a setup path below the threshold. Slack at the driver pin is the worst
# of all paths through the net, side branches included, which the worst path of each endpoint would miss.
# It is taken over both corners, so a fast-corner setup path below the threshold would count as well.
critical = tcl(f"""
  set names {{}}
  foreach pin [get_pins -hierarchical -filter "direction==output" *] {{
    set slack [get_property $pin slack_max]
    if {{$slack ne "" && $slack < {arguments.slack}}} {{
      set net [get_nets -quiet -of_objects $pin]
      if {{$net ne ""}} {{
        lappend names [get_full_name $net]
      }}
    }}
  }}
  foreach port [all_inputs -no_clocks] {{
    set slack [get_property $port slack_max]
    if {{$slack ne "" && $slack < {arguments.slack}}} {{
      lappend names [get_full_name $port]
    }}
  }}
  join [lsort -unique $names] \\n
""").split()

# Every net on the worst slow-corner setup path to each endpoint of each class of the decision-table
# loop, whatever its slack.
loop = tcl("""
  set names {}
  foreach {class rows} [loop_classes] {
    foreach {label start through end} $rows {
      set options [list -path_delay max -scenes slow -group_path_count [expr {[llength $end] + 1}] -endpoint_path_count 1]
      foreach {option objects} [list -from $start -through $through -to $end] {
        if {[llength $objects]} {
          lappend options $option $objects
        }
      }
      set paths [find_timing_paths {*}$options]
      if {![llength $paths]} {
        error "$class, $label: no setup path"
      }
      foreach path_end $paths {
        foreach pin [[$path_end path] pins] {
          set net [get_nets -quiet -of_objects $pin]
          if {$net ne "" && $net ne "NULL"} {
            lappend names [get_full_name $net]
          }
        }
      }
    }
  }
  join [lsort -unique $names] \\n
""").split()

selected = sorted(set(critical) | set(loop))
if not loop:
    raise SystemExit("no net of the decision-table loop found")

# routed shapes of the selected nets, um, by layer
shapes = {name: kdb.Region() for name in order}
lengths = {name: 0.0 for name in order}
missing = []
unrouted = []
clock = 0
for name in selected:
    net = block.findNet(name) or block.findNet(name.replace("[", "\\[").replace("]", "\\]"))
    if net is None:
        missing.append(name)
        continue
    clock += net.getSigType() == "CLOCK"
    wire = net.getWire()
    if wire is None:
        unrouted.append(name)
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            box = shape.getBox()
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                names = [via.getBottomLayer().getName(), via.getTopLayer().getName()]
            else:
                names = [shape.getTechLayer().getName()]
                if names[0] in lengths:
                    lengths[names[0]] += max(box.dx(), box.dy()) / scale
            for layer in names:
                if layer in shapes:
                    shapes[layer].insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
if missing:
    raise SystemExit(f"{len(missing)} timed nets not in the database, first {missing[0]}")

# keep-out by layer, in database units of the GDS
layout = kdb.Layout()
layout.read(arguments.gds)
if len(layout.top_cells()) != 1 or layout.top_cells()[0].name != top_name:
    raise SystemExit(f"expected the single top cell {top_name} in {arguments.gds}")
top = layout.top_cells()[0]
if round(1 / layout.dbu) != scale:
    raise SystemExit(f"the GDS has {1 / layout.dbu:.0f} units per um, the database {scale}")
outline = layout.find_layer(189, 4)
if outline is None or top.shapes(outline).is_empty():
    raise SystemExit("no die outline on 189/4")
die = kdb.Region(top.bbox_per_layer(outline))
die_area = die.area() / scale**2

enlarge = round(arguments.distance * scale)
keepout = {}
for index, name in enumerate(order):
    if name not in layers:
        continue
    region = shapes[name].sized(enlarge)
    if arguments.neighbours:
        for neighbour in order[max(index - 1, 0):index + 2]:
            if neighbour != name:
                region += shapes[neighbour].sized(enlarge)
    keepout[name] = (region.merged() & die)

for name, number in layers.items():
    existing = layout.find_layer(number, 23)
    if existing is not None and not top.begin_shapes_rec(existing).at_end():
        raise SystemExit(f"the GDS already has {name} nofill shapes on {number}/23")
    top.shapes(layout.layer(number, 23)).insert(keepout[name])
# Merged keep-outs reach tens of thousands of points, so they are split to keep every GDS record under
# 32 kB, the limit of readers that take the record length as signed.
options = kdb.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_max_vertex_count = 4000
layout.write(arguments.output, options)

with open(arguments.nets, "w") as text:
    text.write("\n".join(selected) + "\n")

lines = [
    f"fill keep-out of {top_name}: nets with slow-corner setup slack under {arguments.slack:.3f} ns with the parasitics of "
    f"{parasitics}, and every net on the worst path to each endpoint of the decision-table loop",
    f"  {len(critical)} nets under the threshold, {len(loop)} loop nets, {len(set(loop) - set(critical))} of them above it, "
    f"{len(selected)} nets in all, {clock} of them clock nets, {len(unrouted)} without routing",
    f"  routed shapes enlarged by {arguments.distance:.2f} um on every side"
    + (", on their own layer and the metal layers directly above and below" if arguments.neighbours else ", on their own layer"),
    "",
    f"  {'layer':<8} {'marker':>7} {'routed mm':>10} {'keep-out um2':>13} {'of the die':>10}",
]
total = 0.0
for name, number in layers.items():
    area = keepout[name].area() / scale**2
    total += area
    lines.append(f"  {name:<8} {number:>4}/23 {lengths[name] / 1000:>10.1f} {area:>13.0f} {100 * area / die_area:>9.2f}%")
union = kdb.Region()
for region in keepout.values():
    union += region
union_area = union.merged().area() / scale**2
lines.append(f"  die {die_area:.0f} um2, keep-out on any layer {union_area:.0f} um2 ({100 * union_area / die_area:.2f}% of the die)")
pathlib.Path(arguments.report).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
