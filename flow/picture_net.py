# Picture of one routed net with the cells on it, from a final DEF
#   klayout -zz -r flow/picture_net.py -rd def_file=6_final.def -rd net=NAME -rd lefs="..."
#     -rd layer_map=sg13g2.map -rd layer_props=sg13g2.lyp -rd image=out.png -rd width=900
import os
import re

import pya

# A DEF that holds the net and its cells alone
with open(def_file) as f:
    text = f.read()
head = text[: text.index("\nCOMPONENTS")]
nets = text[text.index("\nNETS") :]
match = re.search(r"\n\s*- " + re.escape(net) + r" .*?;\n", nets, re.S)
if match is None:
    raise SystemExit(f"no net {net} in {def_file}")
net_text = match.group(0)
instances = {name.replace("\\", "") for name, _ in re.findall(r"\( (\S+) (\S+) \)", net_text.split("+")[0])}
components = []
for line in text[text.index("\nCOMPONENTS") : text.index("\nEND COMPONENTS")].splitlines():
    fields = line.split()
    if len(fields) > 1 and fields[0] == "-" and fields[1].replace("\\", "") in instances:
        components.append(line)
small = os.path.splitext(image)[0] + ".def"
with open(small, "w") as out:
    out.write(head + f"\nCOMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\n")
    out.write(f"NETS 1 ;{net_text}END NETS\nEND DESIGN\n")

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.map_file = layer_map
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (0/0)"

view = pya.LayoutView()
view.load_layout(small, options, True)
view.max_hier()
view.load_layer_props(layer_props)
view.add_missing_layers()
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
shown = {"Metal1.drawing", "Metal2.drawing", "Metal3.drawing", "Metal4.drawing", "Metal5.drawing",
         "Via1.drawing", "Via2.drawing", "Via3.drawing", "Via4.drawing"}
colours = {"Metal1.drawing": 0x808080, "Metal2.drawing": 0x2060e0, "Metal3.drawing": 0xe02020,
           "Metal4.drawing": 0x20a040, "Metal5.drawing": 0xc08000}
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    props.visible = props.source_layer == 0 or props.name in shown
    if props.name in colours:
        props.fill_color = props.frame_color = colours[props.name]
        props.width = 3
    if props.source_layer == 0:
        props.fill_color = 0xd0d0d0
        props.frame_color = 0x606060
    view.set_layer_properties(node, props)
    node.next()

# The net's wires and a margin of 20 um
points = re.findall(r"\( (-?\d+) (-?\d+)", net_text)
xs = [int(x) / 1000.0 for x, _ in points]
ys = [int(y) / 1000.0 for _, y in points]
view.zoom_box(pya.DBox(min(xs) - 20, min(ys) - 20, max(xs) + 20, max(ys) + 20))
size = int(width)
view.save_image(image, size, int(size * 0.75))
