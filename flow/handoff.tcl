source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads
file mkdir $reports

set part $::env(IPRS_HANDOFF)
set out $build/handoff
file mkdir $out

proc file_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# arrival of the clock at a register clock pin, midway between early and late
proc clock_arrival {clock pin corner} {
    set text [output_of report_arrival -scene $corner -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r\\s+(\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "handoff: no rising $clock at [get_full_name $pin] in $corner"
    }
    return [expr {($early + $late) / 2}]
}

switch -- $part {
    netlist {
        read_platform slow
        read_db $build/final/iprs.odb

        # The supplies are special nets without a terminal of the block, which the netlist for LVS
        # at the chip needs as ports. They are added to this session's copy only.
        set block [ord::get_db_block]
        foreach {name type} {VDD POWER VSS GROUND} {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$block findBTerm $name] ne "NULL"} {
                error "handoff: supply net $name missing or already a port"
            }
            set terminal [odb::dbBTerm_create $net $name]
            $terminal setIoType INOUT
            $terminal setSigType $type
        }
        write_verilog -include_pwr_gnd $out/iprs_pg.v
        puts "handoff: wrote $out/iprs_pg.v"
    }
    func - shift {
        set clock [dict get {func core_clk shift scan_clk} $part]
        set corners {slow typical fast}
        read_platform $corners
        read_db $build/final/iprs.odb
        set ::clock_tree_built 1
        read_constraints constraints/$part.sdc
        foreach corner $corners {
            read_spef -corner $corner $build/final/iprs.spef
        }

        # The port budgets count from the mean clock arrival at the registers, which the sign-off helper
        # finds on the layout. The copy names the register clock pin that the helper picks with all
        # three corners loaded, so that it reads in any timer without the helper.
        set reference [dict get [at_mean_arrival $clock] -reference_pin]
        set reference_name [get_full_name $reference]
        set lines {}
        foreach corner $corners {
            set mean [mean_clock_arrival $clock $corner]
            set at [clock_arrival $clock $reference $corner]
            lappend lines [format "handoff %s %s: mean arrival %.1f ps, reference %s at %.1f ps (%+.1f ps)" \
                               $part $corner $mean $reference_name $at [expr {$at - $mean}]]
        }
        set channel [open $reports/handoff_$part.txt w]
        puts $channel [join $lines "\n"]
        close $channel
        puts [join $lines "\n"]

        set text [file_text constraints/$part.sdc]
        set replacements [list \
            "source constraints/ports.sdc\n" [file_text constraints/ports.sdc] \
            "source /opt/signoff/sdc.tcl\nset outside \[at_mean_arrival $clock\]\n" \
            "# The budgets count from the clock arrival at this register, the nearest to the mean arrival\n# of the block's registers at SS, TT and FF.\nset_propagated_clock \[all_clocks\]\nset outside \[list -clock $clock -reference_pin \[get_pins {$reference_name}\]\]\n"]
        foreach {from to} $replacements {
            if {[string first $from $text] < 0} {
                error "handoff: constraints/$part.sdc no longer holds '[string trim $from]'"
            }
        }
        set channel [open $out/$part.sdc w]
        puts $channel "# written by flow/handoff.tcl from constraints/$part.sdc and constraints/ports.sdc for the"
        puts $channel "# final layout, with the reference of the port budgets resolved"
        puts -nonewline $channel [string map $replacements $text]
        close $channel
        puts "handoff: wrote $out/$part.sdc"
    }
    default {
        error "handoff: unknown part '$part' (netlist, func or shift)"
    }
}
