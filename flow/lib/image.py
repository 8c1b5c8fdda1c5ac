# Picture of the routed block from its GDS: routing on M4, M5 and M7, RAMs dark
import sys

import klayout.lay as lay

layout_file = sys.argv[1]
image_file = sys.argv[2]

view = lay.LayoutView()
view.load_layout(layout_file, True)
view.clear_layers()

# The kit's GDS numbers: M4 40, M5 50, M7 70, outline 235
colours = {40: 0xd04040, 50: 0x40b040, 70: 0xc060ff}
for layer, colour in colours.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

outline = lay.LayerPropertiesNode()
outline.source = "235/0@1"
outline.frame_color = 0x808080
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)

view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
view.set_config("cell-box-color", "#000000")
view.save_image(image_file, 1800, 520)
