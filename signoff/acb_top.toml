# Bonder top sign-off
include = "signoff/acb_top.limits.toml"
design = "design.json"

[files]
synth = "build/acb_top/1_synth.v"
odb = "build/acb_top/6_final.odb"
gds = "build/acb_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acb_top_shift.sdc"]

# Kit SRAM, deskew buffer of each link
[[macro]]
name = "fakeram_256x128"

# Hardened link partition
[[macro]]
name = "acb_link"
lef = "build/acb_link/views/acb_link.lef"
gds = "build/acb_link/6_final.gds"
lib = { slow = "build/acb_link/views/acb_link_ss.lib", typical = "build/acb_link/views/acb_link_tt.lib", fast = "build/acb_link/views/acb_link_ff.lib" }

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chains are stitched after global placement"
