#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    db = None

# Every layer below Metal1. A change on one of them needs new base masks, so
# a metal-only fix must leave each of them exactly as it was.
FRONT_END = {
    # wells and buried layers
    "NWell", "PWell", "isoNWell", "nBuLay", "nBuLayCut", "RedBuLay", "DeepCo",
    # active and poly
    "Activ", "GatPoly", "PolyRes", "BasPoly", "EmPoly",
    # implants and their blocks
    "nSD", "pSD", "NLDB", "PLDB", "NLDD", "PLDD", "NExt", "PExt", "NExtHV", "PExtHV", "INLDPWL", "EXTBlock",
    # thick oxide and silicide block
    "ThickGateOx", "SalBlock",
    # contact to active and poly
    "Cont",
    # bipolar windows
    "BiWind", "EmWind", "EmWind3", "EmWiHV", "EmWiHV3", "ColWind",
}


class InputError(Exception):
    pass


# KIT LAYER TABLE
def read_layer_names(path):
    """GDS layer/datatype to name, from the kit's layer properties"""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise InputError(f"can't read the kit's layer table {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        match = re.fullmatch(r"\s*(\d+)/(\d+)\s*", source or "")
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name.strip())
    if not names:
        raise InputError(f"{path} names no GDS layer")
    return names


