"""Windows of the die that sign-off's DRC runs covered.

Each run clips the GDS to a sample of 10 um windows (window*.gds in its drc
folder). A window is located by the centre of its clipped routing layers, and
mapped to the grid that the die's width and height divide into.

usage: $PYTHON_EXE scripts/drc_windows.py GDS COLUMNS ROWS MIN_PERCENT DRC_FOLDER...
"""

import glob
import math
import os
import statistics
import sys

import klayout.db as db

CLIP_MAX_UM = 15.0


def fail(message):
    print(f"drc windows: FAIL {message}")
    sys.exit(1)


def window_centre(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs = []
    ys = []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty() or box.width() > CLIP_MAX_UM or box.height() > CLIP_MAX_UM:
            continue
        xs.append(box.center().x)
        ys.append(box.center().y)
    if len(xs) < 3:
        fail(f"{path}: no clipped layers to locate the window")
    return statistics.median(xs), statistics.median(ys)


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
            x, y = window_centre(path)
            column = math.floor((x - die.left) / step_x)
            row = math.floor((y - die.bottom) / step_y)
            if not (0 <= column < columns and 0 <= row < rows):
                fail(f"{path}: centre ({x:.2f}, {y:.2f}) um lies outside the die")
            windows.add((column, row))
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
