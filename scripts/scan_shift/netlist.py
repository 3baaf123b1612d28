import re
from dataclasses import dataclass, field


class NetlistError(Exception):
    pass


# LIBERTY
@dataclass
class Cell:
    name: str
    directions: dict = field(default_factory=dict)
    functions: dict = field(default_factory=dict)
    clock_gate: bool = False

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def is_scan_flop(self):
        return {"SCD", "SCE", "CLK", "Q"} <= set(self.directions)

    # Single input, single output, output function A or !A
    def follower(self):
        inputs = self.inputs()
        outputs = self.outputs()
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = self.functions.get(outputs[0], "").replace(" ", "")
        while function.startswith("(") and function.endswith(")"):
            function = function[1:-1]
        if function == inputs[0]:
            return inputs[0], outputs[0], 0
        if function in ("!" + inputs[0], "!(" + inputs[0] + ")", inputs[0] + "'"):
            return inputs[0], outputs[0], 1
        return None


LIBERTY_ITEM = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"can't read Liberty {path}: {error.strerror}")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        stack = []
        for match in LIBERTY_ITEM.finditer(text):
            group, name, attribute, value = match.groups()
            if group:
                name = name.strip().strip('"')
                stack.append((group, name))
                if group == "cell":
                    cells.setdefault(name, Cell(name))
                continue
            if attribute is None:
                if stack:
                    stack.pop()
                continue
            cell_name = next((n for g, n in stack if g == "cell"), None)
            if cell_name is None:
                continue
            cell = cells[cell_name]
            if attribute == "clock_gating_integrated_cell":
                cell.clock_gate = True
            if not stack or stack[-1][0] not in ("pin", "bus"):
                continue
            pin = re.sub(r"\[.*", "", stack[-1][1])
            if attribute == "direction":
                cell.directions[pin] = value.strip()
            elif attribute == "function":
                cell.functions[pin] = value.strip()
    if not cells:
        raise NetlistError("no cells in the Liberty files")
    return cells


# VERILOG NETLIST
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|"
                   r"([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|([()\[\]{},;.:=#])", re.S)


def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"{path}: can't read '{text[position:position + 30]}'")
        position = match.end()
        escaped, constant, name, number, punct = match.groups()
        if escaped:
            tokens.append(("id", escaped[1:]))
        elif constant:
            tokens.append(("const", constant))
        elif name:
            tokens.append(("id", name))
        elif number:
            tokens.append(("num", int(number)))
        elif punct:
            tokens.append(("p", punct))
    if position != len(text):
        raise NetlistError(f"{path}: can't read '{text[position:position + 30]}'")
    return tokens


def constant_bits(text):
    size, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ?" else d * 4 for d in digits)
    elif base == "o":
        bits = "".join(format(int(d, 8), "03b") if d not in "xXzZ?" else d * 3 for d in digits)
    else:
        bits = format(int(digits), "b")
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return ["<const" + b.lower() + ">" for b in bits]


