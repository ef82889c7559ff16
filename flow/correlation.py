import argparse
import csv
import os
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
ROUTING_LAYERS = LAYERS[1:]
WORST_COUNT = 200
CORNERS = {"slow": 1.12, "fast": 0.88}


def fail(message):
    sys.exit(f"correlation: {message}")


def plain(name):
    return name.replace("\\", "")


def read_endpoints(path):
    endpoint_line = re.compile(r"^(\S+) \((.+)\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
    skipped = re.compile(r"^(\[WARNING STA-\d+\] .+|max_delay/setup group .+|Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+)$")
    slacks = {}
    if not os.path.isfile(path):
        fail(f"missing endpoint report {path}")
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.strip()
            if not line or skipped.match(line):
                continue
            match = endpoint_line.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed line '{line}'")
            name = plain(match.group(1))
            slack = float(match.group(5))
            slacks[name] = min(slack, slacks.get(name, slack))
    if len(slacks) < 1000:
        fail(f"{path}: only {len(slacks)} endpoints")
    return slacks


def read_wire_length(path, tool):
    lengths = {}
    if not os.path.isfile(path):
        fail(f"missing wire-length report {path}")
    with open(path) as report:
        header = report.readline().split()
        expected = ["tool", "net", "total_wl", "#pins", "#vias"] + [f"{layer}_wl" for layer in LAYERS]
        if header[:len(expected)] != expected:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(report, 2):
            fields = line.split()
            if not fields:
                continue
            if fields[0] != f"{tool}:" or len(fields) != len(header):
                fail(f"{path}:{number}: unparsed line '{line.strip()}'")
            values = [float(value) for value in fields[2:]]
            lengths[plain(fields[1])] = {
                "total": values[0],
                "vias": values[2],
                "layers": values[3:3 + len(LAYERS)],
            }
    if len(lengths) < 1000:
        fail(f"{path}: only {len(lengths)} nets")
    return lengths


def read_nets(path):
    nets = {}
    if not os.path.isfile(path):
        fail(f"missing net list {path}")
    with open(path) as table:
        for row in csv.DictReader(table):
            nets[plain(row["net"])] = (row["type"], int(row["sinks"]), int(row["memory_sinks"]))
    if len(nets) < 1000:
        fail(f"{path}: only {len(nets)} nets")
    return nets


def read_spef(path):
    # total wire capacitance (fF) and summed resistance (ohm) per net
    if not os.path.isfile(path):
        fail(f"missing SPEF {path}")
    names = {}
    nets = {}
    capacitance_unit = resistance_unit = None
    section = None
    current = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*"):
                fields = line.split()
                keyword = fields[0]
                if keyword == "*D_NET":
                    current = plain(names.get(fields[1], fields[1]))
                    nets[current] = [float(fields[2]) * capacitance_unit, 0.0]
                    section = None
                elif keyword == "*RES":
                    section = "res"
                elif keyword in ("*CAP", "*CONN", "*END"):
                    section = None
                elif keyword == "*NAME_MAP":
                    section = "names"
                elif keyword == "*PORTS":
                    section = None
                elif keyword == "*C_UNIT":
                    capacitance_unit = float(fields[1]) * {"PF": 1e3, "FF": 1.0}[fields[2]]
                elif keyword == "*R_UNIT":
                    resistance_unit = float(fields[1]) * {"OHM": 1.0, "KOHM": 1e3}[fields[2]]
                elif section == "names":
                    names[keyword] = fields[1]
            elif section == "res":
                fields = line.split()
                if len(fields) != 4:
                    if fields:
                        fail(f"{path}: unparsed resistor '{line.strip()}'")
                    continue
                nets[current][1] += float(fields[3]) * resistance_unit
    if capacitance_unit is None or resistance_unit is None or len(nets) < 1000:
        fail(f"{path}: no units or only {len(nets)} nets")
    return nets


def read_layer_rc(path):
    values = {}
    if not os.path.isfile(path):
        fail(f"missing layer values {path}")
    with open(path) as table:
        for row in csv.DictReader(table):
            capacitance = float(row["capacitance_ff_per_um"]) if row["capacitance_ff_per_um"] else None
            values[(row["corner"], row["layer"])] = (float(row["resistance_ohm_per_um"]), capacitance)
    for corner in CORNERS:
        for layer in LAYERS + ["Via1", "signal", "clock"]:
            if (corner, layer) not in values:
                fail(f"{path}: no value for {layer} at {corner}")
    return values


def net_class(kind, sinks, memory_sinks):
    if kind == "CLOCK":
        return "clock"
    if memory_sinks:
        return "into memories"
    if sinks <= 1:
        return "signal fanout 1"
    if sinks <= 3:
        return "signal fanout 2-3"
    if sinks <= 7:
        return "signal fanout 4-7"
    return "signal fanout 8+"


CLASSES = ["clock", "into memories", "signal fanout 1", "signal fanout 2-3", "signal fanout 4-7", "signal fanout 8+",
           "signal below 50 um", "signal below 200 um", "signal below 500 um", "signal 500 um and above"]


def length_bin(length):
    for limit in (50, 200, 500):
        if length < limit:
            return f"signal below {limit} um"
    return "signal 500 um and above"


def fit(columns, target):
    # least squares without negative coefficients, dropping a column until all are positive
    active = list(range(columns.shape[1]))
    while active:
        solution, *_ = numpy.linalg.lstsq(columns[:, active], target, rcond=None)
        if (solution > 0).all():
            result = numpy.zeros(columns.shape[1])
            result[active] = solution
            return result
        active.pop(int(numpy.argmin(solution)))
    fail("no positive fit")


def residual(columns, coefficients, target):
    return numpy.linalg.norm(columns @ coefficients - target) / numpy.linalg.norm(target)


def endpoint_table(estimate, extracted):
    worst = sorted(extracted, key=extracted.get)[:WORST_COUNT]
    missing = [name for name in worst if name not in estimate]
    if missing:
        fail(f"{len(missing)} of the {WORST_COUNT} worst endpoints have no estimate, first {missing[0]}")
    rows = [(name, estimate[name], extracted[name], extracted[name] - estimate[name]) for name in worst]
    differences = numpy.array([row[3] for row in rows])
    statistics = {
        "mean_difference_ns": differences.mean(),
        "worst_difference_ns": differences.min(),
        "largest_pessimism_ns": differences.max(),
        "within_0.2_ns": int((abs(differences) <= 0.2).sum()),
        "estimate_wns_ns": min(estimate.values()),
        "extracted_wns_ns": min(extracted.values()),
    }
    statistics["wns_difference_ns"] = statistics["extracted_wns_ns"] - statistics["estimate_wns_ns"]
    return rows, statistics


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimate", required=True, action="append", metavar="LABEL=FOLDER",
                        help="folder written by correlation.tcl on the global-routed block, under a label for its wire values")
    parser.add_argument("--extraction", required=True, help="folder written by correlation.tcl on the routed block")
    parser.add_argument("--spef", required=True, help="folder of the routed block's corner SPEF files")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    estimates = []
    for item in arguments.estimate:
        label, separator, folder = item.partition("=")
        if not separator or not label or not folder:
            fail(f"--estimate {item}: expected LABEL=FOLDER")
        estimates.append((label, folder))

    # timing at the slow corner
    extracted_slack = read_endpoints(f"{arguments.extraction}/extraction_endpoints.rpt")
    worst = sorted(extracted_slack, key=extracted_slack.get)[:WORST_COUNT]
    statistics_rows = []
    endpoint_columns = {}
    for label, folder in estimates:
        for stage in ("placement", "global_route"):
            slack = read_endpoints(f"{folder}/{stage}_endpoints.rpt")
            rows, statistics = endpoint_table(slack, extracted_slack)
            statistics_rows.append([label, stage] + [f"{value:.3f}" if isinstance(value, float) else value
                                                     for value in statistics.values()])
            if stage == "global_route":
                endpoint_columns[label] = {row[0]: row[1] for row in rows}
    with open(f"{arguments.out}/statistics.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["wire_values", "estimate"] + list(statistics))
        writer.writerows(statistics_rows)
    with open(f"{arguments.out}/endpoints.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["endpoint", "extracted_slack_ns"]
                        + [f"{label}_{kind}_ns" for label, _ in estimates for kind in ("slack", "difference")])
        for name in worst:
            row = [name, f"{extracted_slack[name]:.4f}"]
            for label, _ in estimates:
                row += [f"{endpoint_columns[label][name]:.4f}", f"{extracted_slack[name] - endpoint_columns[label][name]:.4f}"]
            writer.writerow(row)

    # wire per net
    classes = read_nets(f"{arguments.extraction}/extraction_nets.csv")
    routed_lengths = read_wire_length(f"{arguments.extraction}/extraction_wire_length.csv", "drt")
    extracted = {corner: read_spef(f"{arguments.spef}/straw_trigger_{corner}.spef") for corner in CORNERS}
    layer_rows = []
    class_rows = []
    fit_rows = []
    for label, folder in estimates:
        global_lengths = read_wire_length(f"{folder}/global_route_wire_length.csv", "grt")
        values = read_layer_rc(f"{folder}/global_route_layer_rc.csv")
        nets = sorted(name for name in global_lengths if name in routed_lengths and name in classes)
        if len(nets) < 0.95 * len(routed_lengths):
            fail(f"{label}: only {len(nets)} of {len(routed_lengths)} routed nets have a global route")
        for corner in CORNERS:
            estimated = read_spef(f"{folder}/global_route_{corner}.spef")
            placed = read_spef(f"{folder}/placement_{corner}.spef")
            used = [name for name in nets if name in estimated and name in extracted[corner] and name in placed
                    and routed_lengths[name]["total"] > 0]
            if len(used) < 0.95 * len(nets):
                fail(f"{label} {corner}: only {len(used)} of {len(nets)} nets in every SPEF")

            global_layers = numpy.array([global_lengths[name]["layers"][1:] for name in used])
            global_vias = numpy.array([global_lengths[name]["vias"] for name in used])
            routed_layers = numpy.array([routed_lengths[name]["layers"] for name in used])
            routed_vias = numpy.array([routed_lengths[name]["vias"] for name in used])
            estimated_c = numpy.array([estimated[name][0] for name in used])
            estimated_r = numpy.array([estimated[name][1] for name in used])
            extracted_c = numpy.array([extracted[corner][name][0] for name in used])
            extracted_r = numpy.array([extracted[corner][name][1] for name in used])
            placed_c = numpy.array([placed[name][0] for name in used])
            placed_r = numpy.array([placed[name][1] for name in used])
            clock = numpy.array([classes[name][0] == "CLOCK" for name in used])

            # per-um values implied by the extraction over routed lengths, vias as one more column
            routed_columns = numpy.column_stack([routed_layers, routed_vias])
            physical_c = fit(routed_columns, extracted_c)
            physical_r = fit(routed_columns, extracted_r)

            # the same regression over global-route lengths, for the estimate and for the extraction
            global_columns = numpy.column_stack([global_layers, global_vias])
            estimate_c = fit(global_layers, estimated_c)
            effective_c = fit(global_layers, extracted_c)
            estimate_r = fit(global_columns, estimated_r)
            effective_r = fit(global_columns, extracted_r)
            fit_rows.append([label, corner, len(used),
                             f"{residual(routed_columns, physical_c, extracted_c):.3f}",
                             f"{residual(routed_columns, physical_r, extracted_r):.3f}",
                             f"{residual(global_layers, effective_c, extracted_c):.3f}",
                             f"{residual(global_columns, effective_r, extracted_r):.3f}",
                             f"{estimated_c.sum() / 1e3:.1f}", f"{extracted_c.sum() / 1e3:.1f}",
                             f"{placed_c.sum() / 1e3:.1f}"])

            for index, layer in enumerate(ROUTING_LAYERS):
                resistance, capacitance = values[(corner, layer)]
                c_factor = effective_c[index] / estimate_c[index] if estimate_c[index] else 1.0
                r_factor = effective_r[index] / estimate_r[index] if estimate_r[index] else 1.0
                layer_rows.append([
                    label, corner, layer,
                    f"{global_layers[:, index].sum() / 1e3:.1f}", f"{routed_layers[:, index + 1].sum() / 1e3:.1f}",
                    f"{resistance:.4f}", f"{physical_r[index + 1]:.4f}", f"{resistance * r_factor:.4f}",
                    f"{capacitance:.4f}", f"{physical_c[index + 1]:.4f}", f"{capacitance * c_factor:.4f}",
                ])
            via_resistance = values[(corner, "Via1")][0]
            via_factor = effective_r[-1] / estimate_r[-1] if estimate_r[-1] else 1.0
            layer_rows.append([
                label, corner, "vias", f"{global_vias.sum():.0f}", f"{routed_vias.sum():.0f}",
                f"{via_resistance:.3f}", f"{physical_r[-1]:.3f}", f"{via_resistance * via_factor:.3f}",
                "", f"{physical_c[-1]:.4f}", "",
            ])

            # placement wire values from whole-net sums, signal and clock apart
            for kind, selection in (("signal", ~clock), ("clock", clock)):
                resistance, capacitance = values[(corner, kind)]
                r_value = resistance * extracted_r[selection].sum() / placed_r[selection].sum()
                c_value = capacitance * extracted_c[selection].sum() / placed_c[selection].sum()
                layer_rows.append([label, corner, f"placement {kind}", "", "",
                                   f"{resistance:.4f}", "", f"{r_value:.4f}", f"{capacitance:.4f}", "", f"{c_value:.4f}"])

            # wire by net class, slow corner only
            if corner != "slow":
                continue
            sums = {}
            for position, name in enumerate(used):
                kind, sinks, memory_sinks = classes[name]
                groups = [net_class(kind, sinks, memory_sinks)]
                if kind != "CLOCK":
                    groups.append(length_bin(global_lengths[name]["total"]))
                for group in groups:
                    row = sums.setdefault(group, numpy.zeros(9))
                    row += [1, global_lengths[name]["total"], routed_lengths[name]["total"],
                            global_lengths[name]["vias"], routed_lengths[name]["vias"],
                            estimated_c[position], extracted_c[position], estimated_r[position], extracted_r[position]]
            for group in CLASSES:
                if group not in sums:
                    fail(f"{label}: no nets in class {group}")
                count, global_length, routed_length, global_via, routed_via, est_c, ext_c, est_r, ext_r = sums[group]
                class_rows.append([label, group, int(count), f"{global_length / 1e3:.1f}", f"{routed_length / 1e3:.1f}",
                                   f"{routed_length / global_length:.3f}", int(global_via), int(routed_via),
                                   f"{est_c / 1e3:.1f}", f"{ext_c / 1e3:.1f}", f"{ext_c / est_c:.3f}",
                                   f"{est_r / 1e3:.0f}", f"{ext_r / 1e3:.0f}", f"{ext_r / est_r:.3f}"])

    with open(f"{arguments.out}/layers.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["wire_values", "corner", "layer", "global_route_length_mm", "routed_length_mm",
                         "resistance_used", "resistance_extracted", "resistance_effective",
                         "capacitance_used", "capacitance_extracted", "capacitance_effective"])
        writer.writerows(layer_rows)
    with open(f"{arguments.out}/fits.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["wire_values", "corner", "nets", "capacitance_residual_routed", "resistance_residual_routed",
                         "capacitance_residual_global_route", "resistance_residual_global_route",
                         "global_route_capacitance_pf", "extracted_capacitance_pf", "placement_capacitance_pf"])
        writer.writerows(fit_rows)
    with open(f"{arguments.out}/wire_length.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["wire_values", "class", "nets", "global_route_length_mm", "routed_length_mm", "length_ratio",
                         "global_route_vias", "routed_vias", "estimated_capacitance_pf", "extracted_capacitance_pf",
                         "capacitance_ratio", "estimated_resistance_kohm", "extracted_resistance_kohm", "resistance_ratio"])
        writer.writerows(class_rows)

    for row in statistics_rows:
        print(" ".join(str(value) for value in row))


if __name__ == "__main__":
    main()
