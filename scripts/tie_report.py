#!/usr/bin/env python3
"""Account for every pin that a tie cell holds: tie cells, tied pins by kind, repeaters on constant nets, and
the spread of each tie net in the placed layout."""
import argparse
import collections
import math
import re
import sys
from pathlib import Path

TIE_CELLS = {"sg13g2_tiehi": ("L_HI", 1), "sg13g2_tielo": ("L_LO", 0)}
REPEATER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$|sg13g2_dlygate\w+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
FLOP = re.compile(r"sg13g2_s?df\w+|sg13g2_dl\w+")
# Spare cells, named as spares(prefix) in the flow's settings, have every input but the clock tied
SPARE_PREFIX = "spare_"


class ReportError(Exception):
    pass


# LEF
def read_lef_pins(paths):
    """Direction of every pin of every macro, by master and pin name (bus bits as NAME[i]), the size of
    each macro, and the centre of each pin's first shape."""
    directions = collections.defaultdict(dict)
    sizes = {}
    centres = collections.defaultdict(dict)
    for path in paths:
        master = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "SIZE" and master and pin is None:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[0] == "RECT" and master and pin and pin not in centres[master]:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                centres[master][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    if not directions:
        raise ReportError("no pin directions in the LEF files")
    return directions, sizes, centres


# NETLIST
def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


def read_netlist(path, top):
    """Instances as {name: (master, [(pin, bit, net)])}, the top's ports by direction, and assign pairs."""
    text = Path(path).read_text()
    body = re.search(rf"^module\s+{top}\b(.*?)^endmodule", text, re.M | re.S)
    if not body:
        raise ReportError(f"no module {top} in {path}")
    text = re.sub(r"//.*", "", body.group(1))
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[[^\]]*\])?\s*([^;]*);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    assigns = [(left.strip(), right.strip()) for left, right in re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", text, re.M)]
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
    for master, name, connections in statement.findall(text):
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = []
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)\s*(?:,|$)", connections, re.S):
            bits = split_nets(nets)
            for index, net in enumerate(bits):
                if not net:
                    continue
                bit = len(bits) - 1 - index if len(bits) > 1 else None
                pins.append((pin, bit, net))
        instances[name.lstrip("\\")] = (master, pins)
    if not instances:
        raise ReportError(f"no instances in {path}")
    return instances, ports, assigns


def pin_direction(directions, master, pin, bit):
    pins = directions.get(master)
    if pins is None:
        raise ReportError(f"master {master} is in no LEF")
    key = f"{pin}[{bit}]" if bit is not None else pin
    for name in (key, pin):
        if name in pins:
            return pins[name]
    raise ReportError(f"pin {key} of {master} is in no LEF")


# DEF
def read_placement(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ReportError(f"no COMPONENTS in {path}")
    places = {}
    for name, x, y, orient in re.findall(r"^\s*-\s+(\S+)\s+\S+[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section.group(1), re.M):
        places[name.replace("\\", "")] = (int(x) / units, int(y) / units, orient)
    return places


# KINDS
def kind_of(master, pin):
    if master in TIE_CELLS:
        return None
    if FLOP.match(master):
        if pin in ("RESET_B", "SET_B"):
            return "flop reset or set pin"
        if pin in ("SCE", "SCD", "SI", "SE"):
            return "flop scan pin"
        return "flop data pin"
    if master.startswith("RM_IHPSG13"):
        if "BIST" in pin:
            return "SRAM BIST pin"
        if pin.endswith("_BM"):
            return "SRAM write mask"
        if pin.endswith("_DLY"):
            return "SRAM delay pin"
        return "SRAM other pin"
    return "logic input"


def analyse(instances, ports, assigns, directions):
    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, bit, net in pins:
            if pin_direction(directions, master, pin, bit) == "output":
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin, bit))
    for left, right in assigns:
        loads[right].append((None, left, None))
        driver.setdefault(left, ("assign", right))
    for port, direction in ports.items():
        if direction == "output":
            loads[port].append((None, port, None))

    ties = {}
    repeaters = []
    tied = []
    for name, (master, pins) in instances.items():
        if master not in TIE_CELLS:
            continue
        out_pin, value = TIE_CELLS[master]
        nets = [net for pin, bit, net in pins if pin == out_pin]
        if len(nets) != 1:
            raise ReportError(f"tie cell {name} has no {out_pin} net")
        ties[name] = {"master": master, "pins": [], "net": nets[0], "repeaters": 0}
        # Walk through buffers and inverters, which carry the constant on
        queue = [(nets[0], value, 0)]
        seen = set()
        while queue:
            net, level, depth = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin, bit in loads.get(net, []):
                if load is None:
                    tied.append((name, "output port", pin, level))
                    ties[name]["pins"].append((None, pin))
                    continue
                load_master, load_pins = instances[load]
                # A spare buffer or inverter carries the constant nowhere, since its output is open
                spare = load.startswith(SPARE_PREFIX)
                if not spare and (REPEATER.match(load_master) or INVERTER.match(load_master)):
                    repeaters.append((name, load, load_master, depth + 1))
                    ties[name]["repeaters"] += 1
                    next_level = level if REPEATER.match(load_master) else 1 - level
                    for out_pin_name, out_bit, out_net in load_pins:
                        if pin_direction(directions, load_master, out_pin_name, out_bit) == "output":
                            queue.append((out_net, next_level, depth + 1))
                    continue
                kind = "spare cell input" if spare else kind_of(load_master, pin)
                tied.append((name, kind, f"{load}/{pin}" + (f"[{bit}]" if bit is not None else ""), level))
                ties[name]["pins"].append((load, f"{pin}[{bit}]" if bit is not None else pin))
    return ties, repeaters, tied


