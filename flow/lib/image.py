# Picture of the routed block from its GDS: signal routing on M4, M5 and M7, RAMs dark
import sys

import klayout.db as db
import klayout.lay as lay

layout_file = sys.argv[1]
image_file = sys.argv[2]

view = lay.LayoutView()
view.load_layout(layout_file, True)
view.clear_layers()

# The power straps (0.12 um and wider) would hide the signal wires, so only narrower shapes are drawn.
layout = view.cellview(0).layout()
top = view.cellview(0).cell
widest_wire = int(round(0.1 / layout.dbu))

# The kit's GDS numbers: M4 40, M5 50, M7 70, outline 235; the narrow shapes go to datatype 100
colours = {40: 0xd04040, 50: 0x40b040, 70: 0xc060ff}
for layer, colour in colours.items():
    shapes = db.Region(top.begin_shapes_rec(layout.layer(layer, 0)))
    shapes.merged_semantics = False
    narrow = shapes.with_bbox_min(0, widest_wire, False)
    if narrow.is_empty():
        sys.exit(f"no wires on GDS layer {layer}")
    top.shapes(layout.layer(layer, 100)).insert(narrow)

    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/100@1"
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
