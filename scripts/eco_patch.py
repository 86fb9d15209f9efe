#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import hashlib
import math
import re
import subprocess
import sys

WIDTH = 2048
MASK = (1 << WIDTH) - 1
SKEW_LIMIT = WIDTH // 32          # fewer ones or zeros than this: never merged by simulation
ANCHOR_FANOUT = 40                # nets with more database pins (clock, reset, scan enable) do not pull placement
TIE_FANOUT = 8
FANOUT_LIMIT = 8                  # Liberty's default, which binds clock leaves too
TIE_CELLS = {0: ("sg13g2_tielo", "L_LO"), 1: ("sg13g2_tiehi", "L_HI")}


# NETLIST
class Netlist:
    def __init__(self):
        self.ports = {}                     # bit name -> input or output
        self.cells = {}                     # instance -> (master, {pin: net})
        self.driver = {}                    # net -> (instance, pin) or ("", port)
        self.loads = collections.defaultdict(list)


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_items(text):
    items = []
    for item in text.split(","):
        item = item.strip()
        if item:
            items.append(unescape(item))
    return items


def read_netlist(path):
    text = open(path).read()
    netlist = Netlist()
    body = text[text.index(");") + 2:]
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for name in split_items(names):
            if msb:
                for bit in range(int(lsb), int(msb) + 1):
                    netlist.ports[f"{name}[{bit}]"] = direction
            else:
                netlist.ports[name] = direction
    cell_re = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    pin_re = re.compile(r"\.(\w+)\((.*?)\)\s*(?=,\s*\.|$)", re.S)
    for master, inst, conns in cell_re.findall(body):
        if master in ("wire", "input", "output", "module", "endmodule", "assign"):
            continue
        inst = unescape(inst)
        pins = {}
        for pin, value in pin_re.findall(conns.strip()):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                bits = split_items(value.strip("{} "))
                for index, net in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = net
            else:
                pins[pin] = unescape(value)
        netlist.cells[inst] = (master, pins)
    return netlist


# LIBERTY
class LibCell:
    def __init__(self):
        self.inputs = []
        self.outputs = {}                   # pin -> function text, or None
        self.sequential = False
        self.bus = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        direction = function = None
        for line in open(path):
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", stripped)
            if match:
                cell = cells.setdefault(match.group(1), LibCell())
                cell_depth = depth
            elif cell is not None:
                match = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", stripped)
                if match and pin is None:
                    pin = match.group(1)
                    pin_depth = depth
                    direction = function = None
                elif re.match(r"(ff|latch|statetable)\s*\(", stripped):
                    cell.sequential = True
                elif re.match(r"bus\s*\(", stripped):
                    cell.bus = True
                elif pin is not None:
                    match = re.match(r"direction\s*:\s*\"?(\w+)", stripped)
                    if match:
                        direction = match.group(1)
                    match = re.match(r"function\s*:\s*\"(.*)\"", stripped)
                    if match:
                        function = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                if direction == "input":
                    cell.inputs.append(pin)
                elif direction == "output":
                    cell.outputs[pin] = function
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*&+|^']|\d", text)
    out = []
    previous = None
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.match(r"\w", token)
        if operand_start and previous is not None and (previous == ")" or previous == "'" or re.match(r"\w", previous)):
            out.append("&")
        if token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token == "'":
            out.insert(0, "~(")
            out.append(")")
        elif token == "1":
            out.append("MASK")
        elif token == "0":
            out.append("0")
        elif token in ("(", ")"):
            out.append(token)
        else:
            out.append(f"v[{token!r}]")
        previous = token
    return eval(f"lambda v: ({' '.join(out)}) & MASK", {"MASK": MASK})


