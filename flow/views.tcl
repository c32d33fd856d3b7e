source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

set view $::env(IPRS_VIEW)
set out $build/views
file mkdir $out

proc file_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# The functional constraints with the port drivers left out: a timing view would else count the clock
# port's driving cell into every arc and show the chip more hold margin than it has. The chip applies
# its own drivers to the view's pins.
proc view_constraints {path} {
    set kept {}
    foreach line [split [file_text constraints/ports.sdc] "\n"] {
        if {![regexp {^\s*set_driving_cell\s} $line]} {
            lappend kept $line
        }
    }
    set text [file_text constraints/func.sdc]
    set source_line "source constraints/ports.sdc"
    if {[string first $source_line $text] < 0} {
        error "views: constraints/func.sdc no longer sources constraints/ports.sdc"
    }
    set channel [open $path w]
    puts $channel "# written by flow/views.tcl from constraints/func.sdc and constraints/ports.sdc,"
    puts $channel "# without the port drivers"
    puts -nonewline $channel [string map [list $source_line [join $kept "\n"]] $text]
    close $channel
}

switch -- $view {
    lef {
        read_platform slow
        read_db $build/final/iprs.odb
        write_abstract_lef -bloat_occupied_layers $out/iprs.lef
        puts "views: wrote $out/iprs.lef"
    }
    slow - typical - fast {
        # This corner alone is loaded: with several, the fast view takes the slow corner's
        # clock-to-output and hides hold misses at the chip.
        set process [dict get {slow ss typical tt fast ff} $view]
        read_platform $view
        read_db $build/final/iprs.odb
        set ::clock_tree_built 1
        view_constraints $out/func.sdc
        read_constraints $out/func.sdc
        read_spef $build/final/iprs.spef
        write_timing_model -library_name iprs_$process -cell_name iprs $out/iprs_$process.lib
        puts "views: wrote $out/iprs_$process.lib"
    }
    default {
        error "views: unknown view '$view' (lef, slow, typical or fast)"
    }
}
