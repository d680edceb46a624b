#!/usr/bin/env python3
import argparse

from netlist import Editor, Netlist, escaped

parser = argparse.ArgumentParser(description="Copy a netlist with one functional clock gate bypassed.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--gate", default="u_mixer.u_gate_word.u_gate")
options = parser.parse_args()

netlist = Netlist(options.netlist)
editor = Editor(netlist)
gate = netlist.instances.get(options.gate)
if gate is None or gate.cell != "sg13g2_slgcp_1":
    raise SystemExit(f"gate bypass: no clock gate {options.gate}")

# The gate keeps its pins but drives a loose net, and a buffer passes its clock input to the bank
editor.connect(gate, "GCLK", "gate_bypass_loose")
editor.add("wire gate_bypass_loose;")
editor.add(f"sg13g2_buf_1 gate_bypass_buffer (.X({escaped(gate.pins['GCLK'])}), .A({escaped(gate.pins['CLK'])}));")
print(f"gate bypass: {gate.name} no longer stops the clock of its bank")
editor.write(options.output)
