proc read_platform {{corners slow}} {
    global platform dont_use
    read_lef $platform/lef/tech7.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram7_64x256.lef

    # One corner loads the slow views alone; several are defined by name.
    set views {slow SS fast FF typical TT}
    set option {}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        if {[llength $corners] > 1} {
            set option [list -corner $corner]
        }
        set process [dict get $views $corner]
        foreach vt {L R SL} {
            foreach group {AO INVBUF OA SEQ SIMPLE} {
                # The kit has two fast views of the RVT simple cells: the earlier one is the platform's.
                set files [lsort [glob $platform/lib/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_2*.lib*]]
                read_liberty {*}$option [lindex $files 0]
            }
        }
        read_liberty {*}$option $platform/lib/fakeram7_64x256.lib
    }
}

# The dont-use cells are set with the constraints, since setting them needs a linked design.
proc read_constraints {sdc} {
    global platform dont_use
    set_dont_use $dont_use
    set text [output_of read_sdc $sdc]
    puts -nonewline $text
    set missed [regexp -all -line {^.*not found.*$} $text]
    if {$missed} {
        error "$sdc: $missed constraints match nothing"
    }
    source $platform/setRC.tcl
}

proc check_constraints {stage} {
    global reports
    check_setup -verbose > $reports/$stage.check_setup.txt
    set channel [open $reports/$stage.check_setup.txt]
    set text [read $channel]
    close $channel
    if {[regexp -line {^Warning:.*(unconstrained|missing set_|no clock|combinational loop).*$} $text line]} {
        error "$stage: $line (see $reports/$stage.check_setup.txt)"
    }
}

proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are unconnected"
    }
}

proc core_utilization {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    return [expr {$used / $core_area}]
}

proc report_stage {stage} {
    global reports
    set instances 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            incr instances
        }
    }
    set utilization [expr {100.0 * [core_utilization]}]
    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER" && [string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
            incr slvt
        }
    }
    set text [format "%s: wns %.1f ps, tns %.1f ps, instances %d, utilization %.1f%%, slvt %.1f%%" \
                  $stage [expr {min($wns, 0.0)}] $tns $instances $utilization [expr {100.0 * $slvt / $instances}]]
    puts $text
    set channel [open $reports/$stage.summary.txt w]
    puts $channel $text
    close $channel
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/$stage.setup.txt
    utl::redirectFileBegin $reports/$stage.area.txt
    report_design_area
    utl::redirectFileEnd
}

# electrical repair
# scan_en is held by case analysis in the functional mode, and the timer then gives its tree no slew at
# all, while sign-off times the same pins with their real slew. The tree is repaired with the case
# analysis lifted.
proc repair_electrical {args} {
    global slew_margin capacitance_margin
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $slew_margin -cap_margin $capacitance_margin {*}$args
    set_case_analysis 0 [get_ports scan_en]
}

proc slew_violations {} {
    unset_case_analysis [get_ports scan_en]
    set count [sta::max_slew_violation_count]
    set_case_analysis 0 [get_ports scan_en]
    return $count
}

# printed output of a command, whose errors are raised
proc output_of {args} {
    utl::redirectStringBegin
    set failed [catch {uplevel 1 $args} message]
    set text [utl::redirectStringEnd]
    if {$failed} {
        error $message
    }
    return $text
}

proc save_stage {directory name} {
    file mkdir $directory
    write_db $directory/$name.odb
    write_def $directory/$name.def
    write_verilog $directory/$name.v
}

proc clock_pin_arrival {pin corner} {
    set text [output_of report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

# latency of every rising-edge register clock pin, clock gates and macros left out
proc register_latencies {corner} {
    set found {}
    foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
        set arrival [clock_pin_arrival $pin $corner]
        if {$arrival ne ""} {
            dict set found [get_full_name $pin] $arrival
        }
    }
    return $found
}

# registers that launch to an output port or capture from an input port
proc port_registers {} {
    set block [ord::get_db_block]
    set registers {}
    foreach inst [$block getInsts] {
        if {[string match {[SD]DF*} [[$inst getMaster] getName]]} {
            dict set registers [$inst getName] 1
        }
    }
    # scan_en is held by case analysis in the functional mode, so it has no port path.
    set found {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk scan_en}} continue
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set nets [list $net]
        set seen {}
        while {[llength $nets]} {
            set net [lindex $nets end]
            set nets [lrange $nets 0 end-1]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {$forward != [$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[dict exists $registers [$inst getName]]} {
                    dict set found [$inst getName] 1
                    continue
                }
                if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
                foreach other [$inst getITerms] {
                    if {[$other getNet] eq "NULL" || [[$other getMTerm] getSigType] ne "SIGNAL"} continue
                    if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
                        lappend nets [$other getNet]
                    }
                }
            }
        }
    }
    return [dict keys $found]
}

