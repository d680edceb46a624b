#!/usr/bin/env python3
"""Checks that every hand-off view names the hard macro, by the kind of view its file name ends in."""
import argparse
import pathlib
import re
import sys


def lef_names(path, macro):
    text = path.read_text()
    return [("MACRO", re.findall(r"^MACRO (\S+)", text, re.M), [macro]),
            ("FOREIGN", re.findall(r"^\s+FOREIGN (\S+)", text, re.M), [macro])]


def liberty_names(path, macro):
    text = path.read_text()
    return [("library", re.findall(r'^library \(\s*"?([^")\s]+)', text, re.M), [path.stem]),
            ("cell", re.findall(r'^\s*cell \(\s*"?([^")\s]+)', text, re.M), [macro])]


def verilog_names(path, macro):
    with open(path) as netlist:
        modules = [line.split()[1].rstrip("(") for line in netlist if line.startswith("module ")]
    return [("module", modules, [macro])]


def spef_names(path, macro):
    # The design is named in the header, ahead of the large parts
    designs = []
    with open(path) as spef:
        for line in spef:
            if line.startswith("*DESIGN "):
                designs.append(line.split(None, 1)[1].strip().strip('"'))
            elif line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                break
    return [("*DESIGN", designs, [macro])]


def gds_names(path, macro):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(str(path))
    return [("top cell", [cell.name for cell in layout.top_cells()], [macro])]


READERS = {".lef": lef_names, ".lib": liberty_names, ".v": verilog_names, ".spef": spef_names, ".gds": gds_names}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("macro")
    parser.add_argument("views", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    failures = []
    for path in args.views:
        if path.suffix not in READERS:
            failures.append(f"{path.name}: no check for a {path.suffix} view")
            continue
        if not path.name.startswith(args.macro):
            failures.append(f"{path.name}: the file is not named {args.macro}")
        for what, found, wanted in READERS[path.suffix](path, args.macro):
            if found != wanted:
                failures.append(f"{path.name}: {what} {' '.join(found) or 'missing'}, not {' '.join(wanted)}")

    for failure in failures:
        print(f"FAIL macro: {failure}")
    print(f"macro name: {len(args.views)} views checked for {args.macro}; {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
