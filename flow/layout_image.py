"""Save a picture of a placed or routed block from its DEF, with KLayout.

    klayout -zz -r flow/layout_image.py -rd def_file=build/catnip_itm/place.def -rd png=OUT.png -rd lefs="A.lef B.lef"
"""

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_file, options)

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# power straps above m6 would hide the cells: keep the lower layers and the macros
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    name = properties.source
    if any(layer in name for layer in ("M7", "M8", "M9", "V6", "V7", "V8")):
        properties.visible = False
    iterator.next()

width = 1600
box = layout.top_cell().bbox()
height = int(width * box.height() / max(box.width(), 1))
view.save_image(png, width, height)
print(f"layout_image: {png} {width}x{height}")
