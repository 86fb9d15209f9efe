#!/usr/bin/env python3
import argparse
import csv
import json
import math
import sys
from collections import defaultdict
from pathlib import Path

DROP_PCT = 1.6
SCALE = 1.25
SCALED_DROP_PCT = 2.0
EM_SHARE = 0.42
HIGH_SHARE = 0.8
WORST = 10
BUCKET_UM = 20.0
TOLERANCE_UM = 0.002
CELL_PIN_UM = 3.78             # one row
VIA_SEARCH_UM = 10.0
EDGE_UM = 50.0                 # a tap this close to the north or south die edge belongs to that edge
TAP_BALANCE = 0.02             # taps' total against the workload's current

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class InputError(Exception):
    pass


# LEF

def lef_statements(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    for line_number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if line:
            yield line_number, line


NAMED_BLOCKS = ("LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE")
KEYWORD_BLOCKS = ("UNITS", "PROPERTYDEFINITIONS", "SPACING")


def read_lefs(paths):
    layers = {}
    vias = {}
    macros = {}
    for path in paths:
        block = None          # keyword and name of the open block
        pin = None
        pin_use = None
        layer = None
        for line_number, line in lef_statements(path):
            words = line.replace(";", " ; ").split()
            head = words[0]
            if block is None:
                if head in KEYWORD_BLOCKS:
                    block = (head, head)
                elif head in NAMED_BLOCKS and len(words) >= 2:
                    block = (head, words[1])
                    if head == "LAYER":
                        layers.setdefault(words[1], {"type": None, "dc": None})
                    elif head == "VIA":
                        vias[words[1]] = {"rects": defaultdict(list)}
                    elif head == "MACRO":
                        macros[words[1]] = {"pins": []}
                continue
            kind, name = block
            if head == "END" and len(words) >= 2 and words[1] == name:
                block = None
                continue
            if kind == "LAYER":
                if head == "TYPE":
                    layers[name]["type"] = words[1]
                elif head == "DCCURRENTDENSITY":
                    if len(words) < 4 or words[1] != "AVERAGE" or words[3] != ";":
                        raise InputError(f"{path}:{line_number}: only a single DCCURRENTDENSITY AVERAGE value is read: {line}")
                    layers[name]["dc"] = float(words[2])
            elif kind == "VIA":
                if head == "LAYER":
                    layer = words[1]
                elif head == "RECT":
                    vias[name]["rects"][layer].append(tuple(float(value) for value in words[1:5]))
            elif kind == "MACRO":
                if head == "PIN":
                    pin, pin_use = words[1], None
                elif head == "USE" and pin is not None:
                    pin_use = words[1]
                elif head == "END" and pin is not None and len(words) >= 2 and words[1] == pin:
                    pin = None
                elif head == "LAYER" and pin is not None:
                    layer = words[1]
                elif head == "RECT" and pin is not None and pin_use in ("POWER", "GROUND"):
                    if words[1] == "MASK":
                        words = words[2:]
                    macros[name]["pins"].append((pin, layer, tuple(float(value) for value in words[1:5])))
                elif head == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif head == "CLASS" and pin is None:
                    macros[name]["class"] = words[1]
    if not layers:
        raise InputError("no LAYER in the LEF files")
    blocks = {name: macro for name, macro in macros.items() if macro.get("class") == "BLOCK"}
    return layers, vias, blocks


# DEF

def def_sections(path, wanted):
    sections = {name: [] for name in wanted}
    units = None
    die = None
    current = None
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    die = words
                elif words[0] in wanted:
                    current = words[0]
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] == current:
                current = None
                continue
            sections[current].append(line)
    if units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    if not sections["SPECIALNETS"]:
        raise InputError(f"{path}: no SPECIALNETS section")
    if die is None or len(die) != 10:
        raise InputError(f"{path}: no DIEAREA rectangle")
    die_area, _ = two_points(die, 1, units)
    return units, die_area, sections


def def_statements(lines):
    words = []
    for line in lines:
        for word in line.split():
            words.append(word)
            if word == ";":
                yield words
                words = []
    if words:
        raise InputError("unterminated DEF statement: " + " ".join(words[:8]))


def two_points(words, index, units):
    if words[index] != "(" or words[index + 3] != ")" or words[index + 4] != "(" or words[index + 7] != ")":
        raise InputError("expected two points: " + " ".join(words[index:index + 8]))
    x0, y0, x1, y1 = (float(words[index + offset]) / units for offset in (1, 2, 5, 6))
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), index + 8


