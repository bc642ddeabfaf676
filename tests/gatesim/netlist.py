# ----------------------------------------------------------------------------
# netlist.py   Reader for flat structural Verilog netlists
# ----------------------------------------------------------------------------

import re


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"unparsed text at line {line}: {text[position:position + 40]!r}")
        position = match.end()
        if match.lastgroup != "space":
            tokens.append(match.group())
    return tokens


class Instance:
    __slots__ = ("master", "name", "pins")

    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Netlist:
    """One flat module: ports, instances and the nets that join them.

    A net is a string: a scalar name, an escaped name with its backslash, or
    a vector bit as name[bit]. Constants appear as 1'b0 and 1'b1."""

    def __init__(self, path):
        self.path = path
        self.top = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = []
        with open(path) as handle:
            self.tokens = tokenize(handle.read())
        self.index = 0
        self.parse()
        del self.tokens
        self.loads = {}
        self.drivers = {}

    # ========================================================================
    # Parser
    # ========================================================================

    def peek(self):
        if self.index >= len(self.tokens):
            raise NetlistError(f"{self.path}: unexpected end of file")
        return self.tokens[self.index]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: expected {expected!r}, found {token!r} near token {self.index}")
        self.index += 1
        return token

    def parse(self):
        modules = 0
        while self.index < len(self.tokens):
            self.take("module")
            modules += 1
            if modules > 1:
                raise NetlistError(f"{self.path}: more than one module, expected a flat netlist")
            self.top = self.take()
            self.take("(")
            while self.take() != ")":
                pass
            self.take(";")
            while self.peek() != "endmodule":
                self.statement()
            self.take("endmodule")

    def statement(self):
        keyword = self.peek()
        if keyword in ("input", "output", "inout", "wire"):
            self.take()
            width = None
            if self.peek() == "[":
                self.take("[")
                high = int(self.take())
                self.take(":")
                low = int(self.take())
                self.take("]")
                width = (high, low)
            while True:
                name = self.take()
                if width:
                    self.widths[name] = width
                if keyword != "wire":
                    self.ports[name] = keyword
                if self.take() == ";":
                    break
        elif keyword == "assign":
            self.take()
            left = self.expression()
            self.take("=")
            right = self.expression()
            self.take(";")
            if len(left) != len(right):
                raise NetlistError(f"{self.path}: assign of unequal widths")
            self.aliases.extend(zip(left, right))
        else:
            master = self.take()
            name = self.take()
            if name in self.instances:
                raise NetlistError(f"{self.path}: instance {name} defined twice")
            instance = Instance(master, name)
            self.take("(")
            while self.peek() != ")":
                self.take(".")
                pin = self.take()
                self.take("(")
                bits = self.expression() if self.peek() != ")" else []
                self.take(")")
                instance.pins[pin] = bits
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            self.instances[name] = instance

    def expression(self):
        """Bits of a net expression, most significant first."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        self.take()
        if "'" in token:
            size, value = token.split("'")
            radix = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), radix)
            width = int(size) if size else 32
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(width))]
        if self.index < len(self.tokens) and self.peek() == "[" and not token.startswith("\\"):
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
        if token in self.widths:
            high, low = self.widths[token]
            step = -1 if high >= low else 1
            return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
        return [token]

    # ========================================================================
    # Connectivity
    # ========================================================================

    def port_bits(self, name):
        if name not in self.ports:
            raise NetlistError(f"{self.path}: no port {name}")
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def connect(self, directions):
        """Index loads and drivers of every net. directions maps a master to
        {pin: 'input' | 'output'}; a master it lacks is an error."""
        self.loads = {}
        self.drivers = {}
        for port, direction in self.ports.items():
            for bit in self.port_bits(port):
                if direction == "input":
                    self.drivers.setdefault(bit, []).append(("port", bit))
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))
        for instance in self.instances.values():
            pins = directions.get(instance.master)
            if pins is None:
                raise NetlistError(f"{self.path}: no pin directions for {instance.master}")
            for pin, bits in instance.pins.items():
                if pin not in pins:
                    raise NetlistError(f"{self.path}: {instance.master} has no pin {pin}")
                table = self.drivers if pins[pin] == "output" else self.loads
                for position, bit in enumerate(bits):
                    table.setdefault(bit, []).append((instance.name, (pin, position)))
        for left, right in self.aliases:
            self.drivers.setdefault(left, []).append(("assign", right))
            self.loads.setdefault(right, []).append(("assign", left))

    def net_of(self, instance_name, pin):
        bits = self.instances[instance_name].pins.get(pin, [])
        if len(bits) != 1:
            return None
        return bits[0]


def verilog_directions(path):
    """Pin directions of the modules in a Verilog model file, ANSI or not."""
    directions = {}
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.DOTALL)
    for module in re.finditer(r"\bmodule\s+(\S+?)\s*(?:#\s*\(.*?\)\s*)?[(;](.*?)\bendmodule\b", text, re.DOTALL):
        pins = directions.setdefault(module.group(1), {})
        for declaration in re.finditer(r"\b(input|output|inout)\b([^;()]*?)(?=\binput\b|\boutput\b|\binout\b|[;)])",
                                       module.group(2)):
            names = re.sub(r"\[[^\]]*\]", " ", declaration.group(2))
            names = re.sub(r"\b(wire|reg|logic|signed)\b", " ", names)
            for name in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", names):
                pins[name] = "output" if declaration.group(1) == "output" else "input"
    return directions
