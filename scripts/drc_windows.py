#!/usr/bin/env python3

import argparse
import glob
import os
import sys

import klayout.db as db

VIA_LAYERS = (21, 25, 35, 45)   # V1 to V4
SQUARE_UM = 10.0


# WINDOWS OF ONE RUN
# Each clipped GDS that the DRC run writes is named by the square of the
# die that holds the centre of its via shapes. Two windows can share a
# square, so the counts are lower bounds.
def squares(run):
    found = set()
    files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    if not files:
        raise ValueError(f"{run}: no clipped window")
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = db.DBox()
        for layer in VIA_LAYERS:
            index = layout.find_layer(layer, 0)
            if index is not None:
                box += top.dbbox_per_layer(index)
        if box.empty():
            raise ValueError(f"{path}: no via shape")
        centre = box.center()
        found.add((int(centre.x // SQUARE_UM), int(centre.y // SQUARE_UM)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="output folders of DRC runs")
    args = parser.parse_args()
    union = set()
    for run in args.runs:
        try:
            found = squares(run)
        except (OSError, ValueError) as error:
            print(f"FAIL  {error}")
            return 1
        union |= found
        print(f"{run}: {len(found)} windows")
    print(f"windows checked in all runs: {len(union)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
