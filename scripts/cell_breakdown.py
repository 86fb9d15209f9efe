#!/usr/bin/env python3
import argparse
import hashlib
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

OUTPUT = "doc/generated/cell_breakdown.rst"

# UNITS BROKEN DOWN
# Instance path, module, heading. A cell belongs to the longest path that starts its name.
UNITS = [
    ("u_detector.u_bmu", "tjd_bmu", "Branch-metric unit"),
    ("u_detector.u_bmu.u_reestimator", "tjd_reestimator", "Re-estimator"),
    ("u_decoder0", "tjd_decoder", "Decoder of user 0"),
    ("u_decoder1", "tjd_decoder", "Decoder of user 1"),
]

# Other instances whose registers the stage map names
CONTEXT = [
    ("u_detector", "tjd_detector"),
    ("u_sequencer", "tjd_sequencer"),
]

# ROWS OF THE SIZE TABLE
# Cells outside every listed path fall to the last row
SIZE_ROWS = [
    ("Detector", ["u_detector"]),
    ("Branch metrics", ["u_detector.u_bmu"]),
    ("Re-estimator", ["u_detector.u_bmu.u_reestimator"]),
    ("Decoders (two)", ["u_decoder0", "u_decoder1"]),
    ("Sequencer", ["u_sequencer"]),
    ("Job input", ["u_job_input"]),
    ("Memory BIST", ["u_mbist"]),
    ("Result output", ["u_result_output"]),
    ("Wrappers, bus, top", []),
]

# STAGE MAP
# What the logic in front of a register computes, from the RTL. The first matching pattern on the register's name
# inside its module counts, and unlisted registers of a listed module are control.
STAGES = {
    "tjd_bmu": [
        (r"(product|build_product|square_q)\b", "multiplier"),
        (r"(hypothesis_sum|bias|energy_sum_[iq]|next_taps)\b", "adder"),
        (r"g_half_lanes\.held_(positive|negative)\b", "adder"),
        (r"(energy|next_energy)\b", "table"),
        (r"flight\b", "table"),
        (r"(queue|product_step|sum_step|tap_sets|keystream\d|sample_word|bb_wdata|bb_wmask)\b", "mux"),
    ],
    "tjd_reestimator": [
        (r"(cross_[iq]|auto_sum|user_sum|residual_[iq])\b", "mac"),
        (r"tap_[iq]\b", "multiplier"),
        (r"seven_[iq]\b", "adder"),
        (r"symbol\d\b", "comparator"),
        (r"(symbol\d_next\d|queue|queue_known|queue_bit\d|window_sample|operand_gram|operand_tap_[iq])\b", "mux"),
    ],
    "tjd_decoder": [
        (r"(alpha|beta)\b", "adder"),
        (r"(s3_sum|s3_difference|relative|s6_least|s7_code|s7_input|llr_apr_wdata|error_count)\b", "adder"),
        (r"(s4_partial|decision_word)\b", "comparator"),
        (r"(s4_metric|s\d_llr|s\d_sum|s\d_difference)\b", "mux"),
    ],
    "tjd_detector": [
        (r"(capture_gamma|metric)\b", "adder"),
    ],
    "tjd_sequencer": [
        (r"(scpir_db|metric_shift|training\d|iterations)\b", "setting"),
    ],
}
# Registers of instances outside the map count as data from this width on
DATA_WIDTH = 10
# Data bits a selecting cone must see to count as a comparator
COMPARE_BITS = 4
PATTERNS = 8192
# Values a net must take on both ways before it is matched with others by value alone
MIXED = 8
# Cells that one select must steer to count as a multiplexer
SELECT_WIDTH = 4
# Logic levels in front of a register searched for its hold condition, and the patterns that condition must hold
# in to count
HOLD_DEPTH = 4
HOLD_PATTERNS = 64
SEED = 1

# CATEGORIES
CATEGORIES = [
    ("reg_reset_enable", "Registers, reset, with enable"),
    ("reg_reset", "Registers, reset"),
    ("reg_enable", "Registers, no reset, with enable"),
    ("reg_plain", "Registers, no reset"),
    ("latch", "Latches"),
    ("multiplier", "Multipliers"),
    ("adder", "Adders and subtractors"),
    ("comparator", "Comparators"),
    ("mux_hold", "Multiplexers, register enables"),
    ("mux", "Multiplexers, data selection"),
    ("table", "Metric tables and constant decodes"),
    ("buffer", "Buffers and inverters"),
    ("clock_gate", "Clock gates"),
    ("control", "Control and addressing"),
    ("other", "Other"),
]


class Failure(Exception):
    pass


# LIBERTY
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in re.finditer(r'\s+|"((?:[^"\\]|\\.)*)"|([^\s(){}:;,"]+)|([(){}:;,])|(.)', text):
        quoted, word, mark, bad = match.groups()
        if bad is not None:
            raise Failure(f"Liberty: unexpected character {bad!r}")
        if quoted is not None:
            yield ("word", quoted)
        elif word is not None:
            yield ("word", word)
        elif mark is not None:
            yield ("mark", mark)


