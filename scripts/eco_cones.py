#!/usr/bin/env python3
# ============================================================================
# eco_cones.py
# Functional ECO patch from changed register cones
# ============================================================================

import argparse
import gzip
import hashlib
import json
import re
import sys
import time
from collections import Counter


class EcoError(Exception):
    pass


def fail(message):
    raise EcoError(message)


# ----------------------------------------------------------------------------
# Boolean expressions of Liberty
# ----------------------------------------------------------------------------

EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]\.]*)|([01])|(.))")


class Expression:
    """Parsed function attribute, held as a small tree of tuples"""

    def __init__(self, text):
        self.text = text
        self.tokens = []
        for match in EXPRESSION_TOKEN.finditer(text.strip()):
            name, constant, symbol = match.groups()
            if name:
                self.tokens.append(("name", name))
            elif constant:
                self.tokens.append(("const", int(constant)))
            elif symbol and not symbol.isspace():
                self.tokens.append(("op", symbol))
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            fail(f"cannot parse Liberty function '{text}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_and()
        while self.peek() in (("op", "+"), ("op", "|")):
            self.take()
            node = ("or", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_xor()
        while True:
            kind, value = self.peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                self.take()
                node = ("and", node, self.parse_xor())
            elif kind in ("name", "const") or (kind, value) in (("op", "("), ("op", "!")):
                node = ("and", node, self.parse_xor())
            else:
                return node

    def parse_xor(self):
        node = self.parse_unary()
        while self.peek() == ("op", "^"):
            self.take()
            node = ("xor", node, self.parse_unary())
        return node

    def parse_unary(self):
        kind, value = self.take()
        if (kind, value) == ("op", "!"):
            node = ("not", self.parse_unary())
        elif (kind, value) == ("op", "("):
            node = self.parse_or()
            if self.take() != ("op", ")"):
                fail(f"unbalanced parenthesis in Liberty function '{self.text}'")
        elif kind == "name":
            node = ("var", value)
        elif kind == "const":
            node = ("const", value)
        else:
            fail(f"cannot parse Liberty function '{self.text}'")
        while self.peek() == ("op", "'"):
            self.take()
            node = ("not", node)
        return node

    def variables(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "var":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.variables(child) for child in node[1:]))

    def python(self, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "var":
            return f"v[{node[1]!r}]"
        if kind == "const":
            return "-1" if node[1] else "0"
        if kind == "not":
            return f"~{self.python(node[1])}"
        operator = {"and": "&", "or": "|", "xor": "^"}[kind]
        return f"({self.python(node[1])} {operator} {self.python(node[2])})"


def compile_expression(expression, inputs):
    """A function of positional words, one a listed input"""
    unknown = expression.variables() - set(inputs)
    if unknown:
        fail(f"Liberty function '{expression.text}' reads {sorted(unknown)}, not inputs {inputs}")
    body = expression.python()
    for index, name in enumerate(inputs):
        body = body.replace(f"v[{name!r}]", f"a{index}")
    arguments = ", ".join(f"a{index}" for index in range(len(inputs)))
    return eval(f"lambda {arguments}: {body}")


def truth_table(expression, inputs):
    """Integer truth table over the listed inputs, for comparing cell classes"""
    if expression is None:
        return None
    rows = 1 << len(inputs)
    words = []
    for bit in range(len(inputs)):
        words.append(sum(1 << row for row in range(rows) if row >> bit & 1))
    return compile_expression(expression, inputs)(*words) & ((1 << rows) - 1)


def cofactors(table, count, index):
    rows = range(1 << count)
    low = [table >> row & 1 for row in rows if not row >> index & 1]
    high = [table >> row & 1 for row in rows if row >> index & 1]
    return low, high


def positive_inputs(table, count):
    result = 0
    for index in range(count):
        low, high = cofactors(table, count, index)
        if low != high and all(a <= b for a, b in zip(low, high)):
            result += 1
    return result


def negative_inputs(table, count):
    result = 0
    for index in range(count):
        low, high = cofactors(table, count, index)
        if low != high and all(a >= b for a, b in zip(low, high)):
            result += 1
    return result


# ----------------------------------------------------------------------------
# Liberty cells
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r"""
      (?P<comment>/\*.*?\*/)
    | (?P<group>(?P<group_name>\w+)\s*\((?P<group_args>[^)]*)\)\s*\{)
    | (?P<close>\})
    | (?P<simple>(?P<attribute>\w+)\s*:\s*(?P<value>"[^"]*"|[^;"\n]*?)\s*;)
    | (?P<complex>\w+\s*\((?:[^()"]|"[^"]*")*\)\s*;)
""", re.S | re.X)


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.kind = "comb"
        self.sequential = {}
        self.clock_gating = None
        self.statetable = None
        self.inverted = False
        self.state_outputs = {}
        self.class_key = None
        self.clock_pins = set()

    def finish(self):
        self.inputs = [pin for pin, attributes in self.pins.items() if attributes.get("direction") == "input"]
        self.outputs = [pin for pin, attributes in self.pins.items() if attributes.get("direction") == "output"]
        for pin, attributes in self.pins.items():
            if attributes.get("direction") not in ("input", "output", "internal"):
                fail(f"cell {self.name} pin {pin} has direction {attributes.get('direction')}")
        if self.sequential or self.statetable or self.clock_gating:
            self.finish_sequential()
        else:
            self.finish_combinational()

    def finish_combinational(self):
        for pin in self.outputs:
            text = self.pins[pin].get("function")
            if text is None:
                fail(f"combinational cell {self.name} has no function on output {pin}")
            if "three_state" in self.pins[pin]:
                fail(f"cell {self.name} has a tri-state output {pin}, which is not supported")
            self.functions[pin] = compile_expression(Expression(text), self.inputs)

    def finish_sequential(self):
        kinds = [kind for kind in self.sequential if kind in ("ff", "latch")]
        if len(kinds) == 1 and not self.statetable and not self.clock_gating:
            self.finish_storage(kinds[0])
        else:
            self.kind = "table"
            self.class_key = ("table", self.clock_gating, tuple(self.inputs), tuple(self.outputs),
                              self.statetable)
            for pin, attributes in self.pins.items():
                if attributes.get("clock_gate_clock_pin") == "true":
                    self.clock_pins.add(pin)

    def finish_storage(self, kind):
        self.kind = "flop" if kind == "ff" else "latch"
        state, attributes = self.sequential[kind]
        names = [name.strip().strip('"') for name in state.split(",")]
        if len(names) != 2:
            fail(f"cell {self.name} has {kind} ({state}), expected two state variables")
        data_key = "next_state" if kind == "ff" else "data_in"
        clock_key = "clocked_on" if kind == "ff" else "enable"
        if data_key not in attributes or clock_key not in attributes:
            fail(f"cell {self.name} has no {data_key} or {clock_key}")
        data = Expression(attributes[data_key])
        clock = Expression(attributes[clock_key])
        self.clock_pins = clock.variables()

        # Registers are compared by the value they took from D, so a stored
        # complement (next_state "!D", or an inverting scan mux in sum-of-products
        # form) flips the state and swaps clear and preset.
        clear = Expression(attributes["clear"]) if "clear" in attributes else None
        preset = Expression(attributes["preset"]) if "preset" in attributes else None
        data_table = truth_table(data, self.inputs)
        self.inverted = negative_inputs(data_table, len(self.inputs)) > positive_inputs(data_table, len(self.inputs))
        if self.inverted:
            data_table ^= (1 << (1 << len(self.inputs))) - 1
            clear, preset = preset, clear
        if "clear_preset_var1" in attributes and clear is not None and preset is not None:
            both = attributes["clear_preset_var1"].strip('"')
        else:
            both = None
        self.class_key = (self.kind, tuple(self.inputs), data_table,
                          truth_table(clock, self.inputs), truth_table(clear, self.inputs),
                          truth_table(preset, self.inputs), both)
        for pin in self.outputs:
            text = self.pins[pin].get("function") or self.pins[pin].get("state_function")
            if text is None:
                fail(f"sequential cell {self.name} has no function on output {pin}")
            self.state_outputs[pin] = compile_expression(Expression(text), names)


class Library:
    def __init__(self, paths, wanted):
        self.cells = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                self.read(handle.read(), wanted, path)
        missing = sorted(set(wanted) - set(self.cells))
        if missing:
            fail(f"no Liberty cell for {len(missing)} master(s), such as {', '.join(missing[:5])}")

    def read(self, text, wanted, path):
        stack = []
        cell = None
        pin = None
        skip_depth = None
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group("group"):
                name = match.group("group_name")
                args = match.group("group_args").strip().strip('"')
                stack.append(name)
                depth = len(stack)
                if skip_depth is not None:
                    continue
                if name == "cell" and depth == 2:
                    cell = Cell(args) if args in wanted and args not in self.cells else None
                    if cell is None:
                        skip_depth = depth
                elif cell is None:
                    continue
                elif depth == 3 and name == "pin":
                    pin = cell.pins.setdefault(args, {})
                elif depth == 3 and name in ("ff", "latch"):
                    cell.sequential[name] = (args, {})
                elif depth == 3 and name == "statetable":
                    cell.statetable = args
                elif depth == 3 and name in ("bus", "bundle", "ff_bank", "latch_bank"):
                    fail(f"{path}: cell {cell.name} has a {name}, which is not supported")
                elif depth == 3:
                    skip_depth = depth
                elif depth > 3 and stack[2] == "pin":
                    skip_depth = depth
            elif match.group("close"):
                if not stack:
                    fail(f"{path}: unbalanced braces")
                depth = len(stack)
                stack.pop()
                if skip_depth is not None:
                    if depth == skip_depth:
                        skip_depth = None
                    continue
                if depth == 2 and cell is not None:
                    cell.finish()
                    self.cells[cell.name] = cell
                    cell = None
                elif depth == 3:
                    pin = None
            elif match.group("simple") and cell is not None and skip_depth is None:
                attribute = match.group("attribute")
                value = match.group("value").strip().strip('"')
                depth = len(stack)
                if depth == 2 and attribute == "clock_gating_integrated_cell":
                    cell.clock_gating = value
                elif depth == 3 and stack[2] == "pin" and pin is not None:
                    pin[attribute] = value
                elif depth == 3 and stack[2] in ("ff", "latch"):
                    cell.sequential[stack[2]][1][attribute] = value
        if stack:
            fail(f"{path}: unbalanced braces at end of file")


# ----------------------------------------------------------------------------
# Verilog netlists
# ----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"""
      (?P<space>\s+)
    | (?P<comment>//[^\n]*|/\*.*?\*/)
    | (?P<escaped>\\\S+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<number>\d*'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
    | (?P<symbol>[()\[\]{}.,;:=#])
    | (?P<other>.)
""", re.S | re.X)

CONSTANTS = {"1'b0": 0, "1'b1": 1}
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self):
        self.module = None
        self.port_order = []
        self.ports = {}
        self.wires = {}
        self.instances = {}
        self.assigns = []
        self.source = None

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def input_bits(self):
        return [bit for name in self.port_order if self.ports[name][0] == "input" for bit in self.port_bits(name)]

    def output_bits(self):
        return [bit for name in self.port_order if self.ports[name][0] == "output" for bit in self.port_bits(name)]

    def vectors(self):
        named = {name: width for name, (direction, width) in self.ports.items() if width is not None}
        named.update({name: width for name, width in self.wires.items() if width is not None})
        return named

    def copy(self):
        other = Netlist()
        other.module = self.module
        other.port_order = list(self.port_order)
        other.ports = dict(self.ports)
        other.wires = dict(self.wires)
        other.instances = {name: Instance(name, instance.master, dict(instance.pins))
                           for name, instance in self.instances.items()}
        other.assigns = list(self.assigns)
        other.source = self.source
        return other


class VerilogReader:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            text = handle.read()
        self.tokens = []
        for match in VERILOG_TOKEN.finditer(text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "other":
                fail(f"{path}: unexpected character {match.group()!r}")
            value = match.group()
            if kind == "escaped":
                kind, value = "name", value[1:]
            self.tokens.append((kind, value))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self, value=None):
        token = self.peek()
        if token[0] is None:
            fail(f"{self.path}: unexpected end of file")
        if value is not None and token[1] != value:
            fail(f"{self.path}: expected '{value}', found '{token[1]}' near token {self.position}")
        self.position += 1
        return token

    def name(self):
        kind, value = self.take()
        if kind != "name":
            fail(f"{self.path}: expected a name, found '{value}'")
        return value

    def number(self):
        kind, value = self.take()
        if kind != "number" or not value.isdigit():
            fail(f"{self.path}: expected a bit index, found '{value}'")
        return int(value)

    def read(self):
        netlist = Netlist()
        netlist.source = self.path
        self.take("module")
        netlist.module = self.name()
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] in ("input", "output", "inout"):
                fail(f"{self.path}: ANSI port declarations are not supported")
            netlist.port_order.append(self.name())
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            keyword = self.peek()[1]
            if keyword == "endmodule":
                self.take()
                break
            if keyword in ("input", "output", "inout"):
                self.declaration(netlist, keyword)
            elif keyword == "wire":
                self.declaration(netlist, keyword)
            elif keyword == "assign":
                self.take()
                left = self.net_reference()
                self.take("=")
                right = self.net_reference()
                self.take(";")
                netlist.assigns.append((left, right))
            elif keyword in KEYWORDS:
                fail(f"{self.path}: '{keyword}' is not supported in a flat netlist")
            else:
                self.instance(netlist)
        if self.peek()[0] is not None:
            fail(f"{self.path}: only one module is supported")
        undeclared = [name for name in netlist.port_order if name not in netlist.ports]
        if undeclared:
            fail(f"{self.path}: ports without a declaration: {undeclared[:5]}")
        collisions = [bit for name, width in netlist.vectors().items() for bit in
                      (netlist.port_bits(name) if name in netlist.ports else [])
                      if bit in netlist.wires]
        if collisions:
            fail(f"{self.path}: escaped wire names equal to port bits: {collisions[:5]}")
        return netlist

    def declaration(self, netlist, keyword):
        self.take()
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.name()
            if keyword == "wire":
                if name not in netlist.ports:
                    netlist.wires[name] = width
            else:
                if name in netlist.ports:
                    fail(f"{self.path}: port {name} declared twice")
                netlist.ports[name] = (keyword, width)
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def net_reference(self):
        kind, value = self.peek()
        if kind == "number":
            self.take()
            if value not in CONSTANTS:
                fail(f"{self.path}: constant {value} is not a single bit")
            return value
        if value == "{":
            fail(f"{self.path}: concatenations are not supported")
        name = self.name()
        if self.peek()[1] == "[":
            self.take("[")
            bit = self.number()
            self.take("]")
            return f"{name}[{bit}]"
        return name

    def instance(self, netlist):
        master = self.name()
        if self.peek()[1] == "#":
            fail(f"{self.path}: parameters on instance of {master} are not supported")
        name = self.name()
        if name in netlist.instances:
            fail(f"{self.path}: instance {name} appears twice")
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            if self.peek()[1] != ")":
                if pin in pins:
                    fail(f"{self.path}: pin {pin} of {name} connected twice")
                pins[pin] = self.net_reference()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        netlist.instances[name] = Instance(name, master, pins)


def verilog_name(name):
    return name if SIMPLE_NAME.match(name) and name not in KEYWORDS else f"\\{name} "


def write_verilog(netlist, path, header):
    vectors = netlist.vectors()
    vector_bits = set()
    for name, width in vectors.items():
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        vector_bits.update(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))

    def reference(net):
        if net in CONSTANTS or net in vector_bits:
            base, bracket, rest = net.rpartition("[")
            return net if net in CONSTANTS else f"{verilog_name(base)}[{rest}"
        return verilog_name(net)

    lines = [f"// {header}"]
    lines.append(f"module {verilog_name(netlist.module)}({', '.join(verilog_name(p) for p in netlist.port_order)});")
    for name in netlist.port_order:
        direction, width = netlist.ports[name]
        bits = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  {direction} {bits}{verilog_name(name)};")
    for name, width in netlist.wires.items():
        bits = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  wire {bits}{verilog_name(name)};")
    for left, right in netlist.assigns:
        lines.append(f"  assign {reference(left)} = {reference(right)};")
    for instance in netlist.instances.values():
        lines.append(f"  {instance.master} {verilog_name(instance.name)} (")
        pins = [f"    .{pin}({reference(net)})" for pin, net in instance.pins.items()]
        lines.append(",\n".join(pins))
        lines.append("  );")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Design:
    """A netlist bound to its cells: drivers, loads and evaluation order"""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = {}
        self.sequential = []
        self.combinational = []
        for bit in netlist.input_bits():
            self.drive(bit, ("port", bit, None))
        for constant in CONSTANTS:
            self.driver[constant] = ("const", constant, None)
        for instance in netlist.instances.values():
            cell = library.cells.get(instance.master)
            if cell is None:
                fail(f"{netlist.source}: unknown cell {instance.master} (instance {instance.name})")
            for pin, net in instance.pins.items():
                if pin in cell.outputs:
                    if net in CONSTANTS:
                        fail(f"{netlist.source}: output {instance.name}/{pin} is tied to a constant")
                    self.drive(net, ("cell", instance.name, pin))
                elif pin in cell.inputs:
                    self.loads.setdefault(net, []).append((instance.name, pin))
                else:
                    fail(f"{netlist.source}: cell {instance.master} has no pin {pin} (instance {instance.name})")
            missing = [pin for pin in cell.inputs if pin not in instance.pins]
            if missing:
                fail(f"{netlist.source}: input pin(s) {missing} of {instance.name} are unconnected")
            (self.combinational if cell.kind == "comb" else self.sequential).append(instance.name)
        for left, right in netlist.assigns:
            self.drive(left, ("assign", right, None))
            self.loads.setdefault(right, []).append(("assign", left))
        for bit in netlist.output_bits():
            self.loads.setdefault(bit, []).append(("port", bit))
        undriven = [net for net in self.loads if net not in self.driver]
        if undriven:
            fail(f"{netlist.source}: {len(undriven)} net(s) read but never driven, such as {undriven[:5]}")

    def drive(self, net, source):
        if net in self.driver:
            first = self.driver[net]
            fail(f"{self.netlist.source}: net {net} has two drivers, {first[1]}/{first[2]} and {source[1]}/{source[2]}")
        self.driver[net] = source

    def cell(self, name):
        return self.library.cells[self.netlist.instances[name].master]

    def order(self):
        """Combinational instances and assigns in evaluation order (Kahn)"""
        nodes = [("cell", name) for name in self.combinational] + \
                [("assign", left) for left, right in self.netlist.assigns]
        waiting = {}
        ready = []
        for node in nodes:
            if node[0] == "cell":
                instance = self.netlist.instances[node[1]]
                inputs = [instance.pins[pin] for pin in self.cell(node[1]).inputs]
            else:
                inputs = [self.driver[node[1]][1]]
            count = sum(1 for net in inputs if self.driver[net][0] in ("cell", "assign")
                        and (self.driver[net][0] == "assign" or self.cell(self.driver[net][1]).kind == "comb"))
            waiting[node] = count
            if count == 0:
                ready.append(node)
        result = []
        while ready:
            node = ready.pop()
            result.append(node)
            if node[0] == "cell":
                instance = self.netlist.instances[node[1]]
                outputs = [instance.pins[pin] for pin in self.cell(node[1]).outputs if pin in instance.pins]
            else:
                outputs = [node[1]]
            for net in outputs:
                for load in self.loads.get(net, []):
                    if load[0] == "port":
                        continue
                    target = ("assign", load[1]) if load[0] == "assign" else ("cell", load[0])
                    if target in waiting and (target[0] == "assign" or self.cell(target[1]).kind == "comb"):
                        waiting[target] -= 1
                        if waiting[target] == 0:
                            ready.append(target)
        if len(result) != len(nodes):
            stuck = [node[1] for node in nodes if waiting[node] > 0][:5]
            fail(f"{self.netlist.source}: combinational loop through {stuck}")
        return result


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------

class Stimulus:
    """Random words keyed by leaf name, so that both netlists see the same values"""

    def __init__(self, words, seed):
        self.words = words
        self.bits = 64 * words
        self.mask = (1 << self.bits) - 1
        self.seed = seed

        # Half of the words are uniform, the rest biased towards 0 or 1 at
        # 1/4 and 1/8, which exercises wide AND and OR decodes more often.
        groups = [0] * (words // 2) + [1, 2, 3, 4] * (words // 8)
        groups += [0] * (words - len(groups))
        self.group_masks = []
        for group in range(5):
            word_mask = 0
            for index, word_group in enumerate(groups):
                if word_group == group:
                    word_mask |= ((1 << 64) - 1) << (64 * index)
            self.group_masks.append(word_mask)

    def value(self, key):
        length = self.bits // 8
        digest = hashlib.shake_256(f"{self.seed}:{key}".encode()).digest(3 * length)
        a = int.from_bytes(digest[:length], "little")
        b = int.from_bytes(digest[length:2 * length], "little")
        c = int.from_bytes(digest[2 * length:], "little")
        half, quarter, three_quarters, eighth, seven_eighths = self.group_masks
        return (a & half) | (a & b & quarter) | ((a | b) & three_quarters) | \
               (a & b & c & eighth) | ((a | b | c) & seven_eighths)


class Signatures:
    """Values of every net under one stimulus, and the points that registers compare"""

    def __init__(self, design, stimulus):
        self.design = design
        self.stimulus = stimulus
        self.value = {"1'b0": 0, "1'b1": -1}
        self.level = {"1'b0": 0, "1'b1": 0}
        netlist = design.netlist
        for bit in netlist.input_bits():
            self.value[bit] = stimulus.value(f"port:{bit}")
            self.level[bit] = 0
        for name in design.sequential:
            instance = netlist.instances[name]
            cell = design.cell(name)
            if cell.kind == "table":
                for pin in cell.outputs:
                    if pin in instance.pins:
                        self.value[instance.pins[pin]] = stimulus.value(f"out:{name}/{pin}")
                        self.level[instance.pins[pin]] = 0
                continue
            taken = stimulus.value(f"reg:{name}")
            first = ~taken if cell.inverted else taken
            for pin, function in cell.state_outputs.items():
                if pin in instance.pins:
                    self.value[instance.pins[pin]] = function(first, ~first)
                    self.level[instance.pins[pin]] = 0
        for kind, name in design.order():
            if kind == "assign":
                source = design.driver[name][1]
                self.value[name] = self.value[source]
                self.level[name] = self.level[source]
                continue
            instance = netlist.instances[name]
            cell = design.cell(name)
            arguments = [self.value[instance.pins[pin]] for pin in cell.inputs]
            level = 1 + max((self.level[instance.pins[pin]] for pin in cell.inputs), default=0)
            for pin in cell.outputs:
                net = instance.pins.get(pin)
                if net is not None:
                    self.value[net] = cell.functions[pin](*arguments)
                    self.level[net] = level

    def signature(self, net):
        return self.value[net] & self.stimulus.mask

    def points(self, name):
        instance = self.design.netlist.instances[name]
        cell = self.design.cell(name)
        return {pin: self.signature(instance.pins[pin]) for pin in cell.inputs}


def compare(release, patched):
    """Registers and output ports whose signatures differ between two designs"""
    release_registers = set(release.design.sequential)
    patched_registers = set(patched.design.sequential)
    new = sorted(patched_registers - release_registers)
    lost = sorted(release_registers - patched_registers)
    changed = {}
    for name in sorted(release_registers & patched_registers):
        release_cell = release.design.cell(name)
        patched_cell = patched.design.cell(name)
        if release_cell.class_key != patched_cell.class_key:
            fail(f"register {name} is {release_cell.name} in the release and {patched_cell.name} in the "
                 f"patched netlist, whose functions differ; a patch can only reconnect its pins")
        release_points = release.points(name)
        patched_points = patched.points(name)
        pins = [pin for pin in release_points if release_points[pin] != patched_points[pin]]
        if pins:
            changed[name] = pins
    release_outputs = release.design.netlist.output_bits()
    patched_outputs = set(patched.design.netlist.output_bits())
    if set(release_outputs) != patched_outputs:
        fail("the release and patched netlists have different output ports")
    release_inputs = set(release.design.netlist.input_bits())
    new_inputs = [bit for bit in patched.design.netlist.input_bits() if bit not in release_inputs]
    outputs = [bit for bit in release_outputs if release.signature(bit) != patched.signature(bit)]
    return {"changed": changed, "new": new, "lost": lost, "outputs": outputs, "new_inputs": new_inputs,
            "unchanged": len(release_registers & patched_registers) - len(changed),
            "output_count": len(release_outputs)}


# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------

def sweep(design, released_nets):
    """Combinational instances left without loads once the given nets lost theirs"""
    netlist = design.netlist
    load_count = {net: len(loads) for net, loads in design.loads.items()}
    dead = set()
    work = list(released_nets)
    while work:
        net = work.pop()
        if load_count.get(net, 0) > 0:
            continue
        source = design.driver.get(net)
        if source is None or source[0] != "cell" or source[1] in dead:
            continue
        name = source[1]
        cell = design.cell(name)
        if cell.kind != "comb":
            continue
        instance = netlist.instances[name]
        if any(load_count.get(instance.pins[pin], 0) > 0 for pin in cell.outputs if pin in instance.pins):
            continue
        dead.add(name)
        for pin in cell.inputs:
            input_net = instance.pins[pin]
            load_count[input_net] -= 1
            work.append(input_net)
    return dead


# ----------------------------------------------------------------------------
# Patch from the patched netlist's cones
# ----------------------------------------------------------------------------

GATE_TABLES = {"and": (2, 0b1000), "or": (2, 0b1110), "inv": (1, 0b01)}


def gate_masters(design):
    """The patched netlist's most used master for each gate that a term needs"""
    usage = Counter(instance.master for instance in design.netlist.instances.values())
    found = {}
    for function, (count, table) in GATE_TABLES.items():
        candidates = []
        for master, uses in usage.items():
            cell = design.library.cells[master]
            if cell.kind != "comb" or len(cell.inputs) != count or len(cell.outputs) != 1:
                continue
            values = (0b1100, 0b1010)[:count] if count == 2 else (0b10,)
            if cell.functions[cell.outputs[0]](*values) & ((1 << (1 << count)) - 1) == table:
                candidates.append((-uses, master))
        if not candidates:
            fail(f"the patched netlist uses no {function} gate that a term could take")
        master = min(candidates)[1]
        cell = design.library.cells[master]
        found[function] = (master, list(cell.inputs), cell.outputs[0])
    return found


class PatchBuilder:
    def __init__(self, release, patched, comparison, minimum_ones, reuse_gates, rectify):
        self.release = release
        self.patched = patched
        self.comparison = comparison
        self.minimum_ones = minimum_ones
        self.rectify = rectify
        self.terms = []
        self.term_cache = {}
        self.rectified = {}
        self.masters = gate_masters(patched.design) if rectify else {}
        self.new_registers = set(comparison["new"])
        self.references = {}
        self.copies = {}
        self.copy_order = []
        self.copy_outputs = {}
        self.register_outputs = {}
        self.net_count = 0
        self.reused = Counter()
        self.constant_copies = 0

        # Release gates that die if no reuse holds them
        released = []
        for name, pins in comparison["changed"].items():
            instance = release.design.netlist.instances[name]
            released.extend(instance.pins[pin] for pin in pins)
        pruned = release.design.netlist.copy()
        for name, pins in comparison["changed"].items():
            for pin in pins:
                pruned.instances[name].pins[pin] = "1'b0"
        self.doomed = sweep(Design(pruned, release.design.library), released)

        self.index = {}
        for net, source in release.design.driver.items():
            if source[0] == "const" or net not in release.value:
                continue
            signature = release.signature(net)
            if not self.distinct(signature):
                continue
            candidate = (self.rank(source), release.level[net], net)
            if candidate[0] > 1 and not reuse_gates:
                continue
            best = self.index.get(signature)
            if best is None or candidate < best:
                self.index[signature] = candidate

    def distinct(self, signature):
        ones = signature.bit_count()
        return self.minimum_ones <= ones <= self.release.stimulus.bits - self.minimum_ones

    def rank(self, source):
        kind, name, pin = source
        if kind == "port":
            return 1
        if kind == "assign":
            return 9
        cell = self.release.design.cell(name)
        if cell.kind != "comb":
            return 0
        return 3 if name in self.doomed else 2

    def new_net(self):
        self.net_count += 1
        return f"eco_net_{self.net_count}"

    def release_reference(self, net):
        kind, name, pin = self.release.design.driver[net]
        if kind == "port":
            return {"port": name}
        if kind == "assign":
            fail(f"release net {net} is driven by an assign and cannot be named by its driver")
        return {"driver": [name, pin]}

    def lookup(self, net):
        signature = self.patched.signature(net)
        if not self.distinct(signature):
            return None
        candidate = self.index.get(signature)
        if candidate is None:
            return None
        self.reused[("register", "port", "live gate", "swept gate")[candidate[0]]] += 1
        return self.release_reference(candidate[2])

    def leaf(self, net):
        """Reference for a patched net that needs no copied gate, or None"""
        source = self.patched.design.driver[net]
        kind, name, pin = source
        if kind == "const":
            return {"const": CONSTANTS[name]}
        if kind == "cell" and name in self.new_registers:
            key = (name, pin)
            if key not in self.register_outputs:
                self.register_outputs[key] = self.new_net()
            return {"new": self.register_outputs[key]}
        if kind == "assign":
            return None
        cell = self.patched.design.cell(name) if kind == "cell" else None
        if kind == "cell" and cell.kind == "comb" and not cell.inputs:
            return {"const": 1 if self.patched.signature(net) else 0}
        found = self.lookup(net)
        if found is not None:
            return found
        if kind == "port":
            if name not in self.release.design.driver or self.release.design.driver[name][0] != "port":
                fail(f"cone leaf: input port {name} does not exist in the release netlist")
            self.reused["port"] += 1
            return {"port": name}
        if cell.kind != "comb":
            release_instance = self.release.design.netlist.instances.get(name)
            if release_instance is None:
                fail(f"cone leaf: register {name} does not exist in the release netlist")
            release_net = release_instance.pins.get(pin)
            if release_net is None:
                fail(f"cone leaf: {name}/{pin} does not exist in the release netlist "
                     f"(release master {release_instance.master}) and no release net has its signature")
            if self.release.signature(release_net) != self.patched.signature(net):
                fail(f"cone leaf: {name}/{pin} differs between the netlists")
            self.reused["register"] += 1
            return {"driver": [name, pin]}
        return None

    def resolve(self, start):
        """Reference for a patched net, copying its cone down to reusable nets"""
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.references:
                stack.pop()
                continue
            found = self.leaf(net)
            if found is not None:
                self.references[net] = found
                stack.pop()
                continue
            kind, name, pin = self.patched.design.driver[net]
            if kind == "assign":
                if name in self.references:
                    self.references[net] = self.references[name]
                    stack.pop()
                else:
                    stack.append(name)
                continue
            instance = self.patched.design.netlist.instances[name]
            cell = self.patched.design.cell(name)
            pending = [instance.pins[input_pin] for input_pin in cell.inputs
                       if instance.pins[input_pin] not in self.references]
            if pending:
                stack.extend(pending)
                continue
            if name not in self.copies:
                self.copies[name] = f"eco_{len(self.copies) + 1}"
                self.copy_order.append(name)
                self.copy_outputs[name] = {}
                if not self.distinct(self.patched.signature(net)):
                    self.constant_copies += 1
            outputs = self.copy_outputs[name]
            if pin not in outputs:
                outputs[pin] = self.new_net()
            self.references[net] = {"new": outputs[pin]}
            stack.pop()
        return self.references[start]

    def cone_costs(self, start, limit=64):
        """Nets of a patched net's fan-in cone, each with the gates that copying it takes"""
        design = self.patched.design
        order = []
        seen = set()
        stack = [start]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            kind, name, pin = design.driver[net]
            if kind == "const":
                continue
            order.append(net)
            if kind == "assign":
                stack.append(name)
            elif kind == "cell" and design.cell(name).kind == "comb":
                instance = design.netlist.instances[name]
                stack.extend(instance.pins[input_pin] for input_pin in design.cell(name).inputs)
        costs = {}
        for net in order:
            cells = set()
            stack = [net]
            while stack and len(cells) <= limit:
                current = stack.pop()
                kind, name, pin = design.driver[current]
                if kind == "assign":
                    stack.append(name)
                elif kind == "cell" and design.cell(name).kind == "comb" and design.cell(name).inputs \
                        and name not in cells:
                    cells.add(name)
                    instance = design.netlist.instances[name]
                    stack.extend(instance.pins[input_pin] for input_pin in design.cell(name).inputs)
            costs[net] = len(cells)
        return costs

    def term(self, name, pin):
        """A cube of literals that turns the release pin's function into the patched one

        Where the patched function only adds ones to the release function
        (p = r | m), a cube c with m <= c <= p gives p = r | c; where it only
        removes ones (p = r & ~m), a cube with m <= c <= ~p gives p = r & ~c.
        The literals are nets of the patched cone, register outputs and ports
        first and then gates by the size of the cone that each would copy.
        The release pin keeps its own net and gates, and the patch adds the
        cube and one gate in front of the register."""
        mask = self.patched.stimulus.mask
        release_value = self.release.points(name)[pin]
        patched_value = self.patched.points(name)[pin]
        if release_value & ~patched_value & mask == 0:
            mode, missing, allowed = "or", patched_value & ~release_value & mask, patched_value & mask
        elif patched_value & ~release_value & mask == 0:
            mode, missing, allowed = "and", release_value & ~patched_value & mask, ~patched_value & mask
        else:
            return None
        if missing.bit_count() < self.minimum_ones:
            return None
        instance = self.patched.design.netlist.instances[name]
        costs = self.cone_costs(instance.pins[pin])
        candidates = []
        for net, cost in costs.items():
            value = self.patched.signature(net)
            if missing & ~value == 0:
                candidates.append((cost, net, True, value))
            elif missing & value == 0:
                candidates.append((cost, net, False, ~value & mask))
        candidates.sort(key=lambda literal: (literal[0], literal[1]))

        def cube(chosen):
            value = mask
            for literal in chosen:
                value &= literal[3]
            return value

        # Cheapest literals until the cube fits, then drop the dearest that it can spare
        kept = []
        value = mask
        for literal in candidates:
            if value & ~allowed == 0:
                break
            kept.append(literal)
            value &= literal[3]
        if not kept or value & ~allowed:
            return None
        for literal in sorted(kept, key=lambda literal: (-literal[0], literal[1])):
            trial = [other for other in kept if other is not literal]
            if trial and cube(trial) & ~allowed == 0:
                kept = trial
        return {"mode": mode, "missing": missing.bit_count(),
                "literals": [(net, positive) for cost, net, positive, _ in sorted(kept, key=lambda literal: literal[1])],
                "copied": sum(literal[0] for literal in kept)}

    def gate(self, function, inputs):
        """Reference for the output of an added gate, shared between equal uses"""
        key = (function, tuple(json.dumps(reference, sort_keys=True) for reference in inputs))
        if key in self.term_cache:
            return self.term_cache[key]
        master, input_pins, output_pin = self.masters[function]
        net = self.new_net()
        pins = dict(zip(input_pins, inputs))
        pins[output_pin] = {"new": net}
        self.terms.append({"name": f"eco_term_{len(self.terms) + 1}", "master": master, "pins": pins})
        self.term_cache[key] = {"new": net}
        return self.term_cache[key]

    def literal(self, net, positive):
        reference = self.resolve(net)
        return reference if positive else self.gate("inv", [reference])

    def conjunction(self, references):
        references = list(references)
        while len(references) > 1:
            paired = []
            for index in range(0, len(references), 2):
                pair = references[index:index + 2]
                paired.append(self.gate("and", pair) if len(pair) == 2 else pair[0])
            references = paired
        return references[0]

    def rectify_pins(self, pins):
        """Terms for the changed pins that one cube each can rectify; the rest are copied"""
        for name, pin in pins:
            found = self.term(name, pin)
            if found is not None:
                self.rectified[(name, pin)] = found
        if not self.rectified:
            return {}

        # Literals that every rectified pin uses form one shared cube
        common = set.intersection(*(set(found["literals"]) for found in self.rectified.values()))
        shared = None
        if len(self.rectified) > 1 and len(common) > 1:
            shared = self.conjunction(self.literal(net, positive) for net, positive in sorted(common))
        references = {}
        for (name, pin), found in sorted(self.rectified.items()):
            own = [literal for literal in found["literals"] if shared is None or literal not in common]
            parts = ([shared] if shared is not None else []) + [self.literal(net, positive) for net, positive in own]
            cube = self.conjunction(parts)
            present = {"pin": [name, pin]}
            if found["mode"] == "or":
                references[(name, pin)] = self.gate("or", [present, cube])
            else:
                references[(name, pin)] = self.gate("and", [present, self.gate("inv", [cube])])
        return references

    def clock(self, net):
        """Clock name and reference of a patched clock net"""
        while True:
            kind, name, pin = self.patched.design.driver[net]
            if kind == "port":
                if name not in self.release.design.driver:
                    fail(f"clock port {name} does not exist in the release netlist")
                return name, {"clock": name}
            if kind == "assign":
                net = name
                continue
            if kind != "cell":
                fail(f"clock net {net} is driven by a constant")
            cell = self.patched.design.cell(name)
            instance = self.patched.design.netlist.instances[name]
            if cell.kind == "table":
                if len(cell.clock_pins) != 1:
                    fail(f"clock gate {name} ({cell.name}) has no single clock pin in its Liberty cell")
                root, _ = self.clock(instance.pins[next(iter(cell.clock_pins))])
                if name in self.new_registers:
                    return root, self.leaf(net)
                release_instance = self.release.design.netlist.instances.get(name)
                if release_instance is None or pin not in release_instance.pins:
                    fail(f"gated clock {name}/{pin} does not exist in the release netlist")
                return root, {"driver": [name, pin]}
            if cell.kind == "comb" and len(cell.inputs) == 1:
                source = instance.pins[cell.inputs[0]]
                if self.patched.signature(net) != self.patched.signature(source):
                    fail(f"clock net {net} passes through {name} ({cell.name}), which is not a buffer")
                net = source
                continue
            fail(f"clock net {net} is driven by {name} ({cell.name}); only ports, buffers and clock gates are traced")

    def build(self, kit):
        patched_netlist = self.patched.design.netlist
        data_pins = [(name, pin) for name, pins in sorted(self.comparison["changed"].items()) for pin in pins
                     if pin not in self.patched.design.cell(name).clock_pins]
        rectified = self.rectify_pins(data_pins) if self.rectify else {}
        reconnect = []
        for name, pins in sorted(self.comparison["changed"].items()):
            cell = self.patched.design.cell(name)
            instance = patched_netlist.instances[name]
            for pin in pins:
                if pin in cell.clock_pins:
                    root, reference = self.clock(instance.pins[pin])
                elif (name, pin) in rectified:
                    reference = rectified[(name, pin)]
                else:
                    reference = self.resolve(instance.pins[pin])
                reconnect.append({"instance": name, "pin": pin, "net": reference})

        registers = []
        for name in self.comparison["new"]:
            cell = self.patched.design.cell(name)
            instance = patched_netlist.instances[name]
            pins = {}
            root = None
            for pin in cell.inputs:
                if pin in cell.clock_pins:
                    root, pins[pin] = self.clock(instance.pins[pin])
                else:
                    pins[pin] = self.resolve(instance.pins[pin])
            if root is None:
                fail(f"new register {name} ({cell.name}) has no clock pin")
            for pin in cell.outputs:
                if pin in instance.pins:
                    pins[pin] = self.leaf(instance.pins[pin])
            registers.append({"name": name, "master": instance.master, "clock": root, "pins": pins})

        instances = []
        for name in self.copy_order:
            instance = patched_netlist.instances[name]
            cell = self.patched.design.cell(name)
            pins = {pin: self.references[instance.pins[pin]] for pin in cell.inputs}
            pins.update({pin: {"new": net} for pin, net in self.copy_outputs[name].items()})
            instances.append({"name": self.copies[name], "master": instance.master, "pins": pins})
        instances.extend(self.terms)

        return {"kit": kit, "instances": instances, "registers": registers,
                "reconnect": reconnect, "remove": []}


# ----------------------------------------------------------------------------
# Patch applied to the release netlist
# ----------------------------------------------------------------------------

def apply_patch(release_netlist, library, patch):
    netlist = release_netlist.copy()
    instances = netlist.instances
    inputs = set(netlist.input_bits())
    new_nets = set()

    def net_of(reference):
        if "new" in reference:
            if not reference["new"].startswith("eco_net_"):
                fail(f"new net {reference['new']} does not start with eco_net_")
            new_nets.add(reference["new"])
            return reference["new"]
        if "driver" in reference:
            name, pin = reference["driver"]
            instance = release_netlist.instances.get(name)
            if instance is None or pin not in instance.pins:
                fail(f"patch names driver {name}/{pin}, which the release netlist lacks")
            if pin not in library.cells[instance.master].outputs:
                fail(f"patch names {name}/{pin} as a driver, but it is an input")
            return instance.pins[pin]
        if "pin" in reference:
            name, pin = reference["pin"]
            instance = release_netlist.instances.get(name)
            if instance is None or pin not in instance.pins:
                fail(f"patch names the net on {name}/{pin}, which the release netlist lacks")
            return instance.pins[pin]
        if "port" in reference or "clock" in reference:
            port = reference.get("port", reference.get("clock"))
            if port not in inputs:
                fail(f"patch names input port {port}, which the release netlist lacks")
            return port
        if "const" in reference:
            return f"1'b{reference['const']}"
        fail(f"unknown net reference {reference}")

    for entry in patch["instances"]:
        if not entry["name"].startswith("eco_"):
            fail(f"new instance {entry['name']} does not start with eco_")
    for entry in patch["registers"] + patch["instances"]:
        name = entry["name"]
        if name in instances:
            fail(f"patch adds {name}, which the release netlist already holds")
        instances[name] = Instance(name, entry["master"], {pin: net_of(ref) for pin, ref in entry["pins"].items()})
    released = []
    for entry in patch["reconnect"]:
        instance = instances.get(entry["instance"])
        if instance is None or entry["pin"] not in instance.pins:
            fail(f"patch reconnects {entry['instance']}/{entry['pin']}, which the release netlist lacks")
        released.append(instance.pins[entry["pin"]])
        instance.pins[entry["pin"]] = net_of(entry["net"])
    for name in patch["remove"]:
        if name not in release_netlist.instances or name.startswith("eco_"):
            fail(f"patch removes {name}, which is not a release instance")
        if library.cells[instances[name].master].kind != "comb":
            fail(f"patch removes {name}, which is not a combinational gate")
        del instances[name]

    used = set()
    for instance in instances.values():
        used.update(instance.pins.values())
    for left, right in netlist.assigns:
        used.update((left, right))
    vectors = {name for name, width in netlist.wires.items() if width is not None}
    netlist.wires = {name: width for name, width in netlist.wires.items() if name in used or name in vectors}
    for net in sorted(new_nets, key=lambda net: int(net.rsplit("_", 1)[1])):
        netlist.wires[net] = None
    return netlist, released


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def write_report(path, arguments, comparison, check, patch, builder, stimulus, check_stimulus, times):
    changed = comparison["changed"]
    lines = [
        "ECO cones, generated by eco_cones.py",
        "",
        f"kit                                 {arguments.kit}",
        f"release netlist                     {arguments.release}",
        f"patched netlist                     {arguments.patched}",
        f"patterns                            {stimulus.bits} ({stimulus.words} words of 64 bits), seed {stimulus.seed}",
        "",
        "Registers and output ports are compared by simulation signature: every",
        "leaf (register state by instance name, input port by name, constant) gets",
        "the same random value in both netlists, and each register's input pins and",
        "each output port are compared over all patterns. A signature is not a",
        "proof; equivalence checking proves the patched netlist formally.",
        "",
        "1 Comparison of the release with the patched netlist",
        "",
        f"registers in both netlists          {comparison['unchanged'] + len(changed)}",
        f"registers changed                   {len(changed)}",
        f"registers new                       {len(comparison['new'])}",
        f"registers only in the release       {len(comparison['lost'])}",
        f"output ports changed                {len(comparison['outputs'])} of {comparison['output_count']}",
        f"input ports only in the patched     {len(comparison['new_inputs'])}",
        "",
        f"Every other register ({comparison['unchanged']}) keeps an identical cone by signature.",
        "",
        "1.1 Changed registers (pins whose signature differs)",
        "",
    ]
    lines += [f"  {name:<60} {' '.join(pins)}" for name, pins in sorted(changed.items())] or ["  none"]
    lines += ["", "1.2 New registers", ""]
    masters = {entry["name"]: entry["master"] for entry in patch["registers"]}
    clocks = {entry["name"]: entry["clock"] for entry in patch["registers"]}
    lines += [f"  {name:<60} {masters[name]:<28} {clocks[name]}" for name in comparison["new"]] or ["  none"]
    lines += ["", "1.3 Changed pins rectified by one cube (mode, patterns that differ, literals, gates copied)", ""]
    lines += [f"  {name + '/' + pin:<62} {found['mode']:<4} {found['missing']:>6} {len(found['literals']):>3} {found['copied']:>4}"
              for (name, pin), found in sorted(builder.rectified.items())] or ["  none"]
    if builder.rectified:
        common = set.intersection(*(set(found["literals"]) for found in builder.rectified.values()))
        lines += ["", "  literals that every rectified pin uses:", ""]
        lines += [f"    {'' if positive else '!'}{net}" for net, positive in sorted(common)] or ["    none"]
    masters = Counter(entry["master"] for entry in patch["instances"])
    lines += [
        "",
        "2 Patch",
        "",
        f"instances added                     {len(patch['instances'])}",
        f"registers added                     {len(patch['registers'])}",
        f"pins reconnected                    {len(patch['reconnect'])}",
        f"release gates removed               {len(patch['remove'])}",
        f"nets added                          {builder.net_count}",
        f"release nets reused                 {sum(builder.reused.values())}",
        f"gates of the rectifying cubes       {len(builder.terms)}",
    ]
    for kind in ("register", "port", "live gate", "swept gate"):
        lines.append(f"  driven by {kind:<25} {builder.reused[kind]}")
    lines.append(f"copied, near-constant by signature  {builder.constant_copies}")
    lines += ["", "2.1 Instances added by master", ""]
    lines += [f"  {master:<32} {count:>6}" for master, count in sorted(masters.items())] or ["  none"]
    lines += ["", "2.2 Release gates removed", ""]
    lines += [f"  {name}" for name in patch["remove"]] or ["  none"]
    lines += [
        "",
        "3 Self-check of the patched release netlist",
        "",
        f"netlist                             {arguments.netlist}",
        f"patterns                            {check_stimulus.bits}, seed {check_stimulus.seed}",
        f"registers changed                   {len(check['changed'])}",
        f"registers new                       {len(check['new'])}",
        f"registers only in the release       {len(check['lost'])}",
        f"output ports changed                {len(check['outputs'])}",
        f"result                              {'PASS' if check_passed(check) else 'FAIL'}",
        "",
        "4 Run time",
        "",
    ]
    lines += [f"  {step:<32} {seconds:>7.1f} s" for step, seconds in times]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def check_passed(check):
    return not (check["changed"] or check["new"] or check["lost"] or check["outputs"] or check["new_inputs"])


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Functional ECO patch from changed register cones")
    parser.add_argument("--kit", required=True)
    parser.add_argument("--release", required=True, help="release synthesized netlist")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file, .gz allowed")
    parser.add_argument("--patch-json", required=True)
    parser.add_argument("--netlist", required=True, help="patched release netlist to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--words", type=int, default=4096, help="64-bit words of random patterns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--minimum-ones", type=int, default=16,
                        help="a net is reused only if its signature has this many ones and zeros")
    # Timing repair in the layout moves loads between a gate's net and inverted
    # copies of it, so a gate's net in a routed database need not hold its
    # synthesized function. Register outputs and ports always do.
    parser.add_argument("--reuse", choices=["registers", "gates"], default="registers",
                        help="release nets that a cone may stop at: register outputs and ports, or gates too")
    # A changed pin whose new function only adds or removes ones keeps its
    # release net and gates, and takes one added cube in front of the
    # register; the other pins get their whole cones copied.
    parser.add_argument("--rectify", choices=["cube", "none"], default="cube",
                        help="rectify a changed pin by one cube of leaf literals where the signatures allow")
    arguments = parser.parse_args()

    times = []
    clock = time.monotonic()

    def step(label):
        nonlocal clock
        now = time.monotonic()
        times.append((label, now - clock))
        print(f"{label:<32} {now - clock:7.1f} s", flush=True)
        clock = now

    try:
        # Netlists and cells
        release_netlist = VerilogReader(arguments.release).read()
        patched_netlist = VerilogReader(arguments.patched).read()
        step("netlists read")
        masters = {instance.master for netlist in (release_netlist, patched_netlist)
                   for instance in netlist.instances.values()}
        library = Library(arguments.liberty, masters)
        step("Liberty read")

        # Comparison
        stimulus = Stimulus(arguments.words, arguments.seed)
        release = Signatures(Design(release_netlist, library), stimulus)
        patched = Signatures(Design(patched_netlist, library), stimulus)
        comparison = compare(release, patched)
        step("signatures compared")
        if comparison["lost"]:
            fail(f"{len(comparison['lost'])} release register(s) are missing from the patched netlist, "
                 f"such as {comparison['lost'][:5]}")
        if comparison["outputs"]:
            fail(f"output port(s) {comparison['outputs'][:5]} change; the patch reconnects register pins only")

        # Patch
        builder = PatchBuilder(release, patched, comparison, arguments.minimum_ones, arguments.reuse == "gates",
                               arguments.rectify == "cube")
        patch = builder.build(arguments.kit)
        staged, released = apply_patch(release_netlist, library, patch)
        patch["remove"] = sorted(sweep(Design(staged, library), released))
        with open(arguments.patch_json, "w") as handle:
            json.dump(patch, handle, indent=1)
            handle.write("\n")
        step("patch built")

        # Patched release netlist
        with open(arguments.patch_json) as handle:
            written = json.load(handle)
        result, released = apply_patch(release_netlist, library, written)
        header = (f"Generated by eco_cones.py: {arguments.release} with the ECO patch "
                  f"{arguments.patch_json}; do not edit")
        write_verilog(result, arguments.netlist, header)
        step("netlist written")

        # Self-check, read back and under a second seed
        reread = VerilogReader(arguments.netlist).read()
        check_stimulus = Stimulus(arguments.words, arguments.seed + 1000)
        check = compare(Signatures(Design(reread, library), check_stimulus),
                        Signatures(Design(patched_netlist, library), check_stimulus))
        step("self-check")

        write_report(arguments.report, arguments, comparison, check, patch, builder, stimulus,
                     check_stimulus, times)
    except EcoError as error:
        print(f"eco_cones: error: {error}", file=sys.stderr)
        return 1

    print(f"changed {len(comparison['changed'])}, new {len(comparison['new'])}, "
          f"instances added {len(patch['instances'])}, reused nets {sum(builder.reused.values())}, "
          f"gates removed {len(patch['remove'])}")
    if not check_passed(check):
        print(f"eco_cones: error: self-check FAILED: changed {sorted(check['changed'])[:5]}, "
              f"new {check['new'][:5]}, lost {check['lost'][:5]}, outputs {check['outputs'][:5]}",
              file=sys.stderr)
        return 1
    print("self-check PASS: no register or output port of the patched release netlist differs by signature")
    return 0


if __name__ == "__main__":
    sys.exit(main())
