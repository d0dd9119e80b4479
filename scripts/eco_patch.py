#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time

HELD_INPUTS = {"scan_en": 0, "scan_mode": 0}
UNCOMPARED_OUTPUTS = re.compile(r"^scan_out\[\d+\]$")
SPARE_PREFIX = "spare_"
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
PATTERN_WORDS = 10
WORD_BITS = 1024
COUNTEREXAMPLE_WORDS = 4
COUNTEREXAMPLE_VARIANTS = 32
WIDTH = PATTERN_WORDS * WORD_BITS
MASK = (1 << WIDTH) - 1
CONE_LIMIT = 400

# Spare kinds with their master, inputs, output and function
SPARE_KINDS = {
    "nand2": ("sg13g2_nand2_2", ["A", "B"], "Y", "!(A*B)"),
    "nor2": ("sg13g2_nor2_2", ["A", "B"], "Y", "!(A+B)"),
    "inv": ("sg13g2_inv_2", ["A"], "Y", "!A"),
    "buf": ("sg13g2_buf_4", ["A"], "X", "A"),
    "xor2": ("sg13g2_xor2_1", ["A", "B"], "X", "(A*!B)+(!A*B)"),
    "mux2": ("sg13g2_mux2_2", ["A0", "A1", "S"], "X", "(A0*!S)+(A1*S)"),
    "a21oi": ("sg13g2_a21oi_1", ["A1", "A2", "B1"], "Y", "!((A1*A2)+B1)"),
    "o21ai": ("sg13g2_o21ai_1", ["A1", "A2", "B1"], "Y", "!((A1+A2)*B1)"),
}
SPARE_FLOP = "sg13g2_sdfrbp_1"


class EcoError(Exception):
    pass


def fail(message):
    raise EcoError(message)


# LIBERTY

class Expression:
    def __init__(self, text):
        self.text = text
        self.tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            fail(f"cannot read Liberty function '{text}'")
        self.inputs = sorted(self.names(self.tree))
        self.python = eval("lambda " + ",".join(["MASK"] + [f"v_{n}" for n in self.inputs]) + ": "
                           + self.emit(self.tree))

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_not()
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            node = ("and", node, self.parse_not())
        return node

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_not())
        node = self.parse_atom()
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def parse_atom(self):
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                fail(f"unbalanced Liberty function '{self.text}'")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            fail(f"cannot read Liberty function '{self.text}'")
        return ("pin", token)

    def names(self, node):
        if node[0] == "pin":
            return {node[1]}
        if node[0] == "const":
            return set()
        found = set()
        for child in node[1:]:
            found |= self.names(child)
        return found

    def emit(self, node):
        kind = node[0]
        if kind == "pin":
            return f"v_{node[1]}"
        if kind == "const":
            return "MASK" if node[1] else "0"
        if kind == "not":
            return f"(MASK ^ {self.emit(node[1])})"
        symbol = {"and": "&", "or": "|", "xor": "^"}[kind]
        return f"({self.emit(node[1])} {symbol} {self.emit(node[2])})"

    def evaluate(self, values, mask=MASK):
        return self.python(mask, *[values[n] for n in self.inputs])

    def truth_table(self):
        rows = []
        for index in range(1 << len(self.inputs)):
            values = {n: (index >> k) & 1 for k, n in enumerate(self.inputs)}
            if self.evaluate(values, 1):
                rows.append("".join(str(values[n]) for n in self.inputs))
        return rows


def matching_brace(text, start):
    depth = 1
    for match in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.start()
    fail("unbalanced braces in a Liberty file")


class CellType:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.clocks = set()
        self.functions = {}
        self.flop = None          # next_state, clear, preset, clock pin, state name, inverted state name
        self.clock_gate = False
        self.macro = False

    @property
    def tie(self):
        return self.name.startswith("sg13g2_tie")


def read_liberty(path, types, macro=False):
    text = open(path).read()
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        end = matching_brace(text, match.end())
        body = text[match.end():end]
        cell = CellType(match.group(1))
        cell.macro = macro
        cell.clock_gate = "clock_gating_integrated_cell" in body
        for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
            pin_end = matching_brace(body, pin.end())
            pin_body = body[pin.end():pin_end]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            if not direction:
                continue
            name = pin.group(2)
            if direction.group(1) == "input":
                cell.inputs.add(name)
                if re.search(r"\bclock\s*:\s*\"?true", pin_body):
                    cell.clocks.add(name)
            elif direction.group(1) == "output":
                cell.outputs.add(name)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if function:
                    cell.functions[name] = function.group(1)
        flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body)
        if flop:
            flop_body = body[flop.end():matching_brace(body, flop.end())]
            fields = dict(re.findall(r"(\w+)\s*:\s*\"([^\"]*)\"", flop_body))
            cell.flop = {
                "state": flop.group(1),
                "inverted": flop.group(2),
                "next_state": Expression(fields["next_state"]),
                "clock": fields["clocked_on"],
                "clear": Expression(fields["clear"]) if "clear" in fields else None,
                "preset": Expression(fields["preset"]) if "preset" in fields else None,
            }
        types[cell.name] = cell
    return types


def library_types():
    for variable in ("FLOW_HOME", "PDK_ROOT"):
        if variable not in os.environ:
            fail(f"{variable} is not set")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    types = read_liberty(os.path.join(platform, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"), {})
    sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
    for macro in ("RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist",
                  "RM_IHPSG13_1P_256x64_c2_bm_bist"):
        read_liberty(os.path.join(sram_dir, f"{macro}_slow_1p08V_125C.lib"), types, macro=True)
    for cell in types.values():
        cell.compiled = {}
        for pin, function in cell.functions.items():
            if cell.flop and function in (cell.flop["state"], cell.flop["inverted"]):
                continue
            if cell.clock_gate or cell.macro:
                continue
            expression = Expression(function)
            if set(expression.inputs) <= cell.inputs:
                cell.compiled[pin] = expression
    return types


# NETLIST

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bB][01xXzZ]+|\d+)|(.)", re.S)


def tokens_of(text):
    result = []
    for match in TOKEN.finditer(text):
        escaped, word, number, symbol = match.groups()
        if escaped is not None:
            result.append(("id", escaped))
        elif word is not None:
            result.append(("id", word))
        elif number is not None:
            result.append(("num", number))
        elif symbol is not None:
            result.append(("sym", symbol))
    return result


class Cell:
    __slots__ = ("name", "type", "inputs", "outputs")

    def __init__(self, name, cell_type):
        self.name = name
        self.type = cell_type
        self.inputs = {}
        self.outputs = {}


class Netlist:
    def __init__(self, path, types):
        self.path = path
        self.cells = []
        self.by_name = {}
        self.inputs = []
        self.outputs = []
        self.ranges = {}
        self.alias = {}
        self.read(path, types)
        self.index()

    def read(self, path, types):
        items = tokens_of(open(path).read())
        position = 0

        def peek(offset=0):
            return items[position + offset] if position + offset < len(items) else ("eof", "")

        def take(expected=None):
            nonlocal position
            token = items[position]
            if expected is not None and token[1] != expected:
                fail(f"{path}: expected '{expected}', found '{token[1]}'")
            position += 1
            return token

        def bits():
            token = take()
            if token[1] == "{":
                result = []
                while True:
                    result += bits()
                    if take()[1] == "}":
                        return result
            if token[0] == "num":
                width, value = token[1].split("'")
                return [f"1'b{bit}" for bit in value[1:].rjust(int(width), value[1])]
            name = token[1]
            if peek()[1] == "[":
                take("[")
                high = int(take()[1])
                low = high
                if peek()[1] == ":":
                    take(":")
                    low = int(take()[1])
                take("]")
            elif name in self.ranges:
                high, low = self.ranges[name]
            else:
                return [name]
            step = -1 if high >= low else 1
            return [f"{name}[{k}]" for k in range(high, low + step, step)]

        take("module")
        take()
        while take()[1] != ";":
            pass
        while peek()[1] != "endmodule":
            keyword = take()[1]
            if keyword in ("input", "output", "wire"):
                span = None
                if peek()[1] == "[":
                    take("[")
                    high = int(take()[1])
                    take(":")
                    low = int(take()[1])
                    take("]")
                    span = (high, low)
                while True:
                    name = take()[1]
                    if span:
                        self.ranges[name] = span
                    if keyword != "wire":
                        names = [name] if not span else [
                            f"{name}[{k}]" for k in range(span[0], span[1] + (-1 if span[0] >= span[1] else 1),
                                                         -1 if span[0] >= span[1] else 1)]
                        (self.inputs if keyword == "input" else self.outputs).extend(names)
                    if take()[1] == ";":
                        break
            elif keyword == "assign":
                left = bits()
                take("=")
                right = bits()
                take(";")
                if len(left) != len(right):
                    fail(f"{path}: assign of unequal widths")
                for target, source in zip(left, right):
                    self.alias[target] = source
            else:
                cell_type = types.get(keyword)
                if cell_type is None:
                    # Fill and other cells without pins have no Liberty view
                    name = take()[1]
                    take("(")
                    if take()[1] != ")":
                        fail(f"{path}: no Liberty view of cell type {keyword} ({name})")
                    take(";")
                    continue
                cell = Cell(take()[1], cell_type)
                take("(")
                while peek()[1] != ")":
                    take(".")
                    pin = take()[1]
                    take("(")
                    connected = [] if peek()[1] == ")" else bits()
                    take(")")
                    if peek()[1] == ",":
                        take(",")
                    names = [pin] if len(connected) == 1 else [
                        f"{pin}[{len(connected) - 1 - k}]" for k in range(len(connected))]
                    for pin_bit, net in zip(names, connected):
                        base = pin_bit.split("[")[0]
                        if base in cell_type.outputs:
                            cell.outputs[pin_bit] = net
                        elif base in cell_type.inputs:
                            cell.inputs[pin_bit] = net
                        else:
                            fail(f"{path}: {keyword} has no pin {pin}")
                take(")")
                take(";")
                if cell.name in self.by_name:
                    fail(f"{path}: instance {cell.name} appears twice")
                self.by_name[cell.name] = len(self.cells)
                self.cells.append(cell)

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 1000:
                fail(f"{self.path}: assign loop at {net}")
        return net

    def index(self):
        self.driver = {}
        self.loads = {}
        for k, cell in enumerate(self.cells):
            for pin, net in cell.inputs.items():
                cell.inputs[pin] = net = self.resolve(net)
                self.loads.setdefault(net, []).append((k, pin))
            for pin, net in cell.outputs.items():
                if net in self.driver:
                    fail(f"{self.path}: net {net} has several drivers")
                self.driver[net] = (k, pin)
        for name in self.inputs:
            self.driver.setdefault(name, ("port", name))


# FUNCTIONAL MODEL

