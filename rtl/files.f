-f rtl/chain.f
rtl/iprs_clock_gate.sv
rtl/iprs_sram.sv
rtl/iprs_ingress.sv
rtl/iprs_window.sv
rtl/iprs_config.sv
rtl/iprs_vector.sv
rtl/iprs_delay_line.sv
rtl/iprs_egress.sv
rtl/iprs.sv
