#!/usr/bin/env python3
"""Hold every root and trunk clock net of a routed DEF to Metal4 or Metal5 at twice the minimum width."""
import argparse
import re
import sys
from pathlib import Path

CLOCK_PORTS = ["clk", "fe_clk"]
TRUNK_LAYERS = ["Metal4", "Metal5"]
WIDTH_FACTOR = 2.0
# Wire below the trunk layers or at the default width serves only to reach a pin
ACCESS_LIMIT_UM = 3.0

# Clock repeaters: master pattern, input pin, output pin
REPEATERS = [
    (r"sg13g2_buf_\d+", "A", "X"),
    (r"sg13g2_inv_\d+", "A", "Y"),
    (r"sg13g2_s?lgcp_\d+", "CLK", "GCLK"),
]


def layer_widths(lef_files):
    """Minimum width of each routing layer, from the technology LEF."""
    widths = {}
    for path in lef_files:
        text = Path(path).read_text()
        for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            name, body = match.groups()
            if re.search(r"TYPE\s+ROUTING", body):
                width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
                if width:
                    widths[name] = float(width.group(1))
    return widths


def section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}", text, re.M | re.S)
    return match.group(1) if match else None


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))

    rules = {}
    ndr_text = section(text, "NONDEFAULTRULES") or ""
    for match in re.finditer(r"-\s+(\S+)(.*?);", ndr_text, re.S):
        name, body = match.groups()
        rules[name] = {layer: int(width) / units for layer, width in re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", body)}

    masters = {}
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s+\+", section(text, "COMPONENTS") or "", re.M):
        masters[name] = master

    nets = {}
    nets_text = section(text, "NETS")
    if nets_text is None:
        raise ValueError("no NETS section")
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", nets_text, re.M | re.S):
        name, body = match.groups()
        head = body.split("+", 1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", body)
        routed = re.search(r"\+\s*(?:ROUTED|FIXED|COVER)\s(.*)", body, re.S)
        nets[name] = {
            "pins": pins,
            "rule": rule.group(1) if rule else None,
            "segments": parse_wires(routed.group(1), units) if routed else [],
        }
    return masters, rules, nets


def parse_wires(text, units):
    """Each wire of a routed net as (layer, tapered, length in um); vias and patches are left out."""
    segments = []
    for part in re.split(r"\bNEW\b", text):
        match = re.match(r"\s*(\S+)\s*(TAPER|TAPERRULE\s+\S+)?\s*(.*)", part, re.S)
        layer, taper, rest = match.groups()
        if "RECT" in rest:
            continue
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
        x, y = None, None
        length = 0
        for px, py in points:
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None:
                length += abs(nx - x) + abs(ny - y)
            x, y = nx, ny
        if len(points) >= 2:
            segments.append((layer, bool(taper), length / units))
    return segments


def trunk_nets(masters, nets):
    """Nets reached from the clock ports through repeaters whose every load is a repeater."""
    by_pin = {}
    for name, net in nets.items():
        for component, pin in net["pins"]:
            by_pin[(component, pin)] = name

    def repeater(component):
        master = masters.get(component, "")
        for pattern, input_pin, output_pin in REPEATERS:
            if re.fullmatch(pattern, master):
                return input_pin, output_pin
        return None

    found = {}
    for port in CLOCK_PORTS:
        start = [name for name, net in nets.items() if ("PIN", port) in net["pins"]]
        if not start:
            raise ValueError(f"no net on the clock port {port}")
        queue = list(start)
        while queue:
            name = queue.pop()
            if name in found:
                continue
            loads = 0
            other = 0
            for component, pin in nets[name]["pins"]:
                if component == "PIN":
                    continue
                kind = repeater(component)
                if kind and pin == kind[1]:
                    continue
                loads += 1
                if kind and pin == kind[0]:
                    following = by_pin.get((component, kind[1]))
                    if following:
                        queue.append(following)
                else:
                    other += 1
            found[name] = (port, loads > 0 and other == 0)
    return {name: port for name, (port, trunk) in found.items() if trunk}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    widths = layer_widths(args.lef)
    missing = [layer for layer in TRUNK_LAYERS if layer not in widths]
    if missing:
        print(f"check_trunks: no width for {', '.join(missing)} in the LEF files")
        return 2
    try:
        masters, rules, nets = read_def(args.def_file)
        trunks = trunk_nets(masters, nets)
    except (ValueError, AttributeError) as error:
        print(f"check_trunks: cannot read {args.def_file}: {error}")
        return 2

    faults = []
    per_clock = {port: 0 for port in CLOCK_PORTS}
    trunk_length = 0.0
    access_length = 0.0
    for name, port in sorted(trunks.items()):
        per_clock[port] += 1
        net = nets[name]
        if not net["segments"]:
            faults.append(f"{name}: not routed")
            continue
        rule = rules.get(net["rule"], {})
        narrow = [layer for layer in TRUNK_LAYERS if rule.get(layer, 0.0) < WIDTH_FACTOR * widths[layer] - 1e-6]
        if net["rule"] is None or narrow:
            faults.append(f"{name}: rule {net['rule']} is not {WIDTH_FACTOR:g} times the minimum width on {', '.join(narrow or TRUNK_LAYERS)}")
            continue
        pins = len(net["pins"])
        access = 0.0
        for layer, tapered, length in net["segments"]:
            if layer in TRUNK_LAYERS and not tapered:
                trunk_length += length
                continue
            access += length
            if length > ACCESS_LIMIT_UM:
                where = "at the minimum width" if layer in TRUNK_LAYERS else "below Metal4"
                faults.append(f"{name}: {length:.1f} um on {layer} {where}")
        access_length += access
        if access > ACCESS_LIMIT_UM * pins:
            faults.append(f"{name}: {access:.1f} um of pin access for {pins} pins")

    for port, count in per_clock.items():
        if count == 0:
            faults.append(f"{port}: no root or trunk net found")
    print(f"check_trunks: {len(trunks)} root and trunk nets ({', '.join(f'{p} {c}' for p, c in per_clock.items())}), "
          f"{trunk_length:.0f} um at {WIDTH_FACTOR:g} times the minimum width on {' and '.join(TRUNK_LAYERS)}, {access_length:.0f} um of pin access")
    for fault in faults[:50]:
        print(f"check_trunks: FAIL {fault}")
    if faults:
        print(f"check_trunks: {len(faults)} faults")
        return 1
    print("check_trunks: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
