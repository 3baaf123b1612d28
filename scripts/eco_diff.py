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
    def __init__(self, design, held_low):
        self.design = design
        self.top = design.module(design.top)
        self.mask = (1 << PATTERNS) - 1
        self.held_low = held_low
        self.functions = {}
        self.values = {}
        self.registers = {}      # base name -> instance
        for instance in self.top.instances:
            if self.is_register(instance):
                self.registers[base_name(instance.name)] = instance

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

    def try_net(self, net):
        if net.startswith("<const"):
            return (self.mask if net[6] == "1" else 0), []
        drivers = self.top.drivers.get(net, [])
        if not drivers:
            port = self.top.port_bit(net, "input")
            if port is None:
                return 0, []     # undriven: reads 0, as sign-off takes it
            if port.split("[")[0] in self.held_low:
                return 0, []
            return self.source("port", port), []
        number, pin, position = drivers[0]
        instance = self.top.instances[number]
        if self.is_register(instance):
            state = self.source("register", base_name(instance.name))
            return (state if pin == "Q" else ~state & self.mask), []
        tree = self.function(instance.master, pin)
        if tree is None:
            width = len(instance.pins[pin])
            bit = pin if width == 1 else f"{pin}[{width - 1 - position}]"
            return self.source("block", instance.name, bit), []
        inputs = {}
        missing = []
        for cell_pin in tree_pins(tree):
            bits = instance.pins.get(cell_pin)
            if not bits:
                raise NetlistError(f"{instance.name}: pin {cell_pin} unconnected")
            source = self.top.find(bits[0])
            if source in self.values:
                inputs[cell_pin] = self.values[source]
            else:
                missing.append(source)
        if missing:
            return None, missing
        return evaluate(tree, inputs, self.mask), []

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


def load(netlist, liberty, top, held_low):
    design = Design(read_netlists([netlist]), liberty, top)
    return Signatures(design, held_low)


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

    def existing(self, value):
        nets = self.by_signature.get(hash(value), [])
        return [net for net in nets if self.routed.values[net] == value]

    def visit(self, net):
        net = self.mapped.top.find(net)
        if net in self.nets:
            return self.nets[net]
        if net.startswith("<const"):
            self.nets[net] = {"kind": "constant", "value": int(net[6])}
            return self.nets[net]
        value = self.mapped.net(net)
        matches = self.existing(value)
        if matches:
            complements = self.existing(~value & self.mapped.mask)
            self.nets[net] = {"kind": "existing", "nets": sorted(matches), "complements": sorted(complements)}
            return self.nets[net]
        reference = {"kind": "new", "name": f"eco_net_{len(self.nets)}"}
        self.nets[net] = reference
        number, pin, _ = self.mapped.top.drivers[net][0]
        instance = self.mapped.top.instances[number]

        # A net whose complement the routed netlist has takes one inverter.
        complements = self.existing(~value & self.mapped.mask)
        if complements and not self.mapped.is_register(instance):
            self.cells[f"eco_inverter_{len(self.cells)}"] = {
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
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        liberty = read_liberty(args.liberty)
        held = set(args.held_low)
        before = load(args.before, liberty, args.top, held)
        after = load(args.after, liberty, args.top, held)
        ends_before = before.endpoints()
        ends_after = after.endpoints()
        changed = sorted(key for key, value in ends_after.items() if ends_before.get(key) != value)
        dropped = sorted(key for key in ends_before if key not in ends_after)

        mapped = load(args.mapped, liberty, args.top, held)
        routed = load(args.routed, liberty, args.top, held)
        ends_mapped = mapped.endpoints()
        ends_routed = routed.endpoints()
        # The chains of the layout are stitched after synthesis.
        mapped_changed = sorted(key for key, value in ends_mapped.items()
                                if ends_routed.get(key) != value and not any(SCAN.match(part) for part in key[1:]))
        if [key for key in mapped_changed if key[0] != "reset"] != [key for key in changed if key[0] != "reset"]:
            raise NetlistError("the mapped netlist and the routed one differ at other ends than the two syntheses: "
                               f"{[key_text(k) for k in set(mapped_changed) ^ set(changed)]}")
        cone = Cone(mapped, routed, args.inverter)
        ends = []
        for key in changed:
            if key[0] == "register":
                instance = mapped.registers[key[1]]
                if key[1] in routed.registers:
                    ends.append({"register": routed.registers[key[1]].name, "pin": "D",
                                 "net": cone.visit(instance.pins["D"][0])})
                else:
                    cone.new_register(instance)
            elif key[0] == "reset":
                if key[1] in routed.registers:
                    raise NetlistError(f"the reset of register {key[1]} changes")
            else:
                raise NetlistError(f"end {key_text(key)} changes; the ECO handles register ends only")
    except NetlistError as error:
        print(f"ECO DIFF ERROR: {error}", file=sys.stderr)
        return 1

    masters = {}
    for entry in list(cone.cells.values()) + list(cone.registers.values()):
        masters[entry["master"]] = masters.get(entry["master"], 0) + 1
    result = {"changed": [key_text(k) for k in changed], "dropped": [key_text(k) for k in dropped],
              "ends": ends, "registers": cone.registers, "cells": cone.cells, "masters": masters}
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1, sort_keys=True)
    print(f"eco diff: {len(changed)} ends changed or new, {len(dropped)} gone")
    for key in changed:
        print(f"  {key_text(key)}")
    print(f"eco cone: {len(cone.registers)} new registers, {len(cone.cells)} cells, "
          f"{sum(1 for n in cone.nets.values() if n['kind'] == 'existing')} nets of the routed netlist reused")
    for master, count in sorted(masters.items()):
        print(f"  {master:24s} {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
