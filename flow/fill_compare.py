import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--stage", required=True, type=pathlib.Path)
parser.add_argument("--without", required=True, type=pathlib.Path)
parser.add_argument("--with", dest="filled", required=True, type=pathlib.Path)
parser.add_argument("--density", type=pathlib.Path)
parser.add_argument("--probe", type=pathlib.Path)
parser.add_argument("--def", dest="layout", required=True, type=pathlib.Path)
parser.add_argument("--title", required=True)
parser.add_argument("--output", required=True, type=pathlib.Path)
arguments = parser.parse_args()

lines = [f"# {arguments.title}", ""]
failures = []


def summary(folder):
    values = {}
    for line in open(folder / "summary.txt"):
        key, value = line.split()
        values[key] = float(value)
    return values


def slacks(path):
    found = re.findall(r"^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)", path.read_text(), re.MULTILINE)
    if not found:
        failures.append(f"{path} holds no path")
    return [float(value) for value in found]


# The extraction without fill must give the stage's own figures, so that every difference below is the fill's.
lines.append("without fill against the stage's own extraction")
stage = summary(arguments.stage)
without = summary(arguments.without)
for key in ("setup_wns_ns", "setup_tns_ns", "setup_wns_fast_ns", "hold_wns_ns", "hold_tns_ns", "hold_wns_slow_ns"):
    if key not in stage or key not in without:
        failures.append(f"{key} missing from a summary")
        continue
    same = abs(stage[key] - without[key]) < 0.0005
    lines.append(f"  {key:<20} stage {stage[key]:>9.3f}  without fill {without[key]:>9.3f}  {'equal' if same else 'DIFFERENT'}")
    if not same:
        failures.append(f"{key} differs from the stage's")
for report in ("setup_slow.rpt", "hold_fast.rpt", "hold_slow.rpt", "setup_fast.rpt", "decision_loop_slow.rpt"):
    theirs = slacks(arguments.stage / report)
    ours = slacks(arguments.without / report)
    same = len(theirs) == len(ours) and all(abs(a - b) < 0.0005 for a, b in zip(theirs, ours))
    lines.append(f"  {report:<20} {len(theirs)} paths in the stage's report, {len(ours)} without fill, slacks {'equal' if same else 'DIFFERENT'}")
    if not same:
        failures.append(f"{report} differs from the stage's")
lines.append("")


def classes(folder):
    rows = {}
    for line in open(folder / "classes.txt"):
        name, check, corner, slack, start, end, nets = line.rstrip("\n").split("|")
        rows[(name, check, corner)] = (float(slack), start, end, [net.replace("\\", "") for net in nets.split()])
    return rows


without_rows = classes(arguments.without)
with_rows = classes(arguments.filled)
if without_rows.keys() != with_rows.keys():
    failures.append("the two class tables do not list the same classes")
lines.append("worst slack of each class, ns (functional constraints as the flow reads them, extracted)")
lines.append(f"  {'class':<36} {'check':<6} {'corner':<6} {'without':>8} {'with':>8} {'change':>7}  worst path with fill")
for key, (slack, start, end, nets) in without_rows.items():
    name, check, corner = key
    filled = with_rows.get(key)
    if filled is None:
        continue
    lines.append(f"  {name:<36} {check:<6} {corner:<6} {slack:>8.3f} {filled[0]:>8.3f} {filled[0] - slack:>+7.3f}  {filled[1]} -> {filled[2]}")
lines.append("")


