# Scan chain stitching by location, sourced after the first global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Clock domains and branches
# A flop belongs to the clock port that its CLK pin reaches back through
# buffers, inverters and clock gates. Its branch is the clock gate nearest
# to its CLK pin, or the port for a flop behind no gate.
proc clock_source {net} {
    global clock_gate_pattern
    set gate ""
    for {set step 0} {$step < 64} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                if {$gate eq ""} {
                    set gate [$bterm getName]
                }
                return [list [$bterm getName] $gate]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        if {[regexp $clock_gate_pattern [[$inst getMaster] getName]]} {
            if {$gate eq ""} {
                set gate [$inst getName]
            }
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return {}
        }
        set net [[lindex $inputs 0] getNet]
    }
    return {}
}

# Source of a data net through buffers and inverters: a register's
# instance, an input port's name, or nothing
proc data_source {net} {
    for {set step 0} {$step < 16} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[$inst findITerm CLK] ne "NULL"} {
            return [list register $inst]
        }
        if {[llength $inputs] != 1} {
            return {}
        }
        set net [[lindex $inputs 0] getNet]
    }
    return {}
}

set domain_of [dict create]
set branch_of [dict create]
set clock_cache [dict create]
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set key [$clock_net getName]
    if {![dict exists $clock_cache $key]} {
        dict set clock_cache $key [clock_source $clock_net]
    }
    lassign [dict get $clock_cache $key] clock branch
    if {$clock eq ""} {
        error "cannot trace the clock of [$inst getName]"
    }
    dict set domain_of [$inst getName] $clock
    dict set branch_of [$inst getName] $branch
    lappend flops $inst
}

# Synchronizer first stages
# A chain must not end on one: the scan output would then hang on a first
# stage, which must feed its second stage alone. A first stage is named so
# in the RTL's wrappers, or takes its D from another domain's register or
# from an asynchronous input.
set first_stages [dict create]
foreach inst $flops {
    set name [$inst getName]
    if {[string match $sync_first_stage_pattern $name]} {
        dict set first_stages $name 1
        continue
    }
    set source [data_source [[$inst findITerm D] getNet]]
    lassign $source kind what
    if {$kind eq "port"} {
        foreach pattern $async_input_ports {
            if {[string match $pattern $what]} {
                dict set first_stages $name 1
            }
        }
    } elseif {$kind eq "register"} {
        set source_name [$what getName]
        if {[dict exists $domain_of $source_name] && [dict get $domain_of $source_name] ne [dict get $domain_of $name]} {
            dict set first_stages $name 1
        }
    }
}

# Chains per domain
set chains_of [dict create]
for {set chain 0} {$chain < [llength $scan_chain_clocks]} {incr chain} {
    dict lappend chains_of [lindex $scan_chain_clocks $chain] $chain
}
set by_domain [dict create]
foreach inst $flops {
    set clock [dict get $domain_of [$inst getName]]
    if {![dict exists $chains_of $clock]} {
        error "scan flop [$inst getName] is on $clock, which has no chain"
    }
    set x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / $dbu}]
    set y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2.0 / $dbu}]
    dict lappend by_domain $clock [list $x $y $inst]
}

# Order of one chain
# The flops are split along the long side of their box: the chain runs
# out along one half and back along the other, in a serpentine of narrow
# bins, so that it starts and ends at the same side.
proc chain_order {points} {
    global scan_bin
    set xs [lsort -real [lmap point $points {lindex $point 0}]]
    set ys [lsort -real [lmap point $points {lindex $point 1}]]
    set along_y [expr {[lindex $ys end] - [lindex $ys 0] >= [lindex $xs end] - [lindex $xs 0]}]
    set long [expr {$along_y ? 1 : 0}]
    set short [expr {1 - $long}]
    set median [lindex [lsort -real [lmap point $points {lindex $point $short}]] [expr {[llength $points] / 2}]]
    set out {}
    set back {}
    foreach point $points {
        set bin [expr {int(floor([lindex $point $long] / $scan_bin))}]
        set across [lindex $point $short]
        if {$across < $median} {
            set key [expr {$bin * 100000.0 + ($bin % 2 ? 10000.0 - $across : $across)}]
            lappend out [list $key [lindex $point 2]]
        } else {
            set key [expr {$bin * 100000.0 + ($bin % 2 ? $across : 10000.0 - $across)}]
            lappend back [list $key [lindex $point 2]]
        }
    }
    set order {}
    foreach entry [lsort -real -index 0 $out] {
        lappend order [lindex $entry 1]
    }
    foreach entry [lsort -real -decreasing -index 0 $back] {
        lappend order [lindex $entry 1]
    }
    return $order
}

