source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

read_platform
read_db $build/swap/swap.odb
read_constraints constraints/func.sdc

# routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# timing-driven placement
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

report_stage global
save_stage $build/global global
