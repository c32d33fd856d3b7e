source flow/settings.tcl
source flow/common.tcl

set side $::env(PORT_TIMING_SIDE)
set corner $::env(PORT_TIMING_CORNER)
set result $::env(PORT_TIMING_OUT)

proc sdc_lines {path commands} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set kept {}
    foreach line [split $text "\n"] {
        if {[lindex [split [string trim $line]] 0] in $commands} {
            lappend kept $line
        }
    }
    return $kept
}

# the block flat on its parasitics, or its timing view inside a wrapper
switch -- $side {
    block {
        read_platform $corner
        read_db $::env(PORT_TIMING_LAYOUT)
        read_spef $::env(PORT_TIMING_SPEF)
    }
    view {
        read_liberty $::env(PORT_TIMING_LIBERTY)
        read_verilog $::env(PORT_TIMING_WRAPPER)
        link_design iprs_top
    }
    default {
        error "port timing: unknown side '$side' (block or view)"
    }
}

# The clock, mode, loads and derates of the functional constraints, without port drivers or clock
# uncertainty, and every port timed from the clock edge at the clk pin. The figures are then those
# that the view should hold at zero input slew. The view takes the derates on its delay arcs as the
# chip would apply them to the instance, and has no SRAM of its own to derate.
set constraints [concat [sdc_lines constraints/func.sdc {create_clock set_case_analysis}] \
                        [sdc_lines constraints/ports.sdc {set_load set_timing_derate}]]
set constant {}
foreach line $constraints {
    if {$side eq "view" && [string match {*get_lib_cells*} $line]} {
        continue
    }
    eval $line
    if {[regexp {^\s*set_case_analysis\s.*\[get_ports ([^]]+)\]} $line -> names]} {
        lappend constant {*}$names
    }
}

# With an ideal clock, the timer would count the view's arcs from its clock tree path, that is from
# the registers inside, and the block's from the clk pin. Both are propagated as at the chip after
# its own tree.
set clock [lindex [all_clocks] 0]
set_propagated_clock $clock
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 0 -clock $clock $inputs
set_output_delay 0 -clock $clock [all_outputs]
set period [get_property $clock period]

# setup and hold of inputs, clock to output of outputs, in ps
proc figure {value} {
    if {abs($value) > 1e20} {
        return none
    }
    return [format %.2f $value]
}

proc compare_names {first second} {
    string compare [get_full_name $first] [get_full_name $second]
}

set channel [open $result w]
puts $channel "# $side $corner, [llength $constraints] constraint lines"
foreach pin [lsort -command compare_names $inputs] {
    set port [get_full_name $pin]
    if {$port in $constant} {
        puts $channel "$port setup none hold none"
        continue
    }
    set slack_max [get_property $pin slack_max]
    set slack_min [get_property $pin slack_min]
    set setup [expr {abs($slack_max) > 1e20 ? 1e30 : $period - $slack_max}]
    set hold [expr {abs($slack_min) > 1e20 ? 1e30 : -$slack_min}]
    puts $channel "$port setup [figure $setup] hold [figure $hold]"
}
foreach pin [lsort -command compare_names [all_outputs]] {
    set port [get_full_name $pin]
    set slack_max [get_property $pin slack_max]
    set slack_min [get_property $pin slack_min]
    set late [expr {abs($slack_max) > 1e20 ? 1e30 : $period - $slack_max}]
    set early [expr {abs($slack_min) > 1e20 ? 1e30 : $slack_min}]
    puts $channel "$port late [figure $late] early [figure $early]"
}
close $channel
puts "port timing: wrote $result"
