# Renders a layout (a GDS, or a DEF read with its LEFs) to a small PNG with KLayout.
import os
import pya

source = input_file            # noqa: F821  (set with -rd input_file=...)
target = output_file           # noqa: F821
lefs = globals().get("lef_files", "").split()
size = int(globals().get("size", "800"))
layer_properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")

view = pya.LayoutView()
if source.endswith(".def"):
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    view.load_layout(source, options, True)
else:
    view.load_layout(source, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.save_image(target, size, size)
