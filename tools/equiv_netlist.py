#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into inner wires, for an equivalence job."""
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: equiv_netlist.py NETLIST OUT PORT...")
    source, target, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    text = open(source).read()

    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{source}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"{source}: no port {', '.join(sorted(missing))}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text)
        if count != 1:
            sys.exit(f"{source}: {count} declarations of output {port}")

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
