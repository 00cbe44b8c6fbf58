import sys

import pya

# LAYOUT FROM DEF

# The LEF files are named in full, so that the DEF is read the same from any folder;
# the technology's own list counts from the DEF's folder and would drop the vias.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()
print(f"read {layout_def}: top cell {top.name}, {layout.cells()} cells")

# CELL LAYOUTS

# Every cell that the DEF places gets the kit's layout in place of its LEF abstract. The
# kit files are read apart and copied in by tree, so that equal names inside the two
# SRAM files cannot clash.
masters = set()
with open(layout_def) as stream:
    for line in stream:
        if line.startswith("COMPONENTS"):
            break
    for line in stream:
        if line.startswith("END COMPONENTS"):
            break
        fields = line.split()
        if len(fields) > 2 and fields[0] == "-":
            masters.add(fields[2])
placed = {name: layout.cell(name) for name in masters}
found = set()
for path in gds.split():
    source = pya.Layout()
    source.read(path)
    for name, target in placed.items():
        if name in found or not source.has_cell(name):
            continue
        target.clear()
        target.copy_tree(source.cell(name))
        found.add(name)
    print(f"read {path}")
missing = sorted(set(placed) - found)
if missing:
    print(f"error: no layout for {len(missing)} cells: {' '.join(missing[:20])}")
    sys.exit(1)
print(f"{len(found)} cells take the kit's layouts")

# PIN SHAPES

# The DEF's pins come on the pin datatype only; the decks take metal from the drawing
# datatype, so each pin shape of the top cell is drawn there too.
copied = 0
for metal in range(68, 73):
    pin = layout.find_layer(metal, 16)
    if pin is None:
        continue
    drawing = layout.layer(metal, 20)
    for shape in top.shapes(pin).each():
        top.shapes(drawing).insert(shape)
        copied += 1
print(f"{copied} pin shapes drawn")

layout.cleanup()
save = pya.SaveLayoutOptions()
save.format = "GDS2"
layout.write(out, save)
print(f"wrote {out}")
