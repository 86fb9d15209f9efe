#!/usr/bin/env python3
"""Where the area of a routed layout goes.

Reads the synthesized netlist, the final DEF, the LEF files and the route stage's log of one build, and writes reStructuredText tables:

- the logic of each unit as synthesized, flops at the area of their synthesized master;
- every standard cell of the final layout, at its LEF size as the sign-off command counts it in one class: synthesized logic at its synthesized size, the scan
  swap's increment, resizing, cells removed or remapped by the repairs, clock buffers and gates, hold cells
  by what they drive, setup and electrical repair buffers, port buffers, read registers and lane copies
  (counted inside the logic too), spare, scan and tie cells; fill cells are left out;
- the core's area by use on a 1 um raster: macros, their halos (hard placement blockages), channels (soft
  blockages), the rest of the rows, and the cell area placed in each;
- routing resources and demand per layer from the global router's first and last congestion tables, and
  the tightest area it names;
- the supply grid's share of each layer's area and the clock trunk nets' share of Metal4 and Metal5 tracks.

Every input must parse and every section must be found, or the script stops with exit code 2.
"""
import argparse
import hashlib
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np

UNITS = [
    "u_detector.u_bmu.u_reestimator", "u_detector.u_bmu", "u_detector", "u_decoder0", "u_decoder1",
    "u_sequencer", "u_job_input", "u_result_output", "u_mbist", "u_passthrough",
]
SRAM_UNITS = ["u_bb0", "u_bb1", "u_fwd_lo", "u_fwd_hi", "u_dec0_win0", "u_dec0_win1", "u_dec1_win0",
              "u_dec1_win1", "u_llr_apr0", "u_llr_apr1", "u_llr_det0", "u_llr_det1"]
# Read registers of the SRAM wrappers, and the branch-metric unit's per-lane select copies
READ_REGISTER = re.compile(r"^u_\w+\.rdata\[")
LANE_COPY = re.compile(r"^u_detector\.u_bmu\.lane_select\[")
FLOP = re.compile(r"^sg13g2_s?dfr\w+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
TRUNK_LAYERS = ["Metal4", "Metal5"]


class SurveyError(Exception):
    pass


def fail(message):
    raise SurveyError(message)


def unit_of(name):
    for unit in UNITS + SRAM_UNITS:
        if name.startswith(unit + "."):
            return unit
    return "top"


def clean(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not any(name.startswith("sg13g2_") for name in sizes):
        fail("no standard cell sizes in the LEF files")
    return sizes


def read_netlist(path):
    text = Path(path).read_text()
    if not re.search(r"^\s*endmodule\b", text, re.M):
        fail(f"{path}: no endmodule, the netlist is cut")
    cells = {}
    for match in re.finditer(r"^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\(", text, re.M):
        cells[clean(match.group(2))] = match.group(1)
    if not cells:
        fail(f"{path}: no cell instances")
    return cells


def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}", text, re.M | re.S)
    if match is None:
        fail(f"{path}: no {name} section")
    return match.group(1)


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if die is None:
        fail(f"{path}: no DIEAREA")
    die = [int(v) / units for v in die.groups()]
    rows = re.findall(r"^\s*ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M)
    if not rows:
        fail(f"{path}: no rows")
    comps = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS", path), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        if place is None:
            fail(f"{path}: component {name} is not placed")
        comps[clean(name)] = (master, int(place.group(1)) / units, int(place.group(2)) / units)
    blockages = []
    for match in re.finditer(r"^\s*-\s+PLACEMENT(.*?);", section(text, "BLOCKAGES", path), re.M | re.S):
        body = match.group(1)
        box = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        blockages.append(("SOFT" in body, [int(v) / units for v in box.groups()]))
    nets = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section(text, "NETS", path), re.M | re.S):
        name, body = match.groups()
        head = body.split("+", 1)[0]
        rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", body)
        routed = re.search(r"\+\s*(?:ROUTED|FIXED|COVER)\s(.*)", body, re.S)
        nets[clean(name)] = {
            "pins": [(clean(i), p) for i, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)],
            "rule": rule.group(1) if rule else None,
            "wires": wire_lengths(routed.group(1), units) if routed else {},
        }
    special = defaultdict(float)
    for match in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s*SHAPE\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)",
                             section(text, "SPECIALNETS", path)):
        layer, width, x0, y0, x1, y1 = match.groups()
        x0, y0 = int(x0), int(y0)
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        length = abs(x1 - x0) + abs(y1 - y0)
        special[layer] += length * int(width) / units / units
    return {"units": units, "die": die, "rows": rows, "comps": comps, "blockages": blockages, "nets": nets,
            "special": special}


