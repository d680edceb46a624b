#!/usr/bin/env python3
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "cases"))
from netlist import Netlist, read_chains  # noqa: E402

DOMAINS = ["core"] * 16 + ["afe"] * 2 + ["ring"]

chains_path, netlist_path, lengths_path = sys.argv[1:4]
# Spare flops that an ECO put into the chains
chain_spares = set(sys.argv[4:])
chains = read_chains(chains_path)
netlist = Netlist(netlist_path)
errors = []

# LISTING AGAINST THE SPECIFICATION
if sorted(chains) != list(range(len(DOMAINS))):
    errors.append(f"chains listed: {sorted(chains)}, expected 0 to {len(DOMAINS) - 1}")
for index, (domain, flops) in sorted(chains.items()):
    if index < len(DOMAINS) and domain != DOMAINS[index]:
        errors.append(f"chain {index} is listed as {domain}, expected {DOMAINS[index]}")
    if not flops:
        errors.append(f"chain {index} is empty")

# LISTING AGAINST THE NETLIST
listed = [flop for _, flops in chains.values() for flop in flops]
# Spare flops for a metal-only change stay out of the chains by design, until an ECO uses one
spares = {instance.name for instance in netlist.scan_flops() if instance.name.startswith("spare_")}
for name in sorted(chain_spares - spares):
    errors.append(f"{name} is no spare scan flop of the netlist")
spares -= chain_spares
scan_flops = {instance.name for instance in netlist.scan_flops()} - spares
missing = [flop for flop in listed if flop not in scan_flops]
unlisted = scan_flops - set(listed)
if missing:
    errors.append(f"{len(missing)} listed flops are no scan flops of the netlist, first {missing[0]}")
if unlisted:
    errors.append(f"{len(unlisted)} scan flops of the netlist are in no chain, first {sorted(unlisted)[0]}")
if len(listed) != len(set(listed)):
    errors.append(f"{len(listed) - len(set(listed))} flops are listed twice")

for error in errors:
    print(f"scan chains: {error}")
if errors:
    sys.exit(1)

with open(lengths_path, "w") as lengths:
    for index, (domain, flops) in sorted(chains.items()):
        lengths.write(f"{index} {len(flops)}\n")
print(f"scan chains: {len(spares)} spare flops outside the chains"
      + (f", {', '.join(sorted(chain_spares))} in them" if chain_spares else ""))
print(f"scan chains: {len(chains)} chains, {len(listed)} flops, lengths {min(map(len, (c[1] for c in chains.values())))}"
      f" to {max(map(len, (c[1] for c in chains.values())))}")
