# Picture of a window of a GDS, with the layers named
#   klayout -zz -r flow/picture_window.py -rd gds=... -rd box=x1,y1,x2,y2 (um)
#     -rd layers=Metal2,Metal3 -rd layer_props=sg13g2.lyp -rd image=out.png -rd width=800
import pya

view = pya.LayoutView()
view.load_layout(gds, pya.LoadLayoutOptions(), True)
view.max_hier()
view.load_layer_props(layer_props)
view.add_missing_layers()
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("background-color", "#ffffff")

shown = set(layers.split(","))
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    props.visible = props.name in {layer + ".drawing" for layer in shown}
    view.set_layer_properties(node, props)
    node.next()

x1, y1, x2, y2 = (float(v) for v in box.split(","))
view.zoom_box(pya.DBox(x1, y1, x2, y2))
size = int(width)
view.save_image(image, size, int(size * (y2 - y1) / (x2 - x1)))
