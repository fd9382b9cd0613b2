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

# WIRES AND MACROS
# Only the top cell's wiring is drawn, one colour a layer, over the macro
# outlines. Cells are left out, because fill covers every row.
picture_layout = pya.Layout()
picture_layout.dbu = source.dbu
picture_top = picture_layout.create_cell("slice")
kinds = ["die", "macros", "M2", "M3", "M4", "M5"]
layers = {kind: picture_layout.layer(index + 1, 0) for index, kind in enumerate(kinds)}
picture_top.shapes(layers["die"]).insert(top.bbox())

for instance in top.each_inst():
    if instance.cell.name.startswith("fakeram"):
        picture_top.shapes(layers["macros"]).insert(instance.bbox())

for kind in ("M2", "M3", "M4", "M5"):
    index = source.find_layer(kind)
    if index is not None:
        for shape in top.shapes(index).each():
            picture_top.shapes(layers[kind]).insert(shape.polygon)

# PICTURE
styles = {
    "die": (0x000000, 1),
    "macros": (0x2f4f7f, 0),
    "M2": (0x3a9a3a, 1),
    "M3": (0xc03030, 1),
    "M4": (0xd08a10, 1),
    "M5": (0x6a5acd, 1),
}
view = pya.LayoutView()
view.show_layout(picture_layout, False)
view.clear_layers()
for kind in ("M5", "M4", "M3", "M2", "macros", "die"):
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
view.save_image(picture, 360, 720)
