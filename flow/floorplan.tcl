source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads
file mkdir $reports

read_platform
read_verilog $build/synth/iprs.v
link_design iprs
read_constraints constraints/func.sdc
check_constraints floorplan

# area after the scan swap
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $macros] != 8} {
    error "floorplan: [llength $macros] macros found, 8 expected"
}

# outline
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
          $cell_area $macro_area $core_width $core_height \
          [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/make_tracks.tcl

# SRAM pins on the M4 tracks
# The SRAM pins are M4 bars at the M4 pitch, so a macro whose y puts them on the tracks has all of
# them there. The top row is flush with the core's north edge, which the outline puts on such a y.
set macro_master [[lindex $macros 0] getMaster]
set pin_layer [[ord::get_db_tech] findLayer $macro_pin_layer]
set track_ys [[$block findTrackGrid $pin_layer] getGridY]
set track_pitch [expr {[lindex $track_ys 1] - [lindex $track_ys 0]}]
set pin_offsets {}
foreach mterm [$macro_master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $pin_layer} continue
            dict set pin_offsets [expr {([$box yMin] + [$box yMax]) / 2 % $track_pitch}] 1
        }
    }
}
if {[dict size $pin_offsets] != 1} {
    error "floorplan: the SRAM pins lie on [dict size $pin_offsets] different $macro_pin_layer grids"
}
set macro_residue [expr {([lindex $track_ys 0] - [lindex [dict keys $pin_offsets] 0]) % $track_pitch}]
set core_top_dbu [ord::microns_to_dbu [expr {$core_margin + $core_height}]]
if {($core_top_dbu - [$macro_master getHeight] - $macro_residue) % $track_pitch != 0} {
    error "floorplan: the outline puts the SRAM pins off the $macro_pin_layer tracks"
}

# The area that set the outline stays with the design, for the layout check.
odb::dbDoubleProperty_create [ord::get_db_block] floorplan_area [expr {$cell_area + $macro_area}]

# facing pairs
# The two banks of one lane share their write data, so macros that read the same net on wd_in[0]
# form a pair. Pairs are ordered by that net's name.
set pairs {}
foreach inst $macros {
    set net [[$inst findITerm {wd_in[0]}] getNet]
    dict lappend pairs [$net getName] $inst
}
if {[dict size $pairs] != 4 || [lsort -unique [lmap {name members} $pairs {llength $members}]] ne 2} {
    error "floorplan: the macros do not form four pairs by their write data"
}

# channel from the tracks that its nets need
set macro_width [expr {[$macro_master getWidth] / 1e3}]
set macro_height [expr {[$macro_master getHeight] / 1e3}]
set tracks_per_um 0.0
foreach pitch $channel_pitches {
    set tracks_per_um [expr {$tracks_per_um + 1.0 / $pitch}]
}
set channel [expr {$site_width * ceil($channel_nets / ($channel_track_share * $tracks_per_um) / $site_width)}]

# keep-out edges between the straps
# pdngen stops the rails at a keep-out edge. Where that edge lies under a strap of
# the other layer, a clipped via lands beside the whole one of the rail and their cuts overlap. Every
# keep-out edge that faces rows therefore stays strap_clearance clear of the straps that cross it.
proc clear_of_straps {edge origin pitch offsets width} {
    global strap_clearance
    foreach offset $offsets {
        set centre [expr {$origin + $offset + $pitch * round(($edge - $origin - $offset) / $pitch)}]
        if {abs($edge - $centre) < $width / 2 + $strap_clearance} {
            return 0
        }
    }
    return 1
}

proc clear_of_vertical_straps {edge} {
    global core_margin strap_pitch vertical_strap_width
    return [clear_of_straps $edge $core_margin $strap_pitch [list [expr {$strap_pitch / 4}] [expr {3 * $strap_pitch / 4}]] \
                $vertical_strap_width]
}

proc clear_of_horizontal_straps {edge} {
    global core_margin horizontal_strap_pitch horizontal_strap_offset horizontal_strap_spacing horizontal_strap_width
    return [clear_of_straps $edge $core_margin $horizontal_strap_pitch \
                [list $horizontal_strap_offset [expr {$horizontal_strap_offset + $horizontal_strap_spacing}]] \
                $horizontal_strap_width]
}