@dataclass
class Instance:
    name: str
    master: str
    pins: dict              # pin -> list of net bits, most significant first


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    aliases: dict = field(default_factory=dict)
    loads: dict = field(default_factory=dict)
    drivers: dict = field(default_factory=dict)
    by_name: dict = field(default_factory=dict)
    port_roots: dict = field(default_factory=dict)
    indexed: bool = False

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def port_bits(self, port):
        return self.bits(port)

    def port_bit(self, net, direction):
        """The port bit of the given direction that a net is, by alias."""
        for bit in self.port_roots.get(net, ()):
            if self.directions.get(bit.split("[")[0]) == direction:
                return bit
        return None

    def find(self, net):
        root = net
        while self.aliases.get(root, root) != root:
            root = self.aliases[root]
        return root


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None)

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] is None or (kind and token[0] != kind) or (value is not None and token[1] != value):
            raise NetlistError(f"{self.path}: expected {value or kind}, found {token[1]!r}")
        self.index += 1
        return token[1]

    def accept(self, value):
        if self.peek() == ("p", value):
            self.index += 1
            return True
        return False

    def skip_statement(self):
        while not self.accept(";"):
            if self.peek()[0] is None:
                raise NetlistError(f"{self.path}: file ends inside a statement")
            self.index += 1

    def range(self):
        if not self.accept("["):
            return None
        msb = self.take("num")
        lsb = msb
        if self.accept(":"):
            lsb = self.take("num")
        self.take("p", "]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if kind == "p" and value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.accept("}"):
                    return bits
                self.take("p", ",")
        if kind == "const":
            self.take()
            return constant_bits(value)
        if kind == "id":
            name = self.take()
            selected = self.range()
            if selected is None:
                return module.bits(name)
            msb, lsb = selected
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        raise NetlistError(f"{self.path}: unexpected {value!r} in a connection")

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            if self.peek() == ("id", "module"):
                module = self.module()
                found[module.name] = module
            else:
                self.index += 1
        return found

    def module(self):
        self.take("id", "module")
        module = Module(self.take("id"))
        if self.accept("#"):
            depth = 0
            while True:
                token = self.take()
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
        if self.accept("("):
            while not self.accept(")"):
                if self.accept(","):
                    continue
                name = self.take("id")
                if name in ("input", "output", "inout", "wire", "logic"):
                    raise NetlistError(f"{self.path}: module {module.name} declares its ports in the header")
                module.ports.append(name)
        self.take("p", ";")
        while True:
            kind, value = self.peek()
            if kind is None:
                raise NetlistError(f"{self.path}: module {module.name} has no end")
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.declaration(module)
            elif value == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("p", "=")
                    right = self.expression(module)
                    if len(left) != len(right):
                        raise NetlistError(f"{self.path}: assign of unequal widths in {module.name}")
                    for a, b in zip(left, right):
                        module.aliases.setdefault(a, a)
                        module.aliases.setdefault(b, b)
                        ra, rb = module.find(a), module.find(b)
                        if ra != rb:
                            if rb.startswith("<const"):
                                ra, rb = rb, ra
                            module.aliases[rb] = ra
                    if self.accept(";"):
                        break
                    self.take("p", ",")
            elif kind == "id":
                self.instance(module)
            else:
                self.skip_statement()
        return module

    def declaration(self, module):
        kind = self.take("id")
        if self.peek() == ("id", "wire"):
            self.take()
        selected = self.range()
        while True:
            name = self.take("id")
            if selected is not None:
                module.ranges[name] = selected
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
                if name not in module.ports:
                    module.ports.append(name)
            if self.accept(";"):
                return
            self.take("p", ",")

    def instance(self, module):
        master = self.take("id")
        if self.accept("#"):
            self.take("p", "(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = self.take("id")
        self.range()
        self.take("p", "(")
        pins = {}
        while not self.accept(")"):
            if self.accept(","):
                continue
            self.take("p", ".")
            pin = self.take("id")
            self.take("p", "(")
            pins[pin] = [] if self.peek() == ("p", ")") else self.expression(module)
            self.take("p", ")")
        self.take("p", ";")
        instance = Instance(name, master, pins)
        module.by_name[name] = len(module.instances)
        module.instances.append(instance)


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"can't read netlist {path}: {error.strerror}")
        found = Parser(tokenize(text, path), path).modules()
        if not found:
            raise NetlistError(f"{path}: no module")
        modules.update(found)
    return modules


# CONNECTIVITY
class Design:
    """A hierarchy of netlist modules over a cell library, walked without flattening."""

    def __init__(self, modules, cells, top):
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlists")
        self.modules = modules
        self.cells = cells
        self.top = top

    def module(self, name):
        module = self.modules[name]
        if not module.indexed:
            self.index(module)
            module.indexed = True
        return module

    def pin_direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].directions.get(pin)
        cell = self.cells.get(master)
        if cell is None:
            raise NetlistError(f"cell {master} is in no Liberty file")
        return cell.directions.get(pin)

    def index(self, module):
        for port in module.ports:
            for bit in module.port_bits(port):
                module.port_roots.setdefault(module.find(bit), []).append(bit)
        for number, instance in enumerate(module.instances):
            for pin, bits in instance.pins.items():
                direction = self.pin_direction(instance.master, pin)
                for position, bit in enumerate(bits):
                    net = module.find(bit)
                    if direction == "output":
                        module.drivers.setdefault(net, []).append((number, pin, position))
                    elif direction in ("input", "inout"):
                        module.loads.setdefault(net, []).append((number, pin, position))

    def child_bit(self, instance, pin, position):
        child = self.modules[instance.master]
        return child.port_bits(pin)[position]


@dataclass
class Element:
    scope: tuple            # instance names from the top down to the flop's module
    name: str
    master: str
    parity: int             # inversions from the scan input to the flop's Q


def scope_key(scope, name):
    return "/".join(scope + (name,))


def trace_chain(design, scan_in, scan_out_ports):
    """Walks one chain from a top input port through buffers, inverters and
    block boundaries. Returns the flops in order, the inversion parity from
    the last flop's Q to the output port, and that port."""
    top = design.module(design.top)
    start = top.find(scan_in)
    if top.port_bit(start, "input") is None:
        raise NetlistError(f"no input port {scan_in} on {design.top}")
    starts = [((), start, 0)]
    elements = []
    visited = set()
    while True:
        found = []
        for frames, net, parity in starts:
            found.extend(reachable(design, frames, net, parity, scan_out_ports))
        if not found:
            where = "the scan input" if not elements else scope_key(elements[-1].scope, elements[-1].name)
            raise NetlistError(f"chain from {scan_in} ends after {where} without reaching a scan flop or scan output")
        if len(found) > 1:
            names = ", ".join(describe(design, item) for item in found[:4])
            raise NetlistError(f"chain from {scan_in} branches after {len(elements)} flops: {names}")
        item = found[0]
        if item[0] == "port":
            return elements, item[2], item[1]
        _, frames, number, parity = item
        module = design.module(frames_module(design, frames))
        instance = module.instances[number]
        scope = frames_scope(design, frames)
        key = scope_key(scope, instance.name)
        if key in visited:
            raise NetlistError(f"chain from {scan_in} loops at {key}")
        visited.add(key)
        elements.append(Element(scope, instance.name, instance.master, parity))
        starts = []
        for pin, inverted in (("Q", 0), ("Q_N", 1)):
            bits = instance.pins.get(pin)
            if bits:
                starts.append((frames, module.find(bits[0]), parity ^ inverted))


