import sys

import klayout.db as kdb

METAL1 = (8, 0)
TOP_METAL2 = (134, 0)


def write(path, layers):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("dinard_mps")
    for number, (layer, datatype) in enumerate(layers):
        index = layout.layer(layer, datatype)
        top.shapes(index).insert(kdb.Box(0, 20000 * number, 10000, 20000 * number + 6000))
    layout.write(path)


# A clean block with one Metal1 rectangle, and the same block with a TopMetal2 strap added
output = sys.argv[1]
write(f"{output}/clean.gds", [METAL1])
write(f"{output}/topmetal2.gds", [METAL1, TOP_METAL2])
