{
  "top": "iprs",
  "files": [
    "rtl/iprs_realign.sv",
    "rtl/iprs_checksum_tree.sv",
    "rtl/iprs_dec_eth.sv",
    "rtl/iprs_dec_mpls.sv",
    "rtl/iprs_dec_ipv4.sv",
    "rtl/iprs_dec_ipv6.sv",
    "rtl/iprs_dec_l4.sv",
    "rtl/iprs_dec_tunnel.sv",
    "rtl/iprs_parse_chain.sv",
    "rtl/iprs_clock_gate.sv",
    "rtl/iprs_sram.sv",
    "rtl/iprs_ingress.sv",
    "rtl/iprs_window.sv",
    "rtl/iprs_config.sv",
    "rtl/iprs_vector.sv",
    "rtl/iprs_delay_line.sv",
    "rtl/iprs_egress.sv",
    "rtl/iprs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "iprs_tb",
    "files": [
      "tb/iprs_model_pkg.sv",
      "tb/iprs_packet_pkg.sv",
      "tb/iprs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=protocols",
      "+test=config",
      "+test=truncation",
      "+test=reset",
      "+test=long",
      "+test=violations",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/iprs_model_pkg.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
