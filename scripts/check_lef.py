#!/usr/bin/env python3
"""Checks the hand-off LEF against the pin order of the layout, keeps TopMetal2 free and wants antenna figures
at every signal pin."""
import argparse
import re
import sys

TOLERANCE_UM = 0.005


def read_lef(path):
    """Die size, signal pins as {name: [(layer, x0, y0, x1, y1)]}, every layer named in a PIN or OBS, and the
    direction and antenna figures of each pin as {name: (direction, {keyword: [layer]})}."""
    size = None
    pins = {}
    layers = []
    pin = None
    section = None
    layer = None
    use = {}
    antenna = {}
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, section = words[1], "PIN"
                pins[pin] = []
                antenna[pin] = ("INPUT", {})
            elif words[0] == "DIRECTION" and pin:
                antenna[pin] = (words[1], antenna[pin][1])
            elif words[0].startswith("ANTENNA") and pin:
                figure = words[3] if len(words) >= 4 and words[2] == "LAYER" else ""
                antenna[pin][1].setdefault(words[0], []).append(figure)
            elif words[0] == "OBS":
                section = "OBS"
            elif words[0] == "USE" and pin:
                use[pin] = words[1]
            elif words[0] == "LAYER" and section and len(words) >= 2:
                layer = words[1]
                layers.append((section, pin if section == "PIN" else "", layer, number))
            elif words[0] == "RECT" and section == "PIN":
                pins[pin].append((layer, *map(float, words[-4:])))
            elif words[0] == "END" and len(words) >= 2 and section == "PIN" and words[1] == pin:
                pin, section = None, None
            elif words[0] == "END" and len(words) == 1 and section == "OBS":
                section = None
    if size is None:
        sys.exit(f"FAIL lef: {path} has no SIZE")
    signals = {name: shapes for name, shapes in pins.items() if use.get(name, "SIGNAL") == "SIGNAL"}
    return size, signals, layers, {name: antenna[name] for name in signals}


def read_pin_order(path):
    pins = {}
    with open(path) as listing:
        lines = listing.read().splitlines()
    if not lines or lines[0].split() != ["edge", "order", "layer", "x_um", "y_um", "port"]:
        sys.exit(f"FAIL pin_order: {path} has no header")
    for line in lines[1:]:
        words = line.split()
        if len(words) != 6:
            sys.exit(f"FAIL pin_order: unparsed line: {line}")
        edge, _, layer, x, y, name = words
        pins[name] = (edge, layer, float(x), float(y))
    return pins


def edge_of(rect, size):
    _, x0, y0, x1, y1 = rect
    width, height = size
    touching = [edge for edge, hit in (("west", x0 <= TOLERANCE_UM), ("east", x1 >= width - TOLERANCE_UM),
                                       ("south", y0 <= TOLERANCE_UM), ("north", y1 >= height - TOLERANCE_UM)) if hit]
    return touching[0] if len(touching) == 1 else "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("pin_order")
    args = parser.parse_args()

    size, pins, layers, antenna = read_lef(args.lef)
    expected = read_pin_order(args.pin_order)
    failures = []

    # NAMES
    for name in sorted(set(expected) - set(pins)):
        failures.append(f"names: {name} is in the pin order but not in the LEF")
    for name in sorted(set(pins) - set(expected)):
        failures.append(f"names: {name} is in the LEF but not in the pin order")

    # EDGE, LAYER AND POSITION
    for name in sorted(set(pins) & set(expected)):
        edge, layer, x, y = expected[name]
        shapes = pins[name]
        if len(shapes) != 1:
            failures.append(f"shape: {name} has {len(shapes)} shapes, not one")
            continue
        shape = shapes[0]
        if shape[0] != layer:
            failures.append(f"layer: {name} is on {shape[0]}, the pin order says {layer}")
        if edge_of(shape, size) != edge:
            failures.append(f"edge: {name} touches {edge_of(shape, size)}, the pin order says {edge}")
        centre = ((shape[1] + shape[3]) / 2, (shape[2] + shape[4]) / 2)
        if abs(centre[0] - x) > TOLERANCE_UM or abs(centre[1] - y) > TOLERANCE_UM:
            failures.append(f"position: {name} is at ({centre[0]:.3f}, {centre[1]:.3f}), "
                            f"the pin order says ({x:.3f}, {y:.3f})")

    # TOPMETAL2
    for section, pin, layer, number in layers:
        if layer.lower() in ("topmetal2", "tm2"):
            failures.append(f"topmetal2: {section} {pin} has a shape on {layer} (line {number})".replace("  ", " "))

    # ANTENNA FIGURES
    # Inputs need their gate area and outputs their diffusion area, and every pin the block's own metal on
    # the layer of its shape, where the top's wire lands
    wanted = {"INPUT": ["ANTENNAGATEAREA"], "OUTPUT": ["ANTENNADIFFAREA"],
              "INOUT": ["ANTENNAGATEAREA", "ANTENNADIFFAREA"]}
    for name in sorted(pins):
        direction, figures = antenna[name]
        for keyword in wanted.get(direction, []):
            if keyword not in figures:
                failures.append(f"antenna: {direction.lower()} {name} has no {keyword}")
        pin_layers = {shape[0] for shape in pins[name]}
        metal_layers = set(figures.get("ANTENNAPARTIALMETALAREA", []))
        for layer in sorted(pin_layers - metal_layers):
            failures.append(f"antenna: {name} has no ANTENNAPARTIALMETALAREA on {layer}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"LEF: {len(pins)} signal pins against {len(expected)} in the pin order, within {TOLERANCE_UM} um; "
          f"{sum(1 for entry in layers if entry[0] == 'OBS')} obstruction layers; {len(failures)} failures")
    return 1 if failures or not pins else 0


if __name__ == "__main__":
    sys.exit(main())
