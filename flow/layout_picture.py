import pya

# Variables come from klayout -rd: gds, lyp, out, width.
view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Metal only, so that the routing and the SRAMs read at a small size.
shown = {metal + ".drawing" for metal in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.name in shown
    view.set_layer_properties(layer, properties)
    layer.next()

box = view.cellview(0).layout().top_cell().dbbox()
size = int(width)
height = int(size * box.height() / box.width())
view.save_image_with_options(out, size, height, 0, 0, 0, box, False)
