import pya

# LOAD
view = pya.LayoutView()
view.load_layout(layout)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")

# LAYERS
# Metal one to seven, slice wiring included. The supply straps on M8 and M9
# cover the whole die and are left out.
colours = {19: 0x9090a0, 20: 0x3060c0, 30: 0x30a040, 40: 0xd08020, 50: 0xc03030, 60: 0x8040c0, 70: 0x20a0a0}
view.clear_layers()
for number, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

# PICTURE
view.zoom_fit()
view.save_image(picture, int(width), int(height))
