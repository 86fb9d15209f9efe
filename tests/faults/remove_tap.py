#!/usr/bin/env python3
"""Deliberate test bug: take the middle north tap off the VDD pin of a routed DEF, in place."""
import re
import sys
from pathlib import Path


def main():
    path = Path(sys.argv[1])
    text = path.read_text()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    pin = re.search(r"^\s*- VDD \+ NET VDD .*?;\n", text, re.M | re.S)
    if not die or not pin:
        print(f"remove_tap: no die area or no VDD pin in {path}")
        return 2
    x0, y0, x1, y1 = map(int, die.groups())

    # Each port of the pin is one tap
    ports = list(re.finditer(r"\s*\+ PORT\s+\+ LAYER \S+ \( \S+ \S+ \) \( \S+ \S+ \)\s+\+ FIXED \( (-?\d+) (-?\d+) \) \S+",
                             pin.group(0)))
    north = [port for port in ports if int(port.group(2)) > (y0 + y1) / 2]
    if len(ports) < 2 or not north:
        print(f"remove_tap: {len(ports)} VDD taps, {len(north)} on the north edge, in {path}")
        return 2
    middle = min(north, key=lambda port: abs(int(port.group(1)) - (x0 + x1) / 2))

    block = pin.group(0)
    block = block[:middle.start()] + block[middle.end():]
    if not block.rstrip().endswith(";"):
        block = block.rstrip() + " ;\n"
    text = text[:pin.start()] + block + text[pin.end():]
    path.write_text(text)
    print(f"remove_tap: VDD tap at ({middle.group(1)}, {middle.group(2)}) removed, {len(ports) - 1} taps left in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
