#!/usr/bin/env python3
"""Compare the outline, pins and pin shapes of a built LEF abstract with a reference abstract.

Two ways to compare:
- exact: the outline, the origin and every pin shape equal, for a block that keeps its footprint;
- order: the same shape of outline (width over height, to ASPECT_TOLERANCE), the same pins with the same
  direction and use, each pin shape on the same edge and layer, and the same order of pin shapes along each
  edge, for a block that keeps its edges and pin order on a new outline. A shape belongs to the edge nearest
  to its centre. Supply pins keep their count of shapes on each edge and layer; their taps stand in pairs at
  the same place along the edge, so they take no part in the order.
"""
import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path

# Statements that carry nothing compared here, by the block they stand in
HEADER_KEYS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"}
MACRO_KEYS = {"FOREIGN", "CLASS", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE", "FIXEDMASK"}
PIN_KEYS = {"SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY"}


class LefError(Exception):
    pass


def number(word, line_number):
    try:
        return Decimal(word).normalize()
    except InvalidOperation:
        raise LefError(f"line {line_number}: not a number: '{word}'") from None


def statements(path):
    """The file's statements as (line number, words), split at semicolons; block keywords stand alone."""
    lines = Path(path).read_text().splitlines()
    pending = []
    start = 0
    for line_number, line in enumerate(lines, 1):
        line = line.split("#", 1)[0]
        for word in line.replace(";", " ; ").split():
            if not pending:
                start = line_number
            if word == ";":
                yield start, pending
                pending = []
                continue
            pending.append(word)
            if pending[0] in ("MACRO", "PIN", "END") and len(pending) == 2:
                yield start, pending
                pending = []
            elif pending == ["PORT"] or pending == ["OBS"]:
                yield start, pending
                pending = []
        # END without a name closes a PORT or OBS block at the end of its line
        if pending == ["END"]:
            yield start, pending
            pending = []
    if pending:
        raise LefError(f"line {start}: statement without an end: {' '.join(pending)}")


def shape(words, layer, line_number):
    """A RECT, POLYGON or VIA as a comparable tuple on its layer."""
    kind = words[0]
    values = words[1:]
    if values[:1] == ["MASK"]:
        values = values[2:]
    if kind == "VIA":
        if len(values) != 3:
            raise LefError(f"line {line_number}: VIA needs a place and a name")
        return ("VIA", values[2], tuple(number(value, line_number) for value in values[:2]))
    if layer is None:
        raise LefError(f"line {line_number}: {kind} before any LAYER")
    coordinates = tuple(number(value, line_number) for value in values)
    if kind == "RECT" and len(coordinates) != 4 or kind == "POLYGON" and (len(coordinates) < 6 or len(coordinates) % 2):
        raise LefError(f"line {line_number}: {kind} with {len(coordinates)} coordinates")
    if kind == "RECT":
        x0, y0, x1, y1 = coordinates
        coordinates = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    return (kind, layer, coordinates)


def read_lef(path):
    """The one macro of an abstract: name, size, origin and pins as {name: {direction, use, shapes}}."""
    macro = None
    pin = None
    block = None
    layer = None
    in_units = False
    for line_number, words in statements(path):
        key = words[0]
        if in_units:
            if words == ["END", "UNITS"]:
                in_units = False
            continue
        if block in ("PORT", "OBS"):
            if words == ["END"]:
                block = None
                layer = None
            elif key == "LAYER":
                layer = words[1]
            elif key in ("RECT", "POLYGON", "VIA"):
                if block == "PORT":
                    pin["shapes"].append(shape(words, layer, line_number))
            elif key != "CLASS":
                raise LefError(f"line {line_number}: not understood in {block}: {' '.join(words)}")
            continue
        if pin is not None:
            if words == ["END", pin["name"]]:
                pin = None
            elif key == "DIRECTION":
                pin["direction"] = " ".join(words[1:])
            elif key == "USE":
                pin["use"] = words[1]
            elif key == "PORT":
                block = "PORT"
            elif key.startswith("ANTENNA") or key in PIN_KEYS:
                pass
            else:
                raise LefError(f"line {line_number}: not understood in pin {pin['name']}: {' '.join(words)}")
            continue
        if macro is not None and "end" not in macro:
            if words == ["END", macro["name"]]:
                macro["end"] = True
            elif key == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise LefError(f"line {line_number}: SIZE not understood: {' '.join(words)}")
                macro["size"] = (number(words[1], line_number), number(words[3], line_number))
            elif key == "ORIGIN":
                if len(words) != 3:
                    raise LefError(f"line {line_number}: ORIGIN not understood: {' '.join(words)}")
                macro["origin"] = (number(words[1], line_number), number(words[2], line_number))
            elif key == "PIN":
                if words[1] in macro["pins"]:
                    raise LefError(f"line {line_number}: pin {words[1]} given twice")
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
            elif key == "OBS":
                block = "OBS"
            elif key in MACRO_KEYS:
                pass
            else:
                raise LefError(f"line {line_number}: not understood in macro {macro['name']}: {' '.join(words)}")
            continue
        if key == "MACRO":
            if macro is not None:
                raise LefError(f"line {line_number}: a second macro, {words[1]}")
            macro = {"name": words[1], "size": None, "origin": (Decimal(0), Decimal(0)), "pins": {}}
        elif key == "UNITS":
            in_units = True
        elif words == ["END", "LIBRARY"] or key in HEADER_KEYS:
            pass
        else:
            raise LefError(f"line {line_number}: not understood: {' '.join(words)}")
    if macro is None:
        raise LefError("no MACRO")
    if "end" not in macro:
        raise LefError(f"macro {macro['name']} has no END")
    if macro["size"] is None:
        raise LefError(f"macro {macro['name']} has no SIZE")
    for pin in macro["pins"].values():
        if pin["direction"] is None:
            raise LefError(f"pin {pin['name']} has no DIRECTION")
        if not pin["shapes"]:
            raise LefError(f"pin {pin['name']} has no shape")
    return macro


def text(shape_key):
    kind = shape_key[0]
    if kind == "VIA":
        return f"VIA {shape_key[1]} at {' '.join(map(str, shape_key[2]))}"
    return f"{kind} {' '.join(map(str, shape_key[2]))}"


def compare(reference, built):
    """One line for each difference."""
    differences = []
    if built["name"] != reference["name"]:
        differences.append(f"macro: {built['name']} built, {reference['name']} in the reference")
    for key in ("size", "origin"):
        if built[key] != reference[key]:
            differences.append(f"{key}: {' x '.join(map(str, built[key]))} built, {' x '.join(map(str, reference[key]))} in the reference")
    for name in sorted(set(reference["pins"]) - set(built["pins"])):
        differences.append(f"pin {name}: missing from the built abstract")
    for name in sorted(set(built["pins"]) - set(reference["pins"])):
        differences.append(f"pin {name}: not in the reference")
    for name in sorted(set(built["pins"]) & set(reference["pins"])):
        ours, theirs = built["pins"][name], reference["pins"][name]
        for key in ("direction", "use"):
            if ours[key] != theirs[key]:
                differences.append(f"pin {name}: {key} {ours[key]} built, {theirs[key]} in the reference")
        extra = Counter(ours["shapes"]) - Counter(theirs["shapes"])
        missing = Counter(theirs["shapes"]) - Counter(ours["shapes"])
        # A shape at the same place on another layer, or on the same layer at another place, is one difference
        for item in sorted(extra.elements(), key=str):
            twin = next((other for other in sorted(missing, key=str)
                         if missing[other] and other[0] == item[0] and other[2] == item[2]), None)
            if twin is not None:
                missing[twin] -= 1
                differences.append(f"pin {name}: {text(item)} on {item[1]} built, on {twin[1]} in the reference")
                continue
            twin = next((other for other in sorted(missing, key=str)
                         if missing[other] and other[0] == item[0] and other[1] == item[1]), None)
            if twin is not None:
                missing[twin] -= 1
                differences.append(f"pin {name}: {text(item)} on {item[1]} built, {text(twin)} in the reference")
                continue
            differences.append(f"pin {name}: {text(item)} on {item[1]} built, not in the reference")
        for item in sorted(missing.elements(), key=str):
            differences.append(f"pin {name}: {text(item)} on {item[1]} in the reference, not built")
    return differences


ASPECT_TOLERANCE = Decimal("0.001")
EDGES = ("west", "east", "south", "north")


def edge_shapes(macro):
    """Each edge's pin shapes as (position along the edge, pin, layer), sorted, and each pin's (edge, layer) set."""
    width, height = macro["size"]
    edges = {edge: [] for edge in EDGES}
    places = {}
    for name, pin in macro["pins"].items():
        places[name] = Counter()
        for item in pin["shapes"]:
            if item[0] == "VIA":
                raise LefError(f"pin {name}: a VIA in a pin, which the order comparison does not place")
            xs = item[2][0::2]
            ys = item[2][1::2]
            cx = (min(xs) + max(xs)) / 2
            cy = (min(ys) + max(ys)) / 2
            distance = {"west": cx, "east": width - cx, "south": cy, "north": height - cy}
            edge = min(EDGES, key=lambda key: distance[key])
            along = cy if edge in ("west", "east") else cx
            edges[edge].append((along, name, item[1]))
            places[name][(edge, item[1])] += 1
    for edge in EDGES:
        edges[edge].sort()
    return edges, places


def compare_order(reference, built):
    """One line for each difference in outline shape, pins, edges, layers and order."""
    differences = []
    if built["name"] != reference["name"]:
        differences.append(f"macro: {built['name']} built, {reference['name']} in the reference")
    ratio = {role: macro["size"][0] / macro["size"][1] for role, macro in (("built", built), ("reference", reference))}
    if abs(ratio["built"] - ratio["reference"]) > ASPECT_TOLERANCE:
        differences.append(f"aspect: {ratio['built']:.4f}:1 built ({' x '.join(map(str, built['size']))}), "
                           f"{ratio['reference']:.4f}:1 in the reference")
    for name in sorted(set(reference["pins"]) - set(built["pins"])):
        differences.append(f"pin {name}: missing from the built abstract")
    for name in sorted(set(built["pins"]) - set(reference["pins"])):
        differences.append(f"pin {name}: not in the reference")
    common = set(built["pins"]) & set(reference["pins"])
    built_edges, built_places = edge_shapes(built)
    reference_edges, reference_places = edge_shapes(reference)
    for name in sorted(common):
        ours, theirs = built["pins"][name], reference["pins"][name]
        for key in ("direction", "use"):
            if ours[key] != theirs[key]:
                differences.append(f"pin {name}: {key} {ours[key]} built, {theirs[key]} in the reference")
        if built_places[name] != reference_places[name]:
            show = lambda places: ", ".join(f"{count} on the {edge} edge on {layer}"
                                           for (edge, layer), count in sorted(places.items()))
            differences.append(f"pin {name}: {show(built_places[name])} built, {show(reference_places[name])} in the reference")
    signals = {name for name in common if reference["pins"][name]["use"] not in ("POWER", "GROUND")}
    for edge in EDGES:
        ours = [name for _, name, _ in built_edges[edge] if name in signals]
        theirs = [name for _, name, _ in reference_edges[edge] if name in signals]
        if sorted(ours) != sorted(theirs):
            continue  # already told pin by pin
        for index, (mine, other) in enumerate(zip(ours, theirs)):
            if mine != other:
                differences.append(f"order on the {edge} edge: shape {index + 1} is {mine} built, {other} in the reference")
                break
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="the abstract that the chip holds")
    parser.add_argument("--built", required=True, help="the abstract just built")
    parser.add_argument("--match", choices=("exact", "order"), default="exact",
                        help="exact: outline and every pin shape equal; order: outline shape, edges, layers and pin order")
    args = parser.parse_args()

    macros = {}
    for role, path in (("reference", args.reference), ("built", args.built)):
        try:
            macros[role] = read_lef(path)
        except (LefError, OSError, UnicodeDecodeError) as error:
            print(f"LEF ERROR {role} {path}: {error}")
            return 2
    reference, built = macros["reference"], macros["built"]
    try:
        differences = compare(reference, built) if args.match == "exact" else compare_order(reference, built)
    except LefError as error:
        print(f"LEF ERROR {error}")
        return 2
    for line in differences:
        print(f"LEF DIFF {line}")
    shapes = sum(len(pin["shapes"]) for pin in reference["pins"].values())
    summary = f"{len(reference['pins'])} pins and {shapes} pin shapes of {reference['name']} in the reference"
    if differences:
        print(f"LEF FAIL {len(differences)} differences; {summary}")
        return 1
    if args.match == "exact":
        print(f"LEF PASS outline {' x '.join(map(str, built['size']))} um and {summary} equal in {args.built}")
    else:
        ratio = built["size"][0] / built["size"][1]
        print(f"LEF PASS outline {' x '.join(map(str, built['size']))} um ({ratio:.4f}:1) and {summary}: "
              f"same pins, edges, layers and order along each edge in {args.built}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
