"""Structural netlist reader."""

import itertools
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class NetlistError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.sequential = False


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.wires = {}
        self.instances = []
        self.assigns = []

    def width(self, name):
        if name in self.ports:
            return self.ports[name][1]
        return self.wires.get(name)

    def port_bits(self, name):
        return expand(name, self.ports[name][1])

    def input_bits(self):
        return [bit for name in self.port_order if self.ports[name][0] == "input"
                for bit in self.port_bits(name)]

    def output_bits(self):
        return [bit for name in self.port_order if self.ports[name][0] == "output"
                for bit in self.port_bits(name)]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}

    def __repr__(self):
        return f"{self.master} {self.name}"


def expand(name, bounds):
    if bounds is None:
        return [name]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def bare(name):
    return name[1:] if name.startswith("\\") else name


# Liberty: pin directions, widths, output functions and the sequential cells
LIBERTY = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;|(\})|(\w+)\s*\([^)]*\)\s*;')


def read_liberty(paths, cells=None):
    cells = {} if cells is None else cells
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
        stack = []
        bus_types = {}
        cell = None
        for match in LIBERTY.finditer(text):
            if match.group(1):
                kind = match.group(1)
                name = match.group(2).split(",")[0].strip().strip('"')
                stack.append((kind, name, {}))
                if kind == "cell":
                    cell = Cell(name)
                    cells[name] = cell
                elif cell is not None and kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable", "memory"):
                    cell.sequential = True
            elif match.group(3):
                if stack:
                    stack[-1][2][match.group(3)] = match.group(4).strip().strip('"').strip()
                if cell is not None and match.group(3) == "clock_gating_integrated_cell":
                    cell.sequential = True
            elif match.group(5):
                if not stack:
                    raise NetlistError(f"{path}: unbalanced braces")
                kind, name, values = stack.pop()
                parent = stack[-1][0] if stack else None
                if kind == "type":
                    bus_types[name] = int(values.get("bit_width", "1"))
                elif kind == "bus" and parent == "cell":
                    width = bus_types.get(values.get("bus_type"))
                    if width is None:
                        raise NetlistError(f"{path}: bus {name} of {cell.name} has no known type")
                    cell.pins[name] = (values.get("direction"), (width - 1, 0))
                elif kind == "pin" and parent == "cell":
                    cell.pins[name] = (values.get("direction"), None)
                    if "function" in values:
                        cell.functions[name] = values["function"]
                elif kind == "cell":
                    cell = None
        if stack:
            raise NetlistError(f"{path}: unbalanced braces")
    return cells


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return TOKEN.findall(text)


# Liberty and netlists of a check's arguments, with the modules that it names
def read_design(liberty, netlists, names):
    print(f"reading Liberty: {len(liberty)} files", flush=True)
    cells = read_liberty(liberty)
    print(f"reading netlists: {' '.join(netlists)}", flush=True)
    modules = read_verilog(netlists)
    for name in names:
        if name not in modules:
            raise NetlistError(f"no module {name} in the netlists")
    return cells, modules


