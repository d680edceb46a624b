#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

DOMAIN_ROOTS = {
    "core": "u_occ_core.u_mode_mux.u_mux",
    "afe": "u_occ_afe.u_mode_mux.u_mux",
    "ring": "u_ring_clk_mux.u_mux",
}
FLOP = re.compile(r"^sg13g2_\w*df\w*$")
TWO_INPUT_GATE = re.compile(r"^sg13g2_(nand2|nor2)_\d+$")
SPARE = re.compile(r"^spare_(core|afe|ring)_(\d+)_(.+)$")

# Cells that pass the clock on, with the pin they take it from and the pin they drive
TREE_CELLS = [
    (re.compile(r"^sg13g2_(buf|dlygate)\w*$"), "A", "X"),
    (re.compile(r"^sg13g2_inv_\d+$"), "A", "Y"),
    (re.compile(r"^sg13g2_s?lgcp_\d+$"), "CLK", "GCLK"),
]
MAX_DEPTH = 32


def plain(name):
    return name.replace("\\", "")


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Components as {name: (master, x, y)} in um and nets as {name: [(instance, pin)]}."""
    components = {}
    nets = {}
    units = 1000.0
    section = None
    current = None
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                current = None
                continue
            if section == "components":
                match = placed.match(line)
                if match:
                    name, master, x, y = match.groups()
                    components[name] = (master, int(x) / units, int(y) / units)
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                current = nets.setdefault(name, [])
                text = stripped[2 + len(name) + 1:]
            elif current is not None and stripped.startswith("("):
                text = stripped
            else:
                current = None
                continue
            for cut in (" + ", ";"):
                if cut in text:
                    text = text.split(cut)[0]
                    current_done = True
                    break
            else:
                current_done = False
            current.extend(pair.findall(text))
            if current_done:
                current = None
    return components, nets


def clock_domains(components, nets):
    """The domain of every register whose clock reaches a domain root through the tree."""
    drivers = {}
    inputs = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            master = components.get(instance, ("",))[0]
            for pattern, input_pin, output_pin in TREE_CELLS:
                if pattern.match(master):
                    if pin == output_pin:
                        drivers[net] = instance
                    elif pin == input_pin:
                        inputs[instance] = net
            if pin == "X" and instance in DOMAIN_ROOTS.values():
                drivers[net] = instance
    root_domains = {root: domain for domain, root in DOMAIN_ROOTS.items()}
    missing = [root for root in root_domains if root not in components]
    if missing:
        sys.exit(f"spare distance: no domain root {', '.join(missing)} in the DEF")

    domains = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if pin != "CLK" or not FLOP.match(components.get(instance, ("",))[0]):
                continue
            step = net
            for _ in range(MAX_DEPTH):
                driver = drivers.get(step)
                if driver is None or driver in root_domains:
                    break
                step = inputs.get(driver)
            if driver in root_domains:
                domains[instance] = root_domains[driver]
    return domains


def read_used(path):
    used = set()
    if path is None:
        return used
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            used.add(line)
    return used


def nearest(point, cells):
    x, y = point
    return min(abs(x - cell_x) + abs(y - cell_y) for cell_x, cell_y in cells)


def main():
    parser = argparse.ArgumentParser(description="distance from each register to the spare groups of its domain")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF for the cell sizes")
    parser.add_argument("--used", help="spare instances already taken, one a line")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    components, nets = read_def(args.def_file)
    if not components or not nets:
        sys.exit(f"spare distance: no components or nets in {args.def_file}")

    def centre(name):
        master, x, y = components[name]
        width, height = sizes.get(master, (0.0, 0.0))
        return x + width / 2, y + height / 2

    # SPARE GROUPS
    groups = {}
    for name, (master, _, _) in components.items():
        match = SPARE.match(name)
        if not match:
            continue
        domain, group, part = match.groups()
        kind = None
        if FLOP.match(master) and part != "hold":
            kind = "flop"
        elif TWO_INPUT_GATE.match(master):
            kind = "gate"
        elif not part.startswith(("gate", "hold", "low", "high")):
            kind = "other"
        if kind:
            groups.setdefault((domain, int(group)), []).append((name, kind))

    # A group whose clock gate an ECO took has no free flop left, since its flops share that gate's enable
    used = read_used(args.used)
    spares = {name for cells in groups.values() for name, _ in cells}
    gates = {name for name in components if SPARE.match(name) and SPARE.match(name).group(3) == "gate"}
    for gate in used & gates:
        domain, group, _ = SPARE.match(gate).groups()
        used |= {name for name, kind in groups.get((domain, int(group)), []) if kind == "flop"}
    unknown = sorted(used - spares - gates)
    if unknown:
        sys.exit(f"spare distance: {len(unknown)} listed spares are no free-standing spare cell, such as {unknown[0]}")

    # REGISTERS
    domains = clock_domains(components, nets)
    registers = {domain: [] for domain in DOMAIN_ROOTS}
    for name, domain in domains.items():
        if not SPARE.match(name):
            registers[domain].append(name)

    print(f"spare distance: {Path(args.def_file).name}, {len(used)} spares taken")
    header = f"{'domain':<7} {'registers':>9} {'groups':>6}  {'kind':<15} {'groups free':>11} {'worst (um)':>10}  register"
    print(header)
    failed = False
    for domain in DOMAIN_ROOTS:
        members = sorted(registers[domain])
        domain_groups = {key: cells for key, cells in groups.items() if key[0] == domain}
        if not members or not domain_groups:
            print(f"{domain:<7} {len(members):>9} {len(domain_groups):>6}  no registers or no spare groups")
            failed = True
            continue
        # The nearest group of any kind, then the nearest that still has a free cell of the kind
        for label, kinds, taken in (("any group", {"flop", "gate", "other"}, set()), ("free flop", {"flop"}, used),
                                    ("free 2-in gate", {"gate"}, used)):
            points = []
            free_groups = 0
            for cells in domain_groups.values():
                free = [name for name, kind in cells if kind in kinds and name not in taken]
                if free:
                    free_groups += 1
                    points.extend(centre(name) for name in free)
            if not points:
                print(f"{domain:<7} {len(members):>9} {len(domain_groups):>6}  {label:<15} {0:>11} {'none':>10}")
                continue
            worst, register = max((nearest(centre(name), points), name) for name in members)
            print(f"{domain:<7} {len(members):>9} {len(domain_groups):>6}  {label:<15} {free_groups:>11} "
                  f"{worst:>10.1f}  {plain(register)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
