import pya

# Variables come from klayout -rd: boxes (from flow/placement_boxes.tcl), out, width.
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {"die": layout.layer(10, 0), "cell": layout.layer(12, 0), "macro": layout.layer(11, 0)}
with open(boxes) as lines:
    for line in lines:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(pya.DBox(*map(float, corners)))
drawing = out + ".gds"
layout.write(drawing)

view = pya.LayoutView()
view.load_layout(drawing, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Standard cells light, SRAMs and partitions dark, the die as a thin frame.
styles = {10: (0x00ffffff, 0xff000000, 1), 12: (0xff7fa8d8, 0xff7fa8d8, 0), 11: (0xff404040, 0xff202020, 0)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    fill, frame, pattern = styles[properties.source_layer]
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.set_layer_properties(layer, properties)
    layer.next()

frame = top.dbbox().enlarged(top.dbbox().width() * 0.01, top.dbbox().width() * 0.01)
size = int(width)
height = int(size * frame.height() / frame.width())
view.save_image_with_options(out, size, height, 0, 0, 0, frame, False)
