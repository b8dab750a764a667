# Placement picture from flow/place_image.tcl boxes (BOXES and PNG in the environment)
import os
import re
import pya

palette = [0xe6194b, 0x3cb44b, 0x4363d8, 0xf58231, 0x911eb4, 0x46a0a0, 0xf032e6, 0x9a6324,
           0x808000, 0x000075, 0xbcbd22, 0xff7f0e, 0x17becf, 0x8c564b, 0x2ca02c, 0xd62728,
           0x00ced1, 0x00a0ff, 0xff69b4, 0x556b2f, 0x8a2be2, 0xdaa520, 0x20b2aa, 0x800000]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("wishram")
layers = {}
groups = []

with open(os.environ["BOXES"]) as boxes:
    for line in boxes:
        kind, group, *corners = line.split("\t")
        x0, y0, x1, y1 = (int(value) for value in corners)
        if kind == "cell":
            # Instances of one array share a colour: u_walk[0] and u_walk[3] alike.
            group = re.sub(r"\[\d+\]$", "", group.replace("\\", ""))
            if group not in groups and group != "top":
                groups.append(group)
            key = ("cell", group)
        elif kind == "spare":
            # Spare cells are a pixel or two wide at this scale, so we mark
            # each with a 1.5 um square about its centre.
            x_mid, y_mid = (x0 + x1) // 2, (y0 + y1) // 2
            x0, y0, x1, y1 = x_mid - 750, y_mid - 750, x_mid + 750, y_mid + 750
            key = ("spare", "")
        else:
            key = (kind, "")
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        top.shapes(layers[key]).insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
view.set_config("grid-visible", "false")
for (kind, group), index in sorted(layers.items(), key=lambda item: item[0][0] == "spare"):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    properties.source_layer_index = index
    if kind == "die":
        properties.frame_color = 0x000000
        properties.dither_pattern = 1
    elif kind == "macro":
        properties.frame_color = 0x404040
        properties.fill_color = 0xc8c8c8
        properties.dither_pattern = 0
    elif kind == "pin":
        properties.frame_color = 0x000000
        properties.fill_color = 0x000000
        properties.dither_pattern = 0
    elif kind == "spare":
        properties.frame_color = 0x000000
        properties.fill_color = 0xffff00
        properties.dither_pattern = 0
    elif group == "top":
        properties.frame_color = 0xb4b4b4
        properties.fill_color = 0xb4b4b4
        properties.dither_pattern = 0
    else:
        color = palette[groups.index(group) % len(palette)]
        properties.frame_color = color
        properties.fill_color = color
        properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(os.environ["PNG"], 1600, 420)

# Cells of the top level (ABC's combinational cells among them) are grey.
for index, group in enumerate(groups):
    print(f"#{palette[index % len(palette)]:06x} {group}")
if ("spare", "") in layers:
    print("#ffff00 spare cells, 1.5 um squares")