def parse_liberty_group(tokens, position):
    """Statements up to the closing brace: (name, args, body or None, value)."""
    statements = []
    while position < len(tokens):
        kind, value = tokens[position]
        if (kind, value) == ("mark", "}"):
            return statements, position + 1
        if kind != "word":
            raise Failure(f"Liberty: unexpected {value!r}")
        name = value
        position += 1
        mark = tokens[position][1] if position < len(tokens) else None
        if mark == ":":
            # One value; some SRAM libraries leave out the semicolon after it
            kind, value = tokens[position + 1]
            if kind != "word":
                raise Failure(f"Liberty: no value after {name!r}")
            position += 2
            if tokens[position] == ("mark", ";"):
                position += 1
            statements.append((name, None, None, value))
        elif mark == "(":
            args = []
            position += 1
            while tokens[position] != ("mark", ")"):
                if tokens[position][0] == "word":
                    args.append(tokens[position][1])
                position += 1
            position += 1
            body = None
            if position < len(tokens) and tokens[position] == ("mark", "{"):
                body, position = parse_liberty_group(tokens, position + 1)
            elif position < len(tokens) and tokens[position] == ("mark", ";"):
                position += 1
            statements.append((name, args, body, None))
        else:
            raise Failure(f"Liberty: no value after {name!r}")
    return statements, position


def attribute(body, name):
    for statement, _, _, value in body:
        if statement == name and value is not None:
            return value
    return None


def read_liberty(paths):
    """Cell masters: area, pin directions and functions, and the register, gate or macro they are."""
    masters = {}
    for path in paths:
        tokens = list(liberty_tokens(Path(path).read_text()))
        statements, _ = parse_liberty_group(tokens + [("mark", "}")], 0)
        libraries = [body for name, _, body, _ in statements if name == "library" and body is not None]
        if not libraries:
            raise Failure(f"{path}: no library group")
        for name, args, body, _ in libraries[0]:
            if name != "cell" or body is None:
                continue
            master = {"area": float(attribute(body, "area") or 0.0), "pins": {}, "function": {},
                      "ff": None, "latch": False, "clock_gate": False, "memory": False}
            for group, group_args, group_body, value in body:
                if group in ("pin", "bus", "bundle") and group_body is not None:
                    direction = attribute(group_body, "direction")
                    master["pins"][group_args[0]] = direction
                    function = attribute(group_body, "function")
                    if direction == "output" and function:
                        master["function"][group_args[0]] = function
                elif group == "ff":
                    master["ff"] = {"clear": attribute(group_body, "clear"),
                                    "preset": attribute(group_body, "preset"),
                                    "clock": attribute(group_body, "clocked_on"),
                                    "state": group_args[0], "inverse": group_args[1] if len(group_args) > 1 else None}
                elif group == "latch":
                    master["latch"] = True
                elif group == "clock_gating_integrated_cell":
                    master["clock_gate"] = True
                elif group == "memory":
                    master["memory"] = True
            masters[args[0]] = master
    return masters


