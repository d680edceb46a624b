import os
import sys

import pya

kit_ref = os.environ["KIT_REF"]
kit_tech = os.path.join(os.path.dirname(kit_ref), "libs.tech", "klayout", "tech")
macros = os.environ["MACROS"].split()

# DESIGN
technology = pya.Technology()
technology.load(os.path.join(kit_tech, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(kit_tech, "sg13g2.map")
lefdef.read_lef_with_def = False
lefdef.lef_files = [
    os.path.join(os.environ["PLATFORM_DIR"], "lef", "sg13g2_tech.lef"),
    os.path.join(os.environ["PLATFORM_DIR"], "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(kit_ref, "sg13g2_sram", "lef", macro + ".lef") for macro in macros]

# The cells are taken from the kit's GDS, not from their LEF outlines
cell_files = [os.path.join(kit_ref, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
cell_files += [os.path.join(kit_ref, "sg13g2_sram", "gds", macro + ".gds") for macro in macros]
cell_layouts = []
for path in cell_files:
    cells = pya.Layout()
    cells.read(path)
    cell_layouts.append(cells)
lefdef.macro_layouts = cell_layouts
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CHECKS
# Every instance must have found its layout, and no shape may lie on TopMetal2 (134)
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != top.name
         and not cell.name.startswith("RM_IHPSG13_") and not cell.name.startswith("VIA_")]
if empty:
    sys.exit("gds: cells without layout: " + " ".join(sorted(empty)[:20]))

forbidden = 0
for layer_index in layout.layer_indexes():
    if layout.get_info(layer_index).layer == 134:
        for cell in layout.each_cell():
            forbidden += cell.shapes(layer_index).size()
if forbidden:
    sys.exit(f"gds: {forbidden} shapes on TopMetal2")

# PINS
# Port shapes go to the pin datatype (2) of their metal. Each is also drawn on
# the metal itself (0), so that the deck and the extraction see it as wire.
for metal in (8, 10, 30, 50, 67, 126):
    pin_layer = layout.find_layer(metal, 2)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(metal, 0)
    missing = pya.Region(top.shapes(pin_layer)) - pya.Region(top.shapes(drawing_layer))
    top.shapes(drawing_layer).insert(missing)

layout.write(gds_file)
print(f"gds: {gds_file} with top cell {top.name}, {layout.cells()} cells")
