#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "cases"))
from netlist import FLOP, OUTPUT_PINS, Netlist, read_chains  # noqa: E402

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl]|s?lgcp)")


def bits(register, width, value):
    return {f"{register}[{bit}]": (value >> bit) & 1 for bit in range(width)}


# GATED BANKS
# Per register the value loaded for a set enable and for a cleared one. The enable of the mixer word gate is
# reading alone. reading then reloads from !read_end, so word is loaded below 1023, and fill_pending holds
# start low, which would otherwise set reading at the first edge of a cleared pattern. The capture word gate
# opens on odd_take, which needs count[5] after the first edge as well, so count starts at 32, in_last is low
# and in_valid reloads from sample_valid, which the bench holds at 1. The core patterns also load the read
# phase, 0 with the enable set and 1 with it cleared, for the bench's buffer-read check.
GATES = {
    "core": {
        "gate": "u_mixer.u_gate_word.u_gate",
        "cone": {"u_mixer.reading"},
        "static": {"test_mode", "core_rst_n", "u_core_rst.sync"},   # the reset mux takes the port in test mode
        "values": {
            "u_mixer.reading": (1, 0),
            **{name: (value, value) for name, value in bits("u_mixer.word", 10, 0).items()},
            "u_mixer.fill_pending": (1, 1),
            "u_mixer.read_phase": (0, 1),
        },
    },
    "afe": {
        "gate": "u_capture.u_gate_word.u_gate",
        "cone": {"u_capture.in_valid", "u_capture.in_first", "u_capture.in_window", "u_capture.count[5]"},
        "static": set(),
        "values": {
            "u_capture.in_valid": (1, 1),
            "u_capture.in_first": (0, 0),
            "u_capture.in_window": (1, 0),
            "u_capture.in_last": (0, 0),
            **{name: (value, value) for name, value in bits("u_capture.count", 11, 32).items()},
        },
    },
}

parser = argparse.ArgumentParser(description="Scan positions and values that set or clear the enable of one "
                                             "gated bank per domain.")
parser.add_argument("chains")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("lengths")
parser.add_argument("--invert", action="store_true",
                    help="swap the values that differ between set and clear, for a case that must fail")
options = parser.parse_args()

netlist = Netlist(options.netlist)
chains = read_chains(options.chains)
errors = []


def register_of(instance):
    return instance.split("$", 1)[0]


# ENABLE CONE
def cone(net):
    """Registers and ports that reach a net through combinational cells."""
    registers, ports, seen, stack = set(), set(), set(), [net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        instance = netlist.source_of(net)
        if instance is None:
            ports.add(net)
        elif FLOP.match(instance.cell):
            registers.add(register_of(instance.name))
        elif SEQUENTIAL.match(instance.cell):
            errors.append(f"{instance.cell} {instance.name} in an enable cone")
        else:
            stack += [pin_net for pin, pin_net in instance.pins.items() if pin not in OUTPUT_PINS]
    return registers, ports


for domain, gate in GATES.items():
    instance = netlist.instances.get(gate["gate"])
    if instance is None or "GATE" not in instance.pins:
        errors.append(f"no clock gate {gate['gate']}")
        continue
    registers, ports = cone(instance.pins["GATE"])
    found = registers | ports
    expected = gate["cone"] | gate["static"]
    if found != expected:
        errors.append(f"{domain} gate enable from {', '.join(sorted(found))}; expected {', '.join(sorted(expected))}")

# CHAIN POSITIONS
positions = {}
for index, (chain_domain, flops) in chains.items():
    for position, flop in enumerate(flops):
        positions.setdefault(register_of(flop), []).append((index, chain_domain, position, flop))

rows = []
for domain, gate in GATES.items():
    for register, (set_value, clear_value) in gate["values"].items():
        places = positions.get(register, [])
        if len(places) != 1:
            errors.append(f"{register} is on {len(places)} chain positions, expected 1")
            continue
        index, chain_domain, position, flop = places[0]
        if chain_domain != domain:
            errors.append(f"{register} is on {chain_domain} chain {index}, expected a {domain} chain")
        if options.invert and set_value != clear_value:
            set_value, clear_value = clear_value, set_value
        rows.append(f"{domain} {index} {position} {set_value} {clear_value} {flop}")

for error in errors:
    print(f"gate pattern: {error}")
if errors:
    sys.exit(1)

with open(options.output, "w") as output:
    output.write("".join(f"{row}\n" for row in rows))
with open(options.lengths, "w") as lengths:
    lengths.write("".join(f"{index} {len(flops)}\n" for index, (_, flops) in sorted(chains.items())))
for domain, gate in GATES.items():
    loaded = [row.split() for row in rows if row.startswith(f"{domain} ")]
    print(f"gate pattern: {gate['gate']} enable from {', '.join(sorted(gate['cone']))}; {len(loaded)} registers "
          f"loaded on chains {', '.join(sorted({row[1] for row in loaded}, key=int))}"
          f"{', inverted' if options.invert else ''}")
