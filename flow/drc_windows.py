#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drc_windows.py   Which tiles of the die the sign-off DRC windows covered
# ----------------------------------------------------------------------------
#
# Sign-off's DRC runs its deck on a draw of windows of the die and keeps each
# window's layout as drc/windowN.gds in its output folder. This script reads
# those layouts from one or more output folders (one per --seed draw), finds
# the tile of the die that each window stands on, and reports the tiles each
# draw covered, the tiles the draws share and the union against the whole
# grid. It records where the deck ran; it judges no rule.
#
# A window's layout holds the die boundary and the shapes of its tile with a
# halo. The tile is taken from the centre of the bounding box of the layer
# with the most shapes; the grid is given on the command line as columns and
# rows (sign-off's DRC note gives the window count of the die).
#
# Usage: drc_windows.py --columns C --rows R DIR [DIR ...]
# Run with $PYTHON_EXE, which has the klayout module.

import argparse
import glob
import os
import re
import sys

import klayout.db as db


def window_tile(path, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    if die.width() <= 0 or die.height() <= 0:
        raise SystemExit(f"drc_windows.py: {path} has no die box")
    best = None
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        count = region.count()
        if count == 0:
            continue
        box = region.bbox().to_dtype(layout.dbu)
        # The die boundary itself spans the die: it tells no window
        if box.width() >= 0.9 * die.width() and box.height() >= 0.9 * die.height():
            continue
        if best is None or count > best[0]:
            best = (count, box)
    if best is None:
        raise SystemExit(f"drc_windows.py: {path} holds no shape smaller than the die")
    box = best[1]
    tile_w = die.width() / columns
    tile_h = die.height() / rows
    if box.width() > 2 * tile_w or box.height() > 2 * tile_h:
        raise SystemExit(f"drc_windows.py: {path}: densest layer spans {box.width():.1f} x "
                         f"{box.height():.1f} um, more than two tiles of {tile_w:.2f} x {tile_h:.2f} um")
    cx = (box.left + box.right) / 2 - die.left
    cy = (box.bottom + box.top) / 2 - die.bottom
    return (int(cx // tile_w), int(cy // tile_h))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("dirs", nargs="+", help="sign-off output folders, each with drc/windowN.gds")
    args = parser.parse_args()
    total = args.columns * args.rows
    draws = []
    for folder in args.dirs:
        files = glob.glob(os.path.join(folder, "drc", "window*.gds"))
        files = [f for f in files if re.fullmatch(r"window\d+\.gds", os.path.basename(f))]
        if not files:
            raise SystemExit(f"drc_windows.py: no drc/windowN.gds under {folder}")
        tiles = set()
        for path in files:
            tile = window_tile(path, args.columns, args.rows)
            if tile in tiles:
                raise SystemExit(f"drc_windows.py: {path} repeats tile {tile} in one draw")
            tiles.add(tile)
        draws.append((folder, tiles))
        print(f"{folder}: {len(tiles)} windows of {total}")
    union = set().union(*(t for _, t in draws))
    if len(draws) <= 4:
        for i in range(len(draws)):
            for j in range(i + 1, len(draws)):
                shared = draws[i][1] & draws[j][1]
                print(f"shared by {draws[i][0]} and {draws[j][0]}: {len(shared)}")
    print(f"union: {len(union)} of {total} windows ({100.0 * len(union) / total:.1f}%)")

    # Coverage map, north row first: one character a tile, the number of
    # draws that covered it ('.' for none, '+' for ten or more)
    for row in range(args.rows - 1, -1, -1):
        line = ""
        for col in range(args.columns):
            count = sum((col, row) in t for _, t in draws)
            line += "." if count == 0 else ("+" if count >= 10 else str(count))
        print(line)

    # Tiles no draw covered, as column and row from the south-west corner
    missed = [(col, row) for row in range(args.rows) for col in range(args.columns) if (col, row) not in union]
    print(f"not covered: {len(missed)} tiles")
    for row in range(args.rows):
        columns = [col for col, r in missed if r == row]
        if columns:
            print(f"  row {row:2d}: columns {' '.join(str(col) for col in columns)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
