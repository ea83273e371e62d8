"""Renders a placed or routed DEF to a small PNG with KLayout."""

import os
import pya

platform = os.environ["PLATFORM_DIR"]
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [f"{platform}/lef/{name}" for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_64x256.lef", "fakeram7_256x256.lef")]
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")

# Outlines and M4, where the macro pins are, unless other layers are asked for
shown = tuple(os.environ.get("PICTURE_LAYERS", "OUTLINE M4").split())
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    properties.visible = properties.source.startswith(shown)
    view.set_layer_properties(layers, properties)
    layers.next()

view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 880, 560)
