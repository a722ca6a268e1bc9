import sys

import klayout.db as db
import klayout.lay as lay

# A first argument --routed also draws the signal wires on M2 to M7.
routed = sys.argv[1] == "--routed"
if routed:
    sys.argv.pop(1)
def_file, png_file = sys.argv[1], sys.argv[2]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = sys.argv[3:]
config.produce_cell_outlines = True
# The kit cells name a GDS view in FOREIGN, which is not read here.
config.macro_resolution_mode = 1
options.lefdef_config = config

view = lay.LayoutView()
view.load_layout(def_file, options, True)
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                   ("text-visible", "false"), ("cell-box-visible", "false")):
    view.set_config(key, value)
layout = view.cellview(0).layout()

# DIE FRAME AND MACRO BODIES
# The die outline moves to a layer drawn as a frame, so that only the cells
# are filled on the outline layer.
top = layout.top_cell()
outline = layout.find_layer(db.LayerInfo(31, 0, "OUTLINE"))
die_layer = layout.layer(db.LayerInfo(1001, 0, "DIE"))
top.shapes(die_layer).insert(top.shapes(outline))
top.shapes(outline).clear()
macro_layer = layout.layer(db.LayerInfo(1000, 0, "MACRO"))
for inst in top.each_inst():
    if inst.cell.name.startswith("fakeram"):
        top.shapes(macro_layer).insert(inst.bbox())
view.add_missing_layers()

# LAYER STYLE
# Cells filled in light blue, macros in grey, pins in red and the M9
# straps hatched.
styles = {
    "OUTLINE": (0x9cc3e6, 0),
    "MACRO": (0x707070, 0),
    "DIE": (0x000000, 1),
    "M9": (0xd08a3c, 9),
    "M4.PIN": (0xc0392b, 0),
    "M5.PIN": (0xc0392b, 0),
    "M6.PIN": (0xc0392b, 0),
    "M7.PIN": (0xc0392b, 0),
}
if routed:
    wires = {"M2": 0x2e86c1, "M3": 0x28b463, "M4": 0xd4ac0d, "M5": 0x8e44ad, "M6": 0xe67e22, "M7": 0x17202a}
    for name, color in wires.items():
        styles[name] = (color, 0)
    del styles["OUTLINE"]
for node in view.each_layer():
    name = layout.get_info(node.layer_index()).name
    if name in styles:
        color, pattern = styles[name]
        node.visible = True
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = pattern
    else:
        node.visible = False

view.max_hier()
view.zoom_fit()
box = layout.top_cell().dbbox()
width = 2400
height = int(width * box.height() / box.width()) + 40
view.save_image(png_file, width, height)
