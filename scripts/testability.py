#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import glob
import gzip
import hashlib
import heapq
import json
import os
import random
import re
import statistics
import subprocess
import sys
import time

INF = 10 ** 9
WIDTH = 64
MASK = (1 << WIDTH) - 1


class ParseError(Exception):
    pass


def cap(value):
    return INF if value >= INF else value


# LIBERTY READER

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [g for g in self.groups if g.kind == kind]


LIB_TOKEN = re.compile(r'\s+|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')
LIB_SKIP = {"timing", "internal_power", "leakage_power", "pg_pin", "memory_read", "memory_write"}


def lib_tokens(text, start, end, path):
    tokens = []
    pos = start
    while pos < end:
        match = LIB_TOKEN.match(text, pos)
        if not match:
            raise ParseError(f"{path}: unreadable Liberty text at offset {pos}")
        token = match.group(0)
        pos = match.end()
        if not token.isspace():
            tokens.append(token)
    return tokens


def lib_group(tokens, index, path):
    # tokens[index] is the group keyword
    kind = tokens[index]
    if tokens[index + 1] != "(":
        raise ParseError(f"{path}: group {kind} without arguments")
    index += 2
    args = []
    while tokens[index] != ")":
        if tokens[index] != ",":
            args.append(tokens[index].strip('"'))
        index += 1
    index += 1
    if tokens[index] != "{":
        raise ParseError(f"{path}: group {kind} without a body")
    index += 1
    group = Group(kind, args)
    while tokens[index] != "}":
        name = tokens[index]
        following = tokens[index + 1]
        if following == ":":
            value = tokens[index + 2]
            if value in ("{", "}", ";", "(", ")", ":"):
                raise ParseError(f"{path}: attribute {name} has no value")
            group.attrs[name] = value.strip('"')
            # the kit leaves out some semicolons at the end of a line
            index += 4 if tokens[index + 3] == ";" else 3
        elif following == "(":
            close = index + 2
            while tokens[close] != ")":
                close += 1
            if tokens[close + 1] == "{":
                if name in LIB_SKIP:
                    depth = 0
                    index = close + 1
                    while True:
                        if tokens[index] == "{":
                            depth += 1
                        elif tokens[index] == "}":
                            depth -= 1
                            if depth == 0:
                                break
                        index += 1
                    index += 1
                else:
                    child, index = lib_group(tokens, index, path)
                    group.groups.append(child)
            else:
                index = close + 1
                if tokens[index] == ";":
                    index += 1
        else:
            raise ParseError(f"{path}: unexpected Liberty token {name!r} in {kind}")
    return group, index + 1


