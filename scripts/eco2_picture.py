#!/usr/bin/env python3
import argparse
import sys
import time
from collections import Counter
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

IMAGE_WIDTH = 1400
TEXT_UM = 34.0
TAG_UM = 24.0
GAP_UM = 120.0
MARGIN_UM = 30.0
MARK_UM = 26.0                 # side of a spare's mark in the whole-die panel
ZOOM_MARK_UM = 14.0
ZOOM_MARGIN_UM = 22.0
FILLERS = ("sg13g2_fill_", "sg13g2_decap_")
SWAPPED = {"E", "W", "FE", "FW"}
OUTPUTS = {"Y", "X", "Q"}
WIRE_LAYERS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3")

CELLS = 0xcfcfcf
OUTLINE = 0x404040
NEW = 0xe0001b
REMOVED = 0x1f9ad8
BLACK = 0x000000
WHITE = 0xffffff

# Spares are grouped by the net on their output pin, and each zoom panel shows one or more groups
GROUPS = (
    ("write request and held tests", "near the re-estimator", 0x1f3fd0, ("eco2_write_request", "eco2_refit_")),
    ("engine and result bits", "near the sequencer", 0x0f8a3a, ("eco2_engine_", "eco2_result_")),
    ("bit 30 gates", "near the result output", 0xa22ac8, ("eco2_quality_", "eco2_tdata30_")),
)
PANELS = ((0,), (1, 2))


class PictureError(Exception):
    pass


# TECHNOLOGY AND CELLS

def read_lefs(paths):
    sizes = {}
    blocks = set()
    widths = {}
    vias = {}
    macro = layer = via = via_layer = None
    routing = False
    for path in paths:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                key = words[0].upper()
                if via:
                    if key == "END" and words[1:2] == [via]:
                        via = None
                    elif key == "LAYER":
                        via_layer = words[1]
                    elif key == "RECT":
                        if via_layer is None or len(words) < 5:
                            raise PictureError(f"{path}:{number}: unreadable via shape '{line.strip()}'")
                        vias[via].append((via_layer, *(float(value) for value in words[1:5])))
                elif layer:
                    if key == "END" and words[1:2] == [layer]:
                        layer = None
                    elif key == "TYPE":
                        routing = words[1] == "ROUTING"
                    elif key == "WIDTH" and len(words) == 3 and routing and layer not in widths:
                        widths[layer] = float(words[1])
                elif macro:
                    if key == "END" and words[1:2] == [macro]:
                        macro = None
                    elif key == "CLASS" and words[1:2] == ["BLOCK"]:
                        blocks.add(macro)
                    elif key == "SIZE":
                        sizes[macro] = (float(words[1]), float(words[3]))
                elif key == "MACRO" and len(words) == 2:
                    macro = words[1]
                elif key == "LAYER" and len(words) == 2:
                    layer, routing = words[1], False
                elif key == "VIA" and len(words) >= 2:
                    via, via_layer = words[1], None
                    vias[via] = []
    if not sizes:
        raise PictureError("the LEF files hold no macro sizes")
    missing = [name for name in WIRE_LAYERS if name.startswith("Metal") and name not in widths]
    if missing:
        raise PictureError(f"the LEF files give no default width of {', '.join(missing)}")
    return sizes, blocks, widths, vias


def read_patch(path):
    rows = []
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words[:2] == ["set", "eco2(pins)"]:
                inside = True
            elif inside and words == ["}"]:
                break
            elif inside and words and not words[0].startswith("#"):
                if len(words) != 3:
                    raise PictureError(f"{path}:{number}: unreadable pin row '{line.strip()}'")
                rows.append(tuple(words))
        else:
            raise PictureError(f"{path}: no complete 'set eco2(pins)' list")
    if not rows:
        raise PictureError(f"{path}: the eco2(pins) list is empty")
    return rows


def read_names(path):
    names = [line.strip() for line in open(path) if line.strip()]
    if not names:
        raise PictureError(f"{path} is empty")
    return names