# band rows
# The top row is flush with the north edge. The bottom row stands two keep-outs lower, more if its
# south keep-out edge needs it, in whole M4 pitches so that its pins stay on the tracks.
set core_left $core_margin
set core_top [expr {$core_margin + $core_height}]
set top_y [expr {$core_top - $macro_height}]
set row_gap [expr {2 * $macro_halo}]
set track_step [ord::dbu_to_microns $track_pitch]
while {![clear_of_horizontal_straps [expr {$top_y - $macro_height - $row_gap - $macro_halo}]]} {
    set row_gap [expr {$row_gap + $track_step}]
}
if {[ord::microns_to_dbu $row_gap] % $track_pitch} {
    error "floorplan: a row gap of $row_gap um is no whole number of $macro_pin_layer pitches"
}
set band_bottom [expr {$top_y - $macro_height - $row_gap}]

# band columns
# Each pair faces its channel, and the east macro of the first pair backs onto the west macro of the
# second. A macro moves east by whole sites from its first place until its keep-out edges that face
# rows clear the M7 straps, and never so far that rows open beside the edge behind it.
set west_x {}
set east_x {}
set x $core_left
set start $x
foreach column {0 1} {
    while {![clear_of_vertical_straps [expr {$x + $macro_width + $macro_halo}]]} {
        set x [expr {$x + $site_width}]
    }
    if {$x - $start > ($column ? 2 : 1) * $macro_halo} {
        error "floorplan: the west macro of column $column moved [format %.3f [expr {$x - $start}]] um"
    }
    lappend west_x $x
    set x [expr {$x + $macro_width + $channel}]
    while {![clear_of_vertical_straps [expr {$x - $macro_halo}]] ||
           ($column && ![clear_of_vertical_straps [expr {$x + $macro_width + $macro_halo}]])} {
        set x [expr {$x + $site_width}]
    }
    lappend east_x $x
    set x [expr {$x + $macro_width}]
    set start $x
}
set east_strip [expr {$core_left + $core_width - $x}]
puts [format "floorplan: channels %.2f and %.2f um, row gap %.2f um, east strip %.2f um" \
          [expr {[lindex $east_x 0] - [lindex $west_x 0] - $macro_width}] \
          [expr {[lindex $east_x 1] - [lindex $west_x 1] - $macro_width}] $row_gap $east_strip]
if {$east_strip < 10.0} {
    error "floorplan: the macro band leaves no east strip"
}

set index 0
foreach {name members} [lsort -stride 2 -index 0 $pairs] {
    set row [expr {$index / 2}]
    set column [expr {$index % 2}]
    set y [expr {$row ? $band_bottom : $top_y}]
    lassign $members west east
    foreach inst [list $west $east] x [list [lindex $west_x $column] [lindex $east_x $column]] orientation {MY R0} {
        place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] \
            -orientation $orientation -exact
    }
    incr index
}

# macro legality
set core [$block getCoreArea]
set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: [$inst getName] lies outside the core"
    }
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        error "floorplan: [$inst getName] is not fixed"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            error "floorplan: [$inst getName] overlaps $other"
        }
    }
    lappend boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {($pin_y - [lindex $track_ys 0]) % $track_pitch} {
            error "floorplan: [$inst getName]/[[$iterm getMTerm] getName] lies off the $macro_pin_layer tracks"
        }
    }
}

# pins
set core_bottom $core_margin
set middle [expr {$die_height / 2}]
place_pin -pin_name clk -layer $pin_layer_horizontal -location [list 0 $middle] -force_to_die_boundary
set agg [get_ports agg_*]
set hv0 [get_ports hv0_*]
set hv1 [get_ports hv1_*]
set pd [get_ports pd_*]
set south [get_ports {rst_n scan_*}]
set_io_pin_constraint -pin_names $agg -region left:$corner_keepout-[expr {$band_bottom - $macro_halo}]
set_io_pin_constraint -pin_names $hv0 -region right:[expr {$middle + $corner_keepout}]-[expr {$die_height - $corner_keepout}]
set_io_pin_constraint -pin_names $hv1 -region right:$corner_keepout-[expr {$middle - $corner_keepout}]
set_io_pin_constraint -pin_names $pd -region top:$corner_keepout-[expr {$die_width - $corner_keepout}]
set_io_pin_constraint -pin_names $south -region bottom:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_north_layer -corner_avoidance $corner_keepout \
    -min_distance 1 -min_distance_in_tracks

