#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

DECLARATION = re.compile(r"^\s*(?:module|package|interface)\s+(?:automatic\s+|static\s+)?(\w+)", re.MULTILINE)
SRAM_INSTANCE = re.compile(r"\btjd_sram\s*#\s*\((.*?)\)\s*(\w+)\s*\(", re.DOTALL)
PARAMETER = re.compile(r"\.(\w+)\s*\(\s*(\d+)\s*\)")
KIT_NAME = re.compile(r"\b(?:RM_IHPSG13|sg13g2|SRAM_1P)_\w+")


def fail(message):
    print(f"lockstep prepare: ERROR: {message}", file=sys.stderr)
    sys.exit(2)


def design_files(root):
    design = json.loads((root / "design.json").read_text())
    files = [root / name for name in design["files"]]
    for path in files:
        if not path.is_file():
            fail(f"missing source {path}")
    return design["top"], files


def renamed_copies(files, prefix, names, out):
    out.mkdir(parents=True, exist_ok=True)
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    copies = []
    for path in files:
        text = pattern.sub(lambda match: prefix + match.group(1), path.read_text())
        copy = out / path.name
        if copy in copies:
            fail(f"two sources named {path.name}")
        copy.write_text(text)
        copies.append(copy)
    return copies


def declared(files):
    names = set()
    for path in files:
        names.update(DECLARATION.findall(path.read_text()))
    return names


def sram_instances(top_file):
    instances = {}
    for parameters, name in SRAM_INSTANCE.findall(top_file.read_text()):
        values = dict(PARAMETER.findall(parameters))
        if "WORDS" not in values or "WIDTH" not in values:
            fail(f"{top_file}: no WORDS and WIDTH on {name}")
        instances[name] = (int(values["WORDS"]), int(values["WIDTH"]))
    return instances


def top_file(files, top):
    for path in files:
        if re.search(rf"^\s*module\s+{top}\b", path.read_text(), re.MULTILINE):
            return path
    fail(f"no module {top} in the sources")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", type=Path, required=True, help="root with design.json and rtl/ of the reference")
    parser.add_argument("--reference-models", type=Path, nargs="+", required=True,
                        help="models of the reference's macros and cells, renamed with it")
    parser.add_argument("--design", type=Path, required=True, help="root with design.json and rtl/ of the design")
    parser.add_argument("--prefix", default="r13_")
    parser.add_argument("--design-prefix", default="dut_")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    # REFERENCE
    # Every module and package of the reference, its models included, takes the prefix
    reference_top, reference_files = design_files(args.reference)
    for path in args.reference_models:
        if not path.is_file():
            fail(f"missing model {path}")
    sources = reference_files + args.reference_models
    names = declared(sources)
    if reference_top not in names:
        fail(f"reference top {reference_top} not declared")
    reference_copies = renamed_copies(sources, args.prefix, names, args.out / "reference")

    # A kit module left without the prefix would bind the reference to the design's model of it
    for path in reference_copies:
        for match in KIT_NAME.finditer(path.read_text()):
            fail(f"{path.name} names {match.group(0)}, which has no renamed model")

    # DESIGN
    # Only the top is renamed, so the design binds to the testbench's own models and its package keeps its name
    design_top, design_files_ = design_files(args.design)
    if design_top != reference_top:
        fail(f"design top {design_top}, reference top {reference_top}")
    design_copies = renamed_copies(design_files_, args.design_prefix, {design_top}, args.out / "design")

    # MACROS
    reference_macros = sram_instances(top_file(reference_files, reference_top))
    design_macros = sram_instances(top_file(design_files_, design_top))
    if not reference_macros:
        fail("no SRAM instances in the reference top")
    if reference_macros != design_macros:
        fail(f"SRAM instances differ: reference {sorted(reference_macros.items())}, design {sorted(design_macros.items())}")
    lines = [f"`LOCKSTEP_SRAM({name}, {math.ceil(math.log2(words))}, {width})"
             for name, (words, width) in reference_macros.items()]
    (args.out / "lockstep_macros.svh").write_text("\n".join(lines) + "\n")

    # FILE LIST
    order = [str(path.resolve()) for path in design_copies + reference_copies]
    (args.out / "sources.f").write_text("\n".join(order) + "\n")
    print(f"lockstep prepare: {len(names)} reference names prefixed {args.prefix}, "
          f"{len(reference_macros)} SRAM macros, design top {args.design_prefix}{design_top}")


if __name__ == "__main__":
    main()
