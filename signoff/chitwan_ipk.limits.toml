# Chitwan-IPK: the specification's limits for the block chitwan_ipk

kind = "block"
kit = "asap7"

# planned size in placed standard cells, corrected after trial synthesis at
# the largest calendar depth (32); synthesis may hold 1.5 times this
cells = 42000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM macro at full access rate: 1.8 mW at a 1.125 GHz core clock,
# scaled with the core clock to 1.25 GHz (1.8 x 1.25 / 1.125); the lane
# buffers write at the lane clock, so 2.0 mW bounds them from above
[power.macro_mw]
ipk_ram_2clk_64x64 = 2.0
ipk_ram_1r1w_64x64 = 2.0

# longest Gray pointer bound: one rx_clk period at 830.08 MHz + 100 ppm;
# pointers captured by core_clk are bounded by one core period
[timing]
max_delay_ns = 1.20458

# functional mode; core_clk at the 1.25 GHz speed grade, setup
# uncertainty 3% of the period
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 1.20458
uncertainty_ns = [0.008, 0.03615]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

# scan shift: all six clocks at 250 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.0, 0.48]

[[timing.port]]
name = "rx_ctl*"
modes = ["func"]
input_ns = [0.0, 0.48]

[[timing.port]]
name = "seg_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 1.8]

# lane data accepted at line rate, from the workload run's FIGURE line
[[goal]]
figure = "bench_throughput_gbps"
min = 212.0

# outline fixed at RTL freeze: 1.5:1 at 46% starting utilization,
# 171.45 x 114.21 um
[[goal]]
figure = "die_area_um2"
max = 19600
