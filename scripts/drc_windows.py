#!/usr/bin/env python3
"""Which DRC windows the sign-off draws checked.

Each draw leaves its clipped windows as drc/windowN.gds in its output
folder. A window is one cell of a grid of ceil(size / 10 um) columns and
rows over the die. The clip holds the window and a margin, but straps,
long wires and the die boundary keep their length, so its place is taken
from the layers whose extent is at most 1.5 windows along each axis.
"""

import argparse
import glob
import math
import os
import sys

import klayout.db as kdb

CLIPPED = 1.5
WINDOW_UM = 10.0


def window_of(path, columns, rows, width, height):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    window_width, window_height = width / columns, height / rows
    lefts, rights, bottoms, tops = [], [], [], []
    for index in layout.layer_indexes():
        region = kdb.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() <= CLIPPED * window_width:
            lefts.append(box.left)
            rights.append(box.right)
        if box.height() <= CLIPPED * window_height:
            bottoms.append(box.bottom)
            tops.append(box.top)
    if not lefts or not bottoms:
        raise ValueError(f"{path}: no clipped layer in the clip")
    column = int((min(lefts) + max(rights)) / 2 / window_width)
    row = int((min(bottoms) + max(tops)) / 2 / window_height)
    return column, row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--missing", action="store_true", help="list the windows no draw checked")
    parser.add_argument("--region", nargs=5, action="append", default=[],
                        metavar=("NAME", "X0", "Y0", "X1", "Y1"),
                        help="count the checked windows whose centre lies in this box (um)")
    parser.add_argument("folders", nargs="+", help="sign-off output folders holding drc/")
    args = parser.parse_args()

    width, height = args.die
    columns = math.ceil(width / WINDOW_UM)
    rows = math.ceil(height / WINDOW_UM)
    covered = set()
    status = 0
    for folder in args.folders:
        clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not clips:
            print(f"{folder}: no window clips", file=sys.stderr)
            status = 1
            continue
        windows = {window_of(clip, columns, rows, width, height) for clip in clips}
        new = windows - covered
        covered |= windows
        print(f"{folder}: {len(clips)} clips, {len(windows)} windows, {len(new)} new, "
              f"{len(covered)} of {columns * rows} so far")

    print(f"covered {len(covered)} of {columns * rows} windows ({columns} x {rows})")
    for name, *corners in args.region:
        x0, y0, x1, y1 = map(float, corners)
        inside = {(c, r) for c in range(columns) for r in range(rows)
                  if x0 <= (c + 0.5) * width / columns <= x1 and y0 <= (r + 0.5) * height / rows <= y1}
        if not inside:
            print(f"region {name}: no window centre inside", file=sys.stderr)
            status = 1
            continue
        print(f"region {name}: {len(inside & covered)} of {len(inside)} windows checked")
    if args.missing:
        missing = sorted({(c, r) for c in range(columns) for r in range(rows)} - covered,
                         key=lambda w: (w[1], w[0]))
        for column, row in missing:
            x, y = column * width / columns, row * height / rows
            print(f"missing column {column} row {row} at ({x:.1f}, {y:.1f}) um")
    return status


if __name__ == "__main__":
    sys.exit(main())