def pin_place(places, instances, sizes, centres, name, pin=None):
    """A pin's place: the centre of its shape in a block, else the centre of the cell."""
    if name not in places:
        raise ReportError(f"{name} is not in the DEF")
    x, y, orient = places[name]
    master = instances[name][0]
    if master not in sizes:
        raise ReportError(f"master {master} has no size in the LEF")
    width, height = sizes[master]
    px, py = centres.get(master, {}).get(pin, (width / 2, height / 2)) if pin else (width / 2, height / 2)
    if orient in ("FS", "S"):
        py = height - py
    if orient in ("FN", "S"):
        px = width - px
    if orient not in ("N", "FS", "S", "FN"):
        raise ReportError(f"{name} has orientation {orient}")
    return x + px, y + py


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="marengo_tjd")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", help="placed or routed DEF, for the spread of each tie net")
    parser.add_argument("--max-repeaters", type=int, help="repeaters allowed on constant nets")
    parser.add_argument("--max-pins", type=int, help="pins allowed on one tie cell")
    parser.add_argument("--max-distance", type=float, help="um allowed from a tie cell to its farthest pin")
    parser.add_argument("--report", help="file for the report, besides standard output")
    args = parser.parse_args()

    try:
        directions, sizes, centres = read_lef_pins(args.lef)
        instances, ports, assigns = read_netlist(args.netlist, args.top)
        ties, repeaters, tied = analyse(instances, ports, assigns, directions)
        places = read_placement(args.def_file) if args.def_file else None
    except (ReportError, OSError, ValueError, AttributeError) as error:
        print(f"TIE ERROR {error}")
        return 2
    if not ties:
        print("TIE ERROR no tie cells in the netlist")
        return 2

    lines = []
    lines.append(f"netlist {args.netlist}")
    masters = collections.Counter(tie["master"] for tie in ties.values())
    lines.append("tie cells " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    lines.append(f"tie_cells {len(ties)}")
    lines.append(f"tied_pins {len(tied)}")
    kinds = collections.Counter(kind for _, kind, _, _ in tied)
    for kind, count in sorted(kinds.items(), key=lambda item: -item[1]):
        lines.append(f"  {kind:26s} {count:6d}")
    fanouts = [len(tie["pins"]) for tie in ties.values()]
    lines.append(f"pins_per_tie_cell_max {max(fanouts)}")
    lines.append(f"pins_per_tie_cell_mean {sum(fanouts) / len(fanouts):.2f}")
    lines.append(f"repeaters_on_constant_nets {len(repeaters)}")
    for tie, repeater, master, depth in repeaters[:10]:
        lines.append(f"  {repeater} ({master}) at depth {depth} behind {tie}")

    failures = []
    if places is not None:
        distances = []
        worst = (0.0, None, None)
        try:
            for name, tie in ties.items():
                x0, y0 = pin_place(places, instances, sizes, centres, name)
                for load, pin in tie["pins"]:
                    if load is None:
                        continue
                    x1, y1 = pin_place(places, instances, sizes, centres, load, pin)
                    distance = abs(x1 - x0) + abs(y1 - y0)
                    distances.append(distance)
                    if distance > worst[0]:
                        worst = (distance, name, f"{load}/{pin}")
        except ReportError as error:
            print(f"TIE ERROR {error}")
            return 2
        if distances:
            lines.append(f"tie_distance_max_um {worst[0]:.1f} ({worst[1]} to {worst[2]})")
            lines.append(f"tie_distance_mean_um {sum(distances) / len(distances):.1f}")
        if args.max_distance is not None and worst[0] > args.max_distance:
            failures.append(f"tie cell {worst[1]} reaches {worst[2]} at {worst[0]:.1f} um, over {args.max_distance} um")

    if args.max_repeaters is not None and len(repeaters) > args.max_repeaters:
        failures.append(f"{len(repeaters)} repeaters on constant nets, over {args.max_repeaters}")
    if args.max_pins is not None and max(fanouts) > args.max_pins:
        largest = max(ties, key=lambda name: len(ties[name]["pins"]))
        failures.append(f"tie cell {largest} holds {max(fanouts)} pins, over {args.max_pins}")

    for failure in failures:
        lines.append(f"TIE FAIL {failure}")
    lines.append("TIE FAIL" if failures else "TIE PASS")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
