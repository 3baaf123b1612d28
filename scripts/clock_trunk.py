#!/usr/bin/env python3

import argparse
import os
import re
import sys

TOKEN = re.compile(r'"[^"]*"|\(|\)|[^\s()]+')
WIDTH_FACTOR = 2.0

# The router narrows a non-default wire to the layer's own width where it
# enters a pin, and marks those pieces TAPER. They are listed like the rest
# and fail like any narrow piece: the requirement allows no segment under
# twice minimum width.
TAPER_LENGTH_MAX = 0.0


class InputError(Exception):
    pass


# LEF
def read_lefs(paths):
    """Minimum width of each routing layer, and the signal pin directions of each macro."""
    widths, directions = {}, {}
    for path in paths:
        layer, macro, pin = None, None, None
        kind = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "LAYER" and macro is None and pin is None:
                    layer, kind = words[1], None
                elif words[0] == "TYPE" and layer:
                    kind = words[1]
                elif words[0] == "WIDTH" and layer and kind == "ROUTING" and len(words) == 3:
                    widths.setdefault(layer, float(words[1]))
                elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                    layer = None
                elif words[0] == "MACRO":
                    macro, layer = words[1], None
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    directions[macro].pop(pin, None)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return widths, directions


# DEF
def statements(handle, section):
    """Statements of one section, each as a list of tokens, from its header to its END line."""
    text = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END " + section):
            return
        if stripped.startswith("#"):
            continue
        text.append(stripped)
        if stripped.endswith(";"):
            yield TOKEN.findall(" ".join(text))
            text = []
    raise InputError("no END %s" % section)


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"name": None, "unit": None, "rules": {}, "masters": {}, "pins": {}, "nets": {}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[0] == "UNITS":
                design["unit"] = float(words[3])
            elif words[0] == "NONDEFAULTRULES":
                for tokens in statements(handle, "NONDEFAULTRULES"):
                    if tokens[0] != "-":
                        continue
                    layers = {}
                    for i, token in enumerate(tokens):
                        if token == "LAYER" and tokens[i + 2] == "WIDTH":
                            layers[tokens[i + 1]] = float(tokens[i + 3]) / design["unit"]
                    design["rules"][tokens[1]] = layers
            elif words[0] == "COMPONENTS":
                for tokens in statements(handle, "COMPONENTS"):
                    if tokens[0] == "-":
                        design["masters"][plain(tokens[1])] = tokens[2]
            elif words[0] == "PINS":
                for tokens in statements(handle, "PINS"):
                    if tokens[0] == "-" and "NET" in tokens:
                        design["pins"][tokens[1]] = tokens[tokens.index("NET") + 1]
            elif words[0] == "NETS":
                for tokens in statements(handle, "NETS"):
                    if tokens[0] == "-":
                        design["nets"][plain(tokens[1])] = tokens
    if design["unit"] is None:
        raise InputError("%s has no UNITS" % path)
    if not design["nets"]:
        raise InputError("%s has no NETS" % path)
    return design


def connections(tokens):
    """(instance, pin) pairs of a net statement, PIN for a block pin."""
    found = []
    i = 2
    while i < len(tokens) and tokens[i] == "(":
        found.append((plain(tokens[i + 1]), tokens[i + 2]))
        i = tokens.index(")", i) + 1
    return found


def routing(name, tokens, unit):
    """Wire pieces of a routed net: layer, rule (None, TAPER or a rule name), two points, and patches."""
    wires, patches, vias = [], [], 0
    if "ROUTED" not in tokens and "FIXED" not in tokens and "COVER" not in tokens and "NOSHIELD" not in tokens:
        return wires, patches, vias
    start = min(tokens.index(word) for word in ("ROUTED", "FIXED", "COVER", "NOSHIELD") if word in tokens)
    i = start
    end = len(tokens)
    layer, rule, last = None, None, None
    while i < end:
        token = tokens[i]
        if token in ("NEW", "ROUTED", "FIXED", "COVER", "NOSHIELD"):
            layer, rule, last = tokens[i + 1], None, None
            i += 2
        elif token == "TAPER":
            rule = "TAPER"
            i += 1
        elif token == "TAPERRULE":
            rule = tokens[i + 1]
            i += 2
        elif token in ("MASK", "SHAPE", "STYLE"):
            i += 2
        elif token == "(":
            close = tokens.index(")", i)
            values = tokens[i + 1:close]
            if len(values) not in (2, 3):
                raise InputError("net %s: unreadable point %s" % (name, " ".join(values)))
            x = last[0] if values[0] == "*" else float(values[0]) / unit
            y = last[1] if values[1] == "*" else float(values[1]) / unit
            if last is not None:
                wires.append((layer, rule, last, (x, y)))
            last = (x, y)
            i = close + 1
        elif token == "RECT":
            if tokens[i + 1] != "(" or tokens[i + 6] != ")":
                raise InputError("net %s: unreadable patch" % name)
            x0, y0, x1, y1 = (float(value) / unit for value in tokens[i + 2:i + 6])
            patches.append((layer, rule, last, (x1 - x0, y1 - y0)))
            i += 7
        elif token == "VIRTUAL":
            last = None
            i += 1
        elif token == ";" or token == "+":
            break
        elif layer is not None and last is not None and re.match(r"[A-Za-z_]", token):
            vias += 1
            i += 1
            if i < end and re.fullmatch(r"F?[NSEW]", tokens[i]):
                i += 1
        else:
            raise InputError("net %s: unexpected '%s' in its routing" % (name, token))
    return wires, patches, vias


