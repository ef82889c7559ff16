import re
import sys
from collections import Counter

masters = Counter()
for line in open(sys.argv[1]):
    match = re.match(r"\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(", line)
    if match:
        masters[match.group(1)] += 1

# cells counted as the plan counts them: no buffers and no ties
buffers = sum(count for name, count in masters.items() if re.match(r"sg13g2_buf_\d+$", name))
ties = masters["sg13g2_tiehi"] + masters["sg13g2_tielo"]
macros = sum(count for name, count in masters.items() if name.startswith("RM_"))
flops = sum(count for name, count in masters.items() if re.match(r"sg13g2_s?df", name))
gates = sum(count for name, count in masters.items() if name.startswith("sg13g2_slgcp") or name.startswith("sg13g2_lgcp"))
cells = sum(masters.values()) - buffers - ties - macros
print(f"cells {cells}")
print(f"flops {flops}")
print(f"clock_gates {gates}")
print(f"buffers {buffers}")
print(f"ties {ties}")
print(f"macros {macros}")
if cells == 0 or macros != 6:
    sys.exit(f"unexpected netlist: {cells} cells, {macros} macros")
