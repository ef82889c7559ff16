import argparse
import re

parser = argparse.ArgumentParser(description="run-time copy of the kit's cell models for the shift simulation")
parser.add_argument("models")
parser.add_argument("output")
parser.add_argument("--clock-to-q-ns", type=float, default=0.1)
arguments = parser.parse_args()

text = open(arguments.models).read()

# The kit's timing checks drive the delayed_* nets that the cell functions read. Neither simulator here
# runs those checks (Icarus rejects the specify blocks, Verilator ignores them), so the nets are tied to
# their pins, as the checks' zero limits would leave them.
text = re.sub(r"\n\s*specify\b.*?\bendspecify", "", text, flags=re.S)


def tie_delayed(match):
    names = [name.strip() for name in match.group(1).split(",")]
    ties = "".join(f"\tassign {name} = {name[len('delayed_'):]};\n" for name in names)
    return match.group(0) + "\n" + ties


text, ties = re.subn(r"wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", tie_delayed, text)

# Flop outputs get a small delay. At zero delay a flop behind a clock gate samples its neighbour's new
# value, and bits are lost along a chain.
text, outputs = re.subn(r"\bbuf \((Q|Q_N), (int_fwire_IQN?)\);",
                        rf"buf #({arguments.clock_to_q_ns}) (\1, \2);", text)

if ties == 0 or outputs == 0:
    raise SystemExit(f"cell_models: {ties} delayed-net declarations and {outputs} flop outputs found")
open(arguments.output, "w").write(text)
print(f"cell_models: {ties} cells with delayed nets tied, {outputs} flop outputs delayed")
