#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "scan_shift"))
from netlist import Design, NetlistError, read_liberty, read_netlists  # noqa: E402

REGISTER_SUFFIX = re.compile(r"\$_.*$")
REGISTER_MASTER = re.compile(r"^sg13g2_s?dfr")
PATTERNS = 1 << 17
SCAN = re.compile(r"^scan_(in|out)\b")
NAME_PREFIX = "eco"      # names of new nets and cells; a later fix takes its own
HOLD = re.compile(r"^hold\d+$")
EARLIER_CELL = re.compile(r"^spare_c\d+_")


def base_name(instance_name):
    return REGISTER_SUFFIX.sub("", instance_name)


# LIBERTY FUNCTIONS
# Operators by rising precedence: + and |, then * & and juxtaposition, then
# ^, then ! and the postfix '. Values are bit vectors held in Python integers.
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|([!'()*&+|^]))")


def function_tokens(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"can't read the function '{text}'")
        tokens.append(match.group(1) or match.group(2) or match.group(3))
        position = match.end()
    return tokens


def compile_function(text):
    tokens = function_tokens(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def sum_term():
        terms = [product()]
        while peek() in ("+", "|"):
            take()
            terms.append(product())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def product():
        factors = [xor_term()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            factors.append(xor_term())
        return ("and", factors) if len(factors) > 1 else factors[0]

    def xor_term():
        terms = [unary()]
        while peek() == "^":
            take()
            terms.append(unary())
        return ("xor", terms) if len(terms) > 1 else terms[0]

    def unary():
        if peek() == "!":
            take()
            node = ("not", unary())
        else:
            node = atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def atom():
        token = take()
        if token == "(":
            node = sum_term()
            if take() != ")":
                raise NetlistError(f"unbalanced function '{text}'")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise NetlistError(f"can't read the function '{text}'")
        return ("pin", token)

    tree = sum_term()
    if position != len(tokens):
        raise NetlistError(f"can't read the function '{text}'")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    parts = [evaluate(node, values, mask) for node in tree[1]]
    result = parts[0]
    for part in parts[1:]:
        if kind == "and":
            result &= part
        elif kind == "or":
            result |= part
        else:
            result ^= part
    return result


def tree_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    if tree[0] == "not":
        return tree_pins(tree[1])
    return set().union(*(tree_pins(node) for node in tree[1]))


# SIGNATURES
# Every net of a flat netlist is simulated on the same random patterns. The
# sources are register states by base name, input ports and block outputs,
# so the same source has the same pattern in every netlist. The scan enable
# is held at 0, since the layout's chains differ from the syntheses'; test
# mode stays free, so that a net behind a test-mode reset bypass never
# stands in for one before it.
class Signatures:
    def __init__(self, design, held_low, names=None):
        self.design = design
        self.names = names or {}     # instance -> register, for spare flops of an earlier fix
        self.top = design.module(design.top)
        self.mask = (1 << PATTERNS) - 1
        self.held_low = held_low
        self.functions = {}
        self.values = {}
        self.registers = {}      # base name -> instance
        for instance in self.top.instances:
            if self.is_register(instance):
                self.registers[self.register_name(instance)] = instance

    def register_name(self, instance):
        return self.names.get(instance.name) or base_name(instance.name)

    def source(self, *key):
        generator = random.Random("/".join(key))
        return generator.getrandbits(PATTERNS)

    def cell(self, master):
        return self.design.cells.get(master)

    def is_register(self, instance):
        cell = self.cell(instance.master)
        return cell is not None and REGISTER_MASTER.match(instance.master) is not None

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            cell = self.cell(master)
            text = cell.functions.get(pin) if cell else None
            self.functions[key] = compile_function(text) if text else None
        return self.functions[key]

    def net(self, name):
        name = self.top.find(name)
        if name in self.values:
            return self.values[name]
        stack = [name]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            value, missing = self.try_net(net)
            if missing:
                stack.extend(missing)
                if len(stack) > 200000:
                    raise NetlistError(f"combinational loop through {net}")
                continue
            self.values[net] = value
            stack.pop()
        return self.values[name]

    # What drives a net: a constant, a source, or a gate with its input nets
    def node(self, net):
        if net.startswith("<const"):
            return ("const", int(net[6]))
        drivers = self.top.drivers.get(net, [])
        if not drivers:
            port = self.top.port_bit(net, "input")
            if port is None:
                return ("const", 0)     # undriven: reads 0, as sign-off takes it
            if port.split("[")[0] in self.held_low:
                return ("const", 0)
            return ("source", ("port", port), False)
        number, pin, position = drivers[0]
        instance = self.top.instances[number]
        if self.is_register(instance):
            return ("source", ("register", self.register_name(instance)), pin != "Q")
        tree = self.function(instance.master, pin)
        if tree is None:
            width = len(instance.pins[pin])
            bit = pin if width == 1 else f"{pin}[{width - 1 - position}]"
            return ("source", ("block", instance.name, bit), False)
        inputs = {}
        for cell_pin in tree_pins(tree):
            bits = instance.pins.get(cell_pin)
            if not bits:
                raise NetlistError(f"{instance.name}: pin {cell_pin} unconnected")
            inputs[cell_pin] = self.top.find(bits[0])
        return ("gate", tree, inputs)

    def try_net(self, net):
        node = self.node(net)
        if node[0] == "const":
            return (self.mask if node[1] else 0), []
        if node[0] == "source":
            value = self.source(*node[1])
            return (~value & self.mask if node[2] else value), []
        missing = [source for source in node[2].values() if source not in self.values]
        if missing:
            return None, missing
        return evaluate(node[1], {pin: self.values[source] for pin, source in node[2].items()}, self.mask), []

    # The sources that a net depends on
    def support(self, net):
        if not hasattr(self, "supports"):
            self.supports = {}
        stack = [self.top.find(net)]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            node = self.node(current)
            if node[0] == "const":
                self.supports[current] = frozenset()
            elif node[0] == "source":
                self.supports[current] = frozenset([node[1]])
            else:
                missing = [source for source in node[2].values() if source not in self.supports]
                if missing:
                    stack.extend(missing)
                    continue
                self.supports[current] = frozenset().union(*(self.supports[source] for source in node[2].values()))
            stack.pop()
        return self.supports[self.top.find(net)]

    # A net's value under a full enumeration of some sources
    def exact(self, net, assignment, mask):
        values = {}
        stack = [self.top.find(net)]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            node = self.node(current)
            if node[0] == "const":
                values[current] = mask if node[1] else 0
            elif node[0] == "source":
                value = assignment[node[1]]
                values[current] = ~value & mask if node[2] else value
            else:
                missing = [source for source in node[2].values() if source not in values]
                if missing:
                    stack.extend(missing)
                    continue
                values[current] = evaluate(node[1], {pin: values[source] for pin, source in node[2].items()}, mask)
            stack.pop()
        return values[self.top.find(net)]

    def pin_net(self, instance, pin):
        bits = instance.pins.get(pin)
        return self.top.find(bits[0]) if bits else None

    # Next state of each register, its reset, block inputs and output ports
    def endpoints(self):
        result = {}
        for base, instance in self.registers.items():
            data = self.net(self.pin_net(instance, "D"))
            if "SCE" in instance.pins:
                select = self.net(self.pin_net(instance, "SCE"))
                scan = self.net(self.pin_net(instance, "SCD"))
                data = (select & scan) | (~select & data & self.mask)
            result[("register", base)] = data
            if "RESET_B" in instance.pins:
                result[("reset", base)] = self.net(self.pin_net(instance, "RESET_B"))
        for instance in self.top.instances:
            if self.is_register(instance):
                continue
            cell = self.cell(instance.master)
            if cell is None or any(self.function(instance.master, pin) for pin in cell.outputs()):
                continue
            for pin, bits in instance.pins.items():
                if cell.directions.get(pin) != "input":
                    continue
                for position, bit in enumerate(bits):
                    name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    result[("block", instance.name, name)] = self.net(bit)
        for port in self.top.ports:
            if self.top.directions.get(port) == "output":
                for bit in self.top.port_bits(port):
                    result[("output", bit)] = self.net(bit)
        return result

    def all_nets(self):
        for net in list(self.top.drivers):
            self.net(net)
        return self.values


# EXACT COMPARISON
# Random patterns miss functions that differ only on a rare input (a decode
# of a full address, say). A net is only reused when it equals the wanted
# one over every value of their joint sources, which is enumerated when
# there are at most EXACT_LIMIT of them.
EXACT_LIMIT = 20


def enumeration(index, count):
    width = 1 << count
    half = 1 << index
    pattern = ((1 << half) - 1) << half
    length = 2 * half
    while length < width:
        pattern |= pattern << length
        length *= 2
    return pattern


def exact_values(items):
    keys = sorted(frozenset().union(*(design.support(net) for design, net in items)))
    if len(keys) > EXACT_LIMIT:
        return None
    mask = (1 << (1 << len(keys))) - 1
    assignment = {key: enumeration(index, len(keys)) for index, key in enumerate(keys)}
    return [design.exact(net, assignment, mask) for design, net in items], mask


def load(netlist, liberty, top, held_low, names=None):
    design = Design(read_netlists([netlist]), liberty, top)
    return Signatures(design, held_low, names)


# The spare flops that an earlier fix in metal took keep their spare names in
# its routed netlist; its plan names the register that each one became.
EARLIER_FLOP = re.compile(r"^\s*\{(spare_c\d+_\S*dfr\S*)\s+\{([^}]+)\}\s+\{CLK\b")


def earlier_registers(paths):
    names = {}
    for path in paths:
        for line in open(path):
            match = EARLIER_FLOP.match(line)
            if match:
                names[match.group(1)] = match.group(2).replace("\\", "")
    if paths and not names:
        raise NetlistError(f"no spare flop of an earlier fix in {', '.join(paths)}")
    return names


def key_text(key):
    return " ".join(key)


# CONE OF THE CHANGE
# Back from each changed end through the mapped netlist, down to nets whose
# function a net of the routed database already has. Those nets are reused,
# every other cell of the cone is new, and registers that the database lacks
# are new flops.
class Cone:
    def __init__(self, mapped, routed, inverter):
        self.inverter = inverter
        self.mapped = mapped
        self.routed = routed
        self.by_signature = {}
        for net, value in routed.all_nets().items():
            if net.startswith("<const"):
                continue
            self.by_signature.setdefault(hash(value), []).append(net)
        self.nets = {}
        self.cells = {}
        self.registers = {}
        self.rectified = []
        self.retargeted = []
        self.earlier = False
        self.pending = {}
        self.unproven = 0
        self.refuted = 0

    def existing(self, value):
        nets = self.by_signature.get(hash(value), [])
        return [net for net in nets if self.routed.values[net] == value]

    # Routed nets equal to a mapped net, or to its complement, proved by
    # enumeration
    def proven(self, net, complement=False):
        value = self.mapped.net(net)
        if complement:
            value = ~value & self.mapped.mask
        found = []
        for candidate in self.existing(value):
            result = exact_values([(self.mapped, net), (self.routed, candidate)])
            if result is None:
                self.unproven += 1
                continue
            (wanted, have), mask = result
            if (~wanted & mask if complement else wanted) == have:
                found.append(candidate)
            else:
                self.refuted += 1
        return found

    def visit(self, net):
        net = self.mapped.top.find(net)
        if net in self.nets:
            return self.nets[net]
        if net.startswith("<const"):
            self.nets[net] = {"kind": "constant", "value": int(net[6])}
            return self.nets[net]
        value = self.mapped.net(net)
        matches = self.proven(net)
        if matches:
            complements = self.proven(net, complement=True)
            self.nets[net] = {"kind": "existing", "nets": sorted(matches), "complements": sorted(complements)}
            return self.nets[net]
        reference = {"kind": "new", "name": f"{NAME_PREFIX}_net_{len(self.nets)}"}
        self.nets[net] = reference
        number, pin, _ = self.mapped.top.drivers[net][0]
        instance = self.mapped.top.instances[number]

        # A net whose complement the routed netlist has takes one inverter.
        complements = self.proven(net, complement=True)
        if complements and not self.mapped.is_register(instance):
            self.cells[f"{NAME_PREFIX}_inverter_{len(self.cells)}"] = {
                "master": self.inverter, "pins": {"A": {"kind": "existing", "nets": sorted(complements)}, "Y": reference}}
            return reference
        if self.mapped.is_register(instance):
            self.new_register(instance)
            return reference
        cell = self.mapped.cell(instance.master)
        if cell is None or self.mapped.function(instance.master, pin) is None:
            raise NetlistError(f"net {net} of {instance.name} has no counterpart in the routed netlist")
        connections = {}
        self.cells[instance.name] = {"master": instance.master, "pins": connections}
        for cell_pin, bits in instance.pins.items():
            if cell.directions.get(cell_pin) == "output":
                connections[cell_pin] = self.nets.get(self.mapped.top.find(bits[0]), reference) \
                    if self.mapped.top.find(bits[0]) != net else reference
        for cell_pin, bits in instance.pins.items():
            if cell.directions.get(cell_pin) == "input":
                connections[cell_pin] = self.visit(bits[0])
        return reference

    # Cells of the mapped netlist that a net would take, counting down to
    # nets that the routed netlist has
    def cost(self, net, seen=None):
        seen = set() if seen is None else seen
        net = self.mapped.top.find(net)
        if net in seen or net.startswith("<const") or net in self.nets:
            return 0
        seen.add(net)
        value = self.mapped.net(net)
        if self.existing(value):
            return 0
        if self.existing(~value & self.mapped.mask):
            return 1
        drivers = self.mapped.top.drivers.get(net)
        if not drivers:
            return 0
        instance = self.mapped.top.instances[drivers[0][0]]
        if self.mapped.is_register(instance):
            return 1
        cell = self.mapped.cell(instance.master)
        return 1 + sum(self.cost(bits[0], seen) for pin, bits in instance.pins.items()
                       if cell.directions.get(pin) == "input")

    # An end whose new next state is one two-input gate of its old next
    # state and one other signal keeps its old cone and takes that gate.
    def rectify(self, old_nets, old_value, new_value, region):
        mask = self.mapped.mask
        # (master, output, function, constant on A1 of a multiplexer)
        gates = (("sg13g2_and2_1", "X", lambda a, b: a & b, None), ("sg13g2_or2_1", "X", lambda a, b: a | b, None),
                 ("sg13g2_nand2_1", "Y", lambda a, b: ~(a & b) & mask, None),
                 ("sg13g2_nor2_1", "Y", lambda a, b: ~(a | b) & mask, None),
                 ("sg13g2_xor2_1", "X", lambda a, b: a ^ b, None),
                 ("sg13g2_mux2_1", "X", lambda a, b: a & ~b & mask, 0), ("sg13g2_mux2_1", "X", lambda a, b: a | b, 1))
        found = []
        for net in region:
            other = self.mapped.net(net)
            for master, output, function, constant in gates:
                if function(old_value, other) == new_value:
                    found.append((self.cost(net), net, master, output, function, constant))
        forms = []
        for cost, net, master, output, function, constant in sorted(found, key=lambda item: (item[0], item[1], item[2])):
            if forms and cost > forms[0][0]:
                break
            result = exact_values([(self.routed, old_nets[0]), (self.mapped, net), (self.mapped, self.new_data)])
            if result is None:
                self.unproven += 1
                continue
            (old, other, new), exact_mask = result
            form_mask = exact_mask
            value = (old & other) if master == "sg13g2_and2_1" else (old | other) if master == "sg13g2_or2_1" else \
                ~(old & other) & form_mask if master == "sg13g2_nand2_1" else ~(old | other) & form_mask \
                if master == "sg13g2_nor2_1" else old ^ other if master == "sg13g2_xor2_1" else \
                (old & ~other & form_mask) if constant == 0 else (old | other)
            if value == new:
                forms.append((cost, net, master, output, constant))
            else:
                self.refuted += 1
        return forms

    # The pins of one form of a gate behind an old cone
    def form_pins(self, form, old_nets, other, output):
        cost, net, master, out, constant = form
        old = {"kind": "existing", "nets": sorted(old_nets), "complements": []}
        if master == "sg13g2_mux2_1":
            return {"A0": old, "A1": {"kind": "constant", "value": constant}, "S": other, out: output}
        return {"A": old, "B": other, out: output}

    def region(self, net, limit=400):
        found, stack = set(), [self.mapped.top.find(net)]
        while stack and len(found) < limit:
            net = stack.pop()
            if net in found or net.startswith("<const"):
                continue
            found.add(net)
            drivers = self.mapped.top.drivers.get(net)
            if not drivers:
                continue
            instance = self.mapped.top.instances[drivers[0][0]]
            if self.mapped.is_register(instance):
                continue
            cell = self.mapped.cell(instance.master)
            if cell is None:
                continue
            stack.extend(self.mapped.top.find(bits[0]) for pin, bits in instance.pins.items()
                         if cell.directions.get(pin) == "input")
        return found

    # An end that an earlier fix already drives from a spare gate may keep
    # that gate with one input moved to another signal, where the gate's
    # function with that signal is the new next state, proved by enumeration.
    def retarget(self, old_net, new_value, region):
        drivers = self.routed.top.drivers.get(old_net)
        if not drivers:
            return None
        number, output, _ = drivers[0]
        instance = self.routed.top.instances[number]
        if not EARLIER_CELL.match(instance.name) or self.routed.is_register(instance):
            return None
        tree = self.routed.function(instance.master, output)
        if tree is None:
            return None
        inputs = {pin: self.routed.top.find(instance.pins[pin][0]) for pin in tree_pins(tree)}
        found = []
        for pin in sorted(inputs):
            values = {other: self.routed.net(net) for other, net in inputs.items()}
            for net in region:
                values[pin] = self.mapped.net(net)
                if evaluate(tree, values, self.mapped.mask) == new_value:
                    found.append((self.cost(net), pin, net))
        for cost, pin, net in sorted(found):
            others = sorted(other for other in inputs if other != pin)
            result = exact_values([(self.routed, inputs[other]) for other in others] +
                                  [(self.mapped, net), (self.mapped, self.new_data)])
            if result is None:
                self.unproven += 1
                continue
            values, exact_mask = result
            assignment = dict(zip(others, values))
            assignment[pin] = values[len(others)]
            if evaluate(tree, assignment, exact_mask) == values[-1]:
                return cost, instance, pin, net
            self.refuted += 1
        return None

    def end(self, mapped_instance, routed_instance):
        data = mapped_instance.pins["D"][0]
        new_value = self.mapped.net(data)
        old_net = self.routed.pin_net(routed_instance, "D")
        old_value = self.routed.net(old_net)
        self.new_data = data
        moved = self.retarget(old_net, new_value, self.search) if self.earlier else None
        if moved and moved[0] < self.cost(data):
            cost, instance, pin, net = moved
            self.retargeted.append(f"{instance.name}/{pin}")
            return {"register": instance.name, "pin": pin, "net": self.visit(net)}
        old_nets = []
        for net in self.existing(old_value):
            if HOLD.match(self.driver_name(net)):
                continue
            result = exact_values([(self.routed, old_net), (self.routed, net)])
            if result is not None and result[0][0] == result[0][1]:
                old_nets.append(net)
        full = self.cost(data)
        forms = self.rectify(old_nets, old_value, new_value, self.search) if old_nets else []
        if not forms or forms[0][0] + 1 >= full:
            return {"register": routed_instance.name, "pin": "D", "net": self.visit(data)}
        reference = {"kind": "new", "name": f"{NAME_PREFIX}_net_{len(self.nets)}_end"}
        self.nets[f"<end {routed_instance.name}>"] = reference
        name = f"{NAME_PREFIX}_end_{len(self.cells)}"
        self.cells[name] = {"master": forms[0][2], "pins": self.form_pins(forms[0], old_nets, self.visit(forms[0][1]), reference)}
        self.pending[name] = (forms, old_nets, reference)
        self.rectified.append(routed_instance.name)
        return {"register": routed_instance.name, "pin": "D", "net": reference}

    # Other forms of each gate behind an old cone, whose signal the cone has
    # anyway; the plan takes the one whose type it finds a spare for
    def alternatives(self):
        for name, (forms, old_nets, reference) in self.pending.items():
            choices = []
            for form in forms:
                net = self.mapped.top.find(form[1])
                if net in self.nets:
                    choices.append({"master": form[2], "pins": self.form_pins(form, old_nets, self.nets[net], reference)})
            if len(choices) > 1:
                self.cells[name]["alternatives"] = choices

    def driver_name(self, net):
        drivers = self.routed.top.drivers.get(net)
        return self.routed.top.instances[drivers[0][0]].name if drivers else ""

    def new_register(self, instance):
        base = base_name(instance.name)
        if base in self.registers:
            return
        entry = {"master": instance.master, "pins": {}}
        self.registers[base] = entry
        output = self.mapped.top.find(instance.pins["Q"][0])
        entry["pins"]["Q"] = self.nets.get(output) or self.visit(output)
        entry["pins"]["D"] = self.visit(instance.pins["D"][0])
        if "RESET_B" in instance.pins:
            entry["pins"]["RESET_B"] = self.visit(instance.pins["RESET_B"][0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--after", required=True, help="synthesized netlist of the fixed RTL")
    parser.add_argument("--mapped", required=True, help="the fixed RTL synthesized from the spare mix's cells")
    parser.add_argument("--routed", required=True, help="final netlist of the released layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--held-low", nargs="*", default=["scan_en"])
    parser.add_argument("--inverter", default="sg13g2_inv_1")
    parser.add_argument("--prefix", default="eco", help="prefix of the names of new nets and cells, unique to one fix")
    parser.add_argument("--earlier-edits", nargs="*", default=[],
                        help="plans of earlier fixes in the routed netlist, whose spare flops are named by register")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    global NAME_PREFIX
    NAME_PREFIX = args.prefix
    try:
        liberty = read_liberty(args.liberty)
        held = set(args.held_low)
        before = load(args.before, liberty, args.top, held)
        after = load(args.after, liberty, args.top, held)
        ends_before = before.endpoints()
        ends_after = after.endpoints()
        changed = sorted(key for key, value in ends_after.items() if ends_before.get(key) != value)
        dropped = sorted(key for key in ends_before if key not in ends_after)

        if dropped:
            raise NetlistError(f"ends of release 2.0 are gone in the fixed RTL: {[key_text(k) for k in dropped]}; "
                               "the ECO handles changed and new ends only")
        mapped = load(args.mapped, liberty, args.top, held)
        routed = load(args.routed, liberty, args.top, held, earlier_registers(args.earlier_edits))
        ends_mapped = mapped.endpoints()
        ends_routed = routed.endpoints()
        # The chains of the layout are stitched after synthesis.
        mapped_changed = sorted(key for key, value in ends_mapped.items()
                                if ends_routed.get(key) != value and not any(SCAN.match(part) for part in key[1:]))
        if [key for key in mapped_changed if key[0] != "reset"] != [key for key in changed if key[0] != "reset"]:
            raise NetlistError("the mapped netlist and the routed one differ at other ends than the two syntheses: "
                               f"{[key_text(k) for k in set(mapped_changed) ^ set(changed)]}")
        cone = Cone(mapped, routed, args.inverter)
        cone.earlier = bool(args.earlier_edits)
        # Signals that a gate behind an old cone may take: the nets of every
        # changed end's new cone
        cone.search = set()
        for key in changed:
            if key[0] == "register":
                cone.search |= cone.region(mapped.registers[key[1]].pins["D"][0])
        ends = []
        for key in changed:
            if key[0] == "register":
                instance = mapped.registers[key[1]]
                if key[1] in routed.registers:
                    ends.append(cone.end(instance, routed.registers[key[1]]))
                else:
                    cone.new_register(instance)
            elif key[0] == "reset":
                if key[1] in routed.registers:
                    raise NetlistError(f"the reset of register {key[1]} changes")
            else:
                raise NetlistError(f"end {key_text(key)} changes; the ECO handles register ends only")
        cone.alternatives()
    except NetlistError as error:
        print(f"ECO DIFF ERROR: {error}", file=sys.stderr)
        return 1

    masters = {}
    for entry in list(cone.cells.values()) + list(cone.registers.values()):
        masters[entry["master"]] = masters.get(entry["master"], 0) + 1
    result = {"changed": [key_text(k) for k in changed], "dropped": [key_text(k) for k in dropped],
              "ends": ends, "retargeted": cone.retargeted, "registers": cone.registers, "cells": cone.cells, "masters": masters}
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1, sort_keys=True)
    print(f"eco diff: {len(changed)} ends changed or new, {len(dropped)} gone")
    for key in changed:
        print(f"  {key_text(key)}")
    print(f"eco cone: {len(cone.registers)} new registers, {len(cone.cells)} cells, "
          f"{sum(1 for n in cone.nets.values() if n['kind'] == 'existing')} nets of the routed netlist reused, "
          f"{len(cone.rectified)} ends keep their old cone behind one gate, "
          f"{len(cone.retargeted)} keep an earlier fix's gate with one input moved; {cone.refuted} matches of the patterns "
          f"refuted and {cone.unproven} left unproven by enumeration, none of them reused")
    for master, count in sorted(masters.items()):
        print(f"  {master:24s} {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
