import os
import sys

import klayout.db as db

# ARGUMENTS
# The LEF reader takes a relative path from the DEF's folder, so every LEF
# path is made absolute first.
lef_list = [os.path.abspath(path) for path in lef_files.split()]
library_list = library_gds.split()
block_list = dict(entry.split("=", 1) for entry in globals().get("blocks", "").split())


def stop(message):
    print(f"stream: {message}", file=sys.stderr)
    sys.exit(1)


# DEF AND LEF
# Via cells carry the design's name, so that a block's vias never meet a
# same-named via of the level that holds it.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lef_list
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.via_cellname_prefix = f"{design}_"
config.produce_net_names = False
config.produce_inst_names = False
config.produce_pin_names = False
config.dbu = 0.001

layout = db.Layout()
layout.read(def_file, options)
if not layout.has_cell(design):
    stop(f"{def_file} holds no design {design}")
top = layout.cell(design)

# LIBRARY AND BLOCK LAYOUTS
# Every name in the kit's files is taken from the kit, also inside a block.
sources, libraries = [], {}
for path in library_list:
    source = db.Layout()
    source.read(path)
    sources.append(source)
    for cell in source.each_cell():
        libraries.setdefault(cell.name, cell)

blocks = {}
for name, path in block_list.items():
    source = db.Layout()
    source.read(path)
    sources.append(source)
    if not source.has_cell(name):
        stop(f"{path} holds no cell {name}")
    blocks[name] = source.cell(name)

copied = {}


def target_for(cell, owner):
    if cell.name in libraries:
        key = ("kit", cell.name)
        cell = libraries[cell.name]
    else:
        key = (owner, cell.name)
    if key not in copied:
        name = cell.name if not layout.has_cell(cell.name) else layout.unique_cell_name(f"{owner}_{cell.name}")
        target = layout.create_cell(name)
        copied[key] = target.cell_index()
        copy_into(target, cell, owner)
    return copied[key]


def copy_into(target, source, owner):
    source_layout = source.layout()
    for index, info in zip(source_layout.layer_indexes(), source_layout.layer_infos()):
        if not source.shapes(index).is_empty():
            target.shapes(layout.layer(info)).insert(source.shapes(index))
    for instance in source.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = target_for(instance.cell, owner)
        target.insert(array)


# MASTERS
# Each master of the DEF is emptied of its LEF view and filled from its GDS.
# The kit's masters are claimed first, so that a block uses the same cells.
masters, missing = [], []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name in blocks:
        masters.append((cell, blocks[cell.name], cell.name))
    elif cell.name in libraries:
        masters.append((cell, libraries[cell.name], "kit"))
        copied[("kit", cell.name)] = index
    elif not cell.name.startswith(f"{design}_"):
        missing.append(cell.name)
if missing:
    stop(f"no GDS for {', '.join(sorted(missing))}")

for cell, source, owner in masters:
    cell.clear()
    cell.ghost_cell = False
    copy_into(cell, source, owner)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# PINS
# The kit's DRC deck reads metal from the drawing datatype only, so the
# design's own pin shapes (datatype 2) are drawn there too.
metals = [8, 10, 30, 50, 67, 126, 134]
for number in metals:
    pins = db.Region(top.shapes(layout.layer(number, 2)))
    if pins.is_empty():
        continue
    drawing = top.shapes(layout.layer(number, 0))
    drawing.insert(pins - db.Region(drawing))

# OUTPUT
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
save.gds2_write_timestamps = False
layout.write(output, save)
print(f"stream: wrote {output} with {layout.cells()} cells")
