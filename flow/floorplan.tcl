# Floorplan of chitwan_ipk

source [file join [file dirname [info script]] settings.tcl]

set design $::env(DESIGN)
set out_dir $::env(PNR_DIR)
file mkdir $out_dir/reports

set_thread_count $::env(PNR_THREADS)

# Views and netlist
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(PNR_LIBS) {
    read_liberty $lib
}
read_verilog $::env(PNR_NETLIST)
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
    global dbu
    return [expr {round($microns * $dbu)}]
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# Cell area
# Scan flops are swapped in at the end of this stage and are about a
# quarter larger than plain ones, so the utilization counts their twins.
set cell_area 0.0
set scan_extra 0.0
set macro_area 0.0
set eb_insts {}
set state_insts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        switch -- [$master getName] \
            $eb_macro {lappend eb_insts $inst} \
            $state_macro {lappend state_insts $inst}
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp $scan_flop_pattern [$master getName] -> drive vt]} {
        set twin [$db findMaster [format $scan_twin_format $drive $vt]]
        if {$twin eq "NULL"} {
            error "no scan twin for [$master getName]"
        }
        set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
        set scan_extra [expr {$scan_extra + $twin_area - $area}]
    }
}
if {[llength $eb_insts] != 4 || [llength $state_insts] != 5} {
    error "expected 4 $eb_macro and 5 $state_macro, found [llength $eb_insts] and [llength $state_insts]"
}

# Outline
# The outline has been fixed since the RTL freeze, so the die no longer
# follows the netlist's area. The floorplan check holds the utilization
# that results to its target.
set margin $core_margin
set die_width $fixed_die_width
set die_height $fixed_die_height
set core_width [expr {$die_width - 2.0 * $margin}]
set core_height [expr {$die_height - 2.0 * $margin}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]

