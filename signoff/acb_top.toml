# Bonder top sign-off
include = "signoff/acb_top.limits.toml"
design = "design.json"
# The top is large: every tool of the run gets three times its time-out
patience = 3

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

# Bench runs beyond the twelve of the main bench
[[extra_bench]]
top = "acb_tb"
files = ["model/acb_model_pkg.sv", "tb/acb_cpri_source.sv", "tb/acb_pool_fabric.sv", "tb/acb_pool_monitor.sv", "tb/acb_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=skips", "+test=auto_align", "+test=readmit_late", "+test=collect_span", "+test=advance_wait", "+test=readmit_near", "+test=readmit_uneven", "+test=flag_collect", "+test=bond_midway",
            "+test=reserve_kept",
            "+test=bond_rewrite", "+test=flag_kept", "+test=collect_fail", "+test=clock_return", "+test=flag_reset", "+test=flag_release_stop", "+test=stale_start"]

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

# Clock-domain crossings of the top (Bonder specification, clocking: the CSR bridge between cfg_clk and clk_core)
[[crossing]]
scheme = "synchroniser"
from = ["u_regs_cfg.access_request", "u_regs_core.access_done"]
reason = "CSR access request and done, a four-phase handshake between cfg_clk and clk_core"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rx_rst_n*"]
to = ["u_link*.rst_core_n", "u_link*.rx_rst_n"]
reason = "reset pins of the hardened partitions: each partition takes rst_core_n and rx_rst_n into synchronizers of its own, whose reset scheme the partition's own sign-off judges"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "cfg_rst_n"]
reason = "reset pins into the top's own synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_regs_cfg.access_write", "u_regs_cfg.access_wdata*", "u_regs_cfg.access_address*"]
reason = "CSR command, held from the request until done and taken under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs_core.access_rdata*", "u_regs_core.access_error"]
reason = "CSR read data and error, held from done until the next request and taken under the synchronized done"

[[crossing]]
scheme = "static"
from = ["u_link*.csr_rdata[24]", "u_link*.csr_rdata[25]", "u_link*.csr_rdata[26]", "u_link*.csr_rdata[27]", "u_link*.csr_rdata[28]", "u_link*.csr_rdata[29]", "u_link*.csr_rdata[30]"]
to = ["u_regs_core.access_rdata"]
reason = "the partitions' read-data bits 30 to 24, which have no arc in the partition's view: every register of the link map reads zero there, so each partition ties them low and they never change"

# IR feed points, the chip grid's connections on every fourth M7 strap of a net (43.2 um apart) and at most 40 um
# apart along it; written by flow/acb_top/power_sources.tcl (make top-power-sources)
[power]
sources.VDD = [["M7", 19.280, 18.353], ["M7", 19.280, 52.916], ["M7", 19.280, 87.480], ["M7", 19.280, 122.044], ["M7", 19.280, 156.607], ["M7", 62.480, 18.353], ["M7", 62.480, 52.916], ["M7", 62.480, 87.480], ["M7", 62.480, 122.044], ["M7", 62.480, 156.607], ["M7", 105.680, 18.353], ["M7", 105.680, 52.916], ["M7", 105.680, 87.480], ["M7", 105.680, 122.044], ["M7", 105.680, 156.607], ["M7", 148.880, 18.353], ["M7", 148.880, 52.916], ["M7", 148.880, 87.480], ["M7", 148.880, 122.044], ["M7", 148.880, 156.607], ["M7", 192.080, 18.353], ["M7", 192.080, 52.916], ["M7", 192.080, 87.480], ["M7", 192.080, 122.044], ["M7", 192.080, 156.607], ["M7", 235.280, 18.353], ["M7", 235.280, 52.916], ["M7", 235.280, 87.480], ["M7", 235.280, 122.044], ["M7", 235.280, 156.607], ["M7", 278.480, 18.353], ["M7", 278.480, 52.916], ["M7", 278.480, 87.480], ["M7", 278.480, 122.044], ["M7", 278.480, 156.607], ["M7", 321.680, 18.353], ["M7", 321.680, 52.916], ["M7", 321.680, 87.480], ["M7", 321.680, 122.044], ["M7", 321.680, 156.607], ["M7", 364.880, 18.353], ["M7", 364.880, 52.916], ["M7", 364.880, 87.480], ["M7", 364.880, 122.044], ["M7", 364.880, 156.607], ["M7", 408.080, 18.353], ["M7", 408.080, 52.916], ["M7", 408.080, 87.480], ["M7", 408.080, 122.044], ["M7", 408.080, 156.607], ["M7", 451.280, 18.353], ["M7", 451.280, 52.916], ["M7", 451.280, 87.480], ["M7", 451.280, 122.044], ["M7", 451.280, 156.607], ["M7", 494.480, 18.353], ["M7", 494.480, 52.916], ["M7", 494.480, 87.480], ["M7", 494.480, 122.044], ["M7", 494.480, 156.607]]
sources.VSS = [["M7", 13.880, 18.353], ["M7", 13.880, 52.916], ["M7", 13.880, 87.480], ["M7", 13.880, 122.044], ["M7", 13.880, 156.607], ["M7", 57.080, 18.353], ["M7", 57.080, 52.916], ["M7", 57.080, 87.480], ["M7", 57.080, 122.044], ["M7", 57.080, 156.607], ["M7", 100.280, 18.353], ["M7", 100.280, 52.916], ["M7", 100.280, 87.480], ["M7", 100.280, 122.044], ["M7", 100.280, 156.607], ["M7", 143.480, 18.353], ["M7", 143.480, 52.916], ["M7", 143.480, 87.480], ["M7", 143.480, 122.044], ["M7", 143.480, 156.607], ["M7", 186.680, 18.353], ["M7", 186.680, 52.916], ["M7", 186.680, 87.480], ["M7", 186.680, 122.044], ["M7", 186.680, 156.607], ["M7", 229.880, 18.353], ["M7", 229.880, 52.916], ["M7", 229.880, 87.480], ["M7", 229.880, 122.044], ["M7", 229.880, 156.607], ["M7", 273.080, 18.353], ["M7", 273.080, 52.916], ["M7", 273.080, 87.480], ["M7", 273.080, 122.044], ["M7", 273.080, 156.607], ["M7", 316.280, 18.353], ["M7", 316.280, 52.916], ["M7", 316.280, 87.480], ["M7", 316.280, 122.044], ["M7", 316.280, 156.607], ["M7", 359.480, 18.353], ["M7", 359.480, 52.916], ["M7", 359.480, 87.480], ["M7", 359.480, 122.044], ["M7", 359.480, 156.607], ["M7", 402.680, 18.353], ["M7", 402.680, 52.916], ["M7", 402.680, 87.480], ["M7", 402.680, 122.044], ["M7", 402.680, 156.607], ["M7", 445.880, 18.353], ["M7", 445.880, 52.916], ["M7", 445.880, 87.480], ["M7", 445.880, 122.044], ["M7", 445.880, 156.607], ["M7", 489.080, 18.353], ["M7", 489.080, 52.916], ["M7", 489.080, 87.480], ["M7", 489.080, 122.044], ["M7", 489.080, 156.607]]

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
