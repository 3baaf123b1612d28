#!/usr/bin/env python3

import argparse
import csv
import json
import math
import os
import re
import sys
from collections import defaultdict

LIFETIME_DERATE = 0.55     # 15 years at 125 C junction
USE_LIMIT = 0.70           # share of the derated limit at peak-load current
ALLOWED = LIFETIME_DERATE * USE_LIMIT
BUCKET = 20.0              # um, spatial index
TOLERANCE = 0.002          # um, solver nodes against drawn shapes
VIA_REACH = 10.0           # um, solver via segment to the drawn via
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class InputError(Exception):
    pass


def number(text, what):
    try:
        value = float(text)
    except ValueError:
        raise InputError("%s: '%s' is not a number" % (what, text))
    if not math.isfinite(value):
        raise InputError("%s: '%s' is not a finite number" % (what, text))
    return value


# TECHNOLOGY LEF
def read_tech_lef(path):
    """Routing and cut layers in order, their DC current limits, and the fixed vias."""
    layers, order, vias = {}, [], {}
    block, item, via_layer = None, None, None
    with open(path) as lef:
        for raw in lef:
            words = raw.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0].upper()
            if block is None:
                if keyword in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) > 1:
                    block = (keyword, words[1])
                    item = {"name": words[1], "type": None, "limit": None, "direction": None, "rects": defaultdict(list)}
                elif keyword in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                    block = (keyword, keyword)
                continue
            if keyword == "END" and len(words) > 1 and words[1] == block[1]:
                if block[0] == "LAYER" and item["type"] in ("ROUTING", "CUT"):
                    layers[item["name"]] = item
                    order.append(item["name"])
                elif block[0] == "VIA":
                    vias[item["name"]] = item
                block = None
            elif block[0] == "LAYER" and keyword == "TYPE":
                item["type"] = words[1]
            elif block[0] == "LAYER" and keyword == "DIRECTION":
                item["direction"] = words[1]
            elif block[0] == "LAYER" and keyword == "DCCURRENTDENSITY" and words[1] == "AVERAGE":
                if words[2] in ("WIDTH", "CUTAREA"):
                    raise InputError("%s: %s has a %s table, which is not read here" % (path, item["name"], words[2]))
                item["limit"] = number(words[2], "%s DCCURRENTDENSITY" % item["name"])
            elif block[0] == "VIA" and keyword == "LAYER":
                via_layer = words[1]
            elif block[0] == "VIA" and keyword == "RECT":
                item["rects"][via_layer].append(tuple(number(word, item["name"]) for word in words[1:5]))
    if not order:
        raise InputError("%s has no routing layers" % path)
    return layers, order, vias


# MACRO LEFS
def read_macro_lefs(paths):
    """Size and supply pin shapes of every macro and cell."""
    macros = {}
    for path in paths:
        macro, pin, layer, supply = None, None, None, False
        with open(path) as lef:
            for raw in lef:
                words = raw.split("#")[0].replace(";", " ; ").split()
                if not words:
                    continue
                keyword = words[0].upper()
                if keyword == "MACRO":
                    macro = {"size": None, "pins": defaultdict(list)}
                    macros[words[1]] = macro
                    name = words[1]
                elif macro is None:
                    continue
                elif keyword == "SIZE" and pin is None:
                    macro["size"] = (number(words[1], name), number(words[3], name))
                elif keyword == "PIN":
                    pin, supply, layer = words[1], False, None
                elif pin and keyword == "USE":
                    supply = words[1] in ("POWER", "GROUND")
                elif pin and keyword == "LAYER":
                    layer = words[1]
                elif pin and supply and keyword == "RECT":
                    macro["pins"][pin].append((layer, tuple(number(word, name) for word in words[1:5])))
                elif pin and supply and keyword == "POLYGON":
                    raise InputError("%s: pin %s of %s is a polygon, which is not read here" % (path, pin, name))
                elif keyword == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif keyword == "OBS":
                    pin = None
                elif keyword == "END" and len(words) > 1 and words[1] == name:
                    macro = None
    return macros