def capacitances(folder):
    names = {}
    totals = {}
    unit = None
    scale = {"FF": 1.0, "PF": 1000.0}
    in_map = False
    with open(folder / "straw_trigger.spef") as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                _, number, name = line.split()
                unit = float(number) * scale[name.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and line[1:2].isdigit():
                index, name = line.split(maxsplit=1)
                names[index] = name.strip().replace("\\", "")
            elif line.startswith("*") and line[1:2].isalpha():
                in_map = False
            if line.startswith("*D_NET"):
                _, index, total = line.split()
                totals[names.get(index, index.replace("\\", ""))] = float(total) * unit
    if unit is None or not totals:
        failures.append(f"{folder}/straw_trigger.spef has no unit or no net")
    return totals


before = capacitances(arguments.without)
after = capacitances(arguments.filled)
if before.keys() != after.keys():
    failures.append("the two extractions hold different nets")
common = [name for name in before if name in after]
total_before = sum(before[name] for name in common)
total_after = sum(after[name] for name in common)
raised = sum(1 for name in common if after[name] > before[name] * 1.0005)
lines.append("total capacitance of every signal net, nominal extraction")
lines.append(f"  {len(common)} nets: {total_before / 1000:.3f} pF without fill, {total_after / 1000:.3f} pF with fill, "
             f"{(total_after - total_before) / 1000:+.3f} pF ({100 * (total_after / total_before - 1):+.2f}%), {raised} nets raised")


def relative(name):
    return after[name] / before[name] - 1 if before[name] > 0 else 0.0


loop_nets = [line.strip().replace("\\", "") for line in open(arguments.filled / "loop_nets.txt") if line.strip()]
missing = [name for name in loop_nets if name not in before or name not in after]
if missing:
    failures.append(f"{len(missing)} loop nets missing from the SPEF, first {missing[0]}")
loop_nets = [name for name in loop_nets if name in before and name in after]
loop_before = sum(before[name] for name in loop_nets)
loop_after = sum(after[name] for name in loop_nets)
if loop_nets:
    lines.append(f"  {len(loop_nets)} nets on the loop's reported paths: {loop_before:.1f} fF without fill, {loop_after:.1f} fF with fill "
                 f"({100 * (loop_after / loop_before - 1):+.2f}%)")
    lines.append("  largest relative increases on the loop's nets, fF")
    for name in sorted(loop_nets, key=relative, reverse=True)[:8]:
        lines.append(f"    {name:<48} {before[name]:>8.2f} {after[name]:>8.2f} {100 * relative(name):>+7.2f}%")
lines.append("  largest absolute increases of all nets, fF")
for name in sorted(common, key=lambda name: after[name] - before[name], reverse=True)[:8]:
    lines.append(f"    {name:<48} {before[name]:>8.2f} {after[name]:>8.2f} {100 * relative(name):>+7.2f}%")
lines.append("")


# routed length of every net on each layer, um
def routed_lengths(path):
    lengths = {}
    scale = 1000.0
    in_nets = False
    lengths_of = None
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    segment = re.compile(r"^(?:\+ ROUTED|NEW) (\w+) (.*)")
    with open(path) as layout:
        for line in layout:
            if not in_nets:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                lengths_of = lengths.setdefault(stripped.split()[1].replace("\\", ""), {})
                continue
            found = segment.match(stripped)
            if not found or lengths_of is None:
                continue
            layer, rest = found.groups()
            previous = None
            for x, y in point.findall(rest.split(" RECT ")[0]):
                if previous is not None:
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    lengths_of[layer] = lengths_of.get(layer, 0.0) + (abs(x - previous[0]) + abs(y - previous[1])) / scale
                else:
                    x, y = int(x), int(y)
                previous = (x, y)
    if not lengths:
        failures.append(f"{path} holds no routed net")
    return lengths


lengths = routed_lengths(arguments.layout)
layers = [layer for layer in (f"Metal{level}" for level in range(1, 6)) if any(layer in routed for routed in lengths.values())]
fitted = [name for name in common if name in lengths and sum(lengths[name].values()) > 0]
lines.append("capacitance that the fill adds on each layer, least-squares fit of every net's increase to its routed length")
try:
    import numpy
    matrix = numpy.array([[lengths[name].get(layer, 0.0) for layer in layers] for name in fitted])
    added = numpy.array([after[name] - before[name] for name in fitted])
    base = numpy.array([before[name] for name in fitted])
    per_um = numpy.linalg.lstsq(matrix, added, rcond=None)[0]
    base_per_um = numpy.linalg.lstsq(matrix, base, rcond=None)[0]
    explained = 1 - numpy.sum((added - matrix @ per_um) ** 2) / numpy.sum((added - added.mean()) ** 2)
    lines.append(f"  {'layer':<8} {'routed mm':>10} {'fF/mm without':>14} {'added fF/mm':>12} {'added pF':>9} {'share':>6}")
    total_added = sum(per_um[i] * matrix[:, i].sum() for i in range(len(layers)))
    for i, layer in enumerate(layers):
        length = matrix[:, i].sum()
        lines.append(f"  {layer:<8} {length / 1000:>10.1f} {1000 * base_per_um[i]:>14.1f} {1000 * per_um[i]:>12.1f} "
                     f"{per_um[i] * length / 1000:>9.3f} {100 * per_um[i] * length / total_added:>5.1f}%")
    lines.append(f"  {len(fitted)} nets, the fit explains {100 * explained:.0f}% of the variance of the increase")
except ImportError:
    failures.append("numpy is needed for the fit by layer")
lines.append("")

# paths that lose the most setup slack at the slow corner, with the nets along them that gained the most
losses = sorted((with_rows[key][0] - without_rows[key][0], key) for key in without_rows
                if key in with_rows and key[1] == "setup" and key[2] == "slow")
lines.append("worst paths with fill that lost the most setup slack at the slow corner, and their nets that gained most, fF and um")
for change, key in losses[:4]:
    slack, start, end, nets = with_rows[key]
    lines.append(f"  {key[0]}: {without_rows[key][0]:.3f} -> {slack:.3f} ns, {start} -> {end}")
    gains = sorted((after[net] - before[net], net) for net in set(nets) if net in before and net in after)
    for gain, net in sorted(gains, reverse=True)[:4]:
        routed = " ".join(f"{layer} {length:.0f}" for layer, length in sorted(lengths.get(net, {}).items()) if length >= 1)
        lines.append(f"    {net:<40} {before[net]:>7.2f} {after[net]:>7.2f} {gain:>+7.2f}  {routed}")
lines.append("")

for label, path in (("density of the filled copy, the kit's density deck", arguments.density),
                    ("how the extractor sees fill, one net", arguments.probe)):
    if path is not None:
        lines.append(label)
        lines.extend("  " + line for line in path.read_text().splitlines())
        lines.append("")

for failure in failures:
    lines.append(f"FAIL {failure}")
arguments.output.write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
