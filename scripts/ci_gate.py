#!/usr/bin/env python3
"""Hold the routed layout's own reports to zero router violations, zero
antenna violations, no global-route overflow and no negative slack, except
where tb/pending lists the miss under its flow key."""
import re
import sys
from pathlib import Path

import argparse

parser = argparse.ArgumentParser()
parser.add_argument("layout", nargs="?", default="build/layout")
parser.add_argument("--final", default="final_summary.rpt", help="report with the slack lines")
parser.add_argument("--route", default="repair_summary.rpt", help="report with the router and antenna lines")
parser.add_argument("--global-stages", nargs="*", default=["global_route_summary.rpt", "global_route_repaired_summary.rpt"],
                    help="reports with the global-route overflow line; none for an ECO")
arguments = parser.parse_args()
layout = Path(arguments.layout)
pending_file = Path("tb/pending")
pending = set()
if pending_file.exists():
    for line in pending_file.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            pending.add(line.split()[0])

failures = []
checked = 0


def read(name):
    path = layout / name
    if not path.exists():
        failures.append(f"missing report {path}")
        return ""
    return path.read_text()


# SLACK
final = read(arguments.final)
slack_lines = re.findall(r"^(setup|hold)\s+(\S+)\s+wns\s+(\S+)\s+tns\s+(\S+)", final, re.M)
if final and not slack_lines:
    failures.append(f"{arguments.final} has no slack lines")
for check, corner, wns, tns in slack_lines:
    checked += 1
    key = f"flow_{check}_{corner}"
    if float(wns) < 0 and key not in pending:
        failures.append(f"{check} at {corner}: WNS {wns} ns, TNS {tns} ns")
    print(f"{check:5} {corner:12} wns {wns:>8} tns {tns:>9}")

# ROUTER AND ANTENNAS
route = read(arguments.route)
for label, key in (("router violations", "flow_router_drc"), ("antenna violations", "flow_antenna")):
    match = re.search(rf"^{label} (\d+)", route, re.M)
    if route and not match:
        failures.append(f"{arguments.route} has no '{label}' line")
        continue
    if match:
        checked += 1
        count = int(match.group(1))
        print(f"{label}: {count}")
        if count and key not in pending:
            failures.append(f"{label}: {count}")

# GLOBAL ROUTE
for stage in arguments.global_stages:
    text = read(stage)
    match = re.search(r"^global route overflow (\d+)", text, re.M)
    if text and not match:
        failures.append(f"{stage} has no overflow line")
    elif match:
        checked += 1
        print(f"{stage}: overflow {match.group(1)}")
        if int(match.group(1)):
            failures.append(f"{stage}: overflow {match.group(1)}")

for failure in failures:
    print(f"FAIL {failure}")
print(f"{'PASS' if not failures else 'FAIL'}: {checked} figures read, {len(failures)} failures")
sys.exit(1 if failures else 0)
