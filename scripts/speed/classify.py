#!/usr/bin/env python3
"""Sorts the endpoints of a timing survey (scripts/speed/survey.tcl) into the path classes of the plan's
section *Speed grade at 130 MHz* and prints each class's count and worst slack as an RST table.
Fails on a line it cannot read; class Other takes what no named class does."""
import argparse
import re
import sys

# Order matters: the first class whose rule matches takes the endpoint
CLASSES = [
    ("SRAM reads", lambda s, e: "g_macro.u_macro/" in s),
    ("SRAM writes and addresses", lambda s, e: "g_macro.u_macro/" in e),
    ("Clock gate enables", lambda s, e: re.search(r"/GATE$", e) is not None),
    ("Reset recovery", lambda s, e: re.search(r"/RESET_B$", e) is not None),
    ("Ports", lambda s, e: "/" not in s or "/" not in e),
    ("Detector add-compare-select loop", lambda s, e: re.match(
        r"u_detector\.(metric|relative|quadrant|g_pending|peak_half)", e) is not None and
        not s.startswith("u_detector.u_bmu")),
    ("Detector a posteriori outputs", lambda s, e: re.match(r"u_detector\.(apost|llr_det)", e) is not None),
    ("Branch metrics and refit", lambda s, e: s.startswith(("u_detector.u_bmu", "u_detector.capture_gamma"))
        or e.startswith(("u_detector.u_bmu", "u_detector.capture_gamma"))),
    ("Decoders", lambda s, e: e.startswith("u_decoder")),
    ("Job input", lambda s, e: s.startswith("u_job_input") or e.startswith("u_job_input")),
    ("Result output", lambda s, e: e.startswith("u_result_output")),
    ("Memory test", lambda s, e: e.startswith("u_mbist")),
    ("Sequencer", lambda s, e: e.startswith("u_sequencer")),
    ("Other", lambda s, e: True),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("survey", help="tab-separated survey: slack, group, startpoint, endpoint")
    parser.add_argument("--title", default="")
    parser.add_argument("--list", action="store_true", help="print each endpoint's class too")
    args = parser.parse_args()
    found = {name: [] for name, _ in CLASSES}
    bad = 0
    with open(args.survey) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                print(f"classify: line {number} unreadable: {line.strip()}", file=sys.stderr)
                bad += 1
                continue
            slack, _, start, end = fields
            try:
                value = float(slack)
            except ValueError:
                print(f"classify: line {number} has no slack: {line.strip()}", file=sys.stderr)
                bad += 1
                continue
            for name, rule in CLASSES:
                if rule(start, end):
                    found[name].append((value, start, end))
                    if args.list:
                        print(f"{name}\t{line.strip()}")
                    break
            else:
                print(f"classify: line {number} fits no class: {start} -> {end}", file=sys.stderr)
                bad += 1
    if args.title:
        print(args.title)
        print()
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Class\n     - Endpoints\n     - Worst slack (ns)\n     - Worst path")
    for name, _ in CLASSES:
        ends = sorted(found[name])
        worst = f"{ends[0][0]:+.3f}" if ends else "none"
        path = f"``{ends[0][1]}`` to ``{ends[0][2]}``" if ends else ""
        print(f"   * - {name}\n     - {len(ends)}\n     - {worst}\n     - {path}")
    if bad:
        print(f"classify: FAIL {bad} lines unread or unclassed", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
