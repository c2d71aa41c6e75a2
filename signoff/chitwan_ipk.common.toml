# Sign-off settings of chitwan_ipk that every layout of it shares

include = "signoff/chitwan_ipk.limits.toml"
patience = 3

[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/shift.sdc"]

# macros
[[macro]]
name = "ipk_ram_2clk_64x64"
lef = "views/ipk_ram_2clk_64x64.lef"
lib = { slow = "views/ipk_ram_2clk_64x64_ss.lib", typical = "views/ipk_ram_2clk_64x64_tt.lib", fast = "views/ipk_ram_2clk_64x64_ff.lib" }
model = ["views/ipk_ram_2clk_64x64.sv"]

[[macro]]
name = "ipk_ram_1r1w_64x64"
lef = "views/ipk_ram_1r1w_64x64.lef"
lib = { slow = "views/ipk_ram_1r1w_64x64_ss.lib", typical = "views/ipk_ram_1r1w_64x64_tt.lib", fast = "views/ipk_ram_1r1w_64x64_ff.lib" }
model = ["views/ipk_ram_1r1w_64x64.sv"]

# committed macro views against a fresh run of their generator
[[rebuilt]]
committed = "views/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

# port drivers and loads, which the specification leaves to the block
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

# scan ports: a fifth of the chain clock's period outside, as the SDC sets
# it. The first entry that matches a port binds, so the ring chain (15) and
# the lane chains (11 to 14) stand before the core chains. Brackets in a
# name are matched as written.
[[timing.port]]
name = "scan_*[15]"
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name = "scan_*[11]"
modes = ["func"]
input_ns = [0.0, 0.240916]
output_ns = [0.0, 0.240916]

[[timing.port]]
name = "scan_*[12]"
modes = ["func"]
input_ns = [0.0, 0.240916]
output_ns = [0.0, 0.240916]

[[timing.port]]
name = "scan_*[13]"
modes = ["func"]
input_ns = [0.0, 0.240916]
output_ns = [0.0, 0.240916]

[[timing.port]]
name = "scan_*[14]"
modes = ["func"]
input_ns = [0.0, 0.240916]
output_ns = [0.0, 0.240916]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.16]
output_ns = [0.0, 0.16]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.write_gray", "u_lane*.read_gray"]
reason = "Gray pointers of the elastic buffers: one bit changes per step, two-stage ipk_sync at the other side"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.overflow_toggle"]
reason = "overflow toggle: a level that changes once per event, edge-detected after a two-stage ipk_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.acknowledge"]
reason = "four-phase request and acknowledge between the ring node and the core"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.sideband"]
reason = "sideband flops of written entries, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.command_address", "u_ring.command_data", "u_ring.command_write"]
reason = "ring command held stable while the request is high; the core takes it after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.reply_data", "u_ring.reply_error"]
reason = "core reply held stable while the acknowledge is high; the ring side takes it after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage*"]
reason = "core reset: asserted at once in its own domain, released by a two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rx_rst_n*"]
to = ["u_lane*.u_lane_reset_sync.stage*"]
reason = "lane reset: asserted at once in its own domain, released by a two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring.u_ring_reset_sync.stage*"]
reason = "ring reset: asserted at once in its own domain, released by a two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "rx_rst_n*", "ring_rst_n"]
to = ["u_lane*.u_core_reset_sync_rx.stage*", "u_lane*.u_lane_reset_sync_core.stage*", "u_ring.u_ring_reset_sync_core.stage*", "u_ring.u_core_reset_sync_ring.stage*"]
reason = "a reset entering a running domain: assertion and release both pass a two-stage synchronizer"
