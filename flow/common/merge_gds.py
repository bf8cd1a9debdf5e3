# Stream a DEF to GDS with the kit's cells

import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_OUT"]
flavors = os.environ.get("GDS_FLAVORS", "R L").split()
print(f"gds: streaming {def_file}")

# Read the DEF with the kit's layer map, giving the LEF files by full path: the map's own path counts from the DEF's folder, and a LEF not found costs the vias with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in flavors]
lefdef.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: top cell {top.name}, {top.child_instances()} instances")

# Replace each cell's abstract with its layout from the kit, keeping it as a cell of its own.
masters = {layout.cell(index).name for index in top.each_child_cell()}
replaced = set()
for flavor in flavors:
    library = db.Layout()
    library.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds"))
    for cell in library.each_cell():
        if cell.name not in masters or cell.name in replaced:
            continue
        target = layout.cell(cell.name)
        target.clear()
        target.copy_tree(cell)
        replaced.add(cell.name)

# Stop on a master without a layout, other than the vias that the DEF itself defines.
missing = sorted(name for name in masters - replaced if not name.startswith("VIA_"))
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

# Write no time stamps, so that a rebuild gives the same file.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_file, options)
print(f"gds: wrote {gds_file} with {len(replaced)} cells from the kit")
