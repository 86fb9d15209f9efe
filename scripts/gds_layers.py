#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# FRONT-END LAYERS
# Layers drawn below Metal1, with the cell outline and the recognition layers that the standard
# cells and SRAM macros carry. A metal-only ECO must leave every one of them exactly as it was.
BASE_LAYERS = [
    "Substrate", "NWell", "PWell", "isoNWell", "nBuLay", "nBuLayCut", "ThickGateOx",
    "pSD", "nSD", "EXTBlock", "NLDB", "PLDB", "NLDD", "PLDD", "NExt", "PExt", "NExtHV", "PExtHV",
    "Activ", "GatPoly", "PolyRes", "SalBlock", "Cont",
    "prBoundary", "DigiBnd", "DigiSub", "SRAM", "Recog", "RES", "TRANS", "MemCap",
]

TECH_FOLDER = "ihp-sg13g2/libs.tech/klayout/tech"
NAME_PROPERTY = 1


class CheckError(Exception):
    pass


# LAYER NAMES
def read_layer_names(paths):
    names = {}
    for path in paths:
        try:
            if path.endswith(".lyp"):
                found = read_lyp(path)
            else:
                found = read_map(path)
        except (OSError, ElementTree.ParseError, ValueError) as error:
            raise CheckError(f"cannot read layer names from {path}: {error}")
        for key, name in found.items():
            names.setdefault(key, name)
    return names


def read_lyp(path):
    names = {}
    for node in ElementTree.parse(path).getroot().iter("properties"):
        name = node.findtext("name")
        source = node.findtext("source")
        if not name or not source:
            continue
        numbers = source.split("@")[0].split()[-1].split("/")
        if len(numbers) != 2 or not all(number.isdigit() for number in numbers):
            continue
        layer, datatype = numbers
        names[(int(layer), int(datatype))] = name
    return names


# The map file has a purpose list where the .lyp has one purpose name, so its first purpose
# is used. It only names layer pairs that the .lyp lacks.
def read_map(path):
    names = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4 or line.startswith("#") or not fields[2].isdigit() or not fields[3].isdigit():
                continue
            purpose = fields[1].split(",")[0].lower()
            names[(int(fields[2]), int(fields[3]))] = f"{fields[0]}.{purpose}"
    return names


def default_layer_maps():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set and no --layer-map was given")
    folder = os.path.join(root, TECH_FOLDER)
    paths = sorted(glob.glob(os.path.join(folder, "*.lyp"))) + sorted(glob.glob(os.path.join(folder, "*.map")))
    if not paths:
        raise CheckError(f"no .lyp or .map file in {folder}")
    return paths


def label(key, names):
    return f"{names[key]} ({key[0]}/{key[1]})"


def base_layer_keys(items, names):
    keys = set()
    for item in items:
        if "/" in item and item.replace("/", "").isdigit():
            layer, datatype = (int(value) for value in item.split("/"))
            matched = {(layer, datatype)} if (layer, datatype) in names else set()
        else:
            matched = {key for key, name in names.items() if name == item or name.split(".")[0] == item}
        if not matched:
            raise CheckError(f"base layer {item} is not named in the layer map")
        keys |= matched
    return keys


# LAYOUT READING
def read_layout(path):
    if not os.path.isfile(path):
        raise CheckError(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} holds {len(tops)} top cells, {' '.join(cell.name for cell in tops)}")
    return layout


def layer_keys(layout):
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys[index] = (info.layer, info.datatype)
    return keys


def drawn_layers(layout, keys):
    used = set()
    for cell in layout.each_cell():
        for index, key in keys.items():
            if not cell.shapes(index).is_empty():
                used.add(key)
    return used


# Layers of a cell and everything below it, from the per-layer bounding boxes
def cell_layers(layout, keys):
    layers = {}
    for cell in layout.each_cell():
        layers[cell.name] = {key for index, key in keys.items() if not cell.bbox(index).empty()}
    return layers


# SHAPE KEYS
def shape_key(shape, transformation=None):
    if shape.is_box():
        item, tag = shape.box, "box"
    elif shape.is_path():
        item, tag = shape.path, "path"
    elif shape.is_polygon() or shape.is_simple_polygon():
        item, tag = shape.polygon, "polygon"
    elif shape.is_text():
        item, tag = shape.text, "text"
    elif shape.is_edge():
        item, tag = shape.edge, "edge"
    elif shape.is_edge_pair():
        item, tag = shape.edge_pair, "edge pair"
    elif shape.is_point():
        item, tag = shape.point, "point"
    else:
        raise CheckError(f"shape of unknown type {shape.type()}: {shape}")
    if transformation is not None:
        # A box under a rotation off the 90 degree grid is no longer a box
        if tag == "box" and isinstance(transformation, db.ICplxTrans):
            item, tag = db.Polygon(item), "polygon"
        item = item.transformed(transformation)
    return (tag, item)


