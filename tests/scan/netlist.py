# =====================================================================
# netlist.py : reader of flat structural Verilog netlists
# =====================================================================
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name      = name
        self.ports     = []
        self.direction = {}
        self.widths    = {}
        self.instances = []
        self.assigns   = []

    def port_bits(self, port):
        high, low = self.widths.get(port, (None, None))
        if high is None:
            return [port]
        step = -1 if high >= low else 1
        return [f"{port}[{index}]" for index in range(high, low + step, step)]


def identifier(token):
    return token[1:] if token.startswith("\\") else token


class Reader:
    def __init__(self, text):
        self.tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, wanted=None):
        token = self.tokens[self.position]
        if wanted is not None and token != wanted:
            raise ValueError(f"expected '{wanted}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def bits(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            result = []
            while True:
                result += self.bits(module)
                if self.take() == "}":
                    return result
        self.take()
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]))[2:]
            return [f"1'b{bit}" for bit in digits.zfill(int(width))[-int(width):]]
        name = identifier(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        if name in module.widths:
            return module.port_bits(name)
        return [name]


def read(path):
    with open(path) as handle:
        reader = Reader(handle.read())
    modules = {}
    while reader.peek() is not None:
        reader.take("module")
        module = Module(identifier(reader.take()))
        modules[module.name] = module
        if reader.peek() == "(":
            reader.take("(")
            while reader.peek() != ")":
                token = reader.take()
                if token != ",":
                    module.ports.append(identifier(token))
            reader.take(")")
        reader.take(";")
        while reader.peek() != "endmodule":
            read_statement(reader, module)
        reader.take("endmodule")
    return modules


def read_statement(reader, module):
    word = reader.take()
    if word in ("input", "output", "inout", "wire"):
        width = reader.range() if reader.peek() == "[" else None
        while True:
            name = identifier(reader.take())
            if width is not None:
                module.widths[name] = width
            if word != "wire":
                module.direction[name] = word
            if reader.take() == ";":
                return
    if word == "assign":
        target = reader.bits(module)
        reader.take("=")
        source = reader.bits(module)
        reader.take(";")
        module.assigns += list(zip(target, source))
        return
    cell = identifier(word)
    if reader.peek() == "#":
        raise ValueError(f"parameters of instance of {cell} are not read")
    name = identifier(reader.take())
    pins = {}
    reader.take("(")
    while reader.peek() != ")":
        reader.take(".")
        pin = identifier(reader.take())
        reader.take("(")
        pins[pin] = reader.bits(module) if reader.peek() != ")" else []
        reader.take(")")
        if reader.peek() == ",":
            reader.take(",")
    reader.take(")")
    reader.take(";")
    module.instances.append(Instance(cell, name, pins))

