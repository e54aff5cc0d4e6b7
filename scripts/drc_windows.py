"""Die windows that sign-off's DRC runs covered, from their clipped GDS files."""

import argparse
import glob
import os
import sys

import klayout.db as db


def windows(folder):
    found = {}
    for path in sorted(glob.glob(os.path.join(folder, "window*.gds"))):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        # Long rails and straps reach past a window, so each axis takes the
        # median centre over the layers
        centres = []
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == 235:
                continue
            layer_box = top.dbbox_per_layer(index)
            if not layer_box.empty():
                centres.append(layer_box.center())
        if not centres:
            raise ValueError(f"{path}: no layer to place the window")
        xs = sorted(point.x for point in centres)
        ys = sorted(point.y for point in centres)
        box = db.DPoint(xs[len(xs) // 2], ys[len(ys) // 2])
        found[os.path.basename(path)] = box
    if not found:
        raise ValueError(f"{folder}: no window*.gds")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--die", type=float, nargs=2, default=(349.866, 177.120), metavar=("W", "H"))
    parser.add_argument("--columns", type=int, default=35)
    parser.add_argument("--rows", type=int, default=18)
    args = parser.parse_args()

    width = args.die[0] / args.columns
    height = args.die[1] / args.rows
    union = set()
    for folder in args.folders:
        try:
            boxes = windows(folder)
        except (OSError, ValueError, RuntimeError) as error:
            print(f"drc_windows: {error}")
            return 1
        tiles = set()
        for box in boxes.values():
            column = min(args.columns - 1, int(box.x // width))
            row = min(args.rows - 1, int(box.y // height))
            tiles.add((column, row))
        union |= tiles
        print(f"{folder}: {len(boxes)} windows, {len(tiles)} tiles of {args.columns} x {args.rows}")
    print(f"together: {len(union)} of {args.columns * args.rows} tiles")
    for row in reversed(range(args.rows)):
        print("".join("#" if (column, row) in union else "." for column in range(args.columns)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
