import os

import pya

# LAYOUT
layout = pya.Layout()
layout.read(os.environ["FXC_IMAGE_GDS"])
top = layout.top_cell()

# RENDERING
# Fill and M1 hide the routing, so only the signal layers and the chip grid are drawn, in
# solid colors from the lowest layer up.
colors = {20: 0x4060c0, 30: 0x40a040, 40: 0xc08020, 50: 0xa040a0, 60: 0x20a0a0, 70: 0xc04040,
          80: 0x808080, 90: 0x404040}
shown = [int(number) for number in os.environ["FXC_IMAGE_LAYERS"].split()]
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
view.clear_layers()
for number in shown:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colors[number]
    properties.frame_color = colors[number]
    properties.dither_pattern = 0
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
width = int(os.environ.get("FXC_IMAGE_WIDTH", "900"))
box = top.dbbox()
view.save_image(os.environ["FXC_IMAGE"], width, int(width * box.height() / box.width()))
