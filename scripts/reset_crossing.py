#!/usr/bin/env python3
"""Registers of one clock that sample a register which another domain's reset clears asynchronously.

  reset_crossing.py NETLIST LIBERTY --reset PORT --clock PORT [--tie PORT=0|1] [--blackbox RTL]
                    [--allow REGISTER=SOURCE]

Sources are the reset port and every register that it clears or presets, through logic or through another
source. Each source may be read by one register of the clock outside that reset, the first stage of a
synchronizer, or by the single reader that --allow names. Cell functions and pin directions come from the
Liberty, black-box ports from their RTL; whatever cannot be read or classified fails the check (exit 2).
"""

import argparse
import itertools
import re
import sys


class CheckError(Exception):
    pass


# Liberty groups and attributes
LIBERTY_TOKEN = re.compile(r'\s+|\\\r?\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(text):
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            raise CheckError(f"Liberty: unreadable text at offset {position}")
        position = match.end()
        token = match.group()
        if token.isspace() or token.startswith("/*") or token.startswith("\\"):
            continue
        yield token
    if position != len(text):
        raise CheckError(f"Liberty: unreadable text at offset {position}")


def liberty_group(tokens, index, kind, args):
    group = {"kind": kind, "args": args, "attrs": {}, "groups": []}
    while True:
        if index >= len(tokens):
            raise CheckError(f"Liberty: group {kind} ({', '.join(args)}) is not closed")
        name = tokens[index]
        if name == "}":
            return group, index + 1
        if index + 1 >= len(tokens):
            raise CheckError(f"Liberty: statement {name} is cut off")
        mark = tokens[index + 1]
        if mark == ":":
            end = index + 2
            while end < len(tokens) and tokens[end] != ";":
                end += 1
            if end >= len(tokens) or end == index + 2:
                raise CheckError(f"Liberty: attribute {name} has no value")
            group["attrs"][name] = " ".join(token.strip('"') for token in tokens[index + 2:end])
            index = end + 1
        elif mark == "(":
            end = index + 2
            while end < len(tokens) and tokens[end] != ")":
                end += 1
            if end >= len(tokens):
                raise CheckError(f"Liberty: arguments of {name} are not closed")
            group_args = [token.strip('"') for token in tokens[index + 2:end] if token != ","]
            index = end + 1
            if index < len(tokens) and tokens[index] == "{":
                child, index = liberty_group(tokens, index + 1, name, group_args)
                group["groups"].append(child)
            elif index < len(tokens) and tokens[index] == ";":
                index += 1
            else:
                raise CheckError(f"Liberty: statement {name} ({', '.join(group_args)}) has no end")
        else:
            raise CheckError(f"Liberty: unexpected {mark!r} after {name}")


def read_liberty(path):
    try:
        with open(path) as stream:
            tokens = list(liberty_tokens(stream.read()))
    except OSError as error:
        raise CheckError(f"cannot read the Liberty: {error}")
    if len(tokens) < 4 or tokens[0] != "library" or tokens[1] != "(":
        raise CheckError(f"{path} does not start with a library group")
    end = tokens.index(")")
    if tokens[end + 1] != "{":
        raise CheckError(f"{path}: the library group has no body")
    library, index = liberty_group(tokens, end + 2, "library", tokens[2:end])
    if index != len(tokens):
        raise CheckError(f"{path}: text after the library group")
    cells = {}
    for group in library["groups"]:
        if group["kind"] == "cell":
            cells[group["args"][0]] = group
    if not cells:
        raise CheckError(f"{path} holds no cell")
    return cells


# Liberty Boolean functions
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[()!'*&+|^])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"function {text!r}: unreadable at {text[position:]!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1

    def primary(index):
        if index >= len(tokens):
            raise CheckError(f"function {text!r} is cut off")
        token = tokens[index]
        if token == "!":
            node, index = primary(index + 1)
            node = ("not", node)
        elif token == "(":
            node, index = disjunction(index + 1)
            if index >= len(tokens) or tokens[index] != ")":
                raise CheckError(f"function {text!r}: unbalanced parentheses")
            index += 1
        elif token in ("0", "1"):
            node, index = ("const", int(token)), index + 1
        elif re.match(r"[A-Za-z_]", token):
            node, index = ("var", token), index + 1
        else:
            raise CheckError(f"function {text!r}: unexpected {token!r}")
        while index < len(tokens) and tokens[index] == "'":
            node, index = ("not", node), index + 1
        return node, index

    def exclusive(index):
        node, index = primary(index)
        while index < len(tokens) and tokens[index] == "^":
            right, index = primary(index + 1)
            node = ("xor", node, right)
        return node, index

    def conjunction(index):
        node, index = exclusive(index)
        while index < len(tokens):
            if tokens[index] in ("*", "&"):
                right, index = exclusive(index + 1)
            elif tokens[index] == "(" or tokens[index] == "!" or re.match(r"[A-Za-z_01]", tokens[index]):
                right, index = exclusive(index)
            else:
                break
            node = ("and", node, right)
        return node, index

    def disjunction(index):
        node, index = conjunction(index)
        while index < len(tokens) and tokens[index] in ("+", "|"):
            right, index = conjunction(index + 1)
            node = ("or", node, right)
        return node, index

    node, index = disjunction(0)
    if index != len(tokens):
        raise CheckError(f"function {text!r}: unexpected {tokens[index]!r}")
    return node


def evaluate(node, values):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "var":
        return values[node[1]]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(variables(child) for child in node[1:]))


def dependence(node, constants):
    """The variables that the function depends on with the given ones held, or its constant value."""
    free = sorted(variables(node) - set(constants))
    if len(free) > 12:
        raise CheckError(f"a function of {len(free)} free inputs is too wide to enumerate")
    results = {}
    for bits in itertools.product((0, 1), repeat=len(free)):
        values = dict(constants)
        values.update(zip(free, bits))
        results[bits] = evaluate(node, values)
    if len(set(results.values())) < 2:
        return set(), next(iter(results.values()))
    needed = set()
    for position, name in enumerate(free):
        for bits, result in results.items():
            if bits[position] == 0:
                flipped = bits[:position] + (1,) + bits[position + 1:]
                if results[flipped] != result:
                    needed.add(name)
                    break
    return needed, None


# Cell classes from the Liberty
class CellModel:
    def __init__(self, name, group):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.kind = None
        self.state = None
        self.problem = None
        pins = [child for child in group["groups"] if child["kind"] == "pin"]
        if any(child["kind"] == "bus" or child["kind"] == "bundle" for child in group["groups"]):
            self.problem = "has buses"
            return
        for pin in pins:
            direction = pin["attrs"].get("direction")
            if direction == "internal":
                continue
            if direction not in ("input", "output"):
                self.problem = f"pin {pin['args'][0]} has direction {direction}"
                return
            self.directions[pin["args"][0]] = direction
        storage = [child for child in group["groups"] if child["kind"] in ("ff", "latch", "statetable")]
        outputs = [pin for pin in pins if pin["attrs"].get("direction") == "output"]
        try:
            if "clock_gating_integrated_cell" in group["attrs"]:
                self.classify_gate(pins)
            elif storage:
                self.classify_storage(storage, outputs)
            elif not outputs:
                self.kind = "physical"
            else:
                self.kind = "logic"
                for pin in outputs:
                    if "three_state" in pin["attrs"] or "function" not in pin["attrs"]:
                        self.problem = f"output {pin['args'][0]} has no plain function"
                        return
                    self.functions[pin["args"][0]] = parse_function(pin["attrs"]["function"])
        except CheckError as error:
            self.problem = str(error)

    def classify_gate(self, pins):
        roles = {"clock_gate_clock_pin": [], "clock_gate_enable_pin": [], "clock_gate_test_pin": [],
                 "clock_gate_out_pin": []}
        for pin in pins:
            for role in roles:
                if pin["attrs"].get(role) == "true":
                    roles[role].append(pin["args"][0])
        if len(roles["clock_gate_clock_pin"]) != 1 or len(roles["clock_gate_out_pin"]) != 1 \
                or not roles["clock_gate_enable_pin"]:
            self.problem = "clock gate without one clock, one output and an enable"
            return
        self.kind = "gate"
        self.state = {"clock": roles["clock_gate_clock_pin"][0], "output": roles["clock_gate_out_pin"][0],
                      "enables": roles["clock_gate_enable_pin"] + roles["clock_gate_test_pin"]}

    def classify_storage(self, storage, outputs):
        if len(storage) != 1 or storage[0]["kind"] == "statetable":
            self.problem = "storage other than one ff or latch group"
            return
        group = storage[0]
        attrs = group["attrs"]
        names = group["args"]
        if group["kind"] == "ff":
            self.kind = "flop"
            data, clock = attrs.get("next_state"), attrs.get("clocked_on")
        else:
            self.kind = "latch"
            data, clock = attrs.get("data_in"), attrs.get("enable")
        if not data or not clock:
            self.problem = f"{group['kind']} group without data or clock"
            return
        self.state = {"data": parse_function(data), "clock": parse_function(clock),
                      "async": [parse_function(attrs[key]) for key in ("clear", "preset") if key in attrs]}
        for pin in outputs:
            function = pin["attrs"].get("function")
            if function is None or not variables(parse_function(function)) <= set(names):
                self.problem = f"output {pin['args'][0]} is not a function of the stored state"
                return
            self.functions[pin["args"][0]] = None


# Netlist
NETLIST_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+"
                           r"|[A-Za-z_][A-Za-z0-9_$]*|\d+|[()\[\]{}.,;:=#]", re.S)


