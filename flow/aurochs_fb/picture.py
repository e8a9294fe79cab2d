# Layout picture

import os
import pya

# Read the DEF with its LEF views
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = os.environ["PICTURE_LEFS"].split()
config.macro_resolution_mode = 1
config.produce_lef_pins = True
layout = pya.Layout()
layout.read(os.environ["PICTURE_DEF"], options)

# Draw the die with the supply layers hidden
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.max_hier()
hidden = ("Metal5", "TopMetal1", "TopMetal2", "TopVia1", "TopVia2", "Via4")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if any(name in properties.source for name in hidden):
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 1200, 800)
print("Picture in " + os.environ["PICTURE_PNG"])
