import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1/0)"

view = pya.LayoutView()
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                   ("text-visible", "false"), ("cell-box-visible", "false")):
    view.set_config(key, value)
view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()

shown = {"OUTLINE": 0x3060c0}
shown.update({name: colour for name, colour in zip(layers.split(), (0xd04040, 0x40a040))})
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    name = props.source_name if props.source_name else props.name
    base = name.split(".")[0].split(" ")[0]
    visible = base in shown and (base == "OUTLINE" or "PIN" in name.upper() or "." not in name)
    props.visible = visible
    if visible:
        props.fill_color = shown[base]
        props.frame_color = shown[base]
        props.dither_pattern = 1 if base == "OUTLINE" else 5
    view.set_layer_properties(node, props)
    node.next()

view.zoom_fit()
view.save_image(png, int(width), int(height))
