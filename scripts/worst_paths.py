#!/usr/bin/env python3
"""Quote the worst setup and hold paths of a sign-off run, mode by mode.

usage: worst_paths.py TIMING_DIR [SETUP_COUNT]

TIMING_DIR is the sign-off run's timing folder (MODE/CORNER/setup.rpt and
hold.rpt). For each mode, the worst setup paths at the slow corner and the
worst hold path at the fast corner are listed with their start, end and
slack, and the delay split into launch clock, data path and capture clock.
"""
import re
import sys
from pathlib import Path

SETUP_CORNER = "slow_1p08V_125C"
HOLD_CORNER = "fast_1p32V_m40C"
ROW = re.compile(r"^\s*(?:\d+\s+)?(?:[-\d.]+\s+)?(?:[-\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)(?:\s+\((\S+)\))?")


def fail(message):
    sys.exit(f"worst_paths: {message}")


def read_paths(path):
    if not path.exists():
        fail(f"missing report {path}")
    text = path.read_text()
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        group = re.search(r"Path Group: (\S+)", block)
        slack = re.search(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block)
        arrival = re.search(r"(-?[\d.]+)\s+data arrival time", block)
        if not (slack and arrival):
            fail(f"unparsed path from {start} in {path}")
        launch_part, capture_part = block.split("data arrival time", 1)
        rows = [ROW.match(line) for line in launch_part.splitlines()]
        rows = [row for row in rows if row]
        start_time = None
        cells = []
        for row in rows:
            delay, time, pin, cell = float(row.group(1)), float(row.group(2)), row.group(3), row.group(4)
            if start_time is None and (pin.startswith(start + "/") or pin == start):
                start_time = time
                continue
            if start_time is not None and cell:
                cells.append((delay, cell))
        if start_time is None:
            start_time = rows[0] and float(rows[0].group(2)) if rows else 0.0
        capture_rows = [ROW.match(line) for line in capture_part.split("data required time")[0].splitlines()]
        capture_rows = [row for row in capture_rows if row]
        edge = re.search(r"(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((?:rise|fall) edge\)", capture_part)
        capture_latency = None
        if capture_rows and edge:
            capture_latency = float(capture_rows[-1].group(2)) - float(edge.group(2))
        largest = max(cells, default=(0.0, "-"))
        paths.append({
            "start": start, "end": end, "group": group.group(1) if group else "-",
            "slack": float(slack.group(1)), "launch": start_time,
            "data": float(arrival.group(1)) - start_time, "stages": len(cells),
            "largest": largest, "capture": capture_latency,
        })
    if not paths:
        fail(f"no path in {path}")
    return sorted(paths, key=lambda entry: entry["slack"])


def show(kind, entry):
    capture = "-" if entry["capture"] is None else f"{entry['capture']:.3f}"
    print(f"  {kind:5} {entry['slack']:+.3f} ns  {entry['start']} -> {entry['end']} ({entry['group']})")
    print(f"        launch clock {entry['launch']:.3f}, data {entry['data']:.3f} in {entry['stages']} stages "
          f"(largest {entry['largest'][0]:.3f} {entry['largest'][1]}), capture clock {capture}")


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: worst_paths.py TIMING_DIR [SETUP_COUNT]")
    folder = Path(sys.argv[1])
    count = int(sys.argv[2]) if len(sys.argv) == 3 else 3
    modes = sorted(entry.name for entry in folder.iterdir() if entry.is_dir())
    if not modes:
        fail(f"no mode folders in {folder}")
    for mode in modes:
        print(f"{mode}: setup at {SETUP_CORNER}, hold at {HOLD_CORNER}")
        for entry in read_paths(folder / mode / SETUP_CORNER / "setup.rpt")[:count]:
            show("setup", entry)
        show("hold", read_paths(folder / mode / HOLD_CORNER / "hold.rpt")[0])


main()
