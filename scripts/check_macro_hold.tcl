# Hold slack at the SRAM inputs of chitwan_ipk, one corner of a routed layout
# Run in openroad with TECH_LEF, CELL_LEFS, MACRO_LEFS, HOLD_DEF, HOLD_SPEF,
# HOLD_LIBS, HOLD_CORNER, HOLD_SDC, HOLD_MARGIN (ps) and HOLD_REPORT.
#
# The macros are timed as their views say, OCV derates included. Every
# input must keep HOLD_MARGIN of hold slack at the fast corner, so that a
# real macro may ask that much more hold than its view; at other corners
# the slack is reported only.

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
}

set status [catch {
    foreach name {TECH_LEF CELL_LEFS MACRO_LEFS HOLD_DEF HOLD_SPEF HOLD_LIBS HOLD_CORNER HOLD_SDC
                  HOLD_MARGIN HOLD_REPORT} {
        if {![info exists ::env($name)]} {
            error "$name is not set"
        }
    }
    set corner $::env(HOLD_CORNER)
    set margin $::env(HOLD_MARGIN)
    foreach file [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(HOLD_DEF) \
                      $::env(HOLD_SPEF) $::env(HOLD_LIBS) $::env(HOLD_SDC)] {
        if {![file readable $file]} {
            error "cannot read $file"
        }
    }

    # Layout, libraries, parasitics and constraints
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lib $::env(HOLD_LIBS) {
        read_liberty $lib
    }
    read_def $::env(HOLD_DEF)
    read_spef $::env(HOLD_SPEF)
    set clock_tree_built 1
    read_sdc $::env(HOLD_SDC)

    # Data inputs of every macro
    # Inputs held by a tie cell have no path and are counted apart.
    set macros {}
    set tied [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set pins {}
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set net [$iterm getNet]
            if {$net eq "NULL" || [$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
                dict incr tied [$inst getName]
                continue
            }
            lappend pins "[$inst getName]/[$mterm getName]"
        }
        if {[llength $pins] == 0} {
            fail "[$inst getName] has no connected data input"
            continue
        }
        dict set macros [$inst getName] $pins
    }
    if {[dict size $macros] == 0} {
        error "no macros in $::env(HOLD_DEF)"
    }

    # Worst slack per macro and a histogram over all inputs
    set rows {}
    set histogram [dict create]
    set total 0
    set under 0
    set worst ""
    dict for {name pins} $macros {
        set ends [find_timing_paths -path_delay min -to [get_pins $pins] -group_path_count 100000 -endpoint_path_count 1]
        if {[llength $ends] != [llength $pins]} {
            fail "$name: [llength $ends] of [llength $pins] inputs have a hold check"
        }
        set low ""
        set low_pin ""
        set short 0
        foreach end $ends {
            set slack [get_property $end slack]
            if {![string is double -strict $slack]} {
                error "no hold slack at [get_full_name [get_property $end endpoint]]"
            }
            incr total
            if {$low eq "" || $slack < $low} {
                set low $slack
                set low_pin [get_full_name [get_property $end endpoint]]
            }
            if {$slack < $margin} {
                incr short
            }
            dict incr histogram [expr {int(floor($slack / 10.0)) * 10}]
        }
        incr under $short
        if {$worst eq "" || $low < $worst} {
            set worst $low
        }
        set held [expr {[dict exists $tied $name] ? [dict get $tied $name] : 0}]
        lappend rows [list $name [llength $pins] $held $low $short $low_pin]
    }
    if {$corner eq "FF" && $under > 0} {
        fail [format "%d macro inputs hold less than the %s ps margin at FF, the worst %.1f ps" $under $margin $worst]
    }

    # Report
    set report [open $::env(HOLD_REPORT) w]
    puts $report "## $corner"
    puts $report ""
    puts $report [format "%-32s %6s %5s %10s %12s  %s" macro inputs tied "worst (ps)" "under $margin ps" "worst input"]
    foreach row $rows {
        lassign $row name count held low short pin
        puts $report [format "%-32s %6d %5d %10.1f %12d  %s" $name $count $held $low $short $pin]
    }
    puts $report ""
    puts $report [format "%d inputs, worst %.1f ps, %d under %s ps" $total $worst $under $margin]
    puts $report ""
    puts $report "| Hold slack (ps) | Inputs |"
    puts $report "| ---: | ---: |"
    foreach bin [lsort -integer [dict keys $histogram]] {
        puts $report [format "| %d to %d | %d |" $bin [expr {$bin + 10}] [dict get $histogram $bin]]
    }
    puts $report ""
    foreach message $failures {
        puts $report "FAIL $message"
    }
    close $report
} message]

if {$status} {
    puts "check_macro_hold: ERROR $message"
    puts $::errorInfo
    exit 1
}
foreach message $failures {
    puts "check_macro_hold: FAIL $message"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "check_macro_hold: PASS"
exit 0