# insertion delay, skew, port register spread and SRAM clock at each corner
proc report_clock_tree {stage {corners {slow fast}}} {
    global reports
    set block [ord::get_db_block]
    set ports [port_registers]
    set lines {}
    foreach corner $corners {
        set latencies [register_latencies $corner]
        set values [dict values $latencies]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set spread 0.0
        foreach inst $ports {
            if {[dict exists $latencies $inst/CLK]} {
                set spread [expr {max($spread, abs([dict get $latencies $inst/CLK] - $mean))}]
            }
        }
        set sram {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set arrival [clock_pin_arrival [get_pins [$inst getName]/clk] $corner]
                if {$arrival eq ""} {
                    error "$stage: no clock reaches [$inst getName]"
                }
                lappend sram $arrival
            }
        }
        lappend lines [format "%s %s: insertion %.1f ps, mean %.1f ps, skew %.1f ps, port registers %d within %.1f ps of the mean, SRAM clock %.1f to %.1f ps (%.1f to %.1f ps ahead)" \
                           $stage $corner [tcl::mathfunc::max {*}$values] $mean \
                           [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] \
                           [llength $ports] $spread [tcl::mathfunc::min {*}$sram] [tcl::mathfunc::max {*}$sram] \
                           [expr {$mean - [tcl::mathfunc::max {*}$sram]}] [expr {$mean - [tcl::mathfunc::min {*}$sram]}]]
    }
    set channel [open $reports/$stage.clock.txt w]
    puts $channel [join $lines "\n"]
    close $channel
    puts [join $lines "\n"]
}

# buffers that are not in names and lie in a chain ahead of an SRAM data or control input
proc sram_input_buffers {names} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            while {1} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} break
                set cell [$driver getInst]
                if {[dict exists $names [$cell getName]] || [llength [$cell getITerms]] > 4} break
                dict set found [$cell getName] 1
                set net [[$cell findITerm A] getNet]
                if {$net eq "NULL"} break
            }
        }
    }
    return [dict size $found]
}

proc instance_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

# setup and hold at each corner, with the count of hold buffers ahead of the SRAMs
proc report_corners {stage {sram_buffers ""}} {
    global reports
    set text ""
    foreach corner {slow fast} {
        append text [format "%s %s: setup wns %.1f ps, hold wns %.1f ps, hold tns %.1f ps\n" $stage $corner \
                         [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner] \
                         [sta::total_negative_slack -min -corner $corner]]
    }
    if {$sram_buffers ne ""} {
        append text "$stage: $sram_buffers hold buffers on SRAM input nets\n"
    }
    puts -nonewline $text
    set channel [open $reports/$stage.corners.txt w]
    puts -nonewline $channel $text
    close $channel
    report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/$stage.hold_paths.txt
}

# mean location of the instances of some pins
proc centroid {pins} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $pins {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# column and row of a pin's instance in the clock regions
proc clock_region {iterm} {
    global clock_region_columns clock_region_rows
    set core [[ord::get_db_block] getCoreArea]
    set region_width [expr {double([$core dx]) / $clock_region_columns}]
    set region_height [expr {double([$core dy]) / $clock_region_rows}]
    lassign [[$iterm getInst] getLocation] x y
    set column [expr {min($clock_region_columns - 1, max(0, int(($x - [$core xMin]) / $region_width)))}]
    set row [expr {min($clock_region_rows - 1, max(0, int(($y - [$core yMin]) / $region_height)))}]
    return [list $column $row]
}
