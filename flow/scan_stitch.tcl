source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

read_platform
read_db $build/global/global.odb
read_constraints constraints/func.sdc

proc pin_net {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

proc remove_dangling {net} {
    if {[llength [$net getBTerms]]} return
    set iterms [$net getITerms]
    if {[llength $iterms] > 1} return
    if {[llength $iterms] == 1} {
        set driver [[lindex $iterms 0] getInst]
        if {![[lindex $iterms 0] isOutputSignal] || [llength [$driver getITerms]] > 4} return
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        foreach input $inputs {
            remove_dangling $input
        }
    }
    odb::dbNet_destroy $net
}

# flip-flops by location
# The core is cut into as many vertical strips as there are chains, each with the same number of
# flip-flops. A chain runs up the west half of its strip and down the east half, so that both of
# its ends lie near the south edge, where its scan pins are then placed.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![$inst isPlaced]} {
        error "scan stitch: [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2e3}] [expr {([$box yMin] + [$box yMax]) / 2e3}] $inst]
}
set flops [lsort -real -index 0 $flops]
set count [llength $flops]
if {$count < $scan_chains} {
    error "scan stitch: $count flip-flops for $scan_chains chains"
}

# chains of equal length, differing by one at most
set start 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$count / $scan_chains + ($chain < $count % $scan_chains)}]
    set strip [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    lappend lengths $length
    set half [expr {$length / 2}]
    set members [concat [lsort -real -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
                        [lsort -real -decreasing -index 1 [lrange $strip $half end]]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan stitch: no scan_in\[$chain\] or scan_out\[$chain\] port"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach member $members {
        set inst [lindex $member 2]
        [$inst findITerm SI] connect $net
        set net [pin_net $block [$inst findITerm QN] "[$inst getName]_scan"]
    }

    # The port was tied low in the netlist: its driver goes, and the last flip-flop drives it.
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        remove_dangling $tied
    }
    $scan_out connect $net

    # scan pins below the ends of the chain
    lassign [lindex $members 0] first_x
    lassign [lindex $members end] last_x
    place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer_vertical -location [list $first_x 0] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer_vertical -location [list $last_x 0] -force_to_die_boundary
}
puts "scan stitch: $count flip-flops in $scan_chains chains of [lindex [lsort -integer $lengths] 0] to [lindex [lsort -integer $lengths] end]"

set channel [open $reports/scan_chains.txt w]
puts $channel "chains $scan_chains"
puts $channel "flip-flops $count"
puts $channel "lengths [join $lengths { }]"
close $channel

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
report_stage stitch
save_stage $build/stitch stitch
