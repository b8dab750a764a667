# Picture of the ECO around the bank arbiters: cells in grey, the ECO's
# cells in red, M2 to M4 of the final GDS over them, in a window given as
# WINDOW="x0 y0 x1 y1" in um (GDS, BOXES, WINDOW and PNG in the environment)
import os
import pya

x0, y0, x1, y1 = (float(v) for v in os.environ["WINDOW"].split())
metals = [("M2", 20, 0x4363d8), ("M3", 30, 0x3cb44b), ("M4", 40, 0xf58231)]

layout = pya.Layout()
layout.read(os.environ["GDS"])
top = layout.top_cell()

cells = layout.layer(1002, 0)
eco = layout.layer(1003, 0)
macros = layout.layer(1001, 0)
with open(os.environ["BOXES"]) as boxes:
    for line in boxes:
        kind, name, *corners = line.rstrip("\n").split("\t")
        a, b, c, d = (int(value) / 1000.0 for value in corners)
        box = pya.DBox(a, b, c, d)
        if kind == "macro":
            top.shapes(macros).insert(box)
        elif kind == "cell":
            top.shapes(cells).insert(box)
        elif kind == "eco":
            top.shapes(eco).insert(box)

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
add_layer(1002, 0, 0xb0b0b0, 0xe8e8e8, 0)
for name, number, color in metals:
    add_layer(number, 0, color, color, 5)
add_layer(1003, 0, 0xd00000, 0xff2020, 0)

view.zoom_box(pya.DBox(x0, y0, x1, y1))
width = 1600
height = int(width * (y1 - y0) / (x1 - x0))
view.save_image(os.environ["PNG"], width, height)
