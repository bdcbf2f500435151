#!/usr/bin/env python3
"""Check that the top's GDS carries every tap cell of the routed partition.

The partition cell in the top's merged GDS must hold a tap cell at each
place where the partition's routed DEF has one, and no other. Sign-off's
well item at the top counts only the tap master that the top places, which
is the partition's since the top places the RVT tap too; this check ties
the merged copy to the partition's own layout.
"""

import argparse
import re
import sys

TAP = "TAPCELL_ASAP7_75t_R"


def fail(message, code=1):
    print(f"FAIL  {message}")
    sys.exit(code)


def def_taps(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}", 2)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units or "COMPONENTS" not in text:
        fail(f"{path} has no units or components section", 2)
    places = re.findall(rf"- \S+ {TAP} .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text)
    return int(units.group(1)), {(int(x), int(y), orient) for x, y, orient in places}


def gds_taps(path, cell_name):
    import klayout.db as db
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}", 2)
    cell = layout.cell(cell_name)
    if cell is None:
        fail(f"{path} has no cell {cell_name}")
    users = [inst for top in layout.top_cells() for inst in top.each_inst()
             if inst.cell.name == cell_name]
    places = set()
    for inst in cell.each_inst():
        if inst.cell.name != TAP:
            continue
        if inst.size() != 1:
            fail(f"tap arrays in {cell_name} are not read by this check", 2)
        places.add(inst.dcplx_trans)
    return layout.dbu, places, len(users)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("top_gds")
    parser.add_argument("partition_def")
    parser.add_argument("--cell", default="rimd_corr")
    parser.add_argument("--instances", type=int, default=4)
    args = parser.parse_args()

    units, expected = def_taps(args.partition_def)
    if not expected:
        fail(f"{args.partition_def} places no {TAP}", 2)
    dbu, transforms, users = gds_taps(args.top_gds, args.cell)

    # a DEF location is the lower left corner of the cell's outline after its
    # orientation, and the GDS keeps the cell's own origin, so both are
    # compared as the transformed origin of the tap's 0.108 x 0.27 um outline
    width, height = 0.108, 0.27
    shifts = {"N": (0, 0), "FN": (width, 0), "S": (width, height), "FS": (0, height)}
    mirrors = {"N": (False, 0), "FN": (True, 180), "S": (False, 180), "FS": (True, 0)}
    wanted = set()
    for x, y, orient in expected:
        if orient not in shifts:
            fail(f"tap orientation {orient} is not read by this check", 2)
        dx, dy = shifts[orient]
        wanted.add((round(x / units + dx, 3), round(y / units + dy, 3)) + mirrors[orient])
    found = {(round(t.disp.x, 3), round(t.disp.y, 3), t.is_mirror(), round(t.angle) % 360)
             for t in transforms}

    print(f"partition DEF: {len(wanted)} tap cells; {args.cell} in the top GDS: "
          f"{len(found)} tap cells, placed {users} times")
    ok = True
    if users != args.instances:
        print(f"FAIL  {args.cell} is placed {users} times, {args.instances} expected")
        ok = False
    missing = wanted - found
    extra = found - wanted
    if missing:
        print(f"FAIL  {len(missing)} taps of the DEF are missing in the GDS, "
              f"first at {sorted(missing)[0]}")
        ok = False
    if extra:
        print(f"FAIL  {len(extra)} taps in the GDS are not in the DEF, first at {sorted(extra)[0]}")
        ok = False
    if not ok:
        sys.exit(1)
    print("pass  every tap cell of the partition is in the top's GDS")


if __name__ == "__main__":
    main()
