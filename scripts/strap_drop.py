#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

LAYER = "TopMetal1"
RAIL_USES = ("POWER", "GROUND")

NET_START = re.compile(r"^\s*-\s+(\S+)")
NET_USE = re.compile(r"\+\s+USE\s+(\w+)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
WIRE = re.compile(r"^\s*(?:\+\s+(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|NEW)\s+(\S+)\s+(\d+)"
                  r"((?:\s+\+\s+(?:SHAPE|STYLE|MASK)\s+\S+)*)\s+((?:\(\s*[-\d*\s]+\)\s*)+)([^\s;()]+)?\s*;?\s*$")
RECT = re.compile(r"^\s*\+\s+RECT\s+(\S+)(?:\s+\+\s+MASK\s+\d+)?\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*){2});?\s*$")


def fail(message):
    sys.exit(f"strap drop: FAIL {message}")


def default_lef():
    candidates = []
    if os.environ.get("FLOW_HOME"):
        candidates.append(Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
    if os.environ.get("PDK_ROOT"):
        candidates.append(Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")
    for path in candidates:
        if path.is_file():
            return path
    fail("no technology LEF under $FLOW_HOME or $PDK_ROOT, give one with --lef")


def sheet_resistance(lef_path, layer):
    inside = False
    for number, line in enumerate(Path(lef_path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if words[:2] == ["LAYER", layer]:
            inside = True
        elif inside and words[:2] == ["END", layer]:
            break
        elif inside and words[:2] == ["RESISTANCE", "RPERSQ"]:
            try:
                return float(words[2])
            except (IndexError, ValueError):
                fail(f"{lef_path} line {number}: cannot read '{line.strip()}'")
    fail(f"{lef_path}: no RESISTANCE RPERSQ in LAYER {layer}")


def points(text, units, line_number, line):
    """The points of a path in um, with * taking the coordinate of the point before."""
    result = []
    for x, y in POINT.findall(text):
        if (x == "*" or y == "*") and not result:
            fail(f"line {line_number}: a path starts with *: '{line.strip()}'")
        x = result[-1][0] if x == "*" else int(x) / units
        y = result[-1][1] if y == "*" else int(y) / units
        result.append((x, y))
    return result


def read_special_nets(def_path, layer):
    """Supply nets as {name: (use, [(x0, y0, x1, y1, width)])} of the layer's stripes, in um."""
    units = None
    nets = {}
    ignored = 0
    section = False
    name = None
    with open(def_path) as handle:
        for number, line in enumerate(handle, 1):
            if not section:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    try:
                        units = float(line.split()[3])
                    except (IndexError, ValueError):
                        fail(f"line {number}: cannot read '{line.strip()}'")
                elif line.startswith("SPECIALNETS"):
                    if units is None:
                        fail(f"line {number}: SPECIALNETS comes before any UNITS DISTANCE MICRONS")
                    section = True
                continue
            if line.startswith("END SPECIALNETS"):
                break

            start = NET_START.match(line)
            if start:
                name = start.group(1)
                nets[name] = [None, []]
            use = NET_USE.search(line)
            if use and name:
                nets[name][0] = use.group(1)
            if layer not in line.split():
                continue
            if name is None:
                fail(f"line {number}: {layer} outside a net: '{line.strip()}'")

            # WIRES, VIAS AND RECTANGLES
            wire = WIRE.match(line)
            rect = RECT.match(line)
            if wire and wire.group(1) == layer:
                width = int(wire.group(2)) / units
                shape = re.search(r"\+\s+SHAPE\s+(\S+)", wire.group(3))
                path = points(wire.group(4), units, number, line)
                if wire.group(5) and len(path) == 1:
                    continue
                if wire.group(5) or len(path) < 2:
                    fail(f"line {number}: cannot read '{line.strip()}'")
                if shape and shape.group(1) != "STRIPE":
                    ignored += 1
                    continue
                for (x0, y0), (x1, y1) in zip(path, path[1:]):
                    if x0 != x1 and y0 != y1:
                        fail(f"line {number}: a diagonal path: '{line.strip()}'")
                    nets[name][1].append((x0, y0, x1, y1, width))
            elif rect and rect.group(1) == layer:
                (x0, y0), (x1, y1) = points(rect.group(2), units, number, line)
                x0, x1 = sorted((x0, x1))
                y0, y1 = sorted((y0, y1))
                if x1 - x0 <= y1 - y0:
                    middle = (x0 + x1) / 2
                    nets[name][1].append((middle, y0, middle, y1, x1 - x0))
                else:
                    middle = (y0 + y1) / 2
                    nets[name][1].append((x0, middle, x1, middle, y1 - y0))
            else:
                fail(f"line {number}: cannot read '{line.strip()}'")
    if not section:
        fail(f"{def_path}: no SPECIALNETS section")
    return {net: (use, pieces) for net, (use, pieces) in nets.items()}, ignored


def straps(pieces):
    """Pieces on one centre line with one width that touch are joined into one strap."""
    lines = {}
    for x0, y0, x1, y1, width in pieces:
        if x0 == x1:
            lines.setdefault(("upright", x0, width), []).append(tuple(sorted((y0, y1))))
        else:
            lines.setdefault(("level", y0, width), []).append(tuple(sorted((x0, x1))))
    result = []
    for (direction, place, width), spans in lines.items():
        spans.sort()
        start, end = spans[0]
        for low, high in spans[1:]:
            if low <= end:
                end = max(end, high)
            else:
                result.append((direction, place, width, end - start))
                start, end = low, high
        result.append((direction, place, width, end - start))
    return [strap for strap in result if strap[3] > 0]


def worst_drop(current, length, width, sheet, pitch=None, end_gap=None):
    """Worst drop in V of a strap whose current is spread evenly along it.

    Fed from one end, the far end drops I R / 2. Between two crossings a span s drops j r s^2 / 8 at its
    middle, and an end beyond the last crossing, g long, drops j r g^2 / 2 at its tip.
    """
    per_length = current / length
    resistance = sheet / width
    if pitch is None:
        return per_length * resistance * length ** 2 / 2
    span = min(pitch, length)
    gap = min(end_gap, length)
    return per_length * resistance * max(span ** 2 / 8, gap ** 2 / 2)


def main():
    parser = argparse.ArgumentParser(
        description=f"worst static drop along the {LAYER} supply straps of a DEF, fed by crossings at a pitch "
                    "and from one end, with the current spread evenly over the straps and along each strap")
    parser.add_argument("def_file")
    parser.add_argument("--lef", type=Path, help="technology LEF with the layer's RESISTANCE RPERSQ")
    parser.add_argument("--pitch", type=float, action="append",
                        help="crossing pitch in um along each strap, can be given more than once (default 100)")
    parser.add_argument("--end-gap", type=float,
                        help="longest distance in um from a strap end to its nearest crossing (default half the pitch)")
    parser.add_argument("--power-mw", type=float, default=42.3)
    parser.add_argument("--supply-v", type=float, default=1.2)
    args = parser.parse_args()
    pitches = args.pitch or [100.0]
    if min(pitches) <= 0 or args.power_mw <= 0 or args.supply_v <= 0:
        parser.error("pitch, power and supply must be above 0")
    if args.end_gap is not None and args.end_gap < 0:
        parser.error("the end gap cannot be below 0")

    lef = args.lef or default_lef()
    if not lef.is_file():
        fail(f"no technology LEF {lef}")
    sheet = sheet_resistance(lef, LAYER)
    nets, ignored = read_special_nets(args.def_file, LAYER)

    # RAILS
    rails = []
    for net, (use, pieces) in nets.items():
        if use not in RAIL_USES:
            continue
        found = straps(pieces)
        if not found:
            fail(f"{args.def_file}: no {LAYER} straps on the {use.lower()} net {net}")
        directions = {strap[0] for strap in found}
        if len(directions) > 1:
            fail(f"{args.def_file}: {net} has both upright and level {LAYER} straps")
        rails.append((net, use, found))
    for use in RAIL_USES:
        if use not in {rail[1] for rail in rails}:
            fail(f"{args.def_file}: no special net with USE {use}")

    # DROPS
    total = args.power_mw / 1000 / args.supply_v
    supply_mv = args.supply_v * 1000
    print(f"strap drop: {args.def_file}")
    print(f"{LAYER} {sheet} ohm/sq from {lef}")
    print(f"{args.power_mw} mW at {args.supply_v} V: {total * 1000:.2f} mA in each rail, spread evenly over "
          f"its straps and along each strap")
    if ignored:
        print(f"{ignored} {LAYER} shapes other than stripes left out")
    print(f"{'rail':<6} {'straps':>6} {'width um':>8} {'length um':>9} {'strap ohm':>9} {'mA/strap':>8}  "
          f"{'feed':<30} {'drop mV':>8} {'% supply':>9}")
    for net, use, found in rails:
        current = total / len(found)
        widths = {strap[2] for strap in found}
        longest = max(found, key=lambda strap: strap[3] / strap[2])
        direction, _, width, length = longest
        resistance = sheet * length / width
        width_text = f"{width:g}" if len(widths) == 1 else f"{min(widths):g}-{max(widths):g}"
        feeds = []
        for pitch in pitches:
            gap = pitch / 2 if args.end_gap is None else args.end_gap
            label = f"crossings {pitch:g} um, ends {gap:g} um"
            feeds.append((label, max(worst_drop(current, strap[3], strap[2], sheet, pitch, gap) for strap in found)))
        feeds.append(("one end", max(worst_drop(current, strap[3], strap[2], sheet) for strap in found)))
        for label, drop in feeds:
            print(f"{net:<6} {len(found):>6} {width_text:>8} {length:>9.2f} {resistance:>9.2f} {current * 1000:>8.3f}  "
                  f"{label:<30} {drop * 1000:>8.3f} {drop * 1000 / supply_mv * 100:>8.4f}%")


if __name__ == "__main__":
    main()
