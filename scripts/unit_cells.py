#!/usr/bin/env python3
import re
import sys
from collections import Counter

# Instances of a flat netlist whose names keep their unit's path, as in u_mixer.acc or u_mixer/_12_
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
skipped = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}

cells = Counter()
macros = Counter()
with open(sys.argv[1]) as netlist:
    for line in netlist:
        match = instance.match(line)
        if not match or match.group(1) in skipped:
            continue
        master, name = match.groups()
        unit = re.split(r"[./]", name.lstrip("\\"), maxsplit=1)
        unit = unit[0] if len(unit) > 1 else "(top)"
        if master.startswith("RM_"):
            macros[unit] += 1
        else:
            cells[unit] += 1

total = sum(cells.values())
print(f"{'unit':<16} {'cells':>8} {'share':>7} {'macros':>7}")
for unit, count in cells.most_common():
    print(f"{unit:<16} {count:>8} {100 * count / total:>6.1f}% {macros[unit]:>7}")
print(f"{'total':<16} {total:>8} {100.0:>6.1f}% {sum(macros.values()):>7}")
