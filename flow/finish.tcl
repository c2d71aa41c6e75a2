# Final database of chitwan_ipk

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]

set design $::env(DESIGN)
set out_dir $::env(PNR_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

set_thread_count $::env(PNR_THREADS)

# Routed design and constraints
read_corner_libraries
read_db $::env(PNR_ROUTED_DB)
set ::clock_tree_built 1
read_flow_constraints

# Fill
# The rows were filled ahead of detailed routing. Gaps left since then get
# plain filler cells alone, since a decap's M1 could now break spacing to
# the wires.
set plain_fillers [lsearch -all -inline $fill_cells FILLER*]
filler_placement -prefix FINAL_FILLER_ $plain_fillers
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Routing checks
# A routing fault stops the stage here: the ECO stage mends it first.
drt::check_drc -output_file $report_dir/drc_final.rpt
set drc_count [routing_violations $report_dir/drc_final.rpt]
set antenna_count [check_antennas -report_file $report_dir/antenna_final.rpt]
puts "Final: $drc_count routing violations, $antenna_count antenna violations"
if {$drc_count > 0 || $antenna_count > 0} {
    error "the routed design is not clean"
}

# Results
# The database and DEF are written ahead of extraction.
write_db $out_dir/5_final.odb
write_def $out_dir/5_final.def
set physical_cells [concat $fill_cells [list $tap_master]]
write_verilog -remove_cells $physical_cells $out_dir/5_final.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/5_final.spef
read_corner_spef $out_dir/5_final.spef
read_flow_constraints_timed

write_slack_report $report_dir/timing_final.rpt "final routes, extracted"
write_clock_report $report_dir/clocks_final.rpt "final routes, extracted"
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $report_dir/worst_setup_final.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $report_dir/worst_hold_fast_final.rpt
report_checks -path_delay min -corner slow -group_path_count 5 -format end > $report_dir/worst_hold_slow_final.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits_final.rpt

# Cells and utilization
# Standard cells count without fill, decap and taps; utilization is cells,
# taps and macros over the core, as the floorplan counts it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cell_count 0
set cell_area 0.0
set spare_count 0
set spare_area 0.0
set tap_area 0.0
set macro_area 0.0
set fill_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] in $fill_cells} {
        incr fill_count
    } elseif {[$master getName] eq $tap_master} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        incr cell_count
        set cell_area [expr {$cell_area + $area}]
        if {[string match "${spare_prefix}_*" [$inst getName]]} {
            incr spare_count
            set spare_area [expr {$spare_area + $area}]
        }
    }
}
set summary [open $report_dir/cells_final.rpt w]
puts $summary [format "standard_cells   %d" $cell_count]
puts $summary [format "cell_area_um2    %.1f" $cell_area]
puts $summary [format "spare_cells      %d" $spare_count]
puts $summary [format "spare_area_um2   %.1f" $spare_area]
puts $summary [format "tap_area_um2     %.1f" $tap_area]
puts $summary [format "macro_area_um2   %.1f" $macro_area]
puts $summary [format "fill_cells       %d" $fill_count]
puts $summary [format "core_area_um2    %.1f" $core_area]
puts $summary [format "utilization_pct  %.2f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# Buffer trees of the test inputs: cells and the largest fanout in each
proc buffer_tree {net} {
    set cells 0
    set fanout [$net getITermCount]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lassign [buffer_tree [$output getNet]] below widest
                set cells [expr {$cells + 1 + $below}]
                set fanout [expr {max($fanout, $widest)}]
            }
        }
    }
    return [list $cells $fanout]
}
foreach port [list $scan_enable_port $test_mode_port] {
    lassign [buffer_tree [[$block findBTerm $port] getNet]] cells fanout
    puts $summary [format "%-16s %d buffers, largest fanout %d" $port $cells $fanout]
}
close $summary
report_cell_usage -file $report_dir/cell_usage_final.rpt
report_design_area
