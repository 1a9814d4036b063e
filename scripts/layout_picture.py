# Draws a finished GDS as a small PNG with the kit's layer colours (klayout -zz).
import os
import pya

properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
size = int(globals().get("size", "600"))   # noqa: F821
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(input_file, False)   # noqa: F821
view.load_layer_props(properties)
view.max_hier()
view.zoom_fit()
view.save_image(output_file, size, size)   # noqa: F821
