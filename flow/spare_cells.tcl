# Spare cells for metal-only fixes, sourced after global placement
#
# Groups of spare gates and flops go on a grid over the placed logic, with a
# finer grid over the packer and the channel-state loop. Small sites of
# flops follow on each lane clock and on ring_clk, near that domain's own
# registers. Every group and site ties its inputs to its own TIELO and
# TIEHI and leaves every other output open. The flops' clock pins join
# their domain's clock net, so that the tree reaches them and a fix gets a
# register that is already balanced. The tree builder refuses dont_touch
# sinks, so the flops get theirs in the clock tree stage.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Masters of a mix and its width in one row
proc spare_masters {mix} {
    global db dbu primary_vt
    set masters [dict create]
    set width 0.0
    foreach {kind cell count} $mix {
        set master [$db findMaster ${cell}_ASAP7_75t_$primary_vt]
        if {$master eq "NULL"} {
            error "no spare master ${cell}_ASAP7_75t_$primary_vt"
        }
        dict set masters $kind $master
        set width [expr {$width + $count * [$master getWidth] / double($dbu)}]
    }
    foreach kind {tielo tiehi} {
        if {![dict exists $masters $kind]} {
            error "the spare mix {$mix} has no $kind"
        }
    }
    return [list $masters $width]
}
set group_width [lindex [spare_masters $spare_group] 1]
set row_height [expr {[[lindex [$block getRows] 0] getSite] eq "NULL" ? 0.27 : [[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set half_span [expr {$group_width / 4.0 + 1.0}]

# Keep-outs
# Macros with their halo and the pin channel in front of every side, grown
# by half a group so that no spare reaches into them.
set keepouts {}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    lappend macro_boxes [list $x0 $y0 $x1 $y1]
    set grow_x [expr {$macro_halo + $pin_channel + $half_span}]
    set grow_y $grow_x
    lappend keepouts [list [expr {$x0 - $grow_x}] [expr {$y0 - $grow_y}] [expr {$x1 + $grow_x}] [expr {$y1 + $grow_y}]]
}

proc spare_in_keepout {x y} {
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# Logic density
# Placed standard-cell area in bins of spare_bin, taps and spares aside
set bins [dict create]
set logic_points {}
set dense_x {}
set dense_y {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match "${spare_prefix}_*" [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    lappend logic_points [list $x $y]
    set bin "[expr {int(($x - $core_x0) / $spare_bin)}],[expr {int(($y - $core_y0) / $spare_bin)}]"
    if {[dict exists $bins $bin]} {
        set area [expr {$area + [dict get $bins $bin]}]
    }
    dict set bins $bin $area
    foreach module $spare_dense_modules {
        if {[string match "${module}.*" [$inst getName]]} {
            lappend dense_x $x
            lappend dense_y $y
        }
    }
}

# Free area and logic area in a window centred on a point
proc spare_window {x y size} {
    global bins spare_bin core_x0 core_y0 core_x1 core_y1 macro_boxes
    set wx0 [expr {max($x - $size / 2.0, $core_x0)}]
    set wy0 [expr {max($y - $size / 2.0, $core_y0)}]
    set wx1 [expr {min($x + $size / 2.0, $core_x1)}]
    set wy1 [expr {min($y + $size / 2.0, $core_y1)}]
    set free [expr {($wx1 - $wx0) * ($wy1 - $wy0)}]
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        set dx [expr {min($x1, $wx1) - max($x0, $wx0)}]
        set dy [expr {min($y1, $wy1) - max($y0, $wy0)}]
        if {$dx > 0 && $dy > 0} {
            set free [expr {$free - $dx * $dy}]
        }
    }
    set logic 0.0
    for {set i [expr {int(($wx0 - $core_x0) / $spare_bin)}]} {$i <= int(($wx1 - $core_x0) / $spare_bin) - 1} {incr i} {
        for {set j [expr {int(($wy0 - $core_y0) / $spare_bin)}]} {$j <= int(($wy1 - $core_y0) / $spare_bin) - 1} {incr j} {
            if {[dict exists $bins "$i,$j"]} {
                set logic [expr {$logic + [dict get $bins "$i,$j"]}]
            }
        }
    }
    return [list $free $logic]
}

# Dense region
# The middle 90% of the packer's and channel-state loop's cells, each way
proc spare_quantile {values fraction} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}
if {[llength $dense_x] == 0} {
    error "no placed cells in $spare_dense_modules"
}
set dense_box [list [spare_quantile $dense_x 0.05] [spare_quantile $dense_y 0.05] \
    [spare_quantile $dense_x 0.95] [spare_quantile $dense_y 0.95]]
lassign $dense_box dense_x0 dense_y0 dense_x1 dense_y1

# Grid points
# Each grid spans its region evenly, at no more than its pitch.
proc spare_grid {x0 y0 x1 y1 pitch} {
    set columns [expr {max(1, int(ceil(($x1 - $x0) / $pitch - 1e-6)))}]
    set rows [expr {max(1, int(ceil(($y1 - $y0) / $pitch - 1e-6)))}]
    set step_x [expr {($x1 - $x0) / $columns}]
    set step_y [expr {($y1 - $y0) / $rows}]
    set points {}
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $rows} {incr j} {
            lappend points [list [expr {$x0 + ($i + 0.5) * $step_x}] [expr {$y0 + ($j + 0.5) * $step_y}] $pitch]
        }
    }
    return $points
}
set points {}
foreach point [spare_grid $core_x0 $core_y0 $core_x1 $core_y1 $spare_pitch] {
    lassign $point x y
    if {!($x >= $dense_x0 && $x <= $dense_x1 && $y >= $dense_y0 && $y <= $dense_y1)} {
        lappend points $point
    }
}
lappend points {*}[spare_grid $dense_x0 $dense_y0 $dense_x1 $dense_y1 $spare_dense_pitch]

# Way out of a keep-out
# A point in a keep-out moves to the nearest edge of it that is clear of
# the others, or gets none when that is farther than the limit.
proc spare_clear_point {x y limit} {
    global keepouts half_span core_x0 core_y0 core_x1 core_y1 row_height
    if {![spare_in_keepout $x $y]} {
        return [list $x $y]
    }
    set best ""
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {!($x > $x0 && $x < $x1 && $y > $y0 && $y < $y1)} {
            continue
        }
        foreach candidate [list [list [expr {$x0 - 0.01}] $y] [list [expr {$x1 + 0.01}] $y] \
                [list $x [expr {$y0 - 0.01}]] [list $x [expr {$y1 + 0.01}]]] {
            lassign $candidate cx cy
            if {$cx - $half_span < $core_x0 || $cx + $half_span > $core_x1
                || $cy < $core_y0 + $row_height || $cy > $core_y1 - 3 * $row_height
                || [spare_in_keepout $cx $cy]} {
                continue
            }
            set move [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $move < [lindex $best 2]} {
                set best [list $cx $cy $move]
            }
        }
    }
    if {$best eq "" || [lindex $best 2] > $limit} {
        return {}
    }
    return [lrange $best 0 1]
}

