# Routed layout picture

import os

import pya

platform = os.environ["PLATFORM_DIR"]
image = os.environ["ROUTED_IMAGE"]
width = 800

# Read the layout with the kit's abstracts
# Supply routing goes to datatype 100, so that the picture holds the signal routes alone.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + \
    [f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")] + \
    [f"{platform}/lef/fakeram_256x64.lef"]
missing = [path for path in config.lef_files if not os.path.isfile(path)]
if missing:
    raise RuntimeError(f"routed_picture: LEF files missing: {' '.join(missing)}")
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.special_routing_datatype = 100
view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
index = view.load_layout(os.environ["ROUTED_DEF"], options, True)
layout = view.cellview(index).layout()
print(f"routed_picture: read {os.environ['ROUTED_DEF']}, {layout.top_cell().child_instances()} instances and vias")



# Find the layer numbers that the reader gave a LEF layer
def source(name):
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if info.name == name and info.datatype != config.special_routing_datatype:
            return layer, f"{info.layer}/{info.datatype}"
    raise RuntimeError(f"routed_picture: the layout has no layer {name}")


# Check that the banks and the upper routes came through
bank = layout.cell("fakeram_256x64")
if bank is None or bank.bbox().empty():
    raise RuntimeError("routed_picture: the layout holds no bank with an outline")
for name in ("M6", "M7"):
    if layout.top_cell().shapes(source(name)[0]).is_empty():
        raise RuntimeError(f"routed_picture: no signal routes on {name}")

# Empty the fill and decap masters
# The gaps they leave show how densely the cells are placed. The layout is never written back.
emptied = [cell for cell in layout.each_cell() if cell.name.startswith(("FILLER", "DECAP"))]
for cell in emptied:
    cell.clear_shapes()


# Draw one layer, opaque, from the levels first to last - 1 of the hierarchy
def draw(name, colour, first, last, frame=None):
    node = pya.LayerPropertiesNode()
    node.source = source(name)[1]
    node.fill_color = colour
    node.frame_color = colour if frame is None else frame
    node.dither_pattern = 0 if frame is None else 1
    node.transparent = False
    node.width = 1
    node.lower_hier_level = first
    node.upper_hier_level = last
    node.has_lower_hier_level = True
    node.has_upper_hier_level = True
    view.insert_layer(view.end_layers(), node)


# Draw the die, cells, banks, routes and ports, each over the one before
# The banks alone have obstructions on M3, which paint them over their outline.
# Only the M6 and M7 routes are drawn. At this scale M2 to M5 cover the rows entirely and hide the cells.
# The routes come from the top cell alone, which leaves out the vias that they share with the supply grid.
view.clear_layers()
draw("OUTLINE", 0x000000, 0, 1, frame=0x808080)
draw("OUTLINE", 0x9a9a9a, 1, 2)
draw("M3.OBS", 0x7b3fb5, 1, 2)
draw("M6", 0x40d0c0, 0, 1)
draw("M7", 0xffb347, 0, 1)
draw("M4.PIN", 0xffffff, 0, 1)
draw("M5.PIN", 0xffffff, 0, 1)
view.max_hier()

# Save at 800 pixels across, with a small margin around the die
box = layout.top_cell().dbbox().enlarged(1.0, 1.0)
height = round(width * box.height() / box.width())
view.save_image_with_options(image, width, height, 0, 1, 0, box, False)
print(f"routed_picture: wrote {image}, {width} x {height} pixels, {len(emptied)} fill and decap masters left out")
