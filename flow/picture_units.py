# Unit picture: macros grey, registers coloured by unit, other cells pale
import pya

colours = {
    "macro": 0x9a9a9a, "u_accumulator": 0xd62728, "u_capture": 0xff7f0e,
    "u_stimulus": 0x2ca02c, "u_tone_table": 0x8c564b, "u_result_store": 0xe377c2,
    "u_regs": 0x17becf, "u_ring_node": 0xbcbd22, "u_sequencer": 0x7f7f7f,
    "u_goertzel_bank": 0x1f3a93, "cells": 0xd8d8e8, "eco": 0x000000,
}
lane_colours = [0x1f77b4, 0x4a90d9, 0x6baed6, 0x3182bd, 0x08519c, 0x9ecae1, 0x2171b5, 0x4292c6]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("maesteg_frm")
layers = {}
die = None
for line in open(boxes):
    unit, *numbers = line.split()
    x0, y0, x1, y1 = (float(n) for n in numbers)
    box = pya.DBox(x0, y0, x1, y1)
    if unit == "die":
        die = box
        unit = "outline"
    if unit not in layers:
        layers[unit] = layout.layer(len(layers) + 1, 0, unit)
    if unit == "outline":
        edge = 3.0
        for side in (pya.DBox(x0, y0, x1, y0 + edge), pya.DBox(x0, y1 - edge, x1, y1),
                     pya.DBox(x0, y0, x0 + edge, y1), pya.DBox(x1 - edge, y0, x1, y1)):
            top.shapes(layers[unit]).insert(side)
    elif unit == "eco":
        # The late change's cells are a few um wide: drawn 4 um larger on
        # each side so that they show at the picture's scale
        top.shapes(layers[unit]).insert(box.enlarged(4, 4))
    else:
        top.shapes(layers[unit]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
order = sorted(layers, key=lambda unit: (unit != "cells", unit == "eco", unit == "outline"))
for unit in order:
    index = layers[unit]
    props = pya.LayerPropertiesNode()
    props.source_layer_index = index
    props.source_cellview = 0
    if unit == "outline":
        colour, dither = 0x000000, 0
    elif unit.startswith("lane"):
        colour, dither = lane_colours[int(unit[4:]) % len(lane_colours)], 0
    else:
        colour, dither = colours.get(unit, 0x444444), 0
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = dither
    props.width = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_box(die.enlarged(10, 10))
width = int(size)
view.save_image(image, width, int(width * die.height() / die.width()))
