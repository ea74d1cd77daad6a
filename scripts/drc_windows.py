"""Windows of the die that sign-off's DRC runs covered.

Each run cuts the GDS into a sample of 10 um windows (window*.gds in its drc
folder). The die's width and height are divided into a grid of windows, and
each file is placed on the grid cell that holds most of its small shapes.

usage: $PYTHON_EXE scripts/drc_windows.py GDS COLUMNS ROWS MIN_PERCENT DRC_FOLDER...
"""

import glob
import math
import os
import sys

import klayout.db as db

MAX_SHAPE_UM = 2.0


def fail(message):
    print(f"drc windows: FAIL {message}")
    sys.exit(1)


def window_cell(path, step_x, step_y, columns, rows):
    """The grid cell that holds most of the file's shapes.

    A window file holds every shape that touches the window, so cells and
    wires that cross its edge reach into the cells around it, but only the
    window itself is filled."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    counts = {}
    for index in layout.layer_indexes():
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            box = iterator.shape().dbbox().transformed(iterator.dtrans())
            if box.width() < MAX_SHAPE_UM and box.height() < MAX_SHAPE_UM:
                centre = box.center()
                cell = (math.floor(centre.x / step_x), math.floor(centre.y / step_y))
                if 0 <= cell[0] < columns and 0 <= cell[1] < rows:
                    counts[cell] = counts.get(cell, 0) + 1
            iterator.next()
    if not counts:
        fail(f"{path}: no shapes to locate the window")
    ranked = sorted(counts.items(), key=lambda item: -item[1])
    if len(ranked) > 1 and ranked[1][1] * 2 > ranked[0][1]:
        fail(f"{path}: cells {ranked[0][0]} and {ranked[1][0]} hold {ranked[0][1]} and "
             f"{ranked[1][1]} shapes, so the window is not clear")
    return ranked[0][0]


def main():
    if len(sys.argv) < 6:
        fail("usage: drc_windows.py GDS COLUMNS ROWS MIN_PERCENT DRC_FOLDER...")
    gds, columns, rows = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
    min_share = float(sys.argv[4])
    if not os.path.isfile(gds):
        fail(f"no GDS {gds}")
    layout = db.Layout()
    layout.read(gds)
    die = layout.top_cell().dbbox()
    step_x = die.width() / columns
    step_y = die.height() / rows

    covered = set()
    for folder in sys.argv[5:]:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        violations = os.path.join(folder, "violations.txt")
        if not paths or not os.path.isfile(violations):
            fail(f"{folder}: no window GDS or no violations.txt")
        windows = set()
        for path in paths:
            windows.add(window_cell(path, step_x, step_y, columns, rows))
        if len(windows) != len(paths):
            fail(f"{folder}: {len(paths)} window files map to {len(windows)} windows")
        new = windows - covered
        covered |= windows
        print(f"drc windows: {folder}: {len(windows)} windows, {len(new)} new, "
              f"{len(covered)} of {columns * rows} covered so far")

    share = 100.0 * len(covered) / (columns * rows)
    print(f"drc windows: {len(covered)} of {columns * rows} windows covered ({share:.1f}%)")
    missing = sorted(set((c, r) for c in range(columns) for r in range(rows)) - covered)
    print("drc windows: not covered (column, row): " + " ".join(f"{c},{r}" for c, r in missing))
    if share < min_share:
        fail(f"{share:.1f}% of the windows covered, below {min_share:.0f}%")
    print("drc windows: PASS")


if __name__ == "__main__":
    main()