def frames_module(design, frames):
    if not frames:
        return design.top
    parent, number = frames[-1]
    return design.module(parent).instances[number].master


def frames_scope(design, frames):
    return tuple(design.module(parent).instances[number].name for parent, number in frames)


def describe(design, item):
    if item[0] == "port":
        return f"port {item[1]}"
    _, frames, number, _ = item
    module = design.module(frames_module(design, frames))
    return scope_key(frames_scope(design, frames), module.instances[number].name)


def parent_net(design, frames, module, bit):
    parent, number = frames[-1]
    parent_module = design.module(parent)
    instance = parent_module.instances[number]
    base = bit.split("[")[0]
    position = module.port_bits(base).index(bit)
    bits = instance.pins.get(base, [])
    if position >= len(bits):
        return None
    return parent_module.find(bits[position])


def reachable(design, frames, net, parity, scan_out_ports):
    """Scan flop SCD pins and scan output ports that a net reaches through
    buffers, inverters and block ports."""
    found = []
    queue = [(frames, net, parity)]
    seen = set()
    while queue:
        frames, net, parity = queue.pop()
        if (frames, net) in seen or net.startswith("<const"):
            continue
        seen.add((frames, net))
        module_name = frames_module(design, frames)
        module = design.module(module_name)

        # An output port leaves the block, or ends the chain at the top
        bit = module.port_bit(net, "output")
        if bit is not None:
            if not frames:
                if bit in scan_out_ports:
                    found.append(("port", bit, parity))
            else:
                outside = parent_net(design, frames, module, bit)
                if outside is not None:
                    queue.append((frames[:-1], outside, parity))

        for number, pin, position in module.loads.get(net, []):
            instance = module.instances[number]
            if instance.master in design.modules:
                child = design.module(instance.master)
                child_net = child.find(child.port_bits(pin)[position])
                queue.append((frames + ((module_name, number),), child_net, parity))
                continue
            cell = design.cells[instance.master]
            if cell.is_scan_flop():
                if pin == "SCD":
                    found.append(("flop", frames, number, parity))
                continue
            follower = cell.follower()
            if follower and pin == follower[0]:
                bits = instance.pins.get(follower[1])
                if bits:
                    queue.append((frames, module.find(bits[0]), parity ^ follower[2]))
    return found


def clock_path(design, frames, net, memo):
    """Follows a clock pin's net back to a top port. Returns the port and
    the clock gates on the way, as (scope, instance name, master)."""
    key = (frames, net)
    if key in memo:
        return memo[key]
    module_name = frames_module(design, frames)
    module = design.module(module_name)
    bit = module.port_bit(net, "input")
    if bit is not None:
        if not frames:
            result = (bit, ())
        else:
            result = clock_path(design, frames[:-1], parent_net(design, frames, module, bit), memo)
        memo[key] = result
        return result
    drivers = module.drivers.get(net, [])
    if len(drivers) != 1:
        scope = "/".join(frames_scope(design, frames)) or module_name
        raise NetlistError(f"clock net {net} in {scope} has {len(drivers)} drivers")
    number, pin, position = drivers[0]
    instance = module.instances[number]
    if instance.master in design.modules:
        child = design.module(instance.master)
        child_net = child.find(child.port_bits(pin)[position])
        result = clock_path(design, frames + ((module_name, number),), child_net, memo)
    else:
        cell = design.cells[instance.master]
        follower = cell.follower()
        if follower:
            result = clock_path(design, frames, module.find(instance.pins[follower[0]][0]), memo)
        elif cell.clock_gate or "GCLK" in cell.directions:
            port, gates = clock_path(design, frames, module.find(instance.pins["CLK"][0]), memo)
            gate = (frames_scope(design, frames), instance.name, instance.master)
            result = (port, gates + (gate,))
        else:
            raise NetlistError(f"clock net {net} is driven by {instance.master} {instance.name}")
    memo[key] = result
    return result


def tied(design, frames, net):
    """Whether a net is a constant or the output of a tie cell"""
    if net.startswith("<const"):
        return True
    module = design.module(frames_module(design, frames))
    drivers = module.drivers.get(net, [])
    if len(drivers) != 1 or module.instances[drivers[0][0]].master in design.modules:
        return False
    cell = design.cells[module.instances[drivers[0][0]].master]
    return not cell.inputs() and cell.functions.get(drivers[0][1], "").strip() in ("0", "1")


def scan_flops(design, frames=()):
    """Every scan flop in the hierarchy, with its frames."""
    module_name = frames_module(design, frames)
    module = design.module(module_name)
    for number, instance in enumerate(module.instances):
        if instance.master in design.modules:
            yield from scan_flops(design, frames + ((module_name, number),))
        elif design.cells.get(instance.master) and design.cells[instance.master].is_scan_flop():
            yield frames, number
