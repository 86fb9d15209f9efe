#!/usr/bin/env python3
"""Pictures of a floorplan and its routing demand, from a DEF, as PNG.

floorplan: macros (green), halos (dark grey), channels under soft blockages (blue), the read-register and bus
stage regions (yellow), the rows (light grey), pins (white ticks on the edge) and, on a routed DEF, the clock
trunk nets' wires (magenta).
congestion: the placed cell area per 20 um tile as a heat scale (black at 0%, red at 50%, yellow at 75% and white at
100% of the tile), macros and halos as in the floorplan, and each global-route cell over capacity from the router's
congestion report as a cyan box. The router writes no report without overflow, so a missing report is taken as
none only where the route log's last congestion table shows no overflow.

units: each standard cell in its unit's colour (UNIT_COLORS), with macros and halos as in the floorplan.

Written with numpy and zlib alone. A DEF or report that cannot be read stops the script with exit code 2.
"""
import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

SCALE = 2.5  # um per pixel
# Longest instance path first; cells of no listed unit are grey
UNIT_COLORS = [
    ("u_detector.u_bmu.u_reestimator", (255, 160, 0)),
    ("u_detector.u_bmu", (255, 60, 60)),
    ("u_detector", (230, 120, 255)),
    ("u_decoder0", (60, 160, 255)),
    ("u_decoder1", (0, 230, 230)),
    ("u_sequencer", (255, 255, 80)),
    ("u_job_input", (255, 255, 255)),
    ("u_result_output", (160, 255, 160)),
    ("u_mbist", (255, 120, 180)),
    ("u_passthrough", (200, 200, 255)),
]


class PictureError(Exception):
    pass


def section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}", text, re.M | re.S)
    if match is None:
        raise PictureError(f"no {name} section")
    return match.group(1)