# The agg_* and hv* pins are then spread evenly over their stretch of the edge, in the order that
# place_pins chose, clear of the clock pin.
proc spread_pins {ports edge low high layer {gap_centre -1} {gap 0}} {
    global die_width die_height
    set order {}
    foreach port $ports {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set along [expr {$edge in {left right} ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]}]
        lappend order [list $along [$bterm getName]]
    }
    set order [lsort -real -index 0 $order]
    set length [expr {$high - $low - ($gap_centre >= 0 ? 2 * $gap : 0)}]
    set step [expr {$length / [llength $order]}]
    set index 0
    foreach entry $order {
        set position [expr {$low + $step * ($index + 0.5)}]
        if {$gap_centre >= 0 && $position > $gap_centre - $gap} {
            set position [expr {$position + 2 * $gap}]
        }
        switch $edge {
            left { set location [list 0 $position] }
            right { set location [list $die_width $position] }
        }
        place_pin -pin_name [lindex $entry 1] -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    return [format %.3f $step]
}
set pitch_agg [spread_pins $agg left $corner_keepout [expr {$band_bottom - $macro_halo}] $pin_layer_horizontal $middle 1.0]
set pitch_hv0 [spread_pins $hv0 right [expr {$middle + $corner_keepout}] [expr {$die_height - $corner_keepout}] $pin_layer_horizontal]
set pitch_hv1 [spread_pins $hv1 right $corner_keepout [expr {$middle - $corner_keepout}] $pin_layer_horizontal]

# pd_* pins over their channels
# place_pins leaves gaps among the pd_* pins and spills them past a channel's edge, mostly eastward,
# and their nets then crowd the north margin where they leave the channel. The pins of each channel
# are packed one an M5 track, in the order that place_pins chose, centred on the channel. Spread over
# the whole edge, they overflowed the margin past the macros.
set channel_centres {}
foreach west $west_x east $east_x {
    lappend channel_centres [expr {($west + $macro_width + $east) / 2}]
}
set groups {}
foreach port $pd {
    set bterm [$block findBTerm [get_full_name $port]]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set nearest 0
    foreach centre $channel_centres index {0 1} {
        if {abs($x - $centre) < abs($x - [lindex $channel_centres $nearest])} {
            set nearest $index
        }
    }
    dict lappend groups $nearest [list $x [$bterm getName]]
}
set north_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_north_layer]] getGridX]
set north_pitch [expr {[lindex $north_tracks 1] - [lindex $north_tracks 0]}]
set pd_xs {}
dict for {index members} $groups {
    set members [lsort -real -index 0 $members]
    set centre [ord::microns_to_dbu [lindex $channel_centres $index]]
    set first [expr {round(double($centre - [lindex $north_tracks 0]) / $north_pitch) - [llength $members] / 2}]
    foreach member $members {
        set x [ord::dbu_to_microns [expr {[lindex $north_tracks 0] + $first * $north_pitch}]]
        place_pin -pin_name [lindex $member 1] -layer $pin_north_layer -location [list $x $die_height] -force_to_die_boundary
        lappend pd_xs $x
        incr first
    }
}
set pd_xs [lsort -real $pd_xs]
puts [format "floorplan: pin pitch agg %s um, hv0 %s um, hv1 %s um, pd from %.2f to %.2f um" \
          $pitch_agg $pitch_hv0 $pitch_hv1 [lindex $pd_xs 0] [lindex $pd_xs end]]

# taps, rows cut around the macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer_vertical -width $vertical_strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $vertical_strap_width}] -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}

# The stacks from the rails to the M7 straps are single cuts of the kit's own vias. Arrays as wide as
# the strap take a dozen M3 tracks and eight M5 tracks under every strap at every rail pair, which
# overflowed the logic beneath.
add_pdn_connect -grid core -layers [list M2 $strap_layer_vertical] -fixed_vias {VIA23 VIA34 VIA45 VIA56 VIA67} \
    -max_columns 1

# The M6 straps run parallel to the rails and form a grid of their own, joined to M7 only: pdngen
# would else look for rail channels between them. Each strap lies on a rail of its own net, narrow
# enough to clear the via stacks of the other net's rails beside it.
define_pdn_grid -name upper -voltage_domains CORE
add_pdn_stripe -grid upper -layer $strap_layer_horizontal -width $horizontal_strap_width -pitch $horizontal_strap_pitch \
    -spacing [expr {$horizontal_strap_spacing - $horizontal_strap_width}] \
    -offset $horizontal_strap_offset
