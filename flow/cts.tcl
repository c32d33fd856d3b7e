source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads
file mkdir $reports

read_platform {slow fast}
read_db $build/place/iprs.odb
read_constraints constraints/func.sdc
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# SRAM clock pins off the tree
# The macros would else join the register tree as sinks. They are hung on a tap ahead of the leaves
# once the tree stands.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set sram_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_pins $iterm
        $iterm disconnect
    }
}
if {[llength $sram_pins] != 8} {
    error "cts: [llength $sram_pins] SRAM clock pins found on $clock_net, 8 expected"
}

# regions
# The gates and the ungated leaf drivers of a region hang on the taps of that region, so that registers
# of neighbouring stages share their clock path down to a tap and part only at their own gate.
set core [$block getCoreArea]
set region_width [expr {double([$core dx]) / $clock_region_columns}]
set region_height [expr {double([$core dy]) / $clock_region_rows}]
set regions {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    dict lappend regions [join [clock_region $iterm] _] $iterm
}

# trunk
# An H-tree from the core centre, each level halving the block of regions, the last level feeding the
# taps. Branches with no register below them are left out.
proc clock_buffer {name cell x y input} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $net
}

set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_net [clock_buffer clock_trunk_root $clock_root_buffer [$pin_box xMax] [$pin_box yMin] $clock_net]
set level_nets [dict create 0_0 [clock_buffer clock_trunk_centre $clock_trunk_buffer \
                                     [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}] $root_net]]
set trunk_buffers 2
for {set size [expr {$clock_region_columns / 2}]} {$size >= 2} {set size [expr {$size / 2}]} {
    set blocks {}
    foreach key [dict keys $regions] {
        lassign [split $key _] column row
        dict set blocks [expr {$column / $size}]_[expr {$row / $size}] 1
    }
    set nets {}
    foreach key [dict keys $blocks] {
        lassign [split $key _] column row
        set x [expr {[$core xMin] + ($column + 0.5) * $size * $region_width}]
        set y [expr {[$core yMin] + ($row + 0.5) * $size * $region_height}]
        set cell [expr {$size > 2 ? $clock_trunk_buffer : $clock_tap_buffer}]
        set parent [dict get $level_nets [expr {$column / 2}]_[expr {$row / 2}]]
        dict set nets $key [clock_buffer clock_trunk_${size}_$key $cell $x $y $parent]
        incr trunk_buffers
    }
    set level_nets $nets
}
puts "cts: trunk of $trunk_buffers buffers"

