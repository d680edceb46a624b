import argparse
import os
import sys

import klayout.db as kdb


def layer_numbers(map_file, name):
    # Every purpose of a layer shares its GDS layer number, so the number alone marks the layer
    numbers = set()
    with open(map_file) as lines:
        for line in lines:
            words = line.split()
            if len(words) >= 4 and words[0] == name and words[2].isdigit():
                numbers.add(int(words[2]))
    if not numbers:
        raise ValueError(f"{name} is not in {map_file}")
    return numbers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--layer-map", default=os.path.join(
        os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"))
    parser.add_argument("--top")
    arguments = parser.parse_args()

    numbers = layer_numbers(arguments.layer_map, "TopMetal2")

    layout = kdb.Layout()
    layout.read(arguments.gds)
    if arguments.top:
        top = layout.cell(arguments.top)
        if top is None:
            raise ValueError(f"no cell {arguments.top} in {arguments.gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise ValueError(f"{len(tops)} top cells in {arguments.gds}")
        top = tops[0]

    if top.bbox().empty():
        print(f"FAIL topmetal2  {top.name} in {arguments.gds} is empty")
        return 1

    # SHAPES
    on_top_metal2 = 0
    examples = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            on_top_metal2 += 1
            if len(examples) < 5:
                box = shapes.shape().bbox().transformed(shapes.trans())
                examples.append(f"{info.layer}/{info.datatype} in {layout.cell(shapes.cell_index()).name} "
                                f"at ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) um")
            shapes.next()

    passed = on_top_metal2 == 0
    layers = ", ".join(str(number) for number in sorted(numbers))
    print(f"{'PASS' if passed else 'FAIL'} topmetal2  {on_top_metal2} shapes on layer {layers} (TopMetal2) "
          f"under {top.name} ({len(layout.layer_indexes())} layers in the file)")
    for example in examples:
        print(f"  {example}")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL topmetal2  could not be checked: {error}")
        sys.exit(1)
