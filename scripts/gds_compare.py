#!/usr/bin/env python3
"""Compare two GDS files shape by shape, whatever their headers' dates."""
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        print("usage: gds_compare.py FIRST.gds SECOND.gds")
        return 2
    layouts = []
    for path in sys.argv[1:]:
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"gds_compare: ERROR cannot read {path}: {error}")
            return 2
        layouts.append(layout)
    if db.LayoutDiff().compare(layouts[0], layouts[1], 0):
        print(f"gds_compare: SAME {sys.argv[1]} and {sys.argv[2]} hold the same cells and shapes")
        return 0
    print(f"gds_compare: DIFFERENT {sys.argv[1]} and {sys.argv[2]}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
