#!/usr/bin/env python3
import argparse
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from concurrent.futures import ProcessPoolExecutor

import klayout.db as kdb

BELOW = "below Metal1"
WIRING = "wiring"
TEXT = "text"
CLASS_ORDER = [BELOW, WIRING, TEXT]
WIRING_NAME = re.compile(r"(Top)?(Metal|Via)\d$")
TEXT_PURPOSES = {"pin", "text", "label"}
ORIENTATIONS = ["r0", "r90", "r180", "r270", "m0", "m45", "m90", "m135"]
EXAMPLES = 3
LOADED = None


def layer_names(properties_file):
    names = {}
    for properties in ElementTree.parse(properties_file).getroot().iter("properties"):
        name = properties.findtext("name")
        source = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
        if name and source:
            names.setdefault((int(source.group(1)), int(source.group(2))), name.strip())
    if not names:
        raise ValueError(f"no layers in {properties_file}")
    return names


def layer_class(name, polygons, texts):
    base, _, purpose = name.partition(".")
    if WIRING_NAME.match(base):
        return WIRING
    if purpose in TEXT_PURPOSES or base == "TEXT" or (texts and not polygons):
        return TEXT
    return BELOW


def read(path, top_name):
    if not os.path.isfile(path):
        raise ValueError(f"{path} does not exist")
    layout = kdb.Layout()
    layout.read(path)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise ValueError(f"no cell {top_name} in {path}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise ValueError(f"{len(tops)} top cells in {path}")
        top = tops[0]
    if top.bbox().empty():
        raise ValueError(f"{top.name} in {path} is empty")
    return layout, top


def point(layout, x, y):
    return f"({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) um"


def has_texts(layout, index):
    return any(next(iter(cell.shapes(index).each(kdb.Shapes.STexts)), None) is not None
               for cell in layout.each_cell())


def compare_layer(number):
    (old_layout, old_top), (new_layout, new_top) = LOADED
    info = kdb.LayerInfo(*number)
    old_index, new_index = old_layout.layer(info), new_layout.layer(info)
    store = kdb.DeepShapeStore()

    # MERGED POLYGONS
    old_region = kdb.Region(old_top.begin_shapes_rec(old_index), store)
    new_region = kdb.Region(new_top.begin_shapes_rec(new_index), store)
    polygons = [old_region.count(), new_region.count()]
    difference = old_region ^ new_region
    examples = []
    differing = 0
    if not difference.is_empty():
        # The deep XOR can leave one piece split across cells, so the count is taken flat
        difference.flatten()
        difference = difference.merged()
        differing = difference.count()
        for polygon in list(difference.each())[:EXAMPLES]:
            box = polygon.bbox()
            examples.append(f"XOR polygon at {point(old_layout, box.left, box.bottom)}")

    # TEXTS
    # Texts are compared by position only, as small squares in a second XOR, because a flat walk through
    # the few million texts of the cells takes minutes
    text_counts = [0, 0]
    if has_texts(old_layout, old_index) or has_texts(new_layout, new_index):
        old_texts = kdb.Texts(old_top.begin_shapes_rec(old_index), store)
        new_texts = kdb.Texts(new_top.begin_shapes_rec(new_index), store)
        text_counts = [old_texts.count(), new_texts.count()]
        moved = old_texts.polygons(1) ^ new_texts.polygons(1)
        if not moved.is_empty():
            moved.flatten()
            moved = moved.merged()
            differing += moved.count()
            for polygon in list(moved.each())[:EXAMPLES]:
                center = polygon.bbox().center()
                examples.append(f"text at {point(old_layout, center.x, center.y)}")

    return number, polygons, text_counts, differing, examples


def placements(layout, top, below_layers):
    # Only cells with geometry below Metal1 count, so that the router's via cells can change
    indexes = [layout.find_layer(info) for info in below_layers]
    indexes = [index for index in indexes if index is not None]
    below_cells = {cell.cell_index() for cell in layout.each_cell()
                   if any(not cell.bbox(index).empty() for index in indexes)}
    found = Counter()
    for instance in top.each_inst():
        if instance.cell_index not in below_cells:
            continue
        trans = instance.cplx_trans
        array = (instance.a.x, instance.a.y, instance.b.x, instance.b.y, instance.na, instance.nb) \
            if instance.is_regular_array() else ()
        found[(instance.cell.name, trans.rot(), trans.mag, trans.disp.x, trans.disp.y, array)] += 1
    return found


def describe_placement(layout, key):
    name, rotation, magnification, x, y, array = key
    text = f"{name} {ORIENTATIONS[rotation]} {point(layout, x, y)}"
    if magnification != 1:
        text += f" magnified {magnification:g}"
    if array:
        text += f" array {array}"
    return text


def write_table(rows, path):
    head = ["layer", "gds", "class", "old shapes", "new shapes", "differing"]
    widths = [max(len(row[column]) for row in [head] + rows) for column in range(len(head))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(head, widths)), rule]
    for row in rows:
        cells = [cell.ljust(width) if column < 3 else cell.rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append(" ".join(cells))
    lines.append(rule)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if path:
        with open(path, "w") as table:
            table.write(text)


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer on the merged geometry "
                                                 "of the top cell, and fail if a layer below Metal1 differs.")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top")
    parser.add_argument("--table", help="also write the table to this file")
    parser.add_argument("--jobs", type=int, default=4, help="layers compared at once")
    parser.add_argument("--layer-properties", default=os.path.join(
        os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    arguments = parser.parse_args()

    global LOADED
    start = time.time()
    names = layer_names(arguments.layer_properties)
    old = read(arguments.old, arguments.top)
    new = read(arguments.new, arguments.top)
    LOADED = (old, new)
    if old[1].name != new[1].name:
        raise ValueError(f"top cells differ: {old[1].name} and {new[1].name}")
    if abs(old[0].dbu - new[0].dbu) > 1e-12:
        raise ValueError(f"database units differ: {old[0].dbu} and {new[0].dbu} um")
    print(f"old: {arguments.old}\nnew: {arguments.new}\ntop cell {old[1].name}, read in {time.time() - start:.0f} s")

    # LAYERS
    # The workers are forked after the files are read, so that each sees both layouts without reading them again
    layers = {(info.layer, info.datatype) for layout, _ in (old, new) for info in layout.layer_infos()}
    if not layers:
        raise ValueError("no layers in either file")
    results = []
    with ProcessPoolExecutor(arguments.jobs, mp_context=multiprocessing.get_context("fork")) as pool:
        for number, polygons, text_counts, differing, examples in pool.map(compare_layer, sorted(layers)):
            name = names.get(number, "unnamed")
            kind = layer_class(name, sum(polygons), sum(text_counts))
            shapes = [count + text for count, text in zip(polygons, text_counts)]
            results.append((kind, number, name, shapes, differing, examples))
    results.sort(key=lambda result: (CLASS_ORDER.index(result[0]), result[1]))

    # PLACEMENTS
    below_layers = [kdb.LayerInfo(*number) for kind, number, *_ in results if kind == BELOW]
    old_placements = placements(old[0], old[1], below_layers)
    new_placements = placements(new[0], new[1], below_layers)
    removed, added = old_placements - new_placements, new_placements - old_placements
    placement_changes = sum(removed.values()) + sum(added.values())
    placement_examples = [f"only in old: {describe_placement(old[0], key)}" for key in list(removed)[:EXAMPLES]]
    placement_examples += [f"only in new: {describe_placement(new[0], key)}" for key in list(added)[:EXAMPLES]]

    # TABLE
    rows = [[name, f"{number[0]}/{number[1]}", kind, f"{shapes[0]:,}", f"{shapes[1]:,}", f"{differing:,}"]
            for kind, number, name, shapes, differing, _ in results]
    rows.insert(len(below_layers), ["cell placements", "top cell", BELOW, f"{sum(old_placements.values()):,}",
                                    f"{sum(new_placements.values()):,}", f"{placement_changes:,}"])
    write_table(rows, arguments.table)
    print("Shapes are counted flat, texts included. Differing counts the polygons of the merged XOR and the text "
          "positions found in one file only. Cell placements are the top cell's references to cells with geometry "
          "below Metal1, by cell, position and orientation.")

    # RESULT
    for kind, number, name, _, differing, examples in results:
        for example in examples:
            print(f"  {name} {number[0]}/{number[1]}: {example}")
    for example in placement_examples:
        print(f"  cell placements: {example}")
    wiring = [f"{name} {number[0]}/{number[1]} ({differing:,})"
              for kind, number, name, _, differing, _ in results if kind == WIRING and differing]
    print(f"changed wiring layers: {', '.join(wiring) if wiring else 'none'}")
    failed = [f"{name} {number[0]}/{number[1]} ({differing:,})"
              for kind, number, name, _, differing, _ in results if kind == BELOW and differing]
    if placement_changes:
        failed.append(f"cell placements ({placement_changes:,})")
    print(f"gds layers: {len(results)} layers and {sum(old_placements.values()):,} placements compared "
          f"in {time.time() - start:.0f} s")
    if failed:
        print(f"FAIL gds layers  below Metal1 differ: {', '.join(failed)}")
        return 1
    print("PASS gds layers  nothing below Metal1 differs")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL gds layers  could not be compared: {error}")
        sys.exit(2)
