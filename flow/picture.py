import sys

import klayout.lay as lay

gds, out = sys.argv[1], sys.argv[2]

# the merged GDS, signal layers only: the M6 and M7 grid would hide the rest
view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    if properties.source_layer >= 60:
        properties.visible = False
        view.set_layer_properties(layers, properties)
    layers.next()
view.zoom_fit()
view.save_image(out, 560, 720)
