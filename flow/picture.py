# Layout picture of a saved stage: cell and macro outlines, and the layers named
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.map_file = layer_map
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (0/0)"

# A GDS has the cells' own shapes, so it is read as it is
view = pya.LayoutView()
if def_file.endswith(".gds"):
    view.load_layout(def_file, pya.LoadLayoutOptions(), True)
else:
    view.load_layout(def_file, options, True)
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
    props.visible = props.source_layer == 0 or props.source.split("@")[0].strip() in shown
    if props.source_layer == 0:
        props.fill_color = 0x4060a0
        props.frame_color = 0x203060
        props.dither_pattern = 0
    view.set_layer_properties(node, props)
    node.next()
view.zoom_fit()
view.save_image(image, int(width), int(int(width) * 0.66))
