#!/usr/bin/env python3
# Reset-domain crossings: a flop whose asynchronous reset can assert while a flop it feeds in another reset domain is out of reset must be blocked there by a two-flop qualifier on the capturing clock.

import argparse
import fnmatch
import itertools
import re
import sys
from collections import defaultdict, deque


class Unreadable(Exception):
    pass


# Black boxes: reset pin, clock pins, and for memories the enable pins
# whose drivers give the memory its reset domain
BLACK_BOXES = [
    ("tds_band", "rst_n", ("clk",), ()),
    ("RM_IHPSG13_*", None, ("A_CLK", "B_CLK"), ("A_MEN", "A_BIST_MEN", "B_MEN", "B_BIST_MEN")),
]


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|//[^\n]*|\\\n|[{}();:,]|[^\s{}();:,"\\]+|(\S)', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty_groups(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read Liberty {path}: {error.strerror}")
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        word = match.group(0)
        if match.group(1) is not None:
            line = text.count("\n", 0, match.start()) + 1
            raise Unreadable(f"{path}:{line}: unexpected {word!r}")
        if word.startswith(("/*", "//", "\\")):
            continue
        tokens.append((word, match.start(), match.end()))

    root = Group("file", [])
    stack = [root]
    index = 0

    def where(position):
        return f"{path}:{text.count(chr(10), 0, position) + 1}"

    while index < len(tokens):
        word, start, end = tokens[index]
        if word == "}":
            stack.pop()
            if not stack:
                raise Unreadable(f"{where(start)}: unbalanced brace")
            index += 1
            continue
        if word == ";":
            index += 1
            continue
        if index + 1 >= len(tokens):
            raise Unreadable(f"{where(start)}: truncated at {word!r}")
        following = tokens[index + 1][0]
        if following == ":":
            # value runs to the semicolon or the end of the line
            index += 2
            first = index
            while index < len(tokens) and tokens[index][0] not in (";", "}"):
                if index > first and "\n" in text[tokens[index - 1][2]:tokens[index][1]]:
                    break
                index += 1
            if index == first:
                raise Unreadable(f"{where(start)}: attribute {word} has no value")
            value = text[tokens[first][1]:tokens[index - 1][2]].strip()
            stack[-1].attributes[word] = value.strip('"')
        elif following == "(":
            depth = 0
            close = index + 1
            while close < len(tokens):
                if tokens[close][0] == "(":
                    depth += 1
                elif tokens[close][0] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                close += 1
            if close >= len(tokens):
                raise Unreadable(f"{where(start)}: unclosed parenthesis after {word}")
            inner = text[tokens[index + 1][2]:tokens[close][1]]
            args = [arg.strip().strip('"') for arg in inner.split(",")] if inner.strip() else []
            index = close + 1
            if index < len(tokens) and tokens[index][0] == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes.setdefault(word, args)
        else:
            raise Unreadable(f"{where(start)}: cannot parse at {word!r}")
    if len(stack) != 1:
        raise Unreadable(f"{path}: unclosed group {stack[-1].kind}")
    return root


# Boolean functions of Liberty: ! and ' bind tightest, then ^, then & * and
# juxtaposition, then | +

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"cannot parse function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        if index >= len(tokens):
            raise Unreadable(f"function {text!r} ends early")
        index += 1
        return tokens[index - 1]

    def operand_start(token):
        return token is not None and (token in ("(", "!") or token[0].isalnum() or token[0] == "_")

    def parse_or():
        items = [parse_and()]
        while peek() in ("+", "|"):
            take()
            items.append(parse_and())
        return items[0] if len(items) == 1 else ("or", items)

    def parse_and():
        items = [parse_xor()]
        while True:
            if peek() in ("*", "&"):
                take()
            elif not operand_start(peek()):
                break
            items.append(parse_xor())
        return items[0] if len(items) == 1 else ("and", items)

    def parse_xor():
        term = parse_unary()
        while peek() == "^":
            take()
            term = ("xor", [term, parse_unary()])
        return term

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        term = parse_primary()
        while peek() == "'":
            take()
            term = ("not", term)
        return term

    def parse_primary():
        token = take()
        if token == "(":
            term = parse_or()
            if take() != ")":
                raise Unreadable(f"unbalanced parenthesis in function {text!r}")
            return term
        if token in ("0", "1"):
            return ("const", int(token))
        if token[0].isalpha() or token[0] == "_":
            return ("var", token)
        raise Unreadable(f"unexpected {token!r} in function {text!r}")

    term = parse_or()
    if index != len(tokens):
        raise Unreadable(f"trailing {tokens[index]!r} in function {text!r}")
    return term


