# GDS of the routed rmap, merged in KLayout

import os

import pya

METAL_LAYERS = [67, 68, 69, 70, 71, 72]
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20

# Reader settings from the platform's layer map
# KLayout defines def_file, out, tech_lef, cell_lef, sram_lef, layer_map,
# cell_gds and sram_gds from the -rd options of its command line.
technology = pya.Technology()
technology.load(layer_map)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [tech_lef, cell_lef, sram_lef]
config.macro_layout_files = [cell_gds, sram_gds]
# The SRAM LEF names no FOREIGN cell, so every macro is told to take its GDS.
config.macro_resolution_mode = 2
config.read_lef_with_def = False

# The DEF is read from its own folder, so that paths in the layer map that
# count from there still find their files.
os.chdir(os.path.dirname(def_file))
layout = pya.Layout()
layout.read(os.path.basename(def_file), options)
top = layout.top_cell()

# Cells and SRAMs without a layout would stand in the GDS as their LEF
# outlines, which have no wells. Vias are cells of their own and are skipped.
nwell = layout.find_layer(64, 20)
missing = []
for index in top.each_child_cell():
    child = layout.cell(index)
    if child.name.startswith("VIA_"):
        continue
    if nwell is None or child.is_ghost_cell() or child.begin_shapes_rec(nwell).at_end():
        missing.append(child.name)
if missing:
    raise RuntimeError("no layout for " + ", ".join(sorted(missing)[:10]))

# Pin shapes on the drawing layers too
# The DEF reader puts the block's pins on the pin datatype alone, and wires
# that end on a pin would then stop short of metal.
copied = 0
for number in METAL_LAYERS:
    pins = layout.find_layer(number, PIN_DATATYPE)
    if pins is None:
        continue
    drawing = layout.layer(number, DRAWING_DATATYPE)
    for shape in top.shapes(pins).each():
        if not shape.is_text():
            top.shapes(drawing).insert(shape)
            copied += 1

layout.write(out)
print(f"gds: {out}, top cell {top.name}, {layout.cells()} cells, {copied} pin shapes copied to drawing")
