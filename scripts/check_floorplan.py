#!/usr/bin/env python3
"""Hold a floorplan and its placement to the plan's floorplan and scan targets."""
import argparse
import re
import sys
from pathlib import Path

SETTINGS = Path(__file__).resolve().parent.parent / "flow" / "settings.tcl"
UTILIZATION_TOLERANCE = 0.01
# Under a fixed die the netlist may shrink below the plan's utilization by this much before the outline
# is judged too large for it
UTILIZATION_FIXED_SHORTFALL = 0.05
DIE_TOLERANCE_UM = 0.005
CHANNEL_MIN_UM = 40.0
TOP_SIGNAL_LAYER = "Metal5"
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Ports by interface: name pattern and the edge it belongs on
PIN_SIDES = [
    (r"s_axis_.*", "north"),
    (r"m_axis_.*", "south"),
    (r"fe_bus_in\[\d+\]", "west"),
    (r"fe_bus_out\[\d+\]", "east"),
    (r"clk|rst_n", "south"),
    (r"fe_clk", "west"),
    (r"scan_in\[[89]\]", "west"),
    (r"scan_out\[[89]\]", "east"),
    (r"test_mode|scan_en|scan_in\[[0-7]\]|scan_out\[[0-7]\]|mbist_.*", "south"),
]

# Pin edge of a macro whose LEF pins lie on its south edge, by orientation
PIN_EDGE = {"N": "south", "FS": "north", "S": "north", "FN": "south"}


def read_settings(path):
    """The flow's settings as {array: {key: value}}; values in braces are kept as words."""
    text = path.read_text()
    settings = {}
    for match in re.finditer(r"^set (\w+)\((\w+)\)\s+(\{.*?\}|\S+)", text, re.M | re.S):
        array, key, value = match.groups()
        if value.startswith("{"):
            value = value[1:-1].split()
        settings.setdefault(array, {})[key] = value
    return settings


def read_lefs(paths):
    """Masters as {name: {size, block, pins}}; pins is the bounding box of a block's signal pins."""
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = macro.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            block = re.search(r"CLASS\s+BLOCK", body) is not None
            box = None
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2)):
                    x0, y0, x1, y1 = map(float, rect.groups())
                    box = [x0, y0, x1, y1] if box is None else [min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1)]
            masters[name] = {"size": tuple(map(float, size.groups())) if size else (0.0, 0.0), "block": block, "pins": box}
        for site in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", site.group(2))
            if size:
                masters.setdefault("sites", {})[site.group(1)] = tuple(map(float, size.groups()))
    return masters