def top_shapes(layout, keys):
    top = layout.top_cell()
    shapes = {}
    for index, key in keys.items():
        counter = collections.Counter()
        for shape in top.shapes(index).each():
            counter[shape_key(shape)] += 1
        if counter:
            shapes[key] = counter
    return shapes


def shape_bbox(item):
    tag, value = item
    if tag == "text":
        corner = db.Point() + value.trans.disp
        return db.Box(corner, corner)
    if tag == "point":
        return db.Box(value, value)
    return value.bbox()


def area_square_microns(layout, region):
    return region.area() * layout.dbu * layout.dbu


# INSTANCES
def instance_key(layout, instance):
    name = layout.cell(instance.cell_index).name
    if instance.is_complex():
        transformation = ("complex", instance.cplx_trans.to_s())
    else:
        transformation = instance.trans
    if instance.is_regular_array():
        array = (instance.a.x, instance.a.y, instance.b.x, instance.b.y, instance.na, instance.nb)
    else:
        array = None
    return (name, transformation, array)


def top_instances(layout):
    instances = []
    for instance in layout.top_cell().each_inst():
        name = instance.property(NAME_PROPERTY) if instance.has_prop_id() else None
        instances.append((instance_key(layout, instance), name))
    return instances


def split_instances(instances, wiring_cells):
    wiring = collections.Counter()
    placed = collections.Counter()
    instance_names = collections.defaultdict(list)
    for key, name in instances:
        if key[0] in wiring_cells:
            wiring[key] += 1
        else:
            placed[key] += 1
            instance_names[key].append(name)
    return wiring, placed, instance_names


def describe_transformation(layout, key):
    _, transformation, array = key
    if isinstance(transformation, tuple):
        text = transformation[1]
    else:
        text = transformation.to_dtype(layout.dbu).to_s()
    if array:
        text += f" array {array[4]}x{array[5]}"
    return text


def describe_shift(layout, before, after):
    if isinstance(before[1], tuple) or isinstance(after[1], tuple):
        return ""
    shift = (after[1].disp - before[1].disp).to_dtype(layout.dbu)
    return f", shifted by {shift.x:g},{shift.y:g}"


def placements(layout, key):
    _, transformation, array = key
    if isinstance(transformation, tuple):
        base = db.ICplxTrans.from_s(transformation[1])
    else:
        base = db.ICplxTrans(transformation)
    if not array:
        return [base]
    step_a = db.Vector(array[0], array[1])
    step_b = db.Vector(array[2], array[3])
    return [db.ICplxTrans(step_a * column + step_b * row) * base
            for column in range(array[4]) for row in range(array[5])]


# Shapes that one instance of a wiring cell puts on each layer, in top cell coordinates
def flatten_instance(layout, keys, key):
    shapes = collections.defaultdict(collections.Counter)
    cell_index = layout.cell_by_name(key[0])
    for placement in placements(layout, key):
        for index, layer in keys.items():
            iterator = layout.begin_shapes(cell_index, index)
            while not iterator.at_end():
                total = placement * iterator.trans()
                transformation = total.s_trans() if not total.is_complex() else total
                shapes[layer][shape_key(iterator.shape(), transformation)] += 1
                iterator.next()
    return shapes


# SUBCELLS
# The events are bound with their full argument lists, because klayout passes a handler only
# as many arguments as it declares.
class CellDiff:
    def __init__(self, base, new):
        self.base = base
        self.new = new
        self.differences = collections.defaultdict(set)
        self.cell = None
        self.layer = None
        self.diff = db.LayoutDiff()
        self.diff.on_begin_cell = self.begin_cell
        self.diff.on_begin_layer = self.begin_layer
        self.diff.on_bbox_differs = lambda box_a, box_b: self.mark("bounding box")
        self.diff.on_cell_name_differs = lambda cell_a, cell_b: self.mark("name")
        self.diff.on_begin_inst_differences = lambda: self.mark("instances")
        self.diff.on_cell_in_a_only = lambda cell: self.differences[cell.name].add("only in base")
        self.diff.on_cell_in_b_only = lambda cell: self.differences[cell.name].add("only in new")
        for kind in ("polygon", "path", "box", "text", "edge", "edge_pair"):
            setattr(self.diff, f"on_begin_{kind}_differences", self.mark_layer)

    def begin_cell(self, cell_a, cell_b):
        self.cell = cell_a.name
        self.layer = None

    def begin_layer(self, info, index_a, index_b):
        self.layer = (info.layer, info.datatype)

    def mark(self, what):
        self.differences[self.cell].add(what)

    def mark_layer(self):
        self.differences[self.cell].add(self.layer)

    def compare(self, name):
        flags = db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties | db.LayoutDiff.DontSummarizeMissingLayers
        self.cell = name
        known = sum(len(what) for what in self.differences.values())
        same = self.diff.compare(self.base.cell(name), self.new.cell(name), flags)
        if not same and sum(len(what) for what in self.differences.values()) == known:
            self.differences[name].add("unexplained difference")
        return same


