#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gds_layers import CheckError, default_layer_maps, read_layer_names  # noqa: E402


def read_cases(path):
    cases = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if len(fields) < 3:
                raise CheckError(f"{path}:{number}: a case needs a name, an action and a target")
            cases.append((fields[0], fields[1], fields[2], fields[3:]))
    return cases


def point(text, layout):
    x, y = (float(value) for value in text.split(","))
    return db.DPoint(x, y).to_itype(layout.dbu)


def layer_index(layout, target, names):
    if "/" in target and target.replace("/", "").isdigit():
        layer, datatype = (int(value) for value in target.split("/"))
    else:
        matched = [key for key, name in names.items() if name == target]
        if not matched:
            raise CheckError(f"layer {target} is not named in the layer map")
        layer, datatype = matched[0]
    return layout.layer(layer, datatype)


def find_instance(layout, name):
    for instance in layout.top_cell().each_inst():
        if instance.has_prop_id() and instance.property(1) == name:
            return instance
    raise CheckError(f"no instance {name} in the top cell")


# Each action makes its change and returns the step that undoes it
def plant(layout, action, target, arguments, names):
    if action == "box":
        shapes = layout.top_cell().shapes(layer_index(layout, target, names))
        shape = shapes.insert(db.Box(point(arguments[0], layout), point(arguments[1], layout)))
        return lambda: shapes.erase(shape)
    if action == "wire":
        shapes = layout.top_cell().shapes(layer_index(layout, target, names))
        width = db.DPoint(float(arguments[-1]), 0).to_itype(layout.dbu).x
        shape = shapes.insert(db.Path([point(text, layout) for text in arguments[:-1]], width))
        return lambda: shapes.erase(shape)
    if action == "cell-box":
        cell = layout.cell(target)
        if cell is None:
            raise CheckError(f"no cell {target}")
        shapes = cell.shapes(layer_index(layout, arguments[0], names))
        shape = shapes.insert(db.Box(point(arguments[1], layout), point(arguments[2], layout)))
        return lambda: shapes.erase(shape)
    if action == "instance":
        cell = layout.cell(target)
        if cell is None:
            raise CheckError(f"no cell {target}")
        position = point(arguments[0], layout)
        instance = layout.top_cell().insert(db.CellInstArray(cell.cell_index(), db.Trans(position.x, position.y)))
        return lambda: instance.delete()
    if action == "move":
        instance = find_instance(layout, target)
        offset = point(arguments[0], layout)
        instance.transform(db.Trans(offset.x, offset.y))
        return lambda: instance.transform(db.Trans(-offset.x, -offset.y))
    raise CheckError(f"unknown action {action}")


def main():
    parser = argparse.ArgumentParser(description="Write copies of a GDS file with planted changes.")
    parser.add_argument("base", help="GDS to copy")
    parser.add_argument("cases", help="file of cases, one a line: name, action, target, arguments in microns")
    parser.add_argument("out", help="folder for NAME.gds of each case")
    parser.add_argument("--layer-map", action="append")
    arguments = parser.parse_args()

    try:
        names = read_layer_names(arguments.layer_map or default_layer_maps())
        cases = read_cases(arguments.cases)
        layout = db.Layout()
        layout.read(arguments.base)
        os.makedirs(arguments.out, exist_ok=True)
        for name, action, target, values in cases:
            undo = plant(layout, action, target, values, names)
            path = os.path.join(arguments.out, f"{name}.gds")
            layout.write(path)
            undo()
            print(f"gds_plant: {path}: {action} {target} {' '.join(values)}")
    except (CheckError, RuntimeError, ValueError, IndexError) as error:
        print(f"gds_plant: ERROR {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
