"""Short excerpt of timing reports for the run records.

For each report_checks file given as LABEL=PATH, writes the slack, startpoint and endpoint of its first
COUNT paths and the whole worst path. A report with no path, or a path without a slack line, fails.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--title", required=True, help="first line of the excerpt (run, commit, stage)")
parser.add_argument("--count", type=int, default=5)
parser.add_argument("--output", required=True)
parser.add_argument("reports", nargs="+", help="LABEL=PATH")
arguments = parser.parse_args()

lines_out = [f"# {arguments.title}", "# written by flow/path_excerpt.py from the stage's report_checks files", ""]
for item in arguments.reports:
    if "=" not in item:
        sys.exit(f"FAIL report argument without a label: {item}")
    label, path = item.split("=", 1)
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        sys.exit(f"FAIL {label}: {error}")
    # paths start at 'Startpoint:' and end at their slack line
    paths = re.findall(r"^Startpoint: .*?^\s*-?[0-9.]+\s+slack \((?:MET|VIOLATED)\)\s*$", text, re.M | re.S)
    if not paths:
        sys.exit(f"FAIL {label}: no complete path in {path}")
    parsed = []
    for body in paths:
        start = re.search(r"^Startpoint: (\S+)", body, re.M).group(1)
        end = re.search(r"^Endpoint: (\S+)", body, re.M)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", body, re.M)
        if end is None or slack is None:
            sys.exit(f"FAIL {label}: unparsed path in {path}")
        parsed.append((float(slack.group(1)), start, end.group(1), body))
    # the report lists its paths group by group, so the worst are found across the groups
    parsed.sort(key=lambda entry: entry[0])
    lines_out.append(f"## {label}: worst {min(arguments.count, len(parsed))} of {len(parsed)} paths in the report")
    lines_out.append(f"{'slack (ns)':>10}  startpoint -> endpoint")
    for slack, start, end, body in parsed[:arguments.count]:
        lines_out.append(f"{slack:>10.3f}  {start} -> {end}")
    lines_out.append("")
    lines_out.append(f"### {label}: worst path")
    lines_out.extend(line.rstrip() for line in parsed[0][3].splitlines())
    lines_out.append("")

with open(arguments.output, "w") as file:
    file.write("\n".join(lines_out))
print(f"excerpt of {len(arguments.reports)} reports written to {arguments.output}")