def variables(term, found=None):
    found = set() if found is None else found
    if term[0] == "var":
        found.add(term[1])
    elif term[0] == "not":
        variables(term[1], found)
    elif term[0] in ("and", "or", "xor"):
        for item in term[1]:
            variables(item, found)
    return found


def evaluate(term, env):
    kind = term[0]
    if kind == "var":
        return env.get(term[1])
    if kind == "const":
        return term[1]
    if kind == "not":
        value = evaluate(term[1], env)
        return None if value is None else 1 - value
    if kind == "and":
        result = 1
        for item in term[1]:
            value = evaluate(item, env)
            if value == 0:
                return 0
            if value is None:
                result = None
        return result
    if kind == "or":
        result = 0
        for item in term[1]:
            value = evaluate(item, env)
            if value == 1:
                return 1
            if value is None:
                result = None
        return result
    first, second = (evaluate(item, env) for item in term[1])
    return None if first is None or second is None else first ^ second


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.directions = {}
        self.functions = {}
        self.inputs = []
        self.box = None
        self.clock = None
        self.next_state = None
        self.clear = None
        self.preset = None
        self.both_active = (None, None)
        self.state = ("IQ", "IQN")
        self.enables = []
        self.gated_output = None


def build_cell(group):
    cell = Cell(group.args[0])
    for pin in group.children("pin") + group.children("bus"):
        direction = pin.attributes.get("direction")
        for name in pin.args:
            if direction in ("input", "output", "inout"):
                cell.directions[name] = direction
            if "function" in pin.attributes and direction == "output":
                cell.functions[name] = parse_function(pin.attributes["function"])
    cell.inputs = sorted(name for name, direction in cell.directions.items() if direction == "input")
    three_state = any("three_state" in pin.attributes for pin in group.children("pin"))

    for pattern, reset, clocks, enables in BLACK_BOXES:
        if fnmatch.fnmatchcase(cell.name, pattern):
            cell.kind = "box"
            cell.box = (reset, clocks, enables)
            return cell

    sequential = group.children("ff") + group.children("latch")
    if three_state:
        cell.kind = "three_state"
    elif "clock_gating_integrated_cell" in group.attributes:
        cell.kind = "gate"
        for pin in group.children("pin"):
            for name in pin.args:
                if pin.attributes.get("clock_gate_clock_pin") == "true":
                    cell.clock = name
                if pin.attributes.get("clock_gate_enable_pin") == "true" or \
                        pin.attributes.get("clock_gate_test_pin") == "true":
                    cell.enables.append(name)
                if pin.attributes.get("clock_gate_out_pin") == "true":
                    cell.gated_output = name
        if not (cell.clock and cell.enables and cell.gated_output):
            raise Unreadable(f"clock gate {cell.name} has no clock, enable or output pin")
    elif len(sequential) > 1 or group.children("statetable"):
        raise Unreadable(f"cell {cell.name} has a state model this check does not read")
    elif sequential:
        element = sequential[0]
        cell.kind = "flop" if element.kind == "ff" else "latch"
        cell.state = tuple(element.args)
        attributes = element.attributes
        clock = attributes.get("clocked_on" if element.kind == "ff" else "enable")
        data = attributes.get("next_state" if element.kind == "ff" else "data_in")
        if clock is None or data is None:
            raise Unreadable(f"cell {cell.name} has no clock or data function")
        cell.clock = parse_function(clock)
        cell.next_state = parse_function(data)
        cell.clear = parse_function(attributes["clear"]) if "clear" in attributes else None
        cell.preset = parse_function(attributes["preset"]) if "preset" in attributes else None
        levels = {"L": 0, "H": 1}
        cell.both_active = (levels.get(attributes.get("clear_preset_var1")),
                            levels.get(attributes.get("clear_preset_var2")))
        if len(variables(cell.clock)) != 1:
            raise Unreadable(f"cell {cell.name} has a clock function of several pins")
    else:
        outputs = [name for name, direction in cell.directions.items() if direction == "output"]
        missing = [name for name in outputs if name not in cell.functions]
        if missing:
            raise Unreadable(f"cell {cell.name} has output {missing[0]} without a function")
        if any(not variables(cell.functions[name]) for name in outputs):
            cell.kind = "tie"
        else:
            cell.kind = "logic" if outputs else "sink"
    for name, term in cell.functions.items():
        known = set(cell.inputs) | set(cell.state) | {"int_GATE"}
        unknown = variables(term) - known
        if unknown:
            raise Unreadable(f"cell {cell.name} pin {name} uses unknown {sorted(unknown)[0]}")
    return cell


