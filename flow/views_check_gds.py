#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("--design", default="giraffa_rpu")
    arguments = parser.parse_args()
    name = f"{arguments.design}.gds"
    path = os.path.join(arguments.views, name)
    figures = os.path.join(arguments.views, "logs", "database.txt")

    passed, detail = check(path, figures, arguments.design)
    print(f"{'PASS' if passed else 'FAIL'}  {name:<28} {detail}")
    print(f"VIEWS CHECK {'PASS' if passed else 'FAIL'}: gds")
    return 0 if passed else 1


def check(path, figures, design):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        return False, "missing or empty"
    die = None
    if os.path.isfile(figures):
        with open(figures) as file:
            for line in file:
                if line.startswith("die "):
                    die = [float(value) for value in line.split()[1:]]
    if die is None:
        return False, f"no die box in {figures}"

    layout = klayout.db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        return False, f"KLayout does not read it: {error}"
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        return False, f"top cells {', '.join(tops) or 'none'}, not {design} alone"

    box = layout.top_cell().dbbox()
    corners = [box.left, box.bottom, box.right, box.top]
    if any(abs(corner - edge) > 0.0005 for corner, edge in zip(corners, die)):
        return False, ("bounding box ({:.3f}, {:.3f}) to ({:.3f}, {:.3f}) um, "
                       "die ({:.3f}, {:.3f}) to ({:.3f}, {:.3f}) um").format(*corners, *die)
    return True, "top {}, bounding box {:.3f} x {:.3f} um equal to the die, {} cells".format(
        design, box.width(), box.height(), layout.cells())


if __name__ == "__main__":
    sys.exit(main())