def netlist_tokens(text):
    tokens = []
    position = 0
    for match in NETLIST_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        token = match.group()
        if token.isspace() or token.startswith("//") or token.startswith("/*"):
            continue
        tokens.append(token)
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise CheckError(f"netlist line {line}: unreadable text {text[position:position + 30]!r}")
    return tokens


def constant_bits(token):
    width, _, rest = token.partition("'")
    base, digits = rest.lstrip("sS")[0].lower(), rest.lstrip("sS")[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise CheckError(f"netlist constant {token} holds x or z")
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    return [("const", (value >> bit) & 1) for bit in reversed(range(int(width)))]


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as stream:
                self.tokens = netlist_tokens(stream.read())
        except OSError as error:
            raise CheckError(f"cannot read the netlist: {error}")
        self.index = 0
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.aliases = []
        self.read_module()

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise CheckError("netlist: unexpected end")
        token = self.tokens[self.index]
        if expected is not None and token != expected:
            raise CheckError(f"netlist: expected {expected!r}, found {token!r} (token {self.index})")
        self.index += 1
        return token

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not re.match(r"[A-Za-z_]", token):
            raise CheckError(f"netlist: expected a name, found {token!r}")
        return token

    def read_module(self):
        self.take("module")
        self.top = self.name()
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                self.name()
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            keyword = self.peek()
            if keyword == "endmodule":
                self.take()
                break
            if keyword in ("input", "output", "wire"):
                self.declaration(self.take())
            elif keyword == "assign":
                self.assignment()
            elif keyword in ("inout", "reg", "tri", "supply0", "supply1", "always", "initial", "module",
                             "generate", "parameter", "localparam", "function", "task", None):
                raise CheckError(f"netlist: {keyword or 'end of file'} is not read by this check")
            else:
                self.instance()
        if self.peek() is not None:
            raise CheckError(f"netlist: text after the module {self.top} (one flat module is read)")

    def declaration(self, kind):
        span = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            span = (high, low)
        while True:
            name = self.name()
            if kind != "wire" and name in self.ports:
                raise CheckError(f"netlist: port {name} declared twice")
            if kind != "wire":
                self.ports[name] = kind
            if span is not None:
                self.ranges[name] = span
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def bits(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            result = []
            while True:
                result += self.bits()
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return result
        if token is not None and re.match(r"\d+'", token):
            return constant_bits(self.take())
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def assignment(self):
        self.take("assign")
        left = self.bits()
        self.take("=")
        right = self.bits()
        self.take(";")
        if len(left) != len(right):
            raise CheckError(f"netlist: assign of {len(right)} bits to {len(left)}")
        self.aliases += list(zip(left, right))

    def instance(self):
        master = self.name()
        if self.peek() == "#":
            raise CheckError(f"netlist: parameters on an instance of {master}")
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() != ".":
                raise CheckError(f"netlist: instance {name} connects by position")
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.bits()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise CheckError(f"netlist: instance {name} appears twice")
        self.instances[name] = (master, pins)

    def port_bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]


def read_blackbox(path):
    """Port directions of a module from its RTL header."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise CheckError(f"cannot read the black box {path}: {error}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    match = re.search(r"\bmodule\s+(\w+)\s*", text)
    if not match:
        raise CheckError(f"{path} holds no module")
    position = match.end()
    if text[position] == "#":
        position = text.index("(", position)
        depth = 0
        for position in range(position, len(text)):
            depth += {"(": 1, ")": -1}.get(text[position], 0)
            if depth == 0:
                break
        position += 1
    opening = text.index("(", position)
    depth = 0
    for closing in range(opening, len(text)):
        depth += {"(": 1, ")": -1}.get(text[closing], 0)
        if depth == 0:
            break
    directions = {}
    direction = None
    for segment in text[opening + 1:closing].split(","):
        words = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", segment))
        if not words:
            raise CheckError(f"{path}: empty port in the header of {match.group(1)}")
        if words[0] in ("input", "output", "inout"):
            direction = words[0]
        if direction is None or direction == "inout":
            raise CheckError(f"{path}: port {words[-1]} of {match.group(1)} has no input or output direction")
        directions[words[-1]] = direction
    return match.group(1), directions


# The design as a graph of nets
class Design:
    def __init__(self, netlist, models, blackboxes, ties):
        self.netlist = netlist
        self.models = models
        self.blackboxes = blackboxes
        self.parent = {}
        for left, right in netlist.aliases:
            self.join(left, right)
        self.driver = {}
        self.loads = {}
        self.cells = {}
        self.constants = {}
        for port, direction in netlist.ports.items():
            for bit in netlist.port_bits(port):
                net = self.find(bit)
                if direction == "input":
                    self.drive(net, ("port", bit))
                else:
                    self.loads.setdefault(net, []).append(("port", bit))
        for left, right in netlist.aliases:
            if isinstance(right, tuple):
                self.drive(self.find(left), right)
                self.constants[self.find(left)] = right[1]
        for name, (master, pins) in netlist.instances.items():
            self.place(name, master, pins)
        for port, value in ties.items():
            bits = netlist.port_bits(port) if port in netlist.ports else []
            if not bits or netlist.ports[port] != "input":
                raise CheckError(f"--tie {port}: no such input port")
            for bit in bits:
                self.constants[self.find(bit)] = value
        self.propagate_constants()
        self.cone_memo = {}

    def find(self, net):
        if isinstance(net, tuple):
            return net
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        return root

    def join(self, left, right):
        if isinstance(left, tuple):
            raise CheckError("netlist: assign to a constant")
        if isinstance(right, tuple):
            return
        self.parent[self.find(left)] = self.find(right)

    def drive(self, net, source):
        if isinstance(net, tuple):
            raise CheckError(f"netlist: {source} drives a constant")
        if net in self.driver and self.driver[net] != source:
            raise CheckError(f"netlist: net {net} has two drivers, {self.driver[net]} and {source}")
        self.driver[net] = source

    def place(self, name, master, pins):
        if master in self.blackboxes:
            directions = self.blackboxes[master]
            connections = {}
            for pin, bits in pins.items():
                if pin not in directions:
                    raise CheckError(f"black box {name} ({master}) has no port {pin}")
                for offset, bit in enumerate(bits):
                    key = f"{pin}[{len(bits) - 1 - offset}]" if len(bits) > 1 else pin
                    connections[key] = (self.find(bit), directions[pin])
            self.cells[name] = ("blackbox", master, connections)
        elif master in self.models:
            model = self.models[master]
            if model.problem:
                raise CheckError(f"cell {master} ({name}) cannot be classified: {model.problem}")
            connections = {}
            for pin, bits in pins.items():
                if pin not in model.directions:
                    raise CheckError(f"instance {name}: {master} has no pin {pin} in the Liberty")
                if len(bits) > 1:
                    raise CheckError(f"instance {name}: {len(bits)} bits on pin {pin}")
                if bits:
                    connections[pin] = (self.find(bits[0]), model.directions[pin])
            for pin, direction in model.directions.items():
                if direction == "input" and pin not in connections:
                    raise CheckError(f"instance {name}: input {pin} of {master} is not connected")
            self.cells[name] = (model.kind, master, connections)
        else:
            raise CheckError(f"instance {name}: {master} is neither a Liberty cell nor a black box")
        for pin, (net, direction) in connections.items():
            if direction == "output":
                self.drive(net, ("pin", name, pin))
            else:
                self.loads.setdefault(net, []).append(("pin", name, pin))

    def constant_of(self, net):
        if isinstance(net, tuple):
            return net[1]
        return self.constants.get(net)

    def pin_constants(self, name):
        kind, master, connections = self.cells[name]
        return {pin: self.constant_of(net) for pin, (net, direction) in connections.items()
                if direction == "input" and self.constant_of(net) is not None}

    def propagate_constants(self):
        pending = [name for name, cell in self.cells.items() if cell[0] == "logic"]
        while pending:
            changed = []
            for name in pending:
                kind, master, connections = self.cells[name]
                held = self.pin_constants(name)
                for pin, function in self.models[master].functions.items():
                    if pin not in connections:
                        continue
                    net = connections[pin][0]
                    if net in self.constants:
                        continue
                    needed, value = dependence(function, held)
                    if value is not None:
                        self.constants[net] = value
                        changed.append(net)
            pending = sorted({load[1] for net in changed for load in self.loads.get(net, [])
                              if load[0] == "pin" and self.cells[load[1]][0] == "logic"})

    def cone(self, net):
        """Leaves of the logic that drives a net: ports, register outputs, gate outputs, black-box pins."""
        if net in self.cone_memo:
            return self.cone_memo[net]
        leaves = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if isinstance(current, tuple) or current in seen or current in self.constants:
                continue
            seen.add(current)
            if current in self.cone_memo and current != net:
                leaves |= self.cone_memo[current]
                continue
            source = self.driver.get(current)
            if source is None:
                raise CheckError(f"net {current} is read but has no driver")
            if source[0] == "port":
                leaves.add(("port", source[1]))
                continue
            name, pin = source[1], source[2]
            kind, master, connections = self.cells[name]
            if kind != "logic":
                leaves.add((kind, name, pin))
                continue
            needed, _ = dependence(self.models[master].functions[pin], self.pin_constants(name))
            for input_pin in needed:
                stack.append(connections[input_pin][0])
        self.cone_memo[net] = frozenset(leaves)
        return self.cone_memo[net]

    def storage_pins(self, name, role):
        """The input pins behind a register's data, clock or asynchronous functions, with constants held."""
        kind, master, connections = self.cells[name]
        state = self.models[master].state
        functions = [state[role]] if role != "async" else state["async"]
        pins = set()
        for function in functions:
            needed, value = dependence(function, self.pin_constants(name))
            for pin in needed:
                if pin not in connections:
                    raise CheckError(f"register {name}: {role} pin {pin} is not connected")
            pins |= needed
        return pins

    def pins_cone(self, name, pins):
        connections = self.cells[name][2]
        leaves = set()
        for pin in pins:
            leaves |= self.cone(connections[pin][0])
        return leaves


def register_name(instance):
    return instance.split("$")[0]


def compress(names):
    """u.x[0], u.x[1], u.x[2] become u.x[2:0]."""
    groups = {}
    plain = []
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match:
            groups.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            plain.append(name)
    result = list(plain)
    for base, bits in groups.items():
        bits.sort()
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            result.append(f"{base}[{previous}:{start}]" if previous != start else f"{base}[{start}]")
            if bit is not None:
                start = previous = bit
    return sorted(result)


def source_of(leaf):
    """A register is one source whichever output is read; each black-box output is its own."""
    return leaf[:2] if leaf[0] in ("flop", "latch") else leaf


def leaf_text(leaf):
    if leaf[0] == "port":
        return leaf[1]
    if leaf[0] == "blackbox":
        return f"{leaf[1]}.{leaf[2]}"
    return register_name(leaf[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("--reset", required=True, help="the reset port whose clear is checked")
    parser.add_argument("--clock", required=True, help="the clock port whose registers read the sources")
    parser.add_argument("--tie", action="append", default=[], help="PORT=0|1, held in functional mode")
    parser.add_argument("--blackbox", action="append", default=[], help="RTL of a module left as a black box")
    parser.add_argument("--allow", action="append", default=[],
                        help="REGISTER=SOURCE, a single reader that need not be a synchronizer")
    args = parser.parse_args()

    try:
        for text in args.allow:
            if not re.fullmatch(r"[^=\s]+=[^=\s]+", text):
                raise CheckError(f"--allow {text}: expected REGISTER=SOURCE")
        ties = {}
        for text in args.tie:
            port, _, value = text.partition("=")
            if value not in ("0", "1"):
                raise CheckError(f"--tie {text}: expected PORT=0 or PORT=1")
            ties[port] = int(value)
        models = {name: CellModel(name, group) for name, group in read_liberty(args.liberty).items()}
        blackboxes = dict(read_blackbox(path) for path in args.blackbox)
        netlist = Netlist(args.netlist)
        design = Design(netlist, models, blackboxes, ties)
        if netlist.ports.get(args.reset) != "input" or netlist.ports.get(args.clock) != "input":
            raise CheckError(f"{args.reset} and {args.clock} must be input ports of {netlist.top}")
        verdict, status = judge(design, args)
    except CheckError as error:
        print(f"reset_crossing: FAIL, {error}")
        return 2
    print(verdict)
    return status


def judge(design, args):
    registers = sorted(name for name, cell in design.cells.items() if cell[0] in ("flop", "latch"))
    blackboxes = sorted(name for name, cell in design.cells.items() if cell[0] == "blackbox")
    counts = {}
    for cell in design.cells.values():
        counts[cell[0]] = counts.get(cell[0], 0) + 1
    print(f"netlist {args.netlist}: top {design.netlist.top}, " +
          ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
    held = [f"{port}={value}" for port, value in sorted(design.constants.items()) if port in design.netlist.ports]
    print(f"held: {', '.join(held) or 'nothing'}")

    # Sources: the reset reaches the clear or preset, directly or through a source
    reset_leaf = ("port", args.reset)
    async_leaves = {name: design.pins_cone(name, design.storage_pins(name, "async")) for name in registers}
    blackbox_leaves = {}
    for name in blackboxes:
        inputs = [net for net, direction in design.cells[name][2].values() if direction == "input"]
        blackbox_leaves[name] = set().union(*(design.cone(net) for net in inputs)) if inputs else set()
    sources = {reset_leaf}
    while True:
        grown = set(sources)
        for name in registers:
            if reset_leaf in async_leaves[name] or async_leaves[name] & sources:
                grown |= {(design.cells[name][0], name, pin) for pin, (net, direction)
                          in design.cells[name][2].items() if direction == "output"}
        for name in blackboxes:
            if reset_leaf in blackbox_leaves[name] or blackbox_leaves[name] & sources:
                grown |= {("blackbox", name, pin) for pin, (net, direction)
                          in design.cells[name][2].items() if direction == "output"}
        if grown == sources:
            break
        sources = grown
    cleared = {leaf[1] for leaf in sources if leaf[0] in ("flop", "latch")}
    print(f"registers cleared by {args.reset}: {len(cleared)} of {len(registers)}, "
          f"black boxes taken as cleared: {len({leaf[1] for leaf in sources if leaf[0] == 'blackbox'})}")

    # Clock of each register, and the clock gates on its way
    def clock_of(name):
        roots = set()
        gates = []
        stack = [design.cells[name][2][pin][0] for pin in design.storage_pins(name, "clock")]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for leaf in design.cone(net):
                if leaf[0] == "port":
                    roots.add(leaf[1])
                elif leaf[0] == "gate":
                    gate = leaf[1]
                    model = design.models[design.cells[gate][1]]
                    gates.append(gate)
                    stack.append(design.cells[gate][2][model.state["clock"]][0])
                else:
                    raise CheckError(f"clock of {register_name(name)} comes from {leaf_text(leaf)}, "
                                     "which is not a clock port or a clock gate")
        if len(roots) != 1:
            raise CheckError(f"clock of {register_name(name)} reaches {sorted(roots) or 'no port'}")
        return roots.pop(), gates

    def gate_leaves(gates):
        leaves = set()
        for gate in gates:
            model = design.models[design.cells[gate][1]]
            held = design.pin_constants(gate)
            leaves |= design.pins_cone(gate, [pin for pin in model.state["enables"] if pin not in held])
        return leaves

    readers = {}
    same_reset = {}
    domain = []
    for name in registers:
        root, gates = clock_of(name)
        if root != args.clock:
            continue
        domain.append(name)
        leaves = design.pins_cone(name, design.storage_pins(name, "data")) | gate_leaves(gates)
        for leaf in leaves & sources:
            target = same_reset if name in cleared else readers
            target.setdefault(source_of(leaf), set()).add(name)
    print(f"registers on {args.clock}: {len(domain)}")

    def first_stage(name, source):
        """D straight from the source, output straight into one register of the same clock."""
        kind, master, connections = design.cells[name]
        data_pins = design.storage_pins(name, "data")
        if len(data_pins) != 1 or {source_of(leaf) for leaf in gate_leaves(clock_of(name)[1])} & {source}:
            return False
        net = connections[data_pins.pop()][0]
        while True:
            origin = design.driver.get(net)
            if origin is None or origin[0] != "pin":
                return False
            if source_of((design.cells[origin[1]][0], origin[1], origin[2])) == source:
                break
            cell = design.cells[origin[1]]
            if cell[0] != "logic":
                return False
            needed, _ = dependence(design.models[cell[1]].functions[origin[2]], design.pin_constants(origin[1]))
            if len(needed) != 1 or len(design.loads.get(net, [])) != 1:
                return False
            net = cell[2][needed.pop()][0]
        outputs = [net for net, direction in connections.values() if direction == "output"]
        loads = [load for net in outputs for load in design.loads.get(net, [])]
        while len(loads) == 1 and loads[0][0] == "pin" and design.cells[loads[0][1]][0] == "logic":
            cell = design.cells[loads[0][1]]
            outputs = [pin for pin, (net, direction) in cell[2].items() if direction == "output"]
            held = design.pin_constants(loads[0][1])
            if len(outputs) != 1 or dependence(design.models[cell[1]].functions[outputs[0]], held)[0] \
                    != {loads[0][2]}:
                return False
            loads = design.loads.get(cell[2][outputs[0]][0], [])
        if len(loads) != 1 or loads[0][0] != "pin" or design.cells[loads[0][1]][0] != "flop":
            return False
        second = loads[0][1]
        return loads[0][2] in design.storage_pins(second, "data") and clock_of(second)[0] == clock_of(name)[0]

    allowed = {tuple(text.split("=")) for text in args.allow}
    allowed_seen = set()
    failures = []
    summary = []
    print(f"sources read by {args.clock} registers that {args.reset} does not clear:")
    if not readers:
        print("  none")
    for source in sorted(readers, key=leaf_text):
        names = sorted(readers[source])
        listed = ", ".join(compress(map(register_name, names)))
        print(f"  {leaf_text(source)} ({source[0]}) read by {len(names)}: {listed}")
        if len(names) > 1:
            failures.append(f"{leaf_text(source)} read by {len(names)} registers: {listed}")
            continue
        reader = names[0]
        if (register_name(reader), leaf_text(source)) in allowed:
            allowed_seen.add((register_name(reader), leaf_text(source)))
            print(f"    {register_name(reader)} is the single reader, allowed without a synchronizer")
            summary.append(f"{leaf_text(source)} by {register_name(reader)} (allowed)")
        elif first_stage(reader, source):
            print(f"    {register_name(reader)} is the first stage of a synchronizer")
            summary.append(f"{leaf_text(source)} by {register_name(reader)} (synchronizer)")
        else:
            failures.append(f"{leaf_text(source)} read by {register_name(reader)}, which is not the first "
                            "stage of a synchronizer")
    print(f"sources read by {args.clock} registers that {args.reset} also clears (same reset, not judged):")
    if not same_reset:
        print("  none")
    for source in sorted(same_reset, key=leaf_text):
        print(f"  {leaf_text(source)} read by {', '.join(compress(map(register_name, same_reset[source])))}")
    for reader, source in sorted(allowed - allowed_seen):
        failures.append(f"{reader} is allowed to read {source} alone, and does not")

    if failures:
        return "reset_crossing: FAIL, " + "; ".join(failures), 1
    if not summary:
        return f"reset_crossing: PASS, no {args.clock} register outside the reset reads a source", 0
    return (f"reset_crossing: PASS, {len(summary)} sources cleared by {args.reset} read on {args.clock}, "
            f"each by one register: " + ", ".join(summary)), 0


if __name__ == "__main__":
    sys.exit(main())