# DEF
TOKEN = re.compile(r'"[^"]*"|\(|\)|[^\s()]+')


def statements(handle, section):
    text = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END " + section):
            return
        text.append(stripped)
        if stripped.endswith(";"):
            yield TOKEN.findall(" ".join(text))
            text = []
    raise InputError("no END %s" % section)


def generated_via(tokens, unit, name):
    """Layers, cut count and metal boxes of a via generated from a rule."""
    def values(key, count):
        if key not in tokens:
            return None
        at = tokens.index(key)
        return [number(word, name) / unit for word in tokens[at + 1:at + 1 + count]]

    if "PATTERN" in tokens:
        raise InputError("via %s has a cut pattern, which is not read here" % name)
    bottom, cut, top = tokens[tokens.index("LAYERS") + 1:tokens.index("LAYERS") + 4]
    cut_w, cut_h = values("CUTSIZE", 2)
    space_x, space_y = values("CUTSPACING", 2)
    enclosure = values("ENCLOSURE", 4)
    rows, columns = (int(value * unit) for value in values("ROWCOL", 2)) if "ROWCOL" in tokens else (1, 1)
    origin = values("ORIGIN", 2) or [0.0, 0.0]
    offset = values("OFFSET", 4) or [0.0, 0.0, 0.0, 0.0]
    half_w = (columns * cut_w + (columns - 1) * space_x) / 2
    half_h = (rows * cut_h + (rows - 1) * space_y) / 2
    boxes = {
        bottom: (-half_w - enclosure[0] + offset[0], -half_h - enclosure[1] + offset[1],
                 half_w + enclosure[0] + offset[0], half_h + enclosure[1] + offset[1]),
        top: (-half_w - enclosure[2] + offset[2], -half_h - enclosure[3] + offset[3],
              half_w + enclosure[2] + offset[2], half_h + enclosure[3] + offset[3]),
    }
    boxes = {layer: (x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1]) for layer, (x0, y0, x1, y1) in boxes.items()}
    return {"bottom": bottom, "cut": cut, "top": top, "cuts": rows * columns, "boxes": boxes}


def fixed_via(rects, name, order):
    """The same, for a via drawn as rectangles."""
    metals = sorted((layer for layer in rects if layer in order), key=order.index)
    if len(metals) != 3:
        raise InputError("via %s does not join two metals through one cut layer" % name)
    bottom, cut, top = metals
    boxes = {}
    for layer in (bottom, top):
        shapes = rects[layer]
        boxes[layer] = (min(r[0] for r in shapes), min(r[1] for r in shapes), max(r[2] for r in shapes), max(r[3] for r in shapes))
    return {"bottom": bottom, "cut": cut, "top": top, "cuts": len(rects[cut]), "boxes": boxes}


def orient(box, orientation, size, at):
    """A macro's box placed at a DEF location and orientation."""
    width, height = size
    x0, y0, x1, y1 = box
    flips = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y), "FS": lambda x, y: (x, height - y),
        "W": lambda x, y: (height - y, x), "E": lambda x, y: (y, width - x),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (height - y, width - x),
    }
    if orientation not in flips:
        raise InputError("unknown orientation %s" % orientation)
    corners = [flips[orientation](x, y) for x, y in ((x0, y0), (x1, y1))]
    xs, ys = [c[0] for c in corners], [c[1] for c in corners]
    return (at[0] + min(xs), at[1] + min(ys), at[0] + max(xs), at[1] + max(ys))


