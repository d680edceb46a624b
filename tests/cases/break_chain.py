#!/usr/bin/env python3
import argparse

from netlist import Editor, Netlist, escaped, read_chains

parser = argparse.ArgumentParser(description="Copy a stitched netlist with one scan chain broken.")
parser.add_argument("netlist")
parser.add_argument("chains")
parser.add_argument("output")
parser.add_argument("--chain", type=int, default=5)
parser.add_argument("--mode", choices=["swap", "cut"], default="swap")
options = parser.parse_args()

netlist = Netlist(options.netlist)
domain, flops = read_chains(options.chains)[options.chain]
if len(flops) < 8:
    raise SystemExit(f"break chain: chain {options.chain} has only {len(flops)} flops")
first = netlist.instances[flops[len(flops) // 4]]
second = netlist.instances[flops[len(flops) // 2]]
editor = Editor(netlist)

if options.mode == "swap":
    # The two flops take each other's scan input, so the chain skips the flops between them
    editor.connect(first, "SCD", escaped(second.pins["SCD"]))
    editor.connect(second, "SCD", escaped(first.pins["SCD"]))
    print(f"break chain: chain {options.chain} ({domain}) skips {len(flops) // 2 - len(flops) // 4} flops")
else:
    editor.connect(first, "SCD", escaped(first.pins["Q"]))
    print(f"break chain: chain {options.chain} ({domain}) is cut at flop {len(flops) // 4}, {first.name}")

editor.write(options.output)