def read_liberty(paths, wanted):
    cells = {}
    bus_types = {}
    cell_start = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
    type_group = re.compile(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)\}')
    brace = re.compile(r'[{}]|"(?:[^"\\]|\\.)*"')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        if "library" not in text[:20000]:
            raise ParseError(f"{path}: no library group")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
        local_types = {}
        for match in type_group.finditer(text):
            body = dict(re.findall(r"(\w+)\s*:\s*([^;]+);", match.group(2)))
            if "bit_from" in body and "bit_to" in body:
                local_types[match.group(1)] = (int(body["bit_from"]), int(body["bit_to"]))
        bus_types.update(local_types)
        for match in cell_start.finditer(text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            depth = 0
            for found in brace.finditer(text, match.end() - 1):
                token = found.group(0)
                if token == "{":
                    depth += 1
                elif token == "}":
                    depth -= 1
                    if depth == 0:
                        end = found.end()
                        break
            else:
                raise ParseError(f"{path}: cell {name} is not closed")
            tokens = lib_tokens(text, match.start(), end, path)
            tokens[0] = "cell"
            group, _ = lib_group(tokens, 0, path)
            cells[name] = make_cell(group, local_types, path)
    return cells


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.inputs = []          # bit-level pin names
        self.outputs = {}         # pin -> function text or None
        self.clock_pins = set()
        self.flop = None          # (clocked_on, next_state, state vars, async)
        self.latch = None         # data_in, enable, state vars
        self.gate_enables = []    # ICG pins that open the clock
        self.gate_tests = []      # of those, the scan enable
        self.gate_clock = None
        self.gate_out = None


def make_cell(group, bus_types, path):
    cell = Cell(group.args[0])
    pins = []
    for pin in group.find("pin"):
        pins.append((pin.args[0], pin))
    for bus in group.find("bus"):
        bus_type = bus.attrs.get("bus_type")
        if bus_type not in bus_types:
            raise ParseError(f"{path}: bus {bus.args[0]} of {cell.name} has unknown type {bus_type}")
        first, last = bus_types[bus_type]
        step = 1 if last >= first else -1
        for bit in range(first, last + step, step):
            pins.append((f"{bus.args[0]}[{bit}]", bus))
    for name, pin in pins:
        direction = pin.attrs.get("direction")
        if direction == "input":
            cell.inputs.append(name)
            if pin.attrs.get("clock") == "true" or pin.attrs.get("clock_gate_clock_pin") == "true":
                cell.clock_pins.add(name)
        elif direction == "output":
            cell.outputs[name] = pin.attrs.get("function", pin.attrs.get("state_function"))
        elif direction == "internal":
            continue
        else:
            raise ParseError(f"{path}: pin {name} of {cell.name} has direction {direction}")
        if pin.attrs.get("clock_gate_enable_pin") == "true" or pin.attrs.get("clock_gate_test_pin") == "true":
            cell.gate_enables.append(name)
        if pin.attrs.get("clock_gate_test_pin") == "true":
            cell.gate_tests.append(name)
        if pin.attrs.get("clock_gate_clock_pin") == "true":
            cell.gate_clock = name
        if pin.attrs.get("clock_gate_out_pin") == "true":
            cell.gate_out = name
    if "clock_gating_integrated_cell" in group.attrs:
        if group.attrs["clock_gating_integrated_cell"] != "latch_posedge_precontrol":
            raise ParseError(f"{path}: clock gate {cell.name} of an unsupported style")
        cell.kind = "icg"
    elif group.find("ff"):
        ff = group.find("ff")[0]
        clock = ff.attrs["clocked_on"].strip()
        cell.clock_pins.update(re.findall(r"\w+", clock))
        cell.flop = {
            "vars": ff.args,
            "next_state": ff.attrs["next_state"],
            "async": "clear" in ff.attrs or "preset" in ff.attrs,
        }
        cell.kind = "flop"
    elif group.find("latch"):
        latch = group.find("latch")[0]
        if "data_in" not in latch.attrs or "enable" not in latch.attrs:
            raise ParseError(f"{path}: latch {cell.name} without data_in and enable")
        enable = latch.attrs["enable"].strip()
        cell.clock_pins.update(re.findall(r"\w+", enable))
        cell.latch = {"vars": latch.args, "data_in": latch.attrs["data_in"], "enable": enable}
        cell.kind = "latch"
    elif group.find("statetable"):
        raise ParseError(f"{path}: state table of {cell.name} is not handled")
    elif group.find("memory"):
        cell.kind = "memory"
    elif any(function is None for function in cell.outputs.values()):
        cell.kind = "blackbox"
    return cell


# BOOLEAN FUNCTIONS

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&|+^]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ParseError(f"unreadable cell function {text!r}")
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise ParseError(f"unbalanced cell function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ParseError(f"unreadable cell function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(") or re.match(r"[A-Za-z_01]", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position[0] != len(tokens):
        raise ParseError(f"trailing text in cell function {text!r}")
    return tree


def tree_vars(tree, found):
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            tree_vars(child, found)
    return found


def tree_eval(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - tree_eval(tree[1], values)
    left = tree_eval(tree[1], values)
    right = tree_eval(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def prime_cubes(minterms, count):
    # cubes as (care mask, value) over count variables; Quine-McCluskey merging
    current = {((1 << count) - 1, m) for m in minterms}
    primes = set()
    while current:
        merged = set()
        used = set()
        by_care = collections.defaultdict(set)
        for care, value in current:
            by_care[care].add(value)
        for care, values in by_care.items():
            for value in values:
                for bit in range(count):
                    flag = 1 << bit
                    if care & flag and not value & flag and (value | flag) in values:
                        merged.add((care & ~flag, value))
                        used.add((care, value))
                        used.add((care, value | flag))
        primes |= current - used
        current = merged
    result = []
    for care, value in sorted(primes):
        result.append(tuple((bit, (value >> bit) & 1) for bit in range(count) if care >> bit & 1))
    return result


class Function:
    def __init__(self, text, variables):
        self.text = text
        self.variables = variables
        count = len(variables)
        tree = parse_function(text)
        table = []
        for row in range(1 << count):
            values = {name: (row >> bit) & 1 for bit, name in enumerate(variables)}
            table.append(tree_eval(tree, values))
        self.ones = prime_cubes([r for r in range(1 << count) if table[r]], count)
        self.zeros = prime_cubes([r for r in range(1 << count) if not table[r]], count)
        # Boolean difference of each input, over the other inputs
        self.sensitize = []
        for bit in range(count):
            rows = [r for r in range(1 << count) if table[r] != table[r ^ 1 << bit]]
            self.sensitize.append(prime_cubes(rows, count))
        self.evaluate = self.compile()

    def compile(self):
        # Two-rail, three-valued evaluation: a pattern bit is 1 in "one" when the net is surely 1,
        # in "zero" when surely 0, in neither when unknown. Every prime is listed, so the result is exact.
        lines = ["def evaluate(one, zero, pins):"]
        for bit in range(len(self.variables)):
            lines.append(f"    p{bit} = pins[{bit}]")

        def rail(cubes):
            terms = []
            for cube in cubes:
                factors = [f"{'one' if value else 'zero'}[p{bit}]" for bit, value in cube]
                terms.append("(" + " & ".join(factors) + ")" if factors else "MASK")
            return " | ".join(terms) if terms else "0"

        lines.append(f"    return ({rail(self.ones)}, {rail(self.zeros)})")
        scope = {"MASK": MASK}
        exec("\n".join(lines), scope)
        return scope["evaluate"]


FUNCTIONS = {}


def function_of(text, variables):
    key = (text, tuple(variables))
    if key not in FUNCTIONS:
        FUNCTIONS[key] = Function(text, variables)
    return FUNCTIONS[key]


# NETLIST READER

VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]",
    re.S)


def verilog_tokens(text, path):
    tokens = []
    line = 1
    pos = 0
    while pos < len(text):
        match = VERILOG_TOKEN.match(text, pos)
        if not match:
            raise ParseError(f"{path}:{line}: unreadable text {text[pos:pos + 20]!r}")
        token = match.group(0)
        if not (token.isspace() or token.startswith("//") or token.startswith("/*")):
            tokens.append((token[1:] if token.startswith("\\") else token, line))
        line += token.count("\n")
        pos = match.end()
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []       # (cell type, instance name, {pin: [bits msb first] or None}, line)
        self.assigns = []
        self.wires = set()


def read_verilog(path, skip=()):
    # A routed netlist has millions of fill and tap instances, one line each; dropping those lines
    # before the tokens are made keeps the memory to what the logic needs. Line numbers are kept.
    single = re.compile(r"\s*([A-Za-z_]\w*)\s+\S+\s*\(\s*\)\s*;\s*$")
    kept = []
    skipped = collections.Counter()
    with open(path) as handle:
        for text_line in handle:
            match = single.match(text_line)
            if match and any(fnmatch.fnmatchcase(match.group(1), p) for p in skip):
                skipped[match.group(1)] += 1
                kept.append("\n")
            else:
                kept.append(text_line)
    text = "".join(kept)
    del kept
    tokens = verilog_tokens(text, path)
    del text
    modules = {}
    index = 0

    def expect(value):
        nonlocal index
        token, line = tokens[index]
        if token != value:
            raise ParseError(f"{path}:{line}: expected {value!r}, found {token!r}")
        index += 1

    def number():
        nonlocal index
        token, line = tokens[index]
        if not token.isdigit():
            raise ParseError(f"{path}:{line}: expected a number, found {token!r}")
        index += 1
        return int(token)

    def expression(module):
        nonlocal index
        token, line = tokens[index]
        if token == "{":
            index += 1
            bits = []
            while True:
                bits += expression(module)
                token, line = tokens[index]
                index += 1
                if token == "}":
                    return bits
                if token != ",":
                    raise ParseError(f"{path}:{line}: expected ',' or '}}' in a concatenation")
        if "'" in token:
            index += 1
            width, body = token.split("'")
            base = body[0].lower()
            digits = body[1:].replace("_", "")
            if base != "b" and base != "h":
                raise ParseError(f"{path}:{line}: constant {token} not in binary or hex")
            if re.search(r"[xXzZ]", digits):
                raise ParseError(f"{path}:{line}: constant {token} has x or z bits")
            value = int(digits, 2 if base == "b" else 16)
            return [f"1'b{(value >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]
        if token in ("(", ")", "[", "]", "{", "}", ".", ",", ";", ":", "=", "#"):
            raise ParseError(f"{path}:{line}: expected a net, found {token!r}")
        index += 1
        name = token
        if tokens[index][0] == "[":
            index += 1
            high = number()
            low = high
            if tokens[index][0] == ":":
                index += 1
                low = number()
            expect("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name not in module.directions and name not in module.wires:
            raise ParseError(f"{path}:{line}: net {name} is not declared")
        return [name]

    while index < len(tokens):
        token, line = tokens[index]
        if token != "module":
            raise ParseError(f"{path}:{line}: expected 'module', found {token!r}")
        index += 1
        module = Module(tokens[index][0])
        index += 1
        expect("(")
        while tokens[index][0] != ")":
            if tokens[index][0] != ",":
                module.ports.append(tokens[index][0])
            index += 1
        index += 1
        expect(";")
        while True:
            token, line = tokens[index]
            if token == "endmodule":
                index += 1
                break
            if token in ("input", "output", "inout", "wire"):
                index += 1
                bounds = None
                if tokens[index][0] == "[":
                    index += 1
                    high = number()
                    expect(":")
                    low = number()
                    expect("]")
                    bounds = (high, low)
                while True:
                    name = tokens[index][0]
                    index += 1
                    if token == "wire":
                        module.wires.add(name)
                    elif token == "inout":
                        raise ParseError(f"{path}:{line}: inout port {name} is not handled")
                    else:
                        module.directions[name] = token
                    if bounds:
                        module.ranges[name] = bounds
                    separator = tokens[index][0]
                    index += 1
                    if separator == ";":
                        break
                    if separator != ",":
                        raise ParseError(f"{path}:{line}: bad declaration of {name}")
            elif token == "assign":
                index += 1
                left = expression(module)
                expect("=")
                right = expression(module)
                expect(";")
                if len(left) != len(right):
                    raise ParseError(f"{path}:{line}: assign of unequal widths")
                module.assigns += list(zip(left, right))
            elif re.match(r"[A-Za-z_]", token):
                cell_type = token
                index += 1
                if tokens[index][0] == "#":
                    raise ParseError(f"{path}:{line}: parameters on instance of {cell_type} are not handled")
                name = tokens[index][0]
                index += 1
                expect("(")
                pins = {}
                while tokens[index][0] != ")":
                    if tokens[index][0] == ",":
                        index += 1
                        continue
                    if tokens[index][0] != ".":
                        raise ParseError(f"{path}:{tokens[index][1]}: positional connection on {name}")
                    index += 1
                    pin = tokens[index][0]
                    index += 1
                    expect("(")
                    if tokens[index][0] == ")":
                        pins[pin] = None
                    else:
                        pins[pin] = expression(module)
                    expect(")")
                index += 1
                expect(";")
                if any(fnmatch.fnmatchcase(cell_type, p) for p in skip):
                    if any(bits for bits in pins.values()):
                        raise ParseError(f"{path}:{line}: skipped cell {name} ({cell_type}) has connected pins")
                    skipped[cell_type] += 1
                    continue
                module.instances.append((cell_type, name, pins, line))
            else:
                raise ParseError(f"{path}:{line}: unexpected {token!r}")
        modules[module.name] = module
    if not modules:
        raise ParseError(f"{path}: no module")
    for module in modules.values():
        module.skipped = skipped
    return modules


# DESIGN GRAPH

class Design:
    def __init__(self):
        self.net_names = []
        self.net_index = {}
        self.driver = []          # node index, or -1
        self.sinks = []           # [(node, pin)]
        self.node_function = []
        self.node_inputs = []
        self.node_output = []
        self.node_kind = []       # gate, observe, dead, source
        self.node_label = []
        self.node_unit = []
        self.node_boundary = []   # observe: CO at the boundary
        self.source_cc = {}       # net -> (cc0, cc1)
        self.source_kind = {}     # net -> pi, state, x, const0, const1, boundary
        self.source_label = {}    # net -> (label, unit)
        self.pin_site = {}        # (instance, pin) -> (node, input position)
        self.capture_node = {}    # flop -> its observe node
        self.scan_sites = set()   # (node, input position) of SI, SE, lockup latches and scan ports

    def net(self, name):
        if name not in self.net_index:
            self.net_index[name] = len(self.net_names)
            self.net_names.append(name)
            self.driver.append(-1)
            self.sinks.append([])
        return self.net_index[name]

    def add_node(self, kind, function, inputs, output, label, unit, boundary=0):
        node = len(self.node_kind)
        self.node_kind.append(kind)
        self.node_function.append(function)
        self.node_inputs.append(list(inputs))
        self.node_output.append(output)
        self.node_label.append(label)
        self.node_unit.append(unit)
        self.node_boundary.append(boundary)
        for pin, net in enumerate(inputs):
            self.sinks[net].append((node, pin))
        if output >= 0:
            if self.driver[output] >= 0:
                raise ParseError(f"net {self.net_names[output]} has two drivers")
            self.driver[output] = node
        return node


def split_path(name):
    parts = []
    depth = 0
    current = ""
    for char in name:
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        if char == "." and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return parts


def unit_of(instance, level):
    parts = split_path(instance)[:-1]
    for position, part in enumerate(parts):
        if part.startswith("u_"):
            return ".".join(re.sub(r"\[\d+\]", "[*]", p) for p in parts[:position + 1])
    return level


def build(args, cases_hold):
    modules = read_verilog(args.netlist, args.skip_cell)
    if args.top not in modules:
        raise ParseError(f"{args.netlist}: no module {args.top}")
    module = modules[args.top]
    for cell_type, name, _, line in module.instances:
        if cell_type in modules:
            raise ParseError(f"{args.netlist}:{line}: hierarchical instance {name}; a flat netlist is needed")
    for port in module.ports:
        if port not in module.directions:
            raise ParseError(f"{args.netlist}: port {port} has no direction")

    wanted = {cell_type for cell_type, _, _, _ in module.instances}
    library = read_liberty(args.liberty, wanted)
    missing = sorted(wanted - set(library))
    if missing:
        raise ParseError(f"{args.netlist}: cells without a Liberty description: {', '.join(missing[:8])}")

    design = Design()
    design.level = args.top
    alias = {}

    def find(name):
        while name in alias:
            name = alias[name]
        return name

    for left, right in module.assigns:
        left, right = find(left), find(right)
        if left != right:
            alias[left] = right

    def net(bit):
        return design.net(find(bit))

    const_nets = {value: net(f"1'b{value}") for value in (0, 1)}
    design.source_kind[const_nets[0]] = "const0"
    design.source_kind[const_nets[1]] = "const1"

    # ports
    inputs = []
    outputs = []
    for port in module.ports:
        if port in module.ranges:
            high, low = module.ranges[port]
            step = -1 if high >= low else 1
            bits = [f"{port}[{b}]" for b in range(high, low + step, step)]
        else:
            bits = [port]
        for bit in bits:
            (inputs if module.directions[port] == "input" else outputs).append((port, bit))

    constants = dict(args.constant)
    clock_ports = set(args.clock)

    # cells with bit-level pins
    instances = []
    for cell_type, name, pins, line in module.instances:
        cell = library[cell_type]
        known = set(cell.inputs) | set(cell.outputs)
        connections = {}
        for pin, bits in pins.items():
            if bits is None:
                continue
            if pin in known:
                if len(bits) != 1:
                    raise ParseError(f"{args.netlist}:{line}: pin {pin} of {name} takes one bit, given {len(bits)}")
                connections[pin] = net(bits[0])
                continue
            members = [p for p in known if p.startswith(pin + "[")]
            if not members:
                raise ParseError(f"{args.netlist}:{line}: {cell_type} has no pin {pin}")
            order = sorted(members, key=lambda p: -int(p[len(pin) + 1:-1]))
            if [int(p[len(pin) + 1:-1]) for p in order][0] < 0 or len(order) != len(bits):
                raise ParseError(f"{args.netlist}:{line}: bus {pin} of {name} has {len(order)} bits, given {len(bits)}")
            for member, bit in zip(order, bits):
                connections[member] = net(bit)
        instances.append((cell, name, connections))

    # clock network, traced back from every clock pin
    driver_pin = {}
    for position, (cell, name, connections) in enumerate(instances):
        for pin in cell.outputs:
            if pin in connections:
                if connections[pin] in driver_pin:
                    raise ParseError(f"net {design.net_names[connections[pin]]} has two drivers")
                driver_pin[connections[pin]] = (position, pin)
    port_nets = {net(bit): port for port, bit in inputs}
    clock_cells = set()
    clock_nets = set()
    gate_chain = {}

    def trace_clock(start):
        chain = []
        current = start
        while True:
            clock_nets.add(current)
            if current in port_nets:
                return port_nets[current], chain
            if current not in driver_pin:
                raise ParseError(f"clock net {design.net_names[current]} has no driver")
            position, pin = driver_pin[current]
            cell, name, connections = instances[position]
            if cell.kind == "icg" and pin == cell.gate_out:
                chain.append(position)
                current = connections[cell.gate_clock]
            elif cell.kind == "comb" and len(cell.inputs) == 1 and cell.outputs[pin] in (cell.inputs[0], "!" + cell.inputs[0], f"(!{cell.inputs[0]})", f"({cell.inputs[0]})"):
                clock_cells.add(position)
                current = connections[cell.inputs[0]]
            else:
                raise ParseError(f"clock net {design.net_names[current]} is driven by {name}, which is not a buffer or clock gate")

    # sources: inputs, constants
    for port, bit in inputs:
        n = net(bit)
        if port in clock_ports:
            clock_nets.add(n)
            continue
        if port in constants:
            design.source_kind[n] = f"const{constants[port]}"
        else:
            design.source_kind[n] = "pi"

    # flops, clock gates, boundaries
    flops = []
    for position, (cell, name, connections) in enumerate(instances):
        if cell.kind == "flop":
            pins = [p for p in cell.clock_pins if p in connections]
            if len(pins) != 1:
                raise ParseError(f"flop {name} has no single clock pin")
            root, chain = trace_clock(connections[pins[0]])
            flops.append((position, root, chain))
        else:
            for pin in cell.clock_pins:
                if pin in connections and cell.kind in ("icg", "memory", "blackbox", "latch"):
                    if cell.kind != "icg":
                        trace_clock(connections[pin])

    unit_cache = {}

    def unit(name):
        if name not in unit_cache:
            unit_cache[name] = unit_of(name, args.top)
        return unit_cache[name]

    # Buffers that placement, repair and routing add carry no hierarchy in their names (hold, rebuffer,
    # input, output): such a gate takes its unit from its loads, as the gates that synthesis names do.
    def gate_unit(name):
        return unit(name) if len(split_path(name)) > 1 else None

    boundary = {}
    for item in args.boundary:
        cell_type, path = item.split("=", 1)
        with open(path) as handle:
            boundary[cell_type] = json.load(handle)["ports"]

    # combinational cells
    for position, (cell, name, connections) in enumerate(instances):
        if cell.kind != "comb" or position in clock_cells:
            continue
        for pin, text in cell.outputs.items():
            if pin not in connections:
                continue
            tree = parse_function(text)
            variables = tree_vars(tree, [])
            for variable in variables:
                if variable not in cell.inputs:
                    raise ParseError(f"{cell.name}: function of {pin} uses {variable}, not an input")
                if variable not in connections:
                    raise ParseError(f"{name}: input {variable} is open")
            if not variables:
                design.source_kind[connections[pin]] = f"const{tree_eval(tree, {})}"
                continue
            function = function_of(text, variables)
            node = design.add_node("gate", function, [connections[v] for v in variables], connections[pin],
                                   f"{name}/{pin}", gate_unit(name))
            for bit, variable in enumerate(variables):
                design.pin_site[(name, variable)] = (node, bit)

    # clock gate enables: the clock passes when ENA | SE
    enable_net = {}
    for position, (cell, name, connections) in enumerate(instances):
        if cell.kind != "icg":
            continue
        pins = [p for p in cell.gate_enables if p in connections]
        text = " + ".join(pins)
        enable = design.net(f"{name}/open")
        node = design.add_node("gate", function_of(text, pins), [connections[p] for p in pins], enable,
                               f"{name}/open", unit(name))
        for bit, pin in enumerate(pins):
            design.pin_site[(name, pin)] = (node, bit)
            if pin in cell.gate_tests:
                design.scan_sites.add((node, bit))
        enable_net[position] = enable

    design.flops = []
    for position, root, chain in flops:
        cell, name, connections = instances[position]
        driven = [p for p in cell.outputs if p in connections]
        if len(driven) != 1:
            raise ParseError(f"flop {name} must drive exactly one output")
        state = connections[driven[0]]
        register = name.split("$")[0]
        scan = (not cell.flop["async"]) and root in args.scan_clock and \
            not any(fnmatch.fnmatchcase(name, p) for p in args.non_scan)
        # value of the output after a capture, from next_state and the output function
        iq, iqn = (cell.flop["vars"] + ["", ""])[:2]
        next_text = cell.flop["next_state"]
        out_text = cell.outputs[driven[0]]
        out_text = re.sub(rf"\b{re.escape(iqn)}\b", f"!({next_text})", out_text) if iqn else out_text
        out_text = re.sub(rf"\b{re.escape(iq)}\b", f"({next_text})", out_text)
        data_pins = tree_vars(parse_function(out_text), [])
        for pin in data_pins:
            if pin not in connections:
                raise ParseError(f"flop {name}: data pin {pin} is open")
        # enable along the clock path; chained gates AND their enables
        enables = [enable_net[p] for p in chain]
        if len(enables) > 1:
            joined = design.net(f"{name}/open")
            names = [f"E{i}" for i in range(len(enables))]
            design.add_node("gate", function_of(" * ".join(names), names), enables, joined, f"{name}/open", unit(name))
            enables = [joined]
        if enables:
            text = f"(E * ({out_text})) + (!E * S)"
            variables = data_pins + ["E", "S"]
            ins = [connections[p] for p in data_pins] + enables + [state]
        else:
            text = out_text
            variables = data_pins
            ins = [connections[p] for p in data_pins]
        capture = design.net(f"{name}/capture")
        node = design.add_node("gate", function_of(text, variables), ins, capture, f"{name}/D", unit(name))
        for bit, pin in enumerate(data_pins):
            design.pin_site[(name, pin)] = (node, bit)
            if pin in args.scan_pin:
                design.scan_sites.add((node, bit))
        design.capture_node[name] = design.add_node("observe" if scan else "dead", None, [capture], -1,
                                                    f"{name}/capture", unit(name))
        held = None
        for pattern, value in cases_hold.items():
            if register == pattern or fnmatch.fnmatchcase(register, pattern):
                if scan:
                    raise ParseError(f"held register {register} is on a scan chain")
                # state output after capturing the held value
                held = tree_eval(parse_function(out_text), {p: value for p in data_pins})
        design.source_kind[state] = "state" if scan else (f"const{held}" if held is not None else "x")
        design.source_label[state] = (f"{name}/{driven[0]}", unit(name))
        design.flops.append((name, root, scan, state, [instances[p][1] for p in chain]))

    # Latches: the scan lockup latches are open while the clock is low, which is where the clock rests
    # when the outputs are measured in capture. Such a latch is modelled as a buffer. A latch that
    # is open while the clock is high would hold its shifted value and is refused.
    design.latches = []
    for position, (cell, name, connections) in enumerate(instances):
        if cell.kind != "latch":
            continue
        enable = re.sub(r"[\s()]", "", cell.latch["enable"])
        pins = [p for p in cell.clock_pins if p in connections]
        if len(pins) != 1 or enable != f"!{pins[0]}":
            raise ParseError(f"latch {name} ({cell.name}) is open on {cell.latch['enable']}, not while its clock is low")
        trace_clock(connections[pins[0]])
        iq, iqn = (cell.latch["vars"] + ["", ""])[:2]
        data_text = cell.latch["data_in"]
        for pin, out_text in cell.outputs.items():
            if pin not in connections:
                continue
            out_text = re.sub(rf"\b{re.escape(iqn)}\b", f"!({data_text})", out_text) if iqn else out_text
            out_text = re.sub(rf"\b{re.escape(iq)}\b", f"({data_text})", out_text)
            variables = tree_vars(parse_function(out_text), [])
            for variable in variables:
                if variable not in connections:
                    raise ParseError(f"latch {name}: data pin {variable} is open")
            node = design.add_node("gate", function_of(out_text, variables), [connections[v] for v in variables],
                                   connections[pin], f"{name}/{pin}", gate_unit(name))
            for bit, variable in enumerate(variables):
                design.pin_site[(name, variable)] = (node, bit)
                design.scan_sites.add((node, bit))
        design.latches.append(name)

    # memories and black boxes
    for position, (cell, name, connections) in enumerate(instances):
        if cell.kind not in ("memory", "blackbox"):
            continue
        ports = boundary.get(cell.name, {})
        for pin in cell.inputs:
            if pin in connections and pin not in cell.clock_pins:
                if cell.kind == "memory":
                    design.add_node("dead", None, [connections[pin]], -1, f"{name}/{pin}", unit(name))
                else:
                    co = ports.get(pin, {}).get("co", 0)
                    node = design.add_node("observe", None, [connections[pin]], -1, f"{name}/{pin}", unit(name), co)
                    if any(fnmatch.fnmatchcase(pin, p) for p in args.scan_port):
                        design.scan_sites.add((node, 0))
        for pin in cell.outputs:
            if pin in connections:
                n = connections[pin]
                if cell.kind == "memory":
                    design.source_kind[n] = "x"
                else:
                    design.source_kind[n] = "boundary"
                    if pin in ports:
                        design.source_cc[n] = (ports[pin]["cc0"], ports[pin]["cc1"])
                design.source_label[n] = (f"{name}/{pin}", unit(name))

    for port, bit in outputs:
        node = design.add_node("observe", None, [net(bit)], -1, f"port {bit}", "ports")
        if any(fnmatch.fnmatchcase(port, p) for p in args.scan_port):
            design.scan_sites.add((node, 0))

    # nets with sinks and no driver
    for n in range(len(design.net_names)):
        if design.driver[n] < 0 and n not in design.source_kind and design.sinks[n] and n not in clock_nets:
            design.source_kind[n] = "x"
    for n in clock_nets:
        for node, _ in design.sinks[n]:
            raise ParseError(f"clock net {design.net_names[n]} reaches data pin {design.node_label[node]}")
    design.clock_nets = clock_nets
    design.port_inputs = [(bit, net(bit)) for port, bit in inputs if port not in clock_ports]
    design.port_outputs = [(bit, net(bit)) for port, bit in outputs]
    design.instances = instances
    design.skipped = dict(module.skipped)
    design.clock_cell_count = len(clock_cells)
    levelize(design)
    assign_units(design)
    return design


def levelize(design):
    pending = []
    ready = []
    for node, kind in enumerate(design.node_kind):
        count = sum(1 for n in design.node_inputs[node] if design.driver[n] >= 0)
        pending.append(count)
        if count == 0:
            ready.append(node)
    order = []
    while ready:
        node = ready.pop()
        order.append(node)
        out = design.node_output[node]
        if out >= 0:
            for sink, _ in design.sinks[out]:
                pending[sink] -= 1
                if pending[sink] == 0:
                    ready.append(sink)
    if len(order) != len(design.node_kind):
        stuck = [design.node_label[n] for n in range(len(pending)) if pending[n] > 0][:5]
        raise ParseError(f"combinational loop through {', '.join(stuck)}")
    design.order = order
    design.rank = [0] * len(order)
    for position, node in enumerate(order):
        design.rank[node] = position


def assign_units(design):
    # Gates carry no hierarchy in their names: a gate takes the unit that most of its loads belong to.
    units = design.node_unit
    for node in reversed(design.order):
        if units[node] is not None:
            continue
        out = design.node_output[node]
        votes = collections.Counter()
        for sink, _ in design.sinks[out] if out >= 0 else []:
            if units[sink] and units[sink] != "ports":
                votes[units[sink]] += 1
        if votes:
            units[node] = min(votes, key=lambda u: (-votes[u], u))
    for node in design.order:
        if units[node] is not None:
            continue
        votes = collections.Counter()
        for n in design.node_inputs[node]:
            d = design.driver[n]
            if d >= 0 and units[d]:
                votes[units[d]] += 1
        units[node] = min(votes, key=lambda u: (-votes[u], u)) if votes else design.level


def net_unit(design, n):
    d = design.driver[n]
    if d >= 0:
        return design.node_unit[d]
    label = design.source_label.get(n)
    if label:
        return label[1]
    units = collections.Counter(design.node_unit[s] for s, _ in design.sinks[n] if design.node_unit[s] != "ports")
    return min(units, key=lambda u: (-units[u], u)) if units else design.level


# TEST POINTS

def net_by_spec(design, spec):
    if spec.startswith("net:"):
        name = spec[4:]
        if name not in design.net_index:
            raise ParseError(f"test point: no net {name}")
        return design.net_index[name]
    instance, pin = spec.rsplit("/", 1)
    for cell, name, connections in design.instances:
        if name == instance:
            if pin not in connections:
                raise ParseError(f"test point: {instance} has no connected pin {pin}")
            return connections[pin]
    raise ParseError(f"test point: no instance {instance}")


def scan_path(design):
    # A net is on the scan path when every load is an SI or SE pin, a lockup latch, a scan port,
    # or a gate whose output is on the scan path (hold buffers of the chains, the scan enable tree).
    scan = [False] * len(design.net_names)

    def only_scan(n):
        if not design.sinks[n]:
            return False
        for node, pin in design.sinks[n]:
            if (node, pin) in design.scan_sites:
                continue
            out = design.node_output[node]
            if design.node_kind[node] == "gate" and out >= 0 and scan[out]:
                continue
            return False
        return True

    for node in reversed(design.order):
        out = design.node_output[node]
        if out >= 0:
            scan[out] = only_scan(out)
    for n in range(len(design.net_names)):
        if design.driver[n] < 0:
            scan[n] = only_scan(n)
    return scan


def buffered(design, n):
    node = design.driver[n]
    if node < 0 or design.node_kind[node] != "gate" or len(design.node_inputs[node]) != 1:
        return False
    return design.node_function[node].ones == [((0, 1),)]


def add_test_points(design, points):
    for kind, spec in points:
        if kind == "unobserve":
            # the flop stays on the chain, but nothing reads what it captures
            if spec not in design.capture_node:
                raise ParseError(f"test point: no flop {spec}")
            design.node_kind[design.capture_node[spec]] = "dead"
            continue
        if kind in ("tie0", "tie1"):
            # One pin, not the whole net, is forced. The old net still reaches the forcing gate, as
            # it reached an OR with a held input before (an enable with "| bypass").
            instance, pin = spec.rsplit("/", 1)
            if (instance, pin) not in design.pin_site:
                raise ParseError(f"test point: no modelled pin {spec}")
            node, position = design.pin_site[(instance, pin)]
            old = design.node_inputs[node][position]
            forced = design.net(f"tp/{spec}")
            text = "A + 1" if kind == "tie1" else "A * 0"
            design.sinks[old].remove((node, position))
            design.add_node("gate", function_of(text, ["A"]), [old], forced, f"test point {spec}", design.node_unit[node])
            design.node_inputs[node][position] = forced
            design.sinks[forced].append((node, position))
            continue
        n = net_by_spec(design, spec)
        unit = net_unit(design, n)
        if kind == "observe":
            design.add_node("observe", None, [n], -1, f"test point {spec}", unit)
            continue
        # control point: the loads move to a new net, forced by a free test input
        moved = list(design.sinks[n])
        forced = design.net(f"tp/{spec}")
        control = design.net(f"tp/{spec}/input")
        design.source_kind[control] = "pi"
        design.sinks[n] = []
        text = "A + T" if kind == "control1" else "A * !T"
        design.add_node("gate", function_of(text, ["A", "T"]), [n, control], forced, f"test point {spec}", unit)
        for node, pin in moved:
            design.node_inputs[node][pin] = forced
            design.sinks[forced].append((node, pin))
    levelize(design)


# MEASURES

def source_cc(design, n):
    kind = design.source_kind.get(n)
    if kind in ("pi", "state"):
        return 1, 1
    if kind == "boundary":
        return design.source_cc.get(n, (1, 1))
    if kind == "const0":
        return 1, INF
    if kind == "const1":
        return INF, 1
    return INF, INF


def held_values(design):
    # values that the held inputs and registers force, with every other source unknown
    count = len(design.net_names)
    one = [0] * count
    zero = [0] * count
    for n, kind in design.source_kind.items():
        if kind == "const1":
            one[n] = 1
        elif kind == "const0":
            zero[n] = 1
    for node in design.order:
        if design.node_kind[node] == "gate":
            out = design.node_output[node]
            one[out], zero[out] = design.node_function[node].evaluate(one, zero, design.node_inputs[node])
    return one, zero


def measures(design):
    count = len(design.net_names)
    cc0 = [INF] * count
    cc1 = [INF] * count
    for n in range(count):
        if design.driver[n] < 0:
            cc0[n], cc1[n] = source_cc(design, n)
    # A net that the test mode holds costs what the held input costs, however many buffers lie
    # between (the scan enable of the routed top reaches some SE pins through 24 buffers).
    held_one, held_zero = held_values(design)
    for node in design.order:
        if design.node_kind[node] != "gate":
            continue
        function = design.node_function[node]
        ins = design.node_inputs[node]
        out = design.node_output[node]
        if held_one[out] or held_zero[out]:
            cc0[out], cc1[out] = (INF, 1) if held_one[out] else (1, INF)
            continue
        for cubes, target in ((function.zeros, cc0), (function.ones, cc1)):
            best = INF
            for cube in cubes:
                cost = 0
                for bit, value in cube:
                    cost += cc1[ins[bit]] if value else cc0[ins[bit]]
                if cost < best:
                    best = cost
            target[out] = cap(best + 1)
    co = [INF] * count
    pin_co = {}
    for node in reversed(design.order):
        kind = design.node_kind[node]
        ins = design.node_inputs[node]
        if kind == "observe":
            values = [design.node_boundary[node]]
        elif kind == "dead":
            values = [INF]
        else:
            out_co = co[design.node_output[node]]
            function = design.node_function[node]
            values = []
            for bit in range(len(ins)):
                best = INF
                if out_co < INF:
                    for cube in function.sensitize[bit]:
                        cost = 0
                        for other, value in cube:
                            cost += cc1[ins[other]] if value else cc0[ins[other]]
                        if cost < best:
                            best = cost
                values.append(cap(out_co + best + 1))
        for bit, value in enumerate(values):
            pin_co[(node, bit)] = value
            if value < co[ins[bit]]:
                co[ins[bit]] = value
    return cc0, cc1, co, pin_co


# FAULT SIMULATION

class Overlay(dict):
    __slots__ = ("base",)

    def __missing__(self, key):
        return self.base[key]


def fault_list(design):
    faults = []
    for n in range(len(design.net_names)):
        if n in design.clock_nets or not design.sinks[n]:
            continue
        if design.driver[n] < 0 and n not in design.source_kind:
            continue
        for value in (0, 1):
            faults.append((n, -1, -1, value))
        if len(design.sinks[n]) > 1:
            for node, pin in design.sinks[n]:
                for value in (0, 1):
                    faults.append((n, node, pin, value))
    return faults


def locally_redundant(design, node, pin, value):
    # Synthesis ties some cells with one net on two pins; a fault on one of those pins can be
    # masked by the other, which a truth table over the distinct nets shows.
    if design.node_kind[node] != "gate":
        return False
    ins = design.node_inputs[node]
    if ins.count(ins[pin]) < 2:
        return False
    function = design.node_function[node]
    tree = parse_function(function.text)
    distinct = sorted(set(ins))
    for row in range(1 << len(distinct)):
        values = {name: (row >> distinct.index(ins[i])) & 1 for i, name in enumerate(function.variables)}
        good = tree_eval(tree, values)
        values[function.variables[pin]] = value
        if tree_eval(tree, values) != good:
            return False
    return True


def simulate(design, faults, batches, seed, log):
    count = len(design.net_names)
    rng = random.Random(seed)
    detected = [0] * len(faults)       # batch index + 1 of the first detection
    kinds = design.node_kind
    outputs = design.node_output
    inputs = design.node_inputs
    functions = design.node_function
    sinks = design.sinks
    rank = design.rank
    gates = [node for node in design.order if kinds[node] == "gate"]
    checkpoints = {}
    for batch in range(batches):
        one = [0] * count
        zero = [0] * count
        for n, kind in design.source_kind.items():
            if kind in ("pi", "state", "boundary"):
                bits = rng.getrandbits(WIDTH)
                one[n] = bits
                zero[n] = ~bits & MASK
            elif kind == "const1":
                one[n] = MASK
            elif kind == "const0":
                zero[n] = MASK
        for node in gates:
            out = outputs[node]
            one[out], zero[out] = functions[node].evaluate(one, zero, inputs[node])
        for index, (n, node, pin, value) in enumerate(faults):
            if detected[index]:
                continue
            active = one[n] if value == 0 else zero[n]
            if not active:
                continue
            stuck = (MASK, 0) if value else (0, MASK)
            fault_one = Overlay()
            fault_one.base = one
            fault_zero = Overlay()
            fault_zero.base = zero
            queue = []
            queued = set()
            hit = False
            if node < 0:
                fault_one[n], fault_zero[n] = stuck
                starts = sinks[n]
            else:
                starts = [(node, pin)]
            for sink, sink_pin in starts:
                kind = kinds[sink]
                if kind == "observe":
                    hit = True
                    break
                if kind == "gate" and sink not in queued:
                    queued.add(sink)
                    heapq.heappush(queue, (rank[sink], sink))
            while queue and not hit:
                _, current = heapq.heappop(queue)
                pins = inputs[current]
                if current == node:
                    pins = list(pins)
                    pins[pin] = -1
                    fault_one[-1], fault_zero[-1] = stuck
                result = functions[current].evaluate(fault_one, fault_zero, pins)
                out = outputs[current]
                if result[0] == one[out] and result[1] == zero[out]:
                    continue
                fault_one[out], fault_zero[out] = result
                for sink, _ in sinks[out]:
                    kind = kinds[sink]
                    if kind == "observe":
                        if (one[out] & result[1]) | (zero[out] & result[0]):
                            hit = True
                            break
                    elif kind == "gate" and sink not in queued:
                        queued.add(sink)
                        heapq.heappush(queue, (rank[sink], sink))
            if hit:
                detected[index] = batch + 1
        total = sum(1 for d in detected if d)
        patterns = (batch + 1) * WIDTH
        checkpoints[patterns] = total
        log(f"  {patterns} patterns: {total} of {len(faults)} faults detected")
    return detected, checkpoints


# REPORT

def percentile(values, fraction):
    if not values:
        return 0
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def show(value):
    return "inf" if value >= INF else str(value)


def provenance(path):
    with open(path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()[:12]
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    try:
        commit = subprocess.run(["git", "-C", root, "rev-parse", "--short", "HEAD"], capture_output=True,
                                text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "-C", root, "status", "--porcelain", "rtl"], capture_output=True,
                               text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        commit, dirty = "unknown", ""
    return {"netlist": path, "sha256": digest, "commit": commit, "rtl_modified": bool(dirty),
            "netlist_time": time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(os.path.getmtime(path)))}


def analyse(args, case_name, hold, log):
    started = time.time()
    design = build(args, hold)
    add_test_points(design, args.test_point)
    cc0, cc1, co, pin_co = measures(design)
    log(f"{case_name}: {len(design.net_names)} nets, {design.node_kind.count('gate')} gates, "
        f"{sum(1 for f in design.flops if f[2])} scan flops, {sum(1 for f in design.flops if not f[2])} non-scan "
        f"({time.time() - started:.1f} s)")
    cells = collections.Counter(cell.kind for cell, _, _ in design.instances)
    design.census = {"cells": len(design.instances), "skipped": sum(design.skipped.values()),
                     "scan_flops": sum(1 for f in design.flops if f[2]),
                     "non_scan_flops": sum(1 for f in design.flops if not f[2]),
                     "clock_gates": cells["icg"], "latches": len(design.latches),
                     "clock_buffers": design.clock_cell_count}

    scan = scan_path(design)

    # net table: data nets with a driver or a source
    nets = []
    for n in range(len(design.net_names)):
        if n in design.clock_nets or not design.sinks[n]:
            continue
        if design.net_names[n].startswith("1'b") or design.net_names[n].endswith("/capture"):
            continue
        d = design.driver[n]
        if d >= 0:
            label = design.node_label[d]
        else:
            label = design.source_label.get(n, (design.source_kind.get(n, "?"), None))[0]
        nets.append({"net": design.net_names[n], "index": n, "driver": label, "unit": net_unit(design, n),
                     "cc0": cc0[n], "cc1": cc1[n], "co": co[n], "scan": scan[n], "buffered": buffered(design, n)})

    # easiest observation path of each net, followed to the register or pin that sees it
    best_sink = {}
    for n in range(len(design.net_names)):
        options = [(pin_co[(node, pin)], node) for node, pin in design.sinks[n] if pin_co[(node, pin)] < INF]
        if options:
            best_sink[n] = min(options)[1]

    def observed_at(n):
        for _ in range(200):
            node = best_sink.get(n)
            if node is None:
                return "-"
            if design.node_kind[node] == "observe":
                return design.node_label[node].replace("/capture", "")
            n = design.node_output[node]
        return "-"

    for row in nets:
        row["observed"] = observed_at(row["index"]) if row["co"] < INF else "-"

    faults = fault_list(design)
    log(f"{case_name}: {len(faults)} stuck-at faults, {args.batches} batches of {WIDTH} patterns")
    detected, checkpoints = simulate(design, faults, args.batches, args.seed, log)

    # Chain test: the faults that capture leaves are simulated once more with the scan enable at 1,
    # where every scan flop loads its SI and every clock gate is open. A difference there shows in
    # the shifted data.
    shifted = [0] * len(faults)
    if args.shift_enable:
        saved = dict(design.source_kind)
        for bit, n in design.port_inputs:
            if bit.split("[")[0] in args.shift_enable:
                design.source_kind[n] = "const1"
        left = [index for index in range(len(faults)) if not detected[index]]
        log(f"{case_name}: chain test on {len(left)} faults, {args.shift_batches} batches")
        found, _ = simulate(design, [faults[i] for i in left], args.shift_batches, args.seed + 1, log)
        for position, index in enumerate(left):
            shifted[index] = found[position]
        design.source_kind = saved

    # fault classes by unit
    units = collections.defaultdict(lambda: collections.Counter())
    fault_rows = []
    for index, (n, node, pin, value) in enumerate(faults):
        control = cc1[n] if value == 0 else cc0[n]
        observe = co[n] if node < 0 else pin_co[(node, pin)]
        if node < 0:
            where = design.net_names[n]
            owner = net_unit(design, n)
        else:
            where = f"{design.net_names[n]} -> {design.node_label[node]}"
            owner = design.node_unit[node] if design.node_unit[node] != "ports" else net_unit(design, n)
        if detected[index]:
            klass = "detected"
        elif shifted[index]:
            klass = "chain"
        elif node >= 0 and locally_redundant(design, node, pin, value):
            klass = "redundant"
        elif control >= INF:
            klass = "uncontrollable"
        elif observe >= INF:
            klass = "unobservable"
        else:
            klass = "undetected"
        units[owner][klass] += 1
        units[owner]["faults"] += 1
        on_scan = scan[n] if node < 0 else ((node, pin) in design.scan_sites or
                                            (design.node_output[node] >= 0 and scan[design.node_output[node]]))
        if on_scan:
            units[owner]["scan_faults"] += 1
            units[owner]["scan_found"] += klass in ("detected", "chain")
            units[owner]["scan_capture"] += klass == "detected"
        fault_rows.append((where, owner, value, control, observe, klass, detected[index] or shifted[index], on_scan))

    # detection against testability T = CC of the opposite value + CO
    bins = [(0, 10), (10, 20), (20, 40), (40, 80), (80, 160), (160, 320), (320, INF)]
    binned = []
    for low, high in bins:
        members = [r for r in fault_rows if low <= cap(r[3] + r[4]) < high and r[5] in ("detected", "undetected")]
        hits = sum(1 for r in members if r[5] == "detected")
        binned.append({"low": low, "high": high, "faults": len(members), "detected": hits})

    threshold = {"cc": args.cc_threshold, "co": args.co_threshold}
    flagged = [r for r in nets if not r["scan"] and
               (max(r["cc0"], r["cc1"]) > args.cc_threshold or r["co"] > args.co_threshold)]
    # A net that a buffer drives is counted with the net before the buffer, so that the hold and
    # repair buffers of a routed netlist don't multiply the count.
    buffered_flags = [r for r in flagged if r["buffered"]]
    flagged = [r for r in flagged if not r["buffered"]]
    flagged_ids = {r["index"] for r in flagged}

    by_unit = {}
    for unit_name in sorted({r["unit"] for r in nets} | set(units)):
        members = [r for r in nets if r["unit"] == unit_name and not r["scan"]]
        finite_cc = [max(r["cc0"], r["cc1"]) for r in members if max(r["cc0"], r["cc1"]) < INF]
        finite_co = [r["co"] for r in members if r["co"] < INF]
        counts = units[unit_name]
        by_unit[unit_name] = {
            "nets": len(members),
            "cc_median": percentile(finite_cc, 0.5), "cc_p99": percentile(finite_cc, 0.99),
            "cc_max": max(finite_cc) if finite_cc else 0,
            "co_median": percentile(finite_co, 0.5), "co_p99": percentile(finite_co, 0.99),
            "co_max": max(finite_co) if finite_co else 0,
            "cc_inf": sum(1 for r in members if max(r["cc0"], r["cc1"]) >= INF),
            "co_inf": sum(1 for r in members if r["co"] >= INF),
            "flagged": sum(1 for r in members if r["index"] in flagged_ids),
            "flagged_buffered": sum(1 for r in buffered_flags if r["unit"] == unit_name),
            "scan_nets": sum(1 for r in nets if r["unit"] == unit_name and r["scan"]),
            "scan_faults": counts["scan_faults"], "scan_found": counts["scan_found"],
            "scan_capture": counts["scan_capture"],
            "faults": counts["faults"], "detected": counts["detected"], "chain": counts["chain"],
            "redundant": counts["redundant"],
            "uncontrollable": counts["uncontrollable"], "unobservable": counts["unobservable"],
            "undetected": counts["undetected"],
        }

    # clock gates: the enable that opens each gate, with the faults on the ENA pin
    stem_status = collections.defaultdict(dict)
    for row in fault_rows:
        if " -> " not in row[0]:
            stem_status[row[0]][row[2]] = row[5]
    gated = collections.Counter(g for f in design.flops for g in f[4])
    gates = []
    for cell, name, connections in design.instances:
        if cell.kind != "icg":
            continue
        enable = design.net_index[f"{name}/open"]
        ena = connections[[p for p in cell.gate_enables if not p.startswith("SE")][0]]
        status = stem_status[design.net_names[ena]]
        flops = gated[name]
        gates.append({"gate": name, "unit": unit_of(name, args.top), "cc0": cc0[enable], "cc1": cc1[enable],
                      "co": co[enable], "sa0": status.get(0, "-"), "sa1": status.get(1, "-"), "flops": flops})

    totals = collections.Counter()
    for counts in units.values():
        totals.update(counts)
    return {
        "case": case_name, "hold": hold, "design": design, "nets": nets, "flagged": flagged,
        "flagged_buffered": buffered_flags,
        "by_unit": by_unit, "gates": gates, "totals": dict(totals), "checkpoints": checkpoints,
        "binned": binned, "threshold": threshold, "fault_rows": fault_rows,
        "cc0": cc0, "cc1": cc1, "co": co,
    }


def write_reports(args, results, origin):
    os.makedirs(args.out, exist_ok=True)
    lines = [f"testability of {args.top}", f"netlist {origin['netlist']} sha256 {origin['sha256']} "
             f"written {origin['netlist_time']} UTC, commit {origin['commit']}"
             + (" with rtl/ modified in the work tree" if origin["rtl_modified"] else ""),
             f"patterns {args.batches * WIDTH} random (seed {args.seed}), thresholds CC > {args.cc_threshold}, "
             f"CO > {args.co_threshold}", ""]
    summary = {"origin": origin, "cases": {}}
    for result in results:
        design = result["design"]
        totals = result["totals"]
        coverage = 100.0 * totals.get("detected", 0) / max(1, totals.get("faults", 0))
        lines.append(f"== CASE {result['case']} " + " ".join(f"{k}={v}" for k, v in result["hold"].items()))
        census = design.census
        lines.append(f"cells {census['cells']} ({census['skipped']} fill, tap and decap cells left out), "
                     f"scan flops {census['scan_flops']}, non-scan flops {census['non_scan_flops']}, "
                     f"clock gates {census['clock_gates']}, latches {census['latches']}, "
                     f"clock tree buffers and inverters {census['clock_buffers']}")
        testable = totals.get("faults", 0) - totals.get("redundant", 0) - totals.get("uncontrollable", 0) \
            - totals.get("unobservable", 0)
        found = totals.get("detected", 0) + totals.get("chain", 0)
        lines.append(f"faults {totals.get('faults', 0)} detected {totals.get('detected', 0)} ({coverage:.2f}%) "
                     f"chain test {totals.get('chain', 0)} (with it {100.0 * found / max(1, totals.get('faults', 0)):.2f}%) "
                     f"redundant {totals.get('redundant', 0)} uncontrollable {totals.get('uncontrollable', 0)} "
                     f"unobservable {totals.get('unobservable', 0)} undetected {totals.get('undetected', 0)}, "
                     f"test coverage {100.0 * found / max(1, testable):.2f}% of {testable} testable")
        scan_nets = sum(r["scan_nets"] for r in result["by_unit"].values())
        scan_faults = sum(r["scan_faults"] for r in result["by_unit"].values())
        scan_found = sum(r["scan_found"] for r in result["by_unit"].values())
        scan_capture = sum(r["scan_capture"] for r in result["by_unit"].values())
        lines.append(f"scan path (SI and SE pins, their buffers, lockup latches, scan ports): {scan_nets} nets, "
                     f"not flagged, {scan_faults} faults, {scan_found} detected in capture or by the chain test")
        functional = totals.get("faults", 0) - scan_faults
        lines.append(f"functional faults (off the scan path) {functional}, detected in capture "
                     f"{totals.get('detected', 0) - scan_capture} "
                     f"({100.0 * (totals.get('detected', 0) - scan_capture) / max(1, functional):.2f}%)")
        lines.append("coverage by pattern count: " + ", ".join(
            f"{p}: {100.0 * c / max(1, totals.get('faults', 0)):.2f}%" for p, c in sorted(result["checkpoints"].items())
            if p in (64, 256, 1024, 2048, 4096) or p == max(result["checkpoints"])))
        lines.append("")
        lines.append("detection by testability T = CC(opposite value) + CO, testable faults only")
        for row in result["binned"]:
            share = 100.0 * row["detected"] / row["faults"] if row["faults"] else 0.0
            lines.append(f"  T {row['low']:>4} to {show(row['high']):>4}: {row['faults']:>7} faults, {share:6.2f}% detected")
        lines.append("")
        header = (f"{'unit':<28}{'nets':>7}{'CC med':>7}{'CC p99':>7}{'CC max':>7}{'CC inf':>7}{'CO med':>7}"
                  f"{'CO p99':>7}{'CO max':>7}{'CO inf':>7}{'flag':>6}{'f.buf':>6}{'faults':>8}{'cov %':>8}{'chain':>7}{'+chain':>8}"
                  f"{'scan':>7}{'func %':>8}"
                  f"{'test %':>8}{'redun':>7}{'unctl':>7}{'unobs':>7}{'undet':>7}")
        lines.append(header)
        for unit_name, row in sorted(result["by_unit"].items()):
            cov = 100.0 * row["detected"] / row["faults"] if row["faults"] else 0.0
            testable = row["faults"] - row["redundant"] - row["uncontrollable"] - row["unobservable"]
            found = row["detected"] + row["chain"]
            test = 100.0 * found / testable if testable else 0.0
            both = 100.0 * found / row["faults"] if row["faults"] else 0.0
            functional = row["faults"] - row["scan_faults"]
            func = 100.0 * (row["detected"] - row["scan_capture"]) / functional if functional else 0.0
            lines.append(f"{unit_name:<28}{row['nets']:>7}{row['cc_median']:>7}{row['cc_p99']:>7}{row['cc_max']:>7}"
                         f"{row['cc_inf']:>7}{row['co_median']:>7}{row['co_p99']:>7}{row['co_max']:>7}{row['co_inf']:>7}"
                         f"{row['flagged']:>6}{row['flagged_buffered']:>6}{row['faults']:>8}{cov:>8.2f}{row['chain']:>7}{both:>8.2f}"
                         f"{row['scan_faults']:>7}{func:>8.2f}{test:>8.2f}"
                         f"{row['redundant']:>7}{row['uncontrollable']:>7}{row['unobservable']:>7}{row['undetected']:>7}")
        lines.append("")
        lines.append("clock gates: enable seen by the gate (ENA | SE), faults on the ENA pin")
        for gate in result["gates"]:
            lines.append(f"  {gate['gate']:<52} CC0 {show(gate['cc0']):>4} CC1 {show(gate['cc1']):>4} "
                         f"CO {show(gate['co']):>4} flops {gate['flops']:>5} sa0 {gate['sa0']:<14} sa1 {gate['sa1']}")
        lines.append("")
        lines.append(f"worst nets per unit (by max CC + CO), {len(result['flagged'])} nets over the thresholds "
                     f"and {len(result['flagged_buffered'])} more behind buffers")
        per_unit = collections.defaultdict(list)
        for row in result["nets"]:
            per_unit[row["unit"]].append(row)
        for unit_name in sorted(per_unit):
            finite = [r for r in per_unit[unit_name] if max(r["cc0"], r["cc1"], r["co"]) < INF]
            ranked = sorted(finite, key=lambda r: -(max(r["cc0"], r["cc1"]) + r["co"]))
            held = len(per_unit[unit_name]) - len(finite)
            lines.append(f"  {unit_name} ({held} nets with an infinite measure not listed)")
            for row in ranked[:args.worst]:
                lines.append(f"    {row['net']:<14} CC0 {show(row['cc0']):>4} CC1 {show(row['cc1']):>4} "
                             f"CO {show(row['co']):>4}  driver {row['driver']}, observed at {row['observed']}")
        lines.append("")
        stem = os.path.join(args.out, result["case"])
        with open(stem + ".nets.tsv", "w") as handle:
            handle.write("net\tunit\tcc0\tcc1\tco\tdriver\n")
            for row in result["nets"]:
                handle.write(f"{row['net']}\t{row['unit']}\t{show(row['cc0'])}\t{show(row['cc1'])}\t"
                             f"{show(row['co'])}\t{row['driver']}\n")
        with open(stem + ".faults.tsv", "w") as handle:
            handle.write("site\tunit\tstuck_at\tcontrol\tobserve\tclass\tbatch\tscan_path\n")
            for row in result["fault_rows"]:
                if row[5] != "detected":
                    handle.write(f"{row[0]}\t{row[1]}\t{row[2]}\t{show(row[3])}\t{show(row[4])}\t{row[5]}\t{row[6]}\t"
                                 f"{int(row[7])}\n")
        with open(stem + ".flagged.tsv", "w") as handle:
            handle.write("net\tunit\tcc0\tcc1\tco\tdriver\tobserved_at\n")
            for row in sorted(result["flagged"], key=lambda r: (r["unit"], r["net"])):
                handle.write(f"{row['net']}\t{row['unit']}\t{show(row['cc0'])}\t{show(row['cc1'])}\t"
                             f"{show(row['co'])}\t{row['driver']}\t{row['observed']}\n")
        summary["cases"][result["case"]] = {
            "hold": result["hold"], "totals": result["totals"], "checkpoints": result["checkpoints"],
            "binned": result["binned"], "by_unit": result["by_unit"], "gates": result["gates"],
            "flagged": len(result["flagged"]), "flagged_buffered": len(result["flagged_buffered"]),
            "census": design.census,
        }
        # port measures, for the level that places this one as a black box
        ports = {}
        for bit, n in design.port_inputs:
            ports[bit] = {"cc0": result["cc0"][n], "cc1": result["cc1"][n], "co": result["co"][n]}
        for bit, n in design.port_outputs:
            ports[bit] = {"cc0": result["cc0"][n], "cc1": result["cc1"][n], "co": 0}
        with open(stem + ".ports.json", "w") as handle:
            json.dump({"level": args.top, "origin": origin, "ports": ports}, handle, indent=0)
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)


def main():
    parser = argparse.ArgumentParser(description="SCOAP measures and random-pattern stuck-at fault simulation "
                                     "of a flat gate-level netlist under full scan")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", default=[], help="Liberty file (repeat)")
    parser.add_argument("--kit-liberty", action="store_true",
                        help="add the ASAP7 slow-corner libraries and fakeram7_256x256 from $FLOW_HOME")
    parser.add_argument("--constant", action="append", default=[], type=lambda s: (s.split("=")[0], int(s.split("=")[1])),
                        help="input held during capture, PORT=0|1")
    parser.add_argument("--clock", action="append", default=[], help="clock input port (repeat)")
    parser.add_argument("--scan-clock", action="append", default=[], help="clock whose flops are on the chains")
    parser.add_argument("--non-scan", action="append", default=[], help="instance pattern kept off the chains")
    parser.add_argument("--boundary", action="append", default=[], help="CELL=PORTS.json from the level below")
    parser.add_argument("--case", action="append", default=[],
                        help="NAME or NAME:REGISTER=VALUE,... holding non-scan registers")
    parser.add_argument("--test-point", action="append", default=[],
                        type=lambda s: tuple(s.split(":", 1)),
                        help="observe:INSTANCE/PIN, control0:... or control1:... (net:NAME also), "
                        "tie0:INSTANCE/PIN or tie1:..., unobserve:FLOP")
    parser.add_argument("--shift-enable", action="append", default=[],
                        help="scan enable port: the faults left by capture are simulated again with it at 1")
    parser.add_argument("--shift-batches", type=int, default=4)
    parser.add_argument("--scan-pin", action="append", default=None,
                        help="flop pin that only the scan path uses (default SI, SE)")
    parser.add_argument("--scan-port", action="append", default=None,
                        help="port or black-box pin pattern of the scan path (default scan_in*, scan_out*, scan_en)")
    parser.add_argument("--skip-cell", action="append", default=None,
                        help="cell pattern left out, without connections (default FILLER*, TAPCELL*, DECAP*)")
    parser.add_argument("--batches", type=int, default=32)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cc-threshold", type=int, default=30)
    parser.add_argument("--co-threshold", type=int, default=60)
    parser.add_argument("--worst", type=int, default=5)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.skip_cell is None:
        args.skip_cell = ["FILLER*", "TAPCELL*", "DECAP*"]
    if args.scan_pin is None:
        args.scan_pin = ["SI", "SE"]
    if args.scan_port is None:
        args.scan_port = ["scan_in*", "scan_out*", "scan_en"]
    for kind, _ in args.test_point:
        if kind not in ("observe", "control0", "control1", "tie0", "tie1", "unobserve"):
            parser.error(f"unknown test point kind {kind}")
    if args.kit_liberty:
        if "FLOW_HOME" not in os.environ:
            parser.error("FLOW_HOME is not set")
        folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
        for vt in ("RVT", "LVT", "SLVT"):
            args.liberty += sorted(glob.glob(f"{folder}/asap7sc7p5t_*_{vt}_SS_nldm_*.lib*"))
        args.liberty.append(f"{folder}/fakeram7_256x256.lib")
    if not args.liberty:
        parser.error("no Liberty given")
    for path in args.liberty:
        if not os.path.exists(path):
            parser.error(f"no Liberty file {path}")

    cases = []
    for item in args.case or ["base"]:
        name, _, holds = item.partition(":")
        hold = {}
        for entry in filter(None, holds.split(",")):
            register, value = entry.split("=")
            hold[register] = int(value)
        cases.append((name, hold))

    def log(text):
        print(text, flush=True)

    try:
        origin = provenance(args.netlist)
        results = [analyse(args, name, hold, log) for name, hold in cases]
    except ParseError as error:
        print(f"testability: error: {error}", file=sys.stderr)
        return 2
    except (OSError, KeyError, IndexError, ValueError) as error:
        print(f"testability: error: {type(error).__name__}: {error}", file=sys.stderr)
        return 2
    write_reports(args, results, origin)
    for result in results:
        totals = result["totals"]
        print(f"{result['case']}: fault coverage {100.0 * totals.get('detected', 0) / max(1, totals.get('faults', 0)):.2f}% "
              f"of {totals.get('faults', 0)}, {len(result['flagged'])} nets over the thresholds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
