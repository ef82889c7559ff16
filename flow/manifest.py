import argparse
import csv
import hashlib
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True)
parser.add_argument("--run", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("files", nargs="+")
arguments = parser.parse_args()

if not arguments.run.strip():
    sys.exit("FAIL manifest: no run name given")

# the checkout that made the bundle
commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
modified = subprocess.run(["git", "diff", "--quiet", "HEAD", "--"]).returncode != 0
if modified:
    commit += " with local changes"
    print(f"note: the checkout differs from {commit.split()[0]}, and the manifest says so")

failures = []
rows = []
for path in arguments.files:
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        failures.append(f"{path} is missing or empty")
        continue
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    rows.append([os.path.relpath(path, arguments.handoff), os.path.getsize(path), digest.hexdigest(),
                 arguments.run, commit])


# Clock-to-output of trig_valid at the smallest load, which a view written with the wrong corner loaded
# would share with another corner.
def clock_to_output(path):
    with open(path) as file:
        text = file.read()
    match = re.search(r'pin\("trig_valid"\)\s*\{.*?cell_rise\([^)]*\)\s*\{.*?values\("([0-9.]+)', text, re.S)
    if match is None:
        failures.append(f"{path} has no clock-to-output arc of trig_valid")
        return None
    return float(match.group(1))


views = {corner: os.path.join(arguments.handoff, f"straw_trigger_{corner}.lib") for corner in ("slow", "typ", "fast")}
if all(os.path.isfile(view) for view in views.values()):
    delays = {corner: clock_to_output(view) for corner, view in views.items()}
    if None not in delays.values():
        text = ", ".join(f"{corner} {delay:.3f} ns" for corner, delay in delays.items())
        if not delays["slow"] > delays["typ"] > delays["fast"]:
            failures.append(f"the views' clock-to-output of trig_valid is not ordered by corner: {text}")
        else:
            print(f"PASS views ordered by corner, trig_valid clock-to-output {text}")
else:
    failures.append("the bundle lacks one of the three timing views")

# The constraints of the bundle source nothing and name no file, and every clock's budgets refer to one
# of its registers.
for mode in ("func", "shift"):
    path = os.path.join(arguments.handoff, f"straw_trigger_{mode}.sdc")
    if not os.path.isfile(path):
        failures.append(f"the bundle lacks the {mode} constraints")
        continue
    with open(path) as file:
        lines = file.read().splitlines()
    outside = [line for line in lines
               if re.match(r"\s*(source|read_sdc|include)\s", line) or re.search(r"(^|[\s{\"])/[A-Za-z]", line)]
    for line in outside:
        failures.append(f"{os.path.basename(path)} reaches outside the bundle: {line.strip()}")
    for clock in ("clk", "cfg_clk"):
        pattern = rf"-clock \[get_clocks \{{{clock}\}}\] .*-reference_pin \[get_pins"
        if not any(re.search(pattern, line) for line in lines):
            failures.append(f"{os.path.basename(path)} refers no budget of {clock} to a register")
    if not outside:
        print(f"PASS {os.path.basename(path)} sources nothing and names no file")

if failures:
    for failure in failures:
        print(f"FAIL {failure}")
    raise SystemExit(f"FAIL manifest: {len(failures)} faults in {arguments.handoff}")

with open(arguments.output, "w", newline="") as file:
    writer = csv.writer(file, lineterminator="\n")
    writer.writerow(["file", "bytes", "sha256", "run", "commit"])
    writer.writerows(rows)
print(f"manifest: {len(rows)} files of run {arguments.run} at commit {commit}")