# Branches along a chain
# The flops of one clock branch follow each other in the order that the
# serpentine gives them, and the branches follow by their mean place in it.
# A link between two gated branches sees the skew between their subtrees and
# the derates on both, with no common clock path to take them back, so each
# such link tends to need a hold buffer. The gated branches interleave, so
# the chains get longer wires in return.
proc branch_order {order} {
    global branch_of
    set members [dict create]
    set place 0
    foreach inst $order {
        dict lappend members [dict get $branch_of [$inst getName]] [list $place $inst]
        incr place
    }
    set groups {}
    dict for {branch entries} $members {
        set sum 0
        foreach entry $entries {
            incr sum [lindex $entry 0]
        }
        lappend groups [list [expr {double($sum) / [llength $entries]}] $entries]
    }
    set result {}
    foreach group [lsort -real -index 0 $groups] {
        foreach entry [lindex $group 1] {
            lappend result [lindex $entry 1]
        }
    }
    return $result
}

# Domains with several chains are cut into strips of equal flop count
# across the long side of the core.
set chain_flops [dict create]
dict for {clock chains} $chains_of {
    if {![dict exists $by_domain $clock]} {
        error "no scan flops on $clock"
    }
    set points [lsort -real -index 0 [dict get $by_domain $clock]]
    set count [llength $points]
    set parts [llength $chains]
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * $count / $parts}]
        set last [expr {($part + 1) * $count / $parts - 1}]
        dict set chain_flops [lindex $chains $part] [branch_order [chain_order [lrange $points $first $last]]]
    }
}

# Chain ends
dict for {chain order} $chain_flops {
    if {[dict exists $first_stages [[lindex $order end] getName]]} {
        for {set k [expr {[llength $order] - 2}]} {$k >= 0} {incr k -1} {
            if {![dict exists $first_stages [[lindex $order $k] getName]]} {
                break
            }
        }
        if {$k < 0} {
            error "chain $chain holds only synchronizer first stages"
        }
        set tail [lindex $order $k]
        set order [concat [lreplace $order $k $k] [list $tail]]
        dict set chain_flops $chain $order
    }
}

set branch_links 0
dict for {chain order} $chain_flops {
    foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
        if {[dict get $branch_of [$previous getName]] ne [dict get $branch_of [$inst getName]]} {
            incr branch_links
        }
    }
}

# Old drivers of the scan outputs
# The RTL ties every scan output low. The tie and the buffers behind it go,
# along with anything else left driving nothing.
proc remove_if_unloaded {inst} {
    set outputs {}
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {[$net getBTermCount] > 0} {
                return
            }
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    return
                }
            }
            lappend outputs $net
        } else {
            lappend inputs $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
        odb::dbNet_destroy $net
    }
    foreach net $inputs {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            remove_if_unloaded [$driver getInst]
        }
    }
}

# Stitch
set tie [$block findInst scan_si_tie]
set tie_net [$block findNet scan_si_tie_net]
$tie_net setDoNotTouch 0
$tie setDoNotTouch 0
set buffer [$db findMaster $buffer_master]
dict for {chain order} $chain_flops {
    set in_term [$block findBTerm "$scan_in_port\[$chain\]"]
    set out_term [$block findBTerm "$scan_out_port\[$chain\]"]
    set in_net [$in_term getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
        $in_term connect $in_net
    }
    set out_net [$out_term getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set old_driver [$iterm getInst]
            $iterm disconnect
            remove_if_unloaded $old_driver
        }
    }
    set previous $in_net
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set last [lindex $order end]
    set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm Y] connect $out_net
    lassign [$last getLocation] x y
    $out_buffer setLocation $x $y
    $out_buffer setPlacementStatus PLACED
}
if {[$tie_net getITermCount] != 1} {
    error "scan inputs still on the tie: [expr {[$tie_net getITermCount] - 1}]"
}
odb::dbInst_destroy $tie
odb::dbNet_destroy $tie_net
global_connect

# Chain list
file mkdir $out_dir
set listing [open $out_dir/scan_chains.txt w]
puts $listing "# Scan chains of $design, generated by flow/scan_stitch.tcl"
puts $listing "# Every stage is an SDFH flop, which passes QN on, so each stage inverts."
puts $listing "# Names are those of the Verilog netlist; buffers that repair adds between"
puts $listing "# stages are not listed."
puts $listing "# chain <n> <clock> <length> <scan_in> <scan_out>, then its flops from scan_in"
set summary {}
dict for {chain order} [lsort -stride 2 -integer -index 0 $chain_flops] {
    set clock [lindex $scan_chain_clocks $chain]
    puts $listing "chain $chain $clock [llength $order] $scan_in_port\[$chain\] $scan_out_port\[$chain\]"
    foreach inst $order {
        puts $listing "  [regsub -all {\\([][])} [$inst getName] {\1}]"
    }
    lappend summary "$chain:$clock:[llength $order]"
}
close $listing
puts "Scan stitch: [llength $flops] flops in [dict size $chain_flops] chains ($summary), [dict size $first_stages] synchronizer first stages kept off chain ends, $branch_links links between clock branches"
