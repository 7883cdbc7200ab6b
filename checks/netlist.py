"""Reader for the flat structural Verilog that synthesis and the router write."""

import re

TOKEN = re.compile(r"""
    \\\S+                       # escaped name, ended by white space
  | [A-Za-z_][\w$]*             # plain name
  | \d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+   # sized constant
  | \d+                         # number
  | [()\[\]{}.,;:=]             # punctuation
""", re.X)

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)

# Output pins of the kit's cells and macros
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.wires = {}
        self.port_order = []
        self.instances = []
        self.assigns = []


def _tokens(text):
    return TOKEN.findall(COMMENT.sub(" ", text))


def _name(token):
    return token[1:] if token.startswith("\\") else token


class _Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range(self):
        if self.peek() != "[":
            return None, None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def bits(self, module):
        """One connection expression as a list of bit names, most significant first."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.bits(module)
                if self.take() == "}":
                    return bits
        token = self.take()
        if "'" in token:
            width, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base != "b":
                digits = bin(int(digits, {"o": 8, "d": 10, "h": 16}[base]))[2:]
            digits = digits.zfill(int(width))
            return [f"1'b{digit}" for digit in digits]
        name = _name(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        declared = module.ports.get(name) or module.wires.get(name)
        if declared and declared[1] is not None:
            msb, lsb = declared[1], declared[2]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def read(path):
    """All modules of a netlist file, by name."""
    with open(path) as handle:
        parser = _Parser(_tokens(handle.read()))
    modules = {}
    while parser.peek() is not None:
        if parser.take() != "module":
            continue
        module = Module(_name(parser.take()))
        parser.take("(")
        while parser.peek() != ")":
            token = parser.take()
            if token != ",":
                module.port_order.append(_name(token))
        parser.take(")")
        parser.take(";")
        while parser.peek() != "endmodule":
            keyword = parser.take()
            if keyword in ("input", "output", "inout", "wire"):
                msb, lsb = parser.range()
                while True:
                    name = _name(parser.take())
                    if keyword == "wire":
                        module.wires[name] = (keyword, msb, lsb)
                    else:
                        module.ports[name] = (keyword, msb, lsb)
                    if parser.take() == ";":
                        break
            elif keyword == "assign":
                left = parser.bits(module)
                parser.take("=")
                right = parser.bits(module)
                parser.take(";")
                module.assigns += list(zip(left, right))
            else:
                master = keyword
                name = _name(parser.take())
                parser.take("(")
                pins = {}
                while parser.peek() != ")":
                    if parser.take() == ",":
                        continue
                    pin = _name(parser.take())
                    parser.take("(")
                    pins[pin] = parser.bits(module) if parser.peek() != ")" else []
                    parser.take(")")
                parser.take(")")
                parser.take(";")
                module.instances.append((master, name, pins))
        parser.take("endmodule")
        modules[module.name] = module
    return modules


def port_bits(module, name):
    direction, msb, lsb = module.ports[name]
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
