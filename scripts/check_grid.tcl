# usage: CHECK_LAYOUT=LAYOUT openroad -exit scripts/check_grid.tcl, LAYOUT a placed .odb or .def
source flow/settings.tcl

set layout [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : "$build/place/iprs.odb"}]
set strap_layers {M6 M7}
set share_limit 0.30
set results {}
set failed 0

proc verdict {item ok detail} {
    global results failed
    if {!$ok} {
        incr failed
    }
    lappend results [format "%s %-10s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

proc finish {} {
    global layout results failed
    puts "power grid tracks of $layout"
    foreach line $results {
        puts $line
    }
    if {$failed} {
        puts "FAIL: $failed of [llength $results] items"
        exit 1
    }
    puts "PASS: all [llength $results] items"
    exit 0
}

# layout
if {[catch {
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
} message]} {
    verdict layout 0 "could not read: $message"
    finish
}
set block [ord::get_db_block]
set die [$block getDieArea]

# A strap takes a track wherever a wire on that track would come closer to it than the spacing that
# the layer asks beside a wire of the strap's width. The share is the length of the tracks taken,
# inside the die, over the length of all of them. The small patches at the via stacks count with the
# straps, since they block the tracks they lie on as well.
foreach layer_name $strap_layers {
    if {[catch {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "no such layer"
        }
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} {
            error "no tracks"
        }
        set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
        set tracks [lsort -integer -unique [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]]
        set span [expr {$vertical ? [$die dy] : [$die dx]}]

        # straps as intervals across and along the tracks
        set straps {}
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND}} continue
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                    set width [expr {min([$box getDX], [$box getDY])}]
                    set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing $width]}]
                    if {$vertical} {
                        lappend straps [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}] \
                                            [expr {max([$box yMin], [$die yMin])}] [expr {min([$box yMax], [$die yMax])}]]
                    } else {
                        lappend straps [list [expr {[$box yMin] - $reach}] [expr {[$box yMax] + $reach}] \
                                            [expr {max([$box xMin], [$die xMin])}] [expr {min([$box xMax], [$die xMax])}]]
                    }
                }
            }
        }
        if {![llength $straps]} {
            error "no power strap on the layer"
        }

        # length taken on each track, overlapping straps counted once
        set straps [lsort -integer -index 0 $straps]
        set taken 0
        set touched 0
        foreach track $tracks {
            set spans {}
            foreach strap $straps {
                lassign $strap low high from to
                if {$low >= $track} break
                if {$high > $track && $to > $from} {
                    lappend spans [list $from $to]
                }
            }
            if {![llength $spans]} continue
            incr touched
            set end -1
            foreach piece [lsort -integer -index 0 $spans] {
                lassign $piece from to
                if {$to <= $end} continue
                set taken [expr {$taken + $to - max($from, $end)}]
                set end $to
            }
        }
        set share [expr {double($taken) / ([llength $tracks] * double($span))}]
        verdict $layer_name [expr {$share <= $share_limit}] \
            [format "%.1f%% of the track length taken by %d supply shapes, %d of %d tracks touched, limit %.0f%%" \
                 [expr {100 * $share}] [llength $straps] $touched [llength $tracks] [expr {100 * $share_limit}]]
    } message]} {
        verdict $layer_name 0 "could not run: $message"
    }
}

finish
