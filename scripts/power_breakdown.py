#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.001                  # parts against the table total, and table against the report
CLASSES = ["clock tree", "clock pins", "flop data", "SRAM", "combinational"]
OTHER = ("ports and top level", None)
RESAMPLER = "u_resampler"
RESAMPLER_PARTS = ["window flops", "tap selects", "weighted sum", "map SRAM", "rest"]
TAP_CANDIDATE = re.compile(r"^u_resampler\.tap.*\.candidate")
LIBERTY_TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
CAPACITANCE_UNITS = {"ff": 1e-15, "pf": 1e-12}


class InputError(Exception):
    pass


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attrs, self.groups = kind, args, {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


class Cell:
    def __init__(self, group, slew):
        pins = {name: pin for pin in group.find("pin") for name in pin.args}
        self.inputs = {name for name, pin in pins.items() if pin.attrs.get("direction") == "input"}
        self.outputs = {name for name, pin in pins.items() if pin.attrs.get("direction") == "output"}
        self.clocks = {name for name in self.inputs if pins[name].attrs.get("clock") == "true"}
        self.enables = {name for name in self.inputs if pins[name].attrs.get("clock_gate_enable_pin") == "true"}
        function = pins[min(self.outputs)].attrs.get("function", "") if len(self.outputs) == 1 else ""
        function = re.sub(r"[\s()]", "", function)
        if "clock_gating_integrated_cell" in group.attrs:
            self.kind = "gate"
        elif group.find("ff") or group.find("latch"):
            self.kind = "flop"
        elif len(self.inputs) == 1 and function in (min(self.inputs), "!" + min(self.inputs)):
            self.kind = "buffer"
        else:
            self.kind = "logic"
        self.clock_groups = clock_pin_groups(pins[min(self.clocks)], slew) if self.kind == "flop" and self.clocks else []


def read_liberty(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    stack = [Group("", [])]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
        elif position + 1 < len(tokens) and tokens[position + 1] == ":":
            end = tokens.index(";", position)
            stack[-1].attrs[token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif position + 1 < len(tokens) and tokens[position + 1] == "(":
            end = tokens.index(")", position)
            args = [arg.strip('"') for arg in tokens[position + 2:end] if arg != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                stack[-1].groups.append(Group(token, args))
                stack.append(stack[-1].groups[-1])
                position = end + 2
            else:
                stack[-1].attrs[token] = args
                position = end + 2 if end + 1 < len(tokens) and tokens[end + 1] == ";" else end + 1
        else:
            raise InputError("%s: cannot read Liberty near '%s'" % (path, " ".join(tokens[position:position + 6])))
    libraries = stack[0].find("library")
    if len(stack) != 1 or not libraries:
        raise InputError("%s: unbalanced braces or no library group" % path)
    return libraries[0]


def table_value(table, slew):
    if "index_2" in table.attrs:
        raise InputError("a clock pin power table has two indices, which the estimate does not read")
    values = [float(value) for row in table.attrs["values"] for value in row.split(",")]
    if "index_1" not in table.attrs:
        return values[0]
    index = [float(value) for value in table.attrs["index_1"][0].split(",")]
    slew = min(max(slew, index[0]), index[-1])
    for left in range(len(index) - 1):
        if slew <= index[left + 1]:
            fraction = (slew - index[left]) / (index[left + 1] - index[left])
            return values[left] + fraction * (values[left + 1] - values[left])
    return values[-1]


# The power run adds up every internal_power group of a pin, the one without
# a condition included, each weighted by the probability that its "when"
# holds. The estimate does the same. Where a library gives both kinds, as
# this one does, that is about twice the energy of a single group.
def clock_pin_groups(pin, slew):
    groups = []
    for group in pin.find("internal_power"):
        tables = group.find("rise_power") + group.find("fall_power")
        if tables:
            groups.append((group.attrs.get("when"), sum(table_value(table, slew) for table in tables) / len(tables)))
    return groups


def when_probability(text, probability):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def factor():
        nonlocal position
        token = peek()
        position += 1
        if token == "!":
            value = 1 - factor()
        elif token == "(":
            value = either()
            position += 1
        elif token in ("0", "1"):
            value = float(token)
        elif token and token[0].isalpha() or token == "_":
            value = probability(token)
        else:
            raise InputError("cannot read the condition '%s'" % text)
        while peek() == "'":
            position += 1
            value = 1 - value
        return value

    def both():
        nonlocal position
        value = factor()
        while peek() in ("*", "&", "!", "(") or (peek() or "0")[0].isalpha():
            position += peek() in ("*", "&")
            value *= factor()
        return value

    def either():
        nonlocal position
        value = both()
        while peek() in ("+", "|", "^"):
            operator = peek()
            position += 1
            other = both()
            value = value + other - (2 if operator == "^" else 1) * value * other
        return value

    return either()


def library_cells(path, slew):
    library = read_liberty(path)
    capacitance = library.attrs.get("capacitive_load_unit", ["1", "pf"])
    voltage = re.fullmatch(r"(\d*\.?\d*)\s*[vV]", library.attrs.get("voltage_unit", "1V"))
    if capacitance[1].lower() not in CAPACITANCE_UNITS or not voltage:
        raise InputError("%s: units %s and %s are not understood" % (path, capacitance, library.attrs.get("voltage_unit")))
    joules = float(capacitance[0]) * CAPACITANCE_UNITS[capacitance[1].lower()] * float(voltage.group(1)) ** 2
    cells = {group.args[0]: Cell(group, slew) for group in library.find("cell")}
    for cell in cells.values():
        cell.clock_groups = [(when, energy * joules) for when, energy in cell.clock_groups]
    return cells


# INPUTS
def read_instances(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise InputError("%s: header reads %s, not %s" % (path, header, HEADER))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError("%s line %d cannot be read: %s" % (path, number, line.strip()))
            if fields[0] in power:
                raise InputError("%s line %d repeats instance %s" % (path, number, fields[0]))
            power[fields[0]] = (fields[1], *values)
    if not power:
        raise InputError("%s has no rows" % path)
    return power


def read_def(path):
    cells, ports, nets = {}, {}, []
    section, port, collecting = None, None, False
    with open(path) as handle:
        for line in handle:
            words = line.replace("\\", "").split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "END"):
                section = words[0]
                continue
            if section == "COMPONENTS" and words[0] == "-":
                cells[words[1]] = words[2]
            elif section == "PINS":
                if words[0] == "-":
                    port = words[1]
                if "DIRECTION" in words:
                    ports[port] = words[words.index("DIRECTION") + 1]
            elif section == "NETS":
                if words[0] == "-":
                    nets.append([])
                    collecting, words = True, words[2:]
                if not collecting:
                    continue
                for position, word in enumerate(words):
                    if word in ("+", ";"):
                        collecting = False
                        break
                    if word == "(":
                        nets[-1].append((words[position + 1], words[position + 2]))
    if not cells or not nets:
        raise InputError("%s has no components or no nets" % path)
    return cells, ports, nets


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("set "):
                continue
            match = ACTIVITY_LINE.match(line.strip())
            if not match:
                raise InputError("%s line %d cannot be read: %s" % (path, number, line.strip()))
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise InputError("%s sets no activity" % path)
    return activity


def report_total(path):
    with open(path) as handle:
        figure = json.load(handle).get("figures", {}).get("power_mw")
    if not isinstance(figure, (int, float)):
        raise InputError("%s gives no power_mw figure" % path)
    return figure


# NETLIST
class Netlist:
    def __init__(self, cells, ports, nets, library):
        self.cells, self.library = cells, library
        self.driver, self.loads, self.net_of = [], [], {}
        self.outputs = defaultdict(list)
        for index, members in enumerate(nets):
            driver, loads, macro_pins = None, [], []
            for instance, pin in members:
                self.net_of[(instance, pin)] = index
                model = library.get(cells.get(instance))
                if instance == "PIN":
                    if ports.get(pin) == "INPUT":
                        driver = (instance, pin)
                    else:
                        loads.append((instance, pin))
                elif model is None:
                    macro_pins.append((instance, pin))
                elif pin in model.outputs:
                    driver = (instance, pin)
                    self.outputs[instance].append(index)
                else:
                    loads.append((instance, pin))
            if driver is None and macro_pins:
                driver = macro_pins.pop(0)
            self.driver.append(driver)
            self.loads.append(loads + macro_pins)

    def kind(self, instance):
        model = self.library.get(self.cells.get(instance))
        return "port" if instance == "PIN" else model.kind if model else "macro"

    def clock_tree(self):
        roots = set()
        for instance, cell in self.cells.items():
            model = self.library.get(cell)
            for pin in (model.clocks if model and model.kind in ("flop", "gate") else ()):
                net = self.net_of.get((instance, pin))
                while net is not None:
                    driver = self.driver[net]
                    upstream = self.clock_input(*driver) if driver else None
                    if upstream is None:
                        roots.add(net)
                    net = self.net_of.get((driver[0], upstream)) if upstream else None
        tree, stack = set(), list(roots)
        while stack:
            for instance, pin in self.loads[stack.pop()]:
                if self.clock_input(instance, None) == pin and instance not in tree:
                    tree.add(instance)
                    stack.extend(self.outputs[instance])
        return tree

    def clock_input(self, instance, pin):
        model = self.library.get(self.cells.get(instance))
        if model is None or model.kind not in ("buffer", "gate") or (pin and pin not in model.outputs):
            return None
        return min(model.clocks) if model.kind == "gate" else next(iter(model.inputs))

    # Where a clock pin has no activity of its own, the nearest annotated pin
    # upstream gives it, scaled by the enable duty of each clock gate passed.
    def clock_rate(self, instance, pin, activity):
        factor = 1.0
        while instance + "." + pin not in activity:
            net = self.net_of.get((instance, pin))
            if net is None or self.driver[net] is None:
                return None
            instance, pin = self.driver[net]
            if instance == "PIN":
                return activity[pin][0] * factor if pin in activity else None
            if instance + "." + pin in activity:
                break
            upstream = self.clock_input(instance, pin)
            model = self.library[self.cells[instance]]
            if upstream is None or (model.kind == "gate" and instance + "." + min(model.enables) not in activity):
                return None
            if model.kind == "gate":
                factor *= activity[instance + "." + min(model.enables)][1]
            pin = upstream
        return activity[instance + "." + pin][0] * factor


# ATTRIBUTION
def named_group(name, kind):
    if "." not in name:
        return None
    unit, rest = name.split(".", 1)
    if unit != RESAMPLER:
        return (unit, None)
    if kind == "macro":
        return (unit, "map SRAM")
    if "window" in rest or "entry" in rest:
        return (unit, "window flops")
    if rest.startswith("tap"):
        return (unit, "tap selects")
    if rest.startswith("cubic"):
        return (unit, "weighted sum")
    return (unit, "rest")


def forward_cones(netlist):
    sinks = {}
    for instance in netlist.cells:
        if netlist.kind(instance) in ("flop", "gate", "macro"):
            sinks[instance] = len(sinks)
    ports = {}
    reach = {}

    def cone(instance):
        if instance in reach:
            return reach[instance]
        reach[instance] = 0
        bits = 0
        for net in netlist.outputs[instance]:
            for load, pin in netlist.loads[net]:
                if load == "PIN":
                    bits |= 1 << ports.setdefault(pin, len(sinks) + len(ports))
                elif load in sinks:
                    bits |= 1 << sinks[load]
                else:
                    bits |= cone(load)
        reach[instance] = bits
        return bits

    sys.setrecursionlimit(20000)
    for instance in netlist.cells:
        if netlist.kind(instance) in ("buffer", "logic"):
            cone(instance)
    masks = defaultdict(int)
    for instance, index in sinks.items():
        masks[named_group(instance, netlist.kind(instance)) or OTHER] |= 1 << index
    for index in ports.values():
        masks[OTHER] |= 1 << index
    return reach, masks, sinks


def tree_leaves(netlist, tree):
    leaves = {}

    def below(instance):
        if instance not in leaves:
            counts = Counter()
            for net in netlist.outputs[instance]:
                for load, pin in netlist.loads[net]:
                    if load in tree:
                        counts.update(below(load))
                    else:
                        counts[named_group(load, netlist.kind(load)) or OTHER] += 1
            leaves[instance] = counts
        return leaves[instance]

    for instance in tree:
        below(instance)
    return leaves


def shares(counts):
    total = sum(counts.values())
    return {group: count / total for group, count in counts.items() if count} if total else {OTHER: 1.0}


# OUTPUT
def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows if row) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        if row is None:
            lines.append(rule.replace("=", "-"))
            continue
        lines.append("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def milliwatts(value):
    return "%.2f" % (value * 1e3)


def clock_pin_power(power, library, netlist, activity):
    estimates, fallback, capped, unknown = {}, 0, 0, []
    for name, (cell, internal, *rest) in power.items():
        model = library.get(cell)
        if not model or model.kind != "flop" or not model.clocks or name not in netlist.cells:
            continue
        pin = min(model.clocks)
        rate = netlist.clock_rate(name, pin, activity)
        try:
            energy = sum(value * (when_probability(when, lambda port: activity[name + "." + port][1]) if when else 1.0)
                         for when, value in model.clock_groups)
        except KeyError:
            rate = None
        if rate is None:
            unknown.append(name)
            continue
        fallback += (name + "." + pin) not in activity
        capped += energy * rate > internal
        estimates[name] = min(energy * rate, internal)
    return estimates, fallback, capped, unknown


class Breakdown:
    def __init__(self):
        self.by_group = defaultdict(lambda: defaultdict(float))
        self.by_class = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
        self.traced, self.stranded = Counter(), [0, 0.0]
        self.window_flops = [0.0, 0.0, 0.0, 0.0]
        self.window_tree = [0, 0.0]
        self.tap_cone = [0, 0.0, 0.0, 0.0]

    def add(self, parts, split):
        for group, fraction in split.items():
            for power_class, value in parts.items():
                self.by_group[group][power_class] += value * fraction

    def add_class(self, power_class, internal, switching, leakage):
        row = self.by_class[power_class]
        row[:] = [row[0] + internal, row[1] + switching, row[2] + leakage, row[3] + internal + switching + leakage]


def break_down(power, netlist, clock_pin):
    tree = netlist.clock_tree()
    leaves = tree_leaves(netlist, tree)
    reach, masks, sinks = forward_cones(netlist)
    candidates = sum(1 << index for instance, index in sinks.items() if TAP_CANDIDATE.match(instance))
    window = (RESAMPLER, "window flops")
    result = Breakdown()
    for name, (cell, internal, switching, leakage, row_total) in power.items():
        kind = netlist.kind(name) if name in netlist.cells else "logic"
        pin_share = clock_pin.get(name, 0.0)

        # Class
        if kind == "macro":
            parts = {"SRAM": row_total}
            result.add_class("SRAM", internal, switching, leakage)
        elif kind == "flop":
            parts = {"clock pins": pin_share, "flop data": row_total - pin_share}
            result.add_class("clock pins", pin_share, 0.0, 0.0)
            result.add_class("flop data", internal - pin_share, switching, leakage)
        elif kind == "gate" or name in tree:
            parts = {"clock tree": row_total}
            result.add_class("clock tree", internal, switching, leakage)
        else:
            parts = {"combinational": row_total}
            result.add_class("combinational", internal, switching, leakage)

        # Unit
        group = named_group(name, kind)
        if group:
            split = {group: 1.0}
        elif name in tree:
            split = shares(leaves[name])
            result.traced["clock"] += 1
        elif reach.get(name):
            split = shares({group: (reach[name] & mask).bit_count() for group, mask in masks.items()})
            result.traced["logic"] += 1
        else:
            split = {OTHER: 1.0}
            if kind in ("buffer", "logic") and row_total > 0:
                result.stranded = [result.stranded[0] + 1, result.stranded[1] + row_total]
        result.add(parts, split)

        # Resampler window and tap selects
        if group == window and kind == "flop":
            values = (internal, switching, pin_share, row_total)
            result.window_flops = [sum(pair) for pair in zip(result.window_flops, values)]
        if name in tree and not group and set(leaves[name]) == {window}:
            result.window_tree = [result.window_tree[0] + 1, result.window_tree[1] + row_total]
        if name not in tree and reach.get(name, 0) & candidates:
            share = (reach[name] & candidates).bit_count() / reach[name].bit_count()
            alone = 0.0 if reach[name] & ~candidates else row_total
            values = (1, row_total, alone, row_total * share)
            result.tap_cone = [sum(pair) for pair in zip(result.tap_cone, values)]
    return result


def unit_rows(result, total):
    def row(label, values):
        return [label] + [milliwatts(values.get(name, 0.0)) for name in CLASSES] + \
               [milliwatts(sum(values.values())), "%.1f" % (100 * sum(values.values()) / total)]

    def merged(groups):
        values = defaultdict(float)
        for group in groups:
            for name, value in result.by_group[group].items():
                values[name] += value
        return values

    rows = []
    for unit in sorted({group[0] for group in result.by_group if group != OTHER}):
        rows.append(row(unit, merged([group for group in result.by_group if group[0] == unit])))
        if unit == RESAMPLER:
            rows.extend(row("resampler " + part, result.by_group[(unit, part)]) for part in RESAMPLER_PARTS)
    rows.append(row(OTHER[0], result.by_group[OTHER]))
    return rows + [None, row("total", merged(list(result.by_group)))]


def class_rows(result, total):
    rows = [[name] + [milliwatts(value) for value in result.by_class[name]] +
            ["%.1f" % (100 * result.by_class[name][3] / total)] for name in CLASSES]
    sums = [sum(result.by_class[name][column] for name in CLASSES) for column in range(4)]
    return rows + [None, ["total"] + [milliwatts(value) for value in sums] + ["%.1f" % (100 * sums[3] / total)]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="per-instance power table of a sign-off power run")
    parser.add_argument("--def", dest="def_file", required=True, help="routed or placed DEF of the same database")
    parser.add_argument("--lib", required=True, help="standard-cell Liberty of the power run's corner")
    parser.add_argument("--activity", required=True, help="activity annotation that the power run read")
    parser.add_argument("--report", help="sign-off report.json whose power_mw the table must match")
    parser.add_argument("--run", "--title", dest="run", required=True)
    parser.add_argument("--clock-slew", type=float, default=0.1, help="clock pin transition for the Liberty lookup, ns")
    args = parser.parse_args()

    # INPUTS
    try:
        for path in filter(None, [args.instances, args.def_file, args.lib, args.activity, args.report]):
            if not os.path.isfile(path):
                raise InputError("missing input %s" % path)
        power = read_instances(args.instances)
        library = library_cells(args.lib, args.clock_slew)
        cells, ports, nets = read_def(args.def_file)
        activity = read_activity(args.activity)
        expected = report_total(args.report) if args.report else None
    except (InputError, OSError, json.JSONDecodeError, ValueError) as error:
        print("FAIL  %s" % error, file=sys.stderr)
        return 1

    failures = []
    absent = sorted(set(power) - set(cells))
    extra = sorted(set(cells) - set(power))
    if absent or extra:
        failures.append("%d table rows are not in the DEF (%s) and %d DEF components are not in the table (%s)"
                        % (len(absent), " ".join(absent[:3]), len(extra), " ".join(extra[:3])))
    mismatched = sorted(name for name in set(power) & set(cells) if power[name][0] != cells[name])
    if mismatched:
        failures.append("%d instances have another cell in the DEF than in the table (%s)" % (len(mismatched), mismatched[0]))
    total = sum(row[4] for row in power.values())
    if expected is not None and abs(total * 1e3 - expected) > TOLERANCE * expected:
        failures.append("table total %.4f mW differs from the report's power_mw %.4f mW by more than %.1f%%"
                        % (total * 1e3, expected, TOLERANCE * 100))

    # BREAKDOWN
    netlist = Netlist(cells, ports, nets, library)
    clock_pin, fallback, capped, unknown = clock_pin_power(power, library, netlist, activity)
    if unknown:
        failures.append("%d flops lack the activity of their clock pin or of a pin in its power conditions (%s)"
                        % (len(unknown), unknown[0]))
    result = break_down(power, netlist, clock_pin)
    group_sum = sum(sum(values.values()) for values in result.by_group.values())
    class_sum = sum(row[3] for row in result.by_class.values())
    for label, value in (("unit", group_sum), ("class", class_sum)):
        if abs(value - total) > TOLERANCE * total:
            failures.append("the %s table adds up to %.4f mW, not the table's %.4f mW" % (label, value * 1e3, total * 1e3))

    # Flops whose pins other than the clock never toggle check the estimate.
    flops = [name for name in power if netlist.kind(name) == "flop" and name in cells]
    idle = [name for name in clock_pin if clock_pin[name] > 0 and all(
        activity.get(name + "." + pin, (1, 0))[0] == 0
        for pin in library[cells[name]].inputs | library[cells[name]].outputs if pin not in library[cells[name]].clocks)]

    # REPORT
    gate = "u_resampler.u_window_gate.u_cell"
    title = "Power of %s by unit and class" % args.run
    lines = [title, "=" * len(title), "",
             "This breakdown reads the power table %s (%d instances), the activity annotation %s and the "
             "connectivity of %s. Every figure is in mW." % (args.instances, len(power), args.activity, args.def_file),
             "", "By unit", "-------", "",
             "The resampler rows split the u_resampler row. The last row holds the partition's own registers, "
             "logic that reaches only output ports, and cells that reach nothing.",
             "", rst_table(["unit"] + CLASSES + ["total", "%"], unit_rows(result, total)),
             "", "By class", "--------", "",
             rst_table(["class", "internal", "switching", "leakage", "total", "%"], class_rows(result, total)),
             "", "Totals", "------", "",
             "- Table total: %.4f mW%s." % (total * 1e3, "" if expected is None else
                 ", against the report's power_mw of %.4f mW (difference %+.4f mW)" % (expected, total * 1e3 - expected)),
             "- Unit table: %.4f mW (difference %+.6f mW)." % (group_sum * 1e3, (group_sum - total) * 1e3),
             "- Class table: %.4f mW (difference %+.6f mW)." % (class_sum * 1e3, (class_sum - total) * 1e3),
             "", "Resampler window and tap selects", "--------------------------------", "",
             "- Window flops: %s mW, of which %s mW internal and %s mW switching. About %s mW of the internal "
             "power is their clock pins." % tuple(milliwatts(value) for value in (
                 result.window_flops[3], result.window_flops[0], result.window_flops[1], result.window_flops[2])),
             "- The %d clock-tree cells that drive window flops alone: %s mW. The clock gate %s: %s mW." %
             (result.window_tree[0], milliwatts(result.window_tree[1]), gate,
              milliwatts(power[gate][4]) if gate in power else "absent"),
             "- The %d cells whose forward cone reaches a tap-select candidate register: %s mW, of which %s mW "
             "in cells that reach nothing else. By the share of candidate registers in each cone, %s mW." %
             (result.tap_cone[0], *(milliwatts(value) for value in result.tap_cone[1:])),
             "", "Method", "------", "",
             "- Cells with a hierarchical name belong to the unit that the name gives. In the resampler, names "
             "containing window or entry are the window flops, tap* the tap selects and cubic* the weighted sum, "
             "and its macro is the map SRAM.",
             "- Cells without hierarchy in their names are attributed by connectivity. Each of the %d clock-tree "
             "cells among them is split over the groups of the clock pins below it, by their count. Each of the %d "
             "other cells is traced forward through nets to the first registers, clock gates, macros and output "
             "ports it reaches, and is split in proportion to the number of those endpoints in each group. The %d "
             "cells with power that reach nothing (%s mW) go to the last row." %
             (result.traced["clock"], result.traced["logic"], result.stranded[0], milliwatts(result.stranded[1])),
             "- The clock tree is every buffer, inverter and clock gate on a net traced back from a register's "
             "clock pin. The power run gives the switching power of a net to its driver, so the tree's cells carry "
             "that of the clock nets.",
             "- The clock-pin power of a flop is an estimate. Each internal_power group of the clock pin in %s "
             "gives the mean of its rise and fall energy at a %.3f ns transition, weighted by the probability of "
             "its condition from the activity annotation, as the power run does. The sum is multiplied by the "
             "toggle rate at the pin. %d of %d flops take the rate of the nearest annotated pin upstream." %
             (os.path.basename(args.lib), args.clock_slew, fallback, len(flops)),
             "- Check of that estimate: the clock pins total %s mW against %s mW of internal power in all flops, "
             "and %d flops would exceed their internal power and are capped at it. The %d flops whose other pins "
             "never toggle have an estimate of %s mW against an internal power of %s mW." %
             (milliwatts(sum(clock_pin.values())), milliwatts(sum(power[name][1] for name in flops)), capped,
              len(idle), milliwatts(sum(clock_pin[name] for name in idle)),
              milliwatts(sum(power[name][1] for name in idle)))]
    print("\n".join(lines))

    for failure in failures:
        print("FAIL  %s" % failure, file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
