# ============================================================================
# netlist.py : structural Verilog reader and flattener
# ============================================================================
import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
  | (?P<string>"[^"]*")
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")
NET_TYPES  = ("wire", "reg", "logic", "tri", "wand", "wor", "supply0", "supply1", "tri0", "tri1")
SKIPPED    = ("parameter", "localparam", "defparam", "timeunit", "timeprecision")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, pins, start, end):
        self.cell  = cell
        self.name  = name
        self.pins  = pins
        self.start = start
        self.end   = end


class Module:
    def __init__(self, name, path):
        self.name       = name
        self.path       = path
        self.ports      = []
        self.directions = {}
        self.ranges     = {}
        self.instances  = []
        self.assigns    = []

    def bits(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [(name, None)]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


# ----------------------------------------------------------------------------
# Tokens
# ----------------------------------------------------------------------------
def tokenize(text, path):
    tokens = []
    position = 0
    length = len(text)
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute", "directive"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value, match.start(), match.end()))
    if position != length:
        line = text.count("\n", 0, position) + 1
        raise NetlistError("%s:%d: unexpected text %r" % (path, line, text[position:position + 20]))
    return tokens


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [str((value >> bit) & 1) for bit in range(31, -1, -1)]
    size_text, rest = text.split("'", 1)
    rest = rest.replace(" ", "").replace("_", "").lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].lower()
    width = int(size_text) if size_text else 32
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        value = int(digits)
        bits = [str((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
        return bits
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits.extend([digit.replace("?", "z")] * per_digit)
        else:
            value = int(digit, 16 if base == "h" else 8 if base == "o" else 2)
            bits.extend(str((value >> bit) & 1) for bit in range(per_digit - 1, -1, -1))
    if len(bits) >= width:
        return bits[len(bits) - width:]
    fill = bits[0] if bits and bits[0] in "xz" else "0"
    return [fill] * (width - len(bits)) + bits


# ----------------------------------------------------------------------------
# Parser
# ----------------------------------------------------------------------------
class Parser:
    def __init__(self, text, path):
        self.text   = text
        self.path   = path
        self.tokens = tokenize(text, path)
        self.index  = 0

    def error(self, message):
        if self.index < len(self.tokens):
            offset = self.tokens[self.index][2]
        else:
            offset = len(self.text)
        line = self.text.count("\n", 0, offset) + 1
        raise NetlistError("%s:%d: %s" % (self.path, line, message))

    def peek(self, ahead=0):
        position = self.index + ahead
        if position < len(self.tokens):
            return self.tokens[position]
        return ("end", "", len(self.text), len(self.text))

    def take(self):
        token = self.peek()
        if token[0] == "end":
            self.error("unexpected end of file")
        self.index += 1
        return token

    def expect(self, value):
        token = self.take()
        if token[1] != value:
            self.index -= 1
            self.error("expected %r, found %r" % (value, token[1]))
        return token

    def name(self):
        token = self.take()
        if token[0] != "name":
            self.index -= 1
            self.error("expected a name, found %r" % token[1])
        return token[1]

    def integer(self):
        token = self.take()
        if token[0] != "number" or "'" in token[1]:
            self.index -= 1
            self.error("expected an integer, found %r" % token[1])
        return int(token[1])

    def skip_balanced(self, opening, closing):
        depth = 0
        while True:
            token = self.take()
            if token[1] == opening:
                depth += 1
            elif token[1] == closing:
                depth -= 1
                if depth == 0:
                    return

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            token = self.take()
            if token[1] in ("module", "macromodule"):
                found.append(self.module())
        return found

    # Module
    def module(self):
        module = Module(self.name(), self.path)
        if self.peek()[1] == "#":
            self.take()
            self.skip_balanced("(", ")")
        if self.peek()[1] == "(":
            self.take()
            direction = None
            while self.peek()[1] != ")":
                token = self.peek()
                if token[1] in DIRECTIONS:
                    self.take()
                    direction = token[1]
                    while self.peek()[1] in NET_TYPES or self.peek()[1] == "signed":
                        self.take()
                    span = self.range()
                elif token[1] == ",":
                    self.take()
                    continue
                name = self.name()
                module.ports.append(name)
                if direction is not None:
                    module.directions[name] = direction
                    if span is not None:
                        module.ranges[name] = span
            self.take()
        self.expect(";")

        while True:
            token = self.peek()
            word = token[1]
            if word == "endmodule":
                self.take()
                return module
            if word in DIRECTIONS:
                self.take()
                self.declaration(module, word)
            elif word in NET_TYPES:
                self.take()
                self.declaration(module, None)
            elif word == "assign":
                self.take()
                self.assign(module)
            elif word in SKIPPED:
                self.skip_statement()
            elif word == "specify":
                while self.take()[1] != "endspecify":
                    pass
            elif token[0] == "name":
                self.instances(module)
            elif word == ";":
                self.take()
            else:
                self.error("unsupported statement at %r" % word)

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take()
        msb = self.integer()
        self.expect(":")
        lsb = self.integer()
        self.expect("]")
        return (msb, lsb)

    def declaration(self, module, direction):
        while self.peek()[1] in NET_TYPES or self.peek()[1] == "signed":
            self.take()
        span = self.range()
        while True:
            name = self.name()
            if direction is not None:
                module.directions[name] = direction
            if span is not None:
                module.ranges[name] = span
            if self.peek()[1] == "=":
                self.take()
                module.assigns.append((module.bits(name), self.expression(module)))
            token = self.take()
            if token[1] == ";":
                return
            if token[1] != ",":
                self.index -= 1
                self.error("expected ',' or ';' in a declaration")

    def assign(self, module):
        while True:
            left = self.expression(module)
            self.expect("=")
            right = self.expression(module)
            module.assigns.append((left, right))
            token = self.take()
            if token[1] == ";":
                return
            if token[1] != ",":
                self.index -= 1
                self.error("expected ',' or ';' in an assign")

    # Expressions, as lists of bits with the most significant first
    def expression(self, module):
        token = self.take()
        if token[1] == "{":
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.integer()
                inner = self.expression(module)
                self.expect("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                separator = self.take()
                if separator[1] == "}":
                    return bits
                if separator[1] != ",":
                    self.index -= 1
                    self.error("expected ',' or '}' in a concatenation")
        if token[0] == "number":
            return constant_bits(token[1])
        if token[0] != "name":
            self.index -= 1
            self.error("unsupported expression at %r" % token[1])
        name = token[1]
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take()
        first = self.integer()
        if self.peek()[1] == ":":
            self.take()
            second = self.integer()
            self.expect("]")
            step = -1 if first >= second else 1
            return [(name, index) for index in range(first, second + step, step)]
        self.expect("]")
        return [(name, first)]

    def instances(self, module):
        start = self.peek()[2]
        cell = self.name()
        if self.peek()[1] == "#":
            self.take()
            self.skip_balanced("(", ")")
        while True:
            name = self.name()
            if self.peek()[1] == "[":
                self.error("instance arrays are not supported")
            self.expect("(")
            pins = {}
            while self.peek()[1] != ")":
                token = self.take()
                if token[1] == ",":
                    continue
                if token[1] != ".":
                    self.index -= 1
                    self.error("positional connections are not supported (instance %s)" % name)
                pin = self.name()
                self.expect("(")
                if self.peek()[1] == ")":
                    pins[pin] = []
                else:
                    pins[pin] = self.expression(module)
                self.expect(")")
            self.take()
            token = self.take()
            module.instances.append(Instance(cell, name, pins, start, token[3]))
            if token[1] == ";":
                return
            if token[1] != ",":
                self.index -= 1
                self.error("expected ',' or ';' after instance %s" % name)


def read_modules(paths):
    modules = {}
    texts = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        texts[path] = text
        for module in Parser(text, path).modules():
            if module.name in modules:
                raise NetlistError("module %s defined in %s and %s" % (module.name, modules[module.name].path, path))
            modules[module.name] = module
    return modules, texts


# ----------------------------------------------------------------------------
# Flattening
# ----------------------------------------------------------------------------
class Leaf:
    __slots__ = ("path", "block", "cell", "pins", "module", "instance")

    def __init__(self, path, block, cell, pins, module, instance):
        self.path     = path
        self.block    = block
        self.cell     = cell
        self.pins     = pins
        self.module   = module
        self.instance = instance


# A net is the root key of its merged bits
class Design:

    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError("module %s not found in the netlists" % top)
        self.modules = modules
        self.top     = modules[top]
        self.parent  = {}
        self.leaves  = []
        self.walk(self.top, "", "", {})
        for leaf in self.leaves:
            leaf.pins = {pin: [self.find(key) for key in keys] for pin, keys in leaf.pins.items()}

    def find(self, key):
        parent = self.parent
        root = key
        while parent.get(root, root) != root:
            root = parent[root]
        while key != root:
            key, parent[key] = parent[key], root
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # Constants stay the root, so that a tied net shows its value
        if second[0] == "const":
            first, second = second, first
        self.parent[second] = first

    def walk(self, module, prefix, block, port_map):
        def key(bit):
            if isinstance(bit, str):
                return ("const", bit)
            mapped = port_map.get(bit)
            if mapped is not None:
                return mapped
            return ("net", prefix, bit[0], bit[1])

        for left, right in module.assigns:
            for left_bit, right_bit in zip(reversed(left), reversed(right)):
                self.union(key(left_bit), key(right_bit))

        for instance in module.instances:
            child = self.modules.get(instance.cell)
            if child is None:
                pins = {pin: [key(bit) for bit in bits] for pin, bits in instance.pins.items()}
                self.leaves.append(Leaf(prefix + instance.name, block, instance.cell, pins, module, instance))
                continue
            child_map = {}
            for port, bits in instance.pins.items():
                if port not in child.directions:
                    raise NetlistError("%s has no port %s (instance %s%s)" % (child.name, port, prefix, instance.name))
                for child_bit, parent_bit in zip(reversed(child.bits(port)), reversed(bits)):
                    child_map[child_bit] = key(parent_bit)
            self.walk(child, prefix + instance.name + "/", block or instance.name, child_map)

    def port_net(self, name, index=None):
        return self.find(("net", "", name, index))


def constant(net):
    return net[1] if net[0] == "const" else None


def net_name(net):
    if net[0] == "const":
        return "constant " + net[1]
    _, prefix, name, index = net
    return prefix + name + ("" if index is None else "[%d]" % index)
