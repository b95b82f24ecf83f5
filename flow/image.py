# ----------------------------------------------------------------
# image.py    Layout picture of a stage DEF
# ----------------------------------------------------------------

import os
import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = os.environ["IMAGE_LEFS"].split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (1000/0)"
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "PLACEMENT_BLK (1001/0)"
lefdef.produce_routing = False

view = pya.LayoutView()
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.load_layout(os.environ["IMAGE_DEF"], options, False)
layout = view.cellview(index).layout()
top = layout.top_cell()

# The die area and the block's signal pins are shapes of the top cell:
# move them to layers of their own, apart from the cells' outlines and
# the SRAMs' pins. Signal pins are told from the M5 supply straps by
# their size, and widened, or pins a quarter micron long vanish at this
# scale.
outline = layout.find_layer(1000, 0)
die = layout.insert_layer(pya.LayerInfo(1002, 0))
top.shapes(die).insert(top.shapes(outline))
top.shapes(outline).clear()
block_pins = layout.insert_layer(pya.LayerInfo(1003, 0))
small = int(1.0 / layout.dbu ** 2)
for number in (18, 20):
    pins = layout.find_layer(number, 2)
    if pins is not None:
        signal = pya.Region(top.shapes(pins)).with_area(0, small, False)
        top.shapes(block_pins).insert(signal.sized(int(0.4 / layout.dbu)))

# SRAM bodies, cells, blockages, die, block pins, and supply straps
shown = [
    (18, 3, 0xc8d8f0, 0x7090c0, 0),
    (1000, 0, 0xb0b0b0, 0x606060, 0),
    (1001, 0, 0xff9090, 0xff0000, 5),
    (1002, 0, 0xffffff, 0x000000, 1),
    (1003, 0, 0xff0000, 0xff0000, 0),
]
if os.environ.get("IMAGE_POWER", "0") == "1":
    shown.append((20, 0, 0xd0a000, 0xd0a000, 0))

view.clear_layers()
for number, datatype, fill, frame, dither in shown:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/{datatype}@{index + 1}"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
box = view.box()
width = 1000
height = int(width * box.height() / box.width())
view.save_image(os.environ["IMAGE_PNG"], width, height)
