# Link partition sign-off
include = "signoff/acb_link.limits.toml"
design = "designs/acb_link.json"

[files]
synth = "build/acb_link/1_synth.v"
odb = "build/acb_link/6_final.odb"
gds = "build/acb_link/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acb_link_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acb_link_shift.sdc"]

# Kit SRAM of the top, simulated with the partition where it stands
[[macro]]
name = "fakeram_256x128"

# Partition bench, which checks link words and link_time at the partition's own pins
[[extra_bench]]
top = "acb_link_tb"
files = ["model/acb_model_pkg.sv", "tb/acb_cpri_source.sv", "tb/acb_link_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=words", "+test=sync_losses", "+test=withdraw"]

# Port budgets of the partition
[[timing.port]]
name = "rx_data*"
input_ns = [0.0, 0.95]

[[timing.port]]
name = "rx_ctrl*"
input_ns = [0.0, 0.95]

[[timing.port]]
name = "scan_en"
input_pct = [0.0, 10.0]

[[timing.port]]
name = "test_mode"
input_pct = [0.0, 10.0]

[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Unused bits of the register words
[[allow]]
what = "constant_output"
names = ["csr_rdata[24]", "csr_rdata[25]", "csr_rdata[26]", "csr_rdata[27]", "csr_rdata[28]", "csr_rdata[29]", "csr_rdata[30]"]
reason = "no partition register has a field in bits 30 to 24, so they read zero"

[[allow]]
what = "unread_input"
names = ["csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]"]
reason = "no partition register has a field in bits 15 to 13 or 30 to 24"

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chains are stitched after global placement"

# Crossings between rx_clk and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer.write_gray*", "u_elastic_buffer.read_gray*"]
reason = "Gray pointers of the elastic buffer"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer.overflow_flag", "u_elastic_buffer.overflow_seen"]
reason = "overflow flag and its acknowledge, four-phase"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_slice.enable_request*", "u_shadow.enabled*"]
reason = "enable request and acknowledge, four-phase"

[[crossing]]
scheme = "synchroniser"
from = ["u_framer.state*"]
reason = "framer state, taken by the core half after two equal samples"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "rst_core_n"]
reason = "reset pins into their synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.release_stage2*", "u_core_rx_reset_sync.release_stage2*", "u_rx_core_reset_sync.release_stage2*", "u_rx_reset_sync.release_stage2*"]
reason = "each half's reset copied into the other domain for the elastic buffer cascade"

[[crossing]]
scheme = "qualified"
from = ["u_register_slice.rate*", "u_register_slice.loss_threshold*", "u_register_slice.container_start*", "u_register_slice.container_length*", "u_register_slice.container_enable*"]
reason = "guarded registers, loaded into the shadow copy at the enable handshake and held by the guard"

[[crossing]]
scheme = "qualified"
from = ["u_elastic_buffer.g_entry[*].entry"]
reason = "buffer words, read under the synchronized write pointer"
