# Routed picture: M3 to M7 from the final GDS, with the die and macros from
# flow/place_image.tcl boxes (GDS, BOXES and PNG in the environment)
# M2 is left out, because its followpin rails would cover the cells.
import os
import pya

metals = [("M3", 30, 0x3cb44b), ("M4", 40, 0xf58231),
          ("M5", 50, 0xe6194b), ("M6", 60, 0x911eb4), ("M7", 70, 0x808000)]

layout = pya.Layout()
layout.read(os.environ["GDS"])
top = layout.top_cell()

# Die and macro outlines on layers of their own
outline = layout.layer(1000, 0)
macros = layout.layer(1001, 0)
with open(os.environ["BOXES"]) as boxes:
    for line in boxes:
        kind, group, *corners = line.split("\t")
        x0, y0, x1, y1 = (int(value) for value in corners)
        box = pya.DBox(x0 / 1000.0, y0 / 1000.0, x1 / 1000.0, y1 / 1000.0)
        if kind == "die":
            top.shapes(outline).insert(box)
        elif kind == "macro":
            top.shapes(macros).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def add_layer(layer, datatype, frame, fill, pattern):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)


add_layer(1001, 0, 0x404040, 0xdcdcdc, 0)
for name, number, color in metals:
    add_layer(number, 0, color, color, 0)
add_layer(1000, 0, 0x000000, 0x000000, 1)

view.zoom_fit()
view.save_image(os.environ["PNG"], 1600, 420)
