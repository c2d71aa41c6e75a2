# Picture of the ECO's region: cells and the wires of the changed nets,
# from a DEF without the other wires; run with QT_QPA_PLATFORM=offscreen

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

set names [split [string trim [read [open $::env(IMAGE_NETS)]]] "\n"]
set block [ord::get_db_block]
set count 0
foreach name $names {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    gui::select Net $name "" "" 0 0
    incr count
}
puts "ECO picture: $count changed nets"

set options {}
foreach layer {M1 M4 M5 M6 M7 M8 M9 V1 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Tracks/Pref false}
lappend options -display_option [list "Tracks/Non Pref" false]
file mkdir [file dirname $::env(IMAGE_FILE)]
save_image -area $::env(IMAGE_AREA) -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)