def read_def(path, nets, order, lef_vias, macros):
    """Wires, vias and macro pin shapes of the supply nets."""
    unit, vias, placed = None, {}, {}
    wires = {net: [] for net in nets}
    via_places = {net: [] for net in nets}
    members = {net: [] for net in nets}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                unit = float(words[3])
            elif words[0] == "VIAS":
                for tokens in statements(handle, "VIAS"):
                    if tokens[0] != "-":
                        continue
                    name = tokens[1]
                    if "VIARULE" in tokens:
                        vias[name] = generated_via(tokens, unit, name)
                    else:
                        rects = defaultdict(list)
                        for i, token in enumerate(tokens):
                            if token == "RECT":
                                values = [number(tokens[i + k], name) / unit for k in (3, 4, 7, 8)]
                                rects[tokens[i + 1]].append(tuple(values))
                        vias[name] = fixed_via(rects, name, order)
            elif words[0] == "PINS":
                for tokens in statements(handle, "PINS"):
                    if "NET" in tokens and tokens[tokens.index("NET") + 1] in nets:
                        read_pin(tokens, unit, wires[tokens[tokens.index("NET") + 1]])
            elif words[0] == "COMPONENTS":
                for tokens in statements(handle, "COMPONENTS"):
                    if tokens[0] == "-" and tokens[2] in macros:
                        for i, token in enumerate(tokens):
                            if token in ("PLACED", "FIXED", "COVER"):
                                at = (number(tokens[i + 2], tokens[1]) / unit, number(tokens[i + 3], tokens[1]) / unit)
                                placed[tokens[1]] = (tokens[2], at, tokens[i + 5])
            elif words[0] == "SPECIALNETS":
                for tokens in statements(handle, "SPECIALNETS"):
                    if tokens[0] != "-" or tokens[1] not in nets:
                        continue
                    net = tokens[1]
                    read_special(net, tokens, unit, wires[net], via_places[net], members[net])
    if unit is None:
        raise InputError("%s has no UNITS" % path)
    for net in nets:
        if not wires[net]:
            raise InputError("%s: the net %s has no special wires" % (path, net))

    # Supply pins of macros and cells on each net
    pins = {net: [] for net in nets}
    for net in nets:
        everywhere = {pin for inst, pin in members[net] if inst == "*"}
        named = {(inst, pin) for inst, pin in members[net] if inst != "*"}
        for name, (master, at, orientation) in placed.items():
            for pin, shapes in macros[master]["pins"].items():
                if pin in everywhere or (name, pin) in named:
                    for layer, box in shapes:
                        pins[net].append((layer, orient(box, orientation, macros[master]["size"], at), "pin of " + name))
    for net in nets:
        for name, at in via_places[net]:
            if name not in vias and name not in lef_vias:
                raise InputError("via %s is defined neither in the DEF nor in the LEF" % name)
    return wires, via_places, pins, vias


PIN_ORIENTS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FW": lambda x, y: (y, x), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (-y, -x),
}


def read_pin(tokens, unit, wires):
    """Shapes of a block pin, each given around the location that follows it."""
    pending = []
    for i, token in enumerate(tokens):
        if token == "LAYER":
            at = tokens.index("(", i)
            pending.append((tokens[i + 1], [number(tokens[at + k], tokens[1]) / unit for k in (1, 2, 5, 6)]))
        elif token == "POLYGON":
            raise InputError("pin %s: polygons are not read here" % tokens[1])
        elif token in ("PLACED", "FIXED", "COVER") and pending:
            x, y = number(tokens[i + 2], tokens[1]) / unit, number(tokens[i + 3], tokens[1]) / unit
            turn = PIN_ORIENTS[tokens[i + 5]]
            for layer, (x0, y0, x1, y1) in pending:
                corners = [turn(px, py) for px, py in ((x0, y0), (x1, y1))]
                xs, ys = [c[0] for c in corners], [c[1] for c in corners]
                wires.append((layer, (x + min(xs), y + min(ys), x + max(xs), y + max(ys)), "block pin"))
            pending = []


KIND_NAMES = {"rail": "rails", "strap": "straps", "ring": "rings", "patch": "via patches", "wire": "wires",
              "pin": "macro and cell pins", "block pin": "block pins", "via": "vias"}
SHAPE_KINDS = {"FOLLOWPIN": "rail", "STRIPE": "strap", "RING": "ring", "DRCFILL": "patch", "COREWIRE": "wire"}


