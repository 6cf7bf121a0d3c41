# Link partition: limits from the specification
kind = "block"
kit = "asap7"

# Ceiling at twice the estimate of 22,000 cells
cells = 44000

[timing]
# Gray pointer bits, source flop to first synchronizer
max_delay_ns = 0.6

# Functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 2.712
uncertainty_ns = [0.008, 0.080]

# Scan shift at 100 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rx_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.080]

[limits]
# Share of the 3% rail budget; the top takes the rest
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Outline at the 58% starting utilization of the frozen RTL (56 by 54.54 um), one row of slack
[[goal]]
figure = "die_area_um2"
max = 3070.0
