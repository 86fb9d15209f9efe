#!/usr/bin/env python3
"""Splice the changed nets of a metal-only ECO into the base DEF.

The base DEF is copied line for line. A changed net that only gains loads keeps its entry, with the new
pins added to its connections and the scratch session's branch added to its wiring. Any other changed
net's entry is replaced by the scratch session's, nets new in the change are added at the end of the
section, released tie nets keep their tie cell alone and lose their wiring, and the section's count is
updated. Nothing else of the base changes.
"""
import argparse
import re
import sys

ENTRY = re.compile(r"^\s*-\s+(\S+)")


def nets_section(lines, path):
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(r"^NETS\s+\d+\s*;", line):
            start = index
        elif start is not None and line.startswith("END NETS"):
            end = index
            break
    if start is None or end is None:
        raise SystemExit(f"eco2_splice: ERROR no NETS section in {path}")
    return start, end


def entries(lines, start, end, path):
    """Each net's entry as (name, first line, last line + 1)."""
    found = []
    index = start + 1
    while index < end:
        match = ENTRY.match(lines[index])
        if not match:
            raise SystemExit(f"eco2_splice: ERROR unparsed line {index + 1} of {path}: {lines[index].rstrip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise SystemExit(f"eco2_splice: ERROR net {match.group(1)} of {path} has no end")
        found.append((match.group(1), first, index + 1))
        index += 1
    return found


def check_violations(path, routed, branches):
    """Violations may remain only among the held nets, whose shapes the splice leaves as they were, and
    where a branch meets its own net's segment. Any other violation that names a routed net fails."""
    family = {}
    for name, (branch_name, _) in branches.items():
        family[name] = family[branch_name] = name
    routed = set(routed)
    held = joined = 0
    faults = []
    kind = None
    for line in open(path):
        line = line.strip()
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
        elif line.startswith("srcs:"):
            nets = {source[4:] for source in line.split()[1:] if source.startswith("net:")}
            if not nets & (routed | set(family)):
                held += 1
            elif nets <= set(family) and len({family[net] for net in nets}) == 1:
                joined += 1
            else:
                faults.append(f"{kind}: {' '.join(sorted(nets))}")
    print(f"eco2_splice: {held} violations among held shapes, {joined} where a branch meets its own net, "
          f"{len(faults)} on routed nets")
    for fault in faults[:20]:
        print(f"eco2_splice: violation {fault}")
    if faults:
        raise SystemExit(1)


def branch_entry(base_text, scratch_text, pins, name):
    """The base entry with the new pins in its connections and the scratch routing after its own."""
    base_route = base_text.find("+ ROUTED")
    scratch_route = scratch_text.find("+ ROUTED")
    if base_route < 0 or scratch_route < 0:
        raise SystemExit(f"eco2_splice: ERROR branch net {name} lacks routing in the base or scratch DEF")
    connections = base_text[:base_route]
    use = connections.find(" + ")
    if use < 0:
        raise SystemExit(f"eco2_splice: ERROR branch net {name} has no properties after its connections")
    for pin in pins:
        instance, terminal = pin.split()
        if f"( {instance} {terminal} )" not in scratch_text:
            raise SystemExit(f"eco2_splice: ERROR the scratch DEF's {name} lacks the pin {pin}")
    added = "".join(f" ( {pin} )" for pin in pins)
    connections = connections[:use] + added + connections[use:]
    old_route = base_text[base_route:].rstrip()
    new_route = scratch_text[scratch_route:].rstrip()
    if not old_route.endswith(";") or not new_route.endswith(";"):
        raise SystemExit(f"eco2_splice: ERROR net {name} does not end with ;")
    new_route = "NEW" + new_route[len("+ ROUTED"):-1].rstrip()
    return connections + old_route[:-1].rstrip() + "\n      " + new_route + " ;\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--changed", required=True, help="names of the nets whose connections change")
    parser.add_argument("--released", required=True, help="names of the tie nets that the change releases")
    parser.add_argument("--branches", required=True,
                        help="nets that gain a branch: NAME | BRANCH NET | PIN , PIN | SEGMENT")
    parser.add_argument("--drc", required=True, help="the scratch session's detailed routing violations")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = [line.strip() for line in open(args.changed) if line.strip()]
    branches = {}
    for line in open(args.branches):
        if line.strip():
            fields = [field.strip() for field in line.split("|")]
            if len(fields) != 4:
                raise SystemExit(f"eco2_splice: ERROR unparsed branch line: {line.rstrip()}")
            branches[fields[0]] = (fields[1], [pin.strip() for pin in fields[2].split(",")])
    released = {line.strip() for line in open(args.released) if line.strip()}
    base = open(args.base).read().splitlines(keepends=True)
    scratch = open(args.scratch).read().splitlines(keepends=True)
    base_start, base_end = nets_section(base, args.base)
    scratch_start, scratch_end = nets_section(scratch, args.scratch)
    base_entries = entries(base, base_start, base_end, args.base)
    scratch_entries = {name: (first, last) for name, first, last in entries(scratch, scratch_start, scratch_end,
                                                                         args.scratch)}

    routed = [branches[name][0] if name in branches else name for name in changed]
    missing = [name for name in routed if name not in scratch_entries]
    if missing:
        raise SystemExit(f"eco2_splice: ERROR the scratch DEF lacks {len(missing)} routed nets: {missing[:5]}")
    for name in routed:
        first, last = scratch_entries[name]
        if not any("ROUTED" in line for line in scratch[first:last]):
            raise SystemExit(f"eco2_splice: ERROR changed net {name} has no routing in the scratch DEF")

    check_violations(args.drc, routed, branches)

    base_names = {name for name, _, _ in base_entries}
    dropped = [name for name in released if name not in base_names or name not in scratch_entries]
    if dropped:
        raise SystemExit(f"eco2_splice: ERROR released nets not in the base or scratch DEF: {dropped[:5]}")
    for name in released:
        first, last = scratch_entries[name]
        text = "".join(scratch[first:last])
        if "ROUTED" in text or text.count("( ") != 1:
            raise SystemExit(f"eco2_splice: ERROR released net {name} keeps wiring or more than its tie cell")
    wanted = set(changed)
    out = base[:base_start]
    body = []
    replaced = removed = extended = 0
    for name, first, last in base_entries:
        if name in released:
            scratch_first, scratch_last = scratch_entries[name]
            body.extend(scratch[scratch_first:scratch_last])
            removed += 1
        elif name in branches:
            branch_name, pins = branches[name]
            scratch_first, scratch_last = scratch_entries[branch_name]
            body.append(branch_entry("".join(base[first:last]), "".join(scratch[scratch_first:scratch_last]),
                                     pins, name))
            extended += 1
        elif name in wanted:
            scratch_first, scratch_last = scratch_entries[name]
            body.extend(scratch[scratch_first:scratch_last])
            replaced += 1
        else:
            body.extend(base[first:last])
    added = 0
    missing = [name for name in branches if name not in base_names]
    if missing:
        raise SystemExit(f"eco2_splice: ERROR branch nets not in the base DEF: {missing[:5]}")
    for name in changed:
        if name not in base_names:
            scratch_first, scratch_last = scratch_entries[name]
            body.extend(scratch[scratch_first:scratch_last])
            added += 1
    count = len(base_entries) + added
    out.append(f"NETS {count} ;\n")
    out.extend(body)
    out.extend(base[base_end:])
    with open(args.out, "w") as channel:
        channel.writelines(out)
    print(f"eco2_splice: {extended} nets extended by a branch, {replaced} replaced, {added} added, "
          f"{removed} tie nets released, {count} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