# Points over logic, out of the keep-outs
# A point in a keep-out may move by half its pitch. A point whose window
# is mostly macro or holds little logic is dropped.
set sites {}
set dropped {}
foreach point $points {
    lassign $point x y pitch
    set clear [spare_clear_point $x $y [expr {$pitch / 2.0}]]
    if {$clear eq ""} {
        lappend dropped [list $x $y "in a macro keep-out"]
        continue
    }
    lassign $clear x y
    lassign [spare_window $x $y $pitch] free logic
    if {$free < 0.25 * $pitch * $pitch || $logic < $spare_min_density * $free} {
        lappend dropped [list $x $y [format "logic %.1f um2 in %.1f um2 free" $logic $free]]
        continue
    }
    lappend sites [list $x $y $pitch]
}

# Groups in the largest holes
# Where the grids give fewer than spare_min_groups groups, each further
# group goes to the logic cell farthest from every group (along the
# routing directions, x plus y), cleared of the
# keep-outs, so that the count holds and the reach improves where it is
# worst.
proc spare_farthest {points sites} {
    set far ""
    foreach point $points {
        lassign $point x y
        set near ""
        foreach site $sites {
            set d [expr {abs($x - [lindex $site 0]) + abs($y - [lindex $site 1])}]
            if {$near eq "" || $d < $near} {
                set near $d
            }
        }
        if {$far eq "" || $near > [lindex $far 2]} {
            set far [list $x $y $near]
        }
    }
    return $far
}
set filled {}
while {[llength $sites] < $spare_min_groups} {
    set candidates $logic_points
    set placed 0
    while {!$placed && [llength $candidates] > 0} {
        lassign [spare_farthest $candidates $sites] x y reach
        set clear [spare_clear_point $x $y [expr {$spare_pitch / 2.0}]]
        if {$clear ne ""} {
            lassign $clear x y
            lappend sites [list $x $y $spare_pitch]
            lappend filled [list $x $y $reach]
            set placed 1
        } else {
            set candidates [lsearch -all -inline -not -exact $candidates [list $x $y]]
        }
    }
    if {!$placed} {
        error "no room out of the keep-outs for spare group [llength $sites]"
    }
}

