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
SRAM = re.compile(r"^RM_IHPSG13_")
REGISTER = re.compile(r"^sg13g2_s?dfr")
HOLD_CELL = re.compile(r"^sg13g2_(buf|dlygate)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

# Cells of the cone that a spare of another strength can stand for
STAND_INS = {
    "sg13g2_dfrbpq_1": ["sg13g2_sdfrbpq_1"],
    "sg13g2_sdfrbpq_1": ["sg13g2_sdfrbpq_1"],
    "sg13g2_inv_1": ["sg13g2_inv_1", "sg13g2_inv_4"],
    "sg13g2_buf_1": ["sg13g2_buf_1", "sg13g2_buf_4"],
}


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
        for name, component in layout.components.items():
            match = SPARE.match(name)
            if match and not TIE_NET.match(name) and component["master"] not in ("sg13g2_tielo", "sg13g2_tiehi"):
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
            self.nodes[name] = {"master": cell["master"], "pins": cell["pins"], "flop": False}
        for name, flop in self.cone["registers"].items():
            self.nodes[name] = {"master": flop["master"], "pins": flop["pins"], "flop": True}
        self.ends = {}
        for end in self.cone["ends"]:
            instance, pin = self.data_entry(plain(end["register"]), end["pin"])
            self.ends[(instance, pin)] = end["net"]
        self.net_users = defaultdict(list)      # new net name -> [(node or end, pin)]
        for name, node in self.nodes.items():
            for pin, reference in node["pins"].items():
                if reference["kind"] == "new":
                    self.net_users[reference["name"]].append((name, pin))
        for (instance, pin), reference in self.ends.items():
            if reference["kind"] != "new":
                raise EcoError(f"the end {instance}/{pin} takes an existing net: nothing to build")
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
        kind = re.sub(r"_\d+$", "", master)
        return sum(1 for spare in self.clusters[cluster] if spare not in self.used
                   and re.sub(r"_\d+$", "", self.layout.components[spare]["master"]) == kind)

    def best_spare(self, name):
        target = self.targets[name]
        best = None
        for _, free in self.candidates(self.nodes[name]["master"]):
            for spare in free:
                distance = self.layout.wire(target, self.layout.location(spare))
                if self.kind_left(self.cluster_of(spare), self.layout.components[spare]["master"]) <= 1:
                    distance += self.settings["last_penalty"]
                if best is None or distance < best[0]:
                    best = (distance, spare)
            if best is not None:
                break
        if best is None:
            raise EcoError(f"no free spare for {name} ({self.nodes[name]['master']})")
        return best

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
                distance, spare = self.best_spare(name)
                rank = (not self.nodes[name]["flop"], distance)
                if choice is None or rank < choice[0]:
                    choice = (rank, name, spare)
            _, name, spare = choice
            self.used_by_node[name] = spare
            self.used[spare] = name
            self.relax(10)

    # NETS
    def nearest_net(self, reference, point, pin_room=None):
        best = None
        for net in reference["nets"]:
            net = plain(net)
            if net not in self.layout.nets:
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
                    found = self.nearest_net(reference, point, fanout)
                    if found is None:
                        raise EcoError(f"no net for {name}/{pin} among {reference['nets'][:3]} with room")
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
            local = f"eco_local_{len(self.inverted)}"
            self.new_nets.add(local)
            self.take(inverter, f"eco_local_inverter_{len(self.inverted)}")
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
                if spare in self.used or spare in self.shut_in:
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
            if not far:
                continue
            buffer = self.free_spare("sg13g2_buf_4", source, self.settings["buffers"], self.settings["buffer_reach"])
            if buffer is None or self.layout.wire(source, self.layout.location(buffer)) > self.settings["buffer_reach"]:
                self.unbuffered.append((net, len(far)))
                continue
            branch = f"eco_branch_{len(self.buffers)}"
            self.new_nets.add(branch)
            self.take(buffer, f"eco_buffer_{len(self.buffers)}")
            self.connections[buffer] = {"A": net, "X": branch}
            for spare, pin in far:
                if spare in self.connections:
                    self.connections[spare][pin] = branch
                else:
                    self.reconnect = [(i, p, branch if (i, p) == (spare, pin) else n) for i, p, n in self.reconnect]
            length = max(self.layout.wire(self.layout.location(buffer), self.layout.location(spare)) for spare, _ in far)
            self.buffers.append((net, buffer, len(far), length))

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
        net = f"eco_{pin.lower()}_branch_{len(self.branches)}"
        self.take(buffer, f"eco_{pin.lower()}_buffer_{len(self.branches)}")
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
        handle.write("}\nset eco_new_nets {\n")
        for net in sorted(self.new_nets):
            handle.write(f"  {net}\n")
        handle.write("}\nset eco_ends {\n")
        for instance, pin, net in self.reconnect:
            handle.write(f"  {{{{{def_name(instance)}}} {pin} {net}}}\n")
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
    parser.add_argument("--access", required=True, help="the longest net over each spare's outputs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        interpreter = read_settings(args.settings)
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
                    "access": args.access}
        cone = json.load(open(args.cone))
        layout = Layout(read_def(args.def_path), read_lef_sizes(args.lef))
        plan = Plan(layout, read_directions(args.lef), cone, settings)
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