puts [format "Floorplan: cells %.1f um2, scan flops add %.1f um2, macros %.1f um2" $cell_area $scan_extra $macro_area]
puts [format "Floorplan: die %.3f x %.3f um (aspect %.3f), core %.3f x %.3f um, utilization %.1f%%" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height \
    [expr {100.0 * ($cell_area + $scan_extra + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Elastic-buffer column
# One macro per lane band, lane 0 northmost, write pins to the west.
set band_height [expr {$core_height / 4.0}]
set eb_x [snap $eb_column_x $macro_step_x]
set eb_master [$db findMaster $eb_macro]
set eb_width [expr {[$eb_master getWidth] / double($dbu)}]
set eb_height [expr {[$eb_master getHeight] / double($dbu)}]
set placed_lanes {}
foreach inst $eb_insts {
    if {![regexp {u_lane([0-9]+)} [$inst getName] -> lane]} {
        error "cannot tell the lane of [$inst getName]"
    }
    lappend placed_lanes $lane
    set band_top [expr {$core_y1 - $lane * $band_height}]
    set y [snap [expr {$band_top - $band_height / 2.0 - $eb_height / 2.0}] $macro_step_y]
    $inst setOrient $eb_orient
    $inst setLocation [to_dbu $eb_x] [to_dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "Floorplan: lane %d %s at (%.3f, %.3f) %s" $lane [$inst getName] $eb_x $y $eb_orient]
}
if {[lsort -integer $placed_lanes] ne {0 1 2 3}} {
    error "elastic-buffer lanes found: $placed_lanes"
}
set column_east [expr {$eb_x + $eb_width + $macro_halo}]
set column_west [expr {$eb_x - $macro_halo}]

# State macro row
# Five macros on the south edge, pins to the north, centred under the
# packer where the lane column leaves room. A pocket at either end of the
# row that is too narrow for a row piece with taps is closed by moving the
# row against its neighbour. Where the core is too narrow for the gaps
# between the macros, they abut.
set state_master [$db findMaster $state_macro]
set state_width [expr {[$state_master getWidth] / double($dbu)}]
set state_height [expr {[$state_master getHeight] / double($dbu)}]
set row_min_x [expr {ceil(($column_east + $macro_halo) / $macro_step_x) * $macro_step_x}]
foreach gap [list $state_gap 0.0] {
    set state_pitch [expr {ceil(($state_width + $gap) / $macro_step_x - 1e-9) * $macro_step_x}]
    set row_width [expr {4 * $state_pitch + $state_width}]
    set row_max_x [expr {floor(($core_x1 - $row_width) / $macro_step_x) * $macro_step_x}]
    if {$row_max_x >= $row_min_x} {
        break
    }
}
if {$row_max_x < $row_min_x} {
    error "the state macro row does not fit beside the lane column"
}
set row_x [snap [expr {($core_x0 + $core_x1 - $row_width) / 2.0}] $macro_step_x]
set row_x [expr {max($row_min_x, min($row_max_x, $row_x))}]
if {$core_x1 - ($row_x + $row_width) < $min_row_piece + $macro_halo} {
    set row_x $row_max_x
}
if {$row_x - $column_east < $min_row_piece + $macro_halo} {
    set row_x $row_min_x
}
set state_y $core_y0
set x $row_x
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $state_insts] {
    $inst setOrient $state_orient
    $inst setLocation [to_dbu $x] [to_dbu $state_y]
    $inst setPlacementStatus FIRM
    puts [format "Floorplan: state %s at (%.3f, %.3f) %s" [$inst getName] $x $state_y $state_orient]
    set row_east [expr {$x + $state_width}]
    set x [expr {$x + $state_pitch}]
}

# Pin channels
# The macros' signal pins stand five to seven to a micron. Soft blockages
# along those edges keep the global placer's cells back from the pin fans,
# while the legalizer may still use them.
set channel [expr {$macro_halo + $pin_channel}]
foreach inst $eb_insts {
    lassign [$inst getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    create_blockage -soft -region [list [expr {$x - $channel}] $y [expr {$x - $macro_halo}] [expr {$y + $eb_height}]]
    create_blockage -soft -region [list [expr {$x + $eb_width + $macro_halo}] $y [expr {$x + $eb_width + $channel}] [expr {$y + $eb_height}]]
}
set state_top [expr {$state_y + $state_height}]
create_blockage -soft -region [list $row_x [expr {$state_top + $macro_halo}] $row_east [expr {$state_top + $channel}]]

# Reserved M7 bands
# Each band edge lies halfway between two M7 tracks, so every band holds a
# whole number of tracks and a third of the core's tracks in total.
set m7 [[$db getTech] findLayer $reserved_layer]
set m7_grid [$block findTrackGrid $m7]
set m7_track_pitch [expr {[$m7 getPitch] / double($dbu)}]
set m7_first [expr {[lindex [$m7_grid getGridX] 0] / double($dbu)}]
set band_width [expr {$core_width * $reserved_band_fraction}]
set band_tracks [expr {round($band_width / $m7_track_pitch)}]
for {set band 0} {$band < $reserved_band_count} {incr band} {
    set ideal [expr {$core_x0 + (3 * $band + 1) * $band_width}]
    set left [expr {$m7_first + $m7_track_pitch / 2.0 + round(($ideal - $m7_first - $m7_track_pitch / 2.0) / $m7_track_pitch) * $m7_track_pitch}]
    set right [expr {$left + $band_tracks * $m7_track_pitch}]
    odb::dbObstruction_create $block $m7 [to_dbu $left] 0 [to_dbu $right] [to_dbu $die_height]
    puts [format "Floorplan: M7 band %d from %.3f to %.3f um, %d tracks" $band $left $right $band_tracks]
}

set_routing_layers -signal $signal_layers -clock $clock_layers

# Pins
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

set west_ports [ports_matching $west_pin_patterns]
set east_ports [ports_matching $east_pin_patterns]
set north_ports [ports_matching $north_pin_patterns]
set south_ports [ports_matching $south_pin_patterns]
set sided [concat $west_ports $east_ports $north_ports $south_ports]
if {[llength [lsort -unique $sided]] != [llength $sided] || [llength $sided] != [llength [$block getBTerms]]} {
    error "every port must match exactly one edge"
}

for {set lane 0} {$lane < 4} {incr lane} {
    set lane_ports [ports_matching [list rx_clk$lane rx_rst_n$lane rx_data$lane* rx_ctl$lane*]]
    set band_top [expr {$core_y1 - $lane * $band_height - $lane_pin_margin}]
    set band_bottom [expr {$core_y1 - ($lane + 1) * $band_height + $lane_pin_margin}]
    set_io_pin_constraint -pin_names $lane_ports -region left:$band_bottom-$band_top
}
set_io_pin_constraint -pin_names $east_ports -region right:*
set_io_pin_constraint -pin_names $north_ports -region top:*
set_io_pin_constraint -pin_names $south_ports -region bottom:*

# Pin order
# Every interface keeps one fixed order, buses in index order, so that the
# top can route to the same pins after any rerun of this stage.
proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set pin_groups {}
for {set lane 0} {$lane < 4} {incr lane} {
    lappend pin_groups [concat rx_clk$lane rx_rst_n$lane [bus_bits rx_ctl$lane 5] [bus_bits rx_data$lane 64]]
}
lappend pin_groups [concat seg_ready seg_valid [bus_bits seg_desc 24] [bus_bits seg_data 256]]
lappend pin_groups [concat core_clk core_rst_n ring_clk ring_rst_n ring_in_valid [bus_bits ring_in_data 8] \
    ring_out_valid [bus_bits ring_out_data 8]]
set scan_pins [list scan_en test_mode]
for {set chain 0} {$chain < 16} {incr chain} {
    lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend pin_groups $scan_pins

set grouped [concat {*}$pin_groups]
if {[lsort $grouped] ne [lsort [concat $west_ports $east_ports $north_ports $south_ports]]} {
    error "the pin groups must hold every port once"
}
foreach group $pin_groups {
    set_io_pin_constraint -group -order -pin_names $group
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance $core_margin

# Taps
# Row pieces too short for a tap of their own are dropped.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $tap_halo -halo_width_y $tap_halo -row_min_width $min_row_piece

# Power grid
source [file join [file dirname [info script]] pdn.tcl]

# Scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

# Results
set report [open $out_dir/reports/floorplan.rpt w]
puts $report [format "die_um          %.3f %.3f" $die_width $die_height]
puts $report [format "core_um         %.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
puts $report [format "cell_area_um2   %.1f" $cell_area]
puts $report [format "scan_extra_um2  %.1f" $scan_extra]
puts $report [format "macro_area_um2  %.1f" $macro_area]
puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $scan_extra + $macro_area) / ($core_width * $core_height)}]]
foreach inst [concat $eb_insts $state_insts] {
    lassign [$inst getLocation] x y
    puts $report [format "macro %s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
}
close $report
report_design_area

write_db $out_dir/1_floorplan.odb
write_def $out_dir/1_floorplan.def