def read_def(path):
    """Die, rows, components, pins and nets of a DEF file, in microns."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, _, count_x, count_y, step_x, step_y = row.groups()
        rows.append((float(x) / units, float(y) / units, int(count_x) * int(step_x) / units, site))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for item in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1) if section else "", re.M | re.S):
        name, master, rest = item.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "origin": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
            "orient": place.group(4) if place else None,
        }
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for item in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1) if section else "", re.M | re.S):
        name, rest = item.groups()
        if re.search(r"\+ USE (POWER|GROUND)", rest):
            continue
        layer = re.search(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", rest)
        pins[name.replace("\\", "")] = {
            "layer": layer.group(1) if layer else None,
            "at": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
        }
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for item in re.finditer(r"^\s*- (\S+)(.*?);", section.group(1) if section else "", re.M | re.S):
        name, rest = item.groups()
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets}


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width, y + height)


def overlaps(a, b, slack=0.001):
    """Boxes that share more than an edge; abutting macros do not overlap."""
    return a[0] < b[2] - slack and b[0] < a[2] - slack and a[1] < b[3] - slack and b[1] < a[3] - slack


class Report:
    def __init__(self):
        self.faults = []

    def fault(self, key, text):
        self.faults.append(key)
        print(f"FAULT {key}: {text}")

    def note(self, text):
        print(f"note: {text}")


def core_of(design, masters):
    """The core is the bounding box of the rows, which the corridor and the spine keep whole at every edge."""
    if not design["rows"]:
        return None
    x0 = min(row[0] for row in design["rows"])
    y0 = min(row[1] for row in design["rows"])
    x1 = max(row[0] + row[2] for row in design["rows"])
    y1 = max(row[1] + masters["sites"][row[3]][1] for row in design["rows"])
    return (x0, y0, x1, y1)


def fixed_die(settings):
    """The die that the settings fix, as (width, height), or None where the netlist sizes it."""
    value = settings["floorplan"].get("die")
    if not value:
        return None
    if len(value) != 2:
        raise ValueError(f"floorplan(die) is {value}, not a width and a height")
    return tuple(float(size) for size in value)


def check_utilization(design, masters, settings, report):
    core = core_of(design, masters)
    if core is None:
        report.fault("utilization", "the floorplan has no rows")
        return
    area = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            report.fault(f"master:{component['master']}", f"{name} has a master that no LEF holds")
            continue
        area += master["size"][0] * master["size"][1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = area / core_area
    target = float(settings["floorplan"]["utilization"])
    print(f"utilization {100 * utilization:.1f}% of a {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um core, target {100 * target:.0f}%")
    if fixed_die(settings) is None:
        if abs(utilization - target) > UTILIZATION_TOLERANCE:
            report.fault("utilization", f"{100 * utilization:.1f}% at the floorplan, not {100 * target:.0f}%")
        return
    # The outline was sized at the target for an earlier netlist, so the present one must fit it at that
    # density, and may fall short of it by the allowed shortfall alone
    low, high = target - UTILIZATION_FIXED_SHORTFALL, target + UTILIZATION_TOLERANCE
    print(f"utilization under the fixed die: held to {100 * low:.0f}% to {100 * high:.0f}%, not to {100 * target:.0f}% exactly")
    if utilization > high:
        report.fault("utilization", f"{100 * utilization:.1f}% at the floorplan, over the {100 * high:.0f}% that the fixed die allows")
    elif utilization < low:
        report.fault("utilization", f"{100 * utilization:.1f}% at the floorplan, under the {100 * low:.0f}% that the fixed die allows")


def check_outline(design, masters, settings, report):
    """The block's outline is the die, which the chip sees in the LEF and the DEF; the core's aspect gives way."""
    core = core_of(design, masters)
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    aspect = float(settings["floorplan"]["aspect"])
    site_width, row_height = masters["sites"]["CoreSite"]
    # One site of rounding in the width and one row in the height
    tolerance = site_width + aspect * row_height
    core_text = "no rows"
    if core is not None:
        core_text = f"{(core[2] - core[0]) / (core[3] - core[1]):.4f}:1"
    print(f"outline die {width:.2f} x {height:.2f} um, {width * height:.0f} um2, aspect {width / height:.4f}:1; core aspect {core_text}")
    die = fixed_die(settings)
    if die is not None and (abs(width - die[0]) > DIE_TOLERANCE_UM or abs(height - die[1]) > DIE_TOLERANCE_UM or x0 or y0):
        report.fault("outline", f"the die is {width:.2f} x {height:.2f} um from ({x0:.2f}, {y0:.2f}), not the fixed {die[0]:.2f} x {die[1]:.2f} um from the origin")
    if abs(width - aspect * height) > tolerance:
        report.fault("aspect", f"the die is {width / height:.4f}:1, off {aspect}:1 by {abs(width - aspect * height):.2f} um of width, over the {tolerance:.2f} um of rounding")


def check_macros(design, masters, settings, report):
    slots = settings["floorplan"]["slots"]
    expected = {slots[i]: slots[i + 3] for i in range(0, len(slots), 4)}
    orient_names = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
    core = core_of(design, masters)
    macros = {name: c for name, c in design["components"].items() if masters.get(c["master"], {}).get("block")}
    if len(macros) != len(expected):
        report.fault("macro_count", f"{len(macros)} macros, {len(expected)} slots")
    boxes = {name: box_of(c, masters) for name, c in macros.items() if c["origin"]}
    for name, component in macros.items():
        unit = name.replace("\\", "").split(".")[0]
        if component["status"] not in ("FIXED", "FIRM", "COVER"):
            report.fault(f"macro_fixed:{unit}", f"{name} is {component['status']}")
        if unit not in expected:
            report.fault(f"macro_slot:{unit}", f"{name} has no slot")
            continue
        if component["orient"] != orient_names[expected[unit]]:
            report.fault(f"macro_orientation:{unit}", f"{name} is {component['orient']}, not {expected[unit]}")
        pins = masters[component["master"]]["pins"]
        if pins is None or pins[1] > 1.0:
            report.fault(f"macro_pins:{unit}", f"{component['master']} does not have its pins on its south edge")
            continue
        box = boxes[name]
        edge = PIN_EDGE.get(component["orient"])
        if edge is None:
            report.fault(f"macro_orientation:{unit}", f"{name} is turned {component['orient']}")
            continue
        # The strip in front of the pin edge must be free of macros and inside the core
        if edge == "south":
            channel = (box[0], box[1] - CHANNEL_MIN_UM, box[2], box[1])
        else:
            channel = (box[0], box[3], box[2], box[3] + CHANNEL_MIN_UM)
        if core and (channel[1] < core[1] - 0.01 or channel[3] > core[3] + 0.01):
            report.fault(f"macro_pin_edge:{unit}", f"{name} faces its pins to the {edge} die edge")
        for other, other_box in boxes.items():
            if other != name and overlaps(channel, other_box):
                report.fault(f"macro_pin_edge:{unit}", f"{name} has {other} within {CHANNEL_MIN_UM:.0f} um of its pin edge")
    for name, box in boxes.items():
        for other, other_box in boxes.items():
            if name < other and overlaps(box, other_box):
                report.fault(f"macro_overlap:{name}", f"{name} overlaps {other}")
    return boxes


def check_keepouts(design, masters, settings, boxes, report):
    halo = float(settings["floorplan"]["halo"]) - 0.01
    crowded = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["block"] or component["origin"] is None:
            continue
        cell = box_of(component, masters)
        for macro, box in boxes.items():
            keepout = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
            if overlaps(cell, keepout):
                crowded.setdefault(macro, []).append(name)
    for macro, cells in crowded.items():
        report.fault(f"keepout:{macro.split('.')[0]}", f"{len(cells)} cells within the {halo + 0.01:.0f} um halo of {macro}, such as {cells[0]}")


def check_pins(design, settings, boxes, report):
    die = design["die"]
    pins = design["pins"]
    for name, pin in pins.items():
        if pin["at"] is None:
            report.fault(f"pin_placed:{name}", f"{name} is not placed")
            continue
        x, y = pin["at"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        wanted = next((edge for pattern, edge in PIN_SIDES if re.fullmatch(pattern, name)), None)
        if wanted is None:
            report.fault(f"pin_interface:{name}", f"{name} belongs to no interface")
        elif side != wanted:
            report.fault(f"pin_side:{name}", f"{name} is on the {side} edge, not the {wanted}")
        if pin["layer"] and LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(TOP_SIGNAL_LAYER):
            report.fault(f"pin_layer:{name}", f"{name} is on {pin['layer']}")
    # Bus bits in order from the north, bit i of both buses at one height, all above the macros
    macro_top = max((box[3] for box in boxes.values()), default=die[1])
    last = None
    for bit in range(128):
        ins, outs = pins.get(f"fe_bus_in[{bit}]"), pins.get(f"fe_bus_out[{bit}]")
        if not ins or not outs or not ins["at"] or not outs["at"]:
            report.fault(f"bus_pin:{bit}", f"bit {bit} of the bus lacks a pin")
            continue
        if abs(ins["at"][1] - outs["at"][1]) > 0.005:
            report.fault(f"bus_height:{bit}", f"fe_bus_in[{bit}] and fe_bus_out[{bit}] are at {ins['at'][1]} and {outs['at'][1]} um")
        if last is not None and ins["at"][1] >= last:
            report.fault(f"bus_order:{bit}", f"fe_bus_in[{bit}] is not south of bit {bit - 1}")
        if ins["at"][1] <= macro_top:
            report.fault(f"bus_corridor:{bit}", f"fe_bus_in[{bit}] lies beside the macros, not in the corridor")
        if ins["layer"] != "Metal3" or outs["layer"] != "Metal3":
            report.fault(f"bus_layer:{bit}", f"bit {bit} is not on Metal3")
        last = ins["at"][1]


def check_scan(design, masters, settings, report, chains_required):
    flops = {name: c for name, c in design["components"].items() if re.match(r"sg13g2_s?df", c["master"])}
    # Spare flops hold no function and stay plain flops off every chain
    prefix = settings.get("spares", {}).get("prefix")
    if prefix:
        spares = [name for name in flops if name.startswith(prefix)]
        for name in spares:
            del flops[name]
        print(f"spare flops {len(spares)}, off the chains")
    plain = [name for name, c in flops.items() if not c["master"].startswith("sg13g2_sdf")]
    if not flops:
        report.fault("scan_flops", "the design has no flops")
    if plain:
        report.fault("scan_flops", f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    print(f"scan flops {len(flops) - len(plain)} of {len(flops)}")
    driven = {}
    for net, terminals in design["nets"].items():
        for instance, pin in terminals:
            if pin == "SCD":
                driven[instance] = net
    if not driven and not chains_required:
        report.note(f"chains not judged: no SCD pin of {len(flops)} scan flops is connected yet, as before stitching")
        return
    # Follow each chain from its scan input port through SCD and Q to its scan output port
    by_net = {}
    net_of = {}
    for net, terminals in design["nets"].items():
        for instance, pin in terminals:
            by_net.setdefault(net, []).append((instance, pin))
            net_of[(instance, pin)] = net
    seen = set()
    for port in sorted(p for p in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", p)):
        net = net_of.get(("PIN", port))
        length = 0
        while net is not None:
            successor = next(((i, p) for i, p in by_net[net] if p == "SCD"), None)
            if successor is None:
                break
            instance = successor[0]
            if instance in seen:
                report.fault(f"chain_loop:{port}", f"the chain from {port} meets {instance} twice")
                break
            seen.add(instance)
            length += 1
            net = net_of.get((instance, "Q"))
        end = [p for i, p in by_net.get(net, []) if i == "PIN" and p.startswith("scan_out")]
        if not end:
            report.fault(f"chain_end:{port}", f"the chain from {port} ends after {length} flops at no scan output")
        print(f"chain from {port}: {length} flops")
    missing = [name for name in flops if name not in seen]
    if missing:
        report.fault("chain_members", f"{len(missing)} scan flops are on no chain, such as {missing[0]}")


def check_layers(settings, report):
    for key in ("signal_layers", "clock_layers"):
        value = settings.get("routing", {}).get(key)
        if value is None:
            report.fault(f"layers:{key}", f"the flow's settings lack routing({key})")
            continue
        top = value.split("-")[-1]
        if top not in LAYER_ORDER or LAYER_ORDER.index(top) > LAYER_ORDER.index(TOP_SIGNAL_LAYER):
            report.fault(f"layers:{key}", f"routing({key}) reaches {top}, above {TOP_SIGNAL_LAYER}")


def check_routability(summary_path, report):
    """Global routing of the placed design must end without overflow."""
    figures = dict(line.split()[:2] for line in Path(summary_path).read_text().splitlines() if len(line.split()) >= 2)
    if "route_overflow" not in figures:
        report.fault("route_overflow", f"{summary_path} has no route_overflow figure")
        return
    print(f"global route overflow {figures['route_overflow']}")
    if int(figures["route_overflow"]) != 0:
        report.fault("route_overflow", f"global routing of the placed design overflows by {figures['route_overflow']}")


def check_expected(expect_path, output_path):
    output = Path(output_path).read_text()
    found = set(re.findall(r"^FAULT (\S+):", output, re.M))
    missing = [key for key in Path(expect_path).read_text().split() if key not in found]
    for key in missing:
        print(f"missing fault {key}")
    print(f"{len(found)} faults found, {len(missing)} expected ones missing")
    return 1 if missing else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", help="DEF after the floorplan stage")
    parser.add_argument("--placed", help="DEF after placement")
    parser.add_argument("--summary", help="the placement's summary of figures")
    parser.add_argument("--lef", nargs="*", default=[], help="technology, cell and macro LEFs")
    parser.add_argument("--chains", action="store_true", help="fail where scan chains are not stitched")
    parser.add_argument("--expect", help="file of fault keys that an earlier run's output must name")
    parser.add_argument("output", nargs="?", help="with --expect, that earlier output")
    args = parser.parse_args()

    if args.expect:
        return check_expected(args.expect, args.output)
    if not args.floorplan or not args.placed or not args.lef:
        parser.error("--floorplan, --placed and --lef are needed")

    settings = read_settings(SETTINGS)
    masters = read_lefs(args.lef)
    report = Report()

    floorplan = read_def(args.floorplan)
    check_utilization(floorplan, masters, settings, report)
    check_outline(floorplan, masters, settings, report)

    placed = read_def(args.placed)
    boxes = check_macros(placed, masters, settings, report)
    check_keepouts(placed, masters, settings, boxes, report)
    check_pins(placed, settings, boxes, report)
    check_scan(placed, masters, settings, report, args.chains)
    check_layers(settings, report)
    if args.summary:
        check_routability(args.summary, report)

    print(f"{len(report.faults)} faults")
    return 1 if report.faults else 0


if __name__ == "__main__":
    sys.exit(main())