# BOOLEAN FUNCTIONS
def compile_function(text, inputs):
    """Liberty function to a Python lambda on bit-parallel ints; ! and ' negate, ^ before & before |."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'&*|+^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise Failure(f"Liberty: cannot read function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()} & M)"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise Failure(f"Liberty: unbalanced function {text!r}")
            result = inner
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        elif token in inputs:
            result = f"v[{inputs.index(token)}]"
        else:
            raise Failure(f"Liberty: unknown pin {token!r} in {text!r}")
        while peek() == "'":
            take()
            result = f"(~{result} & M)"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() is not None and peek() not in ("|", "+", ")"):
            if peek() in ("&", "*"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("|", "+"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    expression = disjunction()
    if position != len(tokens):
        raise Failure(f"Liberty: cannot read function {text!r}")
    return eval(f"lambda v, M: {expression}")


# Truth tables hold one bit per row of their variables, row r giving variable i the value of bit i of r
VARIABLE_TABLES = []
for count in range(7):
    size = 1 << count
    VARIABLE_TABLES.append([sum(1 << row for row in range(size) if row >> index & 1) for index in range(count)])


def cofactors(table, index, count):
    """Both cofactors of a table on one variable, as tables of the same variables."""
    variable = VARIABLE_TABLES[count][index]
    low = table & ~variable & ((1 << (1 << count)) - 1)
    high = table & variable
    shift = 1 << index
    return low | (low << shift), high | (high >> shift)


def support_of(table, count):
    return [index for index in range(count) if len(set(cofactors(table, index, count))) == 2]


def selection(table, count, depth=2):
    """Every way a table picks one of at least two single variables or constants: (data, select) variables."""
    used = support_of(table, count)
    if len(used) < (3 if depth == 2 else 2) or depth == 0:
        return []
    found = []
    for select in used:
        parts = []
        for half in cofactors(table, select, count):
            half_used = support_of(half, count)
            if len(half_used) <= 1:
                parts.append((set(half_used), set()))
                continue
            inner = selection(half, count, depth - 1)
            if not inner:
                break
            parts.append(inner[0])
        if len(parts) != 2:
            continue
        (low_data, low_select), (high_data, high_select) = parts
        data = low_data | high_data
        selects = {select} | low_select | high_select
        if (depth == 2 and len(data) < 2) or data & selects or (low_data == high_data and not selects - {select}):
            continue
        found.append((data, selects))
    return found


# NETLIST
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)"
                   r"|(\d+)|([()\[\]{}.,;:=#])|(.)", re.S)


def netlist_tokens(text):
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, mark, bad = match.groups()
        if bad is not None:
            raise Failure(f"netlist line {line}: unexpected character {bad!r}")
        if escaped is not None:
            tokens.append(("name", escaped[1:], line))
        elif name is not None:
            tokens.append(("name", name, line))
        elif constant is not None:
            tokens.append(("constant", constant, line))
        elif number is not None:
            tokens.append(("number", number, line))
        elif mark is not None:
            tokens.append(("mark", mark, line))
        line += match.group(0).count("\n")
    return tokens


def constant_bits(text):
    width, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    if "x" in digits.lower() or "z" in digits.lower():
        raise Failure(f"netlist: unknown value in constant {text}")
    value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    width = int(width) if width else 32
    return ["1'b1" if value >> bit & 1 else "1'b0" for bit in reversed(range(width))]


class Netlist:
    def __init__(self, path):
        self.path = path
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise Failure(f"cannot read netlist {path}: {error.strerror}")
        self.digest = hashlib.sha256(text.encode()).hexdigest()
        self.tokens = netlist_tokens(text)
        self.position = 0
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.aliases = {}
        modules = 0
        while self.position < len(self.tokens):
            self.expect("name", "module")
            modules += 1
            if modules > 1:
                raise Failure(f"{self.path} line {self.line()}: a second module; the netlist must be flat")
            self.read_module()

    def line(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position][2]
        return "end of file"

    def next(self):
        if self.position >= len(self.tokens):
            raise Failure(f"{self.path}: unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def expect(self, kind, value=None):
        line = self.line()
        token = self.next()
        if token[0] != kind or (value is not None and token[1] != value):
            raise Failure(f"{self.path} line {line}: expected {value or kind}, found {token[1]!r}")
        return token[1]

    def read_range(self):
        if self.peek() != "[":
            return None
        self.next()
        high = int(self.expect("number"))
        self.expect("mark", ":")
        low = int(self.expect("number"))
        self.expect("mark", "]")
        return high, low

    def read_module(self):
        self.name = self.expect("name")
        self.expect("mark", "(")
        while self.peek() != ")":
            self.expect("name")
            if self.peek() == ",":
                self.next()
        self.next()
        self.expect("mark", ";")
        while True:
            line = self.line()
            keyword = self.expect("name")
            if keyword == "endmodule":
                return
            if keyword in ("input", "output", "inout", "wire"):
                width = self.read_range()
                while True:
                    name = self.expect("name")
                    if width:
                        self.widths[name] = width
                    if keyword == "input":
                        self.inputs.append(name)
                    elif keyword == "output":
                        self.outputs.append(name)
                    if self.peek() != ",":
                        break
                    self.next()
                self.expect("mark", ";")
            elif keyword == "assign":
                target = self.read_expression()
                self.expect("mark", "=")
                source = self.read_expression()
                self.expect("mark", ";")
                if len(target) != len(source):
                    raise Failure(f"{self.path} line {line}: assignment of unequal widths")
                for left, right in zip(target, source):
                    self.aliases[left] = right
            else:
                instance = self.expect("name")
                self.expect("mark", "(")
                pins = {}
                while self.peek() != ")":
                    self.expect("mark", ".")
                    pin = self.expect("name")
                    self.expect("mark", "(")
                    pins[pin] = self.read_expression() if self.peek() != ")" else []
                    self.expect("mark", ")")
                    if self.peek() == ",":
                        self.next()
                self.next()
                self.expect("mark", ";")
                self.instances.append((keyword, instance, pins, line))

    def read_expression(self):
        line = self.line()
        kind, value, _ = self.next()
        if (kind, value) == ("mark", "{"):
            bits = []
            while True:
                bits.extend(self.read_expression())
                separator = self.expect("mark")
                if separator == "}":
                    return bits
                if separator != ",":
                    raise Failure(f"{self.path} line {line}: expected , or }} in a concatenation")
        if kind == "constant":
            return constant_bits(value)
        if kind != "name":
            raise Failure(f"{self.path} line {line}: cannot read connection {value!r}")
        if self.peek() == "[":
            self.next()
            high = int(self.expect("number"))
            low = high
            if self.peek() == ":":
                self.next()
                low = int(self.expect("number"))
            self.expect("mark", "]")
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        if value in self.widths:
            high, low = self.widths[value]
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        return [value]

    def port_bits(self, names):
        bits = []
        for name in names:
            if name in self.widths:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            else:
                bits.append(name)
        return bits


# DESIGN GRAPH
class Design:
    def __init__(self, netlist, masters):
        self.masters = masters
        self.cells = []
        self.driver = {}
        self.loads = defaultdict(list)

        def resolve(net):
            seen = 0
            while net in netlist.aliases:
                net = netlist.aliases[net]
                seen += 1
                if seen > 1000:
                    raise Failure(f"{netlist.path}: assignment loop at {net}")
            return net

        for net in netlist.port_bits(netlist.inputs):
            self.driver[net] = ("input", None)
        for kind, name, pins, line in netlist.instances:
            master = masters.get(kind)
            if master is None:
                raise Failure(f"{netlist.path} line {line}: cell {kind} is in no Liberty file")
            cell = {"name": name, "master": kind, "inputs": {}, "outputs": {}}
            for pin, bits in pins.items():
                direction = master["pins"].get(pin)
                if direction is None:
                    raise Failure(f"{netlist.path} line {line}: {kind} has no pin {pin}")
                names = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
                for pin_bit, net in zip(names, bits):
                    net = resolve(net)
                    if direction == "output":
                        if net in self.driver:
                            raise Failure(f"{netlist.path} line {line}: net {net} has two drivers")
                        self.driver[net] = (len(self.cells), pin_bit)
                        cell["outputs"][pin_bit] = net
                    else:
                        cell["inputs"][pin_bit] = net
                        self.loads[net].append((len(self.cells), pin_bit))
            self.cells.append(cell)
        for net in {resolve(net) for net in netlist.port_bits(netlist.outputs)}:
            self.loads[net].append(("output", None))

        for cell in self.cells:
            master = masters[cell["master"]]
            if master["ff"]:
                cell["role"] = "register"
            elif master["latch"]:
                cell["role"] = "latch"
            elif master["clock_gate"]:
                cell["role"] = "clock_gate"
            elif master["memory"] or not master["function"]:
                cell["role"] = "macro"
            else:
                functions = list(master["function"].values())
                inputs = sorted(cell["inputs"])
                cell["role"] = "logic"
                if set(functions) <= {"0", "1"}:
                    cell["role"] = "tie"
                elif len(inputs) == 1 and len(functions) == 1:
                    # truth table on the patterns 0 and 1 of the one input: 0b10 follows it, 0b01 inverts it
                    table = compile_function(functions[0], inputs)([0b10], 0b11)
                    cell["role"] = {0b10: "buffer", 0b01: "inverter"}.get(table, "logic")

    def order(self):
        """Combinational cells in topological order from registers, macros, gates and inputs."""
        combinational = [index for index, cell in enumerate(self.cells)
                         if cell["role"] in ("logic", "buffer", "inverter", "tie")]
        waiting = {}
        ready = []
        for index in combinational:
            count = 0
            for net in self.cells[index]["inputs"].values():
                source = self.driver.get(net)
                if source and source[0] != "input" and self.cells[source[0]]["role"] in ("logic", "buffer", "inverter",
                                                                                       "tie"):
                    count += 1
            waiting[index] = count
            if count == 0:
                ready.append(index)
        result = []
        while ready:
            index = ready.pop()
            result.append(index)
            for net in self.cells[index]["outputs"].values():
                for load, _ in self.loads[net]:
                    if load in waiting:
                        waiting[load] -= 1
                        if waiting[load] == 0:
                            ready.append(load)
        if len(result) != len(combinational):
            raise Failure(f"netlist: {len(combinational) - len(result)} cells on combinational loops")
        return result


def order_key(key):
    kind, value = key
    return kind, value if isinstance(value, str) else str(value & 0xFFFFFFFFFFFFFFFF)


def unit_of(name, paths):
    best = None
    for path in paths:
        if name == path or name.startswith(path + "."):
            if best is None or len(path) > len(best):
                best = path
    return best


def register_group(name):
    """Register name without bit indices or the suffix that synthesis appends after a dollar sign."""
    return re.sub(r"\[\d+\]", "", name.split("$")[0])


# CLASSIFICATION
class Classifier:
    def __init__(self, design):
        self.design = design
        cells = design.cells
        self.order = design.order()
        self.modules = {path: module for path, module, _ in UNITS}
        self.modules.update(dict(CONTEXT))
        self.paths = sorted({path for path, _, _ in UNITS} | {path for _, prefixes in SIZE_ROWS for path in prefixes})

        # register groups and their stage functions
        self.group_bits = defaultdict(list)
        for index, cell in enumerate(cells):
            if cell["role"] in ("register", "latch"):
                group = register_group(cell["name"])
                cell["group"] = group
                self.group_bits[group].append(index)
        self.matched = set()
        self.function = {group: self.stage_function(group) for group in self.group_bits}

        self.simulate()
        self.spread_support()
        self.find_multiplexers()
        self.find_holds()
        self.attribute_units()
        self.spread_destinations()
        self.classify()

    def stage_function(self, group):
        path = unit_of(group, self.modules)
        if path is None:
            return "data" if len(self.group_bits[group]) >= DATA_WIDTH else "control"
        module = self.modules[path]
        local = group[len(path) + 1:]
        for pattern, function in STAGES.get(module, []):
            if re.fullmatch(pattern + r".*", local):
                self.matched.add((module, pattern))
                return function
        return "control"

    # Random values on every register, macro output and input, so nets of equal or opposite value can be found
    def simulate(self):
        design = self.design
        generator = random.Random(SEED)
        mask = (1 << PATTERNS) - 1
        value = {}
        compiled = {}
        for net, (source, _) in design.driver.items():
            if source == "input":
                value[net] = generator.getrandbits(PATTERNS)
        for cell in design.cells:
            if cell["role"] in ("register", "latch", "macro", "clock_gate"):
                master = design.masters[cell["master"]]
                state = generator.getrandbits(PATTERNS)
                for pin, net in cell["outputs"].items():
                    function = master["function"].get(pin, "")
                    inverse = master["ff"] and master["ff"]["inverse"]
                    if inverse and function.replace(" ", "") == inverse:
                        value[net] = ~state & mask
                    elif cell["role"] in ("register", "latch"):
                        value[net] = state
                    else:
                        value[net] = generator.getrandbits(PATTERNS)
        value["1'b0"] = 0
        value["1'b1"] = mask
        for index in self.order:
            cell = design.cells[index]
            master = design.masters[cell["master"]]
            pins = sorted(cell["inputs"])
            for pin, net in cell["outputs"].items():
                key = (cell["master"], pin)
                if key not in compiled:
                    compiled[key] = (compile_function(master["function"][pin], pins), pins)
                function, order = compiled[key]
                if order != pins:
                    raise Failure(f"{cell['name']}: pins differ from other {cell['master']} cells")
                arguments = []
                for input_pin in pins:
                    net_in = cell["inputs"][input_pin]
                    if net_in not in value:
                        raise Failure(f"{cell['name']}: input {input_pin} is undriven")
                    arguments.append(value[net_in])
                value[net] = function(arguments, mask)
        self.value = value
        self.mask = mask
        self.compiled = compiled

    def variable(self, net):
        """Identity of a net for finding selections: its value if well mixed, else its source through buffers."""
        signal = self.value[net]
        ones = signal.bit_count()
        if min(ones, PATTERNS - ones) >= MIXED:
            canonical = min(signal, ~signal & self.mask)
            return ("value", canonical), signal != canonical
        source = self.design.driver.get(self.root(net))
        if self.root(net) in ("1'b0", "1'b1") or (source and source[0] != "input"
                                                  and self.design.cells[source[0]]["role"] == "tie"):
            return ("constant", signal != 0), False
        polarity = False
        while True:
            source = self.design.driver.get(net)
            if not source or source[0] == "input":
                break
            cell = self.design.cells[source[0]]
            if cell["role"] not in ("buffer", "inverter"):
                break
            polarity ^= cell["role"] == "inverter"
            net = next(iter(cell["inputs"].values()))
        return ("net", net), polarity

    def root(self, net):
        """Source net through buffers and inverters."""
        while True:
            source = self.design.driver.get(net)
            if not source or source[0] == "input":
                return net
            cell = self.design.cells[source[0]]
            if cell["role"] not in ("buffer", "inverter"):
                return net
            net = next(iter(cell["inputs"].values()))

    def cut_table(self, index, expanded):
        """Truth table of a cell, with the listed input cells folded in, over its distinct leaf signals."""
        design = self.design
        cell = design.cells[index]
        leaves = {}
        for fanin in [index] + expanded:
            for net in design.cells[fanin]["inputs"].values():
                source = design.driver.get(net)
                if fanin == index and source and source[0] in expanded:
                    continue
                leaves[net] = self.variable(net)
        distinct = sorted({key for key, _ in leaves.values() if key[0] != "constant"}, key=order_key)
        if len(distinct) > 6:
            return None
        variables = VARIABLE_TABLES[len(distinct)]
        table_mask = (1 << (1 << len(distinct))) - 1
        tables = {}
        for net, (key, flip) in leaves.items():
            base = table_mask if key == ("constant", True) else 0 if key[0] == "constant" \
                else variables[distinct.index(key)]
            tables[net] = ~base & table_mask if flip else base
        # Control signals never high together select one-hot, so the rows with both high are dropped. Signals
        # that data reaches are left alone, since two compares can be high together too rarely to be seen.
        busy = [net for net in leaves if min(self.value[net].bit_count(), PATTERNS - self.value[net].bit_count())
                >= PATTERNS // 20 and not self.net_support.get(net, 0) & self.kind_masks["data"]]
        for first in busy:
            for second in busy:
                if first < second and self.value[first] & self.value[second] == 0:
                    tables[second] &= ~tables[first] & table_mask
        for fanin in expanded + [index]:
            member = design.cells[fanin]
            pins = sorted(member["inputs"])
            for pin, net in member["outputs"].items():
                function, _ = self.compiled[(member["master"], pin)]
                tables[net] = function([tables[member["inputs"][name]] for name in pins], table_mask)
        output = next(iter(cell["outputs"].values()))
        return tables[output], distinct, leaves

    # A cell selects when, with its inputs merged where they carry equal, opposite or one-hot values, it picks one
    # of several single signals, alone or with the cells that feed only it. Where it can be read more than one way,
    # the select that steers the most cells wins.
    def find_multiplexers(self):
        design = self.design
        candidates = {}
        for index in self.order:
            cell = design.cells[index]
            if cell["role"] != "logic" or len(cell["outputs"]) != 1:
                continue
            private = []
            for net in cell["inputs"].values():
                source = design.driver.get(net)
                if source and source[0] != "input" and len(design.loads[net]) == 1 \
                        and design.cells[source[0]]["role"] in ("logic", "inverter"):
                    private.append(source[0])
            subsets = [[]] + [[fanin] for fanin in private]
            if len(private) > 1:
                subsets.append(private)
            for expanded in subsets:
                cut = self.cut_table(index, expanded)
                if cut is None:
                    continue
                table, distinct, _ = cut
                readings = selection(table, len(distinct))
                if readings:
                    candidates[index] = [({distinct[position] for position in data},
                                          {distinct[position] for position in selects}, expanded)
                                         for data, selects in readings]
                    break
        steered = defaultdict(int)
        for readings in candidates.values():
            for key in set().union(*(selects for _, selects, _ in readings)):
                steered[key] += 1
        self.select_pins = {}
        self.select_keys = {}
        self.data_keys = {}
        self.members = {}
        for index, readings in candidates.items():
            names = lambda keys: sorted(name for key in keys for name in ([key[1]] if key[0] == "net" else []))
            data, selects, expanded = max(readings, key=lambda reading: (min(steered[key] for key in reading[1]),
                                                                        names(reading[1])))
            # a select that steers fewer cells than a word is taken for a carry select inside an adder
            if max(steered[key] for key in selects) < SELECT_WIDTH:
                continue
            self.select_keys[index] = selects
            self.data_keys[index] = data
            self.members[index] = expanded
            for member in [index] + expanded:
                pins = design.cells[member]["inputs"]
                self.select_pins[member] = {pin for pin, net in pins.items() if self.variable(net)[0] in selects}

    # A register has an enable when some signal near its data pin makes the data pin equal its output, or when a
    # multiplexer there takes the output back in, for conditions too rare for the random patterns. Such a
    # multiplexer counts as the register's enable.
    def find_holds(self):
        design = self.design
        self.holds = set()
        self.hold_multiplexers = set()
        for index, cell in enumerate(design.cells):
            if cell["role"] != "register" or "D" not in cell["inputs"]:
                continue
            outputs = list(cell["outputs"].values())
            own = {self.variable(net)[0] for net in outputs}
            data = self.value.get(cell["inputs"]["D"], 0)
            difference = [data ^ self.value[net] for net in outputs]
            frontier = [cell["inputs"]["D"]]
            seen = set()
            for _ in range(HOLD_DEPTH):
                following = []
                for net in frontier:
                    if net in seen:
                        continue
                    seen.add(net)
                    signal = self.value.get(net, 0)
                    for condition in (signal, ~signal & self.mask):
                        if condition.bit_count() >= HOLD_PATTERNS and any(condition & other == 0 and other
                                                                         for other in difference):
                            self.holds.add(index)
                    source = design.driver.get(net)
                    if not source or source[0] == "input":
                        continue
                    if source[0] in self.data_keys and own & self.data_keys[source[0]]:
                        self.holds.add(index)
                        self.hold_multiplexers.add(source[0])
                        self.hold_multiplexers.update(self.members[source[0]])
                    if design.cells[source[0]]["role"] in ("logic", "buffer", "inverter"):
                        following.extend(design.cells[source[0]]["inputs"].values())
                frontier = following

    # Registers, macros and inputs seen by each cell's logic, as bit sets over data, setting and control bits
    def spread_support(self):
        design = self.design
        bit = {}
        self.kind_masks = {"data": 0, "setting": 0, "control": 0}
        self.group_masks = defaultdict(int)
        self.unit_masks = defaultdict(int)
        position = 0
        for index, cell in enumerate(design.cells):
            if cell["role"] in ("register", "latch", "macro", "clock_gate"):
                if cell["role"] in ("register", "latch"):
                    function = self.function[cell["group"]]
                    kind = function if function in ("setting", "control") else "data"
                else:
                    kind = "data" if cell["role"] == "macro" else "control"
                for net in cell["outputs"].values():
                    bit[net] = 1 << position
                    self.kind_masks[kind] |= 1 << position
                    if cell["role"] in ("register", "latch"):
                        self.group_masks[cell["group"]] |= 1 << position
                        self.unit_masks[unit_of(cell["name"], self.paths)] |= 1 << position
                    position += 1
        for net, (source, _) in design.driver.items():
            if source == "input":
                bit[net] = 1 << position
                self.kind_masks["data"] |= 1 << position
                position += 1
        self.net_support = support = dict(bit)
        for index in self.order:
            cell = design.cells[index]
            mask = 0
            for net in cell["inputs"].values():
                mask |= support.get(net, 0)
            for net in cell["outputs"].values():
                support[net] = mask
            cell["support"] = mask

    # Synthesis names some logic after the unit that takes its output. A cell that sees the registers of one
    # broken-down unit alone counts with that unit.
    def attribute_units(self):
        design = self.design
        broken_down = [path for path, _, _ in UNITS]
        self.moved = defaultdict(int)
        for index, cell in enumerate(design.cells):
            cell["unit"] = unit_of(cell["name"], self.paths)
            if cell["role"] not in ("logic", "buffer", "inverter") or not cell["support"]:
                continue
            seen = [path for path, mask in self.unit_masks.items() if cell["support"] & mask]
            if len(seen) == 1 and seen[0] in broken_down and seen[0] != cell["unit"]:
                self.moved[(cell["unit"], seen[0])] += 1
                cell["unit"] = seen[0]

    # Register groups each cell's logic reaches, and whether it reaches only select pins
    def spread_destinations(self):
        design = self.design
        for index in reversed(self.order):
            cell = design.cells[index]
            groups = set()
            selecting = True
            for net in cell["outputs"].values():
                for load, pin in design.loads[net]:
                    if load == "output":
                        selecting = False
                        groups.add("(output)")
                        continue
                    target = design.cells[load]
                    if target["role"] in ("register", "latch"):
                        groups.add(target["group"])
                        selecting = False
                    elif target["role"] in ("macro", "clock_gate"):
                        groups.add("(macro)")
                        selecting = False
                    elif load in self.select_pins:
                        groups |= target["destinations"]
                        if pin not in self.select_pins[load]:
                            selecting = selecting and target["selecting"]
                    else:
                        groups |= target["destinations"]
                        selecting = selecting and target["selecting"]
            cell["destinations"] = frozenset(groups)
            cell["selecting"] = selecting and bool(cell["outputs"])

    def classify(self):
        design = self.design
        priority = ["multiplier", "mac", "adder", "comparator", "table", "mux", "control"]
        for index, cell in enumerate(design.cells):
            role = cell["role"]
            if role == "register":
                reset = False
                ff = design.masters[cell["master"]]["ff"]
                for expression in (ff["clear"], ff["preset"]):
                    for pin in re.findall(r"[A-Za-z_]\w*", expression or ""):
                        net = cell["inputs"].get(pin)
                        if net is not None and 0 < self.value[net].bit_count() < PATTERNS:
                            reset = True
                enable = index in self.holds
                for pin in re.findall(r"[A-Za-z_]\w*", ff["clock"] or ""):
                    source = design.driver.get(self.root(cell["inputs"].get(pin, "")))
                    if source and source[0] != "input" and design.cells[source[0]]["role"] == "clock_gate":
                        enable = True
                cell["category"] = {(True, True): "reg_reset_enable", (True, False): "reg_reset",
                                    (False, True): "reg_enable", (False, False): "reg_plain"}[(reset, enable)]
            elif role == "latch":
                cell["category"] = "latch"
            elif role == "clock_gate":
                cell["category"] = "clock_gate"
            elif role in ("macro", "tie"):
                cell["category"] = "other"
            elif role == "buffer":
                cell["category"] = "buffer"
            elif role == "inverter":
                cell["category"] = None
            elif index in self.hold_multiplexers:
                cell["category"] = "mux_hold"
            elif index in self.select_pins:
                # Partial products that the operand's own bits select belong to the multiplier
                cell["category"] = "mux"
                functions = {self.function.get(group) for group in cell["destinations"]}
                if functions & {"multiplier", "mac"} and not functions & {"adder", "comparator", "table", "mux"}:
                    steering = 0
                    for pin in self.select_pins[index]:
                        steering |= self.net_support.get(cell["inputs"][pin], 0)
                    if steering & self.kind_masks["data"]:
                        cell["category"] = "multiplier"
            else:
                support = cell["support"]
                data = (support & self.kind_masks["data"]).bit_count()
                setting = support & self.kind_masks["setting"]
                functions = {self.function.get(group) for group in cell["destinations"]} - {None}
                if cell["selecting"]:
                    cell["category"] = "comparator" if data >= COMPARE_BITS else "control"
                elif data == 0:
                    only_settings = setting and not support & self.kind_masks["control"]
                    cell["category"] = "table" if only_settings or "table" in functions else "control"
                else:
                    chosen = next((function for function in priority if function in functions), None)
                    if chosen == "mac":
                        own = 0
                        for group in cell["destinations"]:
                            if self.function.get(group) == "mac":
                                own |= self.group_masks[group]
                        chosen = "adder" if support & own else "multiplier"
                    if chosen is None or chosen == "data":
                        cell["category"] = "other"
                    else:
                        cell["category"] = chosen
        # An inverter belongs to the logic that drives it, or else counts as a buffer
        for index in self.order:
            cell = design.cells[index]
            if cell["category"] is not None:
                continue
            source = design.driver.get(next(iter(cell["inputs"].values())))
            category = "buffer"
            if source and source[0] != "input":
                driver = design.cells[source[0]]
                if driver["role"] in ("logic", "inverter") and driver["category"] not in (None, "buffer"):
                    category = driver["category"]
            cell["category"] = category


# REPORT
def rounded(count):
    return int(round(count / 100.0)) * 100


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for item in row[1:]:
            lines.append(f"     - {item}")
    return lines


STAGE_WORDS = {"multiplier": "multiplier", "mac": "multiply-accumulate", "adder": "adder", "comparator": "comparator",
               "mux": "selection", "table": "table", "setting": "setting", "control": "control", "data": "not named"}


def report(design, classifier, args, libraries):
    cells = design.cells
    standard = [cell for cell in cells if cell["role"] != "macro"]
    area = lambda cell: design.masters[cell["master"]]["area"]
    source = f"run {args.run}" if args.run else f"``{args.netlist}``"
    lines = [
        f".. Generated by scripts/cell_breakdown.py --netlist {args.netlist} --lib "
        + " ".join(Path(path).name for path in libraries) + f" --out {args.out}; do not edit.",
        "",
        "Cells by function in the branch-metric unit and decoders",
        "========================================================",
        "",
        "Registers are sorted by their reset pin and by their enable, which is a clock gate or a signal that makes "
        f"the data pin equal the output in a simulation of {PATTERNS:,} random patterns on every register. A cell, "
        "alone or with the cells that feed only it, counts as a multiplexer when it picks one of several single "
        "signals once inputs that the simulation shows equal, opposite or never high together are merged, and as "
        "a register enable when one of those signals is its own register's output. Logic that feeds only select "
        f"pins counts as a comparator when it sees at least {COMPARE_BITS} data register bits, and logic that sees "
        "no data register counts as control, or as a constant table when it sees configuration alone or feeds a "
        "table register. Every other cell takes the function of the registers it reaches from a map of register "
        "names to RTL operations kept in the script, with the cells of a multiply-accumulate stage that see the "
        "accumulator counted as adders and selections that an operand steers counted with the multiplier. "
        "Inverters count with the logic that drives them, and because synthesis names some logic after the unit "
        "that takes its output, a cell that sees the registers of one broken-down unit alone counts with that unit.",
        "",
        f"The netlist is that of {source} (SHA-256 {design.digest[:12]}), with {len(standard):,} standard cells and "
        f"{len(cells) - len(standard)} SRAM macros. Areas are the slow-corner Liberty areas in um2.",
        "",
    ]

    # UNIT TOTALS
    def row_of(path):
        return next((label for label, prefixes in SIZE_ROWS if path in prefixes), SIZE_ROWS[-1][0])

    named = defaultdict(int)
    counted = defaultdict(int)
    counted_area = defaultdict(float)
    for cell in standard:
        named[row_of(unit_of(cell["name"], classifier.paths))] += 1
        counted[row_of(cell["unit"])] += 1
        counted_area[row_of(cell["unit"])] += area(cell)
    lines += ["Cells per unit", "--------------", "",
              "SRAM macros are left out, and the SRAM wrappers count with the top.", ""]
    rows = [[label, f"{named[label]:,}", f"{rounded(named[label]):,}", f"{counted[label]:,}",
             f"{counted_area[label]:,.0f}"] for label, _ in SIZE_ROWS]
    rows.append(["Total", f"{len(standard):,}", f"{rounded(len(standard)):,}", f"{len(standard):,}",
                 f"{sum(counted_area.values()):,.0f}"])
    lines += list_table(["Unit", "Cells by name", "Rounded", "Cells by logic", "Area by logic"], rows) + [""]
    moves = sorted(classifier.moved.items(), key=lambda item: -item[1])
    if moves:
        lines += ["Counted by logic, these cells change unit:", ""]
        rows = [[f"``{origin}``" if origin else "top", f"``{target}``", f"{count:,}"]
                for (origin, target), count in moves]
        lines += list_table(["Named after", "Counted in", "Cells"], rows) + [""]

    # FUNCTION TABLES
    for path, module, heading in UNITS:
        members = [cell for cell in standard if cell["unit"] == path]
        total_area = sum(area(cell) for cell in members)
        moved_in = sum(1 for cell in members if unit_of(cell["name"], classifier.paths) != path)
        lines += [heading, "-" * len(heading), "",
                  f"Instance ``{path}`` (module ``{module}``) counts {len(members):,} cells and {total_area:,.0f} um2"
                  + (f", of which {moved_in:,} {'carries' if moved_in == 1 else 'carry'} another instance's name."
                     if moved_in else "."), ""]
        by_category = defaultdict(lambda: [0, 0.0])
        for cell in members:
            entry = by_category[cell["category"]]
            entry[0] += 1
            entry[1] += area(cell)
        rows = []
        for key, label in CATEGORIES:
            count, category_area = by_category.get(key, (0, 0.0))
            if key == "latch" and count == 0:
                continue
            share = 100.0 * category_area / total_area if total_area else 0.0
            rows.append([label, f"{count:,}", f"{category_area:,.0f}", f"{share:.1f}%"])
        rows.append(["Total", f"{len(members):,}", f"{total_area:,.0f}", "100.0%"])
        lines += list_table(["Function", "Cells", "Area", "Share of area"], rows) + [""]

        groups = defaultdict(lambda: [0, 0.0])
        for cell in members:
            if cell["role"] in ("register", "latch"):
                entry = groups[cell["group"]]
                entry[0] += 1
                entry[1] += area(cell)
        largest = sorted(groups.items(), key=lambda item: -item[1][1])[:args.groups]
        register_total = sum(entry[0] for entry in groups.values())
        lines += [f"The largest register groups of its {register_total:,} registers:", ""]
        rows = [[f"``{name[len(path) + 1:]}``", f"{count:,}", f"{group_area:,.0f}",
                 STAGE_WORDS[classifier.function[name]]] for name, (count, group_area) in largest]
        lines += list_table(["Register", "Bits", "Area", "Logic in front"], rows) + [""]

    # UNCLASSIFIED
    broken_down = {path for path, _, _ in UNITS}
    unmapped = defaultdict(int)
    for cell in standard:
        if cell["unit"] in broken_down and cell["category"] == "other":
            if cell["role"] == "logic":
                key = ", ".join(f"``{group}``" for group in sorted(cell["destinations"])) or "nothing"
            else:
                key = f"{cell['role']} cells"
            unmapped[key] += 1
    lines += ["Unclassified cells", "------------------", ""]
    if not unmapped:
        lines += ["Every cell of the units above has a function.", ""]
    else:
        lines += [f"{sum(unmapped.values()):,} cells of the units above count as other. They reach only registers "
                  "or ports that the map does not name:", ""]
        rows = [[key, f"{count:,}"] for key, count in sorted(unmapped.items(), key=lambda item: -item[1])[:12]]
        lines += list_table(["Reached", "Cells"], rows) + [""]
    unused = [f"``{pattern}`` in ``{module}``" for module, patterns in STAGES.items() for pattern, _ in patterns
              if (module, pattern) not in classifier.matched]
    if unused:
        lines += ["These patterns of the map name no register of the netlist: " + ", ".join(unused) + ".", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Cells and area by function in the branch-metric unit, "
                                                 "the re-estimator and the decoders.")
    parser.add_argument("--netlist", required=True, help="flat synthesized netlist")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of every cell in the netlist")
    parser.add_argument("--out", default=OUTPUT, help="reStructuredText file to write")
    parser.add_argument("--run", help="run name to print as the netlist's source")
    parser.add_argument("--groups", type=int, default=8, help="register groups listed per unit")
    args = parser.parse_args()
    try:
        masters = read_liberty(args.lib)
        netlist = Netlist(args.netlist)
        design = Design(netlist, masters)
        design.digest = netlist.digest
        paths = [path for path, _, _ in UNITS]
        for path in paths:
            if not any(unit_of(cell["name"], [path]) for cell in design.cells):
                raise Failure(f"unit {path} not found in {args.netlist}")
        classifier = Classifier(design)
        text = report(design, classifier, args, args.lib)
    except Failure as error:
        print(f"CELL BREAKDOWN ERROR {error}", file=sys.stderr)
        return 2
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"CELL BREAKDOWN ERROR {type(error).__name__}: {error}", file=sys.stderr)
        return 2
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"CELL BREAKDOWN wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
