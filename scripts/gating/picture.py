#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

IMAGE_WIDTH = 1400
TEXT_UM = 36.0
GAP_UM = 80.0
MARGIN_UM = 30.0
GATE_MARK_UM = 16.0
SPARE_MARK_UM = 9.0
FILLERS = ("sg13g2_fill_", "sg13g2_decap_")
SWAPPED = {"E", "W", "FE", "FW"}

CELLS = 0xd4d4d4
GATED = 0x7fbf7f
GATES = 0xd6001c
SPARES = 0x1f4fd8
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
            cells[statement[1].replace("\\", "")] = (statement[2], place)
            statement = []
        else:
            raise PictureError(f"{path}: no END COMPONENTS")
    if len(cells) != expected:
        raise PictureError(f"{path}: {len(cells)} components read, the header gives {expected}")
    return design, units, die, cells


def read_banks(path):
    registers = set()
    with open(path) as handle:
        for row in csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t"):
            if row["gated"] == "1":
                registers.update(row["registers"].split())
    if not registers:
        raise PictureError(f"{path}: no gated bank")
    return registers


def register_of(name):
    return re.sub(r"\[\d+\]", "", re.sub(r"\$_.*$", "", name))


def cell_box(master, place, units, sizes):
    if master not in sizes:
        raise PictureError(f"master {master} is in no LEF file")
    width, height = sizes[master]
    x, y, orientation = place
    if orientation in SWAPPED:
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def marked(box, size):
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    half_x = max(box[2] - box[0], size) / 2
    half_y = max(box[3] - box[1], size) / 2
    return (x - half_x, y - half_y, x + half_x, y + half_y)


# PICTURE

class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("GATING")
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


def draw(args):
    sizes, blocks = read_lefs(args.lef)
    design, units, die_dbu, cells = read_def(args.def_path)
    banks = read_banks(args.banks)
    die = tuple(value / units for value in die_dbu)

    standard, gated, gates, spares, macros = [], [], [], [], []
    for name, (master, place) in cells.items():
        if place is None or master.startswith(FILLERS):
            continue
        box = cell_box(master, place, units, sizes)
        if master in blocks:
            macros.append(box)
        elif name.startswith(args.spare_prefix):
            spares.append(box)
        elif "slgcp" in master:
            gates.append(box)
        elif "dfrbp" in master and register_of(name) in banks:
            gated.append(box)
        else:
            standard.append(box)
    if not gates or not spares or not gated:
        raise PictureError(f"{args.def_path}: {len(gates)} clock gates, {len(spares)} spare cells and "
                           f"{len(gated)} flops of gated banks found; each kind must be there")

    picture = Picture()
    cell_layer = picture.add_layer(CELLS)
    gated_layer = picture.add_layer(GATED)
    spare_layer = picture.add_layer(SPARES)
    gate_layer = picture.add_layer(GATES)
    outline = picture.add_layer(BLACK, solid=False)
    text = picture.add_layer(BLACK)

    for layer, boxes, size in ((cell_layer, standard, 0), (gated_layer, gated, 0), (spare_layer, spares, SPARE_MARK_UM),
                               (gate_layer, gates, GATE_MARK_UM)):
        for box in boxes:
            picture.box(layer, marked(box, size) if size else box)
    for box in macros + [die]:
        picture.box(outline, box)
    picture.label(text, f"{design}: {args.run}, die {die[2] - die[0]:.0f} by {die[3] - die[1]:.0f} um,"
                  f" gates and spares drawn at least {GATE_MARK_UM:g} and {SPARE_MARK_UM:g} um wide",
                  die[0], die[3] + 0.5 * TEXT_UM)

    # LEGEND
    rows = [
        (cell_layer, f"other standard cells, fillers left out: {len(standard):,}"),
        (gated_layer, f"flops of gated banks: {len(gated):,}"),
        (gate_layer, f"clock gates, the 12 SRAM gates among them: {len(gates)}"),
        (spare_layer, f"spare cells: {len(spares)}"),
        (outline, f"SRAM macros: {len(macros)}"),
    ]
    row_top = die[1] - GAP_UM
    for step, (layer, label) in enumerate(rows):
        top = row_top - step * 1.6 * TEXT_UM
        picture.box(layer, (die[0], top - TEXT_UM, die[0] + 1.5 * TEXT_UM, top))
        picture.label(text, label, die[0] + 2.2 * TEXT_UM, top - TEXT_UM)
    legend_bottom = row_top - len(rows) * 1.6 * TEXT_UM

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    picture.save(args.out, db.DBox(die[0] - MARGIN_UM, legend_bottom - MARGIN_UM,
                                   die[2] + MARGIN_UM, die[3] + 2 * TEXT_UM))
    return len(standard), len(gated), len(gates), len(spares)


def main():
    parser = argparse.ArgumentParser(description="Layout picture with the clock gates, gated flops and spare cells marked")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--banks", required=True, help="the survey's bank table")
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--run", required=True, help="name of the run that made the DEF")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--out", required=True, help="PNG file")
    args = parser.parse_args()
    try:
        counts = draw(args)
    except (PictureError, OSError) as error:
        print(f"picture: {error}", file=sys.stderr)
        return 1
    print("picture: {} cells, {} gated flops, {} gates, {} spares".format(*counts))
    return 0


if __name__ == "__main__":
    sys.exit(main())
