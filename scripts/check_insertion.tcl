# usage: CHECK_LAYOUT=LAYOUT openroad -exit scripts/check_insertion.tcl, LAYOUT an .odb or .def with a clock tree
source flow/settings.tcl

set layout [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : "$build/cts/iprs.odb"}]
set corners {slow SS fast FF}
set insertion_limit 350.0

# The specification asks the port registers to stay close to the mean register arrival but gives no
# figure. They are held within 5% of the clock period of it, the sign-off tool's bar for this kit.
set port_skew_share 0.05

proc read_layout {} {
    global layout platform
    if {[string match *.def $layout]} {
        read_lef $platform/lef/tech7.lef
        foreach vt {L R SL} {
            read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
        }
        read_lef $platform/lef/fakeram7_64x256.lef
        read_def $layout
    } else {
        read_db $layout
    }
}

# clock sinks
# The clock is followed from its port through buffers, inverters and clock gates. Every other pin it
# reaches is a sink, given with the number of buffers and inverters in front of it.
proc is_buffer {master} {
    return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}

proc clock_sinks {block} {
    set port [$block findBTerm clk]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "no clk port or net"
    }
    set sinks {}
    set seen {}
    set queue [list [list [$port getNet] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net buffers
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[is_buffer $master] || [string match ICG* [$master getName]]} {
                set step [is_buffer $master]
                foreach output [$inst getITerms] {
                    if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] [expr {$buffers + $step}]]
                    }
                }
            } else {
                lappend sinks [list $iterm $buffers]
            }
        }
    }
    return $sinks
}

# registers on port paths
# Each functional port is followed through the logic, inputs forward and outputs back, up to the
# first flip-flops. Scan and clock ports are left out.
proc port_registers {block registers} {
    set found {}
    set seen {}
    set queue {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^(clk|scan_)} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
        lappend queue [list [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "back"}]]
    }
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net direction
        if {[dict exists $seen $direction,[$net getName]]} continue
        dict set seen $direction,[$net getName] 1
        foreach iterm [$net getITerms] {
            set io [[$iterm getMTerm] getIoType]
            if {($direction eq "forward" && $io ne "INPUT") || ($direction eq "back" && $io ne "OUTPUT")} continue
            set inst [$iterm getInst]
            if {[dict exists $registers [$inst getName]]} {
                dict set found [$inst getName] 1
                continue
            }
            if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
            foreach other [$inst getITerms] {
                set other_io [[$other getMTerm] getIoType]
                if {$other_io eq ($direction eq "forward" ? "OUTPUT" : "INPUT") && [$other getNet] ne "NULL" &&
                    [[$other getMTerm] getSigType] ni {POWER GROUND}} {
                    lappend queue [list [$other getNet] $direction]
                }
            }
        }
    }
    return [dict keys $found]
}

# one corner
# The timer takes one corner a run, so each corner is measured by a run of this script of its own,
# which prints its figures for the run that called it. The derates for on-chip variation are taken
# off, since the limit is on the insertion delay itself.
if {[info exists ::env(CHECK_CORNER)]} {
    set code [dict get $corners $::env(CHECK_CORNER)]
    foreach vt {L R SL} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty [lindex [lsort [glob $platform/lib/asap7sc7p5t_${group}_${vt}VT_${code}_nldm_2*.lib*]] 0]
        }
    }
    read_liberty $platform/lib/fakeram7_64x256.lib
    read_layout
    read_sdc constraints/func.sdc
    unset_timing_derate
    set_propagated_clock [all_clocks]
    source $platform/setRC.tcl
    estimate_parasitics -placement

    set block [ord::get_db_block]
    set arrival {}
    set registers {}
    foreach sink [clock_sinks $block] {
        set iterm [lindex $sink 0]
        set inst [$iterm getInst]
        set value [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
        if {![string is double -strict $value] || $value > 1e6} {
            error "no clock arrival at [$inst getName]/[[$iterm getMTerm] getName]"
        }
        dict set arrival [$inst getName] $value
        if {![[$inst getMaster] isBlock]} {
            dict set registers [$inst getName] $value
        }
    }
    set values [dict values $arrival]
    set register_mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]
    set worst ""
    dict for {name value} $arrival {
        if {$worst eq "" || $value > [dict get $arrival $worst]} {
            set worst $name
        }
    }
    set port_values [lmap name [port_registers $block $registers] {dict get $registers $name}]
    puts "figure sinks [dict size $arrival]"
    puts "figure registers [dict size $registers]"
    puts "figure max [tcl::mathfunc::max {*}$values]"
    puts "figure worst [string map {\\ {}} $worst]"
    puts "figure mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]"
    puts "figure register_mean $register_mean"
    puts "figure port_registers [llength $port_values]"
    puts "figure port_low [tcl::mathfunc::min {*}$port_values]"
    puts "figure port_high [tcl::mathfunc::max {*}$port_values]"
    puts "figure period [get_property [lindex [all_clocks] 0] period]"
    exit 0
}