# Run a check's main, which returns its failure count; a check that cannot run fails
def run_check(main, label, reason="the check could not run",
              errors=(NetlistError, OSError, ValueError, KeyError, IndexError)):
    try:
        failed = main()
    except errors as error:
        print(f"error: {error}")
        print(f"{label}: FAIL ({reason})")
        sys.exit(1)
    print(f"{label}: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


# Verilog: modules of cell instances and assigns, as written by the layout tools
def read_verilog(paths, modules=None):
    modules = {} if modules is None else modules
    for path in paths:
        with open(path) as handle:
            words = tokens(handle.read())
        position = 0
        while position < len(words):
            if words[position] == "module":
                module, position = parse_module(words, position + 1, path)
                modules[module.name] = module
            else:
                position += 1
    return modules


def parse_range(words, position):
    if words[position] != "[":
        return None, position
    end = words.index("]", position)
    inner = words[position + 1:end]
    if len(inner) != 3 or inner[1] != ":":
        raise NetlistError(f"unparsed range {' '.join(inner)}")
    return (int(inner[0]), int(inner[2])), end + 1


def statement(words, position):
    end = position
    depth = 0
    while end < len(words):
        if words[end] == "(":
            depth += 1
        elif words[end] == ")":
            depth -= 1
        elif words[end] == ";" and depth == 0:
            break
        end += 1
    return words[position:end], end + 1


def parse_module(words, position, path):
    module = Module(bare(words[position]))
    header, position = statement(words, position + 1)
    for word in header:
        if word not in "(),":
            module.port_order.append(bare(word))
    while position < len(words):
        word = words[position]
        if word == "endmodule":
            return module, position + 1
        body, position = statement(words, position)
        if not body:
            continue
        keyword = body[0]
        if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"):
            index = 1
            if index < len(body) and body[index] in ("wire", "reg", "logic", "signed"):
                index += 1
            bounds, index = parse_range(body, index)
            names = [bare(item) for item in body[index:] if item != ","]
            for name in names:
                if keyword in ("input", "output", "inout"):
                    module.ports[name] = (keyword, bounds)
                else:
                    module.wires[name] = bounds
        elif keyword == "assign":
            split = body.index("=")
            module.assigns.append((body[1:split], body[split + 1:]))
        elif keyword in ("timescale", "`timescale", "specify", "parameter", "localparam", "initial", "always"):
            raise NetlistError(f"{path}: module {module.name} is not a structural netlist ({keyword})")
        else:
            module.instances.append(parse_instance(body, module, path))
    raise NetlistError(f"{path}: module {module.name} has no endmodule")


def parse_instance(body, module, path):
    master = bare(body[0])
    index = 1
    if body[index] == "#":
        raise NetlistError(f"{path}: parameterized instance of {master} in {module.name}")
    instance = Instance(master, bare(body[index]))
    index += 1
    if body[index] != "(":
        raise NetlistError(f"{path}: unparsed instance {' '.join(body[:6])}")
    index += 1
    while index < len(body) and body[index] != ")":
        if body[index] == ",":
            index += 1
            continue
        if body[index] != ".":
            raise NetlistError(f"{path}: positional connection in {instance.name}")
        pin = bare(body[index + 1])
        if body[index + 2] != "(":
            raise NetlistError(f"{path}: unparsed pin {pin} of {instance.name}")
        depth = 1
        end = index + 3
        while depth:
            if body[end] == "(":
                depth += 1
            elif body[end] == ")":
                depth -= 1
            end += 1
        instance.pins[pin] = body[index + 3:end - 1]
        index = end
    return instance


# Bits of a connection expression, most significant first
def expression_bits(words, module):
    bits = []
    if not words:
        return bits
    if words[0] == "{":
        items = []
        depth = 0
        current = []
        for word in words[1:-1]:
            if word == "{":
                depth += 1
            elif word == "}":
                depth -= 1
            if word == "," and depth == 0:
                items.append(current)
                current = []
            else:
                current.append(word)
        items.append(current)
        for item in items:
            bits.extend(expression_bits(item, module))
        return bits
    word = words[0]
    if "'" in word:
        size, value = word.split("'")
        base = value[0].lower() if value[0] not in "sS" else value[1].lower()
        digits = value.lstrip("sS")[1:].replace("_", "")
        width = int(size) if size else 32
        if base == "b":
            text = digits.rjust(width, "0")[-width:]
        elif base == "h":
            text = "".join(format(int(c, 16), "04b") if c not in "xXzZ" else c * 4 for c in digits)
            text = text.rjust(width, "0")[-width:]
        else:
            text = format(int(digits), "b").rjust(width, "0")[-width:]
        return [f"'{c.lower()}" for c in text]
    name = bare(word)
    escaped = word.startswith("\\")
    if len(words) >= 4 and words[1] == "[":
        if words[3] == "]":
            return [f"{name}[{words[2]}]"]
        if words[3] == ":" and words[5] == "]":
            return expand(name, (int(words[2]), int(words[4])))
        raise NetlistError(f"unparsed select {' '.join(words)}")
    if len(words) != 1:
        raise NetlistError(f"unparsed connection {' '.join(words)}")
    if escaped:
        return [name]
    return expand(name, module.width(name))


class Level:
    """Drivers and loads of every net bit of one module."""

    def __init__(self, module, cells, modules):
        self.module = module
        self.cells = cells
        self.modules = modules
        self.alias = {}
        self.drivers = {}
        self.loads = {}
        self.by_name = {}
        self.trees = {}
        for source, target in ((s, t) for left, right in module.assigns
                               for t, s in zip(expression_bits(left, module), expression_bits(right, module))):
            self.alias[target] = source
        for name in module.port_order:
            direction, _ = module.ports[name]
            for bit in module.port_bits(name):
                if direction == "input":
                    self.add_driver(bit, ("port", name, bit))
                else:
                    self.loads.setdefault(self.net(bit), []).append(("port", name, bit))
        for instance in module.instances:
            self.by_name[instance.name] = instance
            pins = self.pin_table(instance)
            for pin, (direction, width) in pins.items():
                if pin not in instance.pins:
                    continue
                bits = expression_bits(instance.pins[pin], module)
                names = expand(pin, width)
                if len(bits) != len(names):
                    raise NetlistError(f"{instance.name}: pin {pin} has {len(bits)} bits, {len(names)} expected")
                for pin_bit, net in zip(names, bits):
                    if direction == "output":
                        self.add_driver(net, ("cell", instance, pin_bit))
                    else:
                        self.loads.setdefault(self.net(net), []).append(("cell", instance, pin_bit))
            for pin in instance.pins:
                if pin not in pins:
                    raise NetlistError(f"{instance.name}: {instance.master} has no pin {pin}")

    def pin_table(self, instance):
        if instance.master in self.cells:
            return self.cells[instance.master].pins
        if instance.master in self.modules:
            sub = self.modules[instance.master]
            return {name: sub.ports[name] for name in sub.port_order}
        raise NetlistError(f"no Liberty cell or module for {instance.master} ({instance.name})")

    def net(self, bit):
        seen = 0
        while bit in self.alias and seen < 1000:
            bit = self.alias[bit]
            seen += 1
        return bit

    def add_driver(self, bit, driver):
        net = self.net(bit)
        if net in self.drivers and not net.startswith("'"):
            raise NetlistError(f"net {net} has two drivers: {self.describe(self.drivers[net])} and {self.describe(driver)}")
        self.drivers[net] = driver

    def driver(self, bit):
        net = self.net(bit)
        if net.startswith("'"):
            return ("constant", net[1:], net)
        return self.drivers.get(net)

    def connection(self, instance, pin_bit):
        if "[" in pin_bit and pin_bit.split("[")[0] in instance.pins:
            pin, index = pin_bit[:-1].split("[")
            width = self.pin_table(instance)[pin][1]
            names = expand(pin, width)
            bits = expression_bits(instance.pins[pin], self.module)
            return self.net(bits[names.index(pin_bit)])
        if pin_bit not in instance.pins:
            return None
        bits = expression_bits(instance.pins[pin_bit], self.module)
        return self.net(bits[0]) if bits else None

    def cell(self, instance):
        return self.cells.get(instance.master)

    def function_tree(self, master, pin):
        key = (master, pin)
        if key not in self.trees:
            text = self.cells[master].functions.get(pin)
            if text is None:
                raise NetlistError(f"{master} pin {pin} has no function")
            self.trees[key] = parse_function(text)
        return self.trees[key]

    @staticmethod
    def describe(driver):
        if driver is None:
            return "nothing"
        kind, owner, pin = driver
        if kind == "port":
            return f"port {pin}"
        if kind == "constant":
            return f"constant {owner}"
        return f"{owner.master} {owner.name} pin {pin}"


# One-input cells that pass their input, with the inversion
def pass_through(cell):
    if cell is None or cell.sequential:
        return None
    outputs = [pin for pin, (direction, _) in cell.pins.items() if direction == "output"]
    inputs = [pin for pin, (direction, _) in cell.pins.items() if direction == "input"]
    if len(outputs) != 1 or len(inputs) != 1:
        return None
    function = cell.functions.get(outputs[0], "").replace(" ", "")
    if function == inputs[0]:
        return inputs[0], False
    if function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
        return inputs[0], True
    return None


# Liberty boolean functions as Python callables over a dict of pin values
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]|\s)")


