proc read_platform {} {
    global platform dont_use
    read_lef $platform/lef/tech7.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram7_64x256.lef
    foreach vt {L R SL} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty [glob $platform/lib/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib*]
        }
    }
    read_liberty $platform/lib/fakeram7_64x256.lib
    set_dont_use $dont_use
}

proc read_constraints {sdc} {
    global platform
    with_output_to_variable text { read_sdc $sdc }
    puts -nonewline $text
    set missed [regexp -all -line {^.*(not found|does nothing).*$} $text]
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
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    return [expr {$used / $core_area}]
}

proc report_stage {stage} {
    global reports
    set instances [llength [[ord::get_db_block] getInsts]]
    set utilization [expr {100.0 * [core_utilization]}]
    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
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
    report_design_area > $reports/$stage.area.txt
}

proc save_stage {directory name} {
    file mkdir $directory
    write_db $directory/$name.odb
    write_def $directory/$name.def
    write_verilog $directory/$name.v
}
