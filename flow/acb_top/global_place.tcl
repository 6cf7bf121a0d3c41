# Top global placement

source flow/acb_top/setup.tcl
open_stage 2_5_scan_swap

# Place the top's own cells around the fixed partitions and SRAMs
# The core is mostly macros and empty rows, so the target density is the kit's default, and the cells gather at
# their partitions, SRAMs and pins rather than spreading over the bands.
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

save_stage 3_1_global_place