def read_gds(path):
    if not Path(path).is_file():
        raise InputError(f"missing input {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise InputError(f"can't read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise InputError(f"{path} has {len(tops)} top cells, not one")
    return layout


def subtree_layers(layout):
    """For each cell, the layers that it or any cell below it holds"""
    layers = [(index, layout.get_info(index)) for index in layout.layer_indexes()]
    return {cell.cell_index(): {(info.layer, info.datatype) for index, info in layers if not cell.bbox(index).empty()}
            for cell in layout.each_cell()}


def reachable(layout):
    top = layout.top_cell()
    return {layout.cell(index).name for index in top.called_cells()} | {top.name}


# COMPARE
def compare(old_path, new_path):
    old, new = read_gds(old_path), read_gds(new_path)
    if old.top_cell().name != new.top_cell().name:
        raise InputError(f"top cells differ: {old.top_cell().name} and {new.top_cell().name}")
    if abs(old.dbu - new.dbu) > 1e-12:
        raise InputError(f"database units differ: {old.dbu} and {new.dbu} um")
    used = reachable(old) | reachable(new)
    below = {id(old): subtree_layers(old), id(new): subtree_layers(new)}

    # Per layer: shapes only in one file, placements only in one file whose
    # cell holds the layer, and the cells where either was found
    shapes, placements, cells = defaultdict(int), defaultdict(int), defaultdict(set)
    where = {"cell": None, "layer": None}

    def begin_cell(cell_old, cell_new):
        where["cell"] = (cell_old or cell_new).name

    def begin_layer(info, index_old, index_new):
        where["layer"] = (info.layer, info.datatype)

    def shape(*_):
        if where["cell"] in used:
            shapes[where["layer"]] += 1
            cells[where["layer"]].add(where["cell"])

    def placement(layout):
        def record(instance, *_):
            if where["cell"] not in used:
                return
            count = instance.na * instance.nb if instance.is_regular_array() else 1
            for layer in below[id(layout)][instance.cell_index]:
                placements[layer] += count
                cells[layer].add(where["cell"])
        return record

    diff = db.LayoutDiff()
    diff.on_begin_cell(begin_cell)
    diff.on_begin_layer(begin_layer)
    for side in ("a", "b"):
        for kind in ("box", "polygon", "path", "text", "edge", "edge_pair"):
            getattr(diff, f"on_{kind}_in_{side}_only")(shape)
    diff.on_instance_in_a_only(placement(old))
    diff.on_instance_in_b_only(placement(new))

    # Verbose makes the compare report every shape and placement, and missing
    # layers count as empty so that a new layer lists its shapes too.
    diff.compare(old, new, db.LayoutDiff.Verbose | db.LayoutDiff.DontSummarizeMissingLayers | db.LayoutDiff.NoProperties)
    return sorted(set(shapes) | set(placements)), shapes, placements, cells


def report(old_path, new_path, names, result):
    layers, shapes, placements, cells = result
    print(f"mask list of {new_path} against {old_path}")
    print(f"{'layer':>8}  {'name':<22} {'shapes':>8} {'placements':>11} {'cells':>6}  class")
    failing = []
    for layer in layers:
        name = names.get(layer)
        if name is None:
            kind = "not in the kit's table"
        elif name.split(".")[0] in FRONT_END:
            kind = "front end"
        else:
            kind = "metal or marker"
        if kind != "metal or marker":
            failing.append(f"{layer[0]}/{layer[1]} {name or ''}".strip())
        print(f"{layer[0]:>5}/{layer[1]:<2}  {name or '-':<22} {shapes[layer]:8d} {placements[layer]:11d} "
              f"{len(cells[layer]):6d}  {kind}")
    if not layers:
        print("no layer differs")

    # A layer that the kit does not name can't be cleared, so it fails too.
    if failing:
        print(f"FAIL  {len(failing)} of {len(layers)} layers that differ are below Metal1 or unnamed: " + ", ".join(failing))
        return 1
    print(f"PASS  {len(layers)} layer{'' if len(layers) == 1 else 's'} differ{'s' if len(layers) == 1 else ''}, "
          "none below Metal1")
    return 0


# TEST COPIES
def site_width(path):
    """Width of the first SITE in a LEF file, in um"""
    site = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["SITE"] and len(words) == 2:
            site = words[1]
        elif site and words[:1] == ["SIZE"]:
            return float(words[1])
    raise InputError(f"{path} gives no SITE with a SIZE")


def move_cell(gds, out, lef, names):
    """Moves the first logic cell of the top that holds a front-end layer one site east"""
    layout = read_gds(gds)
    below = subtree_layers(layout)
    front = {layer for layer, name in names.items() if name.split(".")[0] in FRONT_END}
    step = round(site_width(lef) / layout.dbu)
    logic = re.compile(r"sg13g2_(?!fill|decap)")
    chosen = next((instance for instance in layout.top_cell().each_inst()
                   if logic.match(instance.cell.name) and not instance.is_regular_array()
                   and below[instance.cell_index] & front), None)
    if chosen is None:
        raise InputError(f"{gds}: no logic cell with a front-end layer in the top cell")
    name, before = chosen.cell.name, chosen.trans.disp
    chosen.transform(db.Trans(step, 0))
    layout.write(str(out))
    return f"{name} at {before} moved east by one site ({step * layout.dbu:g} um)"


def add_wire(gds, out, layer_name, names):
    """Adds one 10 um wire on the named layer by the lower left corner of the top"""
    numbers = [layer for layer, name in names.items() if name == layer_name]
    if not numbers:
        raise InputError(f"no layer {layer_name} in the kit's layer table")
    layout = read_gds(gds)
    top = layout.top_cell()
    corner = top.bbox().p1 + db.Vector(round(1 / layout.dbu), round(1 / layout.dbu))
    width, length = round(0.2 / layout.dbu), round(10 / layout.dbu)
    top.shapes(layout.layer(*numbers[0])).insert(db.Box(corner.x, corner.y, corner.x + width, corner.y + length))
    layout.write(str(out))
    return f"a {length * layout.dbu:g} um wire on {layer_name} ({numbers[0][0]}/{numbers[0][1]}) at {corner}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("compare")
    listing.add_argument("old")
    listing.add_argument("new")
    moved = commands.add_parser("move-cell")
    moved.add_argument("gds")
    moved.add_argument("out")
    moved.add_argument("--lef", required=True, help="LEF file with the standard-cell site")
    wire = commands.add_parser("add-wire")
    wire.add_argument("gds")
    wire.add_argument("out")
    wire.add_argument("--layer", default="Metal3.drawing")
    args = parser.parse_args()

    try:
        if db is None:
            raise InputError("no klayout module in this Python")
        names = read_layer_names(args.layers)
        if args.command == "compare":
            result = compare(args.old, args.new)
            return report(args.old, args.new, names, result)
        what = move_cell(args.gds, args.out, args.lef, names) if args.command == "move-cell" \
            else add_wire(args.gds, args.out, args.layer, names)
        print(f"{args.out}: {what}")
        return 0
    except (InputError, OSError) as error:
        print(f"FAIL  {error}")
        print("mask list: FAIL (the check can't run)")
        return 2


if __name__ == "__main__":
    sys.exit(main())
