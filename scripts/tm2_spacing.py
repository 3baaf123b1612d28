#!/usr/bin/env python3

import argparse
import os
import re
import sys

import klayout.db as db

LAYER = "TopMetal2"
GDS_LAYER = (134, 0)       # TopMetal2 drawing
WIDE = 5.0                 # um, a line wider than this
RUN = 50.0                 # um, side by side for longer than this
SPACING = 5.0              # um, at least this apart (TM2.bR)
NEAR = 50.0                # um, widest gap reported as the closest pair

TOKEN = re.compile(r'"[^"]*"|\(|\)|[^\s()]+')

# DEF pin orientations as (x, y) -> (x', y')
PIN_ORIENTS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FW": lambda x, y: (y, x), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (-y, -x),
}


class InputError(Exception):
    pass


# DEF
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


def via_boxes(tokens, unit):
    """TopMetal2 boxes of a DEF via, around its origin."""
    def values(key, count):
        at = tokens.index(key)
        return [int(word) for word in tokens[at + 1:at + 1 + count]]

    boxes = []
    if "VIARULE" in tokens:
        bottom, cut, top = tokens[tokens.index("LAYERS") + 1:tokens.index("LAYERS") + 4]
        if LAYER not in (bottom, top):
            return boxes
        cut_w, cut_h = values("CUTSIZE", 2)
        space_x, space_y = values("CUTSPACING", 2)
        enclosure = values("ENCLOSURE", 4)
        rows, columns = values("ROWCOL", 2) if "ROWCOL" in tokens else (1, 1)
        origin = values("ORIGIN", 2) if "ORIGIN" in tokens else (0, 0)
        offset = values("OFFSET", 4) if "OFFSET" in tokens else (0, 0, 0, 0)
        side = 0 if bottom == LAYER else 2
        half_w = (columns * cut_w + (columns - 1) * space_x) / 2 + enclosure[side]
        half_h = (rows * cut_h + (rows - 1) * space_y) / 2 + enclosure[side + 1]
        x, y = origin[0] + offset[side], origin[1] + offset[side + 1]
        boxes.append((x - half_w, y - half_h, x + half_w, y + half_h))
    else:
        for i, token in enumerate(tokens):
            if token == "RECT" and tokens[i + 1] == LAYER:
                boxes.append(tuple(int(tokens[i + k]) for k in (3, 4, 7, 8)))
    return boxes


def lef_via_boxes(paths):
    """TopMetal2 boxes of the fixed vias in the LEFs, in um."""
    vias, name, layer = {}, None, None
    for path in paths:
        with open(path) as lef:
            for raw in lef:
                words = raw.split("#")[0].replace(";", " ; ").split()
                if not words:
                    continue
                keyword = words[0].upper()
                if keyword == "VIA" and len(words) > 1 and name is None:
                    name, layer = words[1], None
                    vias[name] = []
                elif name and keyword == "LAYER":
                    layer = words[1]
                elif name and keyword == "RECT" and layer == LAYER:
                    vias[name].append(tuple(float(word) for word in words[1:5]))
                elif name and keyword == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return vias


