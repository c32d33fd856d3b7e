# scan clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Shift mode: scan_en is held high, so every flip-flop takes its scan input and every clock gate is
# open through its test enable.
set_case_analysis 1 [get_ports scan_en]

source constraints/ports.sdc

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# every port, half the scan period
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