# taps
# A region with more loads than one tap should drive is halved across its longer side, so that all
# taps carry about the same load and can be brought to the same arrival.
proc split_loads {pins} {
    global clock_tap_loads
    if {[llength $pins] <= $clock_tap_loads} {
        return [list $pins]
    }
    set xs {}
    set ys {}
    foreach iterm $pins {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed [lsort -integer -index 0 [lmap iterm $pins {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]]
    set half [expr {[llength $keyed] / 2}]
    return [concat [split_loads [lmap entry [lrange $keyed 0 [expr {$half - 1}]] {lindex $entry 1}]] \
                   [split_loads [lmap entry [lrange $keyed $half end] {lindex $entry 1}]]]
}

set region_taps {}
dict for {key pins} $regions {
    lassign [split $key _] column row
    set parent [dict get $level_nets [expr {$column / 2}]_[expr {$row / 2}]]
    set index 0
    foreach part [split_loads $pins] {
        lassign [centroid $part] x y
        foreach iterm $part {
            $iterm disconnect
        }
        set net [clock_buffer clock_tap_${key}_$index $clock_tap_buffer $x $y $parent]
        foreach iterm $part {
            $iterm connect $net
        }
        dict set region_taps clock_tap_${key}_$index [$block findInst clock_tap_${key}_$index]
        incr index
    }
}
puts "cts: [dict size $region_taps] region taps"

# trunk rule
# The trunk is every net from the port down to the region taps. The kit's width table and its rule
# M6.W.3 forbid a wire of twice the minimum width, so the rule doubles the spacing alone.
create_ndr -name clock_trunk -spacing $clock_trunk_spacing
assign_ndr -ndr clock_trunk -net [$clock_net getName]
set trunk_nets 1
foreach net [$block getNets] {
    if {[string match clock_trunk_* [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
}
puts "cts: trunk rule on $trunk_nets nets"

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# leaf balance
# Every gate, and every ungated leaf driver with the delay buffer ahead of it, takes the cells that
# bring its registers closest to one latency below the tap, at both corners. With the slow and the fast
# corner loaded, the latest arrival is the slow corner's and the earliest the fast one's.
proc pin_arrivals {pin} {
    set sta_pin [sta::find_pin [$pin getName]]
    return [list [get_property $sta_pin arrival_max_rise] [get_property $sta_pin arrival_min_rise]]
}

set leaves {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set cells [list $inst]
        set input [$inst findITerm CLK]
        set output [$inst findITerm GCLK]
        set candidates [lmap cell $clock_gate_cells {list $cell}]
    } elseif {[string match clock_free_* [$inst getName]]} {
        set front [[[$inst findITerm A] getNet] getFirstOutput]
        set cells [list [$front getInst] $inst]
        set input [[$front getInst] findITerm A]
        set output [$inst findITerm Y]
        set candidates {}
        foreach first $clock_delay_cells {
            foreach second $clock_free_drivers {
                lappend candidates [list $first $second]
            }
        }
    } else {
        continue
    }
    set slow_wire 0.0
    set fast_wire 0.0
    set sinks [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    lassign [pin_arrivals $output] slow_out fast_out
    foreach iterm $sinks {
        lassign [pin_arrivals $iterm] slow fast
        set slow_wire [expr {$slow_wire + $slow - $slow_out}]
        set fast_wire [expr {$fast_wire + $fast - $fast_out}]
    }
    set slow_wire [expr {$slow_wire / [llength $sinks]}]
    set fast_wire [expr {$fast_wire / [llength $sinks]}]
    # A cluster that no cell drives within the slew limit takes the sharpest.
    set choices {}
    set sharpest {}
    foreach candidate $candidates {
        foreach cell $cells master $candidate {
            $cell swapMaster [[ord::get_db] findMaster $master]
        }
        set slew [get_property [sta::find_pin [$output getName]] slew_max_rise]
        lassign [pin_arrivals $input] slow_in fast_in
        lassign [pin_arrivals $output] slow_out fast_out
        set choice [list $candidate [expr {$slow_out - $slow_in + $slow_wire}] [expr {$fast_out - $fast_in + $fast_wire}]]
        if {$slew <= $clock_slew_limit} {
            lappend choices $choice
        }
        if {![llength $sharpest] || $slew < [lindex $sharpest 0]} {
            set sharpest [list $slew $choice]
        }
    }
    if {![llength $choices]} {
        lappend choices [lindex $sharpest 1]
    }
    lappend leaves [list $cells $choices]
}

# The aim is the latency that all but the slowest tenth of the gates can reach.
set fastest [lsort -real [lmap leaf $leaves {
    if {![string match ICG* [[[lindex $leaf 0 0] getMaster] getName]]} continue
    tcl::mathfunc::min {*}[lmap choice [lindex $leaf 1] {lindex $choice 1}]
}]]
set slow_aim [lindex $fastest [expr {int(0.9 * ([llength $fastest] - 1))}]]
set ratios [lsort -real [concat {*}[lmap leaf $leaves {lmap choice [lindex $leaf 1] {expr {[lindex $choice 2] / [lindex $choice 1]}}}]]]
set fast_aim [expr {$slow_aim * [lindex $ratios [expr {[llength $ratios] / 2}]]}]
set errors {}
set leaf_lines {}
foreach leaf $leaves {
    lassign $leaf cells choices
    set best {}
    foreach choice $choices {
        lassign $choice cell slow fast
        set error [expr {max(abs($slow - $slow_aim), $slow_aim / $fast_aim * abs($fast - $fast_aim))}]
        if {![llength $best] || $error < [lindex $best 0]} {
            set best [list $error $cell]
        }
    }
    foreach cell $cells master [lindex $best 1] {
        $cell swapMaster [[ord::get_db] findMaster $master]
    }
    lappend errors [lindex $best 0]
    foreach choice $choices {
        if {[lindex $choice 0] eq [lindex $best 1]} {
            lappend leaf_lines [format "%s %s %.1f %.1f" [[lindex $cells end] getName] [join [lindex $choice 0] +] {*}[lrange $choice 1 2]]
        }
    }
}
set channel [open $reports/cts.leaves.txt w]
puts $channel [format "aim %.1f %.1f" $slow_aim $fast_aim]
puts $channel [join $leaf_lines \n]
close $channel
set errors [lsort -real $errors]
puts [format "cts: %d leaves aimed at %.1f ps slow, %.1f ps fast below the tap, median miss %.1f ps, worst %.1f ps" \
          [llength $leaves] $slow_aim $fast_aim [lindex $errors [expr {[llength $errors] / 2}]] [lindex $errors end]]
detailed_placement
estimate_parasitics -placement

# timing against the tree
set ::clock_tree_built 1
read_constraints constraints/func.sdc
estimate_parasitics -placement
set register_latency [mean_clock_arrival core_clk slow]
set sram_target [expr {$register_latency - $sram_clock_advance}]
puts [format "cts: mean register latency %.1f ps, SRAM clock target %.1f ps" $register_latency $sram_target]

# SRAM taps
# Each facing pair gets one buffer of its own. Its input is the trunk net that brings the pair's clock
# pins closest to the target, found by trying the likeliest nets in turn.
set tree_outputs {}
foreach inst [$block getInsts] {
    if {[string match clock_trunk_* [$inst getName]]} {
        set net [[$inst findITerm Y] getNet]
        if {[$net getSigType] ne "CLOCK"} continue
        lappend tree_outputs [list [clock_pin_arrival [get_pins [$inst getName]/Y] slow] $net $inst]
    }
}

proc pair_offset {pins} {
    global sram_target
    set sum 0.0
    set worst 0.0
    foreach iterm $pins {
        set at [clock_pin_arrival [get_pins [[$iterm getInst] getName]/clk] slow]
        set sum [expr {$sum + $at}]
        set worst [expr {max($worst, abs($at - $sram_target))}]
    }
    return [list $worst [expr {$sum / [llength $pins]}]]
}

# The tap stands beside the pins and is fed by a buffer beside the driver of the trunk net, so that the
# wire between them hangs on the feed and not on an arm of the trunk. The wire delay per micron is
# learnt from the tries, as their mean.
proc hang_pair {feed tap pins} {
    global tree_outputs sram_target sram_tap_delay sram_tap_delay_per_um sram_tap_tries sram_tap_tolerance clock_tap_cells
    set input [$feed findITerm A]
    lassign [$tap getLocation] x y
    set learnt {}
    set tried {}
    set best {}
    for {set try 0} {$try < $sram_tap_tries} {incr try} {
        set delay_per_um [expr {[llength $learnt] ? [tcl::mathop::+ {*}$learnt] / [llength $learnt] : $sram_tap_delay_per_um}]
        set choice {}
        foreach entry $tree_outputs {
            lassign $entry arrival net inst
            if {[dict exists $tried [$net getName]]} continue
            lassign [$inst getLocation] driver_x driver_y
            set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / 1e3}]
            set error [expr {abs($arrival + $sram_tap_delay + $distance * $delay_per_um - $sram_target)}]
            if {![llength $choice] || $error < [lindex $choice 0]} {
                set choice [list $error $net $arrival $distance $driver_x $driver_y]
            }
        }
        if {![llength $choice]} break
        lassign $choice predicted net arrival distance driver_x driver_y
        dict set tried [$net getName] 1
        $feed setLocation $driver_x $driver_y
        $input connect $net
        estimate_parasitics -placement
        lassign [pair_offset $pins] worst mean
        if {![llength $best] || $worst < [lindex $best 0]} {
            set best [list $worst $net [$feed getLocation]]
        }
        if {$worst <= $sram_tap_tolerance} break
        lappend learnt [expr {max(0.05, ($mean - $arrival - $sram_tap_delay) / max($distance, 10.0))}]
    }
    lassign $best worst net location
    $feed setLocation {*}$location
    $input connect $net
    estimate_parasitics -placement

    # the sizes of feed and tap trim what the choice of net leaves
    foreach cell [list $feed $tap] {
        set sizes {}
        foreach master $clock_tap_cells {
            $cell swapMaster [[ord::get_db] findMaster $master]
            lappend sizes [list [lindex [pair_offset $pins] 0] $master]
        }
        $cell swapMaster [[ord::get_db] findMaster [lindex [lsort -real -index 0 $sizes] 0 1]]
    }
}

set pairs {}
foreach iterm $sram_pins {
    dict lappend pairs [[[[$iterm getInst] findITerm {wd_in[0]}] getNet] getName] $iterm
}
set tap_master [[ord::get_db] findMaster $sram_tap_buffer]
set taps {}
set index 0
dict for {name pins} $pairs {
    set xs {}
    set ys {}
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set tap [odb::dbInst_create $block $tap_master sram_clock_tap_$index]
    set tap_net [odb::dbNet_create $block sram_clock_$index]
    $tap_net setSigType CLOCK
    [$tap findITerm Y] connect $tap_net
    foreach iterm $pins {
        $iterm connect $tap_net
    }
    $tap setLocation [expr {round($x)}] [expr {round($y)}]
    $tap setPlacementStatus PLACED
    set feed [odb::dbInst_create $block $tap_master sram_clock_feed_$index]
    set feed_net [odb::dbNet_create $block sram_clock_feed_${index}_out]
    $feed_net setSigType CLOCK
    [$feed findITerm Y] connect $feed_net
    [$tap findITerm A] connect $feed_net
    $feed setPlacementStatus PLACED
    lappend taps [list $feed $tap] $pins
    incr index
}

# A later pair loads the nets of earlier ones, so a pair that has drifted is hung again.
for {set round 0} {$round < 2} {incr round} {
    foreach {cells pins} $taps {
        if {$round && [lindex [pair_offset $pins] 0] <= $sram_tap_tolerance} continue
        hang_pair {*}$cells $pins
    }
}
foreach {cells pins} $taps {
    lassign $cells feed tap
    puts [format "cts: %s on %s, %.1f ps off the target" [$tap getName] \
              [[[$feed findITerm A] getNet] getName] [lindex [pair_offset $pins] 0]]
}
# tap balance
# Each tap takes the cell that brings its leaves closest to the arrival that the latest tap can reach,
# at both corners, so that the branches of the trunk meet at the same time. The SRAM taps load some
# arms of the trunk, so this comes after them.
proc tap_arrivals {tap} {
    set slow 0.0
    set fast 0.0
    set count 0
    foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [pin_arrivals $iterm] slow_pin fast_pin
        set slow [expr {$slow + $slow_pin}]
        set fast [expr {$fast + $fast_pin}]
        incr count
    }
    return [list [expr {$slow / $count}] [expr {$fast / $count}]]
}

# A tap that no cell drives within the slew limit takes the sharpest.
set tap_choices {}
dict for {name tap} $region_taps {
    set choices {}
    set sharpest {}
    foreach cell $clock_tap_cells {
        $tap swapMaster [[ord::get_db] findMaster $cell]
        set slew [get_property [sta::find_pin [[$tap findITerm Y] getName]] slew_max_rise]
        set choice [list $cell {*}[tap_arrivals $tap]]
        if {$slew <= $clock_slew_limit} {
            lappend choices $choice
        }
        if {![llength $sharpest] || $slew < [lindex $sharpest 0]} {
            set sharpest [list $slew $choice]
        }
    }
    if {![llength $choices]} {
        lappend choices [lindex $sharpest 1]
    }
    dict set tap_choices $name $choices
}
set slow_aim 0.0
set fast_aim 0.0
dict for {name choices} $tap_choices {
    set earliest [lindex [lsort -real -index 1 $choices] 0]
    if {[lindex $earliest 1] > $slow_aim} {
        lassign $earliest -> slow_aim fast_aim
    }
}
set errors {}
dict for {name choices} $tap_choices {
    set best {}
    foreach choice $choices {
        lassign $choice cell slow fast
        set error [expr {max(abs($slow - $slow_aim), $slow_aim / $fast_aim * abs($fast - $fast_aim))}]
        if {![llength $best] || $error < [lindex $best 0]} {
            set best [list $error $cell]
        }
    }
    [dict get $region_taps $name] swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    lappend errors [lindex $best 0]
}
set errors [lsort -real $errors]
puts [format "cts: %d taps aimed at %.1f ps slow, %.1f ps fast at the leaves, median miss %.1f ps, worst %.1f ps" \
          [dict size $region_taps] $slow_aim $fast_aim [lindex $errors [expr {[llength $errors] / 2}]] [lindex $errors end]]
detailed_placement
estimate_parasitics -placement

report_clock_tree cts_tree

# The repairs below would resize the hand-built taps and leaf drivers, and undo the balance.
set tree_cells [lmap inst [$block getInsts] {expr {[regexp {^clock_(trunk|tap|delay|free)_} [$inst getName]] ? $inst : [continue]}}]
foreach inst $tree_cells {
    $inst setDoNotTouch 1
}

# repair against the tree
# Setup is repaired at the slow corner, hold at both with a margin. The SRAM inputs are counted for
# the buffers that hold repair puts ahead of them.
repair_electrical
repair_timing -setup -setup_margin $setup_margin
set names [instance_names]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
set sram_buffers [sram_input_buffers $names]
detailed_placement
check_placement -verbose

# The tree's cells are unmarked while the supplies are connected, since global_connect skips marked cells.
foreach inst $tree_cells {
    $inst setDoNotTouch 0
}
global_connect
foreach inst $tree_cells {
    $inst setDoNotTouch 1
}
check_supplies
estimate_parasitics -placement

report_clock_tree cts
report_corners cts $sram_buffers
report_stage cts
save_stage $build/cts iprs
