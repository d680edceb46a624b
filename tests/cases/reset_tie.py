#!/usr/bin/env python3
import argparse

from netlist import Editor, Netlist

parser = argparse.ArgumentParser(description="Copy a netlist with the reset pin of one output flop tied high.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--port", default="freq_valid")
options = parser.parse_args()

netlist = Netlist(options.netlist)
flop = netlist.flop_behind(options.port)
if flop is None:
    raise SystemExit(f"reset tie: no flop drives {options.port} through buffers")
if "RESET_B" not in flop.pins:
    raise SystemExit(f"reset tie: {flop.name} ({flop.cell}) has no reset pin")

editor = Editor(netlist)
editor.connect(flop, "RESET_B", "1'b1")
editor.write(options.output)
print(f"reset tie: {flop.name}.RESET_B, which drives {options.port}, tied high (was {flop.pins['RESET_B']})")
