# Views of chitwan_ipk for the top level, one kind or corner a session

source [file join [file dirname [info script]] settings.tcl]

set design $::env(DESIGN)
set view $::env(HANDOFF_VIEW)
set out_file $::env(HANDOFF_FILE)
file mkdir [file dirname $out_file]

set_thread_count $::env(PNR_THREADS)

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)

switch -- $view {
    lef {
        # The abstract blocks every layer in use over the whole die, the M7
        # bands kept for the top-level bus included. Each band is cut out of
        # the M7 blockage again, at the obstructions the floorplan drew.
        write_abstract_lef -bloat_occupied_layers $out_file.full

        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set die [$block getDieArea]
        set bands {}
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] eq $reserved_layer
                && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
                lappend bands [list [$box xMin] [$box xMax]]
            }
        }
        if {[llength $bands] != $reserved_band_count} {
            error "found [llength $bands] $reserved_layer bands, expected $reserved_band_count"
        }

        set pieces {}
        set x [$die xMin]
        foreach band [lsort -integer -index 0 $bands] {
            lassign $band band_left band_right
            lappend pieces [list $x $band_left]
            set x $band_right
        }
        lappend pieces [list $x [$die xMax]]
        set y0 [expr {[$die yMin] / double($dbu)}]
        set y1 [expr {[$die yMax] / double($dbu)}]
        set rects ""
        foreach piece $pieces {
            lassign $piece left right
            append rects [format "     RECT  %.3f %.3f %.3f %.3f ;\n" \
                [expr {$left / double($dbu)}] $y0 [expr {$right / double($dbu)}] $y1]
        }

        set file [open $out_file.full]
        set text [read $file]
        close $file
        set whole [format {    LAYER %s ;\n     RECT  [0-9.]+ [0-9.]+ [0-9.]+ [0-9.]+ ;\n} $reserved_layer]
        if {[regsub -all -- $whole $text "    LAYER $reserved_layer ;\n$rects" text] != 1} {
            error "the abstract has no single $reserved_layer blockage to open"
        }
        set file [open $out_file w]
        puts -nonewline $file $text
        close $file
        file delete $out_file.full
    }
    sdc {
        # Constraints as the tree leaves them: propagated clocks, and port
        # budgets counted from the mean arrival at the port registers
        set ::clock_tree_built 1
        read_sdc $::env(HANDOFF_SDC)
        write_sdc -map_hpins $out_file
    }
    spef {
        define_process_corner -ext_model_index $::env(HANDOFF_RC_MODEL) $::env(HANDOFF_CORNER)
        extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
        write_spef $out_file
    }
    liberty {
        # Read without the input driving cells, since the model would count
        # a clock port's driver into every arc and the top adds its own.
        set ::sdc_views 1
        set ::clock_tree_built 1
        read_sdc $::env(HANDOFF_SDC)

        # Ports timed as switching inputs despite the SDC's case analysis
        foreach port $::env(HANDOFF_RELEASE) {
            unset_case_analysis [get_ports $port]
        }
        read_spef $::env(HANDOFF_SPEF)
        write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $design $out_file
    }
    default {
        error "unknown view $view"
    }
}
