import os

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
lef_files = [os.path.join(platform, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_2048x39.lef",
    "fakeregfile_64x64.lef",
)] + [abstract]

# LOAD
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

source = pya.Layout()
source.read(layout, options)
top = source.top_cell()

# FLOORPLAN SHAPES
# Every instance is drawn as a plain box, since the cell outlines of a die
# this wide merge into one grey area at picture size.
picture_layout = pya.Layout()
picture_layout.dbu = source.dbu
picture_top = picture_layout.create_cell("pdc_cache")
kinds = ("die", "cells", "channel_cells", "memories", "slices", "pins")
layers = {kind: picture_layout.layer(index + 1, 0) for index, kind in enumerate(kinds)}
picture_top.shapes(layers["die"]).insert(top.bbox())

for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("TAPCELL", "VIA")) or "_VIA" in name:
        continue
    if name == "pdc_slice":
        kind = "slices"
    elif name.startswith("fake"):
        kind = "memories"
    elif name.startswith(("TIE", "BUFx4")):
        kind = "channel_cells"
    else:
        kind = "cells"
    picture_top.shapes(layers[kind]).insert(instance.bbox())

for layer_name in ("M4.PIN", "M5.PIN"):
    index = source.find_layer(layer_name)
    if index is not None:
        for shape in top.shapes(index).each():
            picture_top.shapes(layers["pins"]).insert(shape.bbox().enlarged(400, 0))

# PICTURE
styles = {
    "die": (0x000000, 1),
    "cells": (0x9aa7b8, 0),
    "channel_cells": (0xe08020, 0),
    "memories": (0x2f4f7f, 0),
    "slices": (0xc8d4e8, 0),
    "pins": (0xd02020, 0),
}
view = pya.LayoutView()
view.show_layout(picture_layout, False)
view.clear_layers()
for kind in ("pins", "channel_cells", "cells", "memories", "slices", "die"):
    color, pattern = styles[kind]
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % (kinds.index(kind) + 1)
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1040, 400)
