import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True)
parser.add_argument("--filled", nargs="+", required=True)
arguments = parser.parse_args()

# layers of the kit's density table and the rule names that belong to each
layers = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
rule_layers = {"AFil": "Activ", "GFil": "GatPoly", "TM1": "TopMetal1", "TM2": "TopMetal2"}
for level in range(1, 6):
    rule_layers[f"M{level}"] = f"Metal{level}"

density_line = re.compile(r"(\w+)\s+Density % =\s*([0-9.]+)%\s+\[(?:Min = ([0-9.]+)%)?,?\s*(?:Max = ([0-9.]+)%)?\]")
densities = {}
violated = None
passed = False
for line in open(arguments.log, encoding="utf-8", errors="replace"):
    if "Density % =" in line:
        found = density_line.search(line)
        if not found:
            print(f"FAIL unparsed density line: {line.strip()}")
            sys.exit(2)
        name, value, minimum, maximum = found.groups()
        densities[name] = (float(value), float(minimum) if minimum else None, float(maximum) if maximum else None)
    elif "Violated rules are :" in line:
        found = re.search(r"\{(.*)\}", line)
        if not found:
            print(f"FAIL unparsed list of violated rules: {line.strip()}")
            sys.exit(2)
        violated = sorted(rule.strip().strip("'\"") for rule in found.group(1).split(",") if rule.strip())
    elif "DRC Check Passed" in line:
        passed = True

missing = [name for name in layers if name not in densities]
if missing:
    print(f"FAIL the density log has no figure for {' '.join(missing)}")
    sys.exit(2)
if violated is None and not passed:
    print("FAIL the density log ends without its verdict")
    sys.exit(2)
violated = violated or []

rule_of = {}
for rule in violated:
    found = re.match(r"(AFil|GFil|TM[12]|M[1-5])", rule)
    if not found:
        print(f"FAIL violated rule {rule} belongs to no known layer")
        sys.exit(2)
    rule_of.setdefault(rule_layers[found.group(1)], []).append(rule)

failures = []
print(f"{'layer':<10} {'density':>8} {'minimum':>8} {'maximum':>8}  filled  rules broken")
for name in layers:
    value, minimum, maximum = densities[name]
    filled = name in arguments.filled
    rules = " ".join(rule_of.get(name, [])) or "none"
    limits = [f"{limit:.2f}%" if limit is not None else "none" for limit in (minimum, maximum)]
    print(f"{name:<10} {value:>7.2f}% {limits[0]:>8} {limits[1]:>8}  {'yes' if filled else 'no':<6}  {rules}")
    if filled and (rule_of.get(name) or (minimum is not None and value < minimum) or (maximum is not None and value > maximum)):
        failures.append(name)

if failures:
    print(f"FAIL filled layers outside the kit's density rules: {' '.join(failures)}")
    sys.exit(1)
print(f"PASS every filled layer ({' '.join(arguments.filled)}) meets the kit's density rules")