set results {}
set failed 0

proc verdict {item ok detail} {
    global results failed
    if {!$ok} {
        incr failed
    }
    lappend results [format "%s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

# tree
# A database without a tree has registers on the clock port or behind a clock gate with no buffer in
# front, and fails here and at every corner below.
set tree 0
if {[catch {
    read_layout
    set block [ord::get_db_block]
    set sinks [clock_sinks $block]
    set bare [llength [lsearch -all -index 1 $sinks 0]]
    set macros [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] isBlock}] 1]]
    set macro_sinks [llength [lsearch -all [lmap sink $sinks {[[[lindex $sink 0] getInst] getMaster] isBlock}] 1]]
    set tree [expr {[llength $sinks] > 0 && $bare == 0 && $macro_sinks == $macros}]
    verdict tree $tree "[llength $sinks] clock sinks, $bare of them without a buffer in front, $macro_sinks of $macros SRAM clock pins reached"
} message]} {
    verdict tree 0 "could not run: $message"
}

# corners
foreach {corner code} $corners {
    if {!$tree} {
        verdict insertion/$corner 0 "no clock tree to measure"
        verdict port_skew/$corner 0 "no clock tree to measure"
        continue
    }
    if {[catch {
        set ::env(CHECK_CORNER) $corner
        set output [exec [info nameofexecutable] -exit -no_splash [info script] 2>@1]
        unset ::env(CHECK_CORNER)
        set figure {}
        foreach {-> name value} [regexp -all -inline -line {^figure (\w+) (\S+)$} $output] {
            dict set figure $name $value
        }
        foreach name {sinks registers max worst mean register_mean port_registers port_low port_high period} {
            if {![dict exists $figure $name]} {
                error "the run of corner $corner printed no $name"
            }
        }
        dict with figure {
            verdict insertion/$corner [expr {$max <= $insertion_limit}] \
                [format "max %.1f ps at %s, mean %.1f ps over %d registers and %d SRAM clock pins, limit %.0f ps" \
                     $max $worst $mean $registers [expr {$sinks - $registers}] $insertion_limit]
            set limit [expr {$port_skew_share * $period}]
            set spread [expr {max($port_high - $register_mean, $register_mean - $port_low)}]
            verdict port_skew/$corner [expr {$spread <= $limit}] \
                [format "%d port registers from %.1f to %.1f ps, at most %.1f ps from the register mean %.1f ps, limit %.1f ps" \
                     $port_registers $port_low $port_high $spread $register_mean $limit]
        }
    } message]} {
        unset -nocomplain ::env(CHECK_CORNER)
        verdict insertion/$corner 0 "could not run: [lindex [split $message \n] end]"
        verdict port_skew/$corner 0 "could not run"
    }
}

puts "clock insertion of $layout"
foreach line $results {
    puts $line
}
if {$failed} {
    puts "FAIL: $failed of [llength $results] items"
    exit 1
}
puts "PASS: all [llength $results] items"
exit 0
