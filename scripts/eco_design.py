#!/usr/bin/env python3
"""Write a level's design description with every path pointing into its patched copy of the checkout."""
import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="the patched copy, relative to the project root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    source = Path(args.source)
    design = json.loads((source / "design.json").read_text())

    def inside(path):
        if not (source / path).exists():
            sys.exit(f"eco_design: {source / path} does not exist")
        return str(source / path)

    design["files"] = [inside(path) for path in design["files"]]
    design["inc"] = [inside(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [inside(path) for path in bench["files"]]
    bench["inc"] = [inside(path) for path in bench["inc"]]
    bench["data"] = [inside(path) for path in bench["data"]]

    # The bench reads its cases from the folder that +cases names, relative to the project root
    bench["plusargs"] = [f"{run} +cases={source / 'tests' / 'cases'}" for run in bench["plusargs"]]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = inside(design[key])

    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: wrote {args.out} from {source / 'design.json'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