# Rows by their origin's height, with each piece's extent and orientation
set row_pieces [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_pieces [expr {round([$box yMin] / double($dbu) / $row_height)}] \
        [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [$row getOrient]]
}

# One group of a mix about a point
# The cells stand in two rows about the point, widest first, each to the
# shorter row. Legalization moves them to free sites, after which the
# placement stage fixes them. Inputs that spare_high_inputs names go to the
# group's TIEHI, all others to its TIELO.
proc spare_group_cells {group mix x y clock_net} {
    global block dbu core_x0 core_y0 row_height site_width row_pieces spare_high_inputs
    lassign [spare_masters $mix] masters width
    set low_net [odb::dbNet_create $block ${group}_low]
    set high_net [odb::dbNet_create $block ${group}_high]
    $low_net setSigType SIGNAL
    $high_net setSigType SIGNAL
    set cells {}
    foreach {kind cell count} $mix {
        set high_pins [expr {[dict exists $spare_high_inputs $kind] ? [dict get $spare_high_inputs $kind] : {}}]
        for {set k 0} {$k < $count} {incr k} {
            set name [expr {$count == 1 ? "${group}_$kind" : "${group}_$kind$k"}]
            set inst [odb::dbInst_create $block [dict get $masters $kind] $name]
            lappend cells $inst
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$mterm getIoType] eq "OUTPUT"} {
                    if {$kind eq "tielo"} {
                        $iterm connect $low_net
                    } elseif {$kind eq "tiehi"} {
                        $iterm connect $high_net
                    }
                } elseif {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
                    $iterm connect $clock_net
                } elseif {[$mterm getIoType] eq "INPUT"} {
                    $iterm connect [expr {[$mterm getName] in $high_pins ? $high_net : $low_net}]
                }
            }
        }
    }

    set row [expr {int(($y - $core_y0) / $row_height)}]
    set row_y [list [expr {$core_y0 + $row * $row_height}] [expr {$core_y0 + ($row + 1) * $row_height}]]
    set widths {0.0 0.0}
    set sorted [lsort -decreasing -command {apply {{a b} {
        expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}
    }}} $cells]
    set group_x [expr {$core_x0 + round(($x - $width / 4.0 - $core_x0) / $site_width) * $site_width}]
    foreach inst $sorted {
        set side [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
        set cy [lindex $row_y $side]
        set orient R0
        set key [expr {round($cy / $row_height)}]
        if {[dict exists $row_pieces $key]} {
            foreach piece [dict get $row_pieces $key] {
                lassign $piece px0 px1 porient
                if {$group_x >= $px0 && $group_x < $px1} {
                    set orient $porient
                }
            }
        }
        set cx [expr {$group_x + [lindex $widths $side]}]
        $inst setOrient $orient
        $inst setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
        $inst setPlacementStatus PLACED
        if {![string match "*_dff*" [$inst getName]]} {
            $inst setDoNotTouch 1
        }
        lset widths $side [expr {[lindex $widths $side] + [[$inst getMaster] getWidth] / double($dbu)}]
    }
    $low_net setDoNotTouch 1
    $high_net setDoNotTouch 1
    return $cells
}

# Groups on the grid, their flops on core_clk
set core_net [$block findNet core_clk]
if {$core_net eq "NULL"} {
    error "no net core_clk for the spare flops"
}
set group_cells [dict create]
set index 0
foreach site $sites {
    lassign $site x y pitch
    set group [format "%s_%02d" $spare_prefix $index]
    incr index
    dict set group_cells $group [list $x $y $pitch [spare_group_cells $group $spare_group $x $y $core_net]]
}

