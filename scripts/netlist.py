import re

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[bdhBDH][0-9a-fA-FxXzZ_]+|\d+)|([()\[\]{},.;:=#])|(\S)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.aliases = []

    def port_bits(self, direction):
        return [bit for name, (kind, bits) in self.ports.items() if kind == direction for bit in bits]


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, word, number, mark, other = match.groups()
        if other:
            raise ValueError(f"unexpected character {other!r} in the netlist")
        yield escaped or word or number or mark


def bit_range(name, high, low):
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for bit in range(high, low - step, -step)]


def expression(stream, token):
    """The bit names of one connection, most significant first, and the token after it."""
    if token == "{":
        bits = []
        token = next(stream)
        while token != "}":
            if token == ",":
                token = next(stream)
                continue
            part, token = expression(stream, token)
            bits += part
        return bits, next(stream)
    name = token
    token = next(stream)
    if token != "[":
        return [name], token
    high = next(stream)
    token = next(stream)
    if token == ":":
        low = next(stream)
        next(stream)
        return bit_range(name, int(high), int(low)), next(stream)
    return [f"{name}[{high}]"], next(stream)


def read(paths):
    """Modules of structural Verilog: ports with direction and bits, instances with a pin to bits map, assigns."""
    modules = {}
    for path in paths:
        stream = tokens(open(path).read())
        module = None
        for token in stream:
            if token == "module":
                module = Module(next(stream))
                modules[module.name] = module
                while next(stream) != ";":
                    pass
            elif token == "endmodule":
                module = None
            elif module is None:
                continue
            elif token in ("input", "output", "inout", "wire"):
                kind = token
                span = None
                token = next(stream)
                if token == "[":
                    high = int(next(stream))
                    next(stream)
                    span = (high, int(next(stream)))
                    next(stream)
                    token = next(stream)
                while token != ";":
                    if token != "," and kind != "wire":
                        module.ports[token] = (kind, [token] if span is None else bit_range(token, *span))
                    token = next(stream)
            elif token == "assign":
                left, token = expression(stream, next(stream))
                right, token = expression(stream, next(stream))
                module.aliases += list(zip(left, right))
            else:
                master = token
                name = next(stream)
                if name == "#":
                    raise ValueError(f"{path}: parameters on {master} are not read")
                pins = {}
                token = next(stream)
                while token != ";":
                    if token == ".":
                        pin = next(stream)
                        next(stream)
                        token = next(stream)
                        bits = []
                        if token != ")":
                            bits, token = expression(stream, token)
                        pins[pin] = bits
                    token = next(stream)
                module.instances[name] = (master, pins)
    return modules


class Connectivity:
    """Loads and drivers of each net of one module, with assigns joined."""

    def __init__(self, module, output_pins):
        self.module = module
        self.same = {}
        for left, right in module.aliases:
            self.same[self.find(left)] = self.find(right)
        self.loads = {}
        self.driver = {}
        for name, (master, pins) in module.instances.items():
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    net = self.find(bit)
                    if label.split("[")[0] in output_pins(master):
                        self.driver[net] = (name, label)
                    else:
                        self.loads.setdefault(net, []).append((name, label))
        for bit in module.port_bits("input"):
            self.driver[self.find(bit)] = (None, bit)
        for bit in module.port_bits("output"):
            self.loads.setdefault(self.find(bit), []).append((None, bit))

    def find(self, net):
        while net in self.same:
            net = self.same[net]
        return net

    def net(self, instance, pin):
        master, pins = self.module.instances[instance]
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if pin in pins and len(pins[pin]) == 1:
            return self.find(pins[pin][0])
        if match and match.group(1) in pins:
            bits = pins[match.group(1)]
            return self.find(bits[len(bits) - 1 - int(match.group(2))])
        return None
