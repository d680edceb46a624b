#!/usr/bin/env python3
"""Copies a GDS with its top cell renamed, every cell below it as it is."""
import argparse
import shutil
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("top", help="name of the top cell in the GDS")
    parser.add_argument("name", help="name of the top cell in the copy")
    args = parser.parse_args()

    # A plain copy keeps the file's own dates where the name stays
    if args.name == args.top:
        shutil.copyfile(args.gds, args.output)
        return 0

    layout = kdb.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if [cell.name for cell in tops] != [args.top]:
        sys.exit(f"{args.gds}: top cells {' '.join(cell.name for cell in tops)}, not {args.top} alone")
    if layout.cell(args.name) is not None:
        sys.exit(f"{args.gds}: a cell below {args.top} is already named {args.name}")
    tops[0].name = args.name
    layout.write(args.output)
    print(f"{args.output}: top cell {args.name}, {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