def read_special(net, tokens, unit, wires, via_places, members):
    i = 2
    while i < len(tokens) and tokens[i] == "(":
        members.append((tokens[i + 1], tokens[i + 2]))
        i += 4
    layer, width, last, kind = None, None, None, "wire"
    while i < len(tokens):
        token = tokens[i]
        if token in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
            if token == "SHIELD":
                i += 1
            layer, width, last, kind = tokens[i + 1], number(tokens[i + 2], net) / unit, None, "wire"
            i += 3
        elif token == "(":
            close = tokens.index(")", i)
            values = tokens[i + 1:close]
            x = last[0] if values[0] == "*" else number(values[0], net) / unit
            y = last[1] if values[1] == "*" else number(values[1], net) / unit
            if last is not None:
                if x != last[0] and y != last[1]:
                    raise InputError("net %s: a diagonal wire at (%g, %g)" % (net, x, y))
                half = width / 2
                box = (min(x, last[0]), min(y, last[1]), max(x, last[0]), max(y, last[1]))
                if box[1] == box[3]:
                    box = (box[0], box[1] - half, box[2], box[3] + half)
                else:
                    box = (box[0] - half, box[1], box[2] + half, box[3])
                wires.append((layer, box, kind))
            last = (x, y)
            i = close + 1
        elif token == "RECT":
            values = [number(tokens[i + k], net) / unit for k in (3, 4, 7, 8)]
            wires.append((tokens[i + 1], tuple(values), kind))
            i += 10
        elif token == "POLYGON":
            raise InputError("net %s: polygons are not read here" % net)
        elif token == "SHAPE":
            kind = SHAPE_KINDS.get(tokens[i + 1], "wire")
            i += 2
        elif token == "MASK" or token == "STYLE":
            i += 2
        elif token in ("+", "USE", "POWER", "GROUND", "SIGNAL", "SOURCE", "DIST", "NETLIST", "USER", "TIMING"):
            i += 1
        elif token == "DO":
            raise InputError("net %s: via arrays are not read here" % net)
        elif token == ";":
            break
        elif last is not None and re.match(r"[A-Za-z_]", token):
            via_places.append((token, last))
            i += 1
        else:
            raise InputError("net %s: unexpected '%s' in its wiring" % (net, token))


# SPATIAL INDEX
class Index:
    def __init__(self):
        self.cells = defaultdict(list)

    def add(self, layer, box, item):
        for gx in range(math.floor(box[0] / BUCKET), math.floor(box[2] / BUCKET) + 1):
            for gy in range(math.floor(box[1] / BUCKET), math.floor(box[3] / BUCKET) + 1):
                self.cells[(layer, gx, gy)].append((box, item))

    def around(self, layer, x, y):
        return self.cells.get((layer, math.floor(x / BUCKET), math.floor(y / BUCKET)), [])

    def over(self, layer, box):
        seen = set()
        for gx in range(math.floor(box[0] / BUCKET), math.floor(box[2] / BUCKET) + 1):
            for gy in range(math.floor(box[1] / BUCKET), math.floor(box[3] / BUCKET) + 1):
                for entry in self.cells.get((layer, gx, gy), []):
                    if id(entry) not in seen:
                        seen.add(id(entry))
                        yield entry


# CURRENT FILE
def read_currents(path):
    with open(path) as handle:
        rows = csv.reader(handle)
        header = [cell.strip() for cell in next(rows, [])]
        if header != CURRENT_HEADER:
            raise InputError("%s: unexpected header %s" % (path, ",".join(header)))
        segments = []
        for line, row in enumerate(rows, 2):
            if len(row) != 7:
                raise InputError("%s line %d: %d fields, 7 expected" % (path, line, len(row)))
            where = "%s line %d" % (path, line)
            first = (row[0], number(row[1], where), number(row[2], where))
            second = (row[3], number(row[4], where), number(row[5], where))
            segments.append((first, second, abs(number(row[6], where))))
    if not segments:
        raise InputError("%s has no segments" % path)
    return segments


