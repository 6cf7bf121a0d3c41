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
report = "build/acb_link/signoff/report.json"

# Scan ports at the east edge, up to 500 um from link 0
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

# Functional budgets, also held in the shift mode
[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 0.95]

[[timing.port]]
name = "pool_credit"
modes = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "pool_*"
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chains are stitched after global placement"
