#!/usr/bin/env python3
"""Check that a hand-off GDS reads and matches its abstract.

The GDS must hold one top cell, named after the level, whose extent is the
abstract's SIZE from the origin. Exit 1 when it does not, 2 when a file
cannot be read.
"""

import argparse
import re
import sys

TOLERANCE = 0.001


def fail(message, code=1):
    print(f"FAIL  {message}")
    sys.exit(code)


def lef_size(path, macro):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}", 2)
    block = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not block:
        fail(f"{path} has no macro {macro}", 2)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", block.group(1), re.M)
    if not size:
        fail(f"{path} gives {macro} no size", 2)
    return float(size.group(1)), float(size.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("lef")
    parser.add_argument("--cell", required=True)
    args = parser.parse_args()

    width, height = lef_size(args.lef, args.cell)

    import klayout.db as db
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}", 2)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.cell]:
        fail(f"{args.gds} has top cells {tops}, not {args.cell} alone")
    box = layout.top_cells()[0].dbbox()
    corners = (box.left, box.bottom, box.right, box.top)
    if any(abs(found - want) > TOLERANCE for found, want in zip(corners, (0.0, 0.0, width, height))):
        fail(f"{args.gds}: {args.cell} spans {box}, the abstract 0,0 to {width},{height}")
    print(f"PASS  {args.gds}: {args.cell}, {layout.cells()} cells, {width} x {height} um as in the abstract")


if __name__ == "__main__":
    main()