def clip(box, start, end):
    """The part of a segment, as fractions of its length, that lies inside a box grown by TOLERANCE."""
    low, high = 0.0, 1.0
    for axis in (0, 1):
        step = end[axis] - start[axis]
        lower, upper = box[axis] - TOLERANCE, box[axis + 2] + TOLERANCE
        if abs(step) < 1e-12:
            if not lower <= start[axis] <= upper:
                return None
            continue
        first, last = sorted(((lower - start[axis]) / step, (upper - start[axis]) / step))
        low, high = max(low, first), min(high, last)
        if low > high:
            return None
    return low, high


def rank(piece):
    """Widest first; between equals, a wire names the place better than a pin, and a pin better than a via."""
    width, kind = piece
    return width, 0 if kind == "via" else 1 if kind.startswith("pin of") else 2


def narrowest(shapes, layer, start, end, along_x):
    """The narrowest width, and the kind of shape that gives it, that the drawn shapes give along a segment,
    or None where they leave a part of it bare. Width is taken across the direction of the current."""
    across = 1 if along_x else 0
    length = math.hypot(end[0] - start[0], end[1] - start[1])
    box = (min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))
    pieces = []
    for shape, kind in shapes.over(layer, box):
        inside = clip(shape, start, end)
        if inside is not None:
            pieces.append((inside[0], inside[1], shape[across + 2] - shape[across], kind))
    if not pieces:
        return None
    if length <= TOLERANCE:
        return max(((width, kind) for first, last, width, kind in pieces), key=rank)
    step = TOLERANCE / length
    cuts = sorted({0.0, 1.0} | {value for first, last, width, kind in pieces for value in (first, last) if 0.0 < value < 1.0})
    found = None
    for left, right in zip(cuts, cuts[1:]):
        if right - left <= step:
            continue
        covering = [(width, kind) for first, last, width, kind in pieces if first <= left + step and last >= right - step]
        if not covering:
            return None
        widest = max(covering, key=rank)
        found = widest if found is None or widest[0] < found[0] else found
    if found is None:
        # Every stretch between cuts is shorter than the tolerance
        covering = [(width, kind) for first, last, width, kind in pieces if first <= step and last >= 1.0 - step]
        found = max(covering, key=rank) if covering else None
    return found


def gap(point, box):
    return math.hypot(max(box[0] - point[0], 0, point[0] - box[2]), max(box[1] - point[1], 0, point[1] - box[3]))


