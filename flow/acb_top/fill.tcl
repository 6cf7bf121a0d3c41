# Top fill

source flow/acb_top/setup.tcl
open_stage 5_3_eco

# Fill every gap in the rows
# Decap cells go first, and the half-site filler closes what is left. With LVT fillers alone the placer stops
# (DPL-0050, no fillers for SLVTN), so every threshold voltage gets its own.
set fill_cells {}
foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    foreach vt {L R SL} {
        lappend fill_cells ${master}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

save_stage 5_4_fill
