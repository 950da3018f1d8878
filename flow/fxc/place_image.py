import os
import re

import pya

# CELL SIZES FROM THE LEFS
platform = os.environ["PLATFORM_DIR"]
sizes = {}
for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeram_256x128.lef", "fakeregfile_64x64.lef"):
    text = open(os.path.join(platform, "lef", name)).read()
    for macro, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[macro] = (float(width), float(height))

# PLACED DESIGN FROM THE DEF
text = open(os.environ["FXC_PLACED_DEF"]).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group(0)
placed = re.findall(r"- \S+ (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components)

picture = pya.Layout()
picture.dbu = 0.001
top = picture.create_cell("fxc")
kinds = ("outline", "cells", "flops", "macros")
layers = {kind: picture.layer(number, 0) for number, kind in enumerate(kinds, start=1)}


def box(x0, y0, width, height):
    return pya.Box(round(x0 * 1000), round(y0 * 1000), round((x0 + width) * 1000), round((y0 + height) * 1000))


top.shapes(layers["outline"]).insert(box(die[0], die[1], die[2] - die[0], die[3] - die[1]))
for master, x, y, orient in placed:
    width, height = sizes.get(master, (0, 0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master.startswith("fake"):
        kind = "macros"
    elif master.startswith(("SDF", "DFF", "ICG")):
        kind = "flops"
    else:
        kind = "cells"
    top.shapes(layers[kind]).insert(box(int(x) / units, int(y) / units, width, height))

# RENDERING
view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for kind, color, dither in (("outline", 0x404040, 1), ("cells", 0xc4c4c4, 0),
                            ("flops", 0x4f9a4f, 0), ("macros", 0x3b6fb6, 0)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{kinds.index(kind) + 1}/0"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["FXC_IMAGE"], 900, 620)
