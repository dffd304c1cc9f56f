"""Reader for the flat gate-level Verilog that the layout flow writes."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=#]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
CONSTANT = re.compile(r"\d+'[bBhHdDoO]")

# Cell names of the kit: master, then the threshold flavour
FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a signal, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


def read(path):
    """Modules of a netlist file by name. Pins and nets are kept bit by bit."""
    with open(path) as source:
        text = COMMENT.sub(" ", source.read())
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            raise NetlistError(f"{path}: unexpected '{tokens[position]}' outside a module")
        module, position = read_module(tokens, position + 1, path)
        modules[module.name] = module
    return modules


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def read_module(tokens, position, path):
    module = Module(name_of(tokens[position]))
    position += 1
    statement = []
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token == "endmodule":
            return module, position
        if token != ";":
            statement.append(token)
            continue
        if statement:
            read_statement(module, statement, path)
        statement = []
    raise NetlistError(f"{path}: module {module.name} has no end")


def read_statement(module, statement, path):
    keyword = statement[0]
    if keyword == "(":
        module.ports = [name_of(token) for token in statement[1:-1] if token != ","]
    elif keyword in ("input", "output", "inout", "wire"):
        rest = statement[1:]
        span = None
        if rest and rest[0] == "[":
            span = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for token in rest:
            if token == ",":
                continue
            name = name_of(token)
            if span is not None:
                module.ranges[name] = span
            if keyword != "wire":
                module.directions[name] = keyword
    elif keyword == "assign":
        equals = statement.index("=")
        target = expression_bits(module, statement[1:equals], path)
        source = expression_bits(module, statement[equals + 1:], path)
        if len(target) != len(source):
            raise NetlistError(f"{path}: assignment of unequal widths in {module.name}")
        module.assigns.extend(zip(target, source))
    else:
        read_instance(module, statement, path)


def read_instance(module, statement, path):
    master = name_of(statement[0])
    name = name_of(statement[1])
    if statement[2] != "(" or statement[-1] != ")":
        raise NetlistError(f"{path}: cannot read the statement of {master} {name}")
    pins = {}
    body = statement[3:-1]
    position = 0
    while position < len(body):
        if body[position] == ",":
            position += 1
            continue
        if body[position] != "." or body[position + 2] != "(":
            raise NetlistError(f"{path}: {name} connects a pin by order, which is not read")
        pin = name_of(body[position + 1])
        depth = 0
        end = position + 2
        while True:
            if body[end] == "(":
                depth += 1
            elif body[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        pins[pin] = expression_bits(module, body[position + 3:end], path)
        position = end + 1
    module.instances.append(Instance(master, name, pins))


def expression_bits(module, tokens, path):
    """Net bits of a connection, most significant first; a constant bit reads as None."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        part = []
        depth = 0
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                bits.extend(expression_bits(module, part, path))
                part = []
                continue
            depth += token in "[{"
            depth -= token in "]}"
            part.append(token)
        bits.extend(expression_bits(module, part, path))
        return bits
    if CONSTANT.match(tokens[0]):
        return [None] * int(tokens[0].split("'")[0])
    name = name_of(tokens[0])
    if len(tokens) == 1:
        return module.bits(name)
    if tokens[1] == "[" and len(tokens) == 4:
        return [f"{name}[{tokens[2]}]"]
    if tokens[1] == "[" and len(tokens) == 6 and tokens[3] == ":":
        high, low = int(tokens[2]), int(tokens[4])
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    raise NetlistError(f"{path}: cannot read the connection {' '.join(tokens)}")


def pin_bits(pin, bits, ranges):
    """Pin names bit by bit, for a pin of the declared range or a scalar one."""
    if not bits:
        return []
    if len(bits) == 1 and pin not in ranges:
        return [(pin, bits[0])]
    high, low = ranges.get(pin, (len(bits) - 1, 0))
    step = -1 if high >= low else 1
    names = [f"{pin}[{index}]" for index in range(high, low + step, step)]
    if len(names) != len(bits):
        raise NetlistError(f"pin {pin} has {len(names)} bits and {len(bits)} connections")
    return list(zip(names, bits))
