# Timing ECO on the routed database of chitwan_ipk

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]

set design $::env(DESIGN)
set out_dir $::env(PNR_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

set_thread_count $::env(PNR_THREADS)

# Routed design and constraints
read_corner_libraries
read_db $out_dir/4_route.odb
set ::clock_tree_built 1
read_flow_constraints
add_macro_hold_margin
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
source $::env(PNR_CLOCK_LAYERS_HOOK)

set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Extracted timing before the edit
extract_parasitics -ext_model_file $rules
write_spef $out_dir/4_eco_before.spef
read_corner_spef $out_dir/4_eco_before.spef
read_flow_constraints_timed
write_slack_report $report_dir/timing_eco_before.rpt "before the ECO, extracted"

# Cells as routed
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
# The routed cells are locked while new cells are legalized, so that only
# new and resized cells move.
set start [clock seconds]
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental

# Wires of changed nets
# Every net on a new, resized or moved cell loses its wires and is routed
# again from its guides.
set changed_insts 0
set changed_nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
            continue
        }
    }
    incr changed_insts
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed_nets [$net getName] $net
        }
    }
}
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: $changed_insts cells new or changed, [dict size $changed_nets] nets to route again, [expr {[clock seconds] - $start}] s"

# Fill and detailed route
# A pin that the router cannot reach on an untouched net stops the route.
# The fallback routes every signal net again from the guides it keeps.
filler_placement $fill_cells
global_connect
check_placement -verbose

set start [clock seconds]
set route_options [list -output_drc $report_dir/drc_eco.rpt -droute_end_iter $detailed_route_iterations \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1]
if {[catch {detailed_route {*}$route_options} message]} {
    puts "ECO: detailed route stopped: $message"
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route {*}$route_options
}
puts "ECO: detailed route took [expr {[clock seconds] - $start}] s"
puts "ECO: [routing_violations $report_dir/drc_eco.rpt] violations after detailed routing"
set antenna_count [check_antennas -report_file $report_dir/antenna_eco.rpt]
puts "ECO: $antenna_count antenna violations"

# Results
write_db $out_dir/4_eco.odb
write_def $out_dir/4_eco.def

extract_parasitics -ext_model_file $rules
write_spef $out_dir/4_eco.spef
read_corner_spef $out_dir/4_eco.spef
read_flow_constraints_timed
write_slack_report $report_dir/timing_eco.rpt "after the ECO, extracted"
write_clock_report $report_dir/clocks_eco.rpt "after the ECO, extracted"
report_design_area
