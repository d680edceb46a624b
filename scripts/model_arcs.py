#!/usr/bin/env python3
"""Arcs of a block's timing model, counted by port group."""
import argparse
import re
import sys
from collections import defaultdict

# GROUPS
GROUPS = [
    ("clocks", r"(core|afe|ring|scan)_clk"),
    ("resets", r"(core|afe|ring)_rst_n"),
    ("test_controls", r"test_mode|scan_en|test_occ_(core|afe)"),
    ("sample", r"sample_.*"),
    ("freq", r"freq_.*"),
    ("coil_in", r"coil_in_.*"),
    ("coil_out", r"coil_out_.*"),
    ("report_ready", r"report_ready"),
    ("report_out", r"report_(valid|data.*)"),
    ("ring_in", r"ring_in_.*"),
    ("ring_out", r"ring_out_.*"),
    ("scan_in_core", r"scan_in\[([0-9]|1[0-5])\]"),
    ("scan_in_afe", r"scan_in\[1[67]\]"),
    ("scan_in_ring", r"scan_in\[18\]"),
    ("scan_out_core", r"scan_out\[([0-9]|1[0-5])\]"),
    ("scan_out_afe", r"scan_out\[1[67]\]"),
    ("scan_out_ring", r"scan_out\[18\]"),
]


def group_of(pin):
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, pin):
            return name
    return None


def read_arcs(path):
    """{pin: (direction, is_clock, [(related, type)])} of the model's one cell."""
    pins = {}
    pin = None
    depth = 0
    pin_depth = None
    timing = None
    with open(path) as liberty:
        for line in liberty:
            text = line.strip()
            match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)
            if match and pin is None:
                pin = match.group(1)
                pin_depth = depth
                pins[pin] = ["", False, []]
            elif pin is not None and re.match(r"timing\s*\(\s*\)\s*\{", text):
                timing = {"related": "", "type": "combinational", "early": False}
            elif pin is not None and timing is None:
                if text.startswith("direction"):
                    pins[pin][0] = text.split(":")[1].strip(" ;")
                elif re.match(r"clock\s*:\s*true", text):
                    pins[pin][1] = True
            elif timing is not None:
                if text.startswith("related_pin"):
                    timing["related"] = text.split(":")[1].strip(' ;"')
                elif text.startswith("timing_type"):
                    timing["type"] = text.split(":")[1].strip(" ;")
                elif text.startswith("sdf_cond"):
                    timing["early"] = True
            depth += text.count("{") - text.count("}")
            if timing is not None and depth == pin_depth + 1:
                if not timing["early"]:
                    pins[pin][2].append((timing["related"], timing["type"]))
                timing = None
            if pin is not None and depth == pin_depth:
                pin = None
    if not pins:
        sys.exit(f"{path}: no pins found")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", nargs="+")
    args = parser.parse_args()
    failed = False
    for path in args.models:
        pins = read_arcs(path)
        groups = defaultdict(lambda: {"pins": 0, "arcs": defaultdict(set)})
        for pin, (direction, is_clock, arcs) in pins.items():
            name = group_of(re.sub(r"\[\d+\]$", "", pin) if not pin.startswith("scan_") else pin)
            if name is None:
                print(f"{path}: pin {pin} is in no group")
                failed = True
                continue
            groups[name]["pins"] += 1
            for related, kind in arcs:
                groups[name]["arcs"][kind.replace("_rising", "").replace("rising_edge", "clock-to-output")].add(
                    related or "-")
        print(path)
        for name, _ in GROUPS:
            entry = groups.get(name)
            if entry is None:
                print(f"  {name:14s} missing")
                failed = True
                continue
            arcs = "; ".join(f"{kind} from {', '.join(sorted(related))}"
                             for kind, related in sorted(entry["arcs"].items())) or "no arcs"
            print(f"  {name:14s} {entry['pins']:4d}  {arcs}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