def read_liberty(paths):
    cells = {}
    for path in paths:
        for library in read_liberty_groups(path).children("library"):
            for group in library.children("cell"):
                cells[group.args[0]] = build_cell(group)
    return cells


# Structural Verilog

VERILOG_TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
  | (?P<bad>.)""", re.X | re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


def tokenize_verilog(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read netlist {path}: {error.strerror}")
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "skip":
            continue
        if kind == "bad":
            line = text.count("\n", 0, match.start()) + 1
            raise Unreadable(f"{path}:{line}: unexpected {match.group(0)!r}")
        word = match.group(0)
        if kind == "escaped":
            word = word[1:]
            kind = "name"
        tokens.append((kind, word, match.start()))
    return text, tokens


def read_verilog(path):
    text, tokens = tokenize_verilog(path)
    index = 0

    def fail(message):
        position = tokens[min(index, len(tokens) - 1)][2] if tokens else 0
        raise Unreadable(f"{path}:{text.count(chr(10), 0, position) + 1}: {message}")

    def peek():
        return tokens[index][1] if index < len(tokens) else None

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            fail("unexpected end of file")
        kind, word, _ = tokens[index]
        if expected is not None and word != expected:
            fail(f"expected {expected!r}, found {word!r}")
        index += 1
        return word

    def take_name():
        if index >= len(tokens) or tokens[index][0] != "name":
            fail(f"expected a name, found {peek()!r}")
        return take()

    def take_int():
        word = take()
        if not word.isdigit():
            fail(f"expected a number, found {word!r}")
        return int(word)

    def parse_expression():
        if peek() == "{":
            take()
            parts = [parse_expression()]
            while peek() == ",":
                take()
                parts.append(parse_expression())
            take("}")
            return ("concat", parts)
        if index < len(tokens) and tokens[index][0] == "number":
            return ("number", take())
        name = take_name()
        if peek() == "[":
            take()
            high = take_int()
            low = high
            if peek() == ":":
                take()
                low = take_int()
            take("]")
            return ("select", name, high, low)
        return ("name", name)

    modules = {}
    while index < len(tokens):
        take("module")
        module = Module(take_name())
        modules[module.name] = module
        if peek() == "(":
            take()
            while peek() != ")":
                if peek() in ("input", "output", "inout"):
                    fail("ANSI port declarations are not read")
                module.ports.append(take_name())
                if peek() == ",":
                    take()
            take(")")
        take(";")
        while peek() != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                span = None
                if peek() == "[":
                    take()
                    span = (take_int(), None)
                    take(":")
                    span = (span[0], take_int())
                    take("]")
                while True:
                    name = take_name()
                    if span:
                        module.ranges[name] = span
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if peek() != ",":
                        break
                    take()
                take(";")
            elif keyword == "assign":
                target = parse_expression()
                take("=")
                module.assigns.append((target, parse_expression()))
                take(";")
            elif tokens[index - 1][0] == "name":
                if peek() == "#":
                    fail("parameterized instances are not read")
                instance = take_name()
                take("(")
                pins = {}
                while peek() != ")":
                    if peek() != ".":
                        fail("positional connections are not read")
                    take(".")
                    pin = take_name()
                    take("(")
                    pins[pin] = None if peek() == ")" else parse_expression()
                    take(")")
                    if peek() == ",":
                        take()
                take(")")
                take(";")
                module.instances.append((keyword, instance, pins))
            else:
                fail(f"cannot parse statement at {keyword!r}")
        take("endmodule")
    return modules


# Flattened design

class Design:
    def __init__(self, module, cells):
        self.cells = cells
        self.parent = {}
        self.names = {}
        self.ranges = module.ranges

        def bits(expression):
            kind = expression[0]
            if kind == "concat":
                return [bit for part in expression[1] for bit in bits(part)]
            if kind == "number":
                return number_bits(expression[1])
            if kind == "select":
                _, name, high, low = expression
                step = -1 if high >= low else 1
                return [("net", name, position) for position in range(high, low + step, step)]
            name = expression[1]
            if name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                return [("net", name, position) for position in range(high, low + step, step)]
            return [("net", name, None)]

        def number_bits(word):
            if "'" not in word:
                raise Unreadable(f"unsized number {word} in a connection")
            size, value = word.split("'")
            value = value.lstrip("sS")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ?]", digits):
                raise Unreadable(f"unknown bits in {word}")
            number = int(digits, base)
            width = int(size) if size else 32
            return [("const", (number >> position) & 1) for position in range(width - 1, -1, -1)]

        for target, source in module.assigns:
            left, right = bits(target), bits(source)
            if len(left) != len(right):
                raise Unreadable(f"assign of {len(right)} bits to {len(left)} bits")
            for a, b in zip(left, right):
                self.union(a, b)

        self.instances = []
        for cell_name, name, pins in module.instances:
            if cell_name not in cells:
                raise Unreadable(f"instance {name} is of unknown cell {cell_name}")
            cell = cells[cell_name]
            if cell.kind == "three_state":
                raise Unreadable(f"instance {name} is of three-state cell {cell_name}, which is not modelled")
            connections = {}
            for pin, expression in pins.items():
                if pin not in cell.directions:
                    raise Unreadable(f"instance {name} connects pin {pin} that {cell_name} does not have")
                if expression is None:
                    continue
                connections[pin] = [self.find(bit) for bit in bits(expression)]
                if cell.kind != "box" and len(connections[pin]) != 1:
                    raise Unreadable(f"instance {name} pin {pin} has {len(connections[pin])} bits")
            if cell.kind in ("logic", "flop", "latch", "gate"):
                open_pins = [pin for pin in cell.inputs if pin not in connections]
                if open_pins:
                    raise Unreadable(f"instance {name} has input {open_pins[0]} unconnected")
            self.instances.append((name, cell, connections))

        self.ports = {}
        for port in module.ports:
            direction = module.directions.get(port)
            if direction is None:
                raise Unreadable(f"port {port} has no direction")
            self.ports[port] = (direction, [self.find(bit) for bit in bits(("name", port))])

        # drivers and loads
        self.driver = {}
        self.loads = defaultdict(list)
        for port, (direction, nets) in self.ports.items():
            if direction == "inout":
                raise Unreadable(f"inout port {port} is not read")
            if direction == "input":
                for bit, net in zip(bits(("name", port)), nets):
                    self.set_driver(net, ("port", self.net_name(bit)))
        for number, (name, cell, connections) in enumerate(self.instances):
            for pin, nets in connections.items():
                direction = cell.directions[pin]
                for position, net in enumerate(nets):
                    if direction == "output":
                        self.set_driver(net, ("pin", number, pin))
                    elif direction == "input":
                        self.loads[net].append((number, pin))
        for key in list(self.parent):
            root = self.find(key)
            if key[0] == "const":
                self.set_driver(root, ("const", key[1]), quiet=True)

    def find(self, key):
        self.parent.setdefault(key, key)
        root = key
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[key] != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a == b:
            return
        # constants stay the root of their class
        if b[0] == "const":
            a, b = b, a
        if a[0] == "const" and b[0] == "const":
            raise Unreadable("assign joins constant 0 and constant 1")
        self.parent[b] = a

    def set_driver(self, net, driver, quiet=False):
        previous = self.driver.get(net)
        if previous is not None and previous != driver:
            if quiet and previous[0] == "const":
                return
            raise Unreadable(f"net {self.net_name(net)} has two drivers")
        self.driver[net] = driver

    def net_name(self, net):
        if net[0] == "const":
            return f"1'b{net[1]}"
        return net[1] if net[2] is None else f"{net[1]}[{net[2]}]"


# Values: 0, 1, or None for unknown. A cell's output value and the inputs
# it still depends on are found by trying every value of its unknown inputs.

class Logic:
    def __init__(self, design):
        self.design = design
        self.cache = {}

    def resolve(self, term, pins, values):
        key = (id(term), tuple(values.get(pin) for pin in pins))
        found = self.cache.get(key)
        if found is not None:
            return found
        unknown = [pin for pin in pins if values.get(pin) is None]
        env = dict(values)
        outcomes = {}
        for assignment in itertools.product((0, 1), repeat=len(unknown)):
            env.update(zip(unknown, assignment))
            outcomes[assignment] = evaluate(term, env)
        results = set(outcomes.values())
        value = results.pop() if len(results) == 1 else None
        live = []
        for position, pin in enumerate(unknown):
            for assignment, outcome in outcomes.items():
                if assignment[position] == 0:
                    flipped = assignment[:position] + (1,) + assignment[position + 1:]
                    if outcome != outcomes[flipped]:
                        live.append(pin)
                        break
        found = (value, tuple(live))
        self.cache[key] = found
        return found

    def pin_values(self, number, values):
        _, cell, connections = self.design.instances[number]
        result = {}
        for pin in cell.inputs:
            nets = connections.get(pin)
            result[pin] = values.get(nets[0]) if nets else None
        return result

    def output(self, number, pin, values):
        _, cell, connections = self.design.instances[number]
        term = cell.functions[pin]
        pins = sorted(variables(term))
        return self.resolve(term, pins, self.pin_values(number, values))

    def state(self, number, values):
        # Steady value of a flop or latch: its reset value when the reset is
        # active, its data value once clocked, unknown when these differ.
        _, cell, _ = self.design.instances[number]
        env = self.pin_values(number, values)
        clear = self.term_value(cell.clear, env)
        preset = self.term_value(cell.preset, env)
        possible = set()
        if clear == 1 and preset == 1:
            possible.add(cell.both_active[0])
        else:
            if clear in (1, None):
                possible.add(0)
            if preset in (1, None):
                possible.add(1)
            if clear in (0, None) and preset in (0, None):
                data, _ = self.resolve(cell.next_state, sorted(variables(cell.next_state)), env)
                possible.add(data)
        return possible.pop() if len(possible) == 1 else None

    def term_value(self, term, env):
        if term is None:
            return 0
        return self.resolve(term, sorted(variables(term)), env)[0]

    def data_pins(self, number, values):
        _, cell, _ = self.design.instances[number]
        env = self.pin_values(number, values)
        return self.resolve(cell.next_state, sorted(variables(cell.next_state)), env)[1]

    def propagate(self, seeds, through_state):
        # Fixed point from the seeds; with through_state, flops and latches
        # take their steady value as well.
        design = self.design
        values = dict(seeds)
        pending = deque(range(len(design.instances)))
        queued = set(pending)
        while pending:
            number = pending.popleft()
            queued.discard(number)
            _, cell, connections = design.instances[number]
            updates = []
            if cell.kind in ("logic", "tie"):
                for pin in cell.functions:
                    if pin in connections:
                        updates.append((connections[pin][0], self.output(number, pin, values)[0]))
            elif cell.kind in ("flop", "latch") and through_state:
                state = self.state(number, values)
                if state is not None:
                    inverse = cell.both_active[1] if self.both_reset(number, values) else 1 - state
                    env = {cell.state[0]: state, cell.state[1]: inverse}
                    for pin, term in cell.functions.items():
                        if pin in connections:
                            updates.append((connections[pin][0], evaluate(term, env)))
            for net, value in updates:
                if value is None or net in values:
                    continue
                values[net] = value
                for load, _ in design.loads.get(net, ()):
                    if load not in queued:
                        queued.add(load)
                        pending.append(load)
        return values

    def both_reset(self, number, values):
        _, cell, _ = self.design.instances[number]
        env = self.pin_values(number, values)
        return self.term_value(cell.clear, env) == 1 and self.term_value(cell.preset, env) == 1


def instance_group(name):
    name = name.replace("\\", "")
    name = name.split("$", 1)[0]
    name = re.sub(r"\[\d+\]", "", name)
    return re.sub(r"_reg$", "", name)


class Check:
    def __init__(self, design, ties):
        self.design = design
        self.logic = Logic(design)
        seeds = {net: driver[1] for net, driver in design.driver.items() if driver[0] == "const"}
        for port, value in ties.items():
            if port not in design.ports or design.ports[port][0] != "input":
                raise Unreadable(f"tied port {port} is not an input of the netlist")
            for net in design.ports[port][1]:
                seeds[net] = value
        self.functional = self.logic.propagate(seeds, through_state=True)
        self.elements = [number for number, (_, cell, _) in enumerate(design.instances)
                         if cell.kind in ("flop", "latch")]
        self.boxes = [number for number, (_, cell, _) in enumerate(design.instances) if cell.kind == "box"]
        self.memo = {}
        self.trace_clocks()
        self.domains = {number: self.element_sources(number) for number in self.elements}
        for number in self.boxes:
            reset = design.instances[number][1].box[0]
            if reset:
                self.domains[number] = self.pin_sources(number, reset)
        self.launch_domain = {}
        for number in self.elements + self.boxes:
            _, cell, connections = design.instances[number]
            if cell.kind == "box" and not cell.box[0]:
                continue
            for pin, nets in connections.items():
                if cell.directions[pin] == "output":
                    for net in nets:
                        if net not in self.functional:
                            self.launch_domain[net] = (number, pin, self.domains[number])
        for number in self.boxes:
            _, cell, _ = design.instances[number]
            if not cell.box[0]:
                self.domains[number] = self.enable_domain(number)

    # reset sources

    def net_sources(self, net, visiting=frozenset()):
        design = self.design
        if net in self.functional:
            return frozenset()
        if net in self.memo:
            return self.memo[net]
        driver = design.driver.get(net)
        if driver is None:
            raise Unreadable(f"reset net {design.net_name(net)} has no driver")
        if driver[0] == "port":
            result = frozenset([driver[1]])
        elif driver[0] == "const":
            result = frozenset()
        else:
            number, pin = driver[1], driver[2]
            _, cell, connections = design.instances[number]
            if number in visiting:
                return frozenset()
            visiting = visiting | {number}
            if cell.kind == "logic":
                _, live = self.logic.output(number, pin, self.functional)
                result = frozenset().union(*(self.net_sources(connections[input_pin][0], visiting)
                                             for input_pin in live))
            elif cell.kind in ("flop", "latch"):
                result = self.element_sources(number, visiting)
            elif cell.kind == "box":
                reset = cell.box[0]
                result = self.pin_sources(number, reset, visiting) if reset else frozenset()
            else:
                raise Unreadable(f"reset net {design.net_name(net)} is driven by clock gate {design.instances[number][0]}")
        self.memo[net] = result
        return result

    def element_sources(self, number, visiting=frozenset()):
        _, cell, connections = self.design.instances[number]
        env = self.logic.pin_values(number, self.functional)
        sources = set()
        for term in (cell.clear, cell.preset):
            if term is None:
                continue
            value, live = self.logic.resolve(term, sorted(variables(term)), env)
            if value == 0:
                continue
            for pin in live:
                sources |= self.net_sources(connections[pin][0], visiting | {number})
        return frozenset(sources)

    def pin_sources(self, number, pin, visiting=frozenset()):
        _, cell, connections = self.design.instances[number]
        if pin not in connections:
            raise Unreadable(f"{self.design.instances[number][0]} has no connection on {pin}")
        return frozenset().union(*(self.net_sources(net, visiting) for net in connections[pin]))

    def enable_domain(self, number):
        # A memory takes the domain of the flops that drive its enables,
        # since it writes only on a clock edge with an enable high.
        _, cell, connections = self.design.instances[number]
        sources = set()
        seen = set()
        stack = [net for pin in cell.box[2] for net in connections.get(pin, ())]
        while stack:
            net = stack.pop()
            if net in seen or net in self.functional:
                continue
            seen.add(net)
            if net in self.launch_domain:
                sources |= self.launch_domain[net][2]
                continue
            driver = self.design.driver.get(net)
            if driver and driver[0] == "pin":
                driver_number, pin = driver[1], driver[2]
                _, driver_cell, driver_connections = self.design.instances[driver_number]
                if driver_cell.kind == "logic":
                    _, live = self.logic.output(driver_number, pin, self.functional)
                    stack.extend(driver_connections[input_pin][0] for input_pin in live)
        return frozenset(sources)

    # clocks

    def trace_clock(self, net):
        # Back through buffers, inverters, clock muxes set by the ties and
        # clock gates, to a port or the first other driver.
        gates = []
        while True:
            driver = self.design.driver.get(net)
            if not driver or driver[0] != "pin":
                break
            number, pin = driver[1], driver[2]
            _, cell, connections = self.design.instances[number]
            if cell.kind == "gate":
                gates.append(number)
                net = connections[cell.clock][0]
            elif cell.kind == "logic":
                _, live = self.logic.output(number, pin, self.functional)
                if len(live) != 1:
                    break
                net = connections[live[0]][0]
            else:
                break
        return net, gates

    def trace_clocks(self):
        design = self.design
        self.clock = {}
        self.behind_gate = defaultdict(list)
        for number in self.elements:
            _, cell, connections = design.instances[number]
            pin = next(iter(variables(cell.clock)))
            if pin not in connections:
                raise Unreadable(f"{design.instances[number][0]} has no clock connection")
            root, gates = self.trace_clock(connections[pin][0])
            self.clock[number] = root
            for gate in gates:
                self.behind_gate[gate].append(number)
        for number in self.boxes:
            _, cell, connections = design.instances[number]
            clocks = [pin for pin in cell.box[1] if pin in connections]
            if clocks:
                self.clock[number] = self.trace_clock(connections[clocks[0]][0])[0]

    # data paths

    def captures(self, number, pin, values):
        # capture points a load pin stands for, with the pin that is reached
        _, cell, _ = self.design.instances[number]
        if cell.kind in ("flop", "latch"):
            if pin in self.logic.data_pins(number, values):
                return [(number, pin)]
            return []
        if cell.kind == "gate":
            # the gate opens on any of its enables
            name, _, connections = self.design.instances[number]
            enables = [values.get(connections[enable][0]) for enable in cell.enables]
            if pin in cell.enables and values.get(connections[pin][0]) is None and 1 not in enables:
                return [(element, f"{name}/{pin}") for element in self.behind_gate[number]]
            return []
        if cell.kind == "box":
            if pin != cell.box[0] and pin not in cell.box[1]:
                return [(number, pin)]
        return []

    def forward(self, starts, values):
        # Reach from the launch nets through logic that still depends on its
        # input; returns every capture point with the net it was reached from.
        design = self.design
        previous = {net: None for net in starts}
        queue = deque(starts)
        reached = {}
        while queue:
            net = queue.popleft()
            for number, pin in design.loads.get(net, ()):
                _, cell, connections = design.instances[number]
                if cell.kind == "logic":
                    for output in cell.functions:
                        if output not in connections:
                            continue
                        target = connections[output][0]
                        if target in previous or target in values:
                            continue
                        _, live = self.logic.output(number, output, values)
                        if pin in live:
                            previous[target] = (net, number, pin, output)
                            queue.append(target)
                else:
                    for capture in self.captures(number, pin, values):
                        reached.setdefault(capture, (net, number, pin))
        return reached, previous

    def path(self, reached_entry, previous):
        design = self.design
        net, number, pin = reached_entry
        steps = [f"{design.instances[number][0]}/{pin}"]
        while previous.get(net) is not None:
            net, through, _, output = previous[net]
            steps.append(f"{design.instances[through][0]}/{output}")
        driver = design.driver.get(net)
        if driver and driver[0] == "pin":
            steps.append(f"{design.instances[driver[1]][0]}/{driver[2]}")
        return " > ".join(reversed(steps))

    # qualifiers

    def chain_driver(self, number):
        # the launch that feeds this flop's only data pin through buffers
        design = self.design
        pins = self.logic.data_pins(number, self.functional)
        if len(pins) != 1:
            return None
        net = design.instances[number][2][pins[0]][0]
        while True:
            driver = design.driver.get(net)
            if not driver:
                return None
            if driver[0] == "port":
                return ("port", driver[1])
            if driver[0] != "pin":
                return None
            _, cell, connections = design.instances[driver[1]]
            if cell.kind in ("flop", "latch"):
                return ("element", driver[1])
            term = cell.functions.get(driver[2]) if cell.kind == "logic" else None
            if term is None or term[0] != "var":
                return None
            net = connections[term[1]][0]

    def qualifiers(self, source, clock):
        stage = set()
        for number in self.elements:
            if self.clock[number] != clock:
                continue
            driver = self.chain_drivers[number]
            if driver is None:
                continue
            if driver[0] == "port" and driver[1] == source:
                stage.add(number)
            elif driver[0] == "element" and source in self.domains[driver[1]]:
                stage.add(number)
        found = set()
        while stage:
            following = {number for number in self.elements
                         if self.clock[number] == clock and self.chain_drivers[number] is not None
                         and self.chain_drivers[number][0] == "element"
                         and self.chain_drivers[number][1] in stage} - found
            found |= following
            stage = following
        return found

    def asserted_state(self, source):
        # Steady state with the source held at the level that resets its
        # flops, and every other free input unknown.
        if source in self.asserted_cache:
            return self.asserted_cache[source]
        port = self.design.ports.get(source)
        best = (0, None)
        if port:
            for level in (0, 1):
                seeds = dict(self.functional)
                for net in port[1]:
                    seeds[net] = level
                values = self.logic.propagate(seeds, through_state=True)
                in_reset = sum(1 for number in self.elements
                               if source in self.domains[number] and self.in_reset(number, values))
                if in_reset > best[0]:
                    best = (in_reset, values)
        self.asserted_cache[source] = best[1]
        return best[1]

    def in_reset(self, number, values):
        _, cell, _ = self.design.instances[number]
        env = self.logic.pin_values(number, values)
        return self.logic.term_value(cell.clear, env) == 1 or self.logic.term_value(cell.preset, env) == 1

    def blocked_values(self, source, clock):
        key = (source, clock)
        if key in self.scenario_cache:
            return self.scenario_cache[key]
        asserted = self.asserted_state(source)
        seeds = dict(self.functional)
        qualifiers = self.qualifiers(source, clock)
        held = 0
        for number in qualifiers:
            state = self.logic.state(number, asserted) if asserted is not None else None
            if state is None:
                continue
            held += 1
            _, cell, connections = self.design.instances[number]
            env = {cell.state[0]: state, cell.state[1]: 1 - state}
            for pin, term in cell.functions.items():
                if pin in connections:
                    seeds[connections[pin][0]] = evaluate(term, env)
        values = self.logic.propagate(seeds, through_state=False)
        self.scenario_cache[key] = (values, len(qualifiers), held)
        return self.scenario_cache[key]

    def run(self):
        design = self.design
        self.chain_drivers = {number: self.chain_driver(number) for number in self.elements}
        self.asserted_cache = {}
        self.scenario_cache = {}
        capture_domains = {self.domains[number] for number in self.elements + self.boxes}
        launches = defaultdict(list)
        for net, (number, pin, domain) in self.launch_domain.items():
            if any(not domain <= other for other in capture_domains):
                launches[(instance_group(design.instances[number][0]), domain)].append(net)

        hazards = {}
        for (group, domain), nets in sorted(launches.items(), key=lambda item: item[0][0]):
            reached, _ = self.forward(nets, self.functional)
            for capture, entry in reached.items():
                number = capture[0]
                missing = domain - self.domains[number]
                for source in sorted(missing):
                    values, count, held = self.blocked_values(source, self.clock.get(number))
                    key = (group, instance_group(design.instances[number][0]), source)
                    record = hazards.setdefault(key, {"captures": [], "values": values, "nets": set(),
                                                      "qualifiers": (count, held)})
                    record["nets"].update(nets)
                    record["captures"].append(capture)

        found = []
        self.blocked = []
        for (group, target, source), record in sorted(hazards.items()):
            reached, previous = self.forward(sorted(record["nets"]), record["values"])
            open_captures = [capture for capture in record["captures"] if capture in reached]
            if not open_captures:
                self.blocked.append((group, target, source, len(record["captures"]), record["qualifiers"]))
                continue
            example = open_captures[0]
            found.append((group, target, source, len(open_captures), len(record["captures"]),
                          record["qualifiers"], self.path(reached[example], previous)))
        return found


def format_domain(domain):
    return "{" + ", ".join(sorted(domain)) + "}" if domain else "{} (no asynchronous reset)"


def main():
    parser = argparse.ArgumentParser(description="Reset-domain crossing check of a flat gate-level netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--tie", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--report")
    options = parser.parse_args()

    lines = []

    def say(text):
        print(text)
        lines.append(text)

    try:
        ties = {}
        for item in options.tie:
            port, _, value = item.partition("=")
            if value not in ("0", "1"):
                raise Unreadable(f"tie {item} is not PORT=0 or PORT=1")
            ties[port] = int(value)
        cells = read_liberty(options.liberty)
        modules = read_verilog(options.netlist)
        if options.top not in modules:
            raise Unreadable(f"{options.netlist} has no module {options.top}")
        design = Design(modules[options.top], cells)
        check = Check(design, ties)
        hazards = check.run()
    except Unreadable as error:
        say(f"ERROR reset domains: {error}")
        status = 2
    except Exception as error:
        say(f"ERROR reset domains: {type(error).__name__}: {error}")
        status = 2
    else:
        counts = defaultdict(int)
        for number in check.elements:
            counts[check.domains[number]] += 1
        say(f"netlist {options.netlist}")
        for domain, count in sorted(counts.items(), key=lambda item: -item[1]):
            say(f"domain {format_domain(domain)}: {count} flops")
        for number in check.boxes:
            name, cell, _ = design.instances[number]
            say(f"black box {name} ({cell.name}): domain {format_domain(check.domains[number])}")
        for group, target, source, count, (qualifiers, held) in check.blocked:
            say(f"blocked {group} -> {target} reset {source}: {count} capture pins, "
                f"{qualifiers} qualifiers ({held} held) on the capturing clock")
        for group, target, source, open_count, count, (qualifiers, held), example in hazards:
            say(f"HAZARD {group} -> {target} reset {source}: {open_count} of {count} capture pins open, "
                f"{qualifiers} qualifiers ({held} held) on the capturing clock; path {example}")
        verdict = "FAIL" if hazards else "PASS"
        say(f"{verdict} reset domains: {len(check.elements)} flops in {len(counts)} domains, "
            f"{len(hazards)} hazards")
        status = 1 if hazards else 0
    if options.report:
        try:
            with open(options.report, "w") as report:
                report.write("\n".join(lines) + "\n")
        except OSError as error:
            print(f"ERROR reset domains: cannot write {options.report}: {error.strerror}")
            status = 2
    return status


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    sys.exit(main())
