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

# register tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -apply_ndr none

# trunk rule
# The trunk is every clock net that reaches no register or macro clock pin. The kit's width table and
# its rule M6.W.3 forbid a wire of twice the minimum width, so the rule doubles the spacing alone.
create_ndr -name clock_trunk -spacing $clock_trunk_spacing
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
}
puts "cts: trunk rule on $trunk_nets nets"

# timing against the tree
set ::clock_tree_built 1
read_constraints constraints/func.sdc
estimate_parasitics -placement
set register_latency [mean_clock_arrival core_clk slow]
set sram_target [expr {$register_latency - $sram_clock_advance}]
puts [format "cts: mean register latency %.1f ps, SRAM clock target %.1f ps" $register_latency $sram_target]

# SRAM taps
# Each facing pair gets one buffer of its own. Its input is the tree net that brings the pair's clock
# pins closest to the target, found by trying the likeliest nets in turn.
set tree_outputs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [concat $clock_buffers $clock_root_buffer]} {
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

# The tap stands either beside the pins or beside the driver of the tree net, and the wire delay per
# micron of each kind is learnt from the tries, as their mean.
proc hang_pair {tap pins} {
    global tree_outputs sram_target sram_tap_delay sram_tap_delay_per_um sram_tap_tries sram_tap_tolerance
    set input [$tap findITerm A]
    lassign [$tap getLocation] x y
    set learnt {pins {} driver {}}
    set tried {}
    set best {}
    for {set try 0} {$try < $sram_tap_tries} {incr try} {
        set choice {}
        foreach side {pins driver} {
            set values [dict get $learnt $side]
            set delay_per_um [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : $sram_tap_delay_per_um}]
            foreach entry $tree_outputs {
                lassign $entry arrival net inst
                if {[dict exists $tried $side,[$net getName]]} continue
                lassign [$inst getLocation] driver_x driver_y
                set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / 1e3}]
                set error [expr {abs($arrival + $sram_tap_delay + $distance * $delay_per_um - $sram_target)}]
                if {![llength $choice] || $error < [lindex $choice 0]} {
                    set choice [list $error $net $arrival $distance $side $driver_x $driver_y]
                }
            }
        }
        lassign $choice predicted net arrival distance side driver_x driver_y
        dict set tried $side,[$net getName] 1
        if {$side eq "pins"} {
            $tap setLocation $x $y
        } else {
            $tap setLocation $driver_x $driver_y
        }
        $input connect $net
        estimate_parasitics -placement
        lassign [pair_offset $pins] worst mean
        if {![llength $best] || $worst < [lindex $best 0]} {
            set best [list $worst $net [$tap getLocation]]
        }
        if {$worst <= $sram_tap_tolerance} break
        dict lappend learnt $side [expr {max(0.05, ($mean - $arrival - $sram_tap_delay) / max($distance, 10.0))}]
    }
    lassign $best worst net location
    $tap setLocation {*}$location
    $input connect $net
    estimate_parasitics -placement
}

set pairs {}
foreach iterm $sram_pins {
    dict lappend pairs [[[[$iterm getInst] findITerm {wd_in[0]}] getNet] getName] $iterm
}
set tap_master [[ord::get_db] findMaster $sram_tap_buffer]
set taps {}
set tap_homes {}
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
    lappend taps $tap $pins
    dict set tap_homes [$tap getName] [$tap getLocation]
    incr index
}

# A later pair loads the nets of earlier ones, so a pair that has drifted is hung again.
for {set round 0} {$round < 2} {incr round} {
    foreach {tap pins} $taps {
        if {$round && [lindex [pair_offset $pins] 0] <= $sram_tap_tolerance} continue
        if {$round} {
            $tap setLocation {*}[dict get $tap_homes [$tap getName]]
        }
        hang_pair $tap $pins
    }
}
foreach {tap pins} $taps {
    puts [format "cts: %s on %s, %.1f ps off the target" [$tap getName] \
              [[[$tap findITerm A] getNet] getName] [lindex [pair_offset $pins] 0]]
}
detailed_placement
estimate_parasitics -placement

report_clock_tree cts_tree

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
global_connect
check_supplies
estimate_parasitics -placement

report_clock_tree cts
report_corners cts $sram_buffers
report_stage cts
save_stage $build/cts iprs
