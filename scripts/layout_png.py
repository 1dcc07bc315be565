"""Draws a DEF with its cell outlines and lower metals into a small PNG (KLayout, headless)."""

import os

import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = os.environ["PNG_LEFS"].split()
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.macro_resolution_mode = 1
lefdef.produce_special_routing = False
lefdef.produce_labels = False
lefdef.produce_pin_names = False
lefdef.produce_obstructions = False

view = pya.LayoutView()
view.load_layout(os.environ["PNG_DEF"], options, True)
view.max_hier()
for layer in view.each_layer():
    name = layer.source
    layer.visible = "OUTLINE" in name or name.startswith(("met1", "met2", "met3"))
    if "OUTLINE" in name:
        layer.fill_color = 0x2060C0
        layer.frame_color = 0x2060C0
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(os.environ["PNG_OUT"], 700, 550)
