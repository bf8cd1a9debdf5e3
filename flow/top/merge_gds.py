# Stream the top's DEF to GDS with the tile's layout and the kit's cells

import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_OUT"]
tile_lef = os.path.abspath(os.environ["TILE_LEF"])
tile_gds = os.environ["TILE_GDS"]
tile_name = os.environ.get("TILE_MASTER", "cem_tile")
black_boxes = os.environ.get("GDS_BLACK_BOXES", "fakeram7_64x256 fakeregfile_64x64").split()
flavors = os.environ.get("GDS_FLAVORS", "R L").split()
print(f"gds: streaming {def_file}")

# Read the DEF with the kit's layer map, giving every LEF by full path: the map's own paths count from the DEF's folder,
# and a LEF not found costs the vias with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in flavors]
    + [os.path.join(platform, "lef", f"{name}.lef") for name in black_boxes]
    + [tile_lef])
lefdef.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: top cell {top.name}, {top.child_instances()} instances")

# Load the tile's layout, whose cells from the kit are shared with the top's.
tile_layout = db.Layout()
tile_layout.read(tile_gds)
if tile_layout.dbu != layout.dbu:
    sys.exit(f"gds: the tile's database unit {tile_layout.dbu} differs from the top's {layout.dbu}")
tile_top = tile_layout.cell(tile_name)
if tile_top is None:
    sys.exit(f"gds: {tile_gds} has no cell {tile_name}")

# Gather every kit cell that either level places, and replace its abstract with its layout from the kit.
kit = {}
libraries = []
for flavor in flavors:
    library = db.Layout()
    library.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds"))
    libraries.append(library)
    for cell in library.each_cell():
        kit.setdefault(cell.name, cell)
needed = {layout.cell(index).name for index in top.each_child_cell()}
needed |= {tile_layout.cell(index).name for index in tile_top.called_cells()} & kit.keys()
replaced = set()
for name in sorted(needed & kit.keys()):
    target = layout.cell(name) or layout.create_cell(name)
    target.clear()
    target.copy_tree(kit[name])
    replaced.add(name)

# Empty the memories, which have no layout and stand as black boxes.
for name in black_boxes:
    cell = layout.cell(name)
    if cell is not None:
        cell.clear()
        replaced.add(name)


def copy_cell(source, mapping):
    """Return the top layout's cell for a cell of the tile's, copying it with its shapes and instances the first time."""
    index = source.cell_index()
    if index in mapping:
        return mapping[index]
    target = layout.create_cell(f"{tile_name}_{source.name}")
    for layer in tile_layout.layer_indexes():
        target.shapes(layout.layer(tile_layout.get_info(layer))).insert(source.shapes(layer))
    for instance in source.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = copy_cell(instance.cell, mapping)
        target.insert(array)
    mapping[index] = target.cell_index()
    return mapping[index]


# Put the tile's layout into its abstract, sharing the kit's cells and keeping the rest of its cells under names of their own.
mapping = {tile_layout.cell(name).cell_index(): layout.cell(name).cell_index()
           for name in replaced if name in kit and tile_layout.cell(name) is not None}
tile_cell = layout.cell(tile_name)
if tile_cell is None:
    sys.exit(f"gds: the DEF places no {tile_name}")
tile_cell.clear()
for layer in tile_layout.layer_indexes():
    tile_cell.shapes(layout.layer(tile_layout.get_info(layer))).insert(tile_top.shapes(layer))
for instance in tile_top.each_inst():
    array = instance.cell_inst.dup()
    array.cell_index = copy_cell(instance.cell, mapping)
    tile_cell.insert(array)
replaced.add(tile_name)
print(f"gds: {tile_name} from {tile_gds}, {tile_cell.child_instances()} instances")

# Stop on a master without a layout, other than the vias that the DEF itself defines.
masters = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted(name for name in masters - replaced if not name.startswith("VIA_"))
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

# Write no time stamps, so that a rebuild gives the same file.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_file, options)
print(f"gds: wrote {gds_file} with {len(replaced & kit.keys())} cells from the kit")
