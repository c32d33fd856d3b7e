# usage: CHECK_LAYOUT=LAYOUT openroad -exit scripts/check_layout.tcl, LAYOUT a placed .odb or .def
source flow/settings.tcl

set layout [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : "$build/place/iprs.odb"}]
set results {}
set failed 0

proc verdict {item ok detail} {
    global results failed
    set word [expr {$ok ? "PASS" : "FAIL"}]
    if {!$ok} {
        incr failed
    }
    lappend results [format "%s %-22s %s" $word $item $detail]
}

# Each item runs on its own, and one that cannot run fails.
proc check {item body} {
    if {[catch {uplevel 1 $body} message]} {
        verdict $item 0 "could not run: $message"
    }
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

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
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# The database carries the area that set the outline. A DEF does not, so there the placed
# utilization is held between the target and ten points above it, which taps and repair add.
check utilization {
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set property [odb::dbDoubleProperty_find $block floorplan_area]
    if {$property ne "NULL"} {
        set utilization [expr {[$property getValue] / $core_area}]
        verdict utilization [expr {abs($utilization - $target_utilization) <= 0.01}] \
            [format "%.1f%% of the core at the floorplan, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
    } else {
        set used 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
        set utilization [expr {$used / $core_area}]
        verdict utilization [expr {$utilization >= $target_utilization && $utilization <= $target_utilization + 0.10}] \
            [format "%.1f%% of the core as placed, floorplan target %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
    }
}

check aspect {
    set ratio [expr {double([$core dy]) / [$core dx]}]
    verdict aspect [expr {abs($ratio - $aspect) <= 0.05}] [format "core %.2f x %.2f um, height %.3f times the width" \
        [microns [$core dx]] [microns [$core dy]] $ratio]
}

check macros {
    set orientations {}
    foreach inst $macros {
        dict incr orientations [$inst getOrient]
    }
    set pairs 0
    set problems {}
    foreach west $macros {
        if {[$west getOrient] ne "MY"} continue
        set west_box [$west getBBox]
        set partner ""
        foreach east $macros {
            set east_box [$east getBBox]
            if {[$east getOrient] eq "R0" && [$east_box yMin] == [$west_box yMin] && [$east_box xMin] > [$west_box xMax]} {
                if {$partner eq "" || [$east_box xMin] < [[$partner getBBox] xMin]} {
                    set partner $east
                }
            }
        }
        if {$partner eq ""} {
            lappend problems "[$west getName] faces no R0 macro"
            continue
        }
        set gap [microns [expr {[[$partner getBBox] xMin] - [$west_box xMax]}]]
        if {$gap < 5.0} {
            lappend problems "[$west getName] leaves a channel of [format %.2f $gap] um"
        }
        incr pairs
    }
    set ok [expr {[llength $macros] == 8 && $pairs == 4 && ![llength $problems]}]
    verdict macros $ok "[llength $macros] macros ([join [lmap {key value} $orientations {list $key $value}] {, }]), $pairs facing pairs [join $problems {; }]"
}

check macro_band {
    set top [$core yMax]
    set band_ok 1
    set east_edge 0
    foreach inst $macros {
        set box [$inst getBBox]
        set east_edge [expr {max($east_edge, [$box xMax])}]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            set band_ok 0
        }
    }
    set rows [lsort -unique [lmap inst $macros {[$inst getBBox] yMin}]]
    set flush [expr {[tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] yMax}]] == $top}]
    set strip [microns [expr {[$core xMax] - $east_edge}]]
    verdict macro_band [expr {$band_ok && [llength $rows] == 2 && $flush && $strip > 5.0}] \
        [format "%d rows, flush with the north edge %s, east strip %.1f um" [llength $rows] [expr {$flush ? "yes" : "no"}] $strip]
}

check keepouts {
    set halo [ord::microns_to_dbu $macro_halo]
    set inside {}
    foreach inst $macros {
        set box [$inst getBBox]
        foreach cell $cells {
            if {![$cell isPlaced]} continue
            set cell_box [$cell getBBox]
            if {[$cell_box xMax] > [$box xMin] - $halo && [$cell_box xMin] < [$box xMax] + $halo &&
                [$cell_box yMax] > [$box yMin] - $halo && [$cell_box yMin] < [$box yMax] + $halo} {
                lappend inside [$cell getName]
            }
        }
    }
    verdict keepouts [expr {![llength $inside]}] \
        "[llength $inside] cells within $macro_halo um of a macro[expr {[llength $inside] ? ", first [lindex $inside 0]" : ""}]"
}