def wire_lengths(text, units):
    lengths = defaultdict(float)
    for part in re.split(r"\bNEW\b", text):
        match = re.match(r"\s*(\S+)\s*(?:TAPER|TAPERRULE\s+\S+)?\s*(.*)", part, re.S)
        layer, rest = match.groups()
        if "RECT" in rest:
            continue
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
        x, y = None, None
        for px, py in points:
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None:
                lengths[layer] += (abs(nx - x) + abs(ny - y)) / units
            x, y = nx, ny
    return lengths


def read_congestion(path):
    text = Path(path).read_text()
    tables = []
    for match in re.finditer(r"GRT-0096\].*?\n(.*?)^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", text, re.M | re.S):
        layers = {}
        for row in re.finditer(r"^(\w+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", match.group(1), re.M):
            layers[row.group(1)] = [int(row.group(2)), int(row.group(3)), float(row.group(4)), int(row.group(7))]
        layers["Total"] = [int(match.group(2)), int(match.group(3)), float(match.group(4)), int(match.group(7))]
        tables.append(layers)
    if not tables:
        fail(f"{path}: no congestion table")
    return tables


def read_overflow_boxes(path):
    """Each global-route cell over capacity in the router's congestion report; the router writes none without overflow."""
    if path is None or not Path(path).exists():
        return []
    return [[float(v) for v in box] for box in
            re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", Path(path).read_text())]


def fmt(value):
    return f"{value:,.0f}"


def table(headers, rows):
    out = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        out.append("   * - " + str(row[0]))
        out.extend("     - " + str(cell) for cell in row[1:])
    return "\n".join(out) + "\n"


def survey(args):
    lef_sizes = read_lef_sizes(args.lef)
    areas = {name: w * h for name, (w, h) in lef_sizes.items()}
    synth = read_netlist(args.synth)
    layout = read_def(args.def_file)
    comps = layout["comps"]
    nets = layout["nets"]
    missing = sorted({m for m in list(synth.values()) + [c[0] for c in comps.values()]
                      if m.startswith("sg13g2_") and m not in areas})
    if missing:
        fail(f"no LEF size for {', '.join(missing[:5])}")

    def area(master):
        return areas.get(master, 0.0)

    # Loads of each net's driver: the pins each cell output reaches
    loads_of = {}
    for net in nets.values():
        for inst, pin in net["pins"]:
            loads_of.setdefault(inst, [])
        loads_of_net = [(i, p) for i, p in net["pins"]]
        for inst, pin in net["pins"]:
            if pin in ("X", "Y", "Q"):
                loads_of[inst] = [(i, p) for i, p in loads_of_net if i != inst]

    # The net that feeds each cell's input, and each net's driver, to trace a repair buffer to its source
    output_pins = {"X", "Y", "Q", "L_HI", "L_LO", "GCLK"}
    feeds = {}
    driver = {}
    for net_name, net in nets.items():
        for inst, pin in net["pins"]:
            if inst == "PIN":
                driver[net_name] = ("PIN", net_name)
            elif pin in output_pins or pin.startswith("A_DOUT"):
                driver[net_name] = (inst, pin)
            else:
                feeds[inst] = net_name
    repeater = re.compile(r"^(rebuffer|split|fanout|load_slew|max_cap|wire|hold|sram_in|input|output)")

    def source(inst):
        for _ in range(500):
            net_name = feeds.get(inst)
            if net_name is None or net_name not in driver:
                return inst
            inst, pin = driver[net_name]
            if inst == "PIN":
                return "port " + pin
            if not repeater.match(inst):
                return inst
        return inst

    def reaches(inst, depth=6):
        """Master and pin names that a buffer chain from inst ends on."""
        ends = []
        frontier = [inst]
        for _ in range(depth):
            step = []
            for cell in frontier:
                for load, pin in loads_of.get(cell, []):
                    master = comps.get(load, ("PIN",))[0]
                    if load in comps and re.match(r"^(hold|sram_in|rebuffer|input|output)", load) and \
                            re.match(r"^sg13g2_(buf|dlygate)", master):
                        step.append(load)
                    else:
                        ends.append((load, master, pin))
            frontier = step
            if not frontier:
                break
        return ends

    # SYNTHESIS BY UNIT
    synth_units = defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name, master in synth.items():
        if master.startswith("RM_"):
            continue
        row = synth_units[unit_of(name)]
        row[0] += 1
        row[1] += area(master)
        if FLOP.match(master):
            row[2] += 1
            row[3] += area(master)

    # FINAL CLASSES
    classes = defaultdict(lambda: [0, 0.0])

    def add(cls, count, value):
        classes[cls][0] += count
        classes[cls][1] += value

    scan_twin = {}
    for name, master in synth.items():
        if FLOP.match(master) and not master.startswith("sg13g2_s"):
            scan_twin[master] = "sg13g2_s" + master[len("sg13g2_"):]
    hold_split = Counter()
    hold_area = defaultdict(float)
    for name, (master, x, y) in comps.items():
        if master.startswith("RM_") or master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        if name in synth:
            old = synth[name]
            add("logic as synthesized", 1, area(old))
            if READ_REGISTER.match(name):
                add("of which read registers", 1, area(old))
            if LANE_COPY.match(name):
                add("of which lane select copies", 1, area(old))
            if CLOCK_GATE.match(old):
                add("of which clock gates", 1, area(old))
            if master != old:
                twin = scan_twin.get(old)
                if twin is not None and master.startswith("sg13g2_sdf"):
                    add("scan swap increment", 0, area(twin) - area(old))
                    if master != twin:
                        add("resizing", 0, area(master) - area(twin))
                else:
                    add("resizing", 0, area(master) - area(old))
            continue
        prefix = re.match(r"[A-Za-z_]*[A-Za-z]", name.split(".")[-1])
        prefix = prefix.group(0) if prefix else name
        if name.startswith("spare_"):
            add("spare cells", 1, area(master))
        elif prefix.startswith("scan_"):
            add("scan enable buffers and output gates", 1, area(master))
        elif prefix == "tie":
            add("tie cells", 1, area(master))
        elif prefix.startswith("clkbuf") or prefix.startswith("clk_") or re.search(r"_(read_skew|clock_floor)", name):
            add("clock buffers", 1, area(master))
        elif prefix in ("hold", "sram_in") or (master.startswith("sg13g2_dlygate") and prefix in ("input", "rebuffer", "load_slew")):
            ends = reaches(name)
            if any(m.startswith("RM_") for _, m, _ in ends):
                kind = "hold cells on SRAM inputs"
            elif any(p == "SCD" for _, _, p in ends):
                kind = "hold cells on scan paths"
            else:
                kind = "hold cells elsewhere"
            add(kind, 1, area(master))
        elif prefix in ("rebuffer", "split", "fanout", "load_slew", "max_cap", "wire") and source(name) == "port scan_en":
            add("scan enable tree (repair buffers from the scan_en port)", 1, area(master))
        elif prefix in ("rebuffer", "split"):
            add("setup repair buffers", 1, area(master))
        elif prefix == "remap":
            add("setup repair remapped gates", 1, area(master))
        elif prefix in ("fanout", "load_slew", "max_cap", "max_length", "wire"):
            add("slew, capacitance and fanout buffers", 1, area(master))
        elif prefix in ("input", "output"):
            add("port buffers", 1, area(master))
        else:
            add("other added cells (" + prefix + ")", 1, area(master))
    removed = [name for name in synth if name not in comps and not synth[name].startswith("RM_")]
    add("synthesized cells removed by the flow", -len(removed), -sum(area(synth[n]) for n in removed))

    # CORE BY USE
    rows = layout["rows"]
    xs = [int(r[0]) / layout["units"] for r in rows]
    ys = [int(r[1]) / layout["units"] for r in rows]
    row_height = min(b - a for a, b in zip(sorted(set(ys)), sorted(set(ys))[1:])) if len(set(ys)) > 1 else 3.78
    core = [min(xs), min(ys),
            max(int(r[0]) / layout["units"] + int(r[2]) * int(r[3]) / layout["units"] for r in rows),
            max(ys) + row_height]
    step = 1.0
    nx = int(np.ceil((core[2] - core[0]) / step))
    ny = int(np.ceil((core[3] - core[1]) / step))
    use = np.zeros((ny, nx), dtype=np.uint8)   # 0 rows, 1 channel, 2 halo, 3 macro

    def paint(box, value):
        x0 = max(0, int(np.floor((box[0] - core[0]) / step)))
        y0 = max(0, int(np.floor((box[1] - core[1]) / step)))
        x1 = min(nx, int(np.ceil((box[2] - core[0]) / step)))
        y1 = min(ny, int(np.ceil((box[3] - core[1]) / step)))
        if x1 > x0 and y1 > y0:
            region = use[y0:y1, x0:x1]
            np.maximum(region, value, out=region)

    macro_area = 0.0
    for soft, box in layout["blockages"]:
        paint(box, 1 if soft else 2)
    for name, (master, x, y) in comps.items():
        if master.startswith("RM_"):
            w, h = lef_sizes[master]
            paint([x, y, x + w, y + h], 3)
            macro_area += w * h
    cell_in = defaultdict(float)
    for name, (master, x, y) in comps.items():
        if master.startswith("RM_") or master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        i = min(nx - 1, max(0, int((x - core[0]) / step)))
        j = min(ny - 1, max(0, int((y - core[1]) / step)))
        cell_in[int(use[j, i])] += area(master)
    counts = np.bincount(use.ravel(), minlength=4) * step * step
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # REGIONS OF THE FLOORPLAN
    # From the SRAM places: the two 784 um columns (west and middle) with the spine between them, the street
    # east of them, the LLR column against the east edge, and in the columns the corridor over the burst
    # buffers, band U under them and band L under the middle macro row
    boxes = {}
    for name, (master, x, y) in comps.items():
        if master.startswith("RM_"):
            w, h = lef_sizes[master]
            boxes[unit_of(name)] = (x, y, x + w, y + h)
    if not all(unit in boxes for unit in SRAM_UNITS):
        fail("not every SRAM of the floorplan is placed")
    west_x1 = boxes["u_bb0"][2]
    middle_x0, middle_x1 = boxes["u_bb1"][0], boxes["u_bb1"][2]
    llr_x0 = min(boxes[u][0] for u in SRAM_UNITS if u.startswith("u_llr"))
    bb_y0, bb_y1 = boxes["u_bb0"][1], boxes["u_bb0"][3]
    row_y0 = min(boxes[u][1] for u in ("u_fwd_lo", "u_dec1_win0"))
    row_y1 = max(boxes[u][3] for u in ("u_fwd_lo", "u_dec1_win0"))
    regions = [
        ("corridor", [(core[0], bb_y1, middle_x1, core[3])]),
        ("band U", [(core[0], row_y1, west_x1, bb_y0), (middle_x0, row_y1, middle_x1, bb_y0)]),
        ("band L", [(core[0], core[1], west_x1, row_y0), (middle_x0, core[1], middle_x1, row_y0)]),
        ("spine", [(west_x1, core[1], middle_x0, bb_y1)]),
        ("street", [(middle_x1, core[1], llr_x0, core[3])]),
        ("LLR column", [(llr_x0, core[1], core[2], core[3])]),
    ]
    region_rows = []
    for title, parts in regions:
        free = 0.0
        placed = 0.0
        for x0, y0, x1, y1 in parts:
            i0, i1 = int((x0 - core[0]) / step), int(np.ceil((x1 - core[0]) / step))
            j0, j1 = int((y0 - core[1]) / step), int(np.ceil((y1 - core[1]) / step))
            window = use[max(0, j0):min(ny, j1), max(0, i0):min(nx, i1)]
            free += float(np.count_nonzero(window <= 1)) * step * step
        for name, (master, x, y) in comps.items():
            if master.startswith("RM_") or master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
                continue
            if any(x0 <= x < x1 and y0 <= y < y1 for x0, y0, x1, y1 in parts):
                placed += area(master)
        region_rows.append([title, fmt(free), fmt(placed), f"{100 * placed / free:.1f}%" if free else ""])

    # ROUTING
    tables = read_congestion(args.route_log)
    overflow_boxes = read_overflow_boxes(args.congestion)
    if tables[-1]["Total"][3] and not overflow_boxes:
        fail(f"the last congestion table shows overflow, and no congestion report gives its place")
    grid = layout["special"]
    die = layout["die"]
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    trunk_length = defaultdict(float)
    signal_length = defaultdict(float)
    trunk_nets = 0
    for name, net in nets.items():
        for layer, length in net["wires"].items():
            signal_length[layer] += length
            if net["rule"]:
                trunk_length[layer] += length
        if net["rule"]:
            trunk_nets += 1
    pitches = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
    width, height = core[2] - core[0], core[3] - core[1]
    direction = {"Metal2": "V", "Metal3": "H", "Metal4": "V", "Metal5": "H"}

    # REPORT
    digest = hashlib.sha256(Path(args.def_file).read_bytes()).hexdigest()[:12]
    out = []
    out.append(f".. Generated by scripts/area/survey.py from the build of run {args.run}; do not edit.\n")
    out.append(f"Area survey of run {args.run}\n" + "=" * (len(f"Area survey of run {args.run}")) + "\n")
    out.append(f"DEF SHA-256 {digest}, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um ({fmt(die_area)} um2), "
               f"core {width:.2f} x {height:.2f} um ({fmt(core_area)} um2). Areas are the LEF "
               "sizes in um2, as the sign-off command counts them; fill cells are left out.\n")
    out.append("Logic as synthesized, by unit\n-----------------------------\n")
    total = [0, 0.0, 0, 0.0]
    body = []
    for unit in UNITS + ["top"] + SRAM_UNITS:
        if unit not in synth_units:
            continue
        row = synth_units[unit]
        total = [a + b for a, b in zip(total, row)]
        body.append([f"``{unit}``" if unit != "top" else "top and bus", fmt(row[0]), fmt(row[1]), fmt(row[2]), fmt(row[3])])
    body.append(["Total", fmt(total[0]), fmt(total[1]), fmt(total[2]), fmt(total[3])])
    out.append("Each cell counts in the longest instance path that starts its name; the SRAM wrappers' cells in their "
               "unit. Flops are at their synthesized (not scan) master.\n")
    out.append(table(["Unit", "Cells", "Area", "Flops", "Flop area"], body))
    out.append("\nCells of the final layout by class\n----------------------------------\n")
    order = ["logic as synthesized", "of which clock gates", "of which read registers", "of which lane select copies",
             "scan swap increment", "resizing", "synthesized cells removed by the flow",
             "setup repair remapped gates", "setup repair buffers", "slew, capacitance and fanout buffers",
             "scan enable tree (repair buffers from the scan_en port)",
             "port buffers", "clock buffers", "hold cells on SRAM inputs", "hold cells on scan paths",
             "hold cells elsewhere", "scan enable buffers and output gates", "spare cells", "tie cells"]
    order += sorted(k for k in classes if k not in order)
    final_area = 0.0
    final_cells = 0
    body = []
    for cls in order:
        if cls not in classes:
            continue
        count, value = classes[cls]
        if not cls.startswith("of which") and cls != "synthesized cells removed by the flow":
            final_area += value
            final_cells += count
        body.append([cls, fmt(count) if count else "", fmt(value)])
    body.append(["Total standard cells", fmt(final_cells), fmt(final_area)])
    out.append("Rows that start *of which* are part of the row above them and do not add to the total, nor do the "
               "synthesized cells that the flow removed (buffers taken off before placement, gates that repair "
               "remapped), which the first row no longer holds. The scan swap increment and resizing change the area "
               "of cells counted in the first row.\n")
    out.append(table(["Class", "Cells", "Area"], body))
    out.append("\nCore area by use\n----------------\n")
    names = {3: "macros", 2: "halos (hard placement blockages)", 1: "channels (soft blockages)", 0: "rows free of blockages"}
    body = []
    for value in (3, 2, 1, 0):
        placed = cell_in[value]
        body.append([names[value], fmt(counts[value]), f"{100 * counts[value] / core_area:.1f}%",
                     fmt(placed) if value != 3 else "", f"{100 * placed / counts[value]:.1f}%" if value != 3 and counts[value] else ""])
    body.append(["core", fmt(core_area), "100%", fmt(final_area), ""])
    out.append(f"On a {step:.0f} um raster; each cell counts where its origin lies. Macros {fmt(macro_area)} um2 by their LEF size. "
               f"Standard cells and macros fill {100 * (final_area + macro_area) / core_area:.1f}% of the core.\n")
    out.append(table(["Use", "Area", "Share of core", "Cells placed", "Cell density"], body))
    out.append("\nUtilization by region\n---------------------\n")
    out.append("Rows outside the macros and their halos, channels included, and the standard cells placed in them, "
               "each counted where its origin lies. The columns are the west and middle macro columns; band U lies "
               "between the burst buffers and the middle macro row, band L under it.\n")
    out.append(table(["Region", "Rows (um2)", "Cells (um2)", "Utilization"], region_rows))
    out.append("\nRouting at global route\n-----------------------\n")
    out.append(f"From the route stage's log, {args.route_log_name}: the first and the last congestion table.\n")
    for title, tab in (("first", tables[0]), ("last", tables[-1])):
        body = [[layer] + [fmt(v[0]), fmt(v[1]), f"{v[2]:.2f}%", str(v[3])] for layer, v in tab.items()]
        out.append(f"\nThe {title} table:\n\n" + table(["Layer", "Resource", "Demand", "Usage", "Overflow"], body))
    if overflow_boxes:
        places = "; ".join(f"({b[0]:.1f}, {b[1]:.1f}) to ({b[2]:.1f}, {b[3]:.1f}) um" for b in overflow_boxes)
        out.append(f"\nGlobal-route cells over capacity in the congestion report: {places}.\n")
    else:
        out.append("\nNo global-route cell is over capacity.\n")
    out.append("\nSupply grid and clock trunks\n----------------------------\n")
    out.append(f"Grid metal is the supply nets' special wires (width times length), over the die's area. "
               f"Trunk nets are the {trunk_nets} nets routed with a non-default rule; their tracks count at two a wire, "
               "over the core's tracks of that layer.\n")
    body = []
    for layer in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]:
        row = [layer, fmt(grid.get(layer, 0.0)), f"{100 * grid.get(layer, 0.0) / die_area:.1f}%"]
        if layer in pitches:
            tracks = (width / pitches[layer]) * height if direction[layer] == "V" else (height / pitches[layer]) * width
            row += [fmt(signal_length[layer]), f"{100 * signal_length[layer] / tracks:.1f}%", fmt(trunk_length[layer]),
                    f"{100 * 2 * trunk_length[layer] / tracks:.2f}%"]
        else:
            row += ["", "", "", ""]
        body.append(row)
    out.append(table(["Layer", "Grid metal", "Grid share", "Signal wire (um)", "Track use", "Trunk wire (um)",
                      "Trunk track share"], body))
    Path(args.out).write_text("\n".join(out))
    print(f"area_survey: {final_cells} cells, {final_area:.0f} um2 of standard cells, core {core_area:.0f} um2, wrote {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--synth", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--route-log", required=True)
    parser.add_argument("--congestion", help="the router's congestion report of the same global route")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    args.route_log_name = Path(args.route_log).name
    try:
        survey(args)
    except (SurveyError, OSError, KeyError, ValueError, AttributeError) as error:
        print(f"AREA SURVEY ERROR {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
