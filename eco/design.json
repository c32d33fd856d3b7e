{
  "top": "iprs",
  "files": [
    "build/iprs_ttl/src/rtl/iprs_realign.sv",
    "build/iprs_ttl/src/rtl/iprs_checksum_tree.sv",
    "build/iprs_ttl/src/rtl/iprs_dec_eth.sv",
    "build/iprs_ttl/src/rtl/iprs_dec_mpls.sv",
    "build/iprs_ttl/src/rtl/iprs_dec_ipv4.sv",
    "build/iprs_ttl/src/rtl/iprs_dec_ipv6.sv",
    "build/iprs_ttl/src/rtl/iprs_dec_l4.sv",
    "build/iprs_ttl/src/rtl/iprs_dec_tunnel.sv",
    "build/iprs_ttl/src/rtl/iprs_parse_chain.sv",
    "build/iprs_ttl/src/rtl/iprs_clock_gate.sv",
    "build/iprs_ttl/src/rtl/iprs_sram.sv",
    "build/iprs_ttl/src/rtl/iprs_ingress.sv",
    "build/iprs_ttl/src/rtl/iprs_window.sv",
    "build/iprs_ttl/src/rtl/iprs_config.sv",
    "build/iprs_ttl/src/rtl/iprs_vector.sv",
    "build/iprs_ttl/src/rtl/iprs_delay_line.sv",
    "build/iprs_ttl/src/rtl/iprs_egress.sv",
    "build/iprs_ttl/src/rtl/iprs.sv"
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
      "build/iprs_ttl/src/tb/iprs_model_pkg.sv",
      "build/iprs_ttl/src/tb/iprs_packet_pkg.sv",
      "build/iprs_ttl/src/tb/iprs_tb.sv"
    ],
    "inc": [
      "tests/cases"
    ],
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
      "+test=random +seed=3",
      "+test=ttl"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/iprs_ttl/src/tb/iprs_model_pkg.sv",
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
