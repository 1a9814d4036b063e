# Draws the boxes written by floorplan_picture.tcl as a small PNG (klayout -zz).
import pya

colours = {"die": "#ffffff", "pad": "#8c8c8c", "block": "#9ecae1", "sram": "#f4c542", "cell": "#3a7d44", "flop": "#c0392b"}
order = ["die", "pad", "block", "sram", "cell", "flop"]
layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(order, 1)}
for line in open(boxes_file):   # noqa: F821
    kind, *corner = line.split()
    x0, y0, x1, y1 = (round(float(value) / layout.dbu) for value in corner)
    top.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))

layout.write(output_file + ".gds")   # noqa: F821
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(output_file + ".gds", False)   # noqa: F821
view.clear_layers()
for kind in order:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{order.index(kind) + 1}/0@1"
    properties.fill_color = int(colours[kind][1:], 16)
    properties.frame_color = 0x404040 if kind in ("die", "pad", "block", "sram") else int(colours[kind][1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(output_file, int(globals().get("size", "700")), int(globals().get("size", "700")))   # noqa: F821
