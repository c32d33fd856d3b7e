source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

read_platform
read_db $build/clock_gates/clock_gates.odb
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

# flip-flops by clock net, then by location
# Neighbours in a chain that hang on different clock gates see the skew between the gated branches on
# their shift path, and hold repair pays for it in delay cells. So the flip-flops of one clock net
# follow each other, the nets in a serpentine of their centres over horizontal bands of the core, and
# the flip-flops of each net in a serpentine of stripes about as tall as their mean spacing. The
# sequence is then cut into chains of equal length.
set block [ord::get_db_block]
set groups {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![$inst isPlaced]} {
        error "scan stitch: [$inst getName] is not placed"
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
        error "scan stitch: [$inst getName] has no clock"
    }
    set box [$inst getBBox]
    dict lappend groups [$clock getName] [list [expr {([$box xMin] + [$box xMax]) / 2e3}] [expr {([$box yMin] + [$box yMax]) / 2e3}] $inst]
}

proc serpentine {members band_bottom band_height} {
    set keyed {}
    foreach member $members {
        lassign $member x y
        set band [expr {int(floor(($y - $band_bottom) / $band_height))}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $member]
    }
    set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
    return [lmap entry $keyed {lindex $entry 2}]
}

set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / 1e3}]
set centres {}
dict for {name members} $groups {
    set xs [lmap member $members {lindex $member 0}]
    set ys [lmap member $members {lindex $member 1}]
    lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $name]
}
set flops {}
set previous {}
foreach centre [serpentine $centres $core_bottom [expr {[$core dy] / 1e3 / $scan_clock_bands}]] {
    set members [dict get $groups [lindex $centre 2]]
    set xs [lmap member $members {lindex $member 0}]
    set ys [lmap member $members {lindex $member 1}]
    set low [tcl::mathfunc::min {*}$ys]
    set area [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1.0) * max([tcl::mathfunc::max {*}$ys] - $low, 1.0)}]
    set ordered [serpentine $members $low [expr {max(sqrt($area / [llength $members]), $row_height)}]]

    # The net is entered from whichever end lies nearer the last flip-flop.
    if {[llength $previous]} {
        lassign $previous last_x last_y
        lassign [lindex $ordered 0] first_x first_y
        lassign [lindex $ordered end] end_x end_y
        if {abs($end_x - $last_x) + abs($end_y - $last_y) < abs($first_x - $last_x) + abs($first_y - $last_y)} {
            set ordered [lreverse $ordered]
        }
    }
    lappend flops {*}$ordered
    set previous [lindex $ordered end]
}
set count [llength $flops]
if {$count < $scan_chains} {
    error "scan stitch: $count flip-flops for $scan_chains chains"
}

# chains of equal length, differing by one at most
set start 0
set lengths {}
set clock_changes 0
set pin_requests {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$count / $scan_chains + ($chain < $count % $scan_chains)}]
    set members [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    lappend lengths $length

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
    set clock ""
    foreach member $members {
        set inst [lindex $member 2]
        [$inst findITerm SI] connect $net
        set net [pin_net $block [$inst findITerm QN] "[$inst getName]_scan"]
        set member_clock [[$inst findITerm CLK] getNet]
        if {$clock ne "" && $member_clock ne $clock} {
            incr clock_changes
        }
        set clock $member_clock
    }

    # The port was tied low in the netlist: its driver goes, and the last flip-flop drives it.
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        remove_dangling $tied
    }
    $scan_out connect $net

    lappend pin_requests [list [lindex $members 0 0] "scan_in\[$chain\]"] [list [lindex $members end 0] "scan_out\[$chain\]"]
}
puts "scan stitch: $count flip-flops in $scan_chains chains of [lindex [lsort -integer $lengths] 0] to [lindex [lsort -integer $lengths] end], $clock_changes clock changes"

# scan pins below the ends of the chains
# Chains of one clock net can end close together, so the pins take free slots scan_pin_spacing apart
# on the south edge, each the nearest to its chain's end that keeps them in order.
set taken {}
foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*} [$bterm getName]] || [string match {scan_out\[*} [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
        set box [lindex [$bpin getBoxes] 0]
        if {[$box yMin] == 0} {
            lappend taken [expr {([$box xMin] + [$box xMax]) / 2e3}]
        }
    }
}
set die_width [expr {[[$block getDieArea] dx] / 1e3}]
set slots {}
for {set x $corner_keepout} {$x <= $die_width - $corner_keepout} {set x [expr {$x + $scan_pin_spacing}]} {
    set free 1
    foreach other $taken {
        if {abs($other - $x) < $scan_pin_spacing} {
            set free 0
        }
    }
    if {$free} {
        lappend slots $x
    }
}
set pin_requests [lsort -real -index 0 $pin_requests]
if {[llength $pin_requests] > [llength $slots]} {
    error "scan stitch: [llength $slots] free places on the south edge for [llength $pin_requests] scan pins"
}
set picks {}
set previous -1
foreach request $pin_requests {
    set index [expr {max(0, [lsearch -real -sorted -bisect $slots [lindex $request 0]])}]
    set previous [expr {max($previous + 1, min($index, [llength $slots] - 1))}]
    lappend picks $previous
}
set next [llength $slots]
for {set index [expr {[llength $picks] - 1}]} {$index >= 0} {incr index -1} {
    set next [expr {min([lindex $picks $index], $next - 1)}]
    lset picks $index $next
}
foreach request $pin_requests pick $picks {
    place_pin -pin_name [lindex $request 1] -layer $pin_layer_vertical -location [list [lindex $slots $pick] 0] -force_to_die_boundary
}

set channel [open $reports/scan_chains.txt w]
puts $channel "chains $scan_chains"
puts $channel "flip-flops $count"
puts $channel "lengths [join $lengths { }]"
puts $channel "clock changes $clock_changes"
close $channel

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
report_stage stitch
save_stage $build/stitch stitch