# COMPARISON
def compare(base_path, new_path, names, base_keys, report):
    started = time.time()
    base = read_layout(base_path)
    new = read_layout(new_path)
    failures = []
    changed = set()

    base_index_keys = layer_keys(base)
    new_index_keys = layer_keys(new)
    unnamed = sorted((drawn_layers(base, base_index_keys) | drawn_layers(new, new_index_keys)) - set(names))
    if unnamed:
        raise CheckError("layers not named in the layer map: " + " ".join(f"{key[0]}/{key[1]}" for key in unnamed))

    if base.dbu != new.dbu:
        failures.append(f"database unit {base.dbu} against {new.dbu}")
    top_name = base.top_cell().name
    if new.top_cell().name != top_name:
        failures.append(f"top cell {top_name} against {new.top_cell().name}")
    report(f"base {base_path}: top cell {top_name}, {base.cells()} cells")
    report(f"new  {new_path}: top cell {new.top_cell().name}, {new.cells()} cells")

    # Wiring cells are the router's via cells: leaf cells drawn on no base layer and placed
    # without an instance name. Their instances in the top cell are compared as the shapes they
    # place, so a new via shows up on its metal and cut layers.
    base_layers_of = cell_layers(base, base_index_keys)
    new_layers_of = cell_layers(new, new_index_keys)
    base_instances = top_instances(base)
    new_instances = top_instances(new)
    wiring_cells = set()
    for layers_of, layout in ((base_layers_of, base), (new_layers_of, new)):
        for name, layers in layers_of.items():
            if name != layout.top_cell().name and not layers & base_keys and not layout.cell(name).child_cells():
                wiring_cells.add(name)
    for layers_of in (base_layers_of, new_layers_of):
        wiring_cells -= {name for name, layers in layers_of.items() if layers & base_keys}
    for instances in (base_instances, new_instances):
        wiring_cells -= {key[0] for key, name in instances if name is not None}

    # subcells
    cell_diff = CellDiff(base, new)
    top_children = set()
    for layout in (base, new):
        top = layout.top_cell()
        top_children |= {layout.cell(index).name for index in top.each_child_cell()}
    subcells = (set(base_layers_of) | set(new_layers_of)) - {base.top_cell().name, new.top_cell().name}
    for name in sorted(subcells):
        in_base = base.has_cell(name)
        in_new = new.has_cell(name)
        if in_base and in_new:
            if name in top_children:
                cell_diff.compare(name)
            continue
        side = "base" if in_base else "new"
        layers = (base_layers_of if in_base else new_layers_of)[name]
        if name in wiring_cells:
            report(f"CELL {name} only in {side}, a wiring cell on " + " ".join(label(key, names) for key in sorted(layers)))
        else:
            report(f"CELL {name} only in {side}")
            failures.append(f"cell {name} only in {side}")
            changed |= layers
    for name in sorted(cell_diff.differences):
        what = cell_diff.differences[name]
        layers = sorted(item for item in what if isinstance(item, tuple))
        other = sorted(item for item in what if not isinstance(item, tuple))
        text = " ".join([label(key, names) for key in layers] + other)
        report(f"CELL {name} differs: {text}")
        failures.append(f"cell {name} differs")
        changed |= set(layers)
    report(f"subcells compared: {len(subcells)}, differing: {len(cell_diff.differences)}")

    # top cell instances
    base_wiring, base_placed, base_instance_names = split_instances(base_instances, wiring_cells)
    new_wiring, new_placed, new_instance_names = split_instances(new_instances, wiring_cells)
    removed = base_placed - new_placed
    added = new_placed - base_placed
    removed_by_name = {}
    for key, count in removed.items():
        for name in base_instance_names[key][:count]:
            removed_by_name.setdefault(name, []).append(key)
    added_by_name = {}
    for key, count in added.items():
        for name in new_instance_names[key][:count]:
            added_by_name.setdefault(name, []).append(key)
    for name in sorted(set(removed_by_name) | set(added_by_name), key=str):
        old = removed_by_name.get(name, [])
        fresh = added_by_name.get(name, [])
        while old and fresh:
            before = old.pop()
            after = fresh.pop()
            report(f"INSTANCE {name} ({before[0]}) moved from {describe_transformation(base, before)}"
                   f" to {describe_transformation(new, after)}{describe_shift(base, before, after)}")
            failures.append(f"instance {name} moved")
            changed |= base_layers_of.get(before[0], set()) | new_layers_of.get(after[0], set())
        for key in old:
            report(f"INSTANCE {name} ({key[0]}) removed at {describe_transformation(base, key)}")
            failures.append(f"instance {name} removed")
            changed |= base_layers_of.get(key[0], set())
        for key in fresh:
            report(f"INSTANCE {name} ({key[0]}) added at {describe_transformation(new, key)}")
            failures.append(f"instance {name} added")
            changed |= new_layers_of.get(key[0], set())
    report(f"cell instances in top cell: base {sum(base_placed.values())}, new {sum(new_placed.values())},"
           f" removed {sum(removed.values())}, added {sum(added.values())}")

    # top cell shapes and wiring
    base_shapes = top_shapes(base, base_index_keys)
    new_shapes = top_shapes(new, new_index_keys)
    only_base = collections.defaultdict(collections.Counter)
    only_new = collections.defaultdict(collections.Counter)
    for key in set(base_shapes) | set(new_shapes):
        before = base_shapes.get(key, collections.Counter())
        after = new_shapes.get(key, collections.Counter())
        if before != after:
            only_base[key] = before - after
            only_new[key] = after - before
    wiring_removed = base_wiring - new_wiring
    wiring_added = new_wiring - base_wiring
    for layout, index_keys, instances, target in ((base, base_index_keys, wiring_removed, only_base),
                                                   (new, new_index_keys, wiring_added, only_new)):
        for key, count in instances.items():
            for layer, shapes in flatten_instance(layout, index_keys, key).items():
                for item, number in shapes.items():
                    target[layer][item] += number * count
    report(f"wiring instances in top cell: base {sum(base_wiring.values())}, new {sum(new_wiring.values())},"
           f" removed {sum(wiring_removed.values())}, added {sum(wiring_added.values())}")

    index_of_base = {key: index for index, key in base_index_keys.items()}
    index_of_new = {key: index for index, key in new_index_keys.items()}
    for key in sorted(set(only_base) | set(only_new)):
        removed_shapes = only_base[key] - only_new[key]
        added_shapes = only_new[key] - only_base[key]
        if not removed_shapes and not added_shapes:
            continue
        window = db.Region()
        for item in list(removed_shapes) + list(added_shapes):
            window.insert(shape_bbox(item))
        window.merge()
        regions = []
        for layout, index_of in ((base, index_of_base), (new, index_of_new)):
            if key in index_of:
                iterator = db.RecursiveShapeIterator(layout, layout.top_cell(), index_of[key], window, True)
                regions.append(db.Region(iterator))
            else:
                regions.append(db.Region())
        difference = (regions[0] ^ regions[1]) & window
        area = area_square_microns(base, difference)
        report(f"LAYER {label(key, names)}: added {sum(added_shapes.values())}, removed {sum(removed_shapes.values())},"
               f" XOR area {area:.4f} um2")
        changed.add(key)

    failures = [f"base layer {label(key, names)} differs" for key in sorted(changed & base_keys)] + failures
    report(f"compared in {time.time() - started:.1f} s")
    return failures, changed


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer for a metal-only ECO.")
    parser.add_argument("base", help="GDS of the released layout")
    parser.add_argument("new", help="GDS of the changed layout")
    parser.add_argument("--layer-map", action="append",
                        help="kit .lyp or .map file naming the layers, repeatable (default: the kit's klayout tech folder)")
    parser.add_argument("--base-layers", help="comma-separated layer names or L/D pairs that must not change")
    parser.add_argument("--report", help="also write the report to this file")
    arguments = parser.parse_args()

    lines = []

    def report(text):
        print(text, flush=True)
        lines.append(text)

    status = 2
    try:
        names = read_layer_names(arguments.layer_map or default_layer_maps())
        items = arguments.base_layers.split(",") if arguments.base_layers else BASE_LAYERS
        base_keys = base_layer_keys([item.strip() for item in items if item.strip()], names)
        failures, changed = compare(arguments.base, arguments.new, names, base_keys, report)
        for failure in failures:
            report(f"GDS LAYERS FAIL {failure}")
        if failures:
            report(f"GDS LAYERS FAIL {len(failures)} base-layer, instance or cell differences")
            status = 1
        else:
            report("GDS LAYERS PASS base layers, subcells and cell instances are equal")
            status = 0
        report("changed layers: " + (" ".join(label(key, names) for key in sorted(changed)) or "none"))
    except CheckError as error:
        report(f"GDS LAYERS ERROR {error}")
    # A crash must not exit 1, which would read as a base-layer difference
    except Exception as error:
        report(f"GDS LAYERS ERROR {type(error).__name__}: {error}")
    if arguments.report:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