def read_branches(path):
    branches = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip():
            continue
        fields = [field.strip() for field in line.split("|")]
        segment = fields[3].split() if len(fields) == 4 else []
        if len(segment) != 5:
            raise PictureError(f"{path}:{number}: unreadable branch line '{line.strip()}'")
        cells = [pin.split()[0] for pin in fields[2].split(",") if pin.split()]
        if not cells:
            raise PictureError(f"{path}:{number}: branch without pins '{line.strip()}'")
        branches[fields[0]] = ((segment[0], *(int(value) for value in segment[1:])), cells)
    return branches


# DEF

def read_def(path, wanted):
    units = die = None
    cells = {}
    nets = {}
    components = net_count = entries = 0
    section = None
    seen = set()
    statement = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if section is None:
                if words[:1] == ["UNITS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    if len(words) != 10:
                        raise PictureError(f"{path}:{number}: the die area is not a rectangle")
                    die = tuple(int(words[index]) for index in (2, 3, 6, 7))
                elif words[:1] in (["COMPONENTS"], ["NETS"]):
                    section = words[0]
                    seen.add(section)
                    if section == "NETS":
                        net_count = int(words[1])
                    else:
                        components = int(words[1])
            elif words[:2] == ["END", section]:
                section = None
            elif section == "COMPONENTS":
                statement += words
                if not statement or not statement[-1].endswith(";"):
                    continue
                if statement[0] != "-" or len(statement) < 3:
                    raise PictureError(f"{path}:{number}: unreadable component '{' '.join(statement)}'")
                place = None
                for state in ("PLACED", "FIXED"):
                    if state in statement:
                        at = statement.index(state)
                        try:
                            place = (int(statement[at + 2]), int(statement[at + 3]), statement[at + 5])
                        except (ValueError, IndexError):
                            raise PictureError(f"{path}:{number}: unreadable placement '{' '.join(statement)}'")
                cells[statement[1]] = (statement[2], place)
                statement = []
            elif section == "NETS" and words:
                if current is None:
                    if words[0] != "-" or len(words) < 2:
                        raise PictureError(f"{path}:{number}: unreadable net entry '{line.strip()}'")
                    entries += 1
                    current = words[1]
                    if current in wanted:
                        nets[current] = []
                if current in nets:
                    nets[current].append((number, words))
                if words[-1].endswith(";"):
                    current = None
    if units is None or die is None or seen != {"COMPONENTS", "NETS"}:
        raise PictureError(f"{path}: no UNITS, DIEAREA, COMPONENTS or NETS")
    if section is not None or current is not None or statement:
        raise PictureError(f"{path}: ends inside the {section} section")
    if len(cells) != components:
        raise PictureError(f"{path}: {len(cells)} components read, the header gives {components}")
    if entries != net_count:
        raise PictureError(f"{path}: {entries} nets read, the header gives {net_count}")
    return units, die, cells, nets


def wiring(name, lines, path, units, widths, vias):
    """The shapes of one net's routing as (layer, left, bottom, right, top) in DEF units."""
    tokens = [(number, word) for number, words in lines for word in words]
    shapes = []
    segments = []

    def fail(at, text):
        number = tokens[min(at, len(tokens) - 1)][0]
        raise PictureError(f"{path}:{number}: net {name}: {text}")

    def word(at):
        if at >= len(tokens):
            fail(at, "the entry ends early")
        return tokens[at][1]

    def point(at, previous):
        if word(at) != "(":
            fail(at, f"'{word(at)}' where a point should be")
        values = []
        at += 1
        while word(at) != ")":
            values.append(word(at))
            at += 1
        if len(values) not in (2, 3):
            fail(at, f"point with {len(values)} values")
        try:
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) == 3 else None
        except (ValueError, TypeError):
            fail(at, f"unreadable point ( {' '.join(values)} )")
        return (x, y, extension), at + 1

    def segment(layer, start, end, at):
        half = round(widths[layer] * units) // 2
        if start[0] != end[0] and start[1] != end[1]:
            fail(at, f"diagonal wire on {layer}")
        first = half if start[2] is None else start[2]
        last = half if end[2] is None else end[2]
        if start[:2] > end[:2]:
            start, end, first, last = end, start, last, first
        if start[1] == end[1]:
            shapes.append((layer, start[0] - first, start[1] - half, end[0] + last, end[1] + half))
        else:
            shapes.append((layer, start[0] - half, start[1] - first, end[0] + half, end[1] + last))
        segments.append((layer, *start[:2], *end[:2]))

    def path_from(at):
        layer = word(at)
        if layer not in widths:
            fail(at, f"wire on {layer}, which has no default width in the LEF files")
        at += 1
        if word(at) == "TAPER":
            at += 1
        previous = None
        while word(at) not in ("NEW", "+", ";"):
            if word(at) == "(":
                current, at = point(at, previous)
                if previous is not None:
                    segment(layer, previous, current, at)
                previous = current
            elif word(at) == "RECT":
                if previous is None:
                    fail(at, "RECT before a point")
                values = []
                for offset in range(6):
                    values.append(word(at + 1 + offset))
                if values[0] != "(" or values[5] != ")":
                    fail(at, "unreadable RECT")
                try:
                    left, bottom, right, top = (int(value) for value in values[1:5])
                except ValueError:
                    fail(at, "unreadable RECT")
                x, y = previous[:2]
                shapes.append((layer, x + left, y + bottom, x + right, y + top))
                at += 7
            elif word(at) in vias:
                if previous is None:
                    fail(at, f"via {word(at)} before a point")
                x, y = previous[:2]
                geometry = vias[word(at)]
                for via_layer, left, bottom, right, top in geometry:
                    shapes.append((via_layer, x + round(left * units), y + round(bottom * units),
                                   x + round(right * units), y + round(top * units)))
                metals = [entry[0] for entry in geometry if entry[0] in widths]
                if layer in metals:
                    others = [metal for metal in metals if metal != layer]
                    layer = others[0] if others else layer
                at += 1
            else:
                fail(at, f"unreadable routing word '{word(at)}' (no such via in the LEF files?)")
        return at

    at = 2
    while word(at) == "(":
        while word(at) != ")":
            at += 1
        at += 1
    while word(at) != ";":
        if word(at) != "+":
            fail(at, f"'{word(at)}' where a property should start")
        key = word(at + 1)
        if key in ("USE", "SOURCE", "WEIGHT"):
            at += 3
        elif key in ("ROUTED", "FIXED", "COVER"):
            at = path_from(at + 2)
            while word(at) == "NEW":
                at = path_from(at + 1)
        else:
            fail(at, f"property '+ {key}' is not read by this script")
    return Counter(shapes), Counter(segments)


