#!/usr/bin/env python3
"""Deliberate test bug: cut the north tenth of the rows and of the die in each DEF, in place, so
that the core and the die are about 1.75:1 and no longer 1.6:1."""
import re
import sys
from pathlib import Path

CUT_SHARE = 0.1


def main():
    for path in map(Path, sys.argv[1:]):
        text = path.read_text()
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
        rows = list(re.finditer(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*\n", text, re.M))
        if not die or not rows:
            print(f"stretch_outline: no DIEAREA rectangle or no rows in {path}")
            return 2
        x0, y0, x1, y1 = map(int, die.groups())

        # Rows at or above the cut go, and the north edge of the die comes down by the same height
        heights = sorted({int(row.group(1)) for row in rows})
        cut = heights[int(len(heights) * (1 - CUT_SHARE))]
        lowered = y1 - (heights[-1] - cut) - (heights[1] - heights[0])
        for row in reversed(rows):
            if int(row.group(1)) >= cut:
                text = text[:row.start()] + text[row.end():]
        text = text[:die.start()] + f"DIEAREA ( {x0} {y0} ) ( {x1} {lowered} )" + text[die.end():]
        path.write_text(text)
        removed = sum(1 for row in rows if int(row.group(1)) >= cut)
        print(f"stretch_outline: {removed} rows from y {cut} removed, die of {path} now {x1 - x0} x {lowered - y0}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
