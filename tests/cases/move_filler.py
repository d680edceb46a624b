import argparse
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser(description="Write a copy of a GDS with one filler of the top cell moved by one site.")
parser.add_argument("gds")
parser.add_argument("copy")
parser.add_argument("--top")
parser.add_argument("--site-width", type=float, default=0.48, help="um")
parser.add_argument("--index", type=int, default=0, help="which filler, counted from the lower left by rows")
parser.add_argument("--expected", help="write the moved filler's old and new placement here, one a line")
arguments = parser.parse_args()

layout = kdb.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top) if arguments.top else layout.top_cell()
if top is None:
    sys.exit(f"no top cell {arguments.top} in {arguments.gds}")

# FILLER
fillers = [instance for instance in top.each_inst()
           if instance.cell.name.startswith("sg13g2_fill_") and not instance.is_regular_array()]
if len(fillers) <= arguments.index:
    sys.exit(f"{len(fillers)} fillers in {top.name}, none with index {arguments.index}")
fillers.sort(key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x))
filler = fillers[arguments.index]

# MOVE
orientations = ["r0", "r90", "r180", "r270", "m0", "m45", "m90", "m135"]
step = round(arguments.site_width / layout.dbu)
before = filler.trans
after = kdb.Trans(step, 0) * before
filler.trans = after
layout.write(arguments.copy)

# The lines use the comparison's own notation for a placement, so that the case can look for them
placements = [f"{filler.cell.name} {orientations[trans.rot]} ({trans.disp.x * layout.dbu:.3f}, "
              f"{trans.disp.y * layout.dbu:.3f}) um" for trans in (before, after)]
print(f"moved {placements[0]} by {step * layout.dbu:.3f} um to {placements[1].split(' ', 2)[2]}, "
      f"filler {arguments.index} of {len(fillers)}, in {arguments.copy}")
if arguments.expected:
    with open(arguments.expected, "w") as expected:
        expected.write(f"only in old: {placements[0]}\nonly in new: {placements[1]}\n")
