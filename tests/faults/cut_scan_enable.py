#!/usr/bin/env python3
"""Deliberate test bug: tie one scan flop's scan enable low in a netlist, in place, so that it
captures its functional input in shift and breaks its chain."""
import re
import sys
from pathlib import Path


def main():
    path = Path(sys.argv[1])
    register = sys.argv[2]
    text = path.read_text()

    # The flop keeps its chain wiring, so the chains still trace, but it no longer shifts
    cell = re.compile(rf"(sg13g2_sdfrbp\w*\s+\\{re.escape(register)}\$\S*\s*\([^;]*?\.SCE\()([^)]*)(\))", re.S)
    match = cell.search(text)
    if not match:
        print(f"cut_scan_enable: no scan flop {register} in {path}")
        return 2
    text = text[:match.start(2)] + "1'b0" + text[match.end(2):]
    path.write_text(text)
    print(f"cut_scan_enable: scan enable of {register} tied low in {path}, was {match.group(2)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
