import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\S", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name: direction
        self.order = []          # port names as declared
        self.widths = {}         # name: (msb, lsb) of every vector
        self.instances = []      # (cell, name, {pin bit: net})
        self.assigns = []        # (target net, source net)

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*") or token.startswith("(*"):
            continue
        if token.startswith("\\"):
            # An escaped name that is a plain identifier is the same net.
            plain = token[1:]
            yield plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain) else token
        else:
            yield token


def net_list(module, stream, token):
    """Nets of one expression, most significant bit first."""
    if token == "{":
        nets = []
        token = next(stream)
        while token != "}":
            if token != ",":
                part, token = net_list(module, stream, token)
                nets += part
                continue
            token = next(stream)
        return nets, next(stream)
    if token == ")":
        return [], token
    if re.fullmatch(r"\d+'[bB][01xXzZ_]+", token):
        value = token.split("'")[1][1:].replace("_", "")
        return [f"1'b{bit}" for bit in value], next(stream)
    if re.fullmatch(r"\d+'.*|\d+", token):
        raise ValueError(f"constant {token} is not binary")
    name = token
    token = next(stream)
    if token == "[":
        msb = int(next(stream))
        token = next(stream)
        if token == ":":
            lsb = int(next(stream))
            next(stream)
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)], next(stream)
        return [f"{name}[{msb}]"], next(stream)
    return module.bits(name), token


def read(path, modules=None, ports_only=False):
    """Structural Verilog as written by Yosys or OpenROAD. With ports_only,
    the ports of behavioural models."""
    modules = {} if modules is None else modules
    with open(path) as source:
        stream = tokens(source.read())
    module = None
    for token in stream:
        if token == "module":
            module = Module(next(stream))
            modules[module.name] = module
            token = next(stream)
            if token == "(":
                direction = None
                width = None
                while token != ")":
                    token = next(stream)
                    if token in ("input", "output", "inout"):
                        direction = token
                        width = None
                    elif token == "[":
                        msb = int(next(stream))
                        next(stream)
                        width = (msb, int(next(stream)))
                        next(stream)
                    elif token not in (",", ")", "wire", "reg"):
                        module.order.append(token)
                        if direction:
                            module.ports[token] = direction
                        if width:
                            module.widths[token] = width
            while token != ";":
                token = next(stream)
        elif token == "endmodule":
            module = None
        elif module is None or (ports_only and token not in ("input", "output", "inout")):
            continue
        elif token in ("input", "output", "inout", "wire", "reg"):
            direction = token
            token = next(stream)
            width = None
            if token == "[":
                msb = int(next(stream))
                next(stream)
                lsb = int(next(stream))
                next(stream)
                width = (msb, lsb)
                token = next(stream)
            while token != ";":
                if token != ",":
                    if width:
                        module.widths[token] = width
                    if direction != "wire" and direction != "reg":
                        module.ports[token] = direction
                token = next(stream)
        elif token == "assign":
            targets, token = net_list(module, stream, next(stream))
            sources, token = net_list(module, stream, next(stream))
            if len(targets) != len(sources):
                raise ValueError(f"{path}: assign of unequal widths in {module.name}")
            module.assigns += list(zip(targets, sources))
        elif token in ("supply0", "supply1", "tri"):
            while token != ";":
                token = next(stream)
        elif re.fullmatch(r"[A-Za-z_\\].*", token):
            cell = token
            name = next(stream)
            if name == "#":
                raise ValueError(f"{path}: parameters on {cell} are not read")
            next(stream)
            pins = {}
            token = next(stream)
            while token != ")":
                if token == ".":
                    pin = next(stream)
                    next(stream)
                    nets, token = net_list(module, stream, next(stream))
                    pins[pin] = nets
                    token = next(stream)
                else:
                    token = next(stream)
            next(stream)
            module.instances.append((cell, name, pins))
        else:
            raise ValueError(f"{path}: unexpected {token} in {module.name}")
    return modules


def pin_bits(cell_module, pin, nets):
    """Pairs of pin bit and net for one connection."""
    names = cell_module.bits(pin) if cell_module else [pin]
    if len(names) != len(nets):
        if len(nets) == 1 and len(names) == 1:
            return [(names[0], nets[0])]
        raise ValueError(f"{pin} of {cell_module.name if cell_module else '?'} has {len(names)} bits and {len(nets)} nets")
    return list(zip(names, nets))
