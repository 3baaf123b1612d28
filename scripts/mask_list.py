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


# CELL BY CELL
def partition_cells(layout, partition):
    """The partition cell and every cell that only it calls"""
    if not layout.has_cell(partition):
        raise InputError(f"no cell {partition} in the layout")
    block = layout.cell(partition).cell_index()
    outside, stack = set(), [layout.top_cell().cell_index()]
    while stack:
        for child in layout.cell(stack.pop()).each_child_cell():
            if child != block and child not in outside:
                outside.add(child)
                stack.append(child)
    inside = {layout.cell(index).name for index in layout.cell(block).called_cells() if index not in outside}
    return inside | {partition}


def compare_cells(old_path, new_path, partition):
    old, new = read_gds(old_path), read_gds(new_path)
    if old.top_cell().name != new.top_cell().name:
        raise InputError(f"top cells differ: {old.top_cell().name} and {new.top_cell().name}")
    if abs(old.dbu - new.dbu) > 1e-12:
        raise InputError(f"database units differ: {old.dbu} and {new.dbu} um")
    inside = {"old": partition_cells(old, partition), "new": partition_cells(new, partition)}
    holders = {"old": {cell.name for cell in old.each_cell()}, "new": {cell.name for cell in new.each_cell()}}

    # Per cell: shapes and placements only in one file, the layers of those
    # shapes, and the file that alone holds the cell
    shapes, placements, layers, alone = defaultdict(int), defaultdict(int), defaultdict(set), {}
    where = {"cell": None, "layer": None}

    def begin_cell(cell_old, cell_new):
        where["cell"] = (cell_old or cell_new).name

    def begin_layer(info, index_old, index_new):
        where["layer"] = (info.layer, info.datatype)

    def shape(*_):
        shapes[where["cell"]] += 1
        layers[where["cell"]].add(where["layer"])

    def placement(instance, *_):
        placements[where["cell"]] += instance.na * instance.nb if instance.is_regular_array() else 1

    def only(side):
        def record(cell):
            alone[cell.name] = side
        return record

    diff = db.LayoutDiff()
    diff.on_begin_cell(begin_cell)
    diff.on_begin_layer(begin_layer)
    for side in ("a", "b"):
        for kind in ("box", "polygon", "path", "text", "edge", "edge_pair"):
            getattr(diff, f"on_{kind}_in_{side}_only")(shape)
    diff.on_instance_in_a_only(placement)
    diff.on_instance_in_b_only(placement)
    diff.on_cell_in_a_only(only("old"))
    diff.on_cell_in_b_only(only("new"))
    diff.compare(old, new, db.LayoutDiff.Verbose | db.LayoutDiff.DontSummarizeMissingLayers | db.LayoutDiff.NoProperties)

    # A cell may differ only where every file that holds it has it inside the
    # partition; a cell that the top or another cell also calls must not.
    differing = sorted(set(shapes) | set(placements) | set(alone))
    allowed = {cell: all(cell in inside[side] for side in ("old", "new") if cell in holders[side])
               for cell in differing}
    top = old.top_cell().name
    return differing, shapes, placements, layers, alone, allowed, top, {side: len(inside[side]) for side in inside}


def report_cells(old_path, new_path, partition, names, result):
    differing, shapes, placements, layers, alone, allowed, top, sizes = result
    print(f"mask list by cell of {new_path} against {old_path}")
    if partition == top:
        print(f"top cell {partition}: the top cell alone may differ, not the cells that it places")
    else:
        print(f"partition cell {partition}: {sizes['old']} cells inside it in the old file, {sizes['new']} in the new")
    print(f"{'cell':<36} {'where':<16} {'shapes':>8} {'placements':>11}  layers")
    for cell in differing:
        if cell == partition:
            kind = "top cell" if cell == top else "partition"
        elif allowed[cell]:
            kind = "partition only"
        else:
            kind = "top cell" if cell == top else "outside"
        if cell in alone:
            kind += f", {alone[cell]} only"
        layer_names = sorted(names.get(layer, f"{layer[0]}/{layer[1]}") for layer in layers[cell])
        listed = ", ".join(layer_names[:6]) + (f" and {len(layer_names) - 6} more" if len(layer_names) > 6 else "")
        print(f"{cell:<36} {kind:<16} {shapes[cell]:8d} {placements[cell]:11d}  {listed or '-'}")

    outside = [cell for cell in differing if not allowed[cell]]
    if outside:
        where = f"are not the top cell {partition}" if partition == top else f"lie outside the partition cell {partition}"
        print(f"FAIL  {len(outside)} of {len(differing)} cells that differ {where}: " + ", ".join(outside))
        return 1
    count = f"{len(differing)} cell{'' if len(differing) == 1 else 's'} differ{'s' if len(differing) == 1 else ''}"
    if not differing:
        print("PASS  no cell differs")
    elif partition == top:
        print(f"PASS  {count}, the top cell {partition} alone")
    else:
        print(f"PASS  {count}, all inside the partition cell {partition}")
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


def move_shape(gds, out, cell_name, step):
    """Moves the first shape of the cell on its lowest layer east by step um"""
    layout = read_gds(gds)
    cell = layout.cell(cell_name) if cell_name else layout.top_cell()
    if cell is None:
        raise InputError(f"{gds}: no cell {cell_name}")
    shift = round(step / layout.dbu)
    chosen = None
    layers = sorted(zip(layout.layer_indexes(), layout.layer_infos()), key=lambda item: (item[1].layer, item[1].datatype))
    for index, info in layers:
        drawn = (item for item in cell.shapes(index).each() if item.is_box() or item.is_polygon() or item.is_path())
        chosen = next(drawn, None)
        if chosen is not None:
            break
    if chosen is not None:
        before = chosen.bbox()
        chosen.transform(db.Trans(shift, 0))
        layout.write(str(out))
        return f"a shape of {cell.name} on {info.layer}/{info.datatype} at {before} moved east by {shift * layout.dbu:g} um"
    raise InputError(f"{gds}: no shape in {cell.name}")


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
    by_cell = commands.add_parser("cells")
    by_cell.add_argument("old")
    by_cell.add_argument("new")
    by_cell.add_argument("--partition", required=True, help="the one cell that may differ, with the cells only it calls")
    shifted = commands.add_parser("move-shape")
    shifted.add_argument("gds")
    shifted.add_argument("out")
    shifted.add_argument("--cell", help="default: the top cell")
    shifted.add_argument("--step", type=float, default=0.01, help="um")
    args = parser.parse_args()

    try:
        if db is None:
            raise InputError("no klayout module in this Python")
        names = read_layer_names(args.layers)
        if args.command == "compare":
            result = compare(args.old, args.new)
            return report(args.old, args.new, names, result)
        if args.command == "cells":
            result = compare_cells(args.old, args.new, args.partition)
            return report_cells(args.old, args.new, args.partition, names, result)
        if args.command == "move-shape":
            print(f"{args.out}: {move_shape(args.gds, args.out, args.cell, args.step)}")
            return 0
        what = move_cell(args.gds, args.out, args.lef, names) if args.command == "move-cell" \
            else add_wire(args.gds, args.out, args.layer, names)
        print(f"{args.out}: {what}")
        return 0
    except (InputError, OSError, RuntimeError) as error:
        print(f"FAIL  {error}")
        print("mask list: FAIL (the check can't run)")
        return 2


if __name__ == "__main__":
    sys.exit(main())
