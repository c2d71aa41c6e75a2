# Floorplan and scan targets of chitwan_ipk, held against a DEF and the flow settings
# Run in openroad with CHECK_STAGE (floorplan or place), CHECK_DEF,
# CHECK_SETTINGS, CHECK_CHAINS (place only), TECH_LEF, CELL_LEFS, MACRO_LEFS,
# and after an ECO CHECK_SPARES_USED (place only).

# Targets
set target_utilization 46.0
set utilization_tolerance 2.0
set target_aspect 1.5
set aspect_tolerance 0.02
set eb_macro ipk_ram_2clk_64x64
set state_macro ipk_ram_1r1w_64x64
set column_offset 20.0
set column_tolerance 5.0
set min_halo 1.0
set band_count 3
set band_fraction [expr {1.0 / 9.0}]
set band_tolerance 0.02
set signal_layers M2-M7
set clock_layers M4-M7
set side_layers {west {M4 M6} east {M4 M6} north {M5} south {M5}}
set side_patterns {
    west {rx_clk* rx_rst_n* rx_data* rx_ctl*}
    east {seg_data* seg_desc* seg_valid seg_ready}
    north {ring_* core_clk core_rst_n}
    south {scan_en test_mode scan_in* scan_out*}
}
set chain_clocks {
    core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
    rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk
}
set async_ports {core_rst_n rx_rst_n* ring_rst_n}
set first_stage_pattern {*stage1*}

# Spare cells, found by name after placement
# Kinds that a group must hold, by master
set spare_prefix spare
set spare_kinds {TIELO TIEHI INV BUF NAND2 NOR2 AOI OAI XNOR2|XOR2 AO22 DFF}
set spare_min_area_pct 1.5
set spare_max_area_pct 2.5
set spare_reach 20.0
set spare_max_reach 30.0
set spare_reach_quantile 0.99
set spare_group_span 10.0
set spare_domain_kinds {TIELO TIEHI DFF}
set spare_flop_clocks {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk}
set spare_min_flops 2
set spare_domain_reach 10.0

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Clock port behind a net, through buffers, inverters and clock gates
proc clock_port {net} {
    for {set step 0} {$step < 64} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs [input_nets $inst]
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [lindex $inputs 0]
    }
    return ""
}

