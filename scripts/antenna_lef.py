#!/usr/bin/env python3
"""Writes the antenna figures of every signal pin into the hand-off LEF, from the routed DEF and the kit's LEFs."""
import argparse
import re
import sys
from collections import defaultdict

METAL = re.compile(r"^(Metal\d|TopMetal\d)$")


def read_tech(path):
    """Default wire widths of the metal layers and the metal pads of each via, in um and um2."""
    widths = {}
    pads = defaultdict(lambda: defaultdict(float))
    layer = via = via_layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "WIDTH" and layer and METAL.match(layer) and layer not in widths and len(words) == 2:
                widths[layer] = float(words[1])
            elif words[0].upper() == "VIA" and len(words) >= 2:
                via, layer = words[1], None
            elif via and words[0] == "LAYER":
                via_layer = words[1]
            elif via and words[0] == "RECT" and METAL.match(via_layer or ""):
                x0, y0, x1, y1 = map(float, words[-4:])
                pads[via][via_layer] += abs(x1 - x0) * abs(y1 - y0)
            elif via and words[0] == "END" and len(words) >= 2 and words[1] == via:
                via = via_layer = None
            elif layer and words[0] == "END" and len(words) >= 2 and words[1] == layer:
                layer = None
    return widths, pads


def read_cells(paths):
    """Gate and diffusion area of every pin of every cell, the largest figure where a pin gives several."""
    gates = defaultdict(float)
    diffusions = defaultdict(float)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "ANTENNAGATEAREA" and pin:
                    gates[macro, pin] = max(gates[macro, pin], float(words[1]))
                elif words[0] == "ANTENNADIFFAREA" and pin:
                    diffusions[macro, pin] = max(diffusions[macro, pin], float(words[1]))
                elif words[0] == "END" and len(words) >= 2 and words[1] == pin:
                    pin = None
    return gates, diffusions


def sections(path):
    """Yields (section, statement) for the COMPONENTS, PINS and NETS of a DEF, one statement per ';'."""
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] == ";":
                yield section, statement
                statement = []


def unescape(name):
    return name.replace("\\", "")


def route_area(words, start, scale, widths, pads, areas):
    """Adds the metal of one net's routing, from words[start] on, to areas[layer]."""
    layer = words[start + 1]
    last = None
    index = start + 2
    while index < len(words):
        word = words[index]
        if word in ("+", ";"):
            break
        if word == "NEW":
            layer = words[index + 1]
            last = None
            index += 2
            continue
        if word == "TAPER":
            index += 1
            continue
        if word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
            continue
        if word == "RECT":
            dx0, dy0, dx1, dy1 = (float(value) for value in words[index + 2:index + 6])
            if METAL.match(layer):
                areas[layer] += abs(dx1 - dx0) * abs(dy1 - dy0) / scale ** 2
            index += 7
            continue
        if word == "VIRTUAL":
            last = None
            index += 5
            continue
        if word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = last[0] if values[0] == "*" else float(values[0])
            y = last[1] if values[1] == "*" else float(values[1])
            if last is not None and METAL.match(layer):
                width = widths[layer] * scale
                length = abs(x - last[0]) + abs(y - last[1])
                areas[layer] += (length + width) * width / scale ** 2
            last = (x, y)
            index = end + 1
            continue
        if word in pads:
            for via_layer, area in pads[word].items():
                areas[via_layer] += area
            index += 1
            continue
        raise ValueError(f"unparsed routing word {word!r}")


def read_def(path, wanted_nets, widths, pads):
    """Masters of the components, the pins with their nets and shapes, and the connections and metal of the
    pins' nets."""
    scale = 1000.0
    masters = {}
    pins = {}
    nets = {}
    port_nets = None
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
                break
    for section, words in sections(path):
        if section == "COMPONENTS":
            masters[unescape(words[1])] = words[2]
        elif section == "PINS":
            name = unescape(words[1])
            net = unescape(words[words.index("NET") + 1]) if "NET" in words else name
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            shapes = []
            for index, word in enumerate(words):
                if word == "LAYER":
                    x0, y0, x1, y1 = (float(words[index + offset]) for offset in (3, 4, 7, 8))
                    shapes.append((words[index + 1], abs(x1 - x0) * abs(y1 - y0) / scale ** 2))
            pins[name] = (net, use, shapes)
        elif section == "NETS":
            if port_nets is None:
                port_nets = wanted_nets(pins)
            name = unescape(words[1])
            if name not in port_nets:
                continue
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((unescape(words[index + 1]), words[index + 2]))
                index += 4
            areas = defaultdict(float)
            for position, word in enumerate(words):
                if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and words[position - 1] == "+":
                    route_area(words, position, scale, widths, pads, areas)
            nets[name] = (connections, areas)
    return masters, pins, nets


