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

# each SRAM macro at full access rate
[power.macro_mw]
ipk_ram_2clk_64x64 = 1.8
ipk_ram_1r1w_64x64 = 1.8

# longest Gray pointer bound: one rx_clk period at 830.08 MHz + 100 ppm
[timing]
max_delay_ns = 1.20458

# functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.88888
uncertainty_ns = [0.008, 0.02667]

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
