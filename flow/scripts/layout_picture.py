import os

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
lef_files = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
]

# LOAD
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, name) for name in lef_files]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

source = pya.Layout()
source.read(layout, options)
top = source.top_cell()

# FLOORPLAN SHAPES
# Cells and macros are redrawn as plain boxes, because at this size their
# own outlines merge into one dark area.
picture_layout = pya.Layout()
picture_layout.dbu = source.dbu
picture_top = picture_layout.create_cell("slice")
layers = {
    "die": picture_layout.layer(1, 0),
    "cells": picture_layout.layer(2, 0),
    "macros": picture_layout.layer(3, 0),
    "blockages": picture_layout.layer(4, 0),
    "straps": picture_layout.layer(5, 0),
    "pins": picture_layout.layer(6, 0),
}
picture_top.shapes(layers["die"]).insert(top.bbox())

for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("TAPCELL", "VIA")):
        continue
    kind = "macros" if name.startswith("fakeram") else "cells"
    picture_top.shapes(layers[kind]).insert(instance.bbox())

for layer_name, kind in (("PLACEMENT_BLK", "blockages"), ("M5", "straps"), ("M4.PIN", "pins")):
    index = source.find_layer(layer_name)
    if index is not None:
        for shape in top.shapes(index).each():
            picture_top.shapes(layers[kind]).insert(shape.bbox())

# PICTURE
styles = {
    "die": (0x000000, 1),
    "cells": (0x9aa7b8, 0),
    "macros": (0x2f4f7f, 0),
    "blockages": (0xe08020, 5),
    "straps": (0xc8d4e8, 1),
    "pins": (0xd02020, 0),
}
view = pya.LayoutView()
view.show_layout(picture_layout, False)
view.clear_layers()
for kind in ("pins", "macros", "blockages", "cells", "straps", "die"):
    color, pattern = styles[kind]
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % (list(layers).index(kind) + 1)
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 360, 720)
