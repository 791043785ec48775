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

# the power grid's straps would hide the cells: by default show the cell layers and the
# macros only
hidden = ("M4", "M5", "M6", "M7", "M8", "M9", "V3", "V4", "V5", "V6", "V7", "V8")
# a routed block's picture names the only layers to show instead (-rd show="M3 M4 M5")
try:
    shown = tuple(show.split())
except NameError:
    shown = ()


# a layer counts by its base name: M2 covers M2, M2.PIN and M2.OBS
def base_name(properties):
    info = layout.get_info(properties.layer_index()) if properties.layer_index() >= 0 else None
    name = info.name if info is not None and info.name else properties.source.split("/")[0].split(" ")[0]
    return name.split(".")[0].split(" ")[0]


iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    name = base_name(properties)
    if (shown and name not in shown) or (not shown and name in hidden):
        properties.visible = False
    iterator.next()

width = 1600
box = layout.top_cell().bbox()
height = int(width * box.height() / max(box.width(), 1))
view.save_image(png, width, height)
print(f"layout_image: {png} {width}x{height}")
