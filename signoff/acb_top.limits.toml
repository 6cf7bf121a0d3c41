# Bonder top level: limits from the specification
kind = "block"
kit = "asap7"

# Ceiling at twice the estimate of 16,000 cells of the top's own
cells = 32000

# Functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 2.712
uncertainty_ns = [0.008, 0.080]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Scan shift at 100 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rx_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.080]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Link inputs from the adjacent PHY
[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.0, 0.95]

[[timing.port]]
name = "rx_ctrl*"
modes = ["func"]
input_ns = [0.0, 0.95]

# Pool fabric bus
[[timing.port]]
name = "pool_credit"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "pool_*"
modes = ["func"]
output_ns = [0.0, 0.45]

# Register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
# Share of the 3% rail budget; each partition takes 0.5%
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 3.0

# All eight links at the high rate, every container in use
[[goal]]
figure = "bench_output_msps"
min = 5529.0

# Outline of the frozen floorplan: eight partitions in a row at 58%, 8 um channels, SRAM band and south band
[[goal]]
figure = "die_area_um2"
max = 91400.0
