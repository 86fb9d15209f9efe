#!/usr/bin/env python3
import argparse
import sys
import time
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

IMAGE_WIDTH = 1400
TEXT_UM = 36.0
GAP_UM = 110.0
MARGIN_UM = 30.0
MARK_UM = 9.0                  # smallest mark in the whole-die panel
ZOOM_MARGIN_UM = 25.0
ZOOM_ASPECT = 2.0              # width over height of the zoom panel
FILLERS = ("sg13g2_fill_", "sg13g2_decap_")
SWAPPED = {"E", "W", "FE", "FW"}
SECTIONS = {"ADDED": 2, "REMOVED": 2, "RESIZED": 3, "MOVED": 5, "REROUTED": 1}

CELLS = 0xcdcdcd
ADDED = 0xd6001c
REMOVED = 0x1f4fd8
CHANGED = 0x17a34a
BLACK = 0x000000


class PictureError(Exception):
    pass


# INPUTS

def read_lefs(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                elif name and words[0] == "CLASS" and words[1:2] == ["BLOCK"]:
                    blocks.add(name)
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    if not sizes:
        raise PictureError("the LEF files hold no macro sizes")
    return sizes, blocks


def read_def(path):
    design = units = die = expected = None
    cells = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["DESIGN"]:
                design = words[1]
            elif words[:1] == ["UNITS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                if len(words) != 10:
                    raise PictureError(f"{path}: the die area is not a rectangle")
                die = tuple(int(words[index]) for index in (2, 3, 6, 7))
            elif words[:1] == ["COMPONENTS"]:
                expected = int(words[1])
                break
        if None in (design, units, die, expected):
            raise PictureError(f"{path}: no DESIGN, UNITS, DIEAREA or COMPONENTS before the components")
        statement = []
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            statement += line.split()
            if not statement or not statement[-1].endswith(";"):
                continue
            if statement[0] != "-" or len(statement) < 3:
                raise PictureError(f"{path}: unreadable component {' '.join(statement)}")
            place = None
            for state in ("PLACED", "FIXED"):
                if state in statement:
                    at = statement.index(state)
                    place = (int(statement[at + 2]), int(statement[at + 3]), statement[at + 5])
            cells[statement[1]] = (statement[2], place)
            statement = []
        else:
            raise PictureError(f"{path}: no END COMPONENTS")
    if len(cells) != expected:
        raise PictureError(f"{path}: {len(cells)} components read, the header gives {expected}")
    return design, units, die, cells


def read_changes(path):
    sections = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "#":
                if len(words) != 3 or words[1] not in SECTIONS or not words[2].isdigit() or words[1] in sections:
                    raise PictureError(f"{path}:{number}: unreadable section line '{line.strip()}'")
                current = words[1]
                sections[current] = (int(words[2]), [])
            elif current is None or len(words) != SECTIONS[current]:
                raise PictureError(f"{path}:{number}: unreadable line '{line.strip()}' in section {current}")
            else:
                sections[current][1].append(words)
    for name in SECTIONS:
        if name not in sections:
            raise PictureError(f"{path}: no section {name}")
        count, entries = sections[name]
        if len(entries) != count:
            raise PictureError(f"{path}: section {name} gives {count} entries and holds {len(entries)}")
    return {name: entries for name, (count, entries) in sections.items()}


def cell_box(master, place, units, sizes):
    if master not in sizes:
        raise PictureError(f"master {master} is in no LEF file")
    width, height = sizes[master]
    x, y, orientation = place
    if orientation in SWAPPED:
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def find(layout, name, master, sizes, path):
    units, cells = layout[1], layout[3]
    if name not in cells:
        raise PictureError(f"{name} is not in {path}")
    found, place = cells[name]
    if master != found:
        raise PictureError(f"{name} is a {found} in {path}, the change list gives {master}")
    if place is None:
        raise PictureError(f"{name} is not placed in {path}")
    return cell_box(found, place, units, sizes)


# PICTURE

class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("ECO")
        self.layers = []
        self.generator = db.TextGenerator.default_generator()

    def add_layer(self, color, solid=True, width=1):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, color, solid, width))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(db.DBox(*box))

    def label(self, layer, text, x, y, height=TEXT_UM):
        region = self.generator.text(text, self.layout.dbu, height)
        self.top.shapes(layer).insert(region.moved(db.Vector(round(x / self.layout.dbu), round(y / self.layout.dbu))))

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