# Driver of a net through buffers and inverters: {port NAME INVERTED},
# {register INST INVERTED} or {}
proc net_source {net} {
    set inverted 0
    for {set step 0} {$step < 16} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inverted]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            return [list register $inst $inverted]
        }
        set inputs [input_nets $inst]
        if {[llength $inputs] != 1} {
            return {}
        }
        if {[string match INV* [[$inst getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        set net [lindex $inputs 0]
    }
    return {}
}

proc overlaps {box left right} {
    return [expr {[$box xMax] > $left && [$box xMin] < $right}]
}

# Fields of one CSV line; a quoted field may hold commas and doubled quotes
proc csv_fields {line} {
    set fields {}
    set field ""
    set quoted 0
    set closed 0
    for {set index 0} {$index < [string length $line]} {incr index} {
        set char [string index $line $index]
        if {$quoted} {
            if {$char ne "\""} {
                append field $char
            } elseif {[string index $line [expr {$index + 1}]] eq "\""} {
                append field "\""
                incr index
            } else {
                set quoted 0
                set closed 1
            }
        } elseif {$char eq ","} {
            lappend fields $field
            set field ""
            set closed 0
        } elseif {$closed} {
            error "text after a closing quote"
        } elseif {$char eq "\""} {
            if {$field ne ""} {
                error "a quote inside an unquoted field"
            }
            set quoted 1
        } else {
            append field $char
        }
    }
    if {$quoted} {
        error "an unclosed quote"
    }
    lappend fields $field
    return $fields
}

# The database escapes brackets in names, a table may not
proc plain_name {name} {
    return [string map {"\\\[" "\[" "\\\]" "\]"} $name]
}

set status [catch {
    foreach name {CHECK_STAGE CHECK_DEF CHECK_SETTINGS TECH_LEF CELL_LEFS MACRO_LEFS} {
        if {![info exists ::env($name)]} {
            error "$name is not set"
        }
    }
    set stage $::env(CHECK_STAGE)
    if {$stage ni {floorplan place}} {
        error "CHECK_STAGE must be floorplan or place"
    }
    foreach file [concat $::env(CHECK_DEF) $::env(CHECK_SETTINGS) $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        if {![file readable $file]} {
            error "cannot read $file"
        }
    }

    # Flow settings
    set settings [interp create -safe]
    set handle [open $::env(CHECK_SETTINGS)]
    interp eval $settings [read $handle]
    close $handle
    proc setting {name} {
        global settings
        return [interp eval $settings [list set $name]]
    }
    if {[setting signal_layers] ne $signal_layers} {
        fail "signal layers are [setting signal_layers], not $signal_layers"
    }
    if {[setting clock_layers] ne $clock_layers} {
        fail "clock layers are [setting clock_layers], not $clock_layers"
    }
    if {abs([setting target_utilization] * 100.0 - $target_utilization) > 1e-6} {
        fail "the flow aims at [setting target_utilization] utilization"
    }
    if {abs([setting die_aspect] - $target_aspect) > 1e-6} {
        fail "the flow aims at a die aspect of [setting die_aspect]"
    }
    if {[setting reserved_layer] ne "M7" || [setting reserved_band_count] != $band_count
        || abs([setting reserved_band_fraction] - $band_fraction) > 1e-6} {
        fail "the reserved bands in the settings differ from three M7 bands of a ninth each"
    }
    if {[setting scan_chain_clocks] ne $chain_clocks} {
        fail "the scan chain domains in the settings differ from the targets"
    }
    set halo [setting macro_halo]
    if {$halo < $min_halo} {
        fail "macro halo $halo um is under $min_halo um"
    }

    # Layout
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_def $::env(CHECK_DEF)
    set db [ord::get_db]
    set tech [$db getTech]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set die_width [um [$die dx]]
    set die_height [um [$die dy]]
    set core_width [um [$core dx]]
    set core_height [um [$core dy]]
    set core_x0 [um [$core xMin]]
    set core_y0 [um [$core yMin]]
    set core_x1 [um [$core xMax]]
    set core_y1 [um [$core yMax]]
    set core_area [expr {$core_width * $core_height}]

    # Outline
    set handle [open $::env(CHECK_DEF)]
    set die_points {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^DIEAREA (.*);} $line -> points]} {
            set die_points [regexp -all -inline {\(\s*-?[0-9]+\s+-?[0-9]+\s*\)} $points]
            break
        }
    }
    close $handle
    if {[llength $die_points] != 2 && [llength $die_points] != 4} {
        fail "the die is not a rectangle ([llength $die_points] points)"
    }
    set aspect [expr {$die_width / $die_height}]
    if {abs($aspect - $target_aspect) > $aspect_tolerance * $target_aspect} {
        fail [format "die aspect %.3f is outside %.2f +- 2%%" $aspect $target_aspect]
    }

    # Utilization
    # Standard cells without taps and fill, and macros, over the core. The
    # spares count in the utilization and are also given apart.
    set cell_area 0.0
    set macro_area 0.0
    set spare_area 0.0
    set unplaced 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {![$inst isPlaced]} {
            incr unplaced
        }
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isEndCap] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
            set cell_area [expr {$cell_area + $area}]
            if {[string match "${spare_prefix}_*" [$inst getName]]} {
                set spare_area [expr {$spare_area + $area}]
            }
        }
    }
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set utilization_without_spares [expr {100.0 * ($cell_area - $spare_area + $macro_area) / $core_area}]
    if {$stage eq "floorplan" && abs($utilization - $target_utilization) > $utilization_tolerance} {
        fail [format "utilization %.2f%% at the floorplan is outside %.0f +- %.0f%%" $utilization $target_utilization $utilization_tolerance]
    }
    if {$stage eq "place" && $unplaced > 0} {
        fail "$unplaced instances are not placed"
    }

    # Macros
    set eb_insts {}
    set state_insts {}
    foreach inst [$block getInsts] {
        switch -- [[$inst getMaster] getName] \
            $eb_macro {lappend eb_insts $inst} \
            $state_macro {lappend state_insts $inst}
    }
    if {[llength $eb_insts] != 4} {
        fail "[llength $eb_insts] $eb_macro found, not 4"
    }
    if {[llength $state_insts] != 5} {
        fail "[llength $state_insts] $state_macro found, not 5"
    }
    set m4_grid [$block findTrackGrid [$tech findLayer M4]]
    set m5_grid [$block findTrackGrid [$tech findLayer M5]]
    set m4_tracks [dict create]
    foreach y [$m4_grid getGridY] {
        dict set m4_tracks $y 1
    }
    set m5_tracks [dict create]
    foreach x [$m5_grid getGridX] {
        dict set m5_tracks $x 1
    }
    set grid_step [$tech getManufacturingGrid]
    set band_height [expr {$core_height / 4.0}]
    set column_x {}
    foreach inst [concat $eb_insts $state_insts] {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            fail "macro $name is not placed"
            continue
        }
        lassign [$inst getLocation] x y
        if {$x % $grid_step || $y % $grid_step} {
            fail "macro $name is off the manufacturing grid"
        }
        set is_eb [expr {[[$inst getMaster] getName] eq $eb_macro}]
        set off_edge 0
        set off_track 0
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [$iterm getBBox]
            if {$is_eb} {
                if {[string match wr_* [$mterm getName]]} {
                    set on_edge [expr {[$pin xMin] == [$box xMin]}]
                } else {
                    set on_edge [expr {[$pin xMax] == [$box xMax]}]
                }
                set on_track [dict exists $m4_tracks [expr {([$pin yMin] + [$pin yMax]) / 2}]]
            } else {
                set on_edge [expr {[$pin yMax] == [$box yMax]}]
                set on_track [dict exists $m5_tracks [expr {([$pin xMin] + [$pin xMax]) / 2}]]
            }
            incr off_edge [expr {!$on_edge}]
            incr off_track [expr {!$on_track}]
        }
        if {$off_edge > 0} {
            set facing [expr {$is_eb ? "write pins west and read pins east" : "pins north"}]
            fail "$name has $off_edge signal pins off their edges, not $facing (orientation [$inst getOrient])"
        }
        if {$off_track > 0} {
            fail "$name has $off_track signal pins off the [expr {$is_eb ? {M4} : {M5}}] tracks"
        }
        if {$is_eb} {
            lappend column_x [$box xMin]
            if {![regexp {u_lane([0-9]+)} $name -> lane]} {
                fail "cannot tell the lane of $name"
                continue
            }
            set centre [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            set top [expr {$core_y1 - $lane * $band_height}]
            if {$centre > $top || $centre < $top - $band_height} {
                fail [format "%s is not in the band of lane %d (centre at y %.2f um)" $name $lane $centre]
            }
        } else {
            if {[um [$box yMin]] - $core_y0 > 0.5} {
                fail [format "%s is not on the south edge (y %.2f um)" $name [um [$box yMin]]]
            }
        }
    }
    if {[llength [lsort -unique $column_x]] > 1} {
        fail "the elastic-buffer macros are not in one column"
    } elseif {[llength $column_x] > 0 && abs([um [lindex $column_x 0]] - [um [$die xMin]] - $column_offset) > $column_tolerance} {
        fail [format "the elastic-buffer column stands %.2f um from the west edge" [expr {[um [lindex $column_x 0]] - [um [$die xMin]]}]]
    }
    if {[llength $state_insts] > 0} {
        set row_left [tcl::mathfunc::min {*}[lmap inst $state_insts {[$inst getBBox] xMin}]]
        set row_right [tcl::mathfunc::max {*}[lmap inst $state_insts {[$inst getBBox] xMax}]]
        set row_centre [um [expr {($row_left + $row_right) / 2}]]
        if {$row_centre < $core_x0 + $core_width / 3.0 || $row_centre > $core_x1 - $core_width / 3.0} {
            fail [format "the state macro row is not in the middle of the south edge (centre x %.2f um)" $row_centre]
        }
        if {[llength $column_x] > 0 && $row_left < [tcl::mathfunc::max {*}[lmap inst $eb_insts {[$inst getBBox] xMax}]]} {
            fail "the state macro row reaches under the elastic-buffer column"
        }
    }

    # Keep-outs
    set halo_dbu [expr {round($halo * $dbu)}]
    set macro_boxes [lmap inst [concat $eb_insts $state_insts] {$inst getBBox}]
    set intruders 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced] || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        set box [$inst getBBox]
        foreach macro $macro_boxes {
            if {[$box xMax] > [$macro xMin] - $halo_dbu && [$box xMin] < [$macro xMax] + $halo_dbu
                && [$box yMax] > [$macro yMin] - $halo_dbu && [$box yMin] < [$macro yMax] + $halo_dbu} {
                incr intruders
            }
        }
    }
    if {$intruders > 0} {
        fail "$intruders cells stand inside a macro's $halo um keep-out"
    }

    # Reserved M7 bands
    set m7 [$tech findLayer M7]
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $m7} {
            lappend bands [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
    }
    set bands [lsort -integer -index 0 $bands]
    if {[llength $bands] != $band_count} {
        fail "[llength $bands] M7 obstruction bands, not $band_count"
    }
    set m7_tracks [[$block findTrackGrid $m7] getGridX]
    set core_tracks 0
    foreach track $m7_tracks {
        if {$track >= [$core xMin] && $track <= [$core xMax]} {
            incr core_tracks
        }
    }
    set band_tracks 0
    set index 0
    foreach band $bands {
        lassign $band left right bottom top
        set width [um [expr {$right - $left}]]
        if {abs($width - $core_width * $band_fraction) > $band_tolerance * $core_width * $band_fraction} {
            fail [format "M7 band %d is %.2f um wide, not a ninth of the core (%.2f um)" $index $width [expr {$core_width * $band_fraction}]]
        }
        if {$bottom > [$die yMin] || $top < [$die yMax]} {
            fail "M7 band $index does not span the die's height"
        }
        set centre [um [expr {($left + $right) / 2}]]
        set ideal [expr {$core_x0 + (2 * $index + 1) * $core_width / 6.0}]
        if {abs($centre - $ideal) > 0.01 * $core_width} {
            fail [format "M7 band %d is centred at %.2f um, not %.2f um" $index $centre $ideal]
        }
        foreach track $m7_tracks {
            if {$track > $left && $track < $right} {
                incr band_tracks
            }
        }
        incr index
    }
    if {$core_tracks == 0 || abs(double($band_tracks) / $core_tracks - 1.0 / 3.0) > $band_tolerance / 3.0} {
        fail "the bands hold $band_tracks of $core_tracks M7 tracks in the core, not a third"
    }

    # Nothing on M7 inside the bands
    set m7_shapes 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    set on_m7 [expr {[$via getTopLayer] eq $m7 || [$via getBottomLayer] eq $m7}]
                } else {
                    set on_m7 [expr {[$sbox getTechLayer] eq $m7}]
                }
                if {!$on_m7} {
                    continue
                }
                foreach band $bands {
                    if {[overlaps $sbox [lindex $band 0] [lindex $band 1]]} {
                        incr m7_shapes
                    }
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] ne $m7} {
                    continue
                }
                foreach band $bands {
                    if {[overlaps $box [lindex $band 0] [lindex $band 1]]} {
                        incr m7_shapes
                    }
                }
            }
        }
    }
    foreach inst [concat $eb_insts $state_insts] {
        set master [$inst getMaster]
        set has_m7 0
        foreach obstruction [$master getObstructions] {
            if {[$obstruction getTechLayer] eq $m7} {
                set has_m7 1
            }
        }
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach geometry [$mpin getGeometry] {
                    if {[$geometry getTechLayer] eq $m7} {
                        set has_m7 1
                    }
                }
            }
        }
        foreach band $bands {
            if {$has_m7 && [overlaps [$inst getBBox] [lindex $band 0] [lindex $band 1]]} {
                incr m7_shapes
            }
        }
    }
    if {$m7_shapes > 0} {
        fail "$m7_shapes M7 shapes of the block lie inside the reserved bands"
    }

    # Routed wires and vias on M7, after routing
    set m7_routed 0
    set wire_path [odb::dbWirePath]
    set wire_shape [odb::dbWirePathShape]
    set wire_iterator [odb::dbWirePathItr]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $wire_iterator begin $wire
        while {[$wire_iterator getNextPath $wire_path]} {
            while {[$wire_iterator getNextShape $wire_shape]} {
                set shape [$wire_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set on_m7 [expr {[$via getTopLayer] eq $m7 || [$via getBottomLayer] eq $m7}]
                } else {
                    set on_m7 [expr {[$shape getTechLayer] eq $m7}]
                }
                if {!$on_m7} {
                    continue
                }
                foreach band $bands {
                    if {[overlaps $shape [lindex $band 0] [lindex $band 1]]} {
                        incr m7_routed
                    }
                }
            }
        }
    }
    if {$m7_routed > 0} {
        fail "$m7_routed routed M7 wires and vias lie inside the reserved bands"
    }

    # Pins
    set band_tops {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set expected ""
        dict for {side patterns} $side_patterns {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set expected $side
                }
            }
        }
        if {$expected eq ""} {
            fail "port $name has no edge in the targets"
            continue
        }
        set bpins [$bterm getBPins]
        if {[llength $bpins] == 0} {
            fail "port $name has no pin"
            continue
        }
        set box [$bterm getBBox]
        set side ""
        if {[$box xMin] == [$die xMin]} {
            set side west
        } elseif {[$box xMax] == [$die xMax]} {
            set side east
        } elseif {[$box yMax] == [$die yMax]} {
            set side north
        } elseif {[$box yMin] == [$die yMin]} {
            set side south
        }
        if {$side ne $expected} {
            fail "port $name is on the [expr {$side eq {} ? {inside} : $side}] edge, not $expected"
        }
        foreach bpin $bpins {
            foreach pin_box [$bpin getBoxes] {
                set layer [[$pin_box getTechLayer] getName]
                if {$layer ni [dict get $side_layers $expected]} {
                    fail "port $name is on $layer, not [join [dict get $side_layers $expected] { or }]"
                }
            }
        }
        if {[regexp {^rx_(clk|rst_n|data|ctl)([0-3])} $name -> kind lane]} {
            set centre [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            set top [expr {$core_y1 - $lane * $band_height}]
            if {$centre > $top || $centre < $top - $band_height} {
                fail [format "port %s is outside the band of lane %d (y %.2f um)" $name $lane $centre]
            }
        }
    }

    # Scan chains
    if {$stage eq "place"} {
        if {![info exists ::env(CHECK_CHAINS)] || ![file readable $::env(CHECK_CHAINS)]} {
            error "cannot read the scan chain list"
        }
        set chains [dict create]
        set handle [open $::env(CHECK_CHAINS)]
        set current ""
        while {[gets $handle line] >= 0} {
            if {[string match #* $line] || [string trim $line] eq ""} {
                continue
            }
            if {[regexp {^chain ([0-9]+) (\S+) ([0-9]+) (\S+) (\S+)$} $line -> current clock length scan_in scan_out]} {
                dict set chains $current [dict create clock $clock length $length in $scan_in out $scan_out flops {}]
            } elseif {[regexp {^  (\S+)$} $line -> flop] && $current ne ""} {
                dict with chains $current {
                    lappend flops $flop
                }
            } else {
                close $handle
                error "unreadable line in the chain list: $line"
            }
        }
        close $handle

        if {[dict size $chains] != [llength $chain_clocks]} {
            fail "[dict size $chains] scan chains, not [llength $chain_clocks]"
        }
        set chained [dict create]
        set core_lengths {}
        dict for {chain entry} $chains {
            set clock [dict get $entry clock]
            set flops [dict get $entry flops]
            if {$chain >= [llength $chain_clocks] || $clock ne [lindex $chain_clocks $chain]} {
                fail "chain $chain is listed on $clock"
            }
            if {[llength $flops] != [dict get $entry length] || [llength $flops] == 0} {
                fail "chain $chain lists [llength $flops] flops for a length of [dict get $entry length]"
                continue
            }
            if {$clock eq "core_clk"} {
                lappend core_lengths [llength $flops]
            }
            set in_term [$block findBTerm "scan_in\[$chain\]"]
            set out_term [$block findBTerm "scan_out\[$chain\]"]
            if {$in_term eq "NULL" || $out_term eq "NULL" || [dict get $entry in] ne "scan_in\[$chain\]"
                || [dict get $entry out] ne "scan_out\[$chain\]"} {
                fail "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
                continue
            }
            set previous [list port "scan_in\[$chain\]" 0]
            set broken 0
            foreach name $flops {
                # The list has the netlist's names; the database escapes brackets.
                set inst [$block findInst [regsub -all {([][])} $name {\\\1}]]
                if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
                    fail "chain $chain holds $name, which is no scan flop of the layout"
                    set broken 1
                    break
                }
                if {[dict exists $chained [$inst getName]]} {
                    fail "$name is in two chains"
                }
                dict set chained [$inst getName] $chain
                set domain [clock_port [[$inst findITerm CLK] getNet]]
                if {$domain ne $clock} {
                    fail "$name in chain $chain is clocked by '$domain', not $clock"
                }
                set si_net [[$inst findITerm SI] getNet]
                if {$si_net eq "NULL" || [net_source $si_net] ne $previous} {
                    fail "chain $chain is broken or inverted at $name"
                    set broken 1
                    break
                }
                set previous [list register $inst 0]
                set last_inst $inst
            }
            if {$broken} {
                continue
            }
            set out_source [net_source [$out_term getNet]]
            if {$out_source ne [list register $last_inst 0]} {
                fail "scan_out\[$chain\] is not driven by the last flop of chain $chain"
            }
            set last $last_inst
            set source [net_source [[$last findITerm D] getNet]]
            set first_stage [string match $first_stage_pattern [$last getName]]
            if {[lindex $source 0] eq "port"} {
                foreach pattern $async_ports {
                    if {[string match $pattern [lindex $source 1]]} {
                        set first_stage 1
                    }
                }
            } elseif {[lindex $source 0] eq "register"} {
                set source_inst [lindex $source 1]
                if {[string match SDFH* [[$source_inst getMaster] getName]]
                    && [clock_port [[$source_inst findITerm CLK] getNet]] ne $clock} {
                    set first_stage 1
                }
            }
            if {$first_stage} {
                fail "chain $chain ends on the synchronizer first stage [$last getName]"
            }
        }
        if {[llength $core_lengths] > 0
            && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
            fail "core_clk chains are unbalanced: $core_lengths"
        }
        set loose 0
        foreach inst [$block getInsts] {
            if {[string match "${spare_prefix}_*" [$inst getName]]} {
                continue
            }
            if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
                incr loose
            }
        }
        if {$loose > 0} {
            fail "$loose scan flops are in no chain"
        }
    }

    # Spare cells
    # Complete groups, each tight and out of the macro keep-outs, its
    # inputs on its own tie-low and tie-high nets as the settings choose,
    # outputs open, flops on their group's clock and in no chain, fixed in
    # place, and near enough to every other cell. The domain sites stand
    # among their clock's registers, and every clock has its spare flops. A
    # spare that an ECO lists in CHECK_SPARES_USED must instead have exactly
    # the listed connections and drive something from every output.
    set spares_used [dict create]
    set used_source "no table of used spares"
    if {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) ne ""} {
        set table $::env(CHECK_SPARES_USED)
        set used_source "used as $table lists"
        if {$stage ne "place"} {
            error "CHECK_SPARES_USED is read at the place stage only"
        }
        if {![file readable $table]} {
            error "cannot read the table of used spares $table"
        }
        set handle [open $table]
        set lines [split [read -nonewline $handle] "\n"]
        close $handle
        if {[string trimright [lindex $lines 0] "\r"] ne "instance,master,use,pins"} {
            error "$table does not begin with the header instance,master,use,pins"
        }
        set row 1
        foreach line [lrange $lines 1 end] {
            incr row
            set line [string trimright $line "\r"]
            if {[catch {csv_fields $line} fields]} {
                fail "row $row of the used spares is unreadable ($fields): $line"
                continue
            }
            if {[llength $fields] != 4} {
                fail "row $row of the used spares has [llength $fields] fields, not 4: $line"
                continue
            }
            lassign $fields name master use pin_text
            if {$name eq "" || $master eq "" || [string trim $use] eq ""} {
                fail "row $row of the used spares lacks an instance, master or use: $line"
                continue
            }
            if {[dict exists $spares_used $name]} {
                fail "the used spares list $name twice (row $row)"
                continue
            }
            set pins [dict create]
            set readable 1
            foreach token [regexp -all -inline {\S+} $pin_text] {
                if {![regexp {^([^=]+)=([^=]+)$} $token -> pin net]} {
                    fail "row $row of the used spares holds $token, not PIN=NET"
                    set readable 0
                } elseif {[dict exists $pins $pin]} {
                    fail "row $row of the used spares gives $pin twice"
                    set readable 0
                } else {
                    dict set pins $pin $net
                }
            }
            if {[dict size $pins] == 0} {
                fail "row $row of the used spares gives no pins"
                set readable 0
            }
            if {$readable} {
                dict set spares_used $name [dict create master $master pins $pins row $row]
            }
        }
    }
    set used_cells 0

    set spare_groups [dict create]
    set group_clocks [dict create]
    set domain_tags [dict create]
    foreach {clock tag} [setting spare_domains] {
        dict set domain_tags $tag $clock
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match "${spare_prefix}_*" $name]} {
            continue
        }
        if {[regexp "^${spare_prefix}_(\\d+)_" $name -> group]} {
            dict set group_clocks $group core_clk
        } elseif {[regexp "^${spare_prefix}_(\[a-z\]+\[0-9\]*)_(\\d+)_" $name -> tag number]
                  && [dict exists $domain_tags $tag]} {
            set group ${tag}_$number
            dict set group_clocks $group [dict get $domain_tags $tag]
        } else {
            fail "spare $name has no group number"
            continue
        }
        dict lappend spare_groups $group $inst
    }
    if {$stage eq "floorplan" && [dict size $spare_groups] > 0} {
        fail "spares are in the floorplan, before placement"
    }
    set spare_flops [dict create]
    foreach clock $spare_flop_clocks {
        dict set spare_flops $clock 0
    }
    set tied_low 0
    set tied_high 0
    set domain_sites 0
    if {$stage eq "place"} {
        # Mixes and the inputs tied high, by master
        set mixes [dict create]
        set high_pins [dict create]
        foreach {mix_name kinds} [list spare_group $spare_kinds spare_domain_group $spare_domain_kinds] {
            set mix [dict create]
            foreach {kind cell count} [setting $mix_name] {
                dict incr mix $cell $count
                if {[dict exists [setting spare_high_inputs] $kind]} {
                    dict set high_pins $cell [dict get [setting spare_high_inputs] $kind]
                }
            }
            dict set mixes $mix_name $mix
            foreach kind $kinds {
                set found 0
                dict for {cell count} $mix {
                    if {[regexp "^($kind)" $cell]} {
                        set found 1
                    }
                }
                if {!$found} {
                    fail "the mix $mix_name holds no $kind"
                }
            }
        }

        # Registers of every clock but the spares, for the domain sites
        set registers [dict create]
        foreach inst [$block getInsts] {
            set clock_pin [$inst findITerm CLK]
            if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [string match "${spare_prefix}_*" [$inst getName]]
                || [string match ICG* [[$inst getMaster] getName]]} {
                continue
            }
            set box [$inst getBBox]
            dict lappend registers [clock_port [$clock_pin getNet]] \
                [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }

        set keepout [expr {$halo + [setting pin_channel]}]
        set macro_boxes {}
        foreach inst [concat $eb_insts $state_insts] {
            set box [$inst getBBox]
            lappend macro_boxes [list [expr {[um [$box xMin]] - $keepout}] [expr {[um [$box yMin]] - $keepout}] \
                [expr {[um [$box xMax]] + $keepout}] [expr {[um [$box yMax]] + $keepout}]]
        }
        set centres {}
        set spare_cells 0
        dict for {group insts} $spare_groups {
            set group_clock [dict get $group_clocks $group]
            set is_domain [expr {$group_clock ne "core_clk"}]
            set wanted_mix [dict get $mixes [expr {$is_domain ? "spare_domain_group" : "spare_group"}]]
            set mix [dict create]
            set low_net NULL
            set high_net NULL
            set used_ties {}
            foreach inst $insts {
                set master [[$inst getMaster] getName]
                regsub {_ASAP7_75t_.*$} $master {} cell
                dict incr mix $cell
                if {[string match TIELO* $master]} {
                    set low_net [[$inst findITerm L] getNet]
                } elseif {[string match TIEHI* $master]} {
                    set high_net [[$inst findITerm H] getNet]
                } else {
                    continue
                }
                if {[dict exists $spares_used [$inst getName]]} {
                    lappend used_ties [expr {[string match TIELO* $master] ? "tie-low" : "tie-high"}]
                }
            }
            if {[lsort -stride 2 $mix] ne [lsort -stride 2 $wanted_mix]} {
                fail "spare group $group holds {$mix}, not {$wanted_mix}"
            }
            if {$low_net eq "NULL"} {
                fail "spare group $group has no tie-low net"
            }
            if {$high_net eq "NULL"} {
                fail "spare group $group has no tie-high net"
            }
            if {$low_net eq "NULL" || $high_net eq "NULL"} {
                continue
            }
            # A tie cell that an ECO uses is held to the table instead.
            foreach {net title} [list $low_net tie-low $high_net tie-high] {
                if {$title in $used_ties} {
                    continue
                }
                set loads 0
                foreach iterm [$net getITerms] {
                    if {![string match "${spare_prefix}_${group}_*" [[$iterm getInst] getName]]} {
                        fail "the $title net of spare group $group reaches [[$iterm getInst] getName]"
                    }
                    incr loads [$iterm isInputSignal]
                }
                if {[llength [$net getBTerms]] > 0} {
                    fail "the $title net of spare group $group reaches a port"
                }
                if {$loads == 0} {
                    fail "the $title net of spare group $group drives no input"
                }
            }
            set x0 1e9
            set y0 1e9
            set x1 -1e9
            set y1 -1e9
            foreach inst $insts {
                incr spare_cells
                set name [$inst getName]
                set master [[$inst getMaster] getName]
                regsub {_ASAP7_75t_.*$} $master {} cell
                if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
                    fail "spare $name is [$inst getPlacementStatus], not fixed"
                }
                set box [$inst getBBox]
                set x0 [expr {min($x0, [um [$box xMin]])}]
                set y0 [expr {min($y0, [um [$box yMin]])}]
                set x1 [expr {max($x1, [um [$box xMax]])}]
                set y1 [expr {max($y1, [um [$box yMax]])}]
                foreach area $macro_boxes {
                    if {[um [$box xMax]] > [lindex $area 0] && [um [$box xMin]] < [lindex $area 2]
                        && [um [$box yMax]] > [lindex $area 1] && [um [$box yMin]] < [lindex $area 3]} {
                        fail "spare $name is inside a macro halo or pin channel"
                    }
                }
                if {[dict exists $chained $name]} {
                    fail "spare $name is in scan chain [dict get $chained $name]"
                }

                # Flops by the clock that reaches them, used or not
                set clock_pin [$inst findITerm CLK]
                set flop_clock ""
                if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
                    set flop_clock [clock_port [$clock_pin getNet]]
                    if {[dict exists $spare_flops $flop_clock]} {
                        dict incr spare_flops $flop_clock
                    }
                }

                if {[dict exists $spares_used $name]} {
                    incr used_cells
                    set entry [dict get $spares_used $name]
                    if {[dict get $entry master] ni [list $master $cell]} {
                        fail "used spare $name is a $master, not [dict get $entry master] as the table gives"
                    }
                    set listed [dict get $entry pins]
                    foreach iterm [$inst getITerms] {
                        set mterm [$iterm getMTerm]
                        set pin [$mterm getName]
                        set net [$iterm getNet]
                        if {[$mterm getSigType] in {POWER GROUND}} {
                            continue
                        }
                        if {![dict exists $listed $pin]} {
                            fail "the table gives no net for $pin of used spare $name"
                            continue
                        }
                        set wanted [dict get $listed $pin]
                        dict unset listed $pin
                        if {$net eq "NULL"} {
                            fail "used spare $name/$pin is open, not on $wanted"
                            continue
                        }
                        if {[plain_name [$net getName]] ne [plain_name $wanted]} {
                            fail "used spare $name/$pin is on [$net getName], not $wanted as the table gives"
                        }
                        if {[$mterm getIoType] eq "OUTPUT"} {
                            set loads 0
                            foreach other [$net getITerms] {
                                incr loads [expr {[[$other getMTerm] getIoType] ne "OUTPUT"}]
                            }
                            foreach bterm [$net getBTerms] {
                                incr loads [expr {[$bterm getIoType] ne "INPUT"}]
                            }
                            if {$loads == 0} {
                                fail "used spare $name/$pin drives nothing on [$net getName]"
                            }
                        }
                    }
                    dict for {pin net} $listed {
                        fail "the table gives $name a pin $pin, which $master does not have"
                    }
                    continue
                }
                set high [expr {[dict exists $high_pins $cell] ? [dict get $high_pins $cell] : {}}]
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    set pin [$mterm getName]
                    set net [$iterm getNet]
                    if {[$mterm getSigType] in {POWER GROUND}} {
                        continue
                    }
                    if {[$mterm getIoType] eq "OUTPUT"} {
                        if {$net ne "NULL" && ![regexp {^TIE(LO|HI)} $master]
                            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                            fail "spare $name drives [$net getName]"
                        }
                    } elseif {$pin eq "CLK"} {
                        if {$flop_clock ne $group_clock} {
                            fail "spare flop $name is on [expr {$flop_clock eq {} ? {no clock} : $flop_clock}], not $group_clock"
                        }
                    } elseif {$net eq "NULL" || [$net getId] ni [list [$low_net getId] [$high_net getId]]} {
                        fail "spare $name/$pin is on neither tie net of its group"
                    } elseif {$pin in $high && [$net getId] != [$high_net getId]} {
                        fail "spare $name/$pin is on the tie-low net, not the tie-high net"
                    } elseif {$pin ni $high && [$net getId] != [$low_net getId]} {
                        fail "spare $name/$pin is on the tie-high net, not the tie-low net"
                    } elseif {$pin in $high} {
                        incr tied_high
                    } else {
                        incr tied_low
                    }
                }
            }
            if {$x1 - $x0 > $spare_group_span || $y1 - $y0 > $spare_group_span} {
                fail [format "spare group %s spans %.2f x %.2f um" $group [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
            }
            set centre [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
            if {!$is_domain} {
                lappend centres $centre
                continue
            }

            # A domain site stands among its own clock's registers
            incr domain_sites
            set nearest 1e9
            if {[dict exists $registers $group_clock]} {
                foreach point [dict get $registers $group_clock] {
                    set nearest [expr {min($nearest, abs([lindex $point 0] - [lindex $centre 0])
                        + abs([lindex $point 1] - [lindex $centre 1]))}]
                }
            }
            if {$nearest > $spare_domain_reach} {
                fail [format "spare site %s stands %.1f um from the nearest %s register, beyond %.1f um" \
                    $group $nearest $group_clock $spare_domain_reach]
            }
        }
        dict for {name entry} $spares_used {
            set inst [$block findInst $name]
            set listed 0
            dict for {group insts} $spare_groups {
                if {$inst ne "NULL" && $inst in $insts} {
                    set listed 1
                }
            }
            if {!$listed} {
                fail "row [dict get $entry row] of the used spares names $name, which is no spare cell of the layout"
            }
        }
        dict for {clock count} $spare_flops {
            if {$count == 0} {
                fail "$clock has no spare flop on its tree"
            } elseif {$count < $spare_min_flops} {
                fail "$clock has $count spare flops on its tree, fewer than $spare_min_flops"
            }
        }

        # Distance from every other standard cell to the nearest group
        set reaches {}
        if {[llength $centres] > 0} {
            foreach inst [$block getInsts] {
                set master [$inst getMaster]
                if {[$master isBlock] || [$master isEndCap] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
                    || [string match "${spare_prefix}_*" [$inst getName]] || [string match FILLER* [$master getName]]
                    || [string match DECAP* [$master getName]]} {
                    continue
                }
                lassign [$inst getLocation] x y
                set x [um $x]
                set y [um $y]
                set nearest 1e9
                foreach centre $centres {
                    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
                    if {$distance < $nearest} {
                        set nearest $distance
                    }
                }
                lappend reaches $nearest
            }
        }
        set spare_pct [expr {100.0 * $spare_area / ($cell_area - $spare_area)}]
        if {[dict size $spare_groups] == 0 || [llength $reaches] == 0} {
            fail "no spare groups"
            set reach_quantile 0.0
            set reach_max 0.0
        } else {
            set reaches [lsort -real $reaches]
            set reach_quantile [lindex $reaches [expr {int($spare_reach_quantile * ([llength $reaches] - 1))}]]
            set reach_max [lindex $reaches end]
            if {$reach_quantile > $spare_reach} {
                fail [format "%.0f%% of the cells lie within %.1f um of a spare group, beyond %.1f um" \
                    [expr {100 * $spare_reach_quantile}] $reach_quantile $spare_reach]
            }
            if {$reach_max > $spare_max_reach} {
                fail [format "a cell lies %.1f um from the nearest spare group, beyond %.1f um" $reach_max $spare_max_reach]
            }
            if {$spare_pct < $spare_min_area_pct || $spare_pct > $spare_max_area_pct} {
                fail [format "spares take %.2f%% of the other cells' area, outside %.1f to %.1f%%" \
                    $spare_pct $spare_min_area_pct $spare_max_area_pct]
            }
        }
    }

    puts [format "check_floorplan: %s stage, die %.3f x %.3f um (aspect %.3f), core %.3f x %.3f um, utilization %.2f%%" \
        $stage $die_width $die_height $aspect $core_width $core_height $utilization]
    if {$stage eq "place"} {
        puts [format "check_floorplan: utilization %.2f%% without the spares (spare_*), which are %.1f um2" \
            $utilization_without_spares $spare_area]
        puts [format "check_floorplan: spares %d groups and %d domain sites, %d cells, %.1f um2, %.2f%% of the other cells' area" \
            [expr {[dict size $spare_groups] - $domain_sites}] $domain_sites $spare_cells $spare_area $spare_pct]
        puts [format "check_floorplan: spare inputs %d tied low, %d tied high" $tied_low $tied_high]
        puts "check_floorplan: spare flops by clock [join $spare_flops]"
        puts [format "check_floorplan: spare reach %.1f um for %.0f%% of the cells, %.1f um at most" \
            $reach_quantile [expr {100 * $spare_reach_quantile}] $reach_max]
        puts [format "check_floorplan: spares used %d, unused %d, %s" $used_cells [expr {$spare_cells - $used_cells}] \
            $used_source]
    }
    puts "check_floorplan: M7 bands hold $band_tracks of $core_tracks core tracks"
    puts [format "check_floorplan: M7 band widths %s um for a ninth of %.3f um, shapes inside %d fixed and %d routed" \
        [join [lmap band $bands {format %.3f [um [expr {[lindex $band 1] - [lindex $band 0]}]]}] /] $core_width \
        $m7_shapes $m7_routed]
} message]

if {$status} {
    puts "check_floorplan: ERROR $message"
    puts $::errorInfo
    exit 1
}
foreach message $failures {
    puts "check_floorplan: FAIL $message"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "check_floorplan: PASS"
exit 0
