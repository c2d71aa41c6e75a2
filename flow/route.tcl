# Routing of chitwan_ipk

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]

set design $::env(DESIGN)
set out_dir $::env(PNR_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

set_thread_count $::env(PNR_THREADS)

# Clock trees and constraints
read_corner_libraries
read_db $out_dir/3_cts.odb
set ::clock_tree_built 1
read_flow_constraints
add_macro_hold_margin
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment

# Clock leaf nets
# The leaf nets go on the clock layers too. How a router is told so differs
# between tools, so the commands stand in a file of their own.
source $::env(PNR_CLOCK_LAYERS_HOOK)

# Global route
# Without -allow_congestion the route stops on any overflow left.
set start [clock seconds]
global_route -congestion_report_file $report_dir/congestion_route.rpt -verbose
puts "Routing: global route took [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
read_flow_constraints_timed
write_slack_report $report_dir/timing_groute_first.rpt "first global route"

# Repair on global routes
set start [clock seconds]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $route_hold_margin
set_dont_use [get_lib_cells $hold_delay_cells]
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
puts "Routing: repair on global routes took [expr {[clock seconds] - $start}] s"

estimate_parasitics -global_routing
read_flow_constraints_timed
write_slack_report $report_dir/timing_groute.rpt "global routes after repair"
write_clock_report $report_dir/clocks_groute.rpt "global routes"
set antenna_count [check_antennas -report_file $report_dir/antenna_groute.rpt]
puts "Routing: $antenna_count antenna violations on global routes"

# Fill
# Filler and decap cells go in before detailed routing, so that the router
# sees the decaps' M1 shapes.
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $out_dir/4_groute.odb

# Gate for detailed routing
# Timing must be nearly met on the global routes first: what is missed by
# more is mended on the placement, not by the router.
set setup_slack [worst_slack_at max slow]
set hold_slack [expr {min([worst_slack_at min fast], [worst_slack_at min slow])}]
puts [format "Routing: worst setup %.1f ps, worst hold %.1f ps on global routes" $setup_slack $hold_slack]
if {$setup_slack < $route_setup_gate || $hold_slack < $route_hold_gate} {
    error "timing on global routes is too far from met for detailed routing"
}

# Detailed route
# The iteration limit ends a route that does not converge, with its
# violations left in the report.
set start [clock seconds]
detailed_route -output_drc $report_dir/drc_route.rpt -droute_end_iter $detailed_route_iterations \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
puts "Routing: detailed route took [expr {[clock seconds] - $start}] s"
puts "Routing: [routing_violations $report_dir/drc_route.rpt] violations after detailed routing"

set antenna_count [check_antennas -report_file $report_dir/antenna_route.rpt]
puts "Routing: $antenna_count antenna violations after detailed routing"
if {$antenna_count > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $report_dir/drc_antenna.rpt -droute_end_iter $detailed_route_iterations -verbose 1
    set antenna_count [check_antennas -report_file $report_dir/antenna_route.rpt]
    puts "Routing: $antenna_count antenna violations after repair"
}

# Results
write_db $out_dir/4_route.odb
write_def $out_dir/4_route.def

# The timer takes the extracted parasitics only through a SPEF file.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/4_route.spef
read_corner_spef $out_dir/4_route.spef
read_flow_constraints_timed
write_slack_report $report_dir/timing_route.rpt "detailed routes, extracted"
write_clock_report $report_dir/clocks_route.rpt "detailed routes, extracted"
report_design_area
