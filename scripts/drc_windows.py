"""Which DRC windows each sign-off draw took, from the window clips it leaves."""
import glob
import os
import sys

import klayout.db as db

COLUMNS = 42  # the die's 378 windows as 42 x 9, from the clips' spacing
ROWS = 9
CELL_LAYER = (1, 0)


def window_cells(folder):
    cells = set()
    clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not clips:
        sys.exit(f"FAIL  no window clips in {folder}/drc")
    for clip in clips:
        layout = db.Layout()
        layout.read(clip)
        top = layout.top_cell()
        die = top.dbbox()
        index = layout.find_layer(*CELL_LAYER)
        if index is None:
            sys.exit(f"FAIL  {clip} has no layer {CELL_LAYER}")
        box = db.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
        if box.empty():
            sys.exit(f"FAIL  {clip} has no shape on layer {CELL_LAYER}")
        x = (box.left + box.right) / 2
        y = (box.bottom + box.top) / 2
        column = int(x / (die.width() / COLUMNS))
        row = int(y / (die.height() / ROWS))
        cells.add((column, row))
    if len(cells) != len(clips):
        sys.exit(f"FAIL  {folder}: {len(clips)} clips fall in {len(cells)} windows")
    return cells


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: drc_windows.py SIGNOFF_OUT...")
    union = set()
    for folder in sys.argv[1:]:
        cells = window_cells(folder)
        new = len(cells - union)
        union |= cells
        print(f"{folder}: {len(cells)} windows, {new} not drawn before, union {len(union)}")
    print(f"UNION {len(union)} of {COLUMNS * ROWS} windows "
          f"({100.0 * len(union) / (COLUMNS * ROWS):.1f}%)")


main()
