# Top picture
# Run as: klayout -zz -rd gds_file=GDS -rd png_file=PNG -r picture.py

import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Show every level of the layout in the kit's colours
view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
view.zoom_fit()

# Save the picture, as wide as the die
view.save_image(png_file, 3000, 1000)
print("picture: wrote %s" % png_file)
