# GDS merge

import os
import sys

import pya

# Read the kit's layer numbers
# Each metal has a layer number and a fill datatype, each cut a layer number.
metals = {}
for item in gds_metals.split(","):
    name, number, fill_number = item.split(":")
    metals[name] = (int(number), int(fill_number))
cuts = {}
for item in gds_cuts.split(","):
    name, number = item.split(":")
    cuts[name] = int(number)
datatypes = {}
for item in gds_datatypes.split(","):
    name, number = item.split(":")
    datatypes[name] = int(number)
drawing, pin, label, cut, fill = (datatypes[name] for name in ("drawing", "pin", "label", "cut", "fill"))
die_layer, die_datatype = gds_die_area.split(":")

# Write the layer map
# Metal fill goes to each layer's own fill datatype, never to the drawing.
lines = []
for name, (number, fill_number) in metals.items():
    lines.append(f"{name} NET,SPNET,VIA {number} {drawing}")
    lines.append(f"{name} PIN {number} {pin}")
    lines.append(f"{name} FILL {fill_number} {fill}")
    lines.append(f"NAME {name}/PIN {number} {label}")
for name, number in cuts.items():
    lines.append(f"{name} NET,SPNET,VIA {number} {cut}")
lines.append(f"DIEAREA ALL {die_layer} {die_datatype}")
# KLayout takes relative LEF and map paths from the DEF's folder, so every
# path is made absolute first.
map_path = os.path.abspath(os.path.splitext(gds_out)[0] + ".map")
with open(map_path, "w") as channel:
    channel.write("\n".join(lines) + "\n")

# Read the DEF with empty cells for every macro
# The cells are filled from the kit's GDS below, so no LEF geometry is drawn.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_path
config.lef_files = [os.path.abspath(path) for path in lef_files.split(",")]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
options.lefdef_config = config
layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()
print(f"merge: {top.name} read from {layout_def}")

# Fill the cells from the cell and SRAM layouts
# Both SRAM layouts hold the same bit cells by the same names, so a cell that
# is already filled keeps its first layout instead of getting its shapes twice.
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds_files.split(","):
    layout.read(path, gds_options)
    print(f"merge: read {path}")
missing = sorted(layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_ghost_cell())
if missing:
    print(f"merge: no layout for {', '.join(missing)}")
    sys.exit(1)

# Copy the top cell's pin shapes onto the drawing datatype
# The sign-off decks read metal from the drawing datatype alone, so a pin
# drawn only as a pin shape would leave the wire that ends on it open.
copied = 0
for name, (number, fill_number) in metals.items():
    source = layout.find_layer(number, pin)
    if source is None:
        continue
    target = layout.layer(number, drawing)
    for shape in top.shapes(source).each():
        if not shape.is_text():
            top.shapes(target).insert(shape)
            copied += 1
print(f"merge: {copied} pin shapes copied to the drawing datatype")

# Write the top cell and all below it
save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(gds_out, save)
print(f"merge: wrote {gds_out}")
