import argparse
import re

parser = argparse.ArgumentParser(description="copy of the stitched netlist with one chain broken in the middle")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--order", required=True, help="chain order written by the stitch")
parser.add_argument("--chain", type=int, default=3)
parser.add_argument("--fault", choices=["cut", "bypass"], default="cut",
                    help="cut: a scan data pin left open; bypass: a flop left out, so the chain is one shorter")
arguments = parser.parse_args()

members = [line.split()[2] for line in open(arguments.order) if int(line.split()[0]) == arguments.chain]
position = len(members) // 2
text = open(arguments.netlist).read()


def instance_span(name):
    # netlist names are escaped identifiers without the database's backslashes
    name = name.replace("\\", "")
    if not re.fullmatch(r"[A-Za-z_]\w*", name):
        name = "\\" + name + " "
    start = text.find(f" {name} (")
    if start < 0:
        raise SystemExit(f"break_chain: {name} not found in {arguments.netlist}")
    return start, text.index(");", start)


def scan_data(span):
    found = re.findall(r"\.SCD\(([^()]*)\)", text[span[0]:span[1]])
    if len(found) != 1:
        raise SystemExit(f"break_chain: {len(found)} scan data pins at {text[span[0]:span[0] + 80]}")
    return found[0]


victim = instance_span(members[position])
if arguments.fault == "cut":
    target = victim
    source = ""
else:
    target = instance_span(members[position + 1])
    source = scan_data(victim)
scan_data(target)
patched = re.sub(r"\.SCD\([^()]*\)", lambda match: f".SCD({source})", text[target[0]:target[1]])
open(arguments.output, "w").write(text[:target[0]] + patched + text[target[1]:])
print(f"break_chain: chain {arguments.chain} {arguments.fault} at position {position} of {len(members)}, "
      f"{members[position]}")