def wiring(tokens, unit, special, shapes, vias, lef_vias, name):
    """TopMetal2 shapes of one net's wiring."""
    layer, width, last = None, 0, None
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
            layer, last = tokens[i + 1], None
            i += 2
            if special and i < len(tokens) and re.fullmatch(r"-?\d+", tokens[i]):
                width = int(tokens[i])
                i += 1
        elif token == "(" and layer is not None:
            close = tokens.index(")", i)
            values = tokens[i + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and layer == LAYER:
                if not special:
                    raise InputError("net %s: a signal wire on %s" % (name, LAYER))
                half = width // 2
                x0, x1 = sorted((x, last[0]))
                y0, y1 = sorted((y, last[1]))
                if y0 == y1:
                    shapes.append(db.Box(x0, y0 - half, x1, y1 + half))
                elif x0 == x1:
                    shapes.append(db.Box(x0 - half, y0, x1 + half, y1))
                else:
                    raise InputError("net %s: a diagonal wire" % name)
            last = (x, y)
            i = close + 1
        elif token == "+":
            if tokens[i + 1] in ("SHAPE", "MASK", "STYLE"):
                i += 3
            else:
                layer, last = None, None
                i += 1
        elif token == "RECT":
            if special:
                x0, y0, x1, y1 = (int(tokens[i + k]) for k in (3, 4, 7, 8))
                if tokens[i + 1] == LAYER:
                    shapes.append(db.Box(x0, y0, x1, y1))
                i += 10
            else:
                x0, y0, x1, y1 = (int(tokens[i + k]) for k in (2, 3, 4, 5))
                if layer == LAYER and last is not None:
                    shapes.append(db.Box(last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1))
                i += 7
        elif token == "POLYGON":
            raise InputError("net %s: polygons are not read here" % name)
        elif token == ";":
            break
        elif layer is not None and last is not None and re.match(r"[A-Za-z_]", token) and token not in ("MASK", "TAPER", "TAPERRULE", "VIRTUAL"):
            if token in vias:
                boxes = vias[token]
            elif token in lef_vias:
                boxes = [tuple(round(value * unit) for value in box) for box in lef_vias[token]]
            else:
                raise InputError("net %s: via %s is defined neither in the DEF nor in the LEF" % (name, token))
            for x0, y0, x1, y1 in boxes:
                shapes.append(db.Box(round(last[0] + x0), round(last[1] + y0), round(last[0] + x1), round(last[1] + y1)))
            i += 1
            if i < len(tokens) and re.fullmatch(r"F?[NSEW]", tokens[i]):
                i += 1
        elif token in ("MASK", "TAPERRULE"):
            i += 2
        else:
            i += 1
    return shapes


def read_def(path, lef_vias):
    """TopMetal2 boxes of special nets, nets and pins, in DEF units."""
    unit, vias, shapes = None, {}, []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                unit = float(words[3])
            elif words[0] == "VIAS":
                for tokens in statements(handle, "VIAS"):
                    if tokens[0] == "-":
                        vias[tokens[1]] = via_boxes(tokens, unit)
            elif words[0] in ("SPECIALNETS", "NETS"):
                section = words[0]
                for tokens in statements(handle, section):
                    if tokens[0] == "-":
                        wiring(tokens, unit, section == "SPECIALNETS", shapes, vias, lef_vias, tokens[1])
            elif words[0] == "PINS":
                for tokens in statements(handle, "PINS"):
                    pending = []
                    for i, token in enumerate(tokens):
                        if token == "LAYER":
                            at = tokens.index("(", i)
                            pending.append((tokens[i + 1], [int(tokens[at + k]) for k in (1, 2, 5, 6)]))
                        elif token in ("PLACED", "FIXED", "COVER") and pending:
                            x, y, orientation = int(tokens[i + 2]), int(tokens[i + 3]), tokens[i + 5]
                            for layer, (x0, y0, x1, y1) in pending:
                                if layer != LAYER:
                                    continue
                                corners = [PIN_ORIENTS[orientation](px, py) for px, py in ((x0, y0), (x1, y1))]
                                xs, ys = [c[0] for c in corners], [c[1] for c in corners]
                                shapes.append(db.Box(x + min(xs), y + min(ys), x + max(xs), y + max(ys)))
                            pending = []
    if unit is None:
        raise InputError("%s has no UNITS" % path)
    return unit, shapes


def read_gds(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise InputError("%s has %d top cells" % (path, len(tops)))
    index = layout.find_layer(*GDS_LAYER)
    region = db.Region()
    if index is not None:
        # Copied, since a region on a layout's shapes lives no longer than the layout
        for polygon in db.Region(tops[0].begin_shapes_rec(index)).each():
            region.insert(polygon)
    return round(1.0 / layout.dbu), region


# CHECK
def describe(pair, unit):
    """Gap, parallel run and centre of an edge pair, in um."""
    first, second = pair.first, pair.second
    if first.dy() == 0:
        low = max(min(first.p1.x, first.p2.x), min(second.p1.x, second.p2.x))
        high = min(max(first.p1.x, first.p2.x), max(second.p1.x, second.p2.x))
    else:
        low = max(min(first.p1.y, first.p2.y), min(second.p1.y, second.p2.y))
        high = min(max(first.p1.y, first.p2.y), max(second.p1.y, second.p2.y))
    centre = pair.bbox().center()
    return pair.distance() / unit, (high - low) / unit, (centre.x / unit, centre.y / unit)


def check(region, unit, count=1):
    """Stretches where a wide line runs closer than SPACING to another for over RUN, as (gap, run, centre) in um,
    and the count closest pairs of edges over RUN with a wide line on one side, up to NEAR apart."""
    region = region.merged()
    half = round(WIDE * unit / 2)
    wide = region.sized(-half).sized(half) & region

    # Polygon hulls run clockwise, so the metal lies right of each edge.
    def on_wide(edge):
        step_x = (edge.p2.x > edge.p1.x) - (edge.p2.x < edge.p1.x)
        step_y = (edge.p2.y > edge.p1.y) - (edge.p2.y < edge.p1.y)
        x = (edge.p1.x + edge.p2.x) // 2 + 2 * step_y
        y = (edge.p1.y + edge.p2.y) // 2 - 2 * step_x
        return not (wide & db.Region(db.Box(x - 1, y - 1, x + 1, y + 1))).is_empty()

    def pairs(distance, run):
        found = region.space_check(round(distance * unit), False, db.Metrics.Euclidian, None, run, None)
        return [pair for pair in found.each() if on_wide(pair.first) or on_wide(pair.second)]

    # A via pad or a jog splits an edge, so the gaps of all close pairs are
    # joined before the run is measured.
    close = pairs(SPACING, None)
    gaps = db.Region()
    for pair in close:
        gaps.insert(pair.polygon(0))
    stretches = []
    for gap in gaps.merged().each():
        box = gap.bbox()
        inside = [pair.distance() for pair in close if box.contains(pair.bbox().center())]
        narrowest = min(inside) if inside else min(box.width(), box.height())
        run = (gap.perimeter() - 2 * narrowest) / 2
        if run > RUN * unit:
            stretches.append((narrowest / unit, run / unit, (box.center().x / unit, box.center().y / unit)))

    near = [describe(pair, unit) for pair in pairs(NEAR, round(RUN * unit) + 1)]
    return wide, sorted(stretches), sorted(near)[:count]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_files", nargs="*", default=[])
    parser.add_argument("--gds", nargs="*", default=[])
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs with the fixed vias that the DEFs use")
    parser.add_argument("--allow-none", action="store_true", help="pass a layout that has no TopMetal2 at all")
    parser.add_argument("--pairs", type=int, default=1, help="closest wide pairs to list")
    args = parser.parse_args()

    inputs = [(path, "def") for path in args.def_files] + [(path, "gds") for path in args.gds]
    if not inputs:
        print("FAIL  no layout given")
        return 1
    failures = 0
    lef_vias = {}
    for path in args.lef:
        if not os.path.isfile(path):
            print("FAIL  missing input %s" % path)
            return 1
    try:
        lef_vias = lef_via_boxes(args.lef)
    except (ValueError, IndexError) as error:
        print("FAIL  %s" % error)
        return 1

    for path, kind in inputs:
        if not os.path.isfile(path):
            print("FAIL  missing input %s" % path)
            failures += 1
            continue
        try:
            if kind == "def":
                unit, boxes = read_def(path, lef_vias)
                region = db.Region()
                for box in boxes:
                    region.insert(box)
            else:
                unit, region = read_gds(path)
        except (InputError, ValueError, IndexError, RuntimeError) as error:
            print("FAIL  %s: %s" % (path, error))
            failures += 1
            continue
        if region.is_empty():
            if args.allow_none:
                print("ok    %s: no %s shapes" % (path, LAYER))
            else:
                print("FAIL  %s: no %s shapes found" % (path, LAYER))
                failures += 1
            continue
        wide, violations, near = check(region, unit, args.pairs)
        print("%s: %d %s polygons, %d parts wider than %.1f um" % (path, region.merged().count(), LAYER, wide.count(), WIDE))
        for distance, run, (x, y) in violations:
            print("FAIL  %.3f um apart for %.1f um at (%.2f, %.2f)" % (distance, run, x, y))
        for distance, run, (x, y) in near:
            print("      closest wide pair over %.0f um: %.3f um apart for %.1f um at (%.2f, %.2f)" % (RUN, distance, run, x, y))
        if violations:
            failures += 1
        else:
            print("ok    %s: no %s line wider than %.1f um within %.1f um of another over more than %.0f um"
                  % (path, LAYER, WIDE, SPACING, RUN))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