def figures(lef_pins, masters, pins, nets, gates, diffusions):
    """Partial metal per layer, gate area and diffusion area of every signal pin."""
    result = {}
    for name in lef_pins:
        net, use, shapes = pins[name]
        connections, areas = nets.get(net, ([], defaultdict(float)))
        metal = defaultdict(float, areas)
        for layer, area in shapes:
            metal[layer] += area
        gate = diffusion = 0.0
        for instance, pin in connections:
            if instance == "PIN":
                continue
            master = masters[instance]
            gate += gates.get((master, pin), 0.0)
            diffusion += diffusions.get((master, pin), 0.0)
        result[name] = (dict(metal), gate, diffusion)
    return result


KEPT = ("ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR", "ANTENNAPARTIALCUTAREA")


def rewrite(text, results):
    """Replaces the antenna lines of each signal pin of the abstract. The layout tool's cumulative ratios and
    cut areas are kept, because this script does not work them out."""
    lines = text.splitlines()
    out = []
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^  PIN (\S+)$", line)
        if not match or match.group(1) not in results:
            out.append(line)
            index += 1
            continue
        name = match.group(1)
        end = lines.index(f"  END {name}", index)
        block = lines[index + 1:end]
        port = next(number for number, text in enumerate(block) if text.strip() == "PORT")
        head = [text for text in block[:port] if not text.strip().startswith("ANTENNA")]
        kept = [text for text in block[:port] if text.strip().split()[0] in KEPT]
        pin_layer = next(text.split()[1] for text in block[port:] if text.strip().startswith("LAYER"))
        metal, gate, diffusion = results[name]
        antenna = [f"    ANTENNAPARTIALMETALAREA {area:.4f} LAYER {layer} ;"
                   for layer, area in sorted(metal.items()) if area > 0]
        if diffusion > 0:
            antenna.append(f"    ANTENNADIFFAREA {diffusion:.4f} LAYER {pin_layer} ;")
        if gate > 0:
            antenna.append("    ANTENNAMODEL OXIDE1 ;")
            antenna.append(f"    ANTENNAGATEAREA {gate:.4f} LAYER {pin_layer} ;")
            antenna.extend(kept)
        out.append(line)
        out.extend(head)
        out.extend(antenna)
        out.extend(block[port:])
        index = end
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", help="LEF from write_abstract_lef")
    parser.add_argument("def_file", help="routed DEF of the same layout")
    parser.add_argument("output", help="LEF to write")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--cells", nargs="+", required=True, help="cell and SRAM LEFs")
    parser.add_argument("--table", help="figures of every pin, for the record")
    args = parser.parse_args()

    text = open(args.abstract).read()
    lef_pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        use = re.search(r"^\s*USE (\w+)", body, re.M)
        direction = re.search(r"^\s*DIRECTION (\w+)", body, re.M)
        if use is None or use.group(1) == "SIGNAL":
            lef_pins[name] = direction.group(1) if direction else "INPUT"

    widths, pads = read_tech(args.tech)
    gates, diffusions = read_cells(args.cells)

    def wanted_nets(pins):
        return {pins[name][0] for name in lef_pins if name in pins}

    masters, pins, nets = read_def(args.def_file, wanted_nets, widths, pads)
    missing = sorted(set(lef_pins) - set(pins))
    if missing:
        sys.exit(f"antenna: {len(missing)} LEF pins are not in the DEF, such as {missing[0]}")
    results = figures(lef_pins, masters, pins, nets, gates, diffusions)

    open(args.output, "w").write(rewrite(text, results))

    no_gate = [name for name, direction in lef_pins.items() if direction == "INPUT" and results[name][1] == 0]
    no_diffusion = [name for name, direction in lef_pins.items() if direction == "OUTPUT" and results[name][2] == 0]
    if args.table:
        with open(args.table, "w") as table:
            table.write(f"{'pin':<28} {'direction':<9} {'gate_um2':>9} {'diff_um2':>9}  metal_um2\n")
            for name in sorted(results):
                metal, gate, diffusion = results[name]
                layers = " ".join(f"{layer}={area:.3f}" for layer, area in sorted(metal.items()))
                table.write(f"{name:<28} {lef_pins[name]:<9} {gate:9.4f} {diffusion:9.4f}  {layers}\n")
    print(f"antenna: {len(results)} signal pins, {len(no_gate)} inputs without a gate, "
          f"{len(no_diffusion)} outputs without a driver")
    return 1 if no_gate or no_diffusion else 0


if __name__ == "__main__":
    sys.exit(main())
