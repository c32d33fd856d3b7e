source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

read_platform
read_db $build/stitch/stitch.odb
read_constraints constraints/func.sdc
check_constraints place
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
estimate_parasitics -placement

# port buffers and electrical repair
buffer_ports
repair_electrical
detailed_placement
estimate_parasitics -placement
report_stage repair_design

# setup repair at the slow corner
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement

report_stage place
save_stage $build/place iprs
