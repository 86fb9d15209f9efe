#!/usr/bin/env python3
"""Deliberate test bug: route the clk trunk out of the root buffer at the minimum width, in place."""
import re
import sys
from pathlib import Path


def main():
    path = Path(sys.argv[1])
    text = path.read_text()

    # Root buffer: the one cell on the net of the clk port
    root_net = re.search(r"^\s*- clk \( PIN clk \) \( (\S+) A \)", text, re.M)
    if not root_net:
        print(f"narrow_trunk: no root buffer on the clk port in {path}")
        return 2
    buffer = root_net.group(1)

    # Its output net loses the double-width rule, so every wire of it is at the minimum width
    trunk = re.compile(rf"^(\s*- (\S+) \( {re.escape(buffer)} X \).*?) \+ NONDEFAULTRULE \S+", re.M)
    match = trunk.search(text)
    if not match:
        print(f"narrow_trunk: the output net of {buffer} has no routing rule in {path}")
        return 2
    text = text[:match.start()] + match.group(1) + text[match.end():]
    path.write_text(text)
    print(f"narrow_trunk: {match.group(2)}, the trunk out of {buffer}, at the minimum width in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
