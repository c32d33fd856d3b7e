tb/iprs_model_pkg.sv
tb/iprs_packet_pkg.sv
tb/iprs_tb.sv