add_pdn_connect -grid upper -layers [list $strap_layer_horizontal $strap_layer_vertical] -cut_pitch $cut_pitch
pdngen

# The SRAM supply pins are M4 bars; via stacks join them to the M7 straps above. They are added in a
# second pass over the finished straps, because a macro grid stops the M6 straps at its halo, and the
# SRAM band then hangs on the M7 straps alone, which left 222 mV of drop over it.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name straps -existing
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo $macro_halo
add_pdn_connect -grid sram -layers [list M4 $strap_layer_vertical] -cut_pitch $cut_pitch
pdngen
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -dont_require_terminals -error_file $reports/floorplan.grid_$net.txt
}

# keep-out edges against the straps as built
# An edge faces rows where the core just beyond it lies outside every keep-out.
set halo [ord::microns_to_dbu $macro_halo]
set clearance [ord::microns_to_dbu $strap_clearance]
set core [$block getCoreArea]
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
# Each strap as {vertical across_low across_high along_low along_high} in database units; a strap runs
# at least one strap pitch, which leaves out the via pads and the SRAM stubs.
proc long_straps {net} {
    global strap_layer_vertical strap_layer_horizontal strap_pitch
    set straps {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer eq $strap_layer_vertical && [$box getDY] >= [ord::microns_to_dbu $strap_pitch]} {
                lappend straps [list 1 [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            } elseif {$layer eq $strap_layer_horizontal && [$box getDX] >= [ord::microns_to_dbu $strap_pitch]} {
                lappend straps [list 0 [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
            }
        }
    }
    return $straps
}

set straps [concat [long_straps VDD] [long_straps VSS]]
set crossed 0
foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    foreach {vertical position low high outward} [list 1 $x0 $y0 $y1 -1 1 $x1 $y0 $y1 1 0 $y0 $x0 $x1 -1 0 $y1 $x0 $x1 1] {
        set beyond [expr {$position + $outward}]
        set along [expr {($low + $high) / 2}]
        lassign [expr {$vertical ? [list $beyond $along] : [list $along $beyond]}] probe_x probe_y
        if {$probe_x <= [$core xMin] || $probe_x >= [$core xMax] || $probe_y <= [$core yMin] || $probe_y >= [$core yMax]} continue
        set covered 0
        foreach other $keepouts {
            lassign $other ox0 oy0 ox1 oy1
            if {$probe_x > $ox0 && $probe_x < $ox1 && $probe_y > $oy0 && $probe_y < $oy1} {
                set covered 1
            }
        }
        if {$covered} continue
        foreach strap $straps {
            lassign $strap strap_vertical strap_low strap_high span_low span_high
            if {$strap_vertical != $vertical || $span_high <= $low || $span_low >= $high} continue
            if {$position > $strap_low - $clearance && $position < $strap_high + $clearance} {
                puts [format "floorplan: keep-out edge at %.3f um lies within %.3f um of a strap at %.3f to %.3f um" \
                          [ord::dbu_to_microns $position] $strap_clearance \
                          [ord::dbu_to_microns $strap_low] [ord::dbu_to_microns $strap_high]]
                incr crossed
            }
        }
    }
}
if {$crossed} {
    error "floorplan: $crossed keep-out edges lie under or beside a strap"
}

# strap share of the M6 and M7 tracks
# A strap takes every track whose wire would come closer to it than the wide-metal spacing.
set share_report {}
foreach layer_name [list $strap_layer_horizontal $strap_layer_vertical] {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing [ord::microns_to_dbu $vertical_strap_width]]}]
    set taken {}
    foreach strap $straps {
        lassign $strap strap_vertical across_low across_high
        if {$strap_vertical != $vertical} continue
        set low [expr {$across_low - $reach}]
        set high [expr {$across_high + $reach}]
        foreach track $tracks {
            if {$track > $low && $track < $high} {
                dict set taken $track 1
            }
        }
    }
    set share [expr {double([dict size $taken]) / [llength $tracks]}]
    lappend share_report [format "%s %.1f%% of %d tracks" $layer_name [expr {100 * $share}] [llength $tracks]]
    if {$share > $strap_share_limit} {
        error "floorplan: the straps take [format %.1f [expr {100 * $share}]]% of the $layer_name tracks"
    }
}
set report_file [open $reports/floorplan.grid.txt w]
puts $report_file [join $share_report "\n"]
close $report_file
puts "floorplan: straps take [join $share_report {, }]"

