#!/usr/bin/env python3
# ============================================================================
# drc_windows.py
# Die windows reached by several ASAP7 DRC draws
# ============================================================================
#
# Usage: $PYTHON_EXE scripts/drc_windows.py WIDTH HEIGHT COLUMNS ROWS FOLDER...
# Each FOLDER is the drc folder of one sign-off run, holding window*.gds.

import glob
import sys

import klayout.db as db

# Window index from the centre of its M1 shapes, the layer that a window clip
# keeps inside its own box
M1 = (21, 0)


def window_of(path, step_x, step_y):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    region = db.Region(top.begin_shapes_rec(layout.find_layer(*M1)))
    if region.is_empty():
        raise SystemExit(f"WINDOWS FAIL: no M1 shape in {path}")
    centre = region.bbox().to_dtype(layout.dbu).center()
    return int(centre.x // step_x), int(centre.y // step_y)


def main():
    if len(sys.argv) < 6:
        raise SystemExit("WINDOWS FAIL: usage: drc_windows.py WIDTH HEIGHT COLUMNS ROWS FOLDER...")
    width, height = float(sys.argv[1]), float(sys.argv[2])
    columns, rows = int(sys.argv[3]), int(sys.argv[4])
    folders = sys.argv[5:]

    reached = set()
    for folder in folders:
        files = sorted(glob.glob(f"{folder}/window*.gds"))
        if not files:
            raise SystemExit(f"WINDOWS FAIL: no window in {folder}")
        for path in files:
            reached.add(window_of(path, width / columns, height / rows))

    missing = [(x, y) for y in range(rows) for x in range(columns) if (x, y) not in reached]
    print(f"{len(reached)} of {columns * rows} windows reached by {len(folders)} draws")
    for x, y in missing:
        print(f"not reached: column {x}, row {y}")
    if missing:
        raise SystemExit("WINDOWS FAIL")
    print("WINDOWS PASS")


if __name__ == "__main__":
    main()