# Sites on the lane and ring clocks
# A domain's registers are split along their longer spread into one share
# for each site. The site goes to the register nearest the median of its
# share, so that it lands on logic, and out of a keep-out by up to a pitch.
proc spare_median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {([llength $sorted] - 1) / 2}]]
}
set domain_cells [dict create]
set domain_dropped {}
foreach {clock tag} $spare_domains {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no net on port $clock for its spare flops"
    }
    set clock_net [$bterm getNet]
    set registers {}
    foreach iterm [$clock_net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [string match "${spare_prefix}_*" [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    if {[llength $registers] < $spare_domain_sites} {
        error "$clock reaches [llength $registers] registers, too few for $spare_domain_sites spare sites"
    }
    set xs [lmap point $registers {lindex $point 0}]
    set ys [lmap point $registers {lindex $point 1}]
    set spread_x [expr {[spare_quantile $xs 0.95] - [spare_quantile $xs 0.05]}]
    set spread_y [expr {[spare_quantile $ys 0.95] - [spare_quantile $ys 0.05]}]
    set registers [lsort -real -index [expr {$spread_x >= $spread_y ? 0 : 1}] $registers]
    set share [expr {double([llength $registers]) / $spare_domain_sites}]
    for {set number 0} {$number < $spare_domain_sites} {incr number} {
        set members [lrange $registers [expr {round($number * $share)}] [expr {round(($number + 1) * $share) - 1}]]
        set mx [spare_median [lmap point $members {lindex $point 0}]]
        set my [spare_median [lmap point $members {lindex $point 1}]]
        set nearest ""
        foreach point $members {
            set distance [expr {abs([lindex $point 0] - $mx) + abs([lindex $point 1] - $my)}]
            if {$nearest eq "" || $distance < [lindex $nearest 2]} {
                set nearest [list {*}$point $distance]
            }
        }
        lassign $nearest x y
        set group [format "%s_%s_%02d" $spare_prefix $tag $number]
        set clear [spare_clear_point $x $y $spare_pitch]
        if {$clear eq ""} {
            lappend domain_dropped [list $group $x $y]
            continue
        }
        lassign $clear x y
        dict set domain_cells $group [list $clock [llength $members] $mx $my $x $y \
            [spare_group_cells $group $spare_domain_group $x $y $clock_net]]
    }
}
if {[llength $domain_dropped] > 0} {
    error "no room out of the keep-outs for the spare sites [lmap site $domain_dropped {lindex $site 0}]"
}

# Report
proc spare_cell_area {insts} {
    global dbu
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    return $area
}
set spare_insts {}
dict for {group entry} $group_cells {
    lappend spare_insts {*}[lindex $entry 3]
}
dict for {group entry} $domain_cells {
    lappend spare_insts {*}[lindex $entry 6]
}
set spare_area [spare_cell_area $spare_insts]
set spare_count [llength $spare_insts]
set high_loads 0
set low_loads 0
foreach inst $spare_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            if {[string match *_high [[$iterm getNet] getName]]} {
                incr high_loads
            } elseif {[string match *_low [[$iterm getNet] getName]]} {
                incr low_loads
            }
        }
    }
}
set logic_area 0.0
dict for {bin area} $bins {
    set logic_area [expr {$logic_area + $area}]
}
set report [open $report_dir/spare_cells.rpt w]
puts $report "# Spare cells, inserted after global placement"
puts $report [format "groups %d and domain sites %d, cells %d, area %.1f um2, %.2f%% of %.1f um2 of placed logic" \
    [dict size $group_cells] [dict size $domain_cells] $spare_count $spare_area \
    [expr {100.0 * $spare_area / $logic_area}] $logic_area]
puts $report [format "group width %.3f um in two rows; pitch %.1f um, %.1f um over %s" \
    $group_width $spare_pitch $spare_dense_pitch $spare_dense_modules]
puts $report [format "dense region %.1f %.1f %.1f %.1f um" {*}$dense_box]
puts $report "inputs tied high $high_loads, tied low $low_loads"
puts $report ""
puts $report [format "%-10s %8s %8s %6s" group x y pitch]
dict for {group entry} $group_cells {
    lassign $entry x y pitch
    puts $report [format "%-10s %8.2f %8.2f %6.1f" $group $x $y $pitch]
}
puts $report ""
puts $report "# Domain sites, at the register nearest the median of their share"
puts $report [format "%-14s %-9s %9s %8s %8s %8s %8s" site clock registers median_x median_y x y]
dict for {group entry} $domain_cells {
    lassign $entry clock members mx my x y
    puts $report [format "%-14s %-9s %9d %8.2f %8.2f %8.2f %8.2f" $group $clock $members $mx $my $x $y]
}
puts $report ""
puts $report "# Groups in the largest holes (x, y, and the farthest cell's x plus y distance before, um)"
foreach point $filled {
    puts $report [format "  %7.2f  %7.2f  %6.2f" {*}$point]
}
puts $report "# Dropped grid points"
foreach point $dropped {
    lassign $point x y reason
    puts $report [format "%8.2f %8.2f  %s" $x $y $reason]
}
close $report
puts "Spare cells: [dict size $group_cells] groups and [dict size $domain_cells] domain sites,\
    $spare_count cells, [format %.1f $spare_area] um2"
