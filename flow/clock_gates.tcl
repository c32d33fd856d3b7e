source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

read_platform
read_db $build/global/global.odb
read_constraints constraints/func.sdc

set block [ord::get_db_block]

# A cluster over the largest size or span is halved across its longer side until every part fits.
proc split_cluster {pins} {
    global clock_cluster_largest clock_cluster_span
    set xs {}
    set ys {}
    foreach iterm $pins {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / 1e3}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1e3}]
    if {[llength $pins] <= $clock_cluster_largest && $width + $height <= $clock_cluster_span} {
        return [list $pins]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed [lsort -integer -index 0 [lmap iterm $pins {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]]
    set half [expr {[llength $keyed] / 2}]
    set low [lmap entry [lrange $keyed 0 [expr {$half - 1}]] {lindex $entry 1}]
    set high [lmap entry [lrange $keyed $half end] {lindex $entry 1}]
    return [concat [split_cluster $low] [split_cluster $high]]
}

# register clock pins of one net by region
# A region's group smaller than the least cluster joins the largest group of the same net in a
# neighbouring region, so that no cluster reaches further than the next region. Groups with no such
# neighbour stay as they are.
proc clusters_of {pins} {
    global clock_cluster_least
    set groups {}
    foreach iterm $pins {
        dict lappend groups [clock_region $iterm] $iterm
    }
    set small [lsort -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} \
                   [lmap {key members} $groups {list $key $members}]]
    foreach entry $small {
        set key [lindex $entry 0]
        if {![dict exists $groups $key]} continue
        set members [dict get $groups $key]
        if {[llength $members] >= $clock_cluster_least} continue
        lassign $key column row
        set best ""
        foreach other [dict keys $groups] {
            lassign $other other_column other_row
            if {$other eq $key || abs($other_column - $column) > 1 || abs($other_row - $row) > 1} continue
            if {$best eq "" || [llength [dict get $groups $other]] > [llength [dict get $groups $best]]} {
                set best $other
            }
        }
        if {$best ne "" && [llength [dict get $groups $best]] >= [llength $members]} {
            dict set groups $best [concat [dict get $groups $best] $members]
            dict unset groups $key
        }
    }
    set clusters {}
    dict for {key members} $groups {
        foreach part [split_cluster $members] {
            lappend clusters [list $key $part]
        }
    }
    return [lsort -command {apply {{a b} {expr {[llength [lindex $b 1]] - [llength [lindex $a 1]]}}}} $clusters]
}

# register clock pins of a net, macros and gates aside
proc clock_sinks_of {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc place_at {inst location} {
    lassign $location x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# gate copies
# Every gate is copied once a cluster of its registers, so that the gates of neighbouring stages in one
# region can hang on the same tap of the tree. The largest cluster keeps the gate of the netlist.
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set copies 0
set sizes {}
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set index 0
    foreach cluster [clusters_of [clock_sinks_of $gated]] {
        lassign $cluster key pins
        lappend sizes [llength $pins]
        if {!$index} {
            place_at $gate [centroid $pins]
            incr index
            continue
        }
        set suffix r[join $key _]_$index
        set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$suffix]
        set net [odb::dbNet_create $block [$gated getName]_$suffix]
        $net setSigType CLOCK
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$copy findITerm GCLK] connect $net
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $net
        }
        place_at $copy [centroid $pins]
        incr index
        incr copies
    }
}
set sizes [lsort -integer $sizes]
puts [format "clock gates: %d gates, %d copies, clusters of %d to %d registers, median %d" \
          [llength $gates] $copies [lindex $sizes 0] [lindex $sizes end] [lindex $sizes [expr {[llength $sizes] / 2}]]]

# ungated registers
# Registers on the clock port get a leaf driver a cluster, with a delay buffer ahead of it, so that the
# pair can be sized to match a gate once the tree stands.
set clock_net [[$block findBTerm clk] getNet]
set master [[ord::get_db] findMaster $clock_free_driver]
set drivers 0
foreach cluster [clusters_of [clock_sinks_of $clock_net]] {
    lassign $cluster key pins
    set suffix r[join $key _]_$drivers
    set delay [odb::dbInst_create $block $master clock_delay_$suffix]
    set delayed [odb::dbNet_create $block clock_delay_${suffix}_out]
    set driver [odb::dbInst_create $block $master clock_free_$suffix]
    set net [odb::dbNet_create $block clock_free_${suffix}_out]
    $delayed setSigType CLOCK
    $net setSigType CLOCK
    [$delay findITerm A] connect $clock_net
    [$delay findITerm Y] connect $delayed
    [$driver findITerm A] connect $delayed
    [$driver findITerm Y] connect $net
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
    place_at $delay [centroid $pins]
    place_at $driver [centroid $pins]
    incr drivers
}
puts "clock gates: $drivers leaf drivers for ungated registers"

detailed_placement
estimate_parasitics -placement
save_stage $build/clock_gates clock_gates
