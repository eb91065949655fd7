# Picture of the whole die from its merged GDS

import sys

import pya

# Layers drawn, bottom first, with their GDS numbers in IHP SG13G2
LAYERS = [
    ("Metal1", 8, 0, "#707070"),
    ("Metal2", 10, 0, "#3070ff"),
    ("Metal3", 30, 0, "#30c060"),
    ("Metal4", 50, 0, "#e04040"),
    ("Metal5", 67, 0, "#e0b030"),
    ("TopMetal1", 126, 0, "#c080ff"),
]
OUTLINE = (1000, 0)


# Exit with status 1: KLayout ends with status 0 when sys.exit gets a message
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


# Read the merged layout
for name in ("gds", "png", "width"):
    if name not in globals():
        fail(f"die_picture.py needs -rd {name}=...")
print(f"Reading {gds}")
view = pya.LayoutView()
view.set_config("background-color", "#000000")
index = view.load_layout(gds, True)
layout = view.cellview(index).layout()
top = layout.top_cell()

# Outline the die, the partitions and every SRAM on a layer of their own
outline = layout.layer(*OUTLINE)
top.shapes(outline).insert(top.bbox())
partitions = 0
srams = 0
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("RM_IHPSG13_"):
        top.shapes(outline).insert(instance.bbox())
        srams += 1
    elif instance.cell.child_cells() > 0 and any(
        child.cell.name.startswith("RM_IHPSG13_") for child in instance.cell.each_inst()
    ):
        top.shapes(outline).insert(instance.bbox())
        partitions += 1
        for child in instance.cell.each_inst():
            if child.cell.name.startswith("RM_IHPSG13_"):
                top.shapes(outline).insert(child.bbox().transformed(instance.trans))
                srams += 1
print(f"Top cell {top.name}: {partitions} partitions, {srams} SRAMs")
if partitions == 0:
    fail("no partition with SRAMs in the layout: is the GDS merged?")

# Draw every level of the hierarchy
# TopMetal2 is left out, because its straps cover two fifths of the die and
# hide everything below them.
view.max_hier()
view.clear_layers()
for name, layer, datatype, colour in LAYERS + [("outline", *OUTLINE, "#ffffff")]:
    properties = pya.LayerPropertiesNode()
    properties.name = name
    properties.source = f"{layer}/{datatype}@{index + 1}"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 1 if name == "outline" else 0
    view.insert_layer(view.end_layers(), properties)

# Save at the width asked, keeping the die's proportions, with a margin
die = top.dbbox()
margin = die.width() / 100
box = die.enlarged(margin, margin)
width = int(width)
height = round(width * box.height() / box.width())
view.zoom_box(box)
view.save_image_with_options(png, width, height, 1, 2, 0, box, False)
print(f"Picture of {die.width():.2f} x {die.height():.2f} um in {png}, {width} x {height} pixels")
