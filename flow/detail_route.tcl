source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads
file mkdir $reports

read_platform {slow fast}
read_db $build/global_route/iprs.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
file mkdir $build/route
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# guides from the saved placement, then the detailed route
global_route -congestion_iterations $congestion_iterations
detailed_route -output_drc $reports/detail_route.drc.rpt -verbose 1

# repair on extracted wires
# Earlier repairs worked on estimates, which read the shortest paths a few picoseconds long and miss
# some long wires to the ports. The routed design is extracted, repaired and routed again where the
# repair touched it.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/route/iprs.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/route/iprs.spef
}
report_corners detail_route_first
global_route -start_incremental
set names [instance_names]
repair_electrical
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/detail_route.drc.rpt -verbose 1
puts "detail_route: [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $names]}] cells added in repair, [sram_input_buffers $names] of them on SRAM input nets"

# violations left by the router
set channel [open $reports/detail_route.drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file $reports/detail_route.antenna.txt]
set text [format "detail_route: drc %d, antennas %d, instances %d, utilization %.1f%%" \
              $violations $antennas [llength [[ord::get_db_block] getInsts]] [expr {100.0 * [core_utilization]}]]
puts $text
set channel [open $reports/detail_route.summary.txt w]
puts $channel $text
close $channel
save_stage $build/route iprs