# PROOF
# Functions of both netlists as one and-inverter graph over the shared leaves, so that the
# combinational checker can prove endpoint functions and merged nets equal
class Aig:
    def __init__(self):
        self.inputs = {}                    # leaf name -> variable
        self.ands = []                      # (variable, literal, literal) in creation order
        self.table = {}
        self.next_var = 1

    def input(self, name):
        if name not in self.inputs:
            self.inputs[name] = self.next_var
            self.next_var += 1
        return 2 * self.inputs[name]

    def and_(self, a, b):
        if a == 0 or b == 0 or a == b ^ 1:
            return 0
        if a == 1:
            return b
        if b == 1 or a == b:
            return a
        key = (min(a, b), max(a, b))
        if key not in self.table:
            self.table[key] = 2 * self.next_var
            self.ands.append((self.next_var, key[0], key[1]))
            self.next_var += 1
        return self.table[key]

    def or_(self, a, b):
        return self.and_(a ^ 1, b ^ 1) ^ 1

    def xor(self, a, b):
        return self.or_(self.and_(a, b ^ 1), self.and_(a ^ 1, b))

    # Inputs are numbered first in the file, then the gates in creation order, which is topological
    def write(self, path, outputs):
        order = {}
        for index, var in enumerate(sorted(self.inputs.values())):
            order[var] = index + 1
        count = len(order)
        for index, (var, _, _) in enumerate(self.ands):
            order[var] = count + index + 1

        def renumber(lit):
            return lit if lit < 2 else 2 * order[lit >> 1] + (lit & 1)

        def varint(value):
            data = bytearray()
            while value & ~0x7F:
                data.append((value & 0x7F) | 0x80)
                value >>= 7
            data.append(value)
            return bytes(data)

        with open(path, "wb") as out:
            out.write(f"aig {count + len(self.ands)} {count} 0 {len(outputs)} {len(self.ands)}\n".encode())
            for lit in outputs:
                out.write(f"{renumber(lit)}\n".encode())
            for var, a, b in self.ands:
                lhs = 2 * order[var]
                high, low = max(renumber(a), renumber(b)), min(renumber(a), renumber(b))
                out.write(varint(lhs - high) + varint(high - low))


class Literal:
    def __init__(self, aig, lit):
        self.aig = aig
        self.lit = lit

    def other(self, value):
        if isinstance(value, Literal):
            return value.lit
        return 1 if value else 0

    def __and__(self, value):
        return Literal(self.aig, self.aig.and_(self.lit, self.other(value)))

    def __or__(self, value):
        return Literal(self.aig, self.aig.or_(self.lit, self.other(value)))

    def __xor__(self, value):
        return Literal(self.aig, self.aig.xor(self.lit, self.other(value)))

    def __invert__(self):
        return Literal(self.aig, self.lit ^ 1)

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


# Outputs of the graph that the checker proves constant 0. An output it cannot decide within its
# conflict limit counts as different.
def prove_zero(aig, outputs, abc, folder):
    if not outputs:
        return []
    miter = f"{folder}/eco_miter.aig"
    rest = f"{folder}/eco_miter_rest.aig"
    aig.write(miter, outputs)
    subprocess.run([abc, "-c", f"&r {miter}; &st; &fraig -x -C 3000; &sat -a -z -C 3000; &w {rest}"],
                   check=True, stdout=subprocess.DEVNULL)
    with open(rest, "rb") as channel:
        header = channel.readline().split()
        if header[0] != b"aig" or int(header[4]) != len(outputs) or int(header[3]) != 0:
            raise SystemExit(f"eco_patch: the checker's result {rest} has an unexpected header")
        return [int(channel.readline()) == 0 for _ in outputs]