def densities(net, segments, wires, pins, via_places, vias, lef_vias, layers, order):
    """Worst current density of each layer, as (value, where), and the count of segments on each kind of shape."""
    shapes = Index()
    for layer, box, kind in wires + pins:
        shapes.add(layer, box, kind)
    via_index = Index()
    placed_vias = []
    for name, (x, y) in via_places:
        via = vias.get(name) or fixed_via(lef_vias[name]["rects"], name, order)
        boxes = [(x + b[0], y + b[1], x + b[2], y + b[3]) for b in via["boxes"].values()]
        for layer, box in zip(via["boxes"], boxes):
            shapes.add(layer, box, "via")
        outline = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        record = {"via": via, "at": (x, y), "outline": outline, "segments": []}
        placed_vias.append(record)
        reach = (outline[0] - VIA_REACH, outline[1] - VIA_REACH, outline[2] + VIA_REACH, outline[3] + VIA_REACH)
        via_index.add((via["bottom"], via["top"]), reach, record)

    worst = {}

    def note(layer, value, where):
        if layer not in worst or value > worst[layer][0]:
            worst[layer] = (value, where)

    unmatched, kinds = [], defaultdict(int)
    for (layer0, x0, y0), (layer1, x1, y1), current in segments:
        middle = ((x0 + x1) / 2, (y0 + y1) / 2)
        if layer0 not in layers or layer1 not in layers:
            unmatched.append("%s (%.3f, %.3f) to %s (%.3f, %.3f)" % (layer0, x0, y0, layer1, x1, y1))
        elif layer0 == layer1:
            # The solver slices a layer's metal along its routing direction and
            # links the nodes in that order. Where a cell's supply pin joins a
            # rail, a node can sit in the pin's finger, so the link runs diagonally
            # but still carries rail current along the rail.
            direction = layers[layer0]["direction"]
            along_x = direction == "HORIZONTAL" if direction else abs(x1 - x0) >= abs(y1 - y0)
            if abs(x1 - x0 if along_x else y1 - y0) <= TOLERANCE:
                along_x = not along_x
            found = narrowest(shapes, layer0, (x0, y0), (x1, y1), along_x)
            if found is None:
                unmatched.append("%s (%.3f, %.3f) to (%.3f, %.3f)" % (layer0, x0, y0, x1, y1))
                continue
            width, kind = found
            kinds["pin" if kind.startswith("pin of") else kind] += 1
            note(layer0, 1e3 * current / width, "(%.2f, %.2f), %s %.3g um wide" % (middle + (kind, width)))
        else:
            # The solver puts a via's nodes on the centre lines of the wires
            # that it joins, so they may lie outside the via's own metal.
            # Each via segment goes to the nearest drawn via between its layers.
            low, high = sorted((layer0, layer1), key=order.index)
            found, distance = None, VIA_REACH
            for box, record in via_index.around((low, high), *middle):
                away = gap(middle, record["outline"])
                if away <= distance:
                    found, distance = record, away
            if found is None:
                unmatched.append("%s to %s at (%.3f, %.3f)" % (layer0, layer1, x0, y0))
                continue
            found["segments"].append((current, middle))
            kinds["via"] += 1
    if unmatched:
        raise InputError("%s: %d segment%s on no drawn wire, via or pin, such as %s"
                         % (net, len(unmatched), " lies" if len(unmatched) == 1 else "s lie", unmatched[0]))

    # The solver splits a via array into several resistors, each standing
    # for an equal share of the cuts.
    for record in placed_vias:
        via = record["via"]
        if not record["segments"]:
            continue
        current, (x, y) = max(record["segments"])
        share = via["cuts"] / len(record["segments"])
        count = "%d cut%s" % (via["cuts"], "" if via["cuts"] == 1 else "s")
        note(via["cut"], 1e3 * current / share, "(%.2f, %.2f), via of %s" % (x, y, count))
    return worst, kinds


# REPORT
def figure(report, check, name):
    value = report.get("checks", {}).get(check, {}).get("figures", {}).get(name, report.get("figures", {}).get(name))
    if isinstance(value, dict):
        value = value.get("value")
    return value


def power_corner(report):
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        found = re.search(r"\bcorner (\S+)", item.get("text", "")) if item.get("name") == "total" else None
        if found:
            return found.group(1).rstrip(",")
    return None


