import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}

FLAVOUR = r"_ASAP7_75t_(R|L|SL)$"
SCAN_FLOP = re.compile(r"^SDF(H|L)x\d+" + FLAVOUR)
INVERTER = re.compile(r"^(INV|CKINVDC)\w*" + FLAVOUR)
BUFFER = re.compile(r"^(BUF|HB\d)\w*" + FLAVOUR)


class NetlistError(Exception):
    pass


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict = field(default_factory=dict)   # pin -> list of bits, most significant first


# A bit is (name, index), with index None for a scalar, or ("'", value) for a constant
class Netlist:

    def __init__(self, text, top):
        self.top = top
        self.widths = {}
        self.directions = {}
        self.instances = []
        self.assigns = []
        self._tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self._position = 0
        self._parse(top)
        self._connect()

    # PARSING
    def _peek(self):
        return self._tokens[self._position] if self._position < len(self._tokens) else None

    def _take(self, expected=None):
        token = self._peek()
        if token is None:
            raise NetlistError("unexpected end of the netlist")
        if expected is not None and token != expected:
            raise NetlistError("expected '%s', found '%s' near token %d" % (expected, token, self._position))
        self._position += 1
        return token

    def _parse(self, top):
        modules = []
        found = False
        while self._peek() is not None:
            if self._take() != "module":
                continue
            name = self._take()
            modules.append(name)
            if name != top:
                continue
            found = True
            self._header()
            self._body()
        if not found:
            raise NetlistError("no module %s" % top)
        others = set(modules) - {top}
        nested = [inst.name for inst in self.instances if inst.cell in others]
        if nested:
            raise NetlistError("hierarchical netlist: %s instantiates %s" % (top, ", ".join(sorted(others))))

    def _header(self):
        self._take("(")
        while self._peek() != ")":
            token = self._take()
            if token in DECLARATIONS:
                raise NetlistError("port declarations in the module header are not supported")
        self._take(")")
        self._take(";")

    def _body(self):
        while True:
            token = self._peek()
            if token == "endmodule":
                self._take()
                return
            if token in DECLARATIONS:
                self._declaration()
            elif token == "assign":
                self._assign()
            else:
                self._instance()

    def _range(self):
        if self._peek() != "[":
            return None
        self._take("[")
        msb = int(self._take())
        self._take(":")
        lsb = int(self._take())
        self._take("]")
        return msb, lsb

    def _declaration(self):
        kind = self._take()
        width = self._range()
        while True:
            name = self._take()
            if kind in ("input", "output", "inout"):
                self.directions[name] = kind
            if width is not None or name not in self.widths:
                self.widths[name] = width
            if self._peek() == ",":
                self._take()
                continue
            self._take(";")
            return

    def _assign(self):
        self._take("assign")
        while True:
            left = self._expression()
            self._take("=")
            right = self._expression()
            if len(left) != len(right):
                raise NetlistError("assign of %d bits from %d bits" % (len(left), len(right)))
            self.assigns.extend(zip(left, right))
            if self._peek() == ",":
                self._take()
                continue
            self._take(";")
            return

    def _instance(self):
        cell = self._take()
        if not re.match(r"^[A-Za-z_]", cell):
            raise NetlistError("unparsed statement at '%s'" % cell)
        if self._peek() == "#":
            self._take("#")
            self._skip_group()
        name = self._take()
        instance = Instance(cell, name.rstrip())
        self._take("(")
        while self._peek() != ")":
            if self._peek() != ".":
                raise NetlistError("positional connection on %s" % name)
            self._take(".")
            pin = self._take()
            self._take("(")
            instance.pins[pin] = [] if self._peek() == ")" else self._expression()
            self._take(")")
            if self._peek() == ",":
                self._take()
        self._take(")")
        self._take(";")
        self.instances.append(instance)

    def _skip_group(self):
        depth = 0
        while True:
            token = self._take()
            depth += token == "("
            depth -= token == ")"
            if depth == 0:
                return

    def _expression(self):
        if self._peek() == "{":
            self._take("{")
            bits = []
            while True:
                bits += self._expression()
                if self._peek() == ",":
                    self._take()
                    continue
                self._take("}")
                return bits
        token = self._take()
        if "'" in token:
            return constant_bits(token)
        if not re.match(r"^(\\|[A-Za-z_])", token):
            raise NetlistError("unparsed expression at '%s'" % token)
        if self._peek() == "[":
            self._take("[")
            msb = int(self._take())
            if self._peek() == ":":
                self._take(":")
                lsb = int(self._take())
                self._take("]")
                return [(token, index) for index in span(msb, lsb)]
            self._take("]")
            return [(token, msb)]
        width = self.widths.get(token)
        if width is None:
            return [(token, None)]
        return [(token, index) for index in span(*width)]

    # CONNECTIVITY
    def _connect(self):
        self._parent = {}
        for left, right in self.assigns:
            self._union(left, right)
        self.loads = {}
        for instance in self.instances:
            for pin, bits in instance.pins.items():
                if len(bits) == 1:
                    self.loads.setdefault(self.net(bits[0]), []).append((instance, pin))
        self.ports_on = {}
        for name, direction in self.directions.items():
            width = self.widths.get(name)
            for index in ([None] if width is None else span(*width)):
                self.ports_on.setdefault(self.net((name, index)), []).append((name, index))

    def _find(self, bit):
        root = bit
        while self._parent.get(root, root) != root:
            root = self._parent[root]
        while self._parent.get(bit, bit) != root:
            self._parent[bit], bit = root, self._parent[bit]
        return root

    def _union(self, first, second):
        first, second = self._find(first), self._find(second)
        if first != second:
            # Constants stay the representative, so a net tied off is seen as one
            if second[0] == "'":
                first, second = second, first
            self._parent[second] = first

    def net(self, bit):
        return self._find(bit)

    def pin_net(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits or len(bits) != 1:
            return None
        return self.net(bits[0])


def span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def constant_bits(token):
    size, _, rest = token.partition("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    if not size:
        raise NetlistError("unsized constant %s" % token)
    width = int(size)
    if any(digit in "xz?" for digit in digits):
        if base != 2:
            raise NetlistError("unknown digits in a non-binary constant %s" % token)
        bits = digits.rjust(width, "0")[-width:]
    else:
        bits = format(int(digits, base), "b").rjust(width, "0")[-width:]
    return [("'", bit) for bit in bits]


def bit_name(bit):
    name, index = bit
    if name == "'":
        return "1'b" + str(index)
    return name if index is None else "%s[%d]" % (name, index)


# CHAIN TRACING
@dataclass
class Chain:
    index: int
    flops: list = field(default_factory=list)
    inverters: int = 0
    buffers: int = 0
    end: int = None
    fault: str = ""

    @property
    def length(self):
        return len(self.flops)

    @property
    def inverted(self):
        # Every scan flop gives QN, so each inverts once more
        return (self.inverters + self.length) % 2 == 1


def reach(netlist, start, output_port):
    ends = []
    seen = {start}
    frontier = [(start, 0, 0)]
    while frontier:
        net, inverters, buffers = frontier.pop()
        for name, index in netlist.ports_on.get(net, []):
            if name == output_port:
                ends.append(("port", index, inverters, buffers))
        for instance, pin in netlist.loads.get(net, []):
            if SCAN_FLOP.match(instance.cell) and pin == "SI":
                ends.append(("flop", instance, inverters, buffers))
            elif (INVERTER.match(instance.cell) or BUFFER.match(instance.cell)) and pin == "A":
                output = netlist.pin_net(instance, "Y")
                if output is None or output in seen:
                    continue
                seen.add(output)
                inverting = INVERTER.match(instance.cell) is not None
                frontier.append((output, inverters + inverting, buffers + (not inverting)))
    return ends


def trace_chains(netlist, input_port="scan_in", output_port="scan_out"):
    width = netlist.widths.get(input_port)
    if width is None or netlist.directions.get(input_port) != "input":
        raise NetlistError("no input bus %s" % input_port)
    chains = []
    for index in sorted(span(*width)):
        chain = Chain(index)
        chains.append(chain)
        net = netlist.net((input_port, index))
        on_chain = set()
        while True:
            ends = reach(netlist, net, output_port)
            if len(ends) != 1:
                where = chain.flops[-1].name if chain.flops else bit_name((input_port, index))
                if ends:
                    names = [end[1].name if end[0] == "flop" else "%s[%d]" % (output_port, end[1]) for end in ends]
                    chain.fault = "fork after %s to %s" % (where, ", ".join(names[:4]))
                else:
                    chain.fault = "dead end after %s" % where
                break
            kind, target, inverters, buffers = ends[0]
            chain.inverters += inverters
            chain.buffers += buffers
            if kind == "port":
                chain.end = target
                if target != index:
                    chain.fault = "ends at %s[%d]" % (output_port, target)
                elif not chain.flops:
                    chain.fault = "no scan flop between %s[%d] and %s[%d]" % (input_port, index, output_port, target)
                break
            if target.name in on_chain:
                chain.fault = "loop back to %s" % target.name
                break
            on_chain.add(target.name)
            chain.flops.append(target)
            net = netlist.pin_net(target, "QN")
            if net is None:
                chain.fault = "%s has no QN connection" % target.name
                break
    return chains


def scan_enable_faults(netlist, flops, port="scan_en"):
    # SE must come from scan_en through buffers or an even number of inverters
    drivers = {}
    for instance in netlist.instances:
        if INVERTER.match(instance.cell) or BUFFER.match(instance.cell):
            output = netlist.pin_net(instance, "Y")
            if output is not None:
                drivers[output] = instance
    enable = netlist.net((port, None))
    faults = []
    for flop in flops:
        net = netlist.pin_net(flop, "SE")
        inverters = 0
        for _ in range(64):
            if net is None or net == enable:
                break
            driver = drivers.get(net)
            if driver is None:
                net = None
                break
            inverters += INVERTER.match(driver.cell) is not None
            net = netlist.pin_net(driver, "A")
        if net != enable or inverters % 2:
            faults.append(flop.name)
    return faults
