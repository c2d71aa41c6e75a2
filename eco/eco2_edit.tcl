# Netlist edits of a metal-only ECO on a routed database (releases 1.5 and 1.6)
# Wires stay as they are: eco/eco2_wires.py cuts back the nets that lose
# pins and routes the new connections alone.

set out_dir $::env(ECO_DIR)
set stem [expr {[info exists ::env(ECO_STEM)] ? $::env(ECO_STEM) : "eco2"}]
file mkdir $out_dir

set_thread_count $::env(PNR_THREADS)
read_db $::env(ECO_START_DB)
source $::env(ECO_PLAN_TCL)

set block [ord::get_db_block]

# Names with brackets are kept escaped in the database
proc find_object {kind name} {
    global block
    set object [$block find$kind $name]
    if {$object eq "NULL"} {
        set object [$block find$kind [string map {[ \\[ ] \\]} $name]]
    }
    if {$object eq "NULL"} {
        error "no [string tolower $kind] $name"
    }
    return $object
}

# Spares
# Only the cells that the ECO uses lose dont_touch.
foreach name $eco_spares {
    set inst [find_object Inst $name]
    if {![string match "${::env(ECO_SPARE_PREFIX)}_*" [$inst getName]]} {
        error "$name is not a spare cell"
    }
    $inst setDoNotTouch 0
}

foreach name $eco_new_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "net $name exists already"
    }
    odb::dbNet_create $block $name
}

# The spare groups' tie nets are dont_touch, and stay so once cut
set held_nets {}
foreach name $eco_nets {
    if {$name in $eco_new_nets} {
        continue
    }
    set net [find_object Net $name]
    if {[$net isDoNotTouch]} {
        lappend held_nets $net
        $net setDoNotTouch 0
    }
}

# Connections
foreach connection $eco_connections {
    lassign $connection inst_name pin net_name
    set inst [find_object Inst $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$inst_name has no pin $pin"
    }
    set net [find_object Net $net_name]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Every changed net has one driver and a load
foreach name $eco_nets {
    set net [find_object Net $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1 || $loads == 0} {
        error "net $name has $drivers drivers and $loads loads"
    }
}

foreach net $held_nets {
    $net setDoNotTouch 1
}

write_db $out_dir/${stem}_edit.odb
write_def $out_dir/${stem}_edit.def
puts "ECO edits: [llength $eco_spares] spares, [llength $eco_new_nets] new nets, [llength $eco_connections] pins"
