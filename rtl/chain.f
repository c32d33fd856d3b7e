rtl/iprs_realign.sv
rtl/iprs_checksum_tree.sv
rtl/iprs_dec_eth.sv
rtl/iprs_dec_mpls.sv
rtl/iprs_dec_ipv4.sv
rtl/iprs_dec_ipv6.sv
rtl/iprs_dec_l4.sv
rtl/iprs_dec_tunnel.sv
rtl/iprs_parse_chain.sv
