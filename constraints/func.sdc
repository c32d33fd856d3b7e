# core clock
create_clock -name core_clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Functional mode: scan shift is off, so the scan flip-flops take their data inputs and the clock
# gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.sdc

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# aggregator input
set_input_delay {*}$outside -max 364 [get_ports agg_*]
set_input_delay {*}$outside -min 0 [get_ports agg_*]

# header vectors
set_output_delay {*}$outside -max 364 [get_ports hv*]
set_output_delay {*}$outside -min 0 [get_ports hv*]

# packet data toward the buffer writer
set_output_delay {*}$outside -max 455 [get_ports pd_*]
set_output_delay {*}$outside -min 0 [get_ports pd_*]

# reset and scan, half the period
set_input_delay {*}$outside -max 454.5 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 454.5 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
