import argparse
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="flush every scan chain of the stitched netlist")
parser.add_argument("--chains", required=True, help="chain report of the stitch")
parser.add_argument("--netlist", required=True)
parser.add_argument("--vvp", required=True, help="compiled shift bench")
parser.add_argument("--timeout", type=int, default=900)
arguments = parser.parse_args()

CHAINS = 8
passed = 0
failed = 0


def result(ok, line):
    global passed, failed
    print(line)
    if ok:
        passed += 1
    else:
        failed += 1


# chain lengths from the report
lengths = {}
for line in open(arguments.chains).read().splitlines()[1:]:
    fields = line.split()
    if len(fields) >= 3:
        lengths[int(fields[0])] = int(fields[1])
if sorted(lengths) != list(range(CHAINS)):
    result(False, f"FAIL chain report {arguments.chains}: chains {sorted(lengths)}")
    lengths = {chain: lengths.get(chain, 1) for chain in range(CHAINS)}

# chain lengths against the scan flops of the netlist
flops = len(re.findall(r"^\s*sg13g2_sdf\w+\s", open(arguments.netlist).read(), flags=re.M))
covered = flops > 0 and flops == sum(lengths.values())
result(covered, f"{'PASS' if covered else 'FAIL'} chain lengths add up to {sum(lengths.values())}, "
       f"the netlist has {flops} scan flops")

# shift simulation
command = ["vvp", "-n", arguments.vvp] + [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)]
try:
    run = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    output = run.stdout + run.stderr
    status = run.returncode
except subprocess.TimeoutExpired:
    output = ""
    status = None
chains_seen = set()
for line in output.splitlines():
    match = re.match(r"(PASS|FAIL) chain (\d+):", line)
    if match:
        chains_seen.add(int(match.group(2)))
        result(match.group(1) == "PASS", line)
    elif line.startswith("FAIL"):
        result(False, line)
missing = sorted(set(range(CHAINS)) - chains_seen)
if status is None:
    result(False, f"FAIL simulation stopped after {arguments.timeout} s")
elif missing:
    result(False, f"FAIL simulation exited with {status} and no result for chains {missing}")
elif status != 0 and failed == 0:
    result(False, f"FAIL simulation exited with {status}")

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
