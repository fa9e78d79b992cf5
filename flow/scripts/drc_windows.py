"""Windows that sign-off DRC runs drew, and how much of the die they cover together.

Each run's drc/ folder holds one clip per window it checked, with every shape that
touches the window plus a halo. The die is cut into columns and rows of at most 10 um,
and a clip belongs to the grid cell that holds the extents of most of its layers.
"""

import argparse
import glob
import math
import os

import klayout.db as db

MARGIN = 1.5
HALO = 0.588
TOLERANCE = 0.015


def grid_cell(extents, pitch, count, size):
    """Grid cell of a clip on one axis: first by layers cut exactly at the cell's halo,
    else by the cell that holds the most layers' extents"""
    def cut(k):
        low, high = max(0.0, k * pitch - HALO), min(size, (k + 1) * pitch + HALO)
        return sum(1 for a, b in extents if abs(a - low) < TOLERANCE or abs(b - high) < TOLERANCE)

    for score in (cut, lambda k: sum(1 for a, b in extents
                                     if a >= k * pitch - MARGIN and b <= (k + 1) * pitch + MARGIN)):
        scores = sorted(((score(k), k) for k in range(count)), reverse=True)
        if scores[0][0] > 0 and (count == 1 or scores[0][0] > scores[1][0]):
            return scores[0][1]
    raise SystemExit(f"no single grid cell holds the clip: votes {scores[:3]}")


def run_windows(folder):
    clips = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if not clips:
        raise SystemExit(f"{folder}: no window clips")
    windows = set()
    die = None
    for path in clips:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = top.dbbox()
        die = die or (box.width(), box.height())
        columns, rows = math.ceil(die[0] / 10), math.ceil(die[1] / 10)
        xs, ys = [], []
        for index in layout.layer_indexes():
            region = db.Region(top.begin_shapes_rec(index))
            if region.is_empty():
                continue
            extent = region.bbox().to_dtype(layout.dbu)
            xs.append((extent.left, extent.right))
            ys.append((extent.bottom, extent.top))
        windows.add((grid_cell(xs, die[0] / columns, columns, die[0]), grid_cell(ys, die[1] / rows, rows, die[1])))
    return die, columns, rows, windows, len(clips)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="output folders of signoff runs with drc")
    parser.add_argument("--map", action="store_true", help="print the coverage map")
    args = parser.parse_args()
    covered = set()
    total = None
    for folder in args.folders:
        die, columns, rows, windows, clips = run_windows(folder)
        total = total or (columns, rows)
        if total != (columns, rows):
            raise SystemExit(f"{folder}: grid {columns} x {rows} differs from {total}")
        new = windows - covered
        covered |= windows
        # Two clips placed on one window leave one of them unplaced, so coverage can only
        # be understated
        unplaced = f", {clips - len(windows)} clip not told apart" if clips != len(windows) else ""
        print(f"{folder}: {len(windows)} windows{unplaced}, {len(new)} new, {len(covered)} of {columns * rows} covered")
    columns, rows = total
    print(f"covered {len(covered)} of {columns * rows} windows ({100 * len(covered) / (columns * rows):.1f}%)")
    if args.map:
        for row in reversed(range(rows)):
            print("".join("#" if (column, row) in covered else "." for column in range(columns)))


if __name__ == "__main__":
    main()
