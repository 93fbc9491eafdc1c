# DEF to GDS with the kit's layouts: gds.py TECH.lyt IN.def OUT.gds LAYOUT.gds...
import sys

import klayout.db as db

tech_file, def_file, out_file, *sources = sys.argv[1:]


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


# design and masters
design = None
masters = set()
with open(def_file) as lines:
    inside = False
    for line in lines:
        if line.startswith("DESIGN "):
            design = line.split()[1]
        elif line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            masters.add(line.split()[2])
if design is None or not masters:
    fail(f"{def_file} has no design or no components")

# DEF with the LEFs that the .lyt names
tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
config = options.lefdef_config
layer_map = config.layer_map
options.warn_level = max(options.warn_level, 1)
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail(f"no cell {design} in {def_file}")

# Placement blockages and regions are not layout, and the kit has no layer for them.
for layer in layout.layer_indexes():
    if layout.get_info(layer).name in (config.placement_blockage_layer, config.region_layer):
        layout.delete_layer(layer)

# KLayout gives a layer that the map lacks a number of its own choosing, so such shapes would land
# on some unrelated kit layer.
for layer in layout.layer_indexes():
    name = layout.get_info(layer).name
    if not top.bbox(layer).empty() and not layer_map.is_mapped(db.LayerInfo(name)):
        fail(f"layer {name} of the DEF is not in the layer map of {tech_file}")

# kit layouts in place of the LEF views
# The SRAM files share ten leaf cells, drawn alike in each. Overwriting keeps one copy of them,
# where the default merge would stack their shapes once for each file.
if absent := sorted(name for name in masters if not layout.has_cell(name)):
    fail(f"no cell for {' '.join(absent[:10])} after reading {def_file}")
for name in masters:
    layout.cell(name).clear()
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for source in sources:
    layout.read(source, merge)

# every master drawn
empty = sorted(name for name in masters if layout.cell(name).bbox().empty())
if empty:
    fail(f"{len(empty)} masters have no layout in the GDS files: {' '.join(empty[:10])}")

# The cell libraries' unused cells are left behind.
top.write(out_file)
print(f"gds: {design} with {len(masters)} masters and {len(top.called_cells())} cells below it")