# TRUNK
def trunk_nets(design, directions, port, partition):
    """Nets from the clock port through single-input cells to every partition clock pin."""
    port_net = plain(design["pins"].get(port, ""))
    if port_net not in design["nets"]:
        raise InputError("no net on the port %s" % port)
    output_of = {}
    for name, tokens in design["nets"].items():
        for inst, pin in connections(tokens):
            if inst == "PIN":
                continue
            master = design["masters"].get(inst)
            if master is None:
                raise InputError("net %s: instance %s is not a component" % (name, inst))
            if directions.get(master, {}).get(pin) == "OUTPUT":
                output_of[inst] = name

    def single_input(inst):
        pins = directions.get(design["masters"][inst], {})
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        return len(inputs) == 1 and len(outputs) == 1

    reached = set()
    memo = {}

    def leads_to_partition(net, seen):
        if net in memo:
            return memo[net]
        found = False
        for inst, pin in connections(design["nets"][net]):
            if inst == "PIN":
                continue
            if partition and design["masters"][inst] == partition:
                reached.add(inst)
                found = True
            elif inst in output_of and output_of[inst] != net and output_of[inst] not in seen and single_input(inst):
                if leads_to_partition(output_of[inst], seen | {net}):
                    found = True
        memo[net] = found
        return found

    nets = [port_net]
    if partition:
        leads_to_partition(port_net, set())
        nets += sorted(net for net, found in memo.items() if found and net != port_net)
        placed = sorted(inst for inst, master in design["masters"].items() if master == partition)
        if not placed:
            raise InputError("no instance of %s in the layout" % partition)
        missed = sorted(set(placed) - reached)
        if missed:
            raise InputError("the trunk reaches no clock pin of %s" % " ".join(missed))
    return nets, sorted(reached)


# TABLE
def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros' LEFs")
    parser.add_argument("--clock-port", default="pix_clk")
    parser.add_argument("--partition", default=None, help="master whose clock pins end the trunk")
    args = parser.parse_args()

    for path in [args.def_file] + args.lef:
        if not os.path.isfile(path):
            print("FAIL  missing input %s" % path)
            return 1
    try:
        min_widths, directions = read_lefs(args.lef)
        design = read_def(args.def_file)
        nets, partitions = trunk_nets(design, directions, args.clock_port, args.partition)
        rows, failures, tapers, vias_total = [], 0, 0, 0
        for net in nets:
            tokens = design["nets"][net]
            rule_name = tokens[tokens.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in tokens else None
            if rule_name is not None and rule_name not in design["rules"]:
                raise InputError("net %s: rule %s is not defined" % (net, rule_name))
            rule = design["rules"].get(rule_name, {})
            wires, patches, vias = routing(net, tokens, design["unit"])
            vias_total += vias
            if not wires:
                raise InputError("net %s has no routed wire" % net)
            for layer, piece_rule, start, end in wires:
                if layer not in min_widths:
                    raise InputError("net %s: layer %s has no width in the LEF" % (net, layer))
                if piece_rule == "TAPER":
                    width = min_widths[layer]
                elif piece_rule is not None:
                    width = design["rules"][piece_rule].get(layer, min_widths[layer])
                else:
                    width = rule.get(layer, min_widths[layer])
                length = abs(end[0] - start[0]) + abs(end[1] - start[1])
                needed = WIDTH_FACTOR * min_widths[layer]
                kind = "taper" if piece_rule == "TAPER" else "wire"
                if width >= needed - 1e-6:
                    status = "ok"
                elif kind == "taper" and length <= TAPER_LENGTH_MAX + 1e-6:
                    status = "pin taper"
                    tapers += 1
                else:
                    status = "FAIL"
                    failures += 1
                rows.append([net, layer, kind, "(%.3f, %.3f)" % start, "(%.3f, %.3f)" % end,
                             "%.3f" % length, "%.3f" % width, "%.3f" % needed, status])
            for layer, piece_rule, at, (dx, dy) in patches:
                rows.append([net, layer, "patch", "(%.3f, %.3f)" % at, "", "%.3f" % max(dx, dy), "%.3f" % min(dx, dy),
                             "", "pin patch"])
    except (InputError, ValueError, IndexError) as error:
        print("FAIL  %s" % error)
        return 1

    title = "Clock trunk of %s" % (design["name"] or os.path.basename(args.def_file))
    print(title)
    print("-" * len(title))
    print()
    print(rst_table(["net", "layer", "kind", "from (um)", "to (um)", "length (um)", "width (um)", "twice minimum (um)", "result"],
                    rows))
    print()
    wires = sum(row[2] != "patch" for row in rows)
    print("Nets: %s. Wire pieces %d, pin patches %d, vias %d." % (", ".join(nets), wires, len(rows) - wires, vias_total))
    if args.partition:
        print("Partition clock pins reached: %s." % ", ".join(partitions))
    print("%d pin tapers at the layer's own width, each at most %.1f um long" % (tapers, TAPER_LENGTH_MAX))
    if failures:
        print("FAIL  %d of %d wire pieces under twice the minimum width" % (failures, wires))
        return 1
    print("ok    every trunk wire at twice the minimum width or more")
    return 0


if __name__ == "__main__":
    sys.exit(main())
