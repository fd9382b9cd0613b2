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

# WIRES AND OUTLINES
# The slices and SRAMs are drawn as boxes, and the top's signal and clock
# wires by layer. The supply straps on M6 and above are left out, because
# at picture size they hide the wires over the slices.
picture_layout = pya.Layout()
picture_layout.dbu = source.dbu
picture_top = picture_layout.create_cell("pdc_cache")
kinds = ("die", "slices", "memories", "lower", "M6", "M7")
layers = {kind: picture_layout.layer(index + 1, 0) for index, kind in enumerate(kinds)}
picture_top.shapes(layers["die"]).insert(top.bbox())

for instance in top.each_inst():
    name = instance.cell.name
    if name == "pdc_slice":
        picture_top.shapes(layers["slices"]).insert(instance.bbox())
    elif name.startswith("fake"):
        picture_top.shapes(layers["memories"]).insert(instance.bbox())

for index in source.layer_indexes():
    info = source.get_info(index)
    name = info.name
    if name in ("M6", "M7"):
        kind = name
    elif name in ("M2", "M3", "M4", "M5"):
        kind = "lower"
    else:
        continue
    for shape in top.shapes(index).each():
        if shape.is_path() or shape.is_box() or shape.is_polygon():
            picture_top.shapes(layers[kind]).insert(shape.polygon)

# PICTURE
styles = {
    "die": (0x000000, 1),
    "slices": (0xc8d4e8, 0),
    "memories": (0x2f4f7f, 0),
    "lower": (0xb0b0b0, 0),
    "M6": (0xd02020, 0),
    "M7": (0x208020, 0),
}
view = pya.LayoutView()
view.show_layout(picture_layout, False)
view.clear_layers()
for kind in ("M7", "M6", "lower", "memories", "slices", "die"):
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
view.save_image(picture, 1040, 450)
