# Ports by interface, sourced by each mode's SDC

# Drivers and loads
# Every input, clocks included, is taken as driven by a small kit buffer,
# the last repeater or flop of the neighbouring block. Outputs see about
# 2 fF: a few gate inputs and a short wire on the other side of the edge.
# The block's timing views are written with sdc_views set and no drivers,
# because a clock port's driver would be counted into every arc.
if {!([info exists ::sdc_views] && $::sdc_views)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 2 [all_outputs]

# Budgets count from the mean clock arrival at the port registers, which
# at_mean_arrival finds once the tree is built. It walks every register, so each
# clock is asked once.
source /opt/signoff/sdc.tcl
set arrival [dict create]
foreach clock [dict keys $clock_table] {
    dict set arrival $clock [at_mean_arrival $clock]
}

# Outside budgets, from the specification's limits
set lane_budget $limits_port_budget(rx_data*,input)
if {$limits_port_budget(rx_ctl*,input) != $lane_budget} {
    error "ports.tcl: rx_data and rx_ctl budgets differ"
}
set segment_input_budget $limits_port_budget(seg_*,input)
set segment_output_budget $limits_port_budget(seg_*,output)
set ring_input_budget $limits_port_budget(ring_in_*,input)
set ring_output_budget $limits_port_budget(ring_out_*,output)

# Lanes: 480 ps outside, from each lane's own recovered clock
foreach lane {0 1 2 3} {
    set lane_clock [dict get $arrival rx_clk$lane]
    set lane_ports [get_ports [list rx_data$lane* rx_ctl$lane*]]
    set_input_delay {*}$lane_clock -max $lane_budget $lane_ports
    set_input_delay {*}$lane_clock -min 0 $lane_ports
}

# Segment port: 445 ps outside, both ways
set core_clock [dict get $arrival core_clk]
set segment_outputs [get_ports [list seg_valid seg_data* seg_desc*]]
set_input_delay {*}$core_clock -max $segment_input_budget [get_ports seg_ready]
set_input_delay {*}$core_clock -min 0 [get_ports seg_ready]
set_output_delay {*}$core_clock -max $segment_output_budget $segment_outputs
set_output_delay {*}$core_clock -min 0 $segment_outputs

# Ring: 1.8 ns outside, both ways
set ring_clock [dict get $arrival ring_clk]
set ring_inputs [get_ports [list ring_in_data* ring_in_valid]]
set ring_outputs [get_ports [list ring_out_data* ring_out_valid]]
set_input_delay {*}$ring_clock -max $ring_input_budget $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max $ring_output_budget $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Scan chains: 0 to 10 on core_clk, 11 to 14 on rx_clk0 to rx_clk3, 15 on ring_clk
# A chain's ports meet the tester or the chip's scan routing through a
# register near the pin, so a fifth of the chain clock's period is left
# outside the block in each direction.
set chain_clocks [concat [lrepeat 11 core_clk] rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk]
for {set chain 0} {$chain < 16} {incr chain} {
    set chain_clock [lindex $chain_clocks $chain]
    set outside [expr {0.2 * [lindex [dict get $clock_table $chain_clock] 0]}]
    set chain_arrival [dict get $arrival $chain_clock]
    set_input_delay {*}$chain_arrival -max $outside [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$chain_arrival -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_arrival -max $outside [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_arrival -min 0 [get_ports "scan_out\[$chain\]"]
}
