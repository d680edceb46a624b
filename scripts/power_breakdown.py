#!/usr/bin/env python3
"""Break the sign-off power check's per-instance list down by unit and class.

usage: power_breakdown.py INSTANCES.tsv NETLIST.v [ACTIVITY.tcl]

The classes are registers (split into those behind a functional clock gate and
the rest), clock gates, the clock tree (split above and behind the gates, per
domain), logic and SRAMs. With the activity that the power check used, a
second table gives each register bank's change duty: the share of its clock's
cycles in which a bit of the bank changes, averaged over its bits. A register
that loads an equal value does not change, so this is a lower bound of the
bank's enable duty.
"""
import re
import sys
from collections import defaultdict

ROOTS = {
    "core": "u_occ_core.u_mode_mux.u_mux",
    "afe": "u_occ_afe.u_mode_mux.u_mux",
    "ring": "u_ring_clk_mux.u_mux",
}
CLOCK_HZ = {"core": 128e6, "afe": 120e6, "ring": 25e6}
OCC_GATES = ("u_occ_core.", "u_occ_afe.")


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def plain(name):
    return name.lstrip("\\").strip()


# NETLIST
def read_netlist(path):
    cells = {}
    pins = {}
    text = open(path).read()
    body = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    for match in body.finditer(text):
        cell, name, connections = match.groups()
        name = plain(name)
        cells[name] = cell
        pins[name] = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)", connections)}
    if not cells:
        fail(f"no cells read from {path}")
    return cells, pins


def is_register(cell):
    return re.match(r"sg13g2_s?df", cell) is not None


def is_gate(cell):
    return cell in ("sg13g2_slgcp_1", "sg13g2_lgcp_1")


def is_repeater(cell):
    return re.match(r"sg13g2_(buf|inv|dlygate)", cell) is not None


# CLOCK TREE
def trace_clocks(cells, pins):
    loads = defaultdict(list)
    drivers = {}
    for name, connections in pins.items():
        for pin, net in connections.items():
            if pin in ("X", "Y", "Q", "GCLK") or pin.startswith(("A_DOUT", "B_DOUT")):
                drivers[net] = name
            else:
                loads[net].append((name, pin))
    place = {}
    for domain, root in ROOTS.items():
        if root not in pins:
            fail(f"clock root {root} is not in the netlist")
        start = pins[root].get("X")
        queue = [(start, None)]
        while queue:
            net, gate = queue.pop()
            for name, pin in loads.get(net, []):
                cell = cells[name]
                if name in place:
                    continue
                if is_gate(cell) and pin == "CLK":
                    place[name] = (domain, gate)
                    if not name.startswith(OCC_GATES):
                        queue.append((pins[name]["GCLK"], name))
                elif is_repeater(cell) and pin == "A":
                    place[name] = (domain, gate)
                    queue.append((pins[name].get("X") or pins[name].get("Y"), gate))
                elif pin in ("CLK", "A_CLK", "B_CLK"):
                    place[name] = (domain, gate)
    return place


# CLASSES
def unit_of(name):
    for part in name.split(".")[:-1]:
        if part.startswith("u_"):
            return part
    return "top"


def main():
    if len(sys.argv) not in (3, 4):
        fail(__doc__.splitlines()[2])
    cells, pins = read_netlist(sys.argv[2])
    place = trace_clocks(cells, pins)

    table = defaultdict(float)
    counts = defaultdict(int)
    total = 0.0
    rows = 0
    with open(sys.argv[1]) as listing:
        head = listing.readline().rstrip("\n").split("\t")
        if head[:2] != ["instance", "cell"] or "total_w" not in head:
            fail(f"unexpected header in {sys.argv[1]}: {head}")
        column = head.index("total_w")
        for line in listing:
            fields = line.rstrip("\n").split("\t")
            name, cell, power = plain(fields[0]), fields[1], float(fields[column])
            rows += 1
            total += power
            domain, gate = place.get(name, (None, None))
            if cell.startswith("RM_IHPSG13"):
                key = ("SRAMs", unit_of(name))
            elif is_register(cell):
                key = ("registers behind gates" if gate else "registers", unit_of(name))
            elif is_gate(cell):
                key = ("clock gates", unit_of(name))
            elif domain is not None:
                key = ("clock tree behind gates" if gate else "clock tree above gates", f"{domain} tree")
            else:
                key = ("logic", unit_of(name))
            table[key] += power
            counts[key] += 1
    if rows == 0:
        fail("the instance list is empty")

    classes = ["registers", "registers behind gates", "clock gates", "clock tree above gates",
               "clock tree behind gates", "logic", "SRAMs"]
    labels = ["registers", "gated reg.", "gates", "tree", "gated tree", "logic", "SRAMs"]
    units = sorted({unit for _, unit in table})
    width = max(len(unit) for unit in units)
    print(f"Total {total * 1e3:.2f} mW over {rows} instances, in mW\n")
    border = "=" * width + " " + " ".join(["=" * 10] * (len(classes) + 1))
    print(border)
    print(f"{'unit':<{width}} " + " ".join(f"{label:>10}" for label in labels) + f" {'total':>10}")
    print(border)
    for unit in units:
        values = [table.get((c, unit), 0.0) * 1e3 for c in classes]
        print(f"{unit:<{width}} " + " ".join(f"{v:10.2f}" for v in values) + f" {sum(values):10.2f}")
    sums = [sum(table.get((c, unit), 0.0) for unit in units) * 1e3 for c in classes]
    print(f"{'all':<{width}} " + " ".join(f"{v:10.2f}" for v in sums) + f" {sum(sums):10.2f}")
    print(border)
    print()
    for c in classes:
        number = sum(counts.get((c, unit), 0) for unit in units)
        print(f"{c}: {number} instances")

    if len(sys.argv) == 4:
        print_duty(sys.argv[3], cells, pins, place)


# BANK DUTY
def print_duty(path, cells, pins, place):
    activity = {}
    for line in open(path):
        match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if match:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity:
        fail(f"no activity read from {path}")
    banks = defaultdict(list)
    missing = 0
    for name, cell in cells.items():
        if not is_register(cell) or name.startswith(OCC_GATES):
            continue
        domain, _ = place.get(name, (None, None))
        if domain is None:
            continue
        rate = activity.get(name + ".Q")
        if rate is None:
            missing += 1
            continue
        bank = re.sub(r"(\[\d+\])+", "", name.split("$")[0])
        banks[bank].append(rate / CLOCK_HZ[domain])
    rows = sorted(banks.items(), key=lambda item: -len(item[1]))
    width = max(len(bank) for bank, _ in rows)
    border = "=" * width + " ======= =========="
    print(f"\nChange duty of the register banks ({missing} registers without activity)\n")
    print(border)
    print(f"{'bank':<{width}} {'flops':>7} {'change':>10}")
    print(border)
    for bank, duties in rows:
        if len(duties) >= 8:
            print(f"{bank:<{width}} {len(duties):7d} {sum(duties) / len(duties):10.3f}")
    print(border)


main()
