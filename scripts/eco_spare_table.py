#!/usr/bin/env python3
"""Spare cells that an ECO used, with their group and the distance to the logic that each joins.

usage: eco_spare_table.py ECO_DEF SPARES_USED

For each spare cell the nets on its pins are read from the DEF, ties left out, and the distance is
taken from the cell's centre to the centres of the other cells on those nets that are not spare cells
(Manhattan, um). The table gives the nearest and the farthest.
"""
import re
import sys

ESCAPE = re.compile(r"\\(.)")


def plain(name):
    return ESCAPE.sub(r"\1", name)


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        sys.exit(f"eco_spare_table: no {name} section")
    return text[start:end]


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as source:
            for match in re.finditer(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", source.read(), re.S):
                sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def_path, used_path, *lef_paths = sys.argv[1:]
with open(def_path) as source:
    text = source.read()
with open(used_path) as source:
    used = [line.strip() for line in source if line.strip()]
if not used:
    sys.exit("eco_spare_table: no spare cells listed")
sizes = cell_sizes(lef_paths)

# Cell centres
centres = {}
masters = {}
for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                         section(text, "COMPONENTS"), re.M):
    name, master = plain(match.group(1)), match.group(2)
    width, height = sizes.get(master, (0.0, 0.0))
    centres[name] = (int(match.group(3)) / 1000 + width / 2, int(match.group(4)) / 1000 + height / 2)
    masters[name] = master

# Nets of the used cells
wanted = set(used)
nets_of = {name: [] for name in used}
for match in re.finditer(r"^    - (\S+) (.*?)(?:\+|;)", section(text, "NETS"), re.M | re.S):
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
    cells = [plain(cell) for cell, _ in pins]
    if wanted.isdisjoint(cells):
        continue
    net = plain(match.group(1))
    for cell, pin in pins:
        cell = plain(cell)
        if cell in wanted:
            nets_of[cell].append((pin, net, [other for other in cells if not other.startswith("spare_")]))

print(f"{'cell':28s} {'kind':16s} {'group':14s} {'nearest':>8s} {'farthest':>8s}  joins")
for name in used:
    if name not in centres:
        sys.exit(f"eco_spare_table: {name} is not in the DEF")
    group = re.match(r"(spare_[a-z]+_\d+)_", name)
    if not group:
        sys.exit(f"eco_spare_table: {name} is no spare cell")
    x, y = centres[name]
    distances = []
    joins = []
    for pin, net, others in nets_of[name]:
        if re.search(r"_(low|high)_\d+_net$", net):
            continue
        joins.append(f"{pin}={net}")
        distances += [abs(centres[other][0] - x) + abs(centres[other][1] - y) for other in others]
    nearest = f"{min(distances):.0f}" if distances else "-"
    farthest = f"{max(distances):.0f}" if distances else "-"
    print(f"{name:28s} {masters[name]:16s} {group.group(1):14s} {nearest:>8s} {farthest:>8s}  {' '.join(joins)}")
