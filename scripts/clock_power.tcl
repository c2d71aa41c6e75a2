# Power of the clock network of a placed or routed stage at TT
# Clock nets above the gates toggle at their clocks' rates whatever the
# workload does, so the tree can be judged before routing. Data activity
# is the timer's default, which also sets how often a gate passes its
# clock, so the gated branches and the data figures are only a rough
# guide; the workload's activity comes with the sign-off's power check.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(POWER_CLOCK_LAYER)

if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    estimate_parasitics -placement
}

# Clock network
# Every instance with a pin on a net that the timer sees as a clock
set block [ord::get_db_block]
set tree_cells 0
set gates 0
set sinks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            if {[string match ICG* [$master getName]]} {
                incr gates
            } else {
                incr tree_cells
            }
        } elseif {![$master isBlock]} {
            incr sinks
        }
    }
}
if {$tree_cells == 0} {
    error "no clock tree in $::env(POWER_DEF): no cell drives a clock net"
}

set report [open $::env(POWER_REPORT) w]
puts $report "# Clock network power of $::env(POWER_DEF) at TT (mW)"
puts $report [format "tree cells %d, clock gates %d, register clock pins %d" $tree_cells $gates $sinks]
set figures [sta::design_power [sta::cmd_scene]]
if {[llength $figures] < 16} {
    error "design power has [llength $figures] figures, not the groups expected"
}
set index 0
foreach group {total sequential combinational clock} {
    lassign [lrange $figures $index [expr {$index + 3}]] internal switching leakage sum
    puts $report [format "%-14s internal %7.3f switching %7.3f leakage %7.4f total %7.3f" \
        $group [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$sum * 1e3}]]
    incr index 4
}
close $report
puts "clock_power: report in $::env(POWER_REPORT)"