def read_def_vias(lines, units, layers):
    vias = {}
    for words in def_statements(lines):
        if words[0] != "-":
            raise InputError("unexpected VIAS text: " + " ".join(words[:8]))
        name = words[1]
        keys = {}
        rects = defaultdict(list)
        index = 2
        while index < len(words) and words[index] != ";":
            if words[index] != "+":
                raise InputError(f"via {name}: unexpected {words[index]}")
            key = words[index + 1]
            index += 2
            if key == "RECT":
                layer = words[index]
                rect, index = two_points(words, index + 1, units)
                rects[layer].append(rect)
                continue
            if key == "POLYGON":
                raise InputError(f"via {name}: polygons are not read")
            values = []
            while index < len(words) and words[index] not in ("+", ";"):
                values.append(words[index])
                index += 1
            keys[key] = values
        if "PATTERN" in keys:
            raise InputError(f"via {name}: cut patterns are not read")
        if "VIARULE" in keys:
            bottom, cut, top = keys["LAYERS"]
            cut_x, cut_y = (float(value) / units for value in keys["CUTSIZE"])
            space_x, space_y = (float(value) / units for value in keys["CUTSPACING"])
            enclosure = [float(value) / units for value in keys["ENCLOSURE"]]
            rows, columns = (int(value) for value in keys.get("ROWCOL", ["1", "1"]))
            origin = [float(value) / units for value in keys.get("ORIGIN", ["0", "0"])]
            offset = [float(value) / units for value in keys.get("OFFSET", ["0", "0", "0", "0"])]
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                    (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
                x0 = origin[0] + shift_x - width / 2 - enclose_x
                y0 = origin[1] + shift_y - height / 2 - enclose_y
                rects[layer].append((x0, y0, x0 + width + 2 * enclose_x, y0 + height + 2 * enclose_y))
            vias[name] = via_record(name, rects, layers, rows * columns, cut)
        else:
            vias[name] = via_record(name, rects, layers)
    return vias


def via_record(name, rects, layers, cuts=None, cut_layer=None):
    metals = [layer for layer in rects if layers.get(layer, {}).get("type") == "ROUTING"]
    if cut_layer is None:
        cut_layers = [layer for layer in rects if layers.get(layer, {}).get("type") == "CUT"]
        if len(cut_layers) != 1:
            raise InputError(f"via {name}: expected one cut layer, found {cut_layers}")
        cut_layer = cut_layers[0]
        cuts = len(rects[cut_layer])
    if len(metals) != 2:
        raise InputError(f"via {name}: expected two metal layers, found {metals}")
    return {"cut": cut_layer, "cuts": cuts, "metals": metals, "rects": {layer: rects[layer] for layer in metals}}


def read_macro_places(lines, units, macros):
    places = []
    for words in def_statements(lines):
        if words[0] != "-" or words[2] not in macros:
            continue
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED") and words[index + 1] == "(":
                x, y = float(words[index + 2]) / units, float(words[index + 3]) / units
                places.append((words[1], words[2], x, y, words[index + 5]))
                break
        else:
            raise InputError(f"macro {words[1]} is not placed")
    return places


def orient(rect, size, orientation):
    x0, y0, x1, y1 = rect
    width, height = size
    corners = [(x0, y0), (x1, y1)]
    moved = []
    for x, y in corners:
        if orientation == "N":
            moved.append((x, y))
        elif orientation == "S":
            moved.append((width - x, height - y))
        elif orientation == "FN":
            moved.append((width - x, y))
        elif orientation == "FS":
            moved.append((x, height - y))
        elif orientation == "E":
            moved.append((y, width - x))
        elif orientation == "W":
            moved.append((height - y, x))
        elif orientation == "FE":
            moved.append((y, x))
        elif orientation == "FW":
            moved.append((height - y, width - x))
        else:
            raise InputError(f"unknown orientation {orientation}")
    (ax, ay), (bx, by) = moved
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


class Shapes:
    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, layer, rect, item):
        x0, y0, x1, y1 = rect
        for bx in range(math.floor(x0 / BUCKET_UM), math.floor(x1 / BUCKET_UM) + 1):
            for by in range(math.floor(y0 / BUCKET_UM), math.floor(y1 / BUCKET_UM) + 1):
                self.buckets[(layer, bx, by)].append((rect, item))

    def near(self, layer, x, y, radius):
        for bx in range(math.floor((x - radius) / BUCKET_UM), math.floor((x + radius) / BUCKET_UM) + 1):
            for by in range(math.floor((y - radius) / BUCKET_UM), math.floor((y + radius) / BUCKET_UM) + 1):
                for rect, item in self.buckets.get((layer, bx, by), ()):
                    if rect[0] - radius <= x <= rect[2] + radius and rect[1] - radius <= y <= rect[3] + radius:
                        yield item

    def holding(self, layer, x, y):
        key = (layer, math.floor(x / BUCKET_UM), math.floor(y / BUCKET_UM))
        for rect, item in self.buckets.get(key, ()):
            if (rect[0] - TOLERANCE_UM <= x <= rect[2] + TOLERANCE_UM
                    and rect[1] - TOLERANCE_UM <= y <= rect[3] + TOLERANCE_UM):
                yield rect, item


def read_special_nets(lines, units, vias, lef_vias, layers):
    nets = {}
    for words in def_statements(lines):
        if words[0] != "-":
            raise InputError("unexpected SPECIALNETS text: " + " ".join(words[:8]))
        name = words[1]
        net = {"use": None, "wires": [], "vias": [], "pins": set(), "star_pins": set(), "taps": []}
        nets[name] = net
        index = 2
        while index < len(words) and words[index] == "(":
            instance, pin = words[index + 1], words[index + 2]
            if instance == "*":
                net["star_pins"].add(pin)
            elif instance != "PIN":
                net["pins"].add((instance, pin))
            index += 4
        layer = width = None
        point = None
        while index < len(words) and words[index] != ";":
            word = words[index]
            if word == "+" and words[index + 1] == "USE":
                net["use"] = words[index + 2]
                index += 3
            elif word == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index += 2
                if words[index - 1] == "SHIELD":
                    index += 1
                layer, width, point = words[index], float(words[index + 1]) / units, None
                index += 2
            elif word == "NEW":
                layer, width, point = words[index + 1], float(words[index + 2]) / units, None
                index += 3
            elif word == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            elif word == "+" and words[index + 1] == "RECT":
                rect, next_index = two_points(words, index + 3, units)
                net["wires"].append((words[index + 2], rect))
                index = next_index
            elif word == "+" and words[index + 1] in ("POLYGON", "VIA"):
                raise InputError(f"net {name}: {words[index + 1]} shapes are not read")
            elif word == "+":
                index += 2
                while index < len(words) and words[index] not in ("+", ";", "NEW"):
                    index += 1
            elif word == "(":
                x = point[0] if words[index + 1] == "*" else float(words[index + 1]) / units
                y = point[1] if words[index + 2] == "*" else float(words[index + 2]) / units
                index += 3
                extension = 0.0
                if words[index] != ")":
                    extension = float(words[index]) / units
                    index += 1
                index += 1
                # A special wire ends at its points unless they carry an extension, as the database writes them
                if point is not None:
                    half = width / 2
                    (low, low_extension), (high, high_extension) = sorted([(point[:2], point[2]), ((x, y), extension)])
                    if low[1] == high[1]:
                        rect = (low[0] - low_extension, y - half, high[0] + high_extension, y + half)
                    elif low[0] == high[0]:
                        rect = (x - half, low[1] - low_extension, x + half, high[1] + high_extension)
                    else:
                        raise InputError(f"net {name}: diagonal wire on {layer} at ({x}, {y})")
                    net["wires"].append((layer, rect))
                point = (x, y, extension)
            else:
                via = vias.get(word) or lef_vias.get(word)
                if via is None:
                    raise InputError(f"net {name}: unknown via {word}")
                if point is None:
                    raise InputError(f"net {name}: via {word} without a point")
                index += 1
                columns = rows = 1
                step_x = step_y = 0.0
                if index < len(words) and words[index] == "DO":
                    columns, rows = int(words[index + 1]), int(words[index + 3])
                    step_x, step_y = float(words[index + 5]) / units, float(words[index + 6]) / units
                    index += 7
                for column in range(columns):
                    for row in range(rows):
                        net["vias"].append((via, point[0] + column * step_x, point[1] + row * step_y))
        if net["use"] not in ("POWER", "GROUND"):
            del nets[name]
    return nets


def placed(x, y, orientation):
    turns = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
             "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}
    if orientation not in turns:
        raise InputError(f"unknown orientation {orientation}")
    return turns[orientation]


def read_supply_pins(lines, units, nets):
    for words in def_statements(lines):
        if words[0] != "-":
            continue
        net_name = words[words.index("NET") + 1] if "NET" in words else words[1]
        if net_name not in nets:
            continue
        ports = [[[], None]]
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+" and words[index + 1] == "PORT":
                if ports[-1][0]:
                    ports.append([[], None])
                index += 2
            elif word == "+" and words[index + 1] == "LAYER":
                layer = words[index + 2]
                index += 3
                while words[index] != "(":
                    index += 1
                rect, index = two_points(words, index, units)
                ports[-1][0].append((layer, rect))
            elif word == "+" and words[index + 1] in ("POLYGON", "VIA"):
                raise InputError(f"pin {words[1]}: {words[index + 1]} shapes are not read")
            elif word == "+" and words[index + 1] in ("FIXED", "PLACED", "COVER"):
                x, y = float(words[index + 3]) / units, float(words[index + 4]) / units
                ports[-1][1] = (x, y, words[index + 6])
                index += 7
            else:
                index += 1
        # Each port is one tap
        for rects, place in ports:
            if not rects:
                continue
            if place is None:
                raise InputError(f"pin {words[1]} is not placed")
            tap = []
            for layer, (x0, y0, x1, y1) in rects:
                ax, ay = placed(x0, y0, place[2])
                bx, by = placed(x1, y1, place[2])
                rect = (min(ax, bx) + place[0], min(ay, by) + place[1], max(ax, bx) + place[0], max(ay, by) + place[1])
                nets[net_name]["wires"].append((layer, rect))
                tap.append((layer, rect))
            nets[net_name]["taps"].append(tap)


def build_shapes(nets, macros, places):
    shapes = {}
    via_sites = {}
    for name, net in nets.items():
        index = Shapes()
        for layer, rect in net["wires"]:
            index.add(layer, rect, "wire")
        sites = Shapes()
        for site, (via, x, y) in enumerate(net["vias"]):
            for layer, rects in via["rects"].items():
                for rect in rects:
                    moved = (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)
                    index.add(layer, moved, "via")
                    sites.add(layer, moved, site)
        for instance, master, x, y, orientation in places:
            macro = macros[master]
            for pin, layer, rect in macro["pins"]:
                if pin in net["star_pins"] or (instance, pin) in net["pins"]:
                    local = orient(rect, macro.get("size", (0.0, 0.0)), orientation)
                    index.add(layer, (local[0] + x, local[1] + y, local[2] + x, local[3] + y), "macro pin")
        shapes[name] = index
        via_sites[name] = sites
    return shapes, via_sites


# SIGN-OFF FILES

def read_csv(path, header):
    if not path.is_file():
        raise InputError(f"missing {path}")
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or [cell.strip() for cell in rows[0]] != header:
        raise InputError(f"{path}: header is not {','.join(header)}")
    return rows[1:]


def number(text, path, line):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{path}:{line}: not a number: {text!r}")
    if not math.isfinite(value):
        raise InputError(f"{path}:{line}: not a finite number: {text!r}")
    return value


def worst_drop(path, supply, ground):
    rows = read_csv(path, VOLTAGE_HEADER)
    if not rows:
        raise InputError(f"{path}: no pins")
    nominal = 0.0 if ground else supply
    worst = None
    for line, row in enumerate(rows, 2):
        if len(row) != len(VOLTAGE_HEADER):
            raise InputError(f"{path}:{line}: {len(row)} fields")
        volts = number(row[5], path, line)
        drop = volts - nominal if ground else nominal - volts
        if worst is None or drop > worst[0]:
            worst = (drop, row[0], row[1], row[3], row[4])
    return worst, len(rows)


def judge_currents(path, net, shapes, via_sites, layers):
    rows = read_csv(path, CURRENT_HEADER)
    if not rows:
        raise InputError(f"{path}: no segments")
    wires = []
    via_current = defaultdict(float)
    unmatched = []
    cell_pins = []
    via_ends = defaultdict(int)
    cell_layer = cell_layer_name(layers)
    taps = net["taps"]
    tap_layers = {layer for tap in taps for layer, _ in tap}
    tap_amps = [0.0] * len(taps)
    tap_edges = [[] for _ in taps]

    # The simulator holds every node inside a pin at the supply, so a tap's current is what crosses its outline
    def tap_at(layer, x, y):
        if layer in tap_layers:
            for index, tap in enumerate(taps):
                for tap_layer, rect in tap:
                    if tap_layer == layer and inside(rect, x, y):
                        return index
        return None

    for line, row in enumerate(rows, 2):
        if len(row) != len(CURRENT_HEADER):
            raise InputError(f"{path}:{line}: {len(row)} fields")
        layer0, layer1 = row[0], row[3]
        x0, y0, x1, y1 = (number(row[column], path, line) for column in (1, 2, 4, 5))
        amps = abs(number(row[6], path, line))
        for layer in (layer0, layer1):
            if layers.get(layer, {}).get("type") != "ROUTING":
                raise InputError(f"{path}:{line}: {layer} is not a routing layer of the LEF")
        ends = {tap_at(layer0, x0, y0), tap_at(layer1, x1, y1)}
        crossed = [tap for tap in ends if tap is not None] if len(ends) == 2 else []
        for tap in crossed:
            tap_amps[tap] += amps
        if layer0 == layer1:
            start = list(shapes.holding(layer0, x0, y0))
            finish = list(shapes.holding(layer0, x1, y1))
            diagonal = abs(x0 - x1) > TOLERANCE_UM and abs(y0 - y1) > TOLERANCE_UM
            short = abs(x0 - x1) + abs(y0 - y1) <= CELL_PIN_UM
            if layer0 == cell_layer and short and (diagonal or not start or not finish):
                cell_pins.append((amps, (x0, y0, x1, y1)))
                continue
            if not start or not finish:
                unmatched.append(line)
                continue
            horizontal = abs(x0 - x1) >= abs(y0 - y1)

            def across(rect):
                return (rect[3] - rect[1]) if horizontal else (rect[2] - rect[0])

            def along(rect):
                return (rect[2] - rect[0]) if horizontal else (rect[3] - rect[1])

            # The simulator lays its resistors along each shape, so a shape that runs the segment's way is taken
            # first. A segment across a shape, such as a hop from a via to a strip's middle, takes the shape's width.
            common = [(rect, item) for rect, item in start if (rect, item) in finish]
            running = [(across(rect), item) for rect, item in common if along(rect) >= across(rect)]
            if running:
                width, kind = max(running)
            elif common:
                width, kind = max((min(rect[2] - rect[0], rect[3] - rect[1]), item) for rect, item in common)
            else:
                # Two shapes that overlap or abut: the narrower one carries the current across the joint
                width = min(max(across(rect) for rect, _ in start), max(across(rect) for rect, _ in finish))
                kind = "joint"
            limit = layers[layer0]["dc"]
            if limit is None:
                raise InputError(f"{path}:{line}: {layer0} has no DCCURRENTDENSITY in the LEF")
            allowed = EM_SHARE * limit * width * 1e-3
            item = (amps / allowed, amps, allowed, f"{layer0} {kind} {width:.2f} um", (x0, y0, x1, y1), layer0, width)
            wires.append(item)
            for tap in crossed:
                tap_edges[tap].append(item)
        else:
            # The simulator joins a via to the nearest node of each metal, which may lie outside the via's own
            # enclosure, so a via that holds either end is taken when none holds both
            pair = {layer0, layer1}
            below = {site for _, site in via_sites.holding(layer0, x0, y0) if set(net["vias"][site][0]["metals"]) == pair}
            above = {site for _, site in via_sites.holding(layer1, x1, y1) if set(net["vias"][site][0]["metals"]) == pair}
            middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
            if below & above:
                candidates, how = below & above, "both ends"
            elif below | above:
                candidates, how = below | above, "one end"
            else:
                candidates = {site for site in via_sites.near(layer0, middle_x, middle_y, VIA_SEARCH_UM)
                              if set(net["vias"][site][0]["metals"]) == pair}
                how = f"within {VIA_SEARCH_UM:g} um"
            if not candidates:
                unmatched.append(line)
                continue
            site = min(candidates, key=lambda index: (net["vias"][index][1] - middle_x) ** 2
                       + (net["vias"][index][2] - middle_y) ** 2)
            via_current[site] += amps
            via_ends[how] += 1
    if unmatched:
        lines = ", ".join(str(line) for line in unmatched[:5])
        raise InputError(f"{path}: {len(unmatched)} segments on no shape of the DEF (lines {lines} ...)")
    vias = []
    for site, amps in via_current.items():
        via, x, y = net["vias"][site]
        limit = layers[via["cut"]]["dc"]
        if limit is None:
            raise InputError(f"{via['cut']} has no DCCURRENTDENSITY in the LEF")
        # The kit gives cut limits per cut, not per square micron, so the LEF value is read that way
        allowed = EM_SHARE * limit * via["cuts"] * 1e-3
        vias.append((amps / allowed, amps, allowed, f"{via['cut']} {via['cuts']} cuts", (x, y, x, y), via["cut"],
                     via["cuts"], via["metals"]))
    cell_pins.sort(reverse=True)

    # TAPS
    tap_results = []
    for index, tap in enumerate(taps):
        arrays = [item for item in vias
                  if any(layer in item[7] and inside(rect, item[4][0], item[4][1]) for layer, rect in tap)]
        tap_results.append({"rects": tap, "amps": tap_amps[index], "edges": tap_edges[index], "arrays": arrays})
    return wires, vias, cell_pins, dict(via_ends), tap_results


def inside(rect, x, y):
    return (rect[0] - TOLERANCE_UM <= x <= rect[2] + TOLERANCE_UM
            and rect[1] - TOLERANCE_UM <= y <= rect[3] + TOLERANCE_UM)


def cell_layer_name(layers):
    return next(name for name, layer in layers.items() if layer["type"] == "ROUTING")


# REPORT

def main():
    parser = argparse.ArgumentParser(description="Static drop and supply current density from the IR files of sign-off")
    parser.add_argument("--ir", required=True, help="folder with NET.current.csv and NET.voltage.csv")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that the IR check read")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then macro LEFs")
    parser.add_argument("--supply", type=float, default=1.2, help="typical supply in V")
    parser.add_argument("--taps", help="taps each rail must have on the north and south edges, as NORTH,SOUTH")
    parser.add_argument("--report", help="also write the report here")
    parser.add_argument("--json", help="also write the figures here, for the record")
    parser.add_argument("--map", help="write every segment of the most loaded wire layer here, for its picture")
    args = parser.parse_args()

    out = []
    try:
        wanted_taps = None
        if args.taps:
            try:
                wanted_taps = tuple(int(count) for count in args.taps.split(","))
            except ValueError:
                wanted_taps = ()
            if len(wanted_taps) != 2:
                raise InputError(f"--taps {args.taps}: expected NORTH,SOUTH")
        layers, lef_vias_raw, macros = read_lefs(args.lef)
        lef_vias = {name: via_record(name, via["rects"], layers) for name, via in lef_vias_raw.items()}
        units, die, sections = def_sections(args.def_file, {"VIAS", "COMPONENTS", "PINS", "SPECIALNETS"})
        def_vias = read_def_vias(sections["VIAS"], units, layers)
        places = read_macro_places(sections["COMPONENTS"], units, macros)
        nets = read_special_nets(sections["SPECIALNETS"], units, def_vias, lef_vias, layers)
        if not nets:
            raise InputError(f"{args.def_file}: no POWER or GROUND special net")
        read_supply_pins(sections["PINS"], units, nets)
        shapes, via_sites = build_shapes(nets, macros, places)

        ir = Path(args.ir)
        power = None
        report_json = ir.parent / "report.json"
        if report_json.is_file():
            figures = json.loads(report_json.read_text()).get("figures", {})
            power = figures.get("power_mw")
        out.append(f"Grid report of {args.def_file} from {ir}")
        out.append(f"workload power {power} mW" if power is not None else "workload power not in report.json")
        out.append("")

        failed = []
        drop_rows = []
        segment_rows = []
        cell_pin_rows = []
        via_match_rows = []
        tap_rows = []
        tap_totals = []
        for name in sorted(nets):
            net = nets[name]
            ground = net["use"] == "GROUND"
            (drop, instance, terminal, x, y), pins = worst_drop(ir / f"{name}.voltage.csv", args.supply, ground)
            percent = 100.0 * drop / args.supply
            scaled = percent * SCALE
            drop_rows.append((name, pins, drop * 1e3, percent, scaled, f"{instance}/{terminal} at ({x}, {y})"))
            if percent > DROP_PCT:
                failed.append(f"{name} drop {percent:.3f}% over {DROP_PCT}%")
            if scaled > SCALED_DROP_PCT:
                failed.append(f"{name} drop at {SCALE} times {scaled:.3f}% over {SCALED_DROP_PCT}%")

            wires, vias, cell_pins, via_ends, taps = judge_currents(ir / f"{name}.current.csv", net, shapes[name],
                                                                    via_sites[name], layers)
            for label, items in (("wire", wires), ("via", vias)):
                items.sort(key=lambda item: item[0], reverse=True)
                over = sum(1 for item in items if item[0] > 1.0)
                segment_rows.append((name, label, items, over))
                if over:
                    failed.append(f"{name}: {over} {label} segments over {EM_SHARE} of the DC limit")
            cell_pin_rows.append((name, cell_pins))
            via_match_rows.append((name, via_ends))

            # TAPS
            total = sum(tap["amps"] for tap in taps)
            tap_totals.append((name, total))
            edges = defaultdict(int)
            for tap in taps:
                box = bounding(rect for _, rect in tap["rects"])
                tap["box"] = box
                tap["edge"] = ("north" if box[3] >= die[3] - EDGE_UM else "south" if box[1] <= die[1] + EDGE_UM
                               else "inside")
                edges[tap["edge"]] += 1
                place = f"({(box[0] + box[2]) / 2:.1f}, {(box[1] + box[3]) / 2:.1f})"
                if tap["amps"] == 0.0:
                    failed.append(f"{name} tap at {place} carries no current")
                for label, items in (("pin metal", tap["edges"]), ("via array", tap["arrays"])):
                    worst = max((item[0] for item in items), default=0.0)
                    if worst > 1.0:
                        failed.append(f"{name} tap at {place}: {label} at {worst:.3f} of the bound")
            order = {"north": 0, "south": 1, "inside": 2}
            taps.sort(key=lambda tap: (order[tap["edge"]], tap["box"][0]))
            tap_rows.append((name, taps, total))
            if wanted_taps is not None:
                found = (edges["north"], edges["south"], edges["inside"])
                if found != wanted_taps + (0,):
                    failed.append(f"{name}: {len(taps)} taps, {found[0]} north, {found[1]} south and {found[2]} inside,"
                                  f" against {wanted_taps[0]} north and {wanted_taps[1]} south")

        # STATIC DROP
        out.append(f"Static drop against {DROP_PCT}% of {args.supply} V, and {SCALED_DROP_PCT}% at {SCALE} times the power")
        out.append(f"{'net':6} {'pins':>8} {'drop mV':>9} {'drop %':>8} {'x1.25 %':>8}  worst pin")
        for name, pins, millivolts, percent, scaled, where in drop_rows:
            out.append(f"{name:6} {pins:8d} {millivolts:9.3f} {percent:8.3f} {scaled:8.3f}  {where}")
        out.append("")

        # CURRENT DENSITY
        out.append(f"Current against {EM_SHARE} of the LEF DC limit (share 1.00 is the limit)")
        for name, label, items, over in segment_rows:
            out.append(f"{name} {label} segments: {len(items)}, over the limit: {over}")
            out.append(f"  {'share':>6} {'current mA':>11} {'allowed mA':>11}  shape, place in um")
            for share, amps, allowed, what, box, *_ in items[:WORST]:
                place = "({:.3f}, {:.3f})".format(*box[:2])
                if box[:2] != box[2:]:
                    place += " to ({:.3f}, {:.3f})".format(*box[2:])
                out.append(f"  {share:6.3f} {amps * 1e3:11.4f} {allowed * 1e3:11.4f}  {what}, {place}")
        out.append("")

        # BY LAYER
        layer_rows = []
        for name, label, items, over in segment_rows:
            groups = defaultdict(list)
            for item in items:
                groups[item[5]].append(item)
            for layer in sorted(groups, key=lambda layer: list(layers).index(layer)):
                group = groups[layer]
                worst = group[0]
                middle = ((worst[4][0] + worst[4][2]) / 2, (worst[4][1] + worst[4][3]) / 2)
                layer_rows.append({
                    "net": name, "kind": label, "layer": layer, "checked": len(group),
                    "share": worst[0], "current_ma": worst[1] * 1e3, "allowed_ma": worst[2] * 1e3,
                    "shape": worst[3], "x": middle[0], "y": middle[1],
                    "high": sum(1 for item in group if item[0] > HIGH_SHARE),
                    "over": sum(1 for item in group if item[0] > 1.0)})
        out.append(f"By layer: segments or vias checked, the most loaded, and how many lie above {HIGH_SHARE} and 1.0"
                   f" of the bound")
        out.append(f"{'net':6} {'layer':10} {'kind':5} {'checked':>8} {'worst':>6} {'mA':>8}  {'place in um':24}"
                   f" {'>' + str(HIGH_SHARE):>5} {'>1':>4}")
        for row in layer_rows:
            place = f"({row['x']:.1f}, {row['y']:.1f})"
            out.append(f"{row['net']:6} {row['layer']:10} {row['kind']:5} {row['checked']:8d} {row['share']:6.3f}"
                       f" {row['current_ma']:8.4f}  {place:24} {row['high']:5d} {row['over']:4d}")
        out.append("")

        # TAP TABLE
        out.append("Taps: current, and the most loaded pin metal segment and via array at the tap")
        out.append(f"{'net':6} {'edge':6} {'place in um':20} {'mA':>8} {'rail':>6}  {'pin metal':28}  via arrays")
        for name, taps, total in tap_rows:
            for tap in taps:
                box = tap["box"]
                place = f"({(box[0] + box[2]) / 2:.1f}, {(box[1] + box[3]) / 2:.1f})"
                rail = tap["amps"] / total if total else 0.0
                out.append(f"{name:6} {tap['edge']:6} {place:20} {tap['amps'] * 1e3:8.3f} {rail:6.3f}"
                           f"  {pin_text(tap['edges']):28}  {array_text(tap['arrays'])}")
        for name, total in tap_totals:
            line = f"{name}: taps carry {total * 1e3:.3f} mA"
            if power is None:
                line += ", not compared with the workload, whose power is not in report.json"
            else:
                expected = power * 1e-3 / args.supply
                line += f", the workload's power at {args.supply} V draws {expected * 1e3:.3f} mA"
                if abs(total / expected - 1.0) > TAP_BALANCE:
                    failed.append(f"{name}: taps carry {total * 1e3:.3f} mA of the {expected * 1e3:.3f} mA that the"
                                  f" workload draws, so current enters the grid where the layout has no tap")
            out.append(line)
        out.append("")

        # VIA MATCHING
        out.append("Via segments of the simulator summed per via of the DEF, found by")
        for name, via_ends in via_match_rows:
            out.append(f"{name}: " + ", ".join(f"{how} {count}" for how, count in sorted(via_ends.items())))
        out.append("")

        # CELL PINS
        out.append(f"Not judged: short {cell_layer_name(layers)} links from the grid into the cells' own pin shapes")
        for name, cell_pins in cell_pin_rows:
            worst = f", worst {cell_pins[0][0] * 1e3:.4f} mA" if cell_pins else ""
            out.append(f"{name}: {len(cell_pins)} links{worst}")
        out.append("")

        # MOST LOADED WIRE LAYER
        wire_rows = [row for row in layer_rows if row["kind"] == "wire"]
        map_layer = max(wire_rows, key=lambda row: row["share"])["layer"] if wire_rows else None
        if args.map:
            if map_layer is None:
                raise InputError("no wire segments to map")
            Path(args.map).parent.mkdir(parents=True, exist_ok=True)
            with open(args.map, "w", newline="") as handle:
                writer = csv.writer(handle)
                writer.writerow(["net", "x0", "y0", "x1", "y1", "width", "share"])
                for name, label, items, _ in segment_rows:
                    for item in items:
                        if label == "wire" and item[5] == map_layer:
                            writer.writerow([name, *(f"{value:.3f}" for value in item[4]), f"{item[6]:.3f}",
                                             f"{item[0]:.4f}"])
    except InputError as error:
        out.append(f"GRID ERROR {error}")
        emit(out, args.report)
        return 2

    if failed:
        out.extend(f"GRID FAIL {item}" for item in failed)
    else:
        out.append("GRID PASS")
    emit(out, args.report)

    if args.json:
        used = {row["layer"] for row in layer_rows}
        record = {
            "def": args.def_file, "ir": str(ir), "power_mw": power, "supply_v": args.supply,
            "drop_pct": DROP_PCT, "scale": SCALE, "scaled_drop_pct": SCALED_DROP_PCT,
            "em_share": EM_SHARE, "high_share": HIGH_SHARE, "die": die,
            "macros": [{"name": instance, "box": macro_box(macros[master], x, y, orientation)}
                       for instance, master, x, y, orientation in places],
            "limits": [{"layer": layer, "type": layers[layer]["type"], "dc": layers[layer]["dc"],
                        "bound": EM_SHARE * layers[layer]["dc"]} for layer in layers if layer in used],
            "drop": [{"net": name, "ground": nets[name]["use"] == "GROUND", "pins": pins, "mv": millivolts,
                      "pct": percent, "scaled_pct": scaled, "worst": where}
                     for name, pins, millivolts, percent, scaled, where in drop_rows],
            "layers": layer_rows,
            "taps": [tap_record(name, tap, total) for name, taps, total in tap_rows for tap in taps],
            "tap_totals": [{"net": name, "ma": total * 1e3} for name, total in tap_totals],
            "cell_pins": [{"net": name, "links": len(cell_pins),
                           "worst_ma": cell_pins[0][0] * 1e3 if cell_pins else 0.0}
                          for name, cell_pins in cell_pin_rows],
            "map_layer": map_layer,
            "failed": failed,
            "verdict": "FAIL" if failed else "PASS",
        }
        Path(args.json).parent.mkdir(parents=True, exist_ok=True)
        Path(args.json).write_text(json.dumps(record, indent=1) + "\n")
    return 1 if failed else 0