# PICTURE

class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("ECO2")
        self.layers = []
        self.generator = db.TextGenerator.default_generator()

    def add_layer(self, color, solid=True, width=1):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, color, solid, width))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(db.DBox(*box))

    def width(self, text, height):
        return self.generator.text(text, self.layout.dbu, height).bbox().width() * self.layout.dbu

    def label(self, layer, text, x, y, height=TEXT_UM, anchor="left"):
        region = self.generator.text(text, self.layout.dbu, height)
        if anchor == "right":
            x -= region.bbox().right * self.layout.dbu
        region.move(db.Vector(round(x / self.layout.dbu), round(y / self.layout.dbu)))
        self.top.shapes(layer).insert(region)
        box = region.bbox()
        return tuple(value * self.layout.dbu for value in (box.left, box.bottom, box.right, box.top))

    def save(self, path, scene):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for index, color, solid, width in self.layers:
            node = lay.LayerPropertiesNode()
            info = self.layout.get_info(index)
            node.source = f"{info.layer}/{info.datatype}@1"
            node.fill_color = color
            node.frame_color = color
            node.dither_pattern = 0 if solid else 1
            node.width = width
            view.insert_layer(view.end_layers(), node)
        view.zoom_box(scene)
        view.save_image(str(path), IMAGE_WIDTH, round(IMAGE_WIDTH * scene.height() / scene.width()))


class Panel:
    """A window of the die drawn magnified at a place of the picture."""

    def __init__(self, window, left, bottom, scale):
        self.window = window
        self.left, self.bottom, self.scale = left, bottom, scale

    def map(self, box):
        window = self.window
        left, bottom = max(box[0], window[0]), max(box[1], window[1])
        right, top = min(box[2], window[2]), min(box[3], window[3])
        if left >= right or bottom >= top:
            return None
        return (self.left + (left - window[0]) * self.scale, self.bottom + (bottom - window[1]) * self.scale,
                self.left + (right - window[0]) * self.scale, self.bottom + (top - window[1]) * self.scale)

    def point(self, x, y):
        return self.left + (x - self.window[0]) * self.scale, self.bottom + (y - self.window[1]) * self.scale

    def frame(self):
        return (self.left, self.bottom, self.left + (self.window[2] - self.window[0]) * self.scale,
                self.bottom + (self.window[3] - self.window[1]) * self.scale)