check pin_sides {
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set tolerance [ord::microns_to_dbu 2.0]
    set wrong {}
    set counts {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set boxes [lmap pin [$bterm getBPins] {lindex [$pin getBoxes] 0}]
        if {![llength $boxes]} {
            lappend wrong "$name unplaced"
            continue
        }
        set box [lindex $boxes 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set west [expr {[$box xMin] == [$die xMin]}]
        set east [expr {[$box xMax] == [$die xMax]}]
        set north [expr {[$box yMax] == [$die yMax]}]
        set south [expr {[$box yMin] == [$die yMin]}]
        switch -glob -- $name {
            agg_* { set ok $west; set rule west }
            hv0_* { set ok [expr {$east && $y >= $middle}]; set rule "east, upper half" }
            hv1_* { set ok [expr {$east && $y < $middle}]; set rule "east, lower half" }
            pd_* { set ok $north; set rule north }
            clk { set ok [expr {$west && abs($y - $middle) <= $tolerance}]; set rule "west, middle" }
            rst_n - scan_* { set ok $south; set rule south }
            default { set ok 0; set rule "no side" }
        }
        dict incr counts $rule
        if {!$ok} {
            lappend wrong "$name not $rule"
        }
    }
    verdict pin_sides [expr {![llength $wrong]}] \
        "[llength [$block getBTerms]] pins, [llength $wrong] on a wrong side[expr {[llength $wrong] ? ", first [lindex $wrong 0]" : ""}]"
}

check pin_overlap {
    set shapes {}
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]]
            }
        }
    }
    set overlaps 0
    set first ""
    set sorted [lsort -integer -index 1 $shapes]
    for {set i 0} {$i < [llength $sorted]} {incr i} {
        lassign [lindex $sorted $i] layer ax0 ay0 ax1 ay1 name
        for {set j [expr {$i + 1}]} {$j < [llength $sorted]} {incr j} {
            lassign [lindex $sorted $j] other bx0 by0 bx1 by1 other_name
            if {$bx0 >= $ax1} break
            if {$layer eq $other && $ay0 < $by1 && $by0 < $ay1} {
                incr overlaps
                if {$first eq ""} {
                    set first "$name and $other_name"
                }
            }
        }
    }
    verdict pin_overlap [expr {!$overlaps}] "$overlaps overlapping pin pairs[expr {$overlaps ? ", first $first" : ""}]"
}

check layers {
    set top_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
    set above {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level && [$layer getName] ne "Pad"} {
            lappend above [$layer getName]
        }
    }
    set shapes_above 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                    incr shapes_above
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                    incr shapes_above
                }
            }
        }
    }
    set dropped {}
    foreach name {M8 M9 V7 V8} {
        if {[[ord::get_db_tech] findLayer $name] ne "NULL"} {
            lappend dropped $name
        }
    }
    verdict layers [expr {![llength $above] && !$shapes_above && ![llength $dropped]}] \
        "routing layers above M7: [expr {[llength $above] ? $above : "none"}], dropped layers present: [expr {[llength $dropped] ? $dropped : "none"}], shapes above M7: $shapes_above"
}

# The scan inputs, outputs and chain links that repair buffered are followed through the buffers
# and inverters.
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

check scan_chains {
    set flops {}
    set plain {}
    foreach cell $cells {
        set name [[$cell getMaster] getName]
        if {[string match SDFH* $name]} {
            dict set flops [$cell getName] 0
        } elseif {[string match DFF* $name]} {
            lappend plain [$cell getName]
        }
    }
    set lengths {}
    set problems {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        set out [$block findBTerm "scan_out\[$chain\]"]
        if {$port eq "NULL" || $out eq "NULL"} {
            lappend problems "chain $chain has no ports"
            continue
        }
        set net [$port getNet]
        set length 0
        while {1} {
            if {$net eq "NULL"} {
                lappend problems "chain $chain is open after $length flip-flops"
                break
            }
            set loads [scan_loads $net]
            if {"scan_out\[$chain\]" in $loads && [llength $loads] == 1} break
            if {$length > [dict size $flops]} {
                lappend problems "chain $chain loops"
                break
            }
            if {[llength $loads] != 1 || [string match scan_* $loads]} {
                lappend problems "chain $chain branches or ends after $length flip-flops"
                break
            }
            set inst [lindex $loads 0]
            dict incr flops [$inst getName]
            incr length
            set net [[$inst findITerm QN] getNet]
        }
        lappend lengths $length
    }
    set missing 0
    set twice 0
    dict for {name seen} $flops {
        if {$seen == 0} {
            incr missing
        } elseif {$seen > 1} {
            incr twice
        }
    }
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    set ok [expr {[llength $lengths] == $scan_chains && ![llength $problems] && !$missing && !$twice &&
                  ![llength $plain] && $longest - $shortest <= 1}]
    verdict scan_chains $ok [format "%d chains of %d to %d flip-flops, %d of %d flip-flops in no chain, %d in two, %d without scan%s" \
        [llength $lengths] $shortest $longest $missing [dict size $flops] $twice [llength $plain] \
        [expr {[llength $problems] ? ", [lindex $problems 0]" : ""}]]
}

puts "layout check of $layout"
foreach line $results {
    puts $line
}
if {$failed} {
    puts "FAIL: $failed of [llength $results] items"
    exit 1
}
puts "PASS: all [llength $results] items"
exit 0
