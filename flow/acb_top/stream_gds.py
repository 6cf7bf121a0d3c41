# Top GDS
# Run as: klayout -zz -rd def_file=DEF -rd gds_file=GDS -rd link_lef=LEF -rd link_gds=GDS -r stream_gds.py

import os
import sys

import pya

design = "acb_top"
partition = "acb_link"
sram = "fakeram_256x128"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
vts = ["L", "R", "SL"]

# Take the layer map and reader options from the kit's technology
# The LEF paths are given whole, because the technology's own paths count from the DEF's folder.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in vts]
    + [os.path.join(platform, "lef", sram + ".lef"), os.path.abspath(link_lef)]
)
options.lefdef_config.read_lef_with_def = False

# Read the routed top
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    print("stream_gds: no cell %s in %s" % (design, def_file))
    sys.exit(1)
print("stream_gds: read %s" % def_file)

# Empty the cells that the LEF abstracts gave, keeping the vias
# The kit ships no layout for the SRAM, so it stays an empty cell and is judged by its pins.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Fill the standard cells from the kit's layouts of the three threshold voltages
for vt in vts:
    path = os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt)
    layout.read(path)
    print("stream_gds: merged %s" % path)

# Put the partition's own layout in place of its abstract
# Its standard cells are already the kit's, so the copies in its stream are skipped rather than added twice.
abstract = layout.cell(partition)
abstract.name = partition + "_abstract"
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
layout.read(link_gds, merge)
routed = layout.cell(partition)
if routed is None or routed.is_empty():
    print("stream_gds: %s holds no cell %s" % (link_gds, partition))
    sys.exit(1)
replaced = 0
for inst in list(top.each_inst()):
    if inst.cell_index == abstract.cell_index():
        inst.cell_index = routed.cell_index()
        replaced += 1
layout.delete_cell(abstract.cell_index())
print("stream_gds: merged %s into %d partitions" % (link_gds, replaced))
if replaced != 8:
    print("stream_gds: expected 8 partitions")
    sys.exit(1)

# Keep only the design's tree
streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed_top = streamed.create_cell(design)
streamed_top.copy_tree(top)

# Check that every cell but the SRAM has a layout and hangs under the top
errors = 0
for cell in streamed.each_cell():
    if cell.is_empty() and cell.name != sram:
        print("stream_gds: cell %s has no layout" % cell.name)
        errors += 1
    elif cell.cell_index() != streamed_top.cell_index() and cell.parent_cells() == 0:
        print("stream_gds: cell %s is an orphan" % cell.name)
        errors += 1
if errors:
    sys.exit(1)

# Write the stream
streamed.write(gds_file)
print("stream_gds: wrote %s with %d cells" % (gds_file, streamed.cells()))
