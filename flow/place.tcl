# Placement of chitwan_ipk

source [file join [file dirname [info script]] settings.tcl]

set design $::env(DESIGN)
set out_dir $::env(PNR_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

set_thread_count $::env(PNR_THREADS)

# Floorplan and constraints
foreach lib $::env(PNR_LIBS) {
    read_liberty $lib
}
read_db $out_dir/1_floorplan.odb
read_sdc $::env(PNR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# First placement, for the chain order
set start [clock seconds]
global_placement -timing_driven -density $place_density
puts "Placement: first global placement took [expr {[clock seconds] - $start}] s"

# Scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]

# Placement with the chains
set start [clock seconds]
global_placement -timing_driven -incremental -density $place_density
puts "Placement: second global placement took [expr {[clock seconds] - $start}] s"

set start [clock seconds]
estimate_parasitics -placement
repair_design

# Spare cells
source [file join [file dirname [info script]] spare_cells.tcl]

detailed_placement
foreach inst [$block getInsts] {
    if {[string match "${spare_prefix}_*" [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
check_placement -verbose
puts "Placement: repair and legalization took [expr {[clock seconds] - $start}] s"

# Every supply pin on the grid
set start [clock seconds]
foreach net {VDD VSS} {
    check_power_grid -net $net
}
puts "Placement: grid check took [expr {[clock seconds] - $start}] s"

# Results
write_db $out_dir/2_place.odb
write_def $out_dir/2_place.def
write_verilog -remove_cells [list $tap_master] $out_dir/2_place.v

# Timing with ideal clocks and placement parasitics
estimate_parasitics -placement
report_design_area

# Worst slack, total negative slack and failing endpoints for each
# capturing clock
proc slack_by_clock {delay} {
    set table [dict create]
    foreach clock [all_clocks] {
        dict set table [get_property $clock full_name] [list "" 0.0 0]
    }
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
        set clock [get_property $path_end endpoint_clock]
        if {$clock eq "NULL" || $clock eq ""} {
            continue
        }
        set name [get_property $clock full_name]
        set slack [get_property $path_end slack]
        lassign [dict get $table $name] worst total failing
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0.0} {
            set total [expr {$total + $slack}]
            incr failing
        }
        dict set table $name [list $worst $total $failing]
    }
    return $table
}

set report [open $report_dir/timing.rpt w]
foreach {delay title} {max Setup min Hold} {
    puts $report "# $title at SS with ideal clocks and placement parasitics (ps)"
    puts $report [format "%-10s %10s %12s %8s" clock wns tns failing]
    dict for {name row} [slack_by_clock $delay] {
        lassign $row worst total failing
        puts $report [format "%-10s %10s %12.1f %8d" $name [expr {$worst eq "" ? "-" : [format %.1f $worst]}] $total $failing]
    }
    puts $report ""
}
close $report

# Worst paths
# Each path's delay is split into the launch (clock edge or input delay),
# the cells and the wires between them.
set ends [lrange [find_timing_paths -path_delay max -group_path_count $report_path_count \
    -endpoint_path_count 1 -sort_by_slack] 0 [expr {$report_path_count - 1}]]
set summary [open $report_dir/worst_paths_summary.rpt w]
puts $summary [format "%8s %8s %8s %8s %8s %6s  %s -> %s" slack arrival launch cells wires levels startpoint endpoint]
foreach path_end $ends {
    set points [get_property $path_end points]
    set launch [get_property [lindex $points 0] arrival]
    set previous $launch
    set cells 0.0
    set wires 0.0
    set levels 0
    foreach point [lrange $points 1 end] {
        set arrival [get_property $point arrival]
        set step [expr {$arrival - $previous}]
        if {[get_property [get_property $point pin] direction] eq "output"} {
            set cells [expr {$cells + $step}]
            incr levels
        } else {
            set wires [expr {$wires + $step}]
        }
        set previous $arrival
    }
    puts $summary [format "%8.1f %8.1f %8.1f %8.1f %8.1f %6d  %s -> %s" [get_property $path_end slack] \
        $previous $launch $cells $wires $levels \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $summary
file delete -force $report_dir/worst_paths.rpt
foreach path_end $ends {
    report_checks -path_delay max -from [get_property $path_end startpoint] -to [get_property $path_end endpoint] \
        -fields {input_pin slew cap fanout} -digits 1 >> $report_dir/worst_paths.rpt
}

# Lane strips
# Cell density west of the elastic-buffer column, band by band
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set column_west [$core xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $eb_macro} {
        set column_west [expr {min($column_west, [[$inst getBBox] xMin])}]
    }
}
set band_height [expr {([$core yMax] - [$core yMin]) / 4.0}]
set strip_area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $column_west} {
        continue
    }
    set lane [expr {int(([$core yMax] - [$box yMin]) / $band_height)}]
    dict incr strip_area [expr {min($lane, 3)}] [expr {[$master getWidth] * [$master getHeight]}]
}
set strips [open $report_dir/lane_strips.rpt w]
puts $strips "# Cell density in the lane strips west of the elastic-buffer column"
for {set lane 0} {$lane < 4} {incr lane} {
    set area [expr {[dict exists $strip_area $lane] ? [dict get $strip_area $lane] : 0}]
    set strip [expr {double($column_west - [$core xMin]) * $band_height}]
    puts $strips [format "lane %d  %.1f um2  %.1f%%" $lane [expr {$area / double($dbu * $dbu)}] [expr {100.0 * $area / $strip}]]
}
close $strips

# Congestion estimate
# A global route of the placed cells, for its overflow only; nothing of it
# is saved.
set start [clock seconds]
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt -verbose
puts "Placement: congestion estimate took [expr {[clock seconds] - $start}] s"