def pin_current(box, layer, segments):
    """Current that the solver feeds in at a pin: the segments that meet at its node nearest the pin's centre."""
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    nodes = {node for segment in segments for node in segment[:2] if node[0] == layer}
    if not nodes:
        return 0.0
    source = min(nodes, key=lambda node: (node[1] - centre[0]) ** 2 + (node[2] - centre[1]) ** 2)
    return sum(current for first, second, current in segments if source in (first, second))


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
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--ir", required=True, help="folder with NET.current.csv of the sign-off IR run")
    parser.add_argument("--report", required=True, help="the sign-off run's report.json, for the power")
    parser.add_argument("--tech-lef", nargs="+", required=True, help="the LEF that the layout uses first; others must agree")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs of the macros")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--pin-currents", action="store_true", help="list the current through each supply pin")
    args = parser.parse_args()

    currents = [os.path.join(args.ir, "%s.current.csv" % net) for net in args.nets]
    missing = [path for path in [args.def_file, args.report] + args.tech_lef + args.lef + currents if not os.path.isfile(path)]
    for path in missing:
        print("FAIL  missing input %s" % path)
    if missing:
        return 1

    try:
        layers, order, lef_vias = read_tech_lef(args.tech_lef[0])
        for other in args.tech_lef[1:]:
            other_layers = read_tech_lef(other)[0]
            for name, layer in layers.items():
                if name in other_layers and other_layers[name]["limit"] != layer["limit"]:
                    raise InputError("%s and %s give %s different current limits" % (args.tech_lef[0], other, name))
        with open(args.report) as handle:
            report = json.load(handle)
        power_mw = figure(report, "power", "power_mw")
        window_ns = figure(report, "power", "workload_ns")
        if not isinstance(power_mw, (int, float)) or not isinstance(window_ns, (int, float)):
            raise InputError("%s gives no power_mw and workload_ns" % args.report)
        corner = power_corner(report)
        if corner is None:
            raise InputError("%s names no corner for its power" % args.report)
        macros = read_macro_lefs(args.lef)
        wires, via_places, pins, vias = read_def(args.def_file, args.nets, order, lef_vias, macros)
        rows, failures, attributed, sources, pin_rows = [], [], [], set(), []
        for net, path in zip(args.nets, currents):
            segments = read_currents(path)
            worst, kinds = densities(net, segments, wires[net], pins[net], via_places[net], vias, lef_vias, layers, order)
            attributed.append("%s %s segments: %s" % (net, "{:,}".format(len(segments)), ", ".join(
                "%s on %s" % ("{:,}".format(kinds[kind]), KIND_NAMES.get(kind, kind + "s")) for kind in sorted(kinds, key=kinds.get, reverse=True))))
            sources |= {layer for layer, box, kind in wires[net] if kind == "block pin"}
            for layer, box, kind in wires[net]:
                if kind == "block pin":
                    pin_rows.append([net, layer, "(%.2f, %.2f)" % ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2),
                                     "%.2f x %.2f" % (box[2] - box[0], box[3] - box[1]), "%.2f" % (1e3 * pin_current(box, layer, segments))])
            for layer in order:
                if layer not in worst:
                    if layers[layer]["limit"] is not None:
                        rows.append([net, layer, "no supply shape", "", "%.3g" % layers[layer]["limit"], "", "", "n/a"])
                    continue
                limit = layers[layer]["limit"]
                if limit is None:
                    raise InputError("%s has no DCCURRENTDENSITY" % layer)
                value, where = worst[layer]
                allowed = ALLOWED * limit
                share = 100 * value / allowed
                ok = value <= allowed
                if not ok:
                    failures.append("%s %s" % (net, layer))
                unit = "mA/cut" if layers[layer]["type"] == "CUT" else "mA/um"
                rows.append([net, layer, "%.3g %s" % (value, unit), where, "%.3g" % limit, "%.1f %%" % (100 * value / limit),
                             "%.1f %%" % share, "ok" if ok else "FAIL"])
    except (InputError, OSError, json.JSONDecodeError, KeyError, StopIteration) as error:
        print("FAIL  %s" % error)
        return 1

    title = "Supply current density of %s at %s" % (args.level, corner)
    print(title)
    print("-" * len(title))
    print()
    print("Currents of the sign-off IR run at %.4g mW, the power at the %s corner over its %.4g ns workload window." % (power_mw, corner, window_ns))
    print("Limits are the technology LEF's DC average limits, allowed at %.0f %% of %.0f %% (%.1f %%). A cut layer's" % (100 * USE_LIMIT, 100 * LIFETIME_DERATE, 100 * ALLOWED))
    print("limit is read as mA per cut, and each via's current is shared evenly among its cuts.")
    if sources:
        print("The run holds each net ideal over its block pins (%s), so no current is modelled along them." % ", ".join(sorted(sources, key=order.index)))
    print()
    print(rst_table(["net", "layer", "worst density", "at (um)", "LEF limit", "of LEF limit", "of allowance", "result"], rows))
    print()
    if args.pin_currents and pin_rows:
        print("Current through each supply pin, summed over the segments that meet at its source node:")
        print()
        print(rst_table(["net", "layer", "centre (um)", "size (um)", "current (mA)"], pin_rows))
        print()
    print("Every segment of the run lies on a drawn shape of its net:")
    print()
    for line in attributed:
        print("- %s" % line)
    print()
    if failures:
        print("FAIL  over %.1f %% of the LEF limit: %s" % (100 * ALLOWED, ", ".join(failures)))
        return 1
    print("ok    every supply wire and via of %s under %.1f %% of the LEF limit" % (args.level, 100 * ALLOWED))
    return 0


if __name__ == "__main__":
    sys.exit(main())
