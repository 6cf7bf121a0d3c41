# Link partition GDS
# Run as: klayout -zz -rd def_file=DEF -rd gds_file=GDS -rd design=NAME -r stream_gds.py

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
vts = ["L", "R", "SL"]

# Take the layer map and reader options from the kit's technology
# The LEF paths are given whole, because the technology's own paths count from the DEF's folder.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in vts
]
options.lefdef_config.read_lef_with_def = False

# Read the routed design
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    print("stream_gds: no cell %s in %s" % (design, def_file))
    sys.exit(1)
print("stream_gds: read %s" % def_file)

# Empty the cells that the LEF abstracts gave, keeping the vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Fill them from the kit's layouts of the three threshold voltages
for vt in vts:
    path = os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt)
    layout.read(path)
    print("stream_gds: merged %s" % path)

# Keep only the design's tree
streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed_top = streamed.create_cell(design)
streamed_top.copy_tree(top)

# Check that every cell has a layout and hangs under the top
errors = 0
for cell in streamed.each_cell():
    if cell.is_empty():
        print("stream_gds: cell %s has no layout" % cell.name)
        errors += 1
    elif cell.cell_index() != streamed_top.cell_index() and cell.parent_cells() == 0:
        print("stream_gds: cell %s is an orphan" % cell.name)
        errors += 1
if errors:
    sys.exit(1)

# Write the stream without dates, so that the same layout gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
streamed.write(gds_file, save_options)
print("stream_gds: wrote %s with %d cells" % (gds_file, streamed.cells()))