def bounding(rects):
    rects = list(rects)
    return (min(rect[0] for rect in rects), min(rect[1] for rect in rects),
            max(rect[2] for rect in rects), max(rect[3] for rect in rects))


def macro_box(macro, x, y, orientation):
    size = macro.get("size", (0.0, 0.0))
    local = orient((0.0, 0.0, size[0], size[1]), size, orientation)
    return (local[0] + x, local[1] + y, local[2] + x, local[3] + y)


def worst_pin(items):
    if not items:
        return None
    share, amps, allowed, what, box, layer, width = max(items)
    return {"share": share, "ma": amps * 1e3, "width_um": width, "ma_per_um": amps * 1e3 / width, "layer": layer}


def worst_array(items):
    if not items:
        return None
    share, amps, allowed, what, box, cut, cuts, metals = max(items)
    return {"share": share, "ma": amps * 1e3, "cuts": cuts, "ma_per_cut": amps * 1e3 / cuts, "layer": cut,
            "count": len(items), "total_ma": sum(item[1] for item in items) * 1e3,
            "total_cuts": sum(item[6] for item in items)}


def pin_text(items):
    pin = worst_pin(items)
    if pin is None:
        return "none"
    return f"{pin['ma_per_um']:.3f} mA/um on {pin['width_um']:.2f} um, {pin['share']:.3f}"


def array_text(items):
    array = worst_array(items)
    if array is None:
        return "none"
    return (f"{array['count']} {array['layer']} of {array['total_cuts']} cuts, {array['total_ma']:.3f} mA;"
            f" worst {array['ma_per_cut']:.4f} mA a cut, {array['share']:.3f}")


def tap_record(name, tap, total):
    box = tap["box"]
    return {"net": name, "edge": tap["edge"], "x": (box[0] + box[2]) / 2, "y": (box[1] + box[3]) / 2, "box": box,
            "layer": tap["rects"][0][0], "ma": tap["amps"] * 1e3, "rail": tap["amps"] / total if total else 0.0,
            "pin": worst_pin(tap["edges"]), "array": worst_array(tap["arrays"])}


def emit(lines, report):
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if report:
        Path(report).parent.mkdir(parents=True, exist_ok=True)
        Path(report).write_text(text)


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        # A crash must never read as a missed limit
        print(f"GRID ERROR {type(error).__name__}: {error}")
        status = 2
    sys.exit(status)
