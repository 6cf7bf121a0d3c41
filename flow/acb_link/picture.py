# Link partition picture
# Run as: klayout -zz -rd gds_file=GDS -rd png_file=PNG -r picture.py

import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Show the routing layers M2 to M5 and the outline in the kit's colours
# The cells' own layers would cover the wires, so they are hidden.
shown = {20, 30, 40, 50, 100, 235}
view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = node.source_layer in shown and node.source_datatype == 0
    layers.next()
view.zoom_fit()

# Save the picture
view.save_image(png_file, 2000, 2000)
print("picture: wrote %s" % png_file)