def parse_function(text):
    words = [word for word in FUNCTION_TOKEN.findall(text) if word.strip()]
    position = [0]

    def peek():
        return words[position[0]] if position[0] < len(words) else None

    def take():
        position[0] += 1
        return words[position[0] - 1]

    def primary():
        word = take()
        if word == "!":
            inner = primary()
            node = ("not", inner)
        elif word == "(":
            node = disjunction()
            if take() != ")":
                raise NetlistError(f"unbalanced function {text}")
        elif word in ("0", "1"):
            node = ("const", word == "1")
        else:
            node = ("pin", word)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = disjunction()
    if position[0] != len(words):
        raise NetlistError(f"unparsed function {text}")
    return tree


def evaluate_function(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "pin":
        return values[tree[1]]
    if kind == "not":
        return not evaluate_function(tree[1], values)
    left = evaluate_function(tree[1], values)
    right = evaluate_function(tree[2], values)
    if kind == "and":
        return left and right
    if kind == "or":
        return left or right
    return left != right


# Value of a net for given values of the leaves of its cone
def evaluate_net(level, net, leaves, cache=None):
    cache = {} if cache is None else cache
    if net in cache:
        return cache[net]
    driver = level.driver(net)
    if driver is None:
        raise NetlistError(f"net {net} has no driver")
    if driver[0] == "constant":
        value = driver[1] == "1"
    elif driver[0] == "port":
        value = leaves[f"port {driver[1]}"]
    else:
        instance = driver[1]
        cell = level.cell(instance)
        key = f"{instance.master} {instance.name}"
        if key in leaves:
            value = leaves[key]
        else:
            pin = driver[2]
            tree = level.function_tree(instance.master, pin)
            inputs = {}
            for name in function_pins(tree):
                inputs[name] = evaluate_net(level, level.connection(instance, name), leaves, cache)
            value = evaluate_function(tree, inputs)
    cache[net] = value
    return value


def function_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    pins = set()
    for child in tree[1:]:
        pins |= function_pins(child)
    return pins


# Registers, ports and blocks that a net depends on, through logic cells
def cone_leaves(level, net, memo, depth=0):
    if net in memo:
        return memo[net]
    memo[net] = frozenset()
    driver = level.driver(net)
    if driver is None:
        leaves = frozenset([f"undriven {net}"])
    elif driver[0] == "port":
        leaves = frozenset([f"port {driver[1]}"])
    elif driver[0] == "constant":
        leaves = frozenset()
    else:
        instance = driver[1]
        cell = level.cell(instance)
        if cell is None or cell.sequential or not cell.functions:
            leaves = frozenset([f"{instance.master} {instance.name}"])
        elif depth > 200:
            leaves = frozenset([f"deep {net}"])
        else:
            leaves = frozenset()
            for pin, (direction, _) in cell.pins.items():
                if direction == "input" and pin in instance.pins:
                    leaves |= cone_leaves(level, level.connection(instance, pin), memo, depth + 1)
    memo[net] = leaves
    return leaves


# Value that a net keeps whatever its free leaves are, or None
def constant_under(level, net, fixed, memo, most=12):
    leaves = cone_leaves(level, net, memo)
    free = sorted(leaf for leaf in leaves if leaf not in fixed)
    if len(free) > most or any(leaf.startswith(("undriven", "deep")) for leaf in free):
        return None
    values = set()
    for pattern in itertools.product((False, True), repeat=len(free)):
        assignment = dict(fixed)
        assignment.update(zip(free, pattern))
        values.add(evaluate_net(level, net, assignment))
        if len(values) > 1:
            return None
    return values.pop() if values else None


# Input of a logic cell that its output follows when the other inputs are held, with the inversion
def sensitized_input(level, instance, fixed, memo):
    cell = level.cell(instance)
    if cell is None or cell.sequential:
        return None
    outputs = [pin for pin, (direction, _) in cell.pins.items() if direction == "output"]
    if len(outputs) != 1 or outputs[0] not in cell.functions:
        return None
    tree = level.function_tree(instance.master, outputs[0])
    pins = sorted(function_pins(tree))
    held = {}
    free = []
    for pin in pins:
        value = constant_under(level, level.connection(instance, pin), fixed, memo)
        if value is None:
            free.append(pin)
        else:
            held[pin] = value
    if len(free) != 1:
        return None
    low = evaluate_function(tree, dict(held, **{free[0]: False}))
    high = evaluate_function(tree, dict(held, **{free[0]: True}))
    if low == high:
        return None
    return free[0], low