def marked(box, size=MARK_UM):
    # Changed cells are a pixel or two wide over the whole die, so they are grown to MARK_UM there
    # and to the same size in pixels in the zoom
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    half_x = max(box[2] - box[0], size) / 2
    half_y = max(box[3] - box[1], size) / 2
    return (x - half_x, y - half_y, x + half_x, y + half_y)


def zoom_window(boxes, die):
    left = min(box[0] for box in boxes) - ZOOM_MARGIN_UM
    bottom = min(box[1] for box in boxes) - ZOOM_MARGIN_UM
    right = max(box[2] for box in boxes) + ZOOM_MARGIN_UM
    top = max(box[3] for box in boxes) + ZOOM_MARGIN_UM
    width = max(right - left, (top - bottom) * ZOOM_ASPECT)
    width = min(width, die[2] - die[0], (die[3] - die[1]) * ZOOM_ASPECT)
    height = width / ZOOM_ASPECT
    center_x = min(max((left + right) / 2, die[0] + width / 2), die[2] - width / 2)
    center_y = min(max((bottom + top) / 2, die[1] + height / 2), die[3] - height / 2)
    return (center_x - width / 2, center_y - height / 2, center_x + width / 2, center_y + height / 2)


def draw(args):
    sizes, blocks = read_lefs(args.lef)
    base = read_def(args.base_def)
    eco = read_def(args.def_path)
    changes = read_changes(args.changes)
    design, units, die_dbu, cells = eco
    die = tuple(value / units for value in die_dbu)

    # CELLS OF THE ECO LAYOUT
    standard = []
    macros = []
    for master, place in cells.values():
        if place is None or master.startswith(FILLERS):
            continue
        if master in blocks:
            macros.append(cell_box(master, place, units, sizes))
        else:
            standard.append(cell_box(master, place, units, sizes))

    # CHANGED CELLS
    added = [find(eco, name, master, sizes, args.def_path) for name, master in changes["ADDED"]]
    removed = [find(base, name, master, sizes, args.base_def) for name, master in changes["REMOVED"]]
    changed = {}
    for name, old, new in changes["RESIZED"]:
        find(base, name, old, sizes, args.base_def)
        changed[name] = find(eco, name, new, sizes, args.def_path)
    for name, old_x, old_y, new_x, new_y in changes["MOVED"]:
        if name not in cells:
            raise PictureError(f"{name} is not in {args.def_path}")
        master, place = cells[name]
        if place is None or (str(place[0]), str(place[1])) != (new_x, new_y):
            raise PictureError(f"{name} is not at ({new_x}, {new_y}) in {args.def_path}")
        changed[name] = cell_box(master, place, units, sizes)
    if not added and not removed:
        raise PictureError(f"{args.changes}: no added or removed cells to zoom on")

    picture = Picture()
    cell_layer = picture.add_layer(CELLS)
    added_layer = picture.add_layer(ADDED)
    removed_layer = picture.add_layer(REMOVED, solid=False, width=2)
    changed_layer = picture.add_layer(CHANGED, solid=False, width=3)
    outline = picture.add_layer(BLACK, solid=False)
    text = picture.add_layer(BLACK)
    width = die[2] - die[0]

    # WHOLE DIE
    for box in standard:
        picture.box(cell_layer, box)
    for box in added:
        picture.box(added_layer, marked(box))
    for box in removed:
        picture.box(removed_layer, marked(box))
    for box in changed.values():
        picture.box(changed_layer, marked(box, 2 * MARK_UM))
    for box in macros + [die]:
        picture.box(outline, box)
    window = zoom_window(added + removed, die)
    picture.box(outline, window)
    picture.label(text, f"{design}: {args.def_path}, die {width:.0f} by {die[3] - die[1]:.0f} um,"
                  f" changed cells drawn at least {MARK_UM:g} um wide", die[0], die[3] + 0.5 * TEXT_UM)

    # ZOOM
    scale = width / (window[2] - window[0])
    zoom_top = die[1] - GAP_UM
    zoom_bottom = zoom_top - (window[3] - window[1]) * scale

    def zoomed(box):
        clipped = db.DBox(*box) & db.DBox(*window)
        if clipped.empty() or clipped.area() == 0:
            return None
        return (die[0] + (clipped.left - window[0]) * scale, zoom_bottom + (clipped.bottom - window[1]) * scale,
                die[0] + (clipped.right - window[0]) * scale, zoom_bottom + (clipped.top - window[1]) * scale)

    for layer, boxes in ((cell_layer, standard), (outline, macros)):
        for box in boxes:
            shown = zoomed(box)
            if shown:
                picture.box(layer, shown)
    for layer, boxes, size in ((added_layer, added, MARK_UM), (removed_layer, removed, MARK_UM),
                               (changed_layer, changed.values(), 2 * MARK_UM)):
        for box in boxes:
            shown = zoomed(marked(box, size / scale))
            if shown:
                picture.box(layer, shown)
    picture.box(outline, (die[0], zoom_bottom, die[2], zoom_top))
    picture.label(text, f"Framed window ({window[0]:.0f}, {window[1]:.0f}) to ({window[2]:.0f}, {window[3]:.0f}) um,"
                  f" {scale:.1f} times larger", die[0], zoom_top + 0.5 * TEXT_UM)

    # LEGEND
    rows = [
        (cell_layer, f"standard cells of the ECO layout, fillers left out: {len(standard):,}"),
        (added_layer, f"added by the ECO: {len(added)}"),
        (removed_layer, f"removed by the ECO, at their places in {args.base_def}: {len(removed)}"),
        (changed_layer, f"resized {len(changes['RESIZED'])} and moved {len(changes['MOVED'])},"
                        f" {len(changed)} cells at their new places"),
        (outline, f"SRAM macros: {len(macros)}"),
        (None, f"rerouted nets: {len(changes['REROUTED'])}, not drawn"),
    ]
    row_top = zoom_bottom - 0.8 * GAP_UM
    for step, (layer, label) in enumerate(rows):
        top = row_top - step * 1.6 * TEXT_UM
        if layer is not None:
            picture.box(layer, (die[0], top - TEXT_UM, die[0] + 1.5 * TEXT_UM, top))
        picture.label(text, label, die[0] + 2.2 * TEXT_UM, top - TEXT_UM)
    legend_bottom = row_top - len(rows) * 1.6 * TEXT_UM

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    picture.save(args.out, db.DBox(die[0] - MARGIN_UM, legend_bottom - MARGIN_UM,
                                   die[2] + MARGIN_UM, die[3] + 2 * TEXT_UM))
    return len(standard), len(added), len(removed), len(changed)


def main():
    parser = argparse.ArgumentParser(description="Layout picture of an ECO with its changed cells marked")
    parser.add_argument("--base-def", required=True, help="routed DEF before the ECO")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the ECO")
    parser.add_argument("--changes", required=True, help="change list of the ECO")
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--out", required=True, help="PNG file")
    args = parser.parse_args()
    start = time.monotonic()
    try:
        for path in [args.base_def, args.def_path, args.changes] + args.lef:
            if not Path(path).is_file():
                raise PictureError(f"no file {path}")
        counts = draw(args)
    except (OSError, ValueError, IndexError, PictureError) as error:
        print(f"ECO PICTURE ERROR: {error}", file=sys.stderr)
        return 1
    print(f"ECO PICTURE {args.out}: {counts[0]} cells, {counts[1]} added, {counts[2]} removed,"
          f" {counts[3]} resized or moved, {time.monotonic() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
