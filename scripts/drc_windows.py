#!/usr/bin/env python3
# DRC window count
#
# Sign-off's report gives only how many windows each draw checked. The window layouts that it keeps in
# each run's drc folder are clipped to their window with a small margin, so the centre of a window's
# clipped shapes names its place on the die's grid of 10 um windows.

import glob
import math
import os
import sys

import klayout.db as db

WINDOW = 10.0

# A clipped layer reaches at most about 0.6 um past each side of its window
MARGIN = 1.5


def die_size(def_path):
    with open(def_path) as def_file:
        units = None
        for line in def_file:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words and words[0] == "DIEAREA" and units:
                return float(words[6]) / units, float(words[7]) / units
    return None


def window_box(path, pitch_x, pitch_y):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()

    # Prefer a layer that fills its window, else the layers that stay inside one
    full = None
    inside = db.DBox()
    for layer in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(layer))
        if region.is_empty():
            continue
        extent = region.bbox().to_dtype(layout.dbu)
        if extent.width() > pitch_x + MARGIN or extent.height() > pitch_y + MARGIN:
            continue
        if extent.width() >= pitch_x - MARGIN and extent.height() >= pitch_y - MARGIN:
            if full is None or region.count() > full[0]:
                full = (region.count(), extent)
        inside += extent
    if full:
        return full[1]
    return None if inside.empty() else inside


def main():
    if len(sys.argv) < 3:
        print("drc_windows: usage: drc_windows.py LAYOUT.def RUN_FOLDER ...")
        return 1
    size = die_size(sys.argv[1])
    if not size:
        print(f"drc_windows: no die in {sys.argv[1]}")
        return 1
    columns = math.ceil(size[0] / WINDOW - 1e-6)
    rows = math.ceil(size[1] / WINDOW - 1e-6)
    pitch_x = size[0] / columns
    pitch_y = size[1] / rows
    print(f"drc_windows: die {size[0]:.2f} x {size[1]:.2f} um, {columns} x {rows} = {columns * rows} windows")

    # Place each run's windows on the grid
    seen = set()
    failed = 0
    for folder in sys.argv[2:]:
        paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not paths:
            print(f"drc_windows: no window layouts in {folder}/drc")
            failed += 1
            continue
        placed = set()
        for path in paths:
            box = window_box(path, pitch_x, pitch_y)
            if box is None:
                print(f"drc_windows: no clipped shapes in {path}")
                failed += 1
                continue
            column = min(columns - 1, max(0, int(box.center().x // pitch_x)))
            row = min(rows - 1, max(0, int(box.center().y // pitch_y)))
            placed.add((column, row))
        new = len(placed - seen)
        seen |= placed
        print(f"drc_windows: {folder}: {len(paths)} windows, {len(placed)} distinct, {new} new, {len(seen)} so far")

    print(f"drc_windows: {len(seen)} of {columns * rows} windows checked in {len(sys.argv) - 2} draws")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
