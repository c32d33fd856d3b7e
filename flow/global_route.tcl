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
repair_electrical
repair_timing -setup -setup_margin $setup_margin
set names [instance_names]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
set sram_buffers [sram_input_buffers $names]
detailed_placement

# The router writes the congestion report only when some gcell overflows. A stale report is removed
# first, so that it does not stand for a route with none. The router's printed output is kept, so that
# its own overflow total can be checked against the figure read from the report.
file delete $reports/global_route.congestion_final.rpt
set route_log [output_of global_route -end_incremental -congestion_report_file $reports/global_route.congestion_final.rpt]
puts -nonewline $route_log
set channel [open $reports/global_route.final_route.log w]
puts -nonewline $channel $route_log
close $channel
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
# Each edge in the report gives its capacity and usage, and a line that does not stops the stage.
set overflow 0
if {[file exists $reports/global_route.congestion_final.rpt]} {
    set channel [open $reports/global_route.congestion_final.rpt]
    foreach line [split [read $channel] \n] {
        if {![string match *comment:* $line]} continue
        if {![regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
            error "global route: no capacity and usage in '$line'"
        }
        incr overflow [expr {$usage - $capacity}]
    }
    close $channel
}
set channel [open $reports/global_route.overflow.txt w]
puts $channel "global_route: overflow $overflow tracks"
close $channel
puts "global_route: overflow $overflow tracks"

report_clock_tree global_route
report_corners global_route $sram_buffers
report_stage global_route
save_stage $build/global_route iprs
write_guides $build/global_route/iprs.guide
