#!/usr/bin/env python3
import argparse

from netlist import Editor, Netlist, escaped

parser = argparse.ArgumentParser(description="Copy a netlist with one on-chip clock controller damaged.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--domain", choices=["core", "afe"], default="core")
parser.add_argument("--fault", choices=["pulses", "select", "latch"], default="pulses")
options = parser.parse_args()

netlist = Netlist(options.netlist)
editor = Editor(netlist)
prefix = f"u_occ_{options.domain}."


def find(name):
    matches = [instance for instance in netlist.instances.values()
               if instance.name.startswith(prefix + name)]
    if len(matches) != 1:
        raise SystemExit(f"occ fault: {len(matches)} instances named {prefix + name}*")
    return matches[0]


if options.fault == "pulses":
    # The gate enable sees count[1] & count[0] in place of count[1], so it
    # stays open for counts 0 to 2: three capture pulses
    high = find("count[1]").pins["Q"]
    low = find("count[0]").pins["Q"]
    enable = find("u_gate.u_gate").pins["GATE"]
    logic = netlist.source_of(enable)
    if logic is None:
        raise SystemExit(f"occ fault: nothing drives the gate enable {enable}")
    pins = [pin for pin, net in logic.pins.items() if net == high]
    if len(pins) != 1:
        raise SystemExit(f"occ fault: {logic.name} ({logic.cell}) does not read {high} once")
    editor.connect(logic, pins[0], "occ_fault_count")
    editor.add("wire occ_fault_count;")
    editor.add(f"sg13g2_and2_1 occ_fault_and (.X(occ_fault_count), .A({escaped(high)}), .B({escaped(low)}));")
    print(f"occ fault: {logic.name}.{pins[0]} reads count[1] & count[0] of {prefix[:-1]}")
elif options.fault == "latch":
    # An AND gate takes the place of the latch-based gate, so the enable
    # falling just after a clock edge cuts that pulse short
    gate = find("u_gate.u_gate")
    editor.replace(gate, f"sg13g2_and2_1 occ_fault_and (.X({escaped(gate.pins['GCLK'])}), "
                         f".A({escaped(gate.pins['CLK'])}), .B({escaped(gate.pins['GATE'])}))")
    print(f"occ fault: {gate.name} is an AND gate")
else:
    # Every pin on the select port joins test_mode, which is high in capture
    port = f"test_occ_{options.domain}"
    readers = [(instance, pin) for instance in netlist.instances.values()
               for pin, net in instance.pins.items() if net == port]
    if not readers:
        raise SystemExit(f"occ fault: no cell reads {port}")
    for instance, pin in readers:
        editor.connect(instance, pin, "test_mode")
    print(f"occ fault: {len(readers)} pins moved from {port} to test_mode")

editor.write(options.output)