# bump feed points
# Each rail has its bumps on a square array, the two arrays offset by half a pitch in both directions.
# The arrays are placed so that every point of the core lies within about 28 um of a bump column of
# each rail; a pad whose centre lies inside the die may reach over its edge. Over the SRAM band the
# bumps move closer: each macro gets a pad of each rail over its own pins, and the array bumps whose
# pads would overlap those are left out.
set die_right [expr {2 * $core_margin + $core_width}]
set die_top [expr {2 * $core_margin + $core_height}]
set bumps {}
foreach inst $macros {
    set box [$inst getBBox]
    set centre_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set centre_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend bumps [list VSS $centre_x [expr {$centre_y + $band_bump_offset}]]
    lappend bumps [list VDD $centre_x [expr {$centre_y - $band_bump_offset}]]
}

# channel tops
# The pd_* output drivers and the SRAM clock taps sit at the tops of the channels, where the macro pads
# left out the arrays' top bumps and the drop peaked (run 9). Each channel therefore takes the top bump of
# each array, moved onto the channel's centre line.
foreach centre $channel_centres {
    foreach net {VSS VDD} shift [list 0.0 [expr {$bump_pitch / 2}]] {
        set first_y [expr {fmod([lindex $bump_origin 1] + $shift, $bump_pitch)}]
        lappend bumps [list $net $centre [expr {$first_y + floor(($die_top - $first_y) / $bump_pitch) * $bump_pitch}]]
    }
}
set band_bumps $bumps
foreach net {VSS VDD} shift [list 0.0 [expr {$bump_pitch / 2}]] {
    lassign $bump_origin origin_x origin_y
    set first_x [expr {fmod($origin_x + $shift, $bump_pitch)}]
    set first_y [expr {fmod($origin_y + $shift, $bump_pitch)}]
    for {set y $first_y} {$y <= $die_top} {set y [expr {$y + $bump_pitch}]} {
        for {set x $first_x} {$x <= $die_right} {set x [expr {$x + $bump_pitch}]} {
            set clear 1
            foreach bump $band_bumps {
                lassign $bump - band_x band_y
                if {abs($band_x - $x) < $bump_pad && abs($band_y - $y) < $bump_pad} {
                    set clear 0
                }
            }
            if {$clear} {
                lappend bumps [list $net $x $y]
            }
        }
    }
}
# A pad joins every strap of its rail that runs under it. The feed points are the crossings of the
# rail's M6 and M7 straps under the pad, where the grid has its nodes.
set sources {}
foreach net {VDD VSS} {
    set vertical {}
    set horizontal {}
    foreach strap [long_straps $net] {
        lassign $strap strap_vertical across_low across_high along_low along_high
        set entry [list [ord::dbu_to_microns [expr {($across_low + $across_high) / 2}]] \
                       [ord::dbu_to_microns $along_low] [ord::dbu_to_microns $along_high]]
        if {$strap_vertical} {
            lappend vertical $entry
        } else {
            lappend horizontal $entry
        }
    }
    set vertical [lsort -real -index 0 $vertical]
    set horizontal [lsort -real -index 0 $horizontal]
    set points {}
    set count 0
    foreach bump $bumps {
        lassign $bump bump_net x y
        if {$bump_net ne $net} continue
        incr count
        set fed 0
        foreach strap $vertical {
            lassign $strap strap_x low high
            if {abs($strap_x - $x) > $bump_pad / 2} continue
            foreach crossing $horizontal {
                lassign $crossing strap_y left right
                if {abs($strap_y - $y) > $bump_pad / 2} continue
                if {$strap_y < $low || $strap_y > $high || $strap_x < $left || $strap_x > $right} continue
                lappend points [format {["%s", %.3f, %.3f]} $strap_layer_vertical $strap_x $strap_y]
                set fed 1
            }
        }
        if {!$fed} {
            error [format "floorplan: no crossing of %s straps under the bump at %.3f %.3f" $net $x $y]
        }
    }
    set points [lsort -unique $points]
    puts "floorplan: $count $net bumps, [llength $points] feed points"
    dict set sources $net $points
}
file mkdir $build/floorplan
set channel_file [open $build/floorplan/sources.toml w]
puts $channel_file {# bump feed points, written by flow/floorplan.tcl}
puts $channel_file {[power.sources]}
dict for {net points} $sources {
    puts $channel_file "$net = \[\n  [join $points ",\n  "],\n\]"
}
close $channel_file

report_stage floorplan
save_stage $build/floorplan floorplan
