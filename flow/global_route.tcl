source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads
file mkdir $reports

read_platform {slow fast}
read_db $build/cts/iprs.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_wire_rc -clock -layer $clock_wire_layer

# macro pins onto the M4 tracks
# The SRAM pins are M4 bars on their own 48 nm grid. Where the macro rows are not on that grid, the
# router finds no access to them, so the M4 tracks are made anew through the pins, and the M4 ports
# move with them onto the nearest track.
set block [ord::get_db_block]
set tech_layer [[ord::get_db_tech] findLayer $macro_pin_layer]
set grid [$block findTrackGrid $tech_layer]
set track_ys [$grid getGridY]
set track_origin [lindex $track_ys 0]
set track_step [expr {[lindex $track_ys 1] - [lindex $track_ys 0]}]
set offsets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        lassign [$iterm getAvgXY] found x y
        dict set offsets [expr {$y % $track_step}] 1
    }
}
if {[dict size $offsets] != 1} {
    error "global route: the SRAM pins lie on [dict size $offsets] different $macro_pin_layer grids"
}
set pin_offset [lindex [dict keys $offsets] 0]
if {$pin_offset != $track_origin % $track_step} {
    set track_xs [$grid getGridX]
    odb::dbTrackGrid_destroy $grid
    make_tracks $macro_pin_layer -x_offset [ord::dbu_to_microns [lindex $track_xs 0]] \
        -x_pitch [ord::dbu_to_microns [expr {[lindex $track_xs 1] - [lindex $track_xs 0]}]] \
        -y_offset [ord::dbu_to_microns $pin_offset] -y_pitch [ord::dbu_to_microns $track_step]
    set moved 0
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [lindex [$bpin getBoxes] 0]
            if {[[$box getTechLayer] getName] ne $macro_pin_layer} continue
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            place_pin -pin_name [$bterm getName] -layer $macro_pin_layer -location [list $x $y] -force_to_die_boundary
            incr moved
        }
    }
    puts "global route: $macro_pin_layer tracks moved to the SRAM pins, with $moved ports"
}

# routing capacity
# M2 is cut more than the upper layers: its tracks also serve the pins of the cells. M6 and M7 keep
# their whole capacity, since the packet data fans out over the SRAM band on M6 to its north pins.
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# route, then judge timing on the routes
global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $reports/global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route_first
report_corners global_route_first

# repair on the routes
# Each repair changes few nets, so the routes are updated incrementally around it.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $capacitance_margin
repair_timing -setup -setup_margin $setup_margin
set names [instance_names]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
set sram_buffers [sram_input_buffers $names]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/global_route.congestion_final.rpt
estimate_parasitics -global_routing

# antennas
set antennas [check_antennas -report_file $reports/global_route.antenna.txt]
if {$antennas} {
    error "global route: $antennas antenna violations"
}

check_placement -verbose
global_connect
check_supplies

# overflow left on the adjusted capacity
set channel [open $reports/global_route.congestion_final.rpt]
set overflow 0
foreach {match tracks} [regexp -all -inline -line {congestion:(\d+)} [read $channel]] {
    incr overflow $tracks
}
close $channel
set channel [open $reports/global_route.overflow.txt w]
puts $channel "global_route: overflow $overflow tracks"
close $channel
puts "global_route: overflow $overflow tracks"

report_clock_tree global_route
report_corners global_route $sram_buffers
report_stage global_route
save_stage $build/global_route iprs
write_guides $build/global_route/iprs.guide