def read_def(path, sizes):
    text = Path(path).read_text()
    units = int(re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if die is None:
        raise PictureError("no DIEAREA")
    die = [int(v) / units for v in die.groups()]
    rows = []
    for x, y, count, step in re.findall(r"^\s*ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
        rows.append((int(x) / units, int(y) / units, int(count) * int(step) / units))
    comps = []
    for name, master, rest in re.findall(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        place = re.search(r"\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        if place is None:
            continue
        if master not in sizes:
            raise PictureError(f"no LEF size for {master}")
        w, h = sizes[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            w, h = h, w
        comps.append((name, master, int(place.group(1)) / units, int(place.group(2)) / units, w, h))
    blockages = []
    if re.search(r"^\s*BLOCKAGES\s+\d+", text, re.M):
        for body in re.findall(r"^\s*-\s+PLACEMENT(.*?);", section(text, "BLOCKAGES"), re.M | re.S):
            box = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
            blockages.append(("SOFT" in body, [int(v) / units for v in box.groups()]))
    regions = []
    if re.search(r"^\s*REGIONS\s+\d+", text, re.M):
        for box in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", section(text, "REGIONS")):
            regions.append([int(v) / units for v in box])
    pins = []
    if re.search(r"^\s*PINS\s+\d+", text, re.M):
        for place in re.findall(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", section(text, "PINS")):
            pins.append((int(place[0]) / units, int(place[1]) / units))
    trunks = []
    if re.search(r"^\s*NETS\s+\d+", text, re.M):
        for body in re.findall(r"^\s*-\s+\S+(.*?);\s*$", section(text, "NETS"), re.M | re.S):
            if "NONDEFAULTRULE" not in body:
                continue
            routed = re.search(r"\+\s*ROUTED\s(.*)", body, re.S)
            if not routed:
                continue
            for part in re.split(r"\bNEW\b", routed.group(1)):
                points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part)
                x = y = None
                for px, py in points:
                    nx = x if px == "*" else int(px) / units
                    ny = y if py == "*" else int(py) / units
                    if x is not None:
                        trunks.append((x, y, nx, ny))
                    x, y = nx, ny
    return {"die": die, "rows": rows, "comps": comps, "blockages": blockages, "regions": regions, "pins": pins,
            "trunks": trunks}


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", Path(path).read_text(), re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def last_overflow(log):
    tables = re.findall(r"GRT-0096\].*?^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)", Path(log).read_text(), re.M | re.S)
    if not tables:
        raise PictureError(f"{log}: no congestion table")
    return int(tables[-1])


def read_congestion(paths, log):
    boxes = []
    for path in paths:
        if not Path(path).exists():
            # The router writes no report without overflow, so a missing one stands only beside a clean table
            if log is None or last_overflow(log) != 0:
                raise PictureError(f"{path}: no congestion report, and no route log that shows no overflow")
            continue
        text = Path(path).read_text()
        for match in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
            boxes.append([float(v) for v in match.groups()])
        if "violation type" in text and not boxes:
            raise PictureError(f"{path}: violations without a box")
    return boxes


class Canvas:
    def __init__(self, die):
        self.die = die
        self.w = int(np.ceil((die[2] - die[0]) / SCALE))
        self.h = int(np.ceil((die[3] - die[1]) / SCALE))
        self.rgb = np.zeros((self.h, self.w, 3), dtype=np.uint8)

    def span(self, box):
        x0 = int(np.floor((box[0] - self.die[0]) / SCALE))
        x1 = int(np.ceil((box[2] - self.die[0]) / SCALE))
        # the picture's first line is the die's north edge
        y0 = int(np.floor((self.die[3] - box[3]) / SCALE))
        y1 = int(np.ceil((self.die[3] - box[1]) / SCALE))
        return max(0, x0), max(0, y0), min(self.w, max(x1, x0 + 1)), min(self.h, max(y1, y0 + 1))

    def fill(self, box, color, alpha=1.0):
        x0, y0, x1, y1 = self.span(box)
        region = self.rgb[y0:y1, x0:x1].astype(float)
        self.rgb[y0:y1, x0:x1] = (region * (1 - alpha) + np.array(color) * alpha).astype(np.uint8)

    def outline(self, box, color):
        x0, y0, x1, y1 = self.span(box)
        self.rgb[y0:y1, x0] = color
        self.rgb[y0:y1, x1 - 1] = color
        self.rgb[y0, x0:x1] = color
        self.rgb[y1 - 1, x0:x1] = color

    def line(self, x0, y0, x1, y1, color):
        self.fill([min(x0, x1), min(y0, y1), max(x0, x1) + SCALE * 0.5, max(y0, y1) + SCALE * 0.5], color)

    def write(self, path):
        raw = b"".join(b"\x00" + self.rgb[row].tobytes() for row in range(self.h))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
        png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", self.w, self.h, 8, 2, 0, 0, 0))
        png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
        Path(path).write_bytes(png)


def draw(args):
    sizes = read_sizes(args.lef)
    layout = read_def(args.def_file, sizes)
    canvas = Canvas(layout["die"])
    for x, y, length in layout["rows"]:
        canvas.fill([x, y, x + length, y + 3.78], (150, 150, 150))
    if args.mode == "congestion":
        tile = 20.0
        die = layout["die"]
        nx = int(np.ceil((die[2] - die[0]) / tile))
        ny = int(np.ceil((die[3] - die[1]) / tile))
        density = np.zeros((ny, nx))
        for name, master, x, y, w, h in layout["comps"]:
            if master.startswith("RM_") or "fill" in master or "decap" in master:
                continue
            density[min(ny - 1, int((y + h / 2 - die[1]) / tile)), min(nx - 1, int((x + w / 2 - die[0]) / tile))] += w * h
        density /= tile * tile
        for j in range(ny):
            for i in range(nx):
                if density[j, i] > 0:
                    d = min(1.0, density[j, i])
                    color = (int(255 * min(1, 2 * d)), int(255 * min(1, max(0, 4 * d - 2))), int(255 * max(0, 4 * d - 3)))
                    canvas.fill([die[0] + i * tile, die[1] + j * tile, die[0] + (i + 1) * tile, die[1] + (j + 1) * tile], color)
    if args.mode == "units":
        for name, master, x, y, w, h in layout["comps"]:
            if master.startswith("RM_") or "fill" in master or "decap" in master:
                continue
            clean = name.replace("\\", "")
            color = next((c for unit, c in UNIT_COLORS if clean.startswith(unit + ".")), (110, 110, 110))
            canvas.fill([x, y, x + max(w, SCALE), y + max(h, SCALE)], color)
    for soft, box in layout["blockages"]:
        if soft:
            canvas.fill(box, (60, 90, 200), 0.5)
        else:
            canvas.fill(box, (40, 40, 40))
    for box in layout["regions"]:
        canvas.fill(box, (230, 200, 40), 0.8 if args.mode == "floorplan" else 0.3)
    for name, master, x, y, w, h in layout["comps"]:
        if master.startswith("RM_"):
            canvas.fill([x, y, x + w, y + h], (120, 200, 90))
            canvas.outline([x, y, x + w, y + h], (20, 80, 20))
    if args.mode == "floorplan":
        for x0, y0, x1, y1 in layout["trunks"]:
            canvas.line(x0, y0, x1, y1, (230, 40, 200))
    for x, y in layout["pins"]:
        canvas.fill([x - 1.5, y - 1.5, x + 1.5, y + 1.5], (255, 255, 255))
    if args.mode == "congestion":
        for box in read_congestion(args.congestion, args.route_log):
            grown = [box[0] - 5, box[1] - 5, box[2] + 5, box[3] + 5]
            canvas.outline(grown, (0, 255, 255))
            canvas.fill(box, (0, 255, 255))
    canvas.outline(layout["die"], (255, 255, 255))
    canvas.write(args.out)
    print(f"picture: {args.mode} of {args.def_file}, {canvas.w} x {canvas.h} px, wrote {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--mode", choices=("floorplan", "congestion", "units"), required=True)
    parser.add_argument("--congestion", nargs="*", default=[], help="the global router's congestion reports")
    parser.add_argument("--route-log", help="the log whose last congestion table stands in for a report not written")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        draw(args)
    except (PictureError, OSError, AttributeError, ValueError) as error:
        print(f"PICTURE ERROR {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
