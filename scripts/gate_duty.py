#!/usr/bin/env python3
"""Tabulate each clock gate's enable duty from the workload run.

usage: gate_duty.py SIM.log NETLIST.v

SIM.log holds the probe's lines 'DUTY <path> <open cycles> <cycles>'. The
netlist gives the registers behind each gate (the synthesized netlist, before
the tree stands). The last table weights the duty by register count per unit.
"""
import re
import sys
from collections import defaultdict


def fail(message):
    sys.exit(f"gate_duty: {message}")


if len(sys.argv) != 3:
    fail("usage: gate_duty.py SIM.log NETLIST.v")

duty = {}
for line in open(sys.argv[1]):
    match = re.match(r"\s*DUTY\s+(\S+)\s+(\d+)\s+(\d+)", line)
    if match:
        path, open_cycles, cycles = match.groups()
        instance = re.sub(r"^.*?\.dut\.", "", path).removesuffix(".u_duty_probe")
        if int(cycles) == 0:
            fail(f"{instance} saw no clock")
        duty[instance] = int(open_cycles) / int(cycles)
if not duty:
    fail(f"no DUTY line in {sys.argv[1]}")

# REGISTERS BEHIND EACH GATE
text = open(sys.argv[2]).read()
cell = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
gate_output = {}
clock_loads = defaultdict(int)
for match in cell.finditer(text):
    master, name, connections = match.groups()
    name = name.lstrip("\\")
    pins = dict((pin, net.lstrip("\\").strip()) for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)", connections))
    if master == "sg13g2_slgcp_1":
        gate_output[name.removesuffix(".u_gate")] = pins.get("GCLK")
    elif re.match(r"sg13g2_s?df", master) and "CLK" in pins:
        clock_loads[pins["CLK"]] += 1
if not gate_output:
    fail(f"no clock gate in {sys.argv[2]}")

missing = sorted(set(gate_output) - set(duty))
if missing:
    fail(f"{len(missing)} gates of the netlist have no duty, the first {missing[0]}")

rows = []
for gate, net in gate_output.items():
    rows.append((gate, clock_loads.get(net, 0), duty[gate]))
rows.sort(key=lambda row: (row[0].split(".")[0], -row[1]))

width = max(len(row[0]) for row in rows)
border = "=" * width + " ======= ======"
print(border)
print(f"{'gate':<{width}} {'flops':>7} {'duty':>6}")
print(border)
for gate, flops, share in rows:
    print(f"{gate:<{width}} {flops:7d} {share:6.3f}")
print(border)

units = defaultdict(lambda: [0, 0.0])
for gate, flops, share in rows:
    if gate.startswith("u_occ_"):
        continue
    unit = gate.split(".")[0]
    units[unit][0] += flops
    units[unit][1] += flops * share
print()
print("=============== ======= ========= ======")
print("unit            flops   gates'    duty")
print("                gated   open flops")
print("=============== ======= ========= ======")
for unit, (flops, weighted) in sorted(units.items()):
    print(f"{unit:<15} {flops:7d} {weighted:9.1f} {weighted / flops if flops else 0:6.3f}")
total = sum(value[0] for value in units.values())
weighted = sum(value[1] for value in units.values())
print(f"{'all':<15} {total:7d} {weighted:9.1f} {weighted / total:6.3f}")
print("=============== ======= ========= ======")