def register_key(instance_name):
    return REGISTER_SUFFIX.sub("", instance_name)


class Patterns:

    def __init__(self):
        self.counterexamples = []
        self.cache = {}

    def add(self, assignment):
        self.counterexamples.append(assignment)
        self.cache = {}

    def of(self, key, seed):
        cached = self.cache.get((key, seed))
        if cached is not None:
            return cached
        generator = random.Random(f"{seed}/{key}")
        value = 0
        for word in range(PATTERN_WORDS - COUNTEREXAMPLE_WORDS):
            bits = generator.getrandbits(WORD_BITS)
            if word % 4 == 1:
                bits &= generator.getrandbits(WORD_BITS)
            elif word % 4 == 2:
                bits |= generator.getrandbits(WORD_BITS)
            elif word % 4 == 3:
                bits &= generator.getrandbits(WORD_BITS) & generator.getrandbits(WORD_BITS)
            value |= bits << (word * WORD_BITS)

        # Each counterexample and neighbours of it with a few inputs flipped
        region = COUNTEREXAMPLE_WORDS * WORD_BITS
        bits = generator.getrandbits(region)
        kept = self.counterexamples[-(region // COUNTEREXAMPLE_VARIANTS):]
        for number, assignment in enumerate(kept):
            if key not in assignment:
                continue
            for variant in range(COUNTEREXAMPLE_VARIANTS):
                bit = assignment[key]
                if variant and generator.random() < 1 / 16:
                    bit ^= 1
                position = number * COUNTEREXAMPLE_VARIANTS + variant
                bits = (bits & ~(1 << position)) | (bit << position)
        value |= bits << ((PATTERN_WORDS - COUNTEREXAMPLE_WORDS) * WORD_BITS)
        self.cache[(key, seed)] = value
        return value


PATTERNS = Patterns()


def pattern(key, seed):
    return PATTERNS.of(key, seed)


class Model:

    def __init__(self, netlist, seed):
        self.netlist = netlist
        self.seed = seed
        self.cut = {}           # net -> (variable, inverted)
        self.constants = {}     # net -> 0/1
        self.flops = {}         # register key -> cell index
        self.gates = {}         # instance -> cell index
        self.macros = {}
        self.ties = {}          # instance -> cell index
        self.rename = {}        # variable -> variable of the register it is taken as
        self.classify()

    def variable(self, net):
        variable, inverted = self.cut[net]
        return self.rename.get(variable, variable), inverted

    def classify(self):
        netlist = self.netlist
        for name in netlist.inputs:
            if name in HELD_INPUTS:
                self.constants[name] = HELD_INPUTS[name]
            else:
                self.cut[name] = ("port:" + name, False)
        self.constants["1'b0"] = 0
        self.constants["1'b1"] = 1
        for k, cell in enumerate(netlist.cells):
            cell_type = cell.type
            spare = cell.name.startswith(SPARE_PREFIX)
            if cell_type.flop:
                key = register_key(cell.name)
                if not spare:
                    if key in self.flops:
                        fail(f"{netlist.path}: register {key} is held by two flops")
                    self.flops[key] = k
                variable = ("spare:" if spare else "reg:") + key
                for pin, net in cell.outputs.items():
                    function = cell_type.functions.get(pin)
                    self.cut[net] = (variable, function == cell_type.flop["inverted"])
            elif cell_type.clock_gate:
                if not spare:
                    self.gates[cell.name] = k
                for pin, net in cell.outputs.items():
                    self.cut[net] = ("gclk:" + cell.name, False)
            elif cell_type.macro:
                self.macros[cell.name] = k
                for pin, net in cell.outputs.items():
                    self.cut[net] = (f"mem:{cell.name}/{pin}", False)
            elif cell_type.tie:
                value = 1 if "tiehi" in cell_type.name else 0
                for net in cell.outputs.values():
                    self.constants[net] = value
                if not spare:
                    self.ties[cell.name] = k
            else:
                for pin in cell.outputs:
                    if pin not in cell_type.compiled:
                        fail(f"{netlist.path}: {cell_type.name} output {pin} has no function")

    def simulate(self):
        netlist = self.netlist
        values = {}
        for net, value in self.constants.items():
            values[net] = MASK if value else 0
        for net in self.cut:
            if net in self.constants:
                continue
            variable, inverted = self.variable(net)
            bits = pattern(variable, self.seed)
            values[net] = bits ^ MASK if inverted else bits
        order = self.order()
        for k in order:
            cell = netlist.cells[k]
            for pin, net in cell.outputs.items():
                expression = cell.type.compiled[pin]
                arguments = []
                for name in expression.inputs:
                    source = cell.inputs.get(name)
                    arguments.append(0 if source is None else values.get(source, 0))
                values[net] = expression.python(MASK, *arguments)
        self.values = values
        return values

    def order(self):
        netlist = self.netlist
        combinational = [k for k, cell in enumerate(netlist.cells) if cell.type.compiled and not cell.type.tie]
        pending = {}
        waiting = {}
        ready = []
        for k in combinational:
            cell = netlist.cells[k]
            count = 0
            for net in set(cell.inputs.values()):
                if net in self.cut or net in self.constants:
                    continue
                source = netlist.driver.get(net)
                if source is None or source[0] == "port":
                    continue
                if netlist.cells[source[0]].type.compiled and not netlist.cells[source[0]].type.tie:
                    count += 1
                    waiting.setdefault(source[0], []).append(k)
            pending[k] = count
            if count == 0:
                ready.append(k)
        result = []
        while ready:
            k = ready.pop()
            result.append(k)
            for follower in waiting.get(k, ()):
                pending[follower] -= 1
                if pending[follower] == 0:
                    ready.append(follower)
        if len(result) != len(combinational):
            looped = [netlist.cells[k].name for k in combinational if pending[k] > 0][:5]
            fail(f"{netlist.path}: combinational loop through {', '.join(looped)}")
        return result

    def clock_chain(self, net):
        netlist = self.netlist
        gates = []
        inverted = False
        for _ in range(10000):
            if net in self.constants:
                return ("const", self.constants[net], tuple(gates))
            source = netlist.driver.get(net)
            if source is None:
                return ("undriven", net, tuple(gates))
            if source[0] == "port":
                return (net, inverted, tuple(gates))
            cell = netlist.cells[source[0]]
            if cell.type.clock_gate:
                gates.append(cell.name)
                net = cell.inputs["CLK"]
                continue
            expression = cell.type.compiled.get(source[1])
            if expression is None or len(expression.inputs) != 1:
                fail(f"{netlist.path}: clock path through {cell.name} ({cell.type.name})")
            if expression.evaluate({expression.inputs[0]: 0}, 1):
                inverted = not inverted
            net = cell.inputs[expression.inputs[0]]
        fail(f"{netlist.path}: clock path from {net} does not end")


# POINTS
# A point is an expression over nets: ("net", n), ("not", x), ("and", [..]),
# ("or", [..]), ("mux", select, when0, when1), ("var", variable), ("expr", Expression, {pin: x}).

def evaluate_point(node, values):
    kind = node[0]
    if kind == "net":
        return values.get(node[1], 0)
    if kind == "var":
        return values[("var", node[1])]
    if kind == "const0":
        return 0
    if kind == "not":
        return evaluate_point(node[1], values) ^ MASK
    if kind == "and":
        result = MASK
        for child in node[1]:
            result &= evaluate_point(child, values)
        return result
    if kind == "or":
        result = 0
        for child in node[1]:
            result |= evaluate_point(child, values)
        return result
    if kind == "mux":
        select = evaluate_point(node[1], values)
        return (evaluate_point(node[2], values) & ~select & MASK) | (evaluate_point(node[3], values) & select)
    if kind == "expr":
        return node[1].evaluate({pin: evaluate_point(child, values) for pin, child in node[2].items()})
    fail(f"unknown point node {kind}")


def gate_enable(model, instance):
    cell = model.netlist.cells[model.gates[instance]] if instance in model.gates else None
    if cell is None:
        return None
    return ("or", [("net", cell.inputs.get("GATE", "1'b0")), ("net", cell.inputs.get("SCE", "1'b0"))])


def flop_points(model, k, chain_enables):
    cell = model.netlist.cells[k]
    flop = cell.type.flop
    key = register_key(cell.name)
    pins = {pin: ("net", cell.inputs.get(pin, "1'b0")) for pin in flop["next_state"].inputs}
    next_state = ("expr", flop["next_state"], pins)
    state = ("var", "reg:" + key)
    enable = ("and", chain_enables) if chain_enables else None
    points = {"next:" + key: ("mux", enable, state, next_state) if enable else next_state}
    for field in ("clear", "preset"):
        if flop[field] is not None:
            pins = {pin: ("net", cell.inputs.get(pin, "1'b0")) for pin in flop[field].inputs}
            points[f"{field}:{key}"] = ("expr", flop[field], pins)
        else:
            points[f"{field}:{key}"] = ("const0",)
    return points


def chain_enables(model, chain):
    enables = []
    for instance in chain[2]:
        enable = gate_enable(model, instance)
        if enable is None:
            fail(f"{model.netlist.path}: clock gate {instance} is not a design gate")
        enables.append(enable)
    return enables


class Side:

    def __init__(self, model):
        self.model = model
        self.points = {}
        self.chains = {}
        netlist = model.netlist
        for key, k in model.flops.items():
            cell = netlist.cells[k]
            chain = model.clock_chain(cell.inputs.get(cell.type.flop["clock"], "1'b0"))
            self.chains["reg:" + key] = chain
            enables = chain_enables(model, chain)
            for name, node in flop_points(model, k, enables).items():
                self.points[name] = node
        for instance, k in model.gates.items():
            cell = netlist.cells[k]
            for pin in ("GATE", "SCE"):
                self.points[f"gate:{instance}/{pin}"] = ("net", cell.inputs.get(pin, "1'b0"))
            self.chains["gate:" + instance] = model.clock_chain(cell.inputs["CLK"])
        for instance, k in model.macros.items():
            cell = netlist.cells[k]
            for pin, net in cell.inputs.items():
                if pin.split("[")[0] in cell.type.clocks:
                    self.chains[f"mem:{instance}/{pin}"] = model.clock_chain(net)
                else:
                    self.points[f"mem:{instance}/{pin}"] = ("net", net)
        for name in netlist.outputs:
            if UNCOMPARED_OUTPUTS.match(name):
                continue
            self.points["out:" + name] = ("net", netlist.resolve(name))

    def signature(self, name, values):
        node = self.points[name]
        if node == ("const0",):
            return 0
        return evaluate_point(node, values)


def variable_values(model):
    values = dict(model.values)
    for variable, _ in model.cut.values():
        values[("var", variable)] = pattern(model.rename.get(variable, variable), model.seed)
    return values


# BLIF FOR THE PROOF

class BlifWriter:
    def __init__(self, model, variables, prefix):
        self.model = model
        self.variables = variables      # variable -> input name, shared by both sides
        self.prefix = prefix
        self.names = {}
        self.lines = []
        self.counter = 0

    def fresh(self):
        self.counter += 1
        return f"{self.prefix}t{self.counter}"

    def variable(self, variable):
        if variable not in self.variables:
            self.variables[variable] = f"v{len(self.variables)}"
        return self.variables[variable]

    def net(self, net):
        if net in self.names:
            return self.names[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.names:
                stack.pop()
                continue
            model = self.model
            if current in model.constants:
                name = self.fresh()
                self.lines.append(f".names {name}\n" + ("1\n" if model.constants[current] else ""))
                self.names[current] = name
                stack.pop()
                continue
            if current in model.cut:
                variable, inverted = model.variable(current)
                source = self.variable(variable)
                if inverted:
                    name = self.fresh()
                    self.lines.append(f".names {source} {name}\n0 1\n")
                else:
                    name = source
                self.names[current] = name
                stack.pop()
                continue
            source = model.netlist.driver.get(current)
            if source is None or source[0] == "port":
                name = self.fresh()
                self.lines.append(f".names {name}\n")
                self.names[current] = name
                stack.pop()
                continue
            cell = model.netlist.cells[source[0]]
            expression = cell.type.compiled[source[1]]
            missing = [cell.inputs[p] for p in expression.inputs
                       if p in cell.inputs and cell.inputs[p] not in self.names]
            if missing:
                stack.extend(missing)
                continue
            inputs = [self.names[cell.inputs[p]] if p in cell.inputs else self.constant(0)
                      for p in expression.inputs]
            name = self.fresh()
            self.lines.append(self.table(inputs, name, expression))
            self.names[current] = name
            stack.pop()
        return self.names[net]

    def constant(self, value):
        name = self.fresh()
        self.lines.append(f".names {name}\n" + ("1\n" if value else ""))
        return name

    def table(self, inputs, output, expression):
        rows = expression.truth_table()
        text = f".names {' '.join(inputs)} {output}\n"
        if not inputs:
            return text + ("1\n" if rows else "")
        return text + "".join(f"{row} 1\n" for row in rows)

    def node(self, node):
        kind = node[0]
        if kind == "net":
            return self.net(node[1])
        if kind == "var":
            return self.variable(self.model.rename.get(node[1], node[1]))
        if kind == "const0":
            return self.constant(0)
        name = self.fresh()
        if kind == "not":
            self.lines.append(f".names {self.node(node[1])} {name}\n0 1\n")
        elif kind == "and":
            inputs = [self.node(child) for child in node[1]]
            self.lines.append(f".names {' '.join(inputs)} {name}\n{'1' * len(inputs)} 1\n")
        elif kind == "or":
            inputs = [self.node(child) for child in node[1]]
            rows = "".join("-" * k + "1" + "-" * (len(inputs) - k - 1) + " 1\n" for k in range(len(inputs)))
            self.lines.append(f".names {' '.join(inputs)} {name}\n{rows}")
        elif kind == "mux":
            select, when0, when1 = self.node(node[1]), self.node(node[2]), self.node(node[3])
            self.lines.append(f".names {select} {when0} {when1} {name}\n01- 1\n1-1 1\n")
        elif kind == "expr":
            expression = node[1]
            inputs = [self.node(node[2][p]) for p in expression.inputs]
            self.lines.append(self.table(inputs, name, expression))
        else:
            fail(f"unknown point node {kind}")
        return name


def write_blif(path, lines, outputs, variables):
    with open(path, "w") as handle:
        handle.write(".model side\n")
        handle.write(".inputs " + " ".join(variables.values()) + "\n")
        handle.write(".outputs " + " ".join(name for name, _ in outputs) + "\n")
        for line in lines:
            handle.write(line)
        for name, source in outputs:
            handle.write(f".names {source} {name}\n1 1\n")
        handle.write(".end\n")


def prove(reference_side, released_side, pairs, work_dir, label, time_limit):
    variables = {}
    reference_writer = BlifWriter(reference_side.model, variables, "r")
    released_writer = BlifWriter(released_side.model, variables, "p")
    outputs_reference = []
    outputs_released = []
    for k, (reference_point, released_point) in enumerate(pairs):
        outputs_reference.append((f"o{k}", reference_writer.node(reference_side.points[reference_point])))
        outputs_released.append((f"o{k}", released_writer.node(released_side.points[released_point])))
    return run_cec([reference_writer], outputs_reference, [released_writer], outputs_released,
                   variables, pairs, work_dir, label, time_limit)


def run_cec(reference_parts, outputs_reference, released_parts, outputs_released, variables, pairs,
            work_dir, label, time_limit, extra_lines=()):
    reference_file = os.path.join(work_dir, f"{label}_reference.blif")
    released_file = os.path.join(work_dir, f"{label}_released.blif")

    write_blif(reference_file, [line for part in reference_parts for line in part.lines],
               outputs_reference, variables)
    write_blif(released_file, [line for part in released_parts for line in part.lines] + list(extra_lines),
               outputs_released, variables)
    with open(os.path.join(work_dir, f"{label}_names.txt"), "w") as handle:
        for variable, name in variables.items():
            handle.write(f"input {name} {variable}\n")
        for k, (reference_point, released_point) in enumerate(pairs):
            handle.write(f"output o{k} {reference_point} {released_point}\n")
    command = ["yosys-abc", "-c", f"cec -T {time_limit} -C 1000000 {reference_file} {released_file}"]
    start = time.time()
    verdict = {"verdict": "UNDECIDED", "detail": "", "failing": [], "counterexample": {}}
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=time_limit + 600)
        log = result.stdout + result.stderr
    except FileNotFoundError:
        fail("yosys-abc is not installed")
    except subprocess.TimeoutExpired:
        log = f"ABC did not finish in {time_limit + 600} s"
        result = None
    verdict["seconds"] = time.time() - start
    with open(os.path.join(work_dir, f"{label}_abc.log"), "w") as handle:
        handle.write(" ".join(command) + "\n" + log)
    lines = log.strip().splitlines()
    if result is None or result.returncode != 0:
        verdict["verdict"] = "ERROR"
        verdict["detail"] = lines[-1] if lines else "ABC failed"
    elif re.search(r"^Networks are equivalent", log, re.M):
        verdict["verdict"] = "EQUIVALENT"
    elif re.search(r"^Networks are NOT EQUIVALENT", log, re.M):
        verdict["verdict"] = "NOT EQUIVALENT"
        failed = re.search(r"Verification failed for at least \d+ outputs?:(.*)", log)
        if failed:
            for name in failed.group(1).split():
                if re.fullmatch(r"o\d+", name) and int(name[1:]) < len(pairs):
                    verdict["failing"].append(pairs[int(name[1:])])
        names = {value: key for key, value in variables.items()}
        everything = log[log.find("INPUT:"):log.find("OUTPUT:")] if "INPUT:" in log else ""
        for name, value in re.findall(r"\b(v\d+) = 1'h([01])", everything):
            if name in names:
                verdict["counterexample"][names[name]] = int(value)
        inputs = re.search(r"Input pattern:(.*)", log)
        if inputs:
            for item in inputs.group(1).split():
                name, _, value = item.partition("=")
                if name in names and value in ("0", "1"):
                    verdict["counterexample"][names[name]] = int(value)
        verdict["detail"] = ", ".join(r for r, _ in verdict["failing"][:4])
    else:
        verdict["detail"] = lines[-1] if lines else "no verdict"
    return verdict


def prove_candidate(reference_model, released_model, node, network, care_node, new_variables,
                    work_dir, label, time_limit=300):
    """Proof of one patch network at its point, where the point is read (its clock gates open)."""
    variables = {}
    reference_writer = BlifWriter(reference_model, variables, "r")
    wanted = reference_writer.node(node)
    released_writer = BlifWriter(released_model, variables, "p")
    shadow_writer = BlifWriter(reference_model, variables, "q")
    names = {}
    for reference, leaf in network.leaves.items():
        kind, _, value = reference.partition(":")
        if kind == "net":
            names[leaf] = released_writer.net(value)
        elif kind == "new":
            names[leaf] = released_writer.variable(new_variables[value])
        else:
            names[leaf] = released_writer.constant(int(value))
    lines = []
    for name, inputs, rows in network.nodes:
        names[name] = "c_" + name
        lines.append(f".names {' '.join(names[i] for i in inputs)} c_{name}\n"
                     + "".join(f"{row} 1\n" for row in rows))
    candidate = names[network.output]
    if care_node is not None:
        care = released_writer.node(care_node)
        shadow = shadow_writer.node(node)
        lines.append(f".names {care} {shadow} {candidate} c_checked\n01- 1\n1-1 1\n")
        candidate = "c_checked"
    return run_cec([reference_writer], [("o0", wanted)], [released_writer, shadow_writer], [("o0", candidate)],
                   variables, [(label, label)], work_dir, "candidate", time_limit, lines)


# REGISTER CORRESPONDENCE

FIELDS = ("next", "clear", "preset")


def register_signature(side, values, key):
    return tuple(side.signature(f"{field}:{key}", values) for field in FIELDS)


def match_registers(reference, released, notes):
    """Pair registers by name, then renamed and merged ones by function.

    Unpaired registers of both netlists with the same clock and reset are
    assumed equal, each class under one variable, and the classes are split by
    next state until they stand, as in signal correspondence. The proof later
    checks what stays paired."""
    reference_model = reference.model
    released_model = released.model
    pairs = {key: key for key in reference_model.flops if key in released_model.flops}
    new = sorted(key for key in reference_model.flops if key not in pairs)
    orphans = sorted(key for key in released_model.flops if key not in reference_model.flops)
    merged = []
    if not new and not orphans:
        return pairs, [], [], []

    reference_values = variable_values(reference_model)
    released_values = variable_values(released_model)
    classes = {}
    for key in new:
        signature = (reference.chains["reg:" + key],) + register_signature(reference, reference_values, key)[1:]
        classes.setdefault(signature, []).append(("reference", key))
    for key in orphans:
        signature = (released.chains["reg:" + key],) + register_signature(released, released_values, key)[1:]
        classes.setdefault(signature, []).append(("released", key))
    classes = [members for members in classes.values()]
    for _ in range(50):
        for members in classes:
            released_members = [key for side, key in members if side == "released"]
            head = "reg:" + (released_members[0] if released_members else members[0][1])
            for side, key in members:
                model = reference_model if side == "reference" else released_model
                if "reg:" + key != head:
                    model.rename["reg:" + key] = head
                else:
                    model.rename.pop("reg:" + key, None)
        reference_model.simulate()
        released_model.simulate()
        reference_values = variable_values(reference_model)
        released_values = variable_values(released_model)
        split = []
        for members in classes:
            groups = {}
            for side, key in members:
                if side == "reference":
                    value = reference.signature("next:" + key, reference_values)
                else:
                    value = released.signature("next:" + key, released_values)
                groups.setdefault(value, []).append((side, key))
            split.extend(groups.values())
        if len(split) == len(classes):
            break
        classes = split
    else:
        fail("register correspondence does not settle")

    unmatched = []
    for members in classes:
        reference_members = [key for side, key in members if side == "reference"]
        released_members = [key for side, key in members if side == "released"]
        if reference_members and released_members:
            for key in reference_members:
                pairs[key] = released_members[0]
                notes.append(f"register {key} of the reference is {released_members[0]} of the released netlist")
            for key in released_members[1:]:
                merged.append((reference_members[0], key))
            for key in released_members:
                orphans.remove(key)
        else:
            for side, key in members:
                (reference_model if side == "reference" else released_model).rename.pop("reg:" + key, None)
            unmatched.extend(reference_members)
    reference_model.simulate()
    released_model.simulate()

    # Registers that the reference merged into one it keeps
    reference_values = variable_values(reference_model)
    released_values = variable_values(released_model)
    reference_index = {}
    for key in reference_model.flops:
        if key in pairs:
            signature = (reference.chains["reg:" + key],) + register_signature(reference, reference_values, key)
            reference_index.setdefault(signature, key)
    for key in list(orphans):
        signature = (released.chains["reg:" + key],) + register_signature(released, released_values, key)
        if signature in reference_index:
            kept = reference_index[signature]
            released_model.rename["reg:" + key] = "reg:" + pairs[kept]
            merged.append((kept, key))
            orphans.remove(key)
            notes.append(f"register {key} of the released netlist is merged into {kept} in the reference")
    released_model.simulate()
    return pairs, sorted(unmatched), merged, orphans


def point_pairs(reference, released, pairs, merged):
    result = []
    for name in sorted(reference.points):
        kind, _, key = name.partition(":")
        if kind in FIELDS:
            if key in pairs:
                result.append((name, f"{kind}:{pairs[key]}"))
        elif name in released.points:
            result.append((name, name))
    for kept, key in merged:
        for field in FIELDS:
            result.append((f"{field}:{kept}", f"{field}:{key}"))
    return result


def check_clocks(reference, released, pairs):
    problems = []
    for name, chain in reference.chains.items():
        kind, _, key = name.partition(":")
        other = f"reg:{pairs[key]}" if kind == "reg" and key in pairs else name
        if kind == "reg" and key not in pairs:
            continue
        if other in released.chains and released.chains[other] != chain:
            problems.append(f"clock of {key} differs: reference {chain}, released {released.chains[other]}")
    return problems


# CHANGED POINTS

def find_changed(reference, released, pairs, work_dir, time_limit, log):
    for round_number in range(1, 41):
        reference_values = variable_values(reference.model)
        released_values = variable_values(released.model)
        changed = [pair for pair in pairs
                   if reference.signature(pair[0], reference_values) != released.signature(pair[1], released_values)]
        rest = [pair for pair in pairs if pair not in changed]
        verdict = prove(reference, released, rest, work_dir, "unchanged", time_limit)
        log(f"round {round_number}: {len(changed)} points differ in simulation, "
            f"the other {len(rest)}: {verdict['verdict']} ({verdict['seconds']:.0f} s)")
        if verdict["verdict"] == "EQUIVALENT":
            return changed, verdict
        if verdict["verdict"] != "NOT EQUIVALENT":
            fail(f"proof of the unchanged points is {verdict['verdict']}: {verdict['detail']}")
        if not verdict["counterexample"] and not verdict["failing"]:
            fail("ABC gave no counterexample for a failed point")
        PATTERNS.add(verdict["counterexample"])
        reference.model.simulate()
        released.model.simulate()
        reference_values = variable_values(reference.model)
        released_values = variable_values(released.model)
        for pair in verdict["failing"]:
            if reference.signature(pair[0], reference_values) == released.signature(pair[1], released_values):
                fail(f"counterexample of {pair[0]} does not show in simulation")
    fail("changed points not settled after 40 rounds of counterexamples")


# PATCH NETWORKS

class Network:

    def __init__(self, label):
        self.label = label
        self.leaves = {}        # reference -> leaf name
        self.nodes = []         # (name, input names, rows)
        self.output = None
        self.counter = 0

    def leaf(self, reference, inverted=False):
        if reference not in self.leaves:
            self.leaves[reference] = f"l{len(self.leaves)}"
        name = self.leaves[reference]
        return self.invert(name) if inverted else name

    def add(self, inputs, rows):
        self.counter += 1
        name = f"n{self.counter}"
        self.nodes.append((name, inputs, rows))
        return name

    def invert(self, name):
        return self.add([name], ["0"])

    def blif(self):
        lines = [".model patch", ".inputs " + " ".join(self.leaves.values()), ".outputs out"]
        for name, inputs, rows in self.nodes:
            lines.append(f".names {' '.join(inputs)} {name}")
            lines.extend(f"{row} 1" if inputs else row for row in rows)
        lines.append(f".names {self.output} out")
        lines.append("1 1")
        lines.append(".end")
        return "\n".join(lines) + "\n"


class Released:

    def __init__(self, model):
        self.model = model
        self.index = {}
        netlist = model.netlist
        for net, value in model.values.items():
            if not isinstance(net, str) or net in model.constants:
                continue
            source = netlist.driver.get(net)
            if source is not None and source[0] != "port":
                cell = netlist.cells[source[0]]
                if cell.name.startswith(SPARE_PREFIX) or cell.type.clock_gate:
                    continue
            if value in (0, MASK):
                continue
            self.index.setdefault(value, []).append(net)
        for nets in self.index.values():
            nets.sort(key=self.preference)

    def preference(self, net):
        netlist = self.model.netlist
        source = netlist.driver.get(net)
        if source is None or source[0] == "port":
            return (2, net)
        cell = netlist.cells[source[0]]
        transparent = len(cell.type.compiled.get(source[1], Expression("0")).inputs) <= 1
        return (1 if transparent else 0, net)

    def find(self, value, excluded):
        for nets, inverted in ((self.index.get(value, ()), False), (self.index.get(value ^ MASK, ()), True)):
            for net in nets:
                if net not in excluded:
                    return net, inverted
        return None


class Builder:

    def __init__(self, reference_model, released, new_flops, excluded, limit=CONE_LIMIT):
        self.model = reference_model
        self.values = variable_values(reference_model)
        self.released = released
        self.new_flops = new_flops      # variable -> flop id
        self.excluded = excluded
        self.limit = limit

    def build(self, node, label):
        network = Network(label)
        self.network = network
        self.memo = {}
        network.output = self.node(node)
        return network

    def node(self, node):
        kind = node[0]
        network = self.network
        if kind == "net":
            return self.net(node[1])
        if kind == "var":
            variable = self.model.rename.get(node[1], node[1])
            if variable in self.new_flops:
                return network.leaf("new:" + self.new_flops[variable])
            found = self.released.find(pattern(variable, self.model.seed), self.excluded)
            if not found:
                raise LookupError(variable)
            return network.leaf("net:" + found[0], found[1])
        if kind == "const0":
            return network.leaf("const:0")
        if kind == "not":
            return network.invert(self.node(node[1]))
        if kind in ("and", "or"):
            inputs = [self.node(child) for child in node[1]]
            if kind == "and":
                return network.add(inputs, ["1" * len(inputs)])
            return network.add(inputs, ["-" * k + "1" + "-" * (len(inputs) - k - 1) for k in range(len(inputs))])
        if kind == "mux":
            inputs = [self.node(node[1]), self.node(node[2]), self.node(node[3])]
            return network.add(inputs, ["01-", "1-1"])
        if kind == "expr":
            expression = node[1]
            inputs = [self.node(node[2][pin]) for pin in expression.inputs]
            return network.add(inputs, expression.truth_table())
        fail(f"unknown point node {kind}")

    def net(self, net):
        if net in self.memo:
            return self.memo[net]
        model = self.model
        network = self.network
        if net in model.constants:
            name = network.leaf(f"const:{model.constants[net]}")
        elif net in model.cut:
            variable, inverted = model.variable(net)
            if variable in self.new_flops:
                name = network.leaf("new:" + self.new_flops[variable], inverted)
            else:
                found = self.released.find(self.values[net], self.excluded)
                if not found:
                    raise LookupError(net)
                name = network.leaf("net:" + found[0], found[1])
        elif self.values.get(net, 0) in (0, MASK):
            name = network.leaf(f"const:{1 if self.values.get(net, 0) else 0}")
        else:
            found = self.released.find(self.values[net], self.excluded)
            if found:
                name = network.leaf("net:" + found[0], found[1])
            else:
                source = model.netlist.driver.get(net)
                if source is None or source[0] == "port":
                    raise LookupError(net)
                if len(network.nodes) > self.limit:
                    raise OverflowError(net)
                cell = model.netlist.cells[source[0]]
                expression = cell.type.compiled[source[1]]
                inputs = [self.net(cell.inputs[pin]) if pin in cell.inputs else network.leaf("const:0")
                          for pin in expression.inputs]
                name = network.add(inputs, expression.truth_table())
        self.memo[net] = name
        return name


# A cluster holds two of each of these kinds and one of the others, so the
# mapping weighs a gate by how scarce its kind is within reach.
PLENTIFUL_KINDS = ("inv", "nand2", "nor2")


def kind_cost(kind):
    return 1 if kind in PLENTIFUL_KINDS else 2


def genlib(path):
    lines = ["GATE zero 0 Y=CONST0;", "GATE one 0 Y=CONST1;"]
    for kind, (master, pins, output, function) in SPARE_KINDS.items():
        phase = "UNKNOWN"
        if kind == "buf":
            phase = "NONINV"
        elif kind in ("inv", "nand2", "nor2", "a21oi", "o21ai"):
            phase = "INV"
        area = kind_cost(kind)
        lines.append(f"GATE {kind} {area} {output}={function};")
        lines.append(f"PIN * {phase} 1 999 1 0 1 0")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


ABC_SCRIPTS = [
    "strash; map -a",
    "strash; dc2; map -a",
    "strash; resyn2; map -a",
    "strash; dch; map -a",
    "strash; dc2; dch; map -a; mfs2",
]


def map_network(network, work_dir, library):
    base = os.path.join(work_dir, network.label)
    with open(base + ".blif", "w") as handle:
        handle.write(network.blif())
    best = None
    scripts = list(ABC_SCRIPTS)
    if len(network.leaves) <= 12:
        scripts.append("collapse; strash; dc2; map -a")
    for number, script in enumerate(scripts):
        mapped = f"{base}_map{number}.blif"
        command = f"read_genlib {library}; read_blif {base}.blif; {script}; write_blif {mapped}"
        result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True, timeout=600)
        if result.returncode != 0 or not os.path.exists(mapped):
            continue
        try:
            gates, output = read_mapped(mapped, network)
        except ValueError:
            continue
        cost = sum(kind_cost(gate["kind"]) for gate in gates)
        if best is None or cost < best[2]:
            best = (gates, output, cost)
    if best is None:
        fail(f"ABC could not map the patch network {network.label}")
    return best[0], best[1]


def read_mapped(path, network):
    names = {value: key for key, value in network.leaves.items()}
    definitions = {}
    gates = []
    lines = open(path).read().replace("\\\n", " ").splitlines()
    k = 0
    while k < len(lines):
        words = lines[k].split()
        if words and words[0] == ".gate":
            kind = words[1]
            connections = dict(word.split("=", 1) for word in words[2:])
            output_pin = SPARE_KINDS[kind][2] if kind in SPARE_KINDS else "Y"
            output = connections.pop(output_pin)
            if kind in ("zero", "one"):
                definitions[output] = ("const", 1 if kind == "one" else 0)
            else:
                definitions[output] = ("gate", len(gates))
                gates.append({"kind": kind, "pins": connections, "net": output})
        elif words and words[0] == ".names":
            rows = []
            while k + 1 < len(lines) and lines[k + 1] and not lines[k + 1].startswith("."):
                k += 1
                rows.append(lines[k].split())
            if len(words) == 2:
                definitions[words[1]] = ("const", 1 if rows and rows[0][-1] == "1" else 0)
            elif len(words) == 3 and rows in ([["1", "1"]], [["0", "0"]]):
                definitions[words[2]] = ("alias", words[1])
            else:
                raise ValueError(f"unexpected table in the mapped patch {path}")
        k += 1

    def reference(net):
        for _ in range(100):
            if net in names:
                return ("leaf", names[net])
            definition = definitions.get(net)
            if definition is None:
                fail(f"net {net} of the mapped patch {path} has no driver")
            if definition[0] == "alias":
                net = definition[1]
                continue
            if definition[0] == "const":
                return ("leaf", f"const:{definition[1]}")
            return ("gate", definition[1])
        fail(f"alias loop in the mapped patch {path}")

    for gate in gates:
        gate["pins"] = {pin: reference(net) for pin, net in gate["pins"].items()}
    output = reference("out")

    # Drivers ahead of their loads
    order = []
    placed = set()

    def place(number, depth=0):
        if number in placed:
            return
        if depth > len(gates):
            raise ValueError(f"loop in the mapped patch {path}")
        for kind, value in gates[number]["pins"].values():
            if kind == "gate":
                place(value, depth + 1)
        placed.add(number)
        order.append(number)

    for number in range(len(gates)):
        place(number)
    position = {old: new for new, old in enumerate(order)}

    def renumber(item):
        return ("gate", position[item[1]]) if item[0] == "gate" else item

    sorted_gates = []
    for number in order:
        gate = gates[number]
        gate["pins"] = {pin: renumber(item) for pin, item in gate["pins"].items()}
        sorted_gates.append(gate)
    return sorted_gates, renumber(output)


# TARGETS

def transparent_input(model, net):
    netlist = model.netlist
    source = netlist.driver.get(net)
    if source is None or source[0] == "port" or net in model.cut or net in model.constants:
        return None
    cell = netlist.cells[source[0]]
    if cell.name.startswith(SPARE_PREFIX):
        return None
    expression = cell.type.compiled.get(source[1])
    if expression is None or len(expression.inputs) != 1 or len(cell.outputs) != 1:
        return None
    pin = expression.inputs[0]
    inverted = bool(expression.evaluate({pin: 0}, 1))
    return cell.name, pin, inverted


def target_of(model, instance, pin):
    """The start of the buffer or delay chain that feeds a pin alone, so that hold cells stay in the path."""
    netlist = model.netlist
    inverted = False
    excluded = set()
    for _ in range(1000):
        cell = netlist.cells[netlist.by_name[instance]]
        net = cell.inputs.get(pin, "1'b0")
        step = transparent_input(model, net)
        if step is None or len(netlist.loads.get(net, ())) != 1 or net in netlist.outputs:
            return {"instance": instance, "pin": pin, "net": net, "inverted": inverted, "excluded": excluded}
        excluded.add(net)
        instance, pin, flip = step
        inverted ^= flip
    fail(f"buffer chain at {instance}/{pin} does not end")


def output_target(model, name):
    netlist = model.netlist
    net = netlist.resolve(name)
    step = transparent_input(model, net)
    if step is None:
        fail(f"output {name} is not driven through a buffer, so no pin can be rewired for it")
    instance, pin, inverted = step
    target = target_of(model, instance, pin)
    target["inverted"] ^= inverted
    target["excluded"].add(net)
    return target


# PATCH

class Patch:
    def __init__(self, eco):
        self.eco = eco
        self.reties = []
        self.cells = []
        self.flops = []
        self.rewires = []
        self.points = []
        self.notes = []
        self.labels = {}
        self.flop_labels = {}
        self.structural = {}

    def net_name(self, identifier):
        return f"eco_{self.eco}_{identifier}"

    def add_gates(self, gates, output):
        references = []
        for gate in gates:
            pins = {}
            for pin, (kind, value) in sorted(gate["pins"].items()):
                pins[pin] = value if kind == "leaf" else references[value]
            signature = (gate["kind"], tuple(sorted(pins.items())))
            if signature not in self.structural:
                identifier = f"g{len(self.cells) + 1}"
                self.cells.append({"id": identifier, "kind": gate["kind"], "pins": pins,
                                   "out": self.net_name(identifier)})
                self.structural[signature] = "new:" + identifier
            references.append(self.structural[signature])
        return output[1] if output[0] == "leaf" else references[output[1]]

    def json(self):
        return {"eco": self.eco, "reties": self.reties, "cells": self.cells,
                "flops": self.flops, "rewires": self.rewires}


def candidate_networks(builder, node, target, released, label):
    candidates = []
    try:
        candidates.append(builder.build(node, label + "_copy"))
    except (LookupError, OverflowError):
        pass
    if target is None or target.get("net") is None:
        return candidates
    wanted = evaluate_point(node, builder.values)
    current = released.model.values.get(target["net"], 0)
    excluded = target["excluded"]
    forms = []
    difference = wanted ^ current
    forms.append(("xor", difference))
    if current & ~wanted & MASK == 0:
        forms.append(("or", wanted & ~current & MASK))
    if wanted & ~current & MASK == 0:
        forms.append(("and", wanted | (current ^ MASK)))
    for form, value in forms:
        found = released.find(value, excluded)
        if found is None:
            for flop_variable, identifier in builder.new_flops.items():
                flop_value = pattern(flop_variable, builder.model.seed)
                if flop_value == value:
                    found = ("new:" + identifier, False)
                elif flop_value ^ MASK == value:
                    found = ("new:" + identifier, True)
            if found is None:
                continue
            reference = found[0]
        else:
            reference = "net:" + found[0]
        network = Network(f"{label}_{form}")
        old = network.leaf("net:" + target["net"])
        other = network.leaf(reference, found[1])
        rows = {"xor": ["10", "01"], "or": ["1-", "-1"], "and": ["11"]}[form]
        network.output = network.add([old, other], rows)
        candidates.append(network)
    return candidates


def fanin_nets(model, start_nets, depth, limit):
    netlist = model.netlist
    seen = set()
    frontier = [net for net in start_nets if net]
    for _ in range(depth):
        following = []
        for net in frontier:
            if net in seen or net in model.constants:
                continue
            seen.add(net)
            if len(seen) >= limit:
                return seen
            if net in model.cut:
                continue
            source = netlist.driver.get(net)
            if source is None or source[0] == "port":
                continue
            cell = netlist.cells[source[0]]
            following.extend(cell.inputs.values())
        frontier = following
    return seen


def popcount(value):
    return bin(value).count("1")


def resubstitute(wanted, care, divisors, forced, most=7):
    """Divisors, chosen greedily, on which the wanted function depends alone over the care patterns."""
    on = wanted & care
    off = ~wanted & care & MASK
    chosen = list(forced)
    groups = [MASK]
    for name, value in chosen:
        groups = [part for group in groups for part in (group & value, group & ~value & MASK) if part & care]

    def conflicts(parts):
        return sum(popcount(part & on) * popcount(part & off) for part in parts)

    current = conflicts(groups)
    while current and len(chosen) < most:
        best = None
        for name, value in divisors:
            parts = [part for group in groups for part in (group & value, group & ~value & MASK) if part & care]
            score = conflicts(parts)
            if best is None or score < best[0]:
                best = (score, name, value, parts)
        if best is None or best[0] >= current:
            return None
        current, name, value, groups = best
        chosen.append((name, value))
        divisors = [d for d in divisors if d[0] != name]
    if current:
        return None
    on_rows, off_rows = set(), set()
    for position_group in range(1 << len(chosen)):
        member = care
        for k, (name, value) in enumerate(chosen):
            member &= value if (position_group >> k) & 1 else ~value & MASK
        if member & on:
            on_rows.add(position_group)
        elif member & off:
            off_rows.add(position_group)
    return chosen, on_rows, off_rows


def resubstitution_networks(wanted, care, target, released, new_flops, seed, label, extra_nets):
    model = released.model
    values = model.values
    excluded = target["excluded"] if target else set()
    start = ([target["net"]] if target and target.get("net") else []) + list(extra_nets)
    nets = fanin_nets(model, start, 8, 6000)
    divisors = []
    seen_values = set()
    for flop_variable, identifier in new_flops.items():
        value = pattern(flop_variable, seed)
        divisors.append(("new:" + identifier, value))
        seen_values.add(value)
    for net in sorted(nets):
        if net in excluded or net in model.constants:
            continue
        value = values.get(net)
        if value is None or value in (0, MASK) or value in seen_values or value ^ MASK in seen_values:
            continue
        found = released.find(value, excluded)
        if found is None:
            continue
        seen_values.add(value)
        divisors.append(("net:" + found[0], value ^ MASK if found[1] else value))
    forced = []
    if target and target.get("net"):
        forced.append(("net:" + target["net"], values.get(target["net"], 0)))
    networks = []
    for forced_set in ([forced, []] if forced else [[]]):
        result = resubstitute(wanted, care, [d for d in divisors if d not in forced_set], forced_set)
        if result is None:
            continue
        chosen, on_rows, off_rows = result
        for fill in (0, 1):
            network = Network(f"{label}_resub{len(forced_set)}{fill}")
            inputs = [network.leaf(name) for name, _ in chosen]
            rows = []
            for row in range(1 << len(chosen)):
                if row in on_rows or (fill and row not in off_rows):
                    rows.append("".join("1" if (row >> k) & 1 else "0" for k in range(len(chosen))))
            network.output = network.add(inputs, rows)
            networks.append(network)
    return networks


def drop_inverters(gates, output, released, excluded):
    """Takes an existing net of the other polarity in place of an inverter on a released net."""
    values = released.model.values
    replaced = {}
    for number, gate in enumerate(gates):
        kind, value = gate["pins"].get("A", ("", ""))
        if gate["kind"] != "inv" or kind != "leaf" or not value.startswith("net:"):
            continue
        found = released.find(values.get(value[4:], 0) ^ MASK, excluded)
        if found and not found[1]:
            replaced[number] = ("leaf", "net:" + found[0])
    if not replaced:
        return gates, output

    def follow(reference):
        return replaced.get(reference[1], reference) if reference[0] == "gate" else reference

    kept = [number for number in range(len(gates)) if number not in replaced]
    position = {old: new for new, old in enumerate(kept)}

    def renumber(reference):
        reference = follow(reference)
        return ("gate", position[reference[1]]) if reference[0] == "gate" else reference

    result = []
    for number in kept:
        gate = dict(gates[number])
        gate["pins"] = {pin: renumber(reference) for pin, reference in gate["pins"].items()}
        result.append(gate)
    return result, renumber(output)


def gates_network(gates, output, label):
    """The mapped gates as a network, so that the proof sees the cells that are handed over."""
    network = Network(label)
    names = []
    for gate in gates:
        master, pins, _, function = SPARE_KINDS[gate["kind"]]
        expression = Expression(function)
        inputs = []
        for pin in expression.inputs:
            kind, value = gate["pins"][pin]
            inputs.append(network.leaf(value) if kind == "leaf" else names[value])
        names.append(network.add(inputs, expression.truth_table()))
    network.output = network.leaf(output[1]) if output[0] == "leaf" else names[output[1]]
    return network


def point_nets(node):
    if node[0] == "net":
        return [node[1]]
    if node[0] in ("var", "const0"):
        return []
    if node[0] == "expr":
        return [net for child in node[2].values() for net in point_nets(child)]
    children = node[1] if node[0] in ("and", "or") else node[1:]
    return [net for child in children for net in point_nets(child)]


def rare_patterns(model, node, care_node, work_dir, label, limit=24):
    """Asks ABC for input patterns that set the rarely toggling nets behind a point.

    Decodes such as one register address are almost never hit by random
    patterns, and without such patterns the choice of divisors is blind."""
    random_bits = (PATTERN_WORDS - COUNTEREXAMPLE_WORDS) * WORD_BITS
    random_mask = (1 << random_bits) - 1
    nets = fanin_nets(model, point_nets(node), 12, 600)
    targets = []
    for net in sorted(nets):
        if net in model.cut or net in model.constants or net not in model.values:
            continue
        ones = popcount(model.values[net] & random_mask)
        if ones * 256 < random_bits:
            targets.append((net, 1))
        elif (random_bits - ones) * 256 < random_bits:
            targets.append((net, 0))
    if not targets:
        return 0
    commands = []
    files = []
    for number, (net, value) in enumerate(targets[:limit]):
        variables = {}
        writer = BlifWriter(model, variables, "r")
        output = writer.net(net)
        if care_node is not None:
            care = writer.node(care_node)
            name = writer.fresh()
            writer.lines.append(f".names {care} {output} {name}\n1{value} 1\n")
        else:
            name = writer.fresh()
            writer.lines.append(f".names {output} {name}\n{value} 1\n")
        path = os.path.join(work_dir, f"{label}_rare{number}.blif")
        write_blif(path, writer.lines, [("o", name)], variables)
        cex = path[:-5] + ".cex"
        if os.path.exists(cex):
            os.remove(cex)
        commands.append(f"read_blif {path}; strash; sat -C 100000; write_cex -n {cex}")
        files.append((cex, {name: variable for variable, name in variables.items()}))
    subprocess.run(["yosys-abc", "-c", "; ".join(commands)], capture_output=True, text=True, timeout=900)
    found = 0
    for cex, names in files:
        if not os.path.exists(cex):
            continue
        assignment = {}
        for line in open(cex):
            name, _, value = line.strip().partition("=")
            if name in names and value in ("0", "1"):
                assignment[names[name]] = int(value)
        if assignment:
            PATTERNS.add(assignment)
            found += 1
    return found


def build_patch(reference, released, changed, new_registers, eco, work_dir, log, banned=None):
    reference_model = reference.model
    released_model = released.model
    released_nets = Released(released_model)
    library = os.path.join(work_dir, "spare.genlib")
    genlib(library)
    patch = Patch(eco)
    released_values = variable_values(released_model)
    new_flops = {}
    for number, key in enumerate(new_registers, 1):
        new_flops[reference_model.rename.get("reg:" + key, "reg:" + key)] = f"f{number}"

    new_variables = {identifier: variable for variable, identifier in new_flops.items()}
    state = {"released": released_nets}

    def realize(node, target, label, care_node=None, extra_nets=(), reference_care=None):
        if rare_patterns(reference_model, node, reference_care, work_dir, label):
            reference_model.simulate()
            released_model.simulate()
            state["released"] = Released(released_model)
        for round_number in range(1, 21):
            released_nets = state["released"]
            builder = Builder(reference_model, released_nets, new_flops, target["excluded"] if target else set())
            candidates = candidate_networks(builder, node, target, released_nets, label)
            care = MASK if care_node is None else evaluate_point(care_node, variable_values(released_model))
            if round_number <= 12 and not (banned and label in banned):
                wanted = evaluate_point(node, builder.values)
                candidates += resubstitution_networks(wanted, care, target, released_nets, new_flops,
                                                      reference_model.seed, label, extra_nets)
            if not candidates:
                fail(f"no patch found for {label}: its function needs nets that the released netlist lacks")
            mapped = []
            excluded = target["excluded"] if target else set()
            for network in candidates:
                gates, output = map_network(network, work_dir, library)
                gates, output = drop_inverters(gates, output, released_nets, excluded)
                mapped.append((sum(kind_cost(gate["kind"]) for gate in gates), network.label, gates, output))
            mapped.sort(key=lambda item: (item[0], item[1]))
            size, name, gates, output = mapped[0]
            network = gates_network(gates, output, name)
            verdict = prove_candidate(reference_model, released_model, node, network, care_node, new_variables,
                                      work_dir, label)
            if verdict["verdict"] == "EQUIVALENT":
                kind = name.rsplit("_", 1)[-1]
                log(f"  {label}: {len(gates)} cells, weight {size} ({kind}), proved in round {round_number}")
                patch.labels[label] = kind
                return patch.add_gates(gates, output)
            if verdict["verdict"] != "NOT EQUIVALENT" or not verdict["counterexample"]:
                fail(f"proof of the patch of {label} is {verdict['verdict']}: {verdict['detail']}")
            PATTERNS.add(verdict["counterexample"])
            reference_model.simulate()
            released_model.simulate()
            state["released"] = Released(released_model)
        fail(f"no patch of {label} survived its proof in 20 rounds")

    # A D pin matters only while its clock gates are open, unless the patch
    # also changes a gate enable: the released enables no longer hold then.
    gates_changed = any(point.startswith("gate:") for _, point in changed)

    def enable_of(chain):
        enables = chain_enables(released_model, chain)
        return ("and", enables) if enables and not gates_changed else None

    def module_nets(prefix, limit=1000):
        nets = []
        for key, k in sorted(released_model.flops.items()):
            if key.startswith(prefix):
                cell = released_model.netlist.cells[k]
                nets.append(cell.inputs.get(data_pin(cell.type.flop)))
                if len(nets) >= limit:
                    break
        return nets

    # NEW REGISTERS
    reference_values = variable_values(reference_model)
    pending = {}
    used_clocks = set()
    used_resets = set()
    for key in new_registers:
        identifier = new_flops[reference_model.rename.get("reg:" + key, "reg:" + key)]
        k = reference_model.flops[key]
        cell = reference_model.netlist.cells[k]
        flop = cell.type.flop
        if flop["preset"] is not None and reference.signature("preset:" + key, reference_values) != 0:
            fail(f"new register {key} has an asynchronous set, which no spare flop has")
        chain = reference.chains["reg:" + key]
        clock_as, extra = pick_clock(released, chain, key, used_clocks)
        reset_value = reference.signature("clear:" + key, reference_values)
        reset_as = pick_reset(released, released_values, reset_value, key, clock_as, used_resets)
        next_state = ("expr", flop["next_state"], {pin: ("net", cell.inputs.get(pin, "1'b0"))
                                                   for pin in flop["next_state"].inputs})
        if extra:
            enables = [gate_enable(reference_model, instance) for instance in extra]
            next_state = ("mux", ("and", enables), ("var", "reg:" + key), next_state)
        entry = {"id": identifier, "register": key, "reference_instance": cell.name, "pins": {},
                 "out": patch.net_name(identifier), "clock_as": clock_as, "reset_as": reset_as}
        if reset_as is None:
            entry["pins"]["RESET_B"] = "const:1"
        clock_key = register_key(clock_as)
        care = enable_of(released.chains["reg:" + clock_key])
        prefix = key.rsplit(".", 1)[0] + "." if "." in key else ""
        pending[identifier] = (entry, next_state, care, module_nets(prefix))

    # CHANGED POINTS
    for reference_point, released_point in changed:
        kind, _, name = released_point.partition(":")
        care = None
        extra_nets = []
        if kind == "next":
            instance = released_model.netlist.cells[released_model.flops[name]].name
            cell = reference_model.netlist.cells[reference_model.flops[reference_point.partition(":")[2]]]
            flop = cell.type.flop
            node = ("expr", flop["next_state"], {pin: ("net", cell.inputs.get(pin, "1'b0"))
                                                 for pin in flop["next_state"].inputs})
            released_flop = released_model.netlist.cells[released_model.flops[name]].type.flop
            pin = data_pin(released_flop)
            target = target_of(released_model, instance, pin)
            care = enable_of(released.chains["reg:" + name])
            base = name.split("[")[0] + "["
            extra_nets = module_nets(base, 64) + module_nets(name.rsplit(".", 1)[0] + ".", 1000)
        elif kind in ("clear", "preset"):
            fail(f"the {kind} of register {name} changes, which needs a reset tree edit")
        elif kind in ("gate", "mem"):
            instance, _, pin = name.rpartition("/")
            node = reference.points[reference_point]
            target = target_of(released_model, instance, pin)
            extra_nets = module_nets(instance.rsplit(".", 1)[0] + ".", 200)
        elif kind == "out":
            node = reference.points[reference_point]
            target = output_target(released_model, name)
        else:
            fail(f"no rectification for point {reference_point}")
        if target["inverted"]:
            node = ("not", node)
        label = re.sub(r"[^\w]", "_", released_point)
        reference_node = reference.points[reference_point]
        reference_care = reference_node[1] if reference_node[0] == "mux" else None
        reference_net = realize(node, target, label, care, extra_nets, reference_care)
        patch.rewires.append({"pin": f"{target['instance']}/{target['pin']}", "net": reference_net})
        patch.points.append((reference_point, f"{target['instance']}/{target['pin']} from {target['net']}"))

    # Only new registers that the patch reads take a spare flop
    def referenced():
        found = set()
        for item in patch.cells:
            found.update(v for v in item["pins"].values())
        for item in patch.rewires:
            found.add(item["net"])
        for item in patch.flops:
            found.update(v for v in item["pins"].values())
        return {value[4:] for value in found if value.startswith("new:")}

    while True:
        wanted = [identifier for identifier in sorted(pending) if identifier in referenced()]
        if not wanted:
            break
        for identifier in wanted:
            entry, next_state, care, extra_nets = pending.pop(identifier)
            patch.flops.append(entry)
            patch.points.append(("next:" + entry["register"], "new register"))
            reference_node = reference.points["next:" + entry["register"]]
            reference_care = reference_node[1] if reference_node[0] == "mux" else None
            entry["pins"]["D"] = realize(next_state, None, identifier, care, extra_nets, reference_care)
    for identifier, (entry, _, _, _) in sorted(pending.items()):
        patch.notes.append(f"register {entry['register']} of the reference feeds no changed point, "
                           f"so it takes no spare flop")

    # Flops numbered as handed over
    numbers = {entry["id"]: f"f{number}" for number, entry in enumerate(patch.flops, 1)}

    def renumbered(reference):
        if reference.startswith("new:f"):
            return "new:" + numbers[reference[4:]]
        return reference

    for entry in patch.flops:
        patch.flop_labels["next:" + entry["register"]] = entry["id"]
        entry["id"] = numbers[entry["id"]]
        entry["out"] = patch.net_name(entry["id"])
        entry["pins"] = {pin: renumbered(value) for pin, value in entry["pins"].items()}
    for item in patch.cells:
        item["pins"] = {pin: renumbered(value) for pin, value in item["pins"].items()}
    for item in patch.rewires:
        item["net"] = renumbered(item["net"])
    return patch


def data_pin(flop):
    expression = flop["next_state"]
    for pin in expression.inputs:
        if pin in ("D",):
            return pin
    fail("flop without a D pin")


FANOUT_LIMIT = 8


def pin_net_rank(model, cell, pin, used):
    """Nets that this patch already loads, or that have no free load, come last."""
    net = cell.inputs.get(pin)
    return (1 if net in used else 0, 1 if len(model.netlist.loads.get(net, ())) >= FANOUT_LIMIT else 0)


def pick_clock(released, chain, key, used):
    """A released register on the same gated clock, or on one with fewer gates whose enables the D logic takes.

    New flops are spread over leaf nets, since each leaf keeps one free load."""
    model = released.model
    prefix = key.rsplit(".", 1)[0] + "." if "." in key else ""
    best = None
    for other, k in model.flops.items():
        other_chain = released.chains["reg:" + other]
        if other_chain[:2] != chain[:2]:
            continue
        if not set(other_chain[2]) <= set(chain[2]):
            continue
        if list(other_chain[2]) != [g for g in chain[2] if g in other_chain[2]]:
            continue
        extra = [g for g in chain[2] if g not in other_chain[2]]
        cell = model.netlist.cells[k]
        rank = (len(extra),) + pin_net_rank(model, cell, cell.type.flop["clock"], used) \
            + (0 if other.startswith(prefix) else 1, other)
        if best is None or rank < best[0]:
            best = (rank, cell, extra)
    if best is None:
        fail(f"no released register shares the clock of new register {key} ({chain[0]})")
    cell = best[1]
    used.add(cell.inputs.get(cell.type.flop["clock"]))
    return cell.name, best[2]


def pick_reset(released, values, wanted, key, clock_as, used):
    if wanted == 0:
        return None
    model = released.model
    prefix = key.rsplit(".", 1)[0] + "." if "." in key else ""
    best = None
    for other, k in model.flops.items():
        if released.signature("clear:" + other, values) != wanted:
            continue
        cell = model.netlist.cells[k]
        rank = pin_net_rank(model, cell, "RESET_B", used) \
            + (0 if cell.name == clock_as else 1, 0 if other.startswith(prefix) else 1, other)
        if best is None or rank < best[0]:
            best = (rank, cell)
    if best is None:
        fail(f"no released register has the reset of new register {key}")
    used.add(best[1].inputs.get("RESET_B"))
    return best[1].name


# EDITS APPLIED TO THE RELEASED NETLIST

def apply_edits(netlist, edits, types):
    outputs = {}
    for group in ("cells", "flops"):
        for item in edits.get(group, []):
            identifier, net = item.get("id"), item.get("out")
            if not identifier or not net:
                fail(f"edits: an entry of {group} lacks its id or out")
            if identifier in outputs:
                fail(f"edits: id {identifier} appears twice")
            if net in netlist.driver or net in outputs.values():
                fail(f"edits: out net {net} already exists")
            outputs[identifier] = net

    def net_of(reference):
        kind, _, value = str(reference).partition(":")
        if kind == "net":
            if value not in netlist.driver:
                fail(f"edits: net {value} is not driven in the released netlist")
            return value
        if kind == "new":
            if value not in outputs:
                fail(f"edits: new:{value} names no patch cell or flop")
            return outputs[value]
        if kind == "const" and value in ("0", "1"):
            return f"1'b{value}"
        fail(f"edits: cannot read reference '{reference}'")

    def cell_of(instance):
        if instance not in netlist.by_name:
            fail(f"edits: instance {instance} is not in the released netlist")
        return netlist.cells[netlist.by_name[instance]]

    for retie in edits.get("reties", []):
        net = retie.get("net")
        source = netlist.driver.get(net)
        if source is None or source[0] == "port" or not netlist.cells[source[0]].type.tie:
            fail(f"edits: re-tied net {net} is not driven by a tie cell")
        if retie.get("value") not in (0, 1):
            fail(f"edits: re-tie of {net} has no value 0 or 1")
        for k, pin in netlist.loads.get(net, []):
            netlist.cells[k].inputs[pin] = f"1'b{retie['value']}"

    added = []
    for item in edits.get("cells", []):
        if item.get("kind") not in SPARE_KINDS:
            fail(f"edits: cell {item['id']} is of kind {item.get('kind')}, which no spare has")
        master, pins, output, _ = SPARE_KINDS[item["kind"]]
        if sorted(item.get("pins", {})) != sorted(pins):
            fail(f"edits: cell {item['id']} ({item['kind']}) needs pins {', '.join(pins)}")
        cell = Cell(f"{SPARE_PREFIX}eco_{item['id']}", types[master])
        cell.inputs = {pin: net_of(reference) for pin, reference in item["pins"].items()}
        cell.outputs = {output: item["out"]}
        added.append(cell)
    for item in edits.get("flops", []):
        register = item.get("register")
        if not register or register in netlist.by_name:
            fail(f"edits: flop {item['id']} has no new register name")
        clock_as = cell_of(item.get("clock_as"))
        if not clock_as.type.flop:
            fail(f"edits: clock_as {item.get('clock_as')} is not a flop")
        cell = Cell(register, types[SPARE_FLOP])
        pins = item.get("pins", {})
        if "D" not in pins:
            fail(f"edits: flop {item['id']} has no D")
        cell.inputs = {"D": net_of(pins["D"]), "SCD": "1'b0", "SCE": "1'b0",
                       "CLK": clock_as.inputs[clock_as.type.flop["clock"]]}
        if item.get("reset_as"):
            reset_as = cell_of(item["reset_as"])
            if "RESET_B" not in reset_as.inputs:
                fail(f"edits: reset_as {item['reset_as']} has no RESET_B")
            cell.inputs["RESET_B"] = reset_as.inputs["RESET_B"]
        elif "RESET_B" in pins:
            cell.inputs["RESET_B"] = net_of(pins["RESET_B"])
        else:
            fail(f"edits: flop {item['id']} has neither reset_as nor a RESET_B tie")
        cell.outputs = {"Q": item["out"]}
        added.append(cell)
    for cell in added:
        netlist.by_name[cell.name] = len(netlist.cells)
        netlist.cells.append(cell)
    for item in edits.get("rewires", []):
        instance, _, pin = str(item.get("pin")).rpartition("/")
        cell = cell_of(instance)
        if pin not in cell.inputs and pin not in cell.type.inputs:
            fail(f"edits: {instance} has no input pin {pin}")
        cell.inputs[pin] = net_of(item.get("net"))
    netlist.index()
    return netlist


def verify(edits, reference, released_path, types, correspondence, work_dir, seed, time_limit, log,
           only=None, label="patched"):
    patched = apply_edits(Netlist(released_path, types), edits, types)
    model = Model(patched, seed)
    model.rename = dict(correspondence["released_rename"])
    model.simulate()
    side = Side(model)
    pairs = list(correspondence["pairs"])
    new = [item.get("register") for item in edits.get("flops", [])]
    for key in new:
        if key not in correspondence["new"]:
            fail(f"flop register {key} is not a new register of the reference")
        if key not in model.flops:
            fail(f"new register {key} of the reference has no flop in the edits")
        chain = side.chains["reg:" + key]
        if chain[:2] != reference.chains["reg:" + key][:2]:
            fail(f"new register {key} is clocked from {chain[0]}, the reference from "
                 f"{reference.chains['reg:' + key][0]}")
        for field in FIELDS:
            pairs.append((f"{field}:{key}", f"{field}:{key}"))
    if only is not None:
        pairs = [pair for pair in pairs if pair[0] in only or pair[0].partition(":")[2] in new]
    problems = check_clocks(reference, side, correspondence["registers"])
    if problems:
        fail("the edits change a clock: " + "; ".join(problems[:3]))
    reference_values = variable_values(reference.model)
    patched_values = variable_values(model)
    differing = [pair for pair in pairs
                 if reference.signature(pair[0], reference_values) != side.signature(pair[1], patched_values)]
    verdict = prove(reference, side, pairs, work_dir, label, time_limit)
    verdict["points"] = len(pairs)
    verdict["simulation"] = differing
    log(f"patched netlist against the reference, {len(pairs)} points: {verdict['verdict']} "
        f"({verdict['seconds']:.0f} s), {len(differing)} points differ in simulation")
    if verdict["verdict"] == "EQUIVALENT" and differing:
        verdict["verdict"] = "NOT EQUIVALENT"
        verdict["detail"] = "simulation shows " + ", ".join(r for r, _ in differing[:4])
    return verdict


# MAIN

def analyse(reference_path, released_path, types, seed, work_dir, time_limit, log, notes):
    reference_netlist = Netlist(reference_path, types)
    released_netlist = Netlist(released_path, types)
    reference_model = Model(reference_netlist, seed)
    released_model = Model(released_netlist, seed)
    log(f"reference {len(reference_netlist.cells)} cells, released {len(released_netlist.cells)} cells")

    # Tie cells of the same name and the other kind
    reties = []
    for instance, k in sorted(released_model.ties.items()):
        if instance not in reference_model.ties:
            continue
        released_cell = released_netlist.cells[k]
        reference_cell = reference_netlist.cells[reference_model.ties[instance]]
        if released_cell.type.name != reference_cell.type.name:
            value = 1 if "tiehi" in reference_cell.type.name else 0
            for net in released_cell.outputs.values():
                reties.append({"net": net, "value": value})
                released_model.constants[net] = value
    reference_model.simulate()
    released_model.simulate()
    reference = Side(reference_model)
    released = Side(released_model)
    pairs, new, merged, orphans = match_registers(reference, released, notes)
    for key in orphans:
        notes.append(f"register {key} of the released netlist has no counterpart and is not compared")
    problems = check_clocks(reference, released, pairs)
    if problems:
        fail("clock structure differs, which a metal-only ECO cannot follow: " + "; ".join(problems[:3]))
    point_list = point_pairs(reference, released, pairs, merged)
    missing = [name for name in reference.points if name.partition(":")[0] not in FIELDS
               and name not in released.points]
    if missing:
        fail("points of the reference missing from the released netlist: " + ", ".join(missing[:5]))
    correspondence = {"pairs": point_list, "new": new, "registers": pairs,
                      "released_rename": dict(released_model.rename)}
    return reference, released, reties, correspondence


def reached_points(model, nets):
    netlist = model.netlist
    reached = set()
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.outputs:
            reached.add("out:" + net)
        for k, pin in netlist.loads.get(net, []):
            cell = netlist.cells[k]
            if cell.type.compiled and not cell.type.tie:
                stack.extend(cell.outputs.values())
            elif not cell.name.startswith(SPARE_PREFIX):
                reached.add(f"{cell.name}/{pin}")
    for name in netlist.alias:
        if netlist.resolve(name) in seen and name in netlist.outputs:
            reached.add("out:" + name)
    return sorted(reached), sorted(seen)


def write_report(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    sys.setrecursionlimit(20000)
    parser = argparse.ArgumentParser(description="Functional ECO patch on spare cells, from the released netlist.")
    parser.add_argument("released", help="released netlist (final.v)")
    parser.add_argument("reference", help="netlist synthesized from the patched RTL")
    parser.add_argument("out_dir")
    parser.add_argument("--eco", help="ECO name (default: the name of OUT_DIR)")
    parser.add_argument("--verify", metavar="EDITS", help="only prove a given edits.json")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--time-limit", type=int, default=1800, help="seconds for each ABC proof")
    arguments = parser.parse_args()

    out_dir = arguments.out_dir
    os.makedirs(out_dir, exist_ok=True)
    work_dir = os.path.join(out_dir, "eco_patch")
    os.makedirs(work_dir, exist_ok=True)
    eco = arguments.eco or os.path.basename(os.path.abspath(out_dir))
    report_path = os.path.join(out_dir, "verify_report.txt" if arguments.verify else "patch_report.txt")
    for stale in ([report_path] if arguments.verify else [report_path, os.path.join(out_dir, "edits.json")]):
        if os.path.exists(stale):
            os.remove(stale)
    started = time.time()
    messages = []
    notes = []

    def log(message):
        line = f"[{time.time() - started:6.0f} s] {message}"
        messages.append(line)
        print(line, flush=True)

    report = [f"ECO {eco}", f"released netlist   {arguments.released}",
              f"reference netlist  {arguments.reference}", ""]
    try:
        for path in (arguments.released, arguments.reference):
            if not os.path.isfile(path):
                fail(f"{path} does not exist")
        if shutil.which("yosys-abc") is None:
            fail("yosys-abc is not installed")
        types = library_types()
        reference, released, reties, correspondence = analyse(
            arguments.reference, arguments.released, types, arguments.seed, work_dir,
            arguments.time_limit, log, notes)

        if arguments.verify:
            with open(arguments.verify) as handle:
                edits = json.load(handle)
            verdict = verify(edits, reference, arguments.released, types, correspondence, work_dir,
                             arguments.seed, arguments.time_limit, log)
            report += ["PROOF", f"  {arguments.verify}: {verdict['verdict']} over {verdict['points']} points"
                       + (f" ({verdict['detail']})" if verdict["detail"] else "")]
            if verdict["verdict"] != "EQUIVALENT":
                fail(f"the edits do not give the reference: {verdict['verdict']} {verdict['detail']}")
            report.append("RESULT PASS")
            write_report(report_path, report)
            return 0

        changed, unchanged = find_changed(reference, released, correspondence["pairs"], work_dir,
                                          arguments.time_limit, log)
        log(f"{len(changed)} changed points, {len(correspondence['new'])} new registers, {len(reties)} re-ties")
        edits_path = os.path.join(work_dir, "edits.json")
        changed_points = {pair[0] for pair in changed}

        # Each point's patch is proved alone. The changed points are proved
        # together before the full proof, and a counterexample there joins the
        # patterns for another attempt.
        failures = {}
        banned = set()
        for attempt in range(1, 13):
            patch = build_patch(reference, released, changed, correspondence["new"], eco, work_dir, log, banned)
            patch.reties = reties
            with open(edits_path, "w") as handle:
                json.dump(patch.json(), handle, indent=2)
                handle.write("\n")
            with open(edits_path) as handle:
                edits = json.load(handle)
            verdict = verify(edits, reference, arguments.released, types, correspondence, work_dir,
                             arguments.seed, arguments.time_limit, log, only=changed_points, label="changed")
            if verdict["verdict"] == "EQUIVALENT":
                break
            if verdict["verdict"] != "NOT EQUIVALENT" or not verdict["counterexample"]:
                fail(f"proof of the patch is {verdict['verdict']}: {verdict['detail']}")
            log(f"attempt {attempt}: counterexample at {verdict['detail']}")
            for reference_point, released_point in verdict["failing"]:
                label = patch.flop_labels.get(reference_point) or re.sub(r"[^\w]", "_", released_point)
                failures[label] = failures.get(label, 0) + 1
                if failures[label] >= 3 or not patch.labels.get(label, "").startswith("resub"):
                    banned.add(label)
            PATTERNS.add(verdict["counterexample"])
            reference.model.simulate()
            released.model.simulate()
        else:
            fail("no patch survived its proof after 12 attempts")
        notes.extend(patch.notes)
        verdict = verify(edits, reference, arguments.released, types, correspondence, work_dir,
                         arguments.seed, arguments.time_limit, log)

        retie_pins, retie_nets = reached_points(released.model, [retie["net"] for retie in patch.reties])
        kinds = {}
        for cell in patch.cells:
            kinds[cell["kind"]] = kinds.get(cell["kind"], 0) + 1
        report.append("PATCH SIZE")
        report.append(f"  {'changed points':<18} {len(patch.points) + len(retie_pins):>4}")
        for kind in SPARE_KINDS:
            if kind in kinds:
                report.append(f"  {kind:<18} {kinds[kind]:>4}")
        report.append(f"  {'spare cells':<18} {len(patch.cells):>4}")
        report.append(f"  {'spare flops':<18} {len(patch.flops):>4}")
        report.append(f"  {'re-ties':<18} {len(patch.reties):>4}")
        report.append(f"  {'rewired pins':<18} {len(patch.rewires):>4}")
        report.append("")
        report.append("CHANGED POINTS")
        for point, where in patch.points:
            report.append(f"  {point:<48} {where}")
        for pin in retie_pins:
            report.append(f"  {pin:<48} re-tie")
        if not patch.points and not patch.reties:
            report.append("  none")
        report.append("")
        report.append("RE-TIES")
        for retie in patch.reties:
            netlist = released.model.netlist
            loads = [f"{netlist.cells[k].name}/{pin}" for k, pin in netlist.loads.get(retie["net"], [])]
            report.append(f"  {retie['net']} to {retie['value']}, loads {' '.join(loads) or 'none'}")
        if not patch.reties:
            report.append("  none")
        report.append("")
        report.append("SPARE FLOPS")
        for flop in patch.flops:
            report.append(f"  {flop['id']}  {flop['register']}  D={flop['pins']['D']}  clock_as {flop['clock_as']}"
                          f"  reset_as {flop['reset_as']}")
        if not patch.flops:
            report.append("  none")
        report.append("")
        report.append("SPARE CELLS")
        for cell in patch.cells:
            pins = " ".join(f"{pin}={value}" for pin, value in cell["pins"].items())
            report.append(f"  {cell['id']}  {cell['kind']:<6} {pins}  out {cell['out']}")
        if not patch.cells:
            report.append("  none")
        report.append("")
        report.append("REWIRED PINS")
        for rewire in patch.rewires:
            report.append(f"  {rewire['pin']} to {rewire['net']}")
        if not patch.rewires:
            report.append("  none")
        report.append("")
        report.append("NETS WHOSE FUNCTION CHANGES")
        changed_nets = list(retie_nets)
        changed_nets += [cell["out"] for cell in patch.cells] + [flop["out"] for flop in patch.flops]
        for rewire in patch.rewires:
            instance, _, pin = rewire["pin"].rpartition("/")
            cell = released.model.netlist.cells[released.model.netlist.by_name[instance]]
            changed_nets += [f"{net} (behind {rewire['pin']})" for net in cell.outputs.values()]
        for net in changed_nets:
            report.append(f"  {net}")
        report.append("")
        report.append("NOTES")
        for note in notes or ["none"]:
            report.append(f"  {note}")
        report.append("")
        report.append("PROOF")
        report.append(f"  released against reference, unchanged points: {unchanged['verdict']}"
                      f" ({unchanged['seconds']:.0f} s)")
        report.append(f"  patched against reference, {verdict['points']} points: {verdict['verdict']}"
                      f" ({verdict['seconds']:.0f} s)" + (f", {verdict['detail']}" if verdict["detail"] else ""))
        if verdict["verdict"] != "EQUIVALENT":
            report.append("RESULT FAIL")
            write_report(report_path, report)
            fail(f"the patch does not give the reference: {verdict['verdict']} {verdict['detail']}")
        report.append("RESULT PASS")
        write_report(report_path, report)
        shutil.copyfile(edits_path, os.path.join(out_dir, "edits.json"))
        return 0
    except (EcoError, OSError, KeyError, ValueError, subprocess.SubprocessError) as error:
        report.append(f"FAIL {type(error).__name__}: {error}" if not isinstance(error, EcoError) else f"FAIL {error}")
        write_report(report_path, report + [""] + messages)
        print(f"eco_patch: FAIL: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
