#!/usr/bin/env python3
# Hand-off stream check

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off GDS and hold its top cell to the abstract's size")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, help="hand-off abstract of the same database")
    parser.add_argument("--design", required=True)
    arguments = parser.parse_args()

    # Take the bounding box from the abstract
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", open(arguments.lef).read(), re.M)
    if not size:
        print(f"GDS CHECK FAILED: {arguments.lef} gives no size")
        return 1
    width, height = float(size.group(1)), float(size.group(2))

    # Read the stream and find its one top cell
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        print(f"GDS CHECK FAILED: {arguments.gds} does not read: {error}")
        return 1
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.design]:
        print(f"GDS CHECK FAILED: top cells {tops}, not {arguments.design} alone")
        return 1

    # Hold its extent to the bounding square and count what it holds
    top = layout.top_cell()
    box = top.dbbox()
    print(f"      top cell {top.name}: ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, "
          f"{layout.cells()} cells, {sum(1 for _ in top.each_inst())} instances")
    if abs(box.left) > 0.5 or abs(box.bottom) > 0.5 or abs(box.right - width) > 0.5 or abs(box.top - height) > 0.5:
        print(f"GDS CHECK FAILED: the top cell's extent is not the abstract's {width} by {height} um")
        return 1
    print(f"GDS CHECK PASSED: {arguments.gds} reads in KLayout with {top.name} the abstract's size")
    return 0


if __name__ == "__main__":
    sys.exit(main())
