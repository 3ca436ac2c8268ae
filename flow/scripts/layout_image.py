# ------------------------------------------------------------------
# layout_image.py   picture of a placed DEF, drawn by KLayout
# ------------------------------------------------------------------
# klayout -zz -rd def=FILE -rd lefs="TECH.lef CELLS.lef ..." -rd image=FILE.png -r layout_image.py

import pya

# ---- read ----------------------------------------------------------

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-visible", "false")

# ---- cells as outlines, macros solid, pins in red ------------------

style = {
    "OUTLINE": (0x30a050, 1),
    "M4":      (0x203880, 0),
    "M5.PIN":  (0xff3030, 0),
    "M4.PIN":  (0xff3030, 0),
}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split()[0]
    properties.visible = name in style
    if name in style:
        color, pattern = style[name]
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = pattern
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(image, 1600, 1000)
