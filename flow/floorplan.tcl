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
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_width [expr {$site_width * round(sqrt($core_area / $aspect) / $site_width)}]
set core_height [expr {$row_height * round($aspect * $core_width / $row_height)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
          $cell_area $macro_area $core_width $core_height]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/make_tracks.tcl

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
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / 1e3}]
set macro_height [expr {[$macro_master getHeight] / 1e3}]
set tracks_per_um 0.0
foreach pitch $channel_pitches {
    set tracks_per_um [expr {$tracks_per_um + 1.0 / $pitch}]
}
set channel [expr {$site_width * ceil($channel_nets / ($channel_track_share * $tracks_per_um) / $site_width)}]
set band_width [expr {4 * $macro_width + 2 * $channel}]
set east_strip [expr {$core_width - $band_width}]
puts [format "floorplan: channel %.2f um, band %.2f um, east strip %.2f um" $channel $band_width $east_strip]
if {$east_strip < 10.0} {
    error "floorplan: the macro band leaves no east strip"
}

# macro band along the north edge
set core_left $core_margin
set core_top [expr {$core_margin + $core_height}]
set band_bottom [expr {$core_top - 2 * $macro_height}]
set index 0
foreach {name members} [lsort -stride 2 -index 0 $pairs] {
    set row [expr {$index / 2}]
    set column [expr {$index % 2}]
    set x [expr {$core_left + $column * (2 * $macro_width + $channel)}]
    set y [expr {$core_top - ($row + 1) * $macro_height}]
    lassign $members west east
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY -exact
    place_macro -macro_name [$east getName] -location [list [expr {$x + $macro_width + $channel}] $y] -orientation R0 -exact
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
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_north_layer -corner_avoidance $corner_keepout

# The pins of each bus are then spread evenly over their stretch of the edge, in the order that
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
            top { set location [list $position $die_height] }
        }
        place_pin -pin_name [lindex $entry 1] -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    return [format %.3f $step]
}
set pitch_agg [spread_pins $agg left $corner_keepout [expr {$band_bottom - $macro_halo}] $pin_layer_horizontal $middle 1.0]
set pitch_hv0 [spread_pins $hv0 right [expr {$middle + $corner_keepout}] [expr {$die_height - $corner_keepout}] $pin_layer_horizontal]
set pitch_hv1 [spread_pins $hv1 right $corner_keepout [expr {$middle - $corner_keepout}] $pin_layer_horizontal]
set pitch_pd [spread_pins $pd top $corner_keepout [expr {$die_width - $corner_keepout}] $pin_north_layer]
puts "floorplan: pin pitch agg $pitch_agg um, hv0 $pitch_hv0 um, hv1 $pitch_hv1 um, pd $pitch_pd um"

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
add_pdn_connect -grid core -layers [list M2 $strap_layer_vertical] -cut_pitch $cut_pitch

# The M6 straps run parallel to the rails and form a grid of their own, joined to M7 only: pdngen
# would else look for rail channels between them. Each strap lies on a rail of its own net, narrow
# enough to clear the via stacks of the other net's rails beside it.
define_pdn_grid -name upper -voltage_domains CORE
add_pdn_stripe -grid upper -layer $strap_layer_horizontal -width $horizontal_strap_width -pitch $strap_pitch \
    -spacing [expr {$horizontal_strap_spacing - $horizontal_strap_width}] \
    -offset $horizontal_strap_offset
add_pdn_connect -grid upper -layers [list $strap_layer_horizontal $strap_layer_vertical] -cut_pitch $cut_pitch

# The SRAM supply pins are M4 bars; via stacks join them to the M7 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo $macro_halo
add_pdn_connect -grid sram -layers [list M4 $strap_layer_vertical] -cut_pitch $cut_pitch
pdngen
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -dont_require_terminals -error_file $reports/floorplan.grid_$net.txt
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
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                if {($vertical ? [$box dy] : [$box dx]) < [ord::microns_to_dbu $strap_pitch]} continue
                set low [expr {($vertical ? [$box xMin] : [$box yMin]) - $reach}]
                set high [expr {($vertical ? [$box xMax] : [$box yMax]) + $reach}]
                foreach track $tracks {
                    if {$track > $low && $track < $high} {
                        dict set taken $track 1
                    }
                }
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
# Each rail has a bump on a square array, the two rails offset by half a pitch. Every strap that runs
# under a pad feeds the grid there.
set sources {}
set core_right [expr {$core_margin + $core_width}]
foreach net {VDD VSS} offset [list [expr {$bump_pitch / 2}] $bump_pitch] {
    set points {}
    set strap_centres {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer_vertical} continue
            lappend strap_centres [expr {([$box xMin] + [$box xMax]) / 2e3}]
        }
    }
    set strap_centres [lsort -real -unique $strap_centres]
    for {set y [expr {$core_bottom + $offset}]} {$y <= $core_top - $bump_pad / 2} {set y [expr {$y + $bump_pitch}]} {
        for {set x [expr {$core_left + $offset}]} {$x <= $core_right - $bump_pad / 2} {set x [expr {$x + $bump_pitch}]} {
            foreach strap $strap_centres {
                if {abs($strap - $x) <= $bump_pad / 2} {
                    lappend points [format {["%s", %.3f, %.3f]} $strap_layer_vertical $strap $y]
                }
            }
        }
    }
    if {![llength $points]} {
        error "floorplan: no feed point for $net"
    }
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