def grown(box, size):
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    half_x = max(box[2] - box[0], size) / 2
    half_y = max(box[3] - box[1], size) / 2
    return (x - half_x, y - half_y, x + half_x, y + half_y)


def grown_by(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def cell_box(master, place, units, sizes):
    if master not in sizes:
        raise PictureError(f"master {master} is in no LEF file")
    width, height = sizes[master]
    x, y, orientation = place
    if orientation in SWAPPED:
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def draw(args):
    sizes, blocks, widths, vias = read_lefs(args.lef)
    rows = read_patch(args.patch)
    changed = read_names(args.changed)
    released = read_names(args.released)
    branches = read_branches(args.branches)
    wanted = set(changed) | set(released)
    if not set(branches) <= set(changed):
        raise PictureError(f"{args.branches} names nets that are not in {args.changed}")
    units, die_dbu, cells, nets = read_def(args.def_path, wanted)
    base_units, _, base_cells, base_nets = read_def(args.base_def, wanted)
    if base_units != units:
        raise PictureError(f"{args.base_def} and {args.def_path} differ in their DEF units")
    die = tuple(value / units for value in die_dbu)

    # USED SPARES AND THEIR GROUPS
    spares = {}
    for cell, pin, net in rows:
        spares.setdefault(cell, [])
        if pin in OUTPUTS:
            spares[cell].append(net)
    members = [[] for _ in GROUPS]
    for cell in sorted(spares):
        if cell not in cells:
            raise PictureError(f"used spare {cell} is not in {args.def_path}")
        master, place = cells[cell]
        if place is None:
            raise PictureError(f"used spare {cell} is not placed in {args.def_path}")
        if base_cells.get(cell) != (master, place):
            raise PictureError(f"used spare {cell} is not the same {master} at the same place in {args.base_def}")
        if len(spares[cell]) != 1:
            raise PictureError(f"used spare {cell} drives {len(spares[cell])} nets in {args.patch}, not one")
        output = spares[cell][0]
        group = [index for index, entry in enumerate(GROUPS) if output.startswith(entry[3])]
        if not group:
            raise PictureError(f"used spare {cell} drives {output}, which is in no function group")
        members[group[0]].append((cell, output, cell_box(master, place, units, sizes)))
    for (name, _, _, _), group in zip(GROUPS, members):
        if not group:
            raise PictureError(f"no used spare of {args.patch} is among the {name}")

    # NEW AND REMOVED WIRING
    for name in changed:
        if name not in nets:
            raise PictureError(f"changed net {name} is not in {args.def_path}")
        if name.startswith("eco2_") == (name in base_nets):
            raise PictureError(f"changed net {name} is {'' if name in base_nets else 'not '}in {args.base_def}")
    for name in released:
        if name not in base_nets or name not in nets:
            raise PictureError(f"released tie net {name} is not in both {args.base_def} and {args.def_path}")
    added = Counter()
    removed = Counter()
    added_segments = Counter()
    losses = {}
    for name in sorted(wanted):
        new, segments = (wiring(name, nets[name], args.def_path, units, widths, vias) if name in nets
                         else (Counter(), Counter()))
        old, old_segments = (wiring(name, base_nets[name], args.base_def, units, widths, vias) if name in base_nets
                             else (Counter(), Counter()))
        if name in released:
            if new:
                raise PictureError(f"released tie net {name} keeps wiring in {args.def_path}")
        elif not new:
            raise PictureError(f"changed net {name} has no wiring in {args.def_path}")
        if name in branches and not (old[branches[name][0]] and new[branches[name][0]]):
            raise PictureError(f"the segment that the branch of {name} joins is not in its wiring in both DEFs")
        added += new - old
        removed += old - new
        added_segments += segments - old_segments
        if old - new:
            losses[name] = sum((old - new).values())
    wire_length = sum((abs(end_x - start_x) + abs(end_y - start_y)) * count
                      for (_, start_x, start_y, end_x, end_y), count in added_segments.items())
    layers = sorted({shape[0] for shape in added} | {shape[0] for shape in removed})
    stray = [layer for layer in layers if layer not in WIRE_LAYERS]
    if stray:
        raise PictureError(f"changed wiring on {', '.join(stray)}, outside Metal1 to Metal3")

    def boxes(shapes):
        return [tuple(value / units for value in shape[1:]) for shape in sorted(shapes)]

    new_boxes = boxes(added)
    removed_boxes = boxes(removed)

    # CELLS OF THE LAYOUT
    standard = []
    macros = []
    for name in sorted(cells):
        master, place = cells[name]
        if place is None or master.startswith(FILLERS):
            continue
        (macros if master in blocks else standard).append(cell_box(master, place, units, sizes))

    picture = Picture()
    cell_layer = picture.add_layer(CELLS)
    blank = picture.add_layer(WHITE)
    removed_layer = picture.add_layer(REMOVED, width=3)
    new_layer = picture.add_layer(NEW, width=2)
    outline = picture.add_layer(OUTLINE, solid=False)
    mark_layers = [picture.add_layer(entry[2], solid=False, width=3) for entry in GROUPS]
    name_layers = [picture.add_layer(entry[2]) for entry in GROUPS]
    frame = picture.add_layer(BLACK, solid=False, width=2)
    text = picture.add_layer(BLACK)
    width = die[2] - die[0]

    # ZOOM WINDOWS
    # Each takes its groups' spares and the old segments that their branches join
    windows = []
    for panel in PANELS:
        found = [box for index in panel for _, _, box in members[index]]
        names = {cell for index in panel for cell, _, _ in members[index]}
        for (_, *segment), pins in branches.values():
            if pins[0] in names:
                found.append(tuple(value / units for value in segment))
        windows.append((min(box[0] for box in found) - ZOOM_MARGIN_UM, min(box[1] for box in found) - ZOOM_MARGIN_UM,
                        max(box[2] for box in found) + ZOOM_MARGIN_UM, max(box[3] for box in found) + ZOOM_MARGIN_UM))

    # WHOLE DIE
    for box in standard:
        picture.box(cell_layer, box)
    for box in removed_boxes:
        picture.box(removed_layer, box)
    for box in new_boxes:
        picture.box(new_layer, box)
    for box in macros + [die]:
        picture.box(outline, box)
    for index, group in enumerate(members):
        for _, _, box in group:
            picture.box(mark_layers[index], grown(box, MARK_UM))
        right = windows[[number for number, panel in enumerate(PANELS) if index in panel][0]][0] - 12
        middle = sum(box[1] + box[3] for _, _, box in group) / (2 * len(group))
        shown = picture.label(name_layers[index], GROUPS[index][0], right, middle - TEXT_UM / 2, anchor="right")
        picture.box(blank, grown_by(shown, 6))
    picture.label(text, f"marengo_tjd release 1.3, metal-only ECO of release 1.2: die {width:.0f} by "
                  f"{die[3] - die[1]:.0f} um", die[0], die[3] + 0.6 * TEXT_UM)

    # ZOOM PANELS
    aspects = [(window[2] - window[0]) / (window[3] - window[1]) for window in windows]
    height = (width - GAP_UM * (len(windows) - 1)) / sum(aspects)
    top = die[1] - 2 * GAP_UM
    panels = []
    left = die[0]
    for window, aspect in zip(windows, aspects):
        panels.append(Panel(window, left, top - height, height / (window[3] - window[1])))
        left += aspect * height + GAP_UM
    for letter, panel, groups in zip("AB", panels, PANELS):
        window = panel.window
        picture.box(frame, window)
        picture.label(text, letter, window[2] + 8, window[3] - TEXT_UM)
        for box in standard:
            shown = panel.map(box)
            if shown:
                picture.box(cell_layer, shown)
        for box in macros:
            shown = panel.map(box)
            if shown:
                picture.box(outline, shown)
        for layer, shapes in ((removed_layer, removed_boxes), (new_layer, new_boxes)):
            for box in shapes:
                shown = panel.map(box)
                if shown:
                    picture.box(layer, shown)
        edge = panel.frame()
        for index in groups:
            for cell, output, box in members[index]:
                shown = grown(panel.map(box), ZOOM_MARK_UM)
                picture.box(mark_layers[index], shown)
                tag = output[len("eco2_"):]
                if shown[2] + 6 + picture.width(tag, TAG_UM) < edge[2]:
                    picture.label(text, tag, shown[2] + 6, shown[1], TAG_UM)
                else:
                    picture.label(text, tag, shown[0] - 6, shown[1], TAG_UM, anchor="right")
        picture.box(frame, edge)
        picture.label(text, f"{letter}: {window[2] - window[0]:.0f} by {window[3] - window[1]:.0f} um from "
                      f"({window[0]:.0f}, {window[1]:.0f})", panel.left, top + 0.5 * TEXT_UM)

    # LEGEND
    per_layer = Counter(shape[0] for shape in added)
    rows = [
        (cell_layer, f"standard cells, fillers and decaps left out: {len(standard):,}"),
        (outline, f"SRAM macros: {len(macros)}"),
    ]
    for index, (name, where, _, _) in enumerate(GROUPS):
        rows.append((mark_layers[index], f"used spares, {name} {where}: {len(members[index])}"))
    rows.append((new_layer, f"new wiring: {len(changed)} nets ({len(branches)} of them branches of release 1.2 nets),"
                            f" {wire_length / units / 1000:.2f} mm, {sum(added.values())} shapes"))
    rows.append((None, ", ".join(f"{layer} {per_layer[layer]}" for layer in WIRE_LAYERS) + " shapes"))
    rows.append((removed_layer, f"removed wiring: {len(losses) - len(released)} rerouted nets and {len(released)}"
                                f" released tie nets, {sum(removed.values())} shapes"))
    rows.append((None, f"spares drawn {MARK_UM:g} um wide over the die, tagged in the zooms by their output net"))
    row_top = top - height - GAP_UM
    for step, (layer, label) in enumerate(rows):
        row = row_top - step * 1.5 * TEXT_UM
        if layer is not None:
            picture.box(layer, (die[0], row - TEXT_UM, die[0] + 1.5 * TEXT_UM, row))
        picture.label(text, label, die[0] + 2.2 * TEXT_UM, row - TEXT_UM)
    footer = row_top - len(rows) * 1.5 * TEXT_UM - 0.5 * TEXT_UM
    picture.label(text, f"make eco2-picture: {args.def_path} against {args.base_def}", die[0], footer - TAG_UM,
                  TAG_UM)

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    picture.save(args.out, db.DBox(die[0] - MARGIN_UM, footer - TAG_UM - MARGIN_UM,
                                   die[2] + MARGIN_UM, die[3] + 2 * TEXT_UM))
    return (sum(len(group) for group in members), sum(added.values()), sum(removed.values()),
            ", ".join(f"{name} {count}" for name, count in sorted(losses.items()) if name not in released))


def main():
    parser = argparse.ArgumentParser(description="Layout picture of release 1.3's metal-only ECO")
    parser.add_argument("--base-def", required=True, help="release 1.2's routed DEF")
    parser.add_argument("--def", dest="def_path", required=True, help="release 1.3's routed DEF")
    parser.add_argument("--patch", required=True, help="the gate-level patch with the eco2(pins) list")
    parser.add_argument("--changed", required=True, help="nets whose wiring changed")
    parser.add_argument("--branches", required=True, help="release 1.2 nets that gain a branch")
    parser.add_argument("--released", required=True, help="tie nets that the change releases")
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--out", required=True, help="PNG file")
    args = parser.parse_args()
    start = time.monotonic()
    try:
        for path in [args.base_def, args.def_path, args.patch, args.changed, args.branches, args.released] + args.lef:
            if not Path(path).is_file():
                raise PictureError(f"no file {path}")
        spares, added, removed, rerouted = draw(args)
    except (OSError, ValueError, IndexError, PictureError) as error:
        print(f"ECO2 PICTURE ERROR: {error}", file=sys.stderr)
        return 1
    print(f"ECO2 PICTURE {args.out}: {spares} spares, {added} new shapes, {removed} removed shapes"
          f" (rerouted: {rerouted or 'none'}), {time.monotonic() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
