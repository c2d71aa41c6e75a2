# Final database of a metal-only ECO (releases 1.5 and 1.6)
# The routed branches are spliced into the edited DEF by eco/eco2_wires.py.
# A DEF written from the release database reads back byte for byte, so the
# DEF carries the whole layout.

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow timing.tcl]

set out_dir $::env(ECO_DIR)
set stem [expr {[info exists ::env(ECO_STEM)] ? $::env(ECO_STEM) : "eco2"}]
set title "ECO [string range $stem 3 end]"
set report_dir $out_dir/reports
file mkdir $report_dir

set_thread_count $::env(PNR_THREADS)
read_corner_libraries
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)
source $::env(ECO_PLAN_TCL)

# The spares that no ECO has used stay dont_touch for the next fix. An
# earlier ECO's table (ECO_USED_SPARES) names the cells that it used.
set used_before {}
if {[info exists ::env(ECO_USED_SPARES)] && $::env(ECO_USED_SPARES) ne ""} {
    set fh [open $::env(ECO_USED_SPARES)]
    foreach line [lrange [split [string trim [read $fh]] "\n"] 1 end] {
        lappend used_before [lindex [split $line ,] 0]
    }
    close $fh
    if {[llength $used_before] == 0} {
        error "no spares in $::env(ECO_USED_SPARES)"
    }
}
set block [ord::get_db_block]
set untouched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "${spare_prefix}_*" $name] && $name ni $eco_spares && $name ni $used_before} {
        $inst setDoNotTouch 1
        incr untouched
    }
}
puts "ECO finish: [llength $eco_spares] spares used, [llength $used_before] used before, $untouched left dont_touch"

set ::clock_tree_built 1
read_flow_constraints

# Checks
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}
drt::check_drc -output_file $report_dir/drc_final.rpt
set drc_count [routing_violations $report_dir/drc_final.rpt]
set antenna_count [check_antennas -report_file $report_dir/antenna_final.rpt]
set open_count 0
foreach name $eco_nets {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        puts "ECO finish: net $name has no wires"
        incr open_count
    }
}
puts "ECO finish: $drc_count routing violations, $antenna_count antenna violations, $open_count unrouted nets"
if {$drc_count > 0 || $antenna_count > 0 || $open_count > 0} {
    error "the ECO layout is not clean"
}

# Results
write_db $out_dir/5_final.odb
write_def $out_dir/5_final.def
set physical_cells [concat $fill_cells [list $tap_master]]
write_verilog -remove_cells $physical_cells $out_dir/5_final.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/5_final.spef
read_corner_spef $out_dir/5_final.spef
read_flow_constraints_timed

write_slack_report $report_dir/timing_final.rpt "$title routes, extracted"
write_clock_report $report_dir/clocks_final.rpt "$title routes, extracted"
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $report_dir/worst_setup_final.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $report_dir/worst_hold_fast_final.rpt
report_checks -path_delay min -corner slow -group_path_count 5 -format end > $report_dir/worst_hold_slow_final.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits_final.rpt
