# ==============================================================================
# netlist.py
# Reader of flat structural Verilog for the own checks
# ==============================================================================

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
""", re.S | re.X)


class NetlistError(Exception):
    pass


class Instance:
    """A cell: its pins map to lists of single-bit nets, most significant first."""

    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins

    def net(self, pin):
        nets = self.pins.get(pin) or [None]
        return nets[0] if len(nets) == 1 else None


class Netlist:
    """One flat module: ports, assigns and cell instances with their nets."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.tokens = []
        position = 0
        for match in TOKEN.finditer(text):
            if match.start() != position:
                raise NetlistError("%s: unreadable text at offset %d: %r" % (
                    path, position, text[position:position + 40]))
            position = match.end()
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            value = match.group()
            if kind == "escaped":
                kind, value = "name", value[1:]
            self.tokens.append((kind, value))
        if position != len(text):
            raise NetlistError("%s: unreadable text at offset %d" % (path, position))
        self.index = 0
        self.module = None
        self.ports = {}
        self.assigns = []
        self.instances = {}
        self.parse()

    # --------------------------------------------------------------------------
    # Tokens
    # --------------------------------------------------------------------------

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise NetlistError("unexpected end of the netlist")
        if expected is not None and value != expected:
            raise NetlistError("expected %r, found %r near token %d" % (expected, value, self.index))
        self.index += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    # --------------------------------------------------------------------------
    # Statements
    # --------------------------------------------------------------------------

    def parse(self):
        while self.peek()[0] is not None:
            word = self.take()
            if word == "module":
                if self.module is not None:
                    raise NetlistError("more than one module; a flat netlist is expected")
                self.module = self.take()
                self.skip_statement()
            elif word == "endmodule":
                continue
            elif word in ("input", "output", "inout"):
                self.declaration(word)
            elif word in ("wire", "supply0", "supply1", "tri"):
                self.skip_statement()
            elif word == "assign":
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                if len(target) != len(source):
                    raise NetlistError("assign of %d bits from %d bits" % (len(target), len(source)))
                self.assigns.extend(zip(target, source))
            elif self.peek()[0] == "name" or self.peek()[1] == "#":
                self.instance(word)
            else:
                raise NetlistError("unexpected %r near token %d" % (word, self.index))
        if self.module is None:
            raise NetlistError("no module found")

    def declaration(self, direction):
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            width = (high, low)
        while True:
            name = self.take()
            if width is None:
                self.ports[name] = direction
            else:
                high, low = width
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports["%s[%d]" % (name, bit)] = direction
            if self.take() == ";":
                return

    def expression(self):
        """A list of single-bit nets or constants."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if kind == "constant":
            return [self.take()]
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.take()
            if self.peek()[1] == ":":
                self.take(":")
                low = self.take()
                self.take("]")
                step = 1 if int(high) >= int(low) else -1
                return ["%s[%d]" % (name, bit) for bit in range(int(high), int(low) - step, -step)]
            self.take("]")
            return ["%s[%s]" % (name, high)]
        return [name]

    def instance(self, master):
        if self.peek()[1] == "#":
            raise NetlistError("parameters on instance of %s are not expected" % master)
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            nets = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            pins[pin] = nets
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise NetlistError("instance %s twice" % name)
        self.instances[name] = Instance(master, name, pins)

    # --------------------------------------------------------------------------
    # Connectivity
    # --------------------------------------------------------------------------

    def loads_and_drivers(self, outputs):
        """Maps of net to [(instance, pin)] loads and to its driving (instance, pin).

        outputs(master, pin) tells whether a cell pin is an output."""
        loads = {}
        drivers = {}
        for instance in self.instances.values():
            for pin, nets in instance.pins.items():
                for net in nets:
                    if outputs(instance.master, pin):
                        drivers[net] = (instance.name, pin)
                    else:
                        loads.setdefault(net, []).append((instance.name, pin))
        return loads, drivers


def verilog_name(name):
    """A name as Verilog text, escaped where it is no plain identifier."""
    if re.match(r"^[A-Za-z_][\w$]*$", name):
        return name
    match = re.match(r"^([A-Za-z_][\w$]*)\[(\d+)\]$", name)
    if match:
        return name
    return "\\%s " % name


def model_outputs(paths):
    """Output pins of every module in the given Verilog model files."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = set()
            for declared in re.finditer(r"\boutput\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+?)(?=[;)]|,\s*(?:input|output|inout)\b)",
                                        match.group(2)):
                pins.update(word for word in re.split(r"[\s,]+", declared.group(1)) if word)
            outputs[match.group(1)] = pins
    return outputs
