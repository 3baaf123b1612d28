#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
import tkinter
from collections import defaultdict
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spare_reach import Floor  # noqa: E402

SPARE = re.compile(r"^spare_c(\d+)_(.+)$")
TIE_NET = re.compile(r"^spare_c(\d+)_(hi|lo)_\d+$")
NAME_PREFIX = "eco"      # names of new nets and cells; a later fix takes its own
SRAM = re.compile(r"^RM_IHPSG13_")
REGISTER = re.compile(r"^sg13g2_s?dfr")
HOLD_CELL = re.compile(r"^sg13g2_(buf|dlygate)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

# Cells of the cone that a spare of another type can stand for: the spare's
# master, its pin for each pin of the cone's cell, and its other inputs
# tied. Other strengths come first, then gates with a tied input.
FORMS = {
    "sg13g2_dfrbpq_1": [("sg13g2_sdfrbpq_1", None, {})],
    "sg13g2_inv_1": [("sg13g2_inv_1", None, {}), ("sg13g2_inv_4", None, {}),
                     ("sg13g2_nor2_1", {"A": "A", "Y": "Y"}, {"B": 0}),
                     ("sg13g2_nand2_1", {"A": "A", "Y": "Y"}, {"B": 1})],
    "sg13g2_buf_1": [("sg13g2_buf_1", None, {}), ("sg13g2_buf_4", None, {})],
    "sg13g2_nand2_1": [("sg13g2_nand2_1", None, {}),
                       ("sg13g2_a21oi_1", {"A": "A1", "B": "A2", "Y": "Y"}, {"B1": 0}),
                       ("sg13g2_o21ai_1", {"A": "A1", "B": "B1", "Y": "Y"}, {"A2": 0})],
    "sg13g2_nor2_1": [("sg13g2_nor2_1", None, {}),
                      ("sg13g2_a21oi_1", {"A": "A1", "B": "B1", "Y": "Y"}, {"A2": 1}),
                      ("sg13g2_o21ai_1", {"A": "A1", "B": "A2", "Y": "Y"}, {"B1": 1})],
    "sg13g2_and2_1": [("sg13g2_and2_1", None, {}), ("sg13g2_mux2_1", {"A": "A1", "B": "S", "X": "X"}, {"A0": 0})],
    "sg13g2_or2_1": [("sg13g2_or2_1", None, {}), ("sg13g2_mux2_1", {"A": "A0", "B": "S", "X": "X"}, {"A1": 1})],
}
STAND_INS = {master: [form[0] for form in forms if form[1] is None] for master, forms in FORMS.items()}
KIND = re.compile(r"_\d+$")


class EcoError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# SETTINGS
def read_settings(*paths):
    interpreter = tkinter.Tcl()
    for path in paths:
        interpreter.eval(f"source {{{path}}}")
    return interpreter


def setting(interpreter, name):
    return interpreter.eval(f"set {name}")


def setting_list(interpreter, name):
    return list(interpreter.splitlist(setting(interpreter, name)))


# LAYOUT
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# Routed length of a net from its DEF wiring, in database units
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def wire_length(text):
    total = 0
    for piece in re.split(r"\bNEW\b", text):
        last = None
        for x, y in POINT.findall(piece):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None:
                total += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
    return total


def read_def(path):
    design = {"components": {}, "nets": {}, "lengths": {}, "uses": {}, "pins": {}, "unit": 1000.0, "die": None}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["unit"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.match(r"^-?\d+$", word)]
                    design["die"] = [value / design["unit"] for value in numbers[:4]]
                elif words[0] in ("COMPONENTS", "NETS", "PINS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    unit = design["unit"]
                    design["components"][plain(name)] = {"master": master, "x": int(x) / unit, "y": int(y) / unit}
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "NETS":
                head, _, tail = text.partition("+")
                name = plain(head.split()[1])
                pins = [(plain(instance), pin) for instance, pin in CONNECTION.findall(head)]
                design["nets"][name] = pins
                design["lengths"][name] = wire_length(tail) / design["unit"]
                use = re.search(r"\+\s*USE\s+(\w+)", text)
                design["uses"][name] = use.group(1) if use else "SIGNAL"
            elif section == "PINS":
                name = plain(text.split()[1])
                placed = re.search(r"\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if placed:
                    design["pins"][name] = (int(placed.group(1)) / design["unit"], int(placed.group(2)) / design["unit"])
    if design["die"] is None or not design["components"] or not design["nets"]:
        raise EcoError(f"{path}: no DIEAREA, COMPONENTS or NETS")
    return design


class Layout:
    def __init__(self, design, sizes):
        self.design = design
        self.sizes = sizes
        self.components = design["components"]
        self.nets = design["nets"]
        self.net_of = {}
        for net, pins in self.nets.items():
            for instance, pin in pins:
                self.net_of[(instance, pin)] = net
        blocks, vertical = [], []
        for name, component in self.components.items():
            master = component["master"]
            if master in sizes and sizes[master][0] > 100:
                width, height = sizes[master]
                box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
                (vertical if SRAM.match(master) else blocks).append(box)
        self.floor = Floor(blocks, vertical, tuple(design["die"]))
        self.maps = {}

    def location(self, instance, pin=None):
        if instance == "PIN":
            return self.design["pins"][pin]
        component = self.components[instance]
        width, height = self.sizes.get(component["master"], (0.0, 0.0))
        return component["x"] + width / 2, component["y"] + height / 2

    def net_points(self, net):
        return [self.location(instance, pin) for instance, pin in self.nets.get(net, [])]

    def driver(self, net, directions):
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN" or directions(instance, pin) == "output":
                return instance, pin
        return None

    # A point inside a macro is taken at the nearest cell of the floor that
    # wires can reach.
    def snap(self, point):
        if not hasattr(self, "open_cells"):
            floor = self.floor
            reachable = numpy.zeros((floor.rows, floor.columns), bool)
            reachable[:, :-1] |= floor.horizontal
            reachable[:, 1:] |= floor.horizontal
            reachable[:-1, :] |= floor.vertical
            reachable[1:, :] |= floor.vertical
            self.open_cells = numpy.argwhere(reachable)
        row, column = self.floor.index(*point)
        distance = numpy.abs(self.open_cells[:, 0] - row) + numpy.abs(self.open_cells[:, 1] - column)
        row, column = self.open_cells[int(numpy.argmin(distance))]
        return (self.floor.x0 + (column + 0.5) * self.floor.cell, self.floor.y0 + (row + 0.5) * self.floor.cell)

    # Wire distance over the floor, from a point to every cell of the grid
    def wire_map(self, point):
        point = self.snap(point)
        key = (round(point[0], -1), round(point[1], -1))
        if key not in self.maps:
            extent = max(self.design["die"][2], self.design["die"][3]) * 2
            self.maps[key] = self.floor.steps_from(point[0], point[1], extent)
        return self.maps[key]

    def wire(self, a, b):
        r0, c0, steps = self.wire_map(a)
        row, column = self.floor.index(*self.snap(b))
        value = steps[row - r0, column - c0]
        if value < 0:
            return math.inf
        return (value + 2) * self.floor.cell


# PIN DIRECTIONS
def read_directions(lef_paths):
    directions = defaultdict(dict)
    for path in lef_paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
    return directions


# THE PLAN
class Plan:
    def __init__(self, layout, directions, cone, settings):
        self.layout = layout
        self.directions = directions
        self.cone = cone
        self.settings = settings
        self.spares = defaultdict(list)        # master -> free spare names
        self.clusters = defaultdict(list)
        # A spare that an earlier fix took has an input off its cluster's tie
        # nets or an output in use; it is neither free nor counted in its
        # cluster's reach.
        self.earlier = set()
        for net, pins in layout.nets.items():
            tie = TIE_NET.match(net)
            for instance, pin in pins:
                match = SPARE.match(instance)
                if not match or layout.components[instance]["master"] in ("sg13g2_tielo", "sg13g2_tiehi"):
                    continue
                if self.direction(instance, pin) == "output" or not tie or tie.group(1) != match.group(1):
                    self.earlier.add(instance)
        for name, component in layout.components.items():
            match = SPARE.match(name)
            if match and not TIE_NET.match(name) and component["master"] not in ("sg13g2_tielo", "sg13g2_tiehi") \
                    and name not in self.earlier:
                self.spares[component["master"]].append(name)
                self.clusters[int(match.group(1))].append(name)
        self.centres = {}
        for number, names in self.clusters.items():
            points = [layout.location(name) for name in names]
            self.centres[number] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        self.used = {}                          # spare -> cone node
        self.connections = defaultdict(dict)    # spare -> pin -> net name
        self.new_nets = set()
        self.reconnect = []                     # (instance, pin, net)
        self.loads_added = defaultdict(int)
        self.anchors = dict(zip(*[iter(settings["anchors"])] * 2))
        self.shut_in = {}
        for line in open(settings["access"]):
            name, length, net = line.split()
            if float(length) > settings["release_length"]:
                self.shut_in[name] = (float(length), net)

    def direction(self, instance, pin):
        master = self.layout.components[instance]["master"]
        return self.directions.get(master, {}).get(pin)

    def cluster_of(self, spare):
        return int(SPARE.match(spare).group(1))

    # Nodes: the cone's new cells and flops. Each has a master, its pins'
    # nets as cone references, and a target point that moves to the mean of
    # what it connects to.
    def build_nodes(self):
        self.nodes = {}
        for name, cell in self.cone["cells"].items():
            self.nodes[name] = {"master": cell["master"], "pins": cell["pins"], "flop": False,
                                "alternatives": cell.get("alternatives")}
        for name, flop in self.cone["registers"].items():
            self.nodes[name] = {"master": flop["master"], "pins": flop["pins"], "flop": True}
        self.ends = {}
        self.behind_ends = set()
        for end in self.cone["ends"]:
            instance, pin = self.data_entry(plain(end["register"]), end["pin"])
            self.ends[(instance, pin)] = end["net"]
        for (instance, pin), reference in self.ends.items():
            if reference["kind"] != "new":
                raise EcoError(f"the end {instance}/{pin} takes an existing net: nothing to build")
        self.index_users()

    def index_users(self):
        self.net_users = defaultdict(list)      # new net name -> [(node or end, pin)]
        for name, node in self.nodes.items():
            for pin, reference in node["pins"].items():
                if reference["kind"] == "new":
                    self.net_users[reference["name"]].append((name, pin))
        for (instance, pin), reference in self.ends.items():
            self.net_users[reference["name"]].append((("end", instance), pin))

    # A data pin reached through hold buffers keeps them: the cone drives the
    # first cell of the chain, as the repair left it.
    def data_entry(self, instance, pin):
        if instance not in self.layout.components:
            raise EcoError(f"no register {instance} in the layout")
        for _ in range(50):
            net = self.layout.net_of.get((instance, pin))
            if net is None:
                raise EcoError(f"{instance}/{pin} is unconnected")
            driver = self.layout.driver(net, self.direction)
            loads = [p for p in self.layout.nets[net] if p != driver]
            if driver is None or driver[0] == "PIN" or len(loads) != 1:
                return instance, pin
            master = self.layout.components[driver[0]]["master"]
            if not HOLD_CELL.match(master) or SPARE.match(driver[0]):
                return instance, pin
            # The chain's nets lie behind the new cone: reusing one closes a loop.
            self.behind_ends.add(net)
            instance, pin = driver[0], self.input_pins(driver[0])[0]
        raise EcoError(f"the hold chain before {instance}/{pin} does not end")

    def is_output(self, master, pin):
        master = STAND_INS.get(master, [master])[0]
        return self.directions.get(master, {}).get(pin) == "output"

    def input_pins(self, instance):
        master = self.layout.components[instance]["master"]
        return [pin for pin, direction in self.directions[master].items() if direction == "input"]

    def existing_point(self, reference, near):
        best = None
        for net in reference["nets"]:
            for point in self.layout.net_points(plain(net)):
                distance = abs(point[0] - near[0]) + abs(point[1] - near[1])
                if best is None or distance < best:
                    best, found = distance, point
        if best is None:
            raise EcoError(f"none of the nets {reference['nets'][:3]} is in the layout")
        return found

    def node_point(self, name):
        if name in self.used_by_node:
            return self.layout.location(self.used_by_node[name])
        return self.targets[name]

    def neighbours(self, name):
        node = self.nodes[name]
        points = []
        here = self.targets[name]
        for pin, reference in node["pins"].items():
            if reference["kind"] == "existing":
                points.append(self.existing_point(reference, here))
            elif reference["kind"] == "new":
                for user, _ in self.net_users[reference["name"]]:
                    if user == name:
                        continue
                    if isinstance(user, tuple):
                        points.append(self.layout.location(user[1]))
                    else:
                        points.append(self.node_point(user))
        return points

    def relax(self, rounds=40):
        for _ in range(rounds):
            for name in self.nodes:
                if name in self.used_by_node or name in self.anchor_points:
                    continue
                points = self.neighbours(name)
                if points:
                    self.targets[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def candidates(self, master):
        for stand_in in STAND_INS.get(master, [master]):
            free = [spare for spare in self.spares.get(stand_in, []) if spare not in self.used
                    and spare not in self.shut_in]
            if free:
                yield stand_in, free

    # Taking the last unused cell of a type from a cluster costs reach for
    # the next fix, so it counts as a longer wire.
    def kind_left(self, cluster, master):
        kind = KIND.sub("", master)
        return sum(1 for spare in self.clusters[cluster] if spare not in self.used
                   and KIND.sub("", self.layout.components[spare]["master"]) == kind)

    # Every way to build a node: its own cell or an alternative form of it,
    # each on a spare of its type or on a stand-in
    def forms(self, name):
        node = self.nodes[name]
        result = []
        for form in node.get("alternatives") or [node]:
            for master, mapping, ties in FORMS.get(form["master"], [(form["master"], None, {})]):
                if mapping is None:
                    pins = dict(form["pins"])
                else:
                    pins = {mapping[pin]: reference for pin, reference in form["pins"].items()}
                    pins.update({pin: {"kind": "constant", "value": value} for pin, value in ties.items()})
                penalty = 0.0 if mapping is None else self.settings["stand_in_penalty"]
                result.append({"master": master, "pins": pins, "penalty": penalty})
        return result

    def best_spare(self, name):
        best = None
        target = self.targets[name]
        for form in self.forms(name):
            for spare in self.spares.get(form["master"], []):
                if spare in self.used or spare in self.shut_in or not self.can_take(spare):
                    continue
                distance = self.layout.wire(target, self.layout.location(spare)) + form["penalty"]
                if self.kind_left(self.cluster_of(spare), form["master"]) <= 1:
                    distance += self.settings["last_penalty"]
                if best is None or distance < best[0]:
                    best = (distance, spare, form)
        if best is None:
            raise EcoError(f"no free spare for {name} ({self.nodes[name]['master']})")
        return best

    # REACH FOR THE NEXT FIX
    # The last unused cell of a type in a cluster is taken only when every
    # register within D of that cluster keeps the type within D elsewhere.
    def reach_setup(self, distance):
        registers = [self.layout.location(name) for name, component in self.layout.components.items()
                     if REGISTER.match(component["master"]) and not SPARE.match(name)]
        self.reach = {}
        for number, centre in self.centres.items():
            self.reach[number] = {index for index, point in enumerate(registers)
                                  if self.layout.wire(centre, point) <= distance}
        self.covering = defaultdict(set)
        for number, indices in self.reach.items():
            for index in indices:
                self.covering[index].add(number)

    def can_take(self, spare):
        number = self.cluster_of(spare)
        master = self.layout.components[spare]["master"]
        if self.kind_left(number, master) > 1:
            return True
        for index in self.reach[number]:
            if not any(self.kind_left(other, master) for other in self.covering[index] if other != number):
                return False
        return True

    # Greedy: the node closest to a free spare of its type takes it, and the
    # rest move towards what is fixed so far.
    def assign(self):
        self.build_nodes()
        self.used_by_node = {}
        self.anchor_points = {}
        self.targets = {}
        centre = self.layout.location(next(iter(self.ends))[0])
        for name in self.nodes:
            self.targets[name] = centre
        for name in self.nodes:
            if name in self.anchors:
                anchor = plain(self.anchors[name])
                if anchor not in self.layout.components:
                    raise EcoError(f"anchor {anchor} of {name} is not in the layout")
                self.anchor_points[name] = self.targets[name] = self.layout.location(anchor)
        # Gates that feed an anchored flop alone go with it.
        changed = True
        while changed:
            changed = False
            for name, node in self.nodes.items():
                if name in self.anchor_points or node["flop"]:
                    continue
                outputs = [ref["name"] for pin, ref in node["pins"].items()
                           if ref["kind"] == "new" and self.is_output(node["master"], pin)]
                users = {user for net in outputs for user, _ in self.net_users[net] if user != name}
                points = {self.anchor_points.get(user) if not isinstance(user, tuple) else None for user in users}
                if len(points) == 1 and None not in points:
                    self.anchor_points[name] = self.targets[name] = points.pop()
                    changed = True
        self.relax()
        while len(self.used_by_node) < len(self.nodes):
            choice = None
            for name in self.nodes:
                if name in self.used_by_node:
                    continue
                distance, spare, form = self.best_spare(name)
                rank = (not self.nodes[name]["flop"], distance)
                if choice is None or rank < choice[0]:
                    choice = (rank, name, spare, form)
            _, name, spare, form = choice
            if form["pins"] != self.nodes[name]["pins"] or form["master"] != self.nodes[name]["master"]:
                self.nodes[name]["master"] = form["master"]
                self.nodes[name]["pins"] = form["pins"]
                self.index_users()
            self.used_by_node[name] = spare
            self.used[spare] = name
            self.relax(10)
        self.improve()

    # LOCAL SEARCH
    # The greedy pass leaves cones that zigzag between clusters. Swaps of two
    # cells of one type, and moves to a free spare, are kept while they
    # shorten the cone's nets (half perimeter of each net's pins, the ends
    # and reused nets' drivers fixed).
    def net_pins(self):
        pins = defaultdict(list)        # net key -> nodes, and fixed points
        self.fixed_points = defaultdict(list)
        for name, node in self.nodes.items():
            for pin, reference in node["pins"].items():
                if reference["kind"] == "new":
                    pins[reference["name"]].append(name)
                elif reference["kind"] == "existing" and not (node["flop"] and pin == "RESET_B"):
                    key = f"{name}/{pin}"
                    pins[key].append(name)
                    driver = self.layout.driver(plain(reference["nets"][0]), self.direction)
                    if driver is not None:
                        self.fixed_points[key].append(self.layout.location(*driver))
        for (instance, pin), reference in self.ends.items():
            self.fixed_points[reference["name"]].append(self.layout.location(instance))
        for name in self.anchor_points:
            if self.nodes[name]["flop"]:
                self.fixed_points[f"anchor/{name}"].append(self.anchor_points[name])
                pins[f"anchor/{name}"].append(name)
        return pins

    # A reused net counts more: its driver is a gate of release 2.0, sized
    # for its old load, so a new gate keeps close to it and a spare buffer
    # drives the long wire instead.
    def net_cost(self, key):
        points = [self.layout.location(self.used_by_node[name]) for name in self.pins_of_net[key]]
        points += self.fixed_points.get(key, [])
        if len(points) < 2:
            return 0.0
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        weight = self.settings["leaf_weight"] if "/" in key and not key.startswith("anchor/") else 1.0
        return weight * (max(xs) - min(xs) + max(ys) - min(ys))

    def improve(self, rounds=20):
        self.pins_of_net = self.net_pins()
        nets_of = defaultdict(set)
        for key, names in self.pins_of_net.items():
            for name in names:
                nets_of[name].add(key)
        kind = lambda master: re.sub(r"_\d+$", "", master)
        for _ in range(rounds):
            better = False
            for name in sorted(self.nodes):
                if self.nodes[name]["flop"]:
                    continue
                spare = self.used_by_node[name]
                master = self.layout.components[spare]["master"]
                keys = nets_of[name]
                before = sum(self.net_cost(key) for key in keys)
                best = (0.0, None)
                options = [other for other in self.nodes if other != name and not self.nodes[other]["flop"]
                           and self.layout.components[self.used_by_node[other]]["master"] == master]
                options += [free for free in self.spares.get(master, []) if free not in self.used
                            and free not in self.shut_in
                            and (self.cluster_of(free) == self.cluster_of(spare) or self.can_take(free))]
                for option in options:
                    if option in self.nodes:
                        other_spare = self.used_by_node[option]
                        touched = keys | nets_of[option]
                        old = sum(self.net_cost(key) for key in touched)
                        self.used_by_node[name], self.used_by_node[option] = other_spare, spare
                        gain = old - sum(self.net_cost(key) for key in touched)
                        self.used_by_node[name], self.used_by_node[option] = spare, other_spare
                    else:
                        self.used_by_node[name] = option
                        gain = before - sum(self.net_cost(key) for key in keys)
                        self.used_by_node[name] = spare
                    if gain > best[0] + 1e-6:
                        best = (gain, option)
                if best[1] is None:
                    continue
                better = True
                option = best[1]
                if option in self.nodes:
                    other_spare = self.used_by_node[option]
                    self.used_by_node[name], self.used_by_node[option] = other_spare, spare
                    self.used[other_spare], self.used[spare] = name, option
                else:
                    self.used_by_node[name] = option
                    del self.used[spare]
                    self.used[option] = name
            if not better:
                break
        for name, spare in self.used_by_node.items():
            self.targets[name] = self.layout.location(spare)

    # NETS
    def nearest_net(self, reference, point, pin_room=None):
        best = None
        for net in reference["nets"]:
            net = plain(net)
            if net not in self.layout.nets or net in self.behind_ends:
                continue
            loads = len(self.layout.nets[net]) - 1 + self.loads_added[net]
            if pin_room is not None and loads >= pin_room:
                continue
            # From the driver, where the signal starts; a net of ports alone
            # counts from its nearest pin.
            driver = self.layout.driver(net, self.direction)
            if driver is not None:
                others = [self.layout.location(*driver)]
            else:
                others = self.layout.net_points(net)
            for other in others:
                distance = self.layout.wire(point, other)
                if best is None or distance < best[0]:
                    best = (distance, net)
        return best

    def connect(self):
        fanout = self.settings["max_fanout"]
        self.leaf_wires = []
        for name, spare in sorted(self.used_by_node.items(), key=lambda item: item[1]):
            node = self.nodes[name]
            point = self.layout.location(spare)
            for pin, reference in sorted(node["pins"].items()):
                if pin == "RESET_B" and node["flop"]:
                    continue
                if reference["kind"] == "new":
                    net = reference["name"]
                    self.new_nets.add(net)
                elif reference["kind"] == "existing":
                    # A full net takes the load all the same; the buffer pass
                    # then moves loads beyond the limit onto a spare buffer.
                    found = self.nearest_net(reference, point, fanout) or self.nearest_net(reference, point)
                    if found is None:
                        raise EcoError(f"no net for {name}/{pin} among {reference['nets'][:3]}")
                    distance, net = found
                    self.loads_added[net] += 1
                    self.leaf_wires.append((spare, pin, net, distance))
                else:
                    net = self.tie(point, reference["value"])
                self.connections[spare][pin] = net
        for (instance, pin), reference in sorted(self.ends.items()):
            self.reconnect.append((instance, pin, reference["name"]))

    # A reused net that lies far from its new load, where its complement
    # lies near, is taken through a spare inverter beside the load.
    def localize(self):
        self.inverted = []
        far = self.settings["local_distance"]
        for spare, pin, net, distance in list(self.leaf_wires):
            if distance <= far:
                continue
            name = self.used[spare]
            reference = self.nodes[name]["pins"][pin]
            point = self.layout.location(spare)
            short = [net for net in reference.get("complements", [])
                     if self.layout.design["lengths"].get(plain(net), 0) <= self.settings["long_net"]]
            found = self.nearest_net({"nets": short}, point, self.settings["max_fanout"])
            if found is None or found[0] > distance - far:
                continue
            inverter = self.free_spare("sg13g2_inv_1", point)
            if inverter is None or self.layout.wire(point, self.layout.location(inverter)) > far:
                continue
            self.loads_added[net] -= 1
            self.loads_added[found[1]] += 1
            local = f"{NAME_PREFIX}_local_{len(self.inverted)}"
            self.new_nets.add(local)
            self.take(inverter, f"{NAME_PREFIX}_local_inverter_{len(self.inverted)}")
            self.connections[inverter] = {"A": found[1], "Y": local}
            self.connections[spare][pin] = local
            self.leaf_wires.remove((spare, pin, net, distance))
            self.leaf_wires.append((inverter, "A", found[1], found[0]))
            self.inverted.append((spare, pin, net, distance, inverter, found[1], found[0]))

    def take(self, spare, name):
        self.used[spare] = name
        self.nodes[name] = {"master": self.layout.components[spare]["master"], "pins": {}, "flop": False}
        self.used_by_node[name] = spare
        self.targets[name] = self.layout.location(spare)
        for pin in self.input_pins(spare):
            net = self.layout.net_of.get((spare, pin))
            if net and TIE_NET.match(net):
                self.cut[net] += 1
                self.ties_cut.append((spare, pin, net))

    def free_spare(self, master, point, masters=None, reach=None):
        best = None
        for candidate in masters or [master]:
            for spare in self.spares.get(candidate, []):
                if spare in self.used or spare in self.shut_in or not self.can_take(spare):
                    continue
                distance = self.layout.wire(point, self.layout.location(spare))
                if best is None or distance < best[0]:
                    best = (distance, spare)
            if best is not None and best[0] <= (reach or self.settings["local_distance"]):
                break
        return best[1] if best else None

    # A net that the fix loads far from its driver gets a spare buffer by
    # the driver, which drives the far loads.
    def buffer_far_loads(self):
        self.buffers = []
        self.unbuffered = []
        self.moved_loads = []
        far_limit = self.settings["buffer_distance"]
        loads = defaultdict(list)
        for spare, pins in self.connections.items():
            for pin, net in pins.items():
                if self.direction(spare, pin) == "input":
                    loads[net].append((spare, pin))
        drivers = {}
        for spare, pins in self.connections.items():
            for pin, net in pins.items():
                if self.direction(spare, pin) == "output":
                    drivers[net] = self.layout.location(spare)
        for instance, pin, net in self.reconnect:
            loads[net].append((instance, pin))

        # Nets that need a buffer, the longest first, so that they take the
        # strongest spares
        plans = []
        for net, users in sorted(loads.items()):
            if net in drivers:
                source = drivers[net]
            else:
                driver = self.layout.driver(net, self.direction)
                if driver is None or TIE_NET.match(net) or net in self.clock_like:
                    continue
                source = self.layout.location(driver[0], driver[1])
            # A long net of release 2.0 keeps its driver's load: every load
            # that the fix adds to it beyond the driver's own spot goes on
            # the buffer.
            long_net = net not in drivers and self.layout.design["lengths"].get(net, 0) > self.settings["long_net"]
            far = [(spare, pin) for spare, pin in users
                   if self.layout.wire(source, self.layout.location(spare)) > (self.floor_cell() if long_net else far_limit)]
            # The kit's fanout limit: loads beyond it go on the buffer, the
            # farthest first.
            existing = 0 if net in drivers else len(self.layout.nets.get(net, [])) - 1
            room = self.settings["max_fanout"] - existing - (len(users) - len(far))
            if room < 0:
                near = sorted((pair for pair in users if pair not in far),
                              key=lambda pair: -self.layout.wire(source, self.layout.location(pair[0])))
                far += near[:-room + 1]
            if far:
                # The router builds a touched net again from nothing, round
                # the held wiring, so a long net of release 2.0 can come back
                # longer. Its own far loads move onto the buffer too, which
                # leaves the driver a short net.
                moved = []
                if long_net:
                    for instance, pin in self.layout.nets[net]:
                        if (instance, pin) == self.layout.driver(net, self.direction) or instance in self.connections:
                            continue
                        if self.layout.wire(source, self.layout.location(instance, pin)) > self.settings["local_distance"]:
                            moved.append((instance, pin))
                reach = max(self.layout.wire(source, self.layout.location(*pair)) for pair in far + moved)
                plans.append((reach, net, source, far, moved))

        for reach, net, source, far, moved in sorted(plans, key=lambda plan: -plan[0]):
            buffer = self.free_spare("sg13g2_buf_4", source, self.settings["buffers"], self.settings["buffer_reach"])
            if buffer is None or self.layout.wire(source, self.layout.location(buffer)) > self.settings["buffer_reach"]:
                self.unbuffered.append((net, len(far)))
                continue
            branch = self.hang(net, buffer, far)
            for instance, pin in moved:
                self.moved_loads.append((net, instance, pin, branch))
            loads_on = far + moved
            self.buffers.append((net, buffer, len(loads_on), max(self.layout.wire(self.layout.location(buffer),
                                 self.layout.location(*pair)) for pair in loads_on)))

            # A branch longer than the repeat distance gets a second buffer
            # half way to its far loads, which then hang on it.
            start = self.layout.location(buffer)
            beyond = [pair for pair in far if self.layout.wire(start, self.layout.location(*pair))
                      > self.settings["repeat_distance"]]
            if beyond:
                points = [self.layout.location(*pair) for pair in beyond]
                middle = ((start[0] + sum(p[0] for p in points) / len(points)) / 2,
                          (start[1] + sum(p[1] for p in points) / len(points)) / 2)
                repeater = self.free_spare("sg13g2_buf_4", middle, self.settings["buffers"], self.settings["buffer_reach"])
                if repeater is not None and self.layout.wire(middle, self.layout.location(repeater)) <= \
                        self.settings["buffer_reach"]:
                    self.hang(branch, repeater, beyond)
                    self.buffers.append((branch, repeater, len(beyond), max(self.layout.wire(
                        self.layout.location(repeater), self.layout.location(*pair)) for pair in beyond)))
                else:
                    self.unbuffered.append((branch, len(beyond)))

    # Hang loads of a net on a spare buffer driven by that net
    def hang(self, net, buffer, loads):
        branch = f"{NAME_PREFIX}_branch_{len(self.buffers)}"
        self.new_nets.add(branch)
        self.take(buffer, f"{NAME_PREFIX}_buffer_{len(self.buffers)}")
        self.connections[buffer] = {"A": net, "X": branch}
        self.loads_added[net] += 1
        for spare, pin in loads:
            if spare in self.connections and pin in self.connections[spare]:
                self.connections[spare][pin] = branch
            else:
                self.reconnect = [(i, p, branch if (i, p) == (spare, pin) else n) for i, p, n in self.reconnect]
        return branch

    def floor_cell(self):
        return 2 * self.layout.floor.cell

    # Flops: clock, reset and scan enable from nets with room under the
    # fanout limit, nearest first; the reset from the released reset that
    # the cone names.
    def hook_flops(self):
        fanout = self.settings["max_fanout"]
        clock = re.compile(self.settings["clock_leaf"])
        clock_nets = [net for net in self.layout.nets if clock.match(net)]
        enable_nets = sorted({self.layout.net_of[(instance, "SCE")] for instance, component in self.layout.components.items()
                              if REGISTER.match(component["master"]) and not SPARE.match(instance)
                              and (instance, "SCE") in self.layout.net_of})
        self.flop_hookup = []
        self.clock_like = set()
        self.branches = []
        for name, spare in sorted(self.used_by_node.items()):
            node = self.nodes[name]
            if not node["flop"]:
                continue
            point = self.layout.location(spare)
            for pin, reference in (("CLK", {"nets": clock_nets}), ("RESET_B", node["pins"]["RESET_B"]),
                                   ("SCE", {"nets": enable_nets})):
                found = self.nearest_net(reference, point, fanout)
                nearest = self.nearest_net(reference, point)
                if pin != "CLK" and nearest and nearest[1] != (found or (0, None))[1]:
                    branch = self.branch(nearest[1], point, pin)
                    if branch is not None:
                        found = (self.layout.wire(point, self.layout.location(branch[0])), branch[1])
                if found is None:
                    raise EcoError(f"no {pin} net with room for {name}")
                distance, net = found
                self.loads_added[net] += 1
                self.connections[spare][pin] = net
                self.clock_like.add(net)
                self.flop_hookup.append((name, spare, pin, net, distance))

    # Where the nearest reset or scan-enable leaf is full, a spare buffer of
    # the flop's cluster branches it from the leaf buffer's own input.
    def branch(self, leaf, point, pin):
        driver = self.layout.driver(leaf, self.direction)
        if driver is None or driver[0] == "PIN":
            return None
        if not re.match(r"^sg13g2_buf_", self.layout.components[driver[0]]["master"]):
            return None
        parent = self.layout.net_of.get((driver[0], "A"))
        if parent is None or len(self.layout.nets[parent]) - 1 + self.loads_added[parent] >= self.settings["max_fanout"]:
            return None
        buffer = self.free_spare("sg13g2_buf_4", point, ["sg13g2_buf_4", "sg13g2_buf_1"])
        if buffer is None or self.layout.wire(point, self.layout.location(buffer)) > self.settings["local_distance"]:
            return None
        net = f"{NAME_PREFIX}_{pin.lower()}_branch_{len(self.branches)}"
        self.take(buffer, f"{NAME_PREFIX}_{pin.lower()}_buffer_{len(self.branches)}")
        self.connections[buffer] = {"A": parent, "X": net}
        self.new_nets.add(net)
        self.loads_added[parent] += 1
        self.clock_like.update({parent, net})
        self.branches.append((pin, leaf, parent, buffer, net))
        return buffer, net

    # Chains: each new flop goes ahead of the nearest scan flop of its clock
    # group on a chain.
    def chain_places(self):
        clock = re.compile(self.settings["clock_leaf"])
        self.chain_hops = []
        taken = set()
        for name, spare in sorted(self.used_by_node.items()):
            if not self.nodes[name]["flop"]:
                continue
            point = self.layout.location(spare)
            best = None
            for instance, component in self.layout.components.items():
                if SPARE.match(instance) or not REGISTER.match(component["master"]) or instance in taken:
                    continue
                net = self.layout.net_of.get((instance, "CLK"))
                scan = self.layout.net_of.get((instance, "SCD"))
                if net is None or scan is None or not clock.match(net) or TIE_NET.match(scan):
                    continue
                distance = self.layout.wire(point, self.layout.location(instance))
                if best is None or distance < best[0]:
                    best = (distance, instance)
            if best is None:
                raise EcoError(f"no scan flop of the clock group near {name}")
            taken.add(best[1])
            self.chain_hops.append((name, spare, best[1], best[0]))

    # TIES
    def tie(self, point, value):
        kind = "hi" if value else "lo"
        best = None
        for net, pins in self.layout.nets.items():
            match = TIE_NET.match(net)
            if not match or match.group(2) != kind:
                continue
            loads = len(pins) - 1 + self.loads_added[net] - self.cut.get(net, 0)
            if loads >= self.settings["max_fanout"]:
                continue
            distance = self.layout.wire(point, self.centres[int(match.group(1))])
            if best is None or distance < best[0]:
                best = (distance, net)
        if best is None:
            raise EcoError(f"no tie-{kind} net with room near {point}")
        self.loads_added[best[1]] += 1
        return best[1]

    # Spare inputs leave their ties
    def cut_ties(self):
        self.cut = defaultdict(int)
        self.ties_cut = []
        for spare in self.used:
            for pin in self.input_pins(spare):
                net = self.layout.net_of.get((spare, pin))
                if net and TIE_NET.match(net):
                    self.cut[net] += 1
                    self.ties_cut.append((spare, pin, net))

    # RETIRED LOGIC
    # Gates left with no load once the ends take the new cone keep their
    # place, with their inputs tied low and their outputs open.
    def retire(self):
        removed_pins = defaultdict(set)
        for instance, pin, _ in self.reconnect:
            removed_pins[self.layout.net_of[(instance, pin)]].add((instance, pin))
        for net, instance, pin, _ in self.moved_loads:
            removed_pins[net].add((instance, pin))
        self.retired = []
        queue = list(removed_pins)
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            loads = [p for p in self.layout.nets[net] if p not in removed_pins[net]
                     and p[0] != "PIN" and self.direction(*p) == "input"]
            ports = [p for p in self.layout.nets[net] if p[0] == "PIN"]
            if loads or ports or self.loads_added[net]:
                continue
            seen.add(net)
            driver = self.layout.driver(net, self.direction)
            if driver is None or driver[0] == "PIN":
                continue
            instance = driver[0]
            master = self.layout.components[instance]["master"]
            if REGISTER.match(master) or SPARE.match(instance) or master in self.settings["keep_masters"]:
                continue
            outputs = [pin for pin, d in self.directions[master].items() if d == "output"]
            if any(self.layout.net_of.get((instance, pin)) not in seen | {None} for pin in outputs
                   if self.layout.net_of.get((instance, pin)) != net):
                continue
            point = self.layout.location(instance)
            ties = []
            for pin in self.input_pins(instance):
                source = self.layout.net_of.get((instance, pin))
                if source is None:
                    continue
                removed_pins[source].add((instance, pin))
                ties.append((pin, self.tie(point, 0)))
                queue.append(source)
            self.retired.append((instance, master, [pin for pin in outputs if self.layout.net_of.get((instance, pin))], ties))

    def write_tcl(self, handle):
        handle.write("# Generated by scripts/eco_spares.py from the cone of the fix and the routed top\n")
        handle.write("set eco_spares {\n")
        for spare, pins in sorted(self.connections.items()):
            node = self.used[spare]
            items = " ".join(f"{pin} {{{def_name(net)}}}" for pin, net in sorted(pins.items()))
            handle.write(f"  {{{spare} {{{node}}} {{{items}}}}}\n")
        taken = sorted(net for net in self.new_nets if net in self.layout.nets)
        if taken:
            raise EcoError(f"new nets already in the layout (give this fix its own --prefix): {', '.join(taken[:5])}")
        handle.write("}\nset eco_new_nets {\n")
        for net in sorted(self.new_nets):
            handle.write(f"  {net}\n")
        handle.write("}\nset eco_ends {\n")
        for instance, pin, net in self.reconnect:
            handle.write(f"  {{{{{def_name(instance)}}} {pin} {net}}}\n")
        handle.write("}\nset eco_moved {\n")
        for net, instance, pin, branch in self.moved_loads:
            handle.write(f"  {{{{{def_name(instance)}}} {{{pin}}} {branch}}}\n")
        handle.write("}\nset eco_retired {\n")
        for instance, master, outputs, ties in self.retired:
            items = " ".join(f"{pin} {net}" for pin, net in ties)
            handle.write(f"  {{{{{def_name(instance)}}} {{{' '.join(outputs)}}} {{{items}}}}}\n")
        handle.write("}\nset eco_chain_hops {\n")
        for name, spare, before, _ in self.chain_hops:
            handle.write(f"  {{{spare} {{{def_name(before)}}}}}\n")
        handle.write("}\n")

    def report(self, handle):
        by_cluster = defaultdict(lambda: defaultdict(int))
        for spare in self.used:
            by_cluster[self.cluster_of(spare)][self.layout.components[spare]["master"]] += 1
        handle.write(f"spares used: {len(self.used)} in {len(by_cluster)} clusters\n")
        for number in sorted(by_cluster):
            items = ", ".join(f"{master.replace('sg13g2_', '')} {count}" for master, count in sorted(by_cluster[number].items()))
            handle.write(f"  cluster {number}: {items}\n")
        handle.write(f"spares left out, an output under a net longer than {self.settings['release_length']:g} um: "
                     f"{len(self.shut_in)}\n")
        handle.write(f"ties cut: {len(self.ties_cut)}\n")
        handle.write(f"ends reconnected: {len(self.reconnect)}\n")
        for instance, pin, net in self.reconnect:
            handle.write(f"  {instance}/{pin} <- {net}\n")
        handle.write(f"retired cells: {len(self.retired)}\n")
        for instance, master, outputs, ties in self.retired:
            handle.write(f"  {instance} ({master})\n")
        handle.write("new flops:\n")
        for name, spare, pin, net, distance in self.flop_hookup:
            handle.write(f"  {name} = {spare}: {pin} on {net}, {distance:.0f} um\n")
        for pin, leaf, parent, buffer, net in self.branches:
            handle.write(f"  {pin}: {leaf} is full, {buffer} branches {parent} into {net}\n")
        for name, spare, before, distance in self.chain_hops:
            handle.write(f"  {name} = {spare}: chain ahead of {before}, {distance:.0f} um\n")
        for spare, pin, net, distance, inverter, complement, near in self.inverted:
            handle.write(f"  {spare}/{pin}: {net} {distance:.0f} um away, through {inverter} from {complement} at {near:.0f} um\n")
        handle.write(f"buffers on far loads: {len(self.buffers)}\n")
        for net, buffer, count, length in self.buffers:
            handle.write(f"  {net}: {buffer} drives {count} loads, the farthest {length:.0f} um\n")
        for net, instance, pin, branch in self.moved_loads:
            handle.write(f"  {net}: its load {instance}/{pin} moves onto the buffer\n")
        for net, count in self.unbuffered:
            handle.write(f"  {net}: {count} far loads, no free buffer near its driver\n")
        handle.write("wires to reused nets (um):\n")
        for spare, pin, net, distance in sorted(self.leaf_wires, key=lambda item: -item[3])[:20]:
            handle.write(f"  {spare}/{pin} <- {net}: {distance:.0f}\n")
        handle.write("cells of the cone by spare:\n")
        for name, spare in sorted(self.used_by_node.items(), key=lambda item: item[1]):
            target = self.targets[name]
            distance = self.layout.wire(target, self.layout.location(spare))
            handle.write(f"  {spare:28s} {self.nodes[name]['master'].replace('sg13g2_', ''):12s} {name} "
                         f"({distance:.0f} um from its target)\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cone", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True, help="the ECO's settings")
    parser.add_argument("--spare-settings", required=True, help="the level's spare plan")
    parser.add_argument("--access", required=True, help="the longest net over each spare's outputs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco", help="prefix of the names of new nets and cells, unique to one fix")
    args = parser.parse_args()
    global NAME_PREFIX
    NAME_PREFIX = args.prefix
    try:
        interpreter = read_settings(args.spare_settings, args.settings)
        settings = {"anchors": setting_list(interpreter, "eco_anchors"),
                    "clock_leaf": setting(interpreter, "eco_clock_leaf"),
                    "max_fanout": int(setting(interpreter, "eco_max_fanout")),
                    "keep_masters": set(setting_list(interpreter, "eco_keep_masters")),
                    "local_distance": float(setting(interpreter, "eco_local_distance")),
                    "buffer_distance": float(setting(interpreter, "eco_buffer_distance")),
                    "last_penalty": float(setting(interpreter, "eco_last_penalty")),
                    "release_length": float(setting(interpreter, "eco_release_length")),
                    "long_net": float(setting(interpreter, "eco_long_net")),
                    "buffers": setting_list(interpreter, "eco_buffers"),
                    "buffer_reach": float(setting(interpreter, "eco_buffer_reach")),
                    "repeat_distance": float(setting(interpreter, "eco_repeat_distance")),
                    "leaf_weight": float(setting(interpreter, "eco_leaf_weight")),
                    "stand_in_penalty": float(setting(interpreter, "eco_stand_in_penalty")),
                    "distance": float(setting(interpreter, "spare_distance")),
                    "access": args.access}
        cone = json.load(open(args.cone))
        layout = Layout(read_def(args.def_path), read_lef_sizes(args.lef))
        plan = Plan(layout, read_directions(args.lef), cone, settings)
        plan.reach_setup(settings["distance"])
        plan.assign()
        plan.cut_ties()
        plan.connect()
        plan.hook_flops()
        plan.chain_places()
        plan.localize()
        plan.buffer_far_loads()
        plan.retire()
    except (EcoError, OSError, KeyError, tkinter.TclError) as error:
        print(f"ECO SPARES ERROR: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        plan.write_tcl(handle)
    with open(args.report, "w") as handle:
        plan.report(handle)
    print(open(args.report).read())
    return 0


if __name__ == "__main__":
    sys.exit(main())