# SIMULATION AND STRUCTURE
def leaf_value(name):
    data = b""
    counter = 0
    while len(data) * 8 < WIDTH:
        data += hashlib.sha256(f"{name}#{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(data[:WIDTH // 8], "little")


class Model:
    """Values and structural hashes of every net of one netlist."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.functions = {}
        self.value = {}
        self.shape = {}
        self.macro_outputs = set()
        self.unknown = set()
        self.literals = {}                  # net -> literal of the one graph that this netlist is built into
        self.find_drivers()

    def kind(self, master):
        cell = self.library.get(master)
        if cell is None or cell.bus or not cell.outputs:
            return "macro"
        if master in ("sg13g2_tiehi", "sg13g2_tielo"):
            return "tie"
        return "sequential" if cell.sequential else "logic"

    def find_drivers(self):
        netlist = self.netlist
        for port, direction in netlist.ports.items():
            if direction == "input":
                netlist.driver[port] = ("", port)
        driven = set(netlist.driver)
        for inst, (master, pins) in netlist.cells.items():
            if self.kind(master) == "macro":
                continue
            cell = self.library[master]
            for pin, net in pins.items():
                if pin in cell.outputs:
                    netlist.driver[net] = (inst, pin)
                    driven.add(net)
        # A macro's outputs are the pins on nets that nothing else drives
        for inst, (master, pins) in netlist.cells.items():
            if self.kind(master) != "macro":
                continue
            for pin, net in pins.items():
                if net not in driven:
                    netlist.driver[net] = (inst, pin)
                    self.macro_outputs.add((inst, pin))
        for inst, (master, pins) in netlist.cells.items():
            for pin, net in pins.items():
                if netlist.driver.get(net) != (inst, pin):
                    netlist.loads[net].append((inst, pin))

    def is_output(self, inst, pin):
        master = self.netlist.cells[inst][0]
        if self.kind(master) != "macro":
            return pin in self.library[master].outputs
        return (inst, pin) in self.macro_outputs

    def evaluate(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.value:
                stack.pop()
                continue
            source = self.netlist.driver.get(top)
            if source is None:
                self.value[top] = 0
                self.shape[top] = ("undriven",)
                self.unknown.add(top)
                stack.pop()
                continue
            inst, pin = source
            if inst == "":
                self.value[top] = leaf_value("port:" + pin)
                self.shape[top] = ("port", pin)
                stack.pop()
                continue
            master, pins = self.netlist.cells[inst]
            kind = self.kind(master)
            if kind == "tie":
                constant = 1 if master == "sg13g2_tiehi" else 0
                self.value[top] = MASK if constant else 0
                self.shape[top] = ("const", constant)
                stack.pop()
                continue
            if kind != "logic":
                self.value[top] = leaf_value(f"leaf:{inst}/{pin}")
                self.shape[top] = ("leaf", inst, pin)
                stack.pop()
                continue
            cell = self.library[master]
            waiting = [pins[name] for name in cell.inputs if name in pins and pins[name] not in self.value]
            if waiting:
                stack.extend(waiting)
                continue
            values = {name: self.value[pins[name]] if name in pins else 0 for name in cell.inputs}
            key = (master, pin)
            if key not in self.functions:
                self.functions[key] = compile_function(cell.outputs[pin])
            self.value[top] = self.functions[key](values)
            inner = tuple((name, self.shape_id(pins[name]) if name in pins else None) for name in cell.inputs)
            self.shape[top] = (master, pin, inner)
            stack.pop()
        return self.value[net]

    def literal(self, net, aig):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.literals:
                stack.pop()
                continue
            self.evaluate(top)
            source = self.netlist.driver.get(top)
            if source is None:
                self.literals[top] = 0
            elif source[0] == "":
                self.literals[top] = aig.input("port:" + source[1])
            else:
                inst, pin = source
                master, pins = self.netlist.cells[inst]
                kind = self.kind(master)
                if kind == "tie":
                    self.literals[top] = 1 if master == "sg13g2_tiehi" else 0
                elif kind != "logic":
                    self.literals[top] = aig.input(f"leaf:{inst}/{pin}")
                else:
                    cell = self.library[master]
                    waiting = [pins[name] for name in cell.inputs if name in pins and pins[name] not in self.literals]
                    if waiting:
                        stack.extend(waiting)
                        continue
                    values = {name: Literal(aig, self.literals[pins[name]] if name in pins else 0) for name in cell.inputs}
                    result = self.functions[(master, pin)](values)
                    self.literals[top] = result.lit if isinstance(result, Literal) else (1 if result else 0)
            stack.pop()
        return self.literals[net]

    def shape_id(self, net):
        shape = self.shape[net]
        if isinstance(shape, str):
            return shape
        digest = hashlib.sha256(repr(shape).encode()).hexdigest()[:24]
        self.shape[net] = digest
        return digest

    def endpoints(self):
        points = {}
        for inst, (master, pins) in self.netlist.cells.items():
            kind = self.kind(master)
            if kind in ("sequential", "macro"):
                for pin, net in pins.items():
                    if not self.is_output(inst, pin):
                        points[(inst, pin)] = net
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                points[("", port)] = port
        return points


def skewed(value):
    ones = bin(value).count("1")
    return ones < SKEW_LIMIT or WIDTH - ones < SKEW_LIMIT


def unit_of(name, scopes):
    for scope in scopes:
        if name == scope or name.startswith(scope + "."):
            return scope
    parts = name.split(".")
    return parts[0] if len(parts) > 1 else "(top)"


# DATABASE
def def_escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def def_unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Layout:
    """Components and nets of the routed database, from its DEF."""

    def __init__(self, path):
        self.place = {}                     # instance -> (master, x, y)
        self.pin_net = {}                   # (instance, pin) -> net
        self.net_pins = collections.defaultdict(list)
        self.port_net = {}
        section = None
        current = None
        comp_re = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(?:.*?\(\s*(-?\d+)\s+(-?\d+)\s*\))?")
        pin_re = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
        for line in open(path):
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                current = None
                continue
            if section == "components":
                match = comp_re.match(line)
                if match and match.group(3) is not None:
                    self.place[def_unescape(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)))
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    rest = stripped[2 + len(current):]
                    collecting = True
                elif current is not None and collecting and stripped.startswith("("):
                    rest = stripped
                else:
                    collecting = False
                    continue
                head = rest.split("+")[0]
                for inst, pin in pin_re.findall(head):
                    inst = def_unescape(inst)
                    if inst == "PIN":
                        self.port_net[def_unescape(pin)] = current
                    else:
                        self.pin_net[(inst, pin)] = current
                        self.net_pins[current].append((inst, pin))
                if "+" in rest or rest.rstrip().endswith(";"):
                    collecting = False


# PATCH
class Patch:
    def __init__(self, args):
        self.args = args
        self.scopes = args.scope
        library = read_liberty(args.lib)
        self.library = library
        self.old = Model(read_netlist(args.old), library)
        self.new = Model(read_netlist(args.new), library)
        self.layout = Layout(args.layout)
        self.db_loads = collections.Counter({net: len(pins) - 1 for net, pins in self.layout.net_pins.items()})
        self.pin_cache = {}
        self.centre = None

    def log(self, text):
        print(f"eco_patch: {text}")

    # Endpoints whose fan-in function differs, and registers added or removed
    def compare(self):
        old_points = self.old.endpoints()
        new_points = self.new.endpoints()
        self.changed = []
        self.by_simulation = collections.Counter()
        self.added_cells = sorted(inst for inst in self.new.netlist.cells
                                  if inst not in self.old.netlist.cells
                                  and self.new.kind(self.new.netlist.cells[inst][0]) in ("sequential", "macro"))
        self.removed_cells = sorted(inst for inst in self.old.netlist.cells
                                    if inst not in self.new.netlist.cells
                                    and self.old.kind(self.old.netlist.cells[inst][0]) in ("sequential", "macro"))
        # Endpoints equal under simulation but of other structure must be proved equal; random
        # values miss a change that needs many leaves at once (an address or a state decode)
        unproved = []
        for key in sorted(new_points):
            if key not in old_points or key[0] in self.added_cells:
                continue
            new_value = self.new.evaluate(new_points[key])
            old_value = self.old.evaluate(old_points[key])
            if self.new.shape_id(new_points[key]) == self.old.shape_id(old_points[key]):
                continue
            if new_value == old_value:
                unproved.append(key)
                continue
            self.changed.append(key)
        self.aig = Aig()
        outputs = [self.aig.xor(self.new.literal(new_points[key], self.aig), self.old.literal(old_points[key], self.aig))
                   for key in unproved]
        self.disproved = 0
        for key, proved in zip(unproved, prove_zero(self.aig, outputs, self.args.abc, self.args.work)):
            if proved:
                self.by_simulation[unit_of(key[0] or key[1], self.scopes)] += 1
            else:
                self.changed.append(key)
                self.disproved += 1
        self.changed.sort()
        for net in self.old.netlist.driver:
            self.old.evaluate(net)
        self.old_by_value = collections.defaultdict(list)
        self.old_by_shape = collections.defaultdict(list)
        for net in self.old.netlist.driver:
            self.old_by_value[self.old.value[net]].append(net)
            self.old_by_shape[self.old.shape_id(net)].append(net)

    # Database pins that carry an old net: its driver and its register and macro loads. Gate inputs
    # are left out, since repair may have swapped like pins of a gate.
    def database_pins(self, old_nets):
        if len(old_nets) == 1 and old_nets[0] in self.pin_cache:
            return self.pin_cache[old_nets[0]]
        pins = []
        for net in old_nets:
            candidates = [self.old.netlist.driver.get(net)]
            for inst, pin in self.old.netlist.loads.get(net, []):
                if self.old.kind(self.old.netlist.cells[inst][0]) in ("sequential", "macro"):
                    candidates.append((inst, pin))
            for candidate in candidates:
                if candidate is None:
                    continue
                inst, pin = candidate
                if inst == "":
                    continue
                if inst in self.removed_cells or inst not in self.layout.place:
                    continue
                db_net = self.layout.pin_net.get((inst, pin))
                if db_net is not None:
                    pins.append((db_net, self.layout.place[inst][1:]))
        # A port's own net serves only where no register or cell of the release is on the net
        if not pins:
            for net in old_nets:
                driver = self.old.netlist.driver.get(net)
                if driver and driver[0] == "" and driver[1] in self.layout.port_net:
                    pins.append((self.layout.port_net[driver[1]], None))
        if len(old_nets) == 1:
            self.pin_cache[old_nets[0]] = pins
        return pins

    def in_database(self, old_nets):
        return [net for net in old_nets if self.database_pins([net])]

    # The source of a net of the new netlist: an old net, a constant, or a new cell's output
    def build(self):
        self.new_cells = {}                 # new netlist instance -> database name
        self.new_nets = {}                  # new netlist net -> database name
        self.sources = {}                   # new netlist net -> ("old", nets) | ("tie", value) | ("new", net)
        self.reuse = collections.Counter()
        self.merged = {}
        pending = []
        for key in self.changed:
            pending.append(self.new.netlist.cells[key[0]][1][key[1]] if key[0] else key[1])
        # Added registers keep their names, escaped as the database holds names from the netlist
        for inst in self.added_cells:
            self.new_cells[inst] = def_escape(inst)
            for pin, net in self.new.netlist.cells[inst][1].items():
                if not self.new.is_output(inst, pin):
                    pending.append(net)
        counter = collections.Counter()
        while pending:
            net = pending.pop()
            if net in self.sources:
                continue
            self.new.evaluate(net)
            value = self.new.value[net]
            shape = self.new.shape_id(net)
            driver = self.new.netlist.driver.get(net)
            master = self.new.netlist.cells[driver[0]][0] if driver and driver[0] else None
            if master in ("sg13g2_tiehi", "sg13g2_tielo"):
                self.sources[net] = ("tie", 1 if master == "sg13g2_tiehi" else 0)
                continue
            if driver and driver[0] in self.added_cells:
                self.sources[net] = ("new", net)
                continue
            # A net of the release serves only where a cell on it is still in the database. A merge by
            # simulation alone can be wrong where random values never tell two nets apart, so nets that
            # are nearly constant are never merged that way. Sign-off's equivalence check finds the rest.
            found = self.in_database(self.old_by_shape.get(shape, []))
            if found:
                self.sources[net] = ("old", found)
                self.reuse["structure"] += 1
                continue
            found = [] if skewed(value) or net in self.banned else self.in_database(self.old_by_value.get(value, []))
            if found:
                self.sources[net] = ("old", found)
                self.merged[net] = found[0]
                self.reuse["simulation"] += 1
                continue
            if driver is None or driver[0] == "" or self.new.kind(master) != "logic":
                raise SystemExit(f"eco_patch: no source for {net} in the release")
            inst = driver[0]
            if inst not in self.new_cells:
                prefix = inst.rsplit(".", 1)[0] if "." in inst else ""
                counter[prefix] += 1
                self.new_cells[inst] = f"{prefix + '.' if prefix else ''}eco1_{counter[prefix]}"
                for pin, input_net in self.new.netlist.cells[inst][1].items():
                    if not self.new.is_output(inst, pin):
                        pending.append(input_net)
            self.sources[net] = ("new", net)
        for net, source in self.sources.items():
            if source[0] == "new":
                self.new_nets[net] = None
        # Outputs of added registers that only reach endpoints get nets too
        for inst in self.added_cells:
            for pin, net in self.new.netlist.cells[inst][1].items():
                if self.new.is_output(inst, pin):
                    self.new_nets[net] = None
        count = collections.Counter()
        for net in sorted(self.new_nets):
            prefix = net.rsplit(".", 1)[0] if "." in net else ""
            count[prefix] += 1
            self.new_nets[net] = f"{prefix + '.' if prefix else ''}eco1_net{count[prefix]}"

    # Nets merged by simulation alone are proved equal, and the build is redone without those that are not
    def build_proved(self):
        self.banned = set()
        for _ in range(5):
            self.build()
            merged = sorted(self.merged.items())
            outputs = [self.aig.xor(self.new.literal(net, self.aig), self.old.literal(old, self.aig)) for net, old in merged]
            wrong = {net for (net, _), proved in zip(merged, prove_zero(self.aig, outputs, self.args.abc, self.args.work))
                     if not proved}
            if not wrong:
                return
            self.log(f"{len(wrong)} nets merged by simulation are not equal, and their cells are copied instead")
            self.banned |= wrong
        raise SystemExit("eco_patch: merges by simulation still fail after five rounds")

    # New cells go to the mean place of what they connect to, found by a few rounds of averaging
    def place(self):
        anchors = collections.defaultdict(list)
        links = collections.defaultdict(set)
        loads_of = collections.defaultdict(list)
        for inst in self.new_cells:
            for pin, net in self.new.netlist.cells[inst][1].items():
                loads_of[net].append(inst)
        for inst in self.new_cells:
            for pin, net in self.new.netlist.cells[inst][1].items():
                source = self.sources.get(net)
                if self.new.is_output(inst, pin) or source is None:
                    for other in loads_of[net]:
                        if other != inst:
                            links[inst].add(other)
                    continue
                if source[0] == "new":
                    driver = self.new.netlist.driver[net][0]
                    if driver in self.new_cells and driver != inst:
                        links[inst].add(driver)
                elif source[0] == "old":
                    pins = [place for _, place in self.database_pins(source[1]) if place]
                    if pins and len(pins) <= ANCHOR_FANOUT:
                        anchors[inst].append((sum(p[0] for p in pins) / len(pins), sum(p[1] for p in pins) / len(pins)))
        for key in self.changed:
            if key[0] and key[0] in self.layout.place:
                net = self.new.netlist.cells[key[0]][1][key[1]]
                driver = self.new.netlist.driver.get(net, ("",))[0]
                if driver in self.new_cells:
                    anchors[driver].append(self.layout.place[key[0]][1:])
        fallback = self.scope_centre()
        position = {}
        for inst in self.new_cells:
            points = anchors[inst]
            position[inst] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) \
                if points else fallback
        for _ in range(30):
            moved = {}
            for inst in self.new_cells:
                points = list(anchors[inst]) + [position[other] for other in links[inst]]
                if points:
                    moved[inst] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                else:
                    moved[inst] = position[inst]
            position = moved
        self.position = {inst: (int(x), int(y)) for inst, (x, y) in position.items()}

    def scope_centre(self):
        if self.centre is not None:
            return self.centre
        points = [place[1:] for inst, place in self.layout.place.items()
                  if self.scopes and unit_of(inst, self.scopes) in self.scopes]
        if not points:
            points = [place[1:] for place in self.layout.place.values()]
        self.centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        return self.centre

    # The nearest net with room for one more load, else the nearest. Clock leaves are held as the
    # tree stage built them, so a full leaf would stay over the fanout limit.
    def nearest(self, pins, where):
        best = None
        for db_net, place in pins:
            distance = 0 if place is None else math.hypot(place[0] - where[0], place[1] - where[1])
            full = self.db_loads[db_net] >= FANOUT_LIMIT
            key = (full, distance, db_net)
            if best is None or key < best:
                best = key
        if best is None:
            return None
        self.db_loads[best[2]] += 1
        return best[2]

    # Edit commands for the layout session
    def write(self):
        lines = []
        self.connections = []
        self.tie_use = collections.Counter()
        for net, pins in self.layout.net_pins.items():
            if net.startswith("tie_net_"):
                self.tie_use[net] = len(pins) - 1
        tie_masters = {}
        for inst, (master, _, _) in self.layout.place.items():
            if master in ("sg13g2_tiehi", "sg13g2_tielo"):
                tie_masters[self.layout.pin_net.get((inst, TIE_CELLS[1 if master == "sg13g2_tiehi" else 0][1]))] = \
                    (1 if master == "sg13g2_tiehi" else 0, self.layout.place[inst][1:])
        self.tie_nets = {net: info for net, info in tie_masters.items() if net and net.startswith("tie_net_")}
        self.new_ties = []
        self.cells_by_master = collections.Counter()

        lines.append("# CELLS")
        for inst in sorted(self.new_cells):
            master = self.new.netlist.cells[inst][0]
            x, y = self.position[inst] if inst in self.position else self.scope_centre()
            lines.append(f"eco1_add_cell {{{self.new_cells[inst]}}} {master} {x} {y}")
            self.cells_by_master[master] += 1
        lines.append("")
        lines.append("# NETS")
        for net in sorted(self.new_nets):
            lines.append(f"eco1_add_net {{{self.new_nets[net]}}}")
        lines.append("")
        lines.append("# PINS OF NEW CELLS")
        for inst in sorted(self.new_cells):
            where = self.position.get(inst)
            for pin, net in sorted(self.new.netlist.cells[inst][1].items()):
                target = self.resolve(net, where, output=self.new.is_output(inst, pin))
                lines.append(f"eco1_connect {{{self.new_cells[inst]}}} {pin} {{{target}}}")
        lines.append("")
        lines.append("# CHANGED ENDPOINTS")
        for inst, pin in self.changed:
            if inst == "":
                target = self.resolve(pin, None)
                lines.append(f"eco1_connect_port {{{pin}}} {{{target}}}")
                self.connections.append((pin, target))
                continue
            if inst not in self.layout.place:
                raise SystemExit(f"eco_patch: endpoint {inst} is not in the database")
            net = self.new.netlist.cells[inst][1][pin]
            target = self.resolve(net, self.layout.place[inst][1:])
            lines.append(f"eco1_connect {{{def_escape(inst)}}} {pin} {{{target}}}")
            self.connections.append((f"{inst}/{pin}", target))
        lines.append("")
        lines.append("# REMOVED REGISTERS AND MACROS")
        for inst in self.removed_cells:
            lines.append(f"eco1_remove_cell {{{def_escape(inst)}}}")
        self.edits = lines

    def resolve(self, net, where, output=False):
        source = self.sources.get(net)
        if output or source is None or source[0] == "new":
            return self.new_nets[net]
        if source[0] == "tie":
            return self.tie_net(source[1], where)
        pins = self.database_pins(source[1])
        target = self.nearest(pins, where or self.scope_centre())
        if target is None:
            raise SystemExit(f"eco_patch: no database net carries {net}")
        return target

    # A nearby tie net with room, or a new tie cell
    def tie_net(self, value, where):
        where = where or self.scope_centre()
        best = None
        for net, (tie_value, place) in self.tie_nets.items():
            if tie_value != value or self.tie_use[net] >= TIE_FANOUT:
                continue
            distance = math.hypot(place[0] - where[0], place[1] - where[1])
            if distance < 40000 and (best is None or distance < best[0]):
                best = (distance, net)
        if best:
            self.tie_use[best[1]] += 1
            return best[1]
        name = f"eco1_tie_{len(self.new_ties) + 1}"
        net = f"eco1_tie_net_{len(self.new_ties) + 1}"
        self.new_ties.append((name, value, where, net))
        self.tie_nets[net] = (value, where)
        self.tie_use[net] = 1
        return net

    def write_tcl(self, path):
        with open(path, "w") as out:
            out.write("# Written by scripts/eco_patch.py\n")
            for line in self.edits[:1]:
                out.write(line + "\n")
            for name, value, (x, y), net in self.new_ties:
                master, pin = TIE_CELLS[value]
                out.write(f"eco1_add_tie {name} {master} {pin} {net} {int(x)} {int(y)}\n")
            for line in self.edits[1:]:
                out.write(line + "\n")

    def write_report(self, path):
        lines = ["ECO patch", "=" * 9, "",
                 f"Release netlist: {self.args.old}", f"New netlist: {self.args.new}", ""]
        lines.append(f"Endpoints whose function changed: {len(self.changed)}")
        units = collections.Counter(unit_of(key[0] or key[1], self.scopes) for key in self.changed)
        for unit, count in sorted(units.items()):
            lines.append(f"  {unit:40s} {count:6d}")
        outside = sum(count for unit, count in units.items() if unit not in self.scopes)
        lines.append(f"Changed endpoints outside {' '.join(self.scopes) or '(no scope given)'}: {outside}")
        lines.append("")
        lines.append("Endpoints whose fan-in differs in structure only (proved equal):")
        for unit, count in sorted(self.by_simulation.items()):
            lines.append(f"  {unit:40s} {count:6d}")
        lines.append("")
        lines.append(f"Registers and macros added: {len(self.added_cells)}")
        lines += [f"  {inst} ({self.new.netlist.cells[inst][0]})" for inst in self.added_cells]
        lines.append(f"Registers and macros removed: {len(self.removed_cells)}")
        lines += [f"  {inst}" for inst in self.removed_cells]
        lines.append("")
        lines.append(f"Cells added: {len(self.new_cells) + len(self.new_ties)}")
        masters = collections.Counter(self.cells_by_master)
        for _, value, _, _ in self.new_ties:
            masters[TIE_CELLS[value][0]] += 1
        for master, count in sorted(masters.items()):
            lines.append(f"  {master:28s} {count:6d}")
        lines.append(f"Nets of the new cones taken from the release: {self.reuse['structure']} by structure, "
                     f"{self.reuse['simulation']} by simulation and proof ({len(self.banned)} refused by the proof)")
        lines.append(f"Tie pins on existing tie nets: "
                     f"{sum(1 for net in self.tie_use if net.startswith('tie_net_'))} nets used")
        lines.append("")
        lines.append("Endpoints reconnected:")
        lines += [f"  {pin} <- {net}" for pin, net in self.connections]
        lines.append("")
        lines.append("Cells removed are listed by the layout stage (eco1_removed.txt), since dead gates are swept there.")
        with open(path, "w") as out:
            out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Functional patch of the routed database from two synthesized netlists")
    parser.add_argument("--old", help="synthesized netlist of the routed release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", help="DEF of the routed release")
    parser.add_argument("--skip", action="append", default=[],
                        help="endpoints that the layout adds or rewires, such as scan outputs (wildcards)")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file with the cells' functions")
    parser.add_argument("--scope", action="append", default=[], help="instance path that the change is meant for")
    parser.add_argument("--abc", required=True, help="command of the combinational checker, which reads AIGER")
    parser.add_argument("--work", default=".", help="folder for the checker's files")
    parser.add_argument("--tcl")
    parser.add_argument("--report")
    args = parser.parse_args()
    if not (args.old and args.layout and args.tcl and args.report):
        parser.error("a patch needs --old, --layout, --tcl and --report")

    patch = Patch(args)
    patch.compare()
    patch.log(f"{len(patch.changed)} endpoints changed ({patch.disproved} of them equal under simulation), "
              f"{sum(patch.by_simulation.values())} of other structure proved equal, "
              f"{len(patch.added_cells)} registers added, {len(patch.removed_cells)} removed")
    patch.build_proved()
    patch.place()
    patch.write()
    patch.write_tcl(args.tcl)
    patch.write_report(args.report)
    patch.log(f"{len(patch.new_cells)} cells and {len(patch.new_ties)} tie cells to add, "
              f"{patch.reuse['structure']} nets reused by structure and {patch.reuse['simulation']} by simulation")
    if patch.old.unknown or patch.new.unknown:
        patch.log(f"undriven nets: {len(patch.old.unknown)} in the release, {len(patch.new.unknown)} in the new netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())
