module iprs_parse_chain #(
  parameter int PARSE_DEPTH = 112
) (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     in_valid,
  input  logic                     in_reset_n,
  input  logic [8*PARSE_DEPTH-1:0] in_window,
  input  logic [7:0]               in_limit,
  input  logic                     in_ends,
  input  logic [15:0]              in_tpid0,
  input  logic [15:0]              in_tpid1,
  input  logic [15:0]              in_vxlan_port,
  input  logic [15:0]              in_geneve_port,
  input  logic [8:0]               in_profile,
  output logic                     out_valid,
  output logic                     out_reset_n,
  output logic [1023:0]            out_fields
);

  // window widths, each from the smallest offset its header can have
  localparam int L3_BYTES      = PARSE_DEPTH - 14;
  localparam int TAIL_BYTES    = PARSE_DEPTH - 34;
  localparam int L4_BYTES      = PARSE_DEPTH - 34;
  localparam int INNER_BYTES   = PARSE_DEPTH - 38;
  localparam int L4_SHIFTS     = (L3_BYTES - 20) / 4 + 1;
  localparam int INNER_SHIFTS  = INNER_BYTES / 4 + 1;
  localparam int L4_COPIES     = (L4_BYTES + 7) / 8;
  localparam int INNER_COPIES  = (INNER_BYTES + 3) / 4;
  localparam int HEADER_BYTES  = INNER_BYTES > 60 ? INNER_BYTES : 60;

  typedef struct packed {
    logic [1:0]  tag_count;
    logic [47:0] destination;
    logic [47:0] source;
    logic [15:0] ethertype;
    logic [15:0] tci0;
    logic [15:0] tci1;
    logic [2:0]  label_count;
    logic [79:0] labels;
    logic [1:0]  l3_type;
    logic [7:0]  l3_offset;
  } outer_l2_t;

  typedef struct packed {
    logic [7:0]   tos;
    logic [7:0]   ttl;
    logic [7:0]   protocol;
    logic [127:0] source;
    logic [127:0] destination;
    logic [1:0]   extension_count;
  } outer_l3_t;

  typedef struct packed {
    logic [1:0]  l4_type;
    logic [7:0]  l4_offset;
    logic [15:0] source_port;
    logic [15:0] destination_port;
    logic [7:0]  tcp_flags;
    logic [1:0]  tunnel_type;
    logic [7:0]  tunnel_offset;
    logic [31:0] tunnel_identifier;
  } outer_l4_t;

  typedef struct packed {
    logic        present;
    logic [7:0]  offset;
    logic [47:0] destination;
  } inner_l2_t;

  typedef struct packed {
    logic [1:0]   l3_type;
    logic [7:0]   l3_offset;
    logic [127:0] source;
    logic [127:0] destination;
    logic [7:0]   protocol;
  } inner_l3_t;

  typedef struct packed {
    logic [1:0]  l4_type;
    logic [7:0]  l4_offset;
    logic [15:0] source_port;
    logic [15:0] destination_port;
  } inner_l4_t;

  typedef struct packed {
    logic truncated_end;
    logic truncated_depth;
    logic unsupported;
    logic outer_checksum;
    logic inner_checksum;
    logic fragment;
  } flags_t;

  // ipv4 checksum words 10 to 29, in pairs, that the header length includes
  function automatic logic [9:0] checksum_mask(input logic [3:0] ihl);
    logic [9:0] mask;
    for (int p = 0; p < 10; p++) begin
      mask[p] = ihl > 4'(5 + p);
    end
    return mask;
  endfunction

  // valid, reset wave and stage clocks
  logic [8:2] valid;
  logic [8:2] reset_wave;
  logic [8:3] stage_clk;

  assign valid[2] = in_valid;
  assign reset_wave[2] = in_reset_n;

  // The flip-flops have an inverted output only. Registers that only pass a value on are stored in
  // alternating polarity (registers named _n, at even edges, hold the complement), so that each takes
  // the output of the one before it without an inverter.
  for (genvar k = 3; k <= 8; k++) begin : g_stage
    if (k % 2 == 1) begin : g_true
      always_ff @(posedge clk) begin
        valid[k] <= valid[k-1] & reset_wave[k-1];
        reset_wave[k] <= reset_wave[k-1];
      end
    end else begin : g_inverted
      logic valid_n;
      logic reset_wave_n;

      always_ff @(posedge clk) begin
        valid_n <= ~(valid[k-1] & reset_wave[k-1]);
        reset_wave_n <= ~reset_wave[k-1];
      end

      assign valid[k] = ~valid_n;
      assign reset_wave[k] = ~reset_wave_n;
    end

    iprs_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid[k-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );
  end

  assign out_valid = valid[8];
  assign out_reset_n = reset_wave[8];

  // edge 3: ethernet, vlan tags and mpls
  logic [1:0]  eth_tag_count;
  logic        eth_truncated;
  logic        eth_next_mpls;
  logic        eth_next_ipv4;
  logic        eth_next_ipv6;
  logic        eth_unsupported;
  logic [2:0]  mpls_label_count;
  logic [2:0]  mpls_l3_index;
  logic        mpls_truncated;
  logic        mpls_after_truncated;
  logic        mpls_unsupported;
  logic        mpls_next_ipv4;
  logic        mpls_next_ipv6;
  logic [79:0] mpls_labels;
  logic [2:0]  l3_index;
  logic [3:0]  l3_ihl;
  logic        l3_ipv4;
  logic        l3_ipv6;
  outer_l2_t   outer_l2;
  logic [8*L3_BYTES-1:0] l3_window;
  logic [8*L3_BYTES-1:0] l3_window_3;
  logic [9:0]  outer_mask_3;
  outer_l2_t   outer_l2_3;
  logic [7:0]  limit_3;
  logic        ends_3;
  logic        truncated_3;
  logic        unsupported_3;
  logic        ipv4_enable_3;
  logic        ipv6_enable_3;
  logic        extension_enable_3;
  logic        l4_enable_3;
  logic        vxlan_enable_3;
  logic        geneve_enable_3;
  logic        gre_enable_3;
  logic [15:0] vxlan_port_3;
  logic [15:0] geneve_port_3;

  iprs_dec_eth u_eth (
    .header      (in_window[175:0]),
    .room        (in_limit),
    .vlan_enable (in_profile[0]),
    .tpid0       (in_tpid0),
    .tpid1       (in_tpid1),
    .mpls_enable (in_profile[1]),
    .ipv4_enable (in_profile[2]),
    .ipv6_enable (in_profile[3]),
    .tag_count   (eth_tag_count),
    .truncated   (eth_truncated),
    .next_mpls   (eth_next_mpls),
    .next_ipv4   (eth_next_ipv4),
    .next_ipv6   (eth_next_ipv6),
    .unsupported (eth_unsupported),
    .destination (outer_l2.destination),
    .source      (outer_l2.source),
    .ethertype   (outer_l2.ethertype),
    .tci0        (outer_l2.tci0),
    .tci1        (outer_l2.tci1)
  );

  iprs_dec_mpls u_mpls (
    .stack           (in_window[8*39-1:8*14]),
    .limit           (in_limit),
    .tag_count       (eth_tag_count),
    .ipv4_enable     (in_profile[2]),
    .ipv6_enable     (in_profile[3]),
    .label_count     (mpls_label_count),
    .l3_index        (mpls_l3_index),
    .truncated       (mpls_truncated),
    .after_truncated (mpls_after_truncated),
    .unsupported     (mpls_unsupported),
    .next_ipv4       (mpls_next_ipv4),
    .next_ipv6       (mpls_next_ipv6),
    .labels          (mpls_labels)
  );

  assign l3_index = eth_next_mpls ? mpls_l3_index : {1'b0, eth_tag_count};

  // ipv4 header length at each candidate l3 offset
  always_comb begin
    l3_ihl = 4'h0;
    for (int m = 0; m < 7; m++) begin
      if (l3_index == 3'(m)) begin
        l3_ihl = in_window[8*(14+4*m) +: 4];
      end
    end
  end

  assign l3_ipv4 = eth_next_ipv4 | eth_next_mpls & mpls_next_ipv4;
  assign l3_ipv6 = eth_next_ipv6 | eth_next_mpls & mpls_next_ipv6;

  assign outer_l2.tag_count = eth_tag_count;
  assign outer_l2.label_count = eth_next_mpls ? mpls_label_count : 3'd0;
  assign outer_l2.labels = eth_next_mpls ? mpls_labels : 80'h0;
  assign outer_l2.l3_type = {l3_ipv6, l3_ipv4};
  assign outer_l2.l3_offset = l3_ipv4 | l3_ipv6 | eth_next_mpls & mpls_after_truncated ? {3'b000, l3_index, 2'b00} + 8'd14 : 8'd0;

  iprs_realign #(
    .IN_BYTES    (PARSE_DEPTH),
    .OUT_BYTES   (L3_BYTES),
    .COUNT       (7),
    .FIRST       (14),
    .STEP        (4),
    .SELECT_BITS (3),
    .COPIES      (1)
  ) u_l3_align (
    .in_window  (in_window),
    .shift      (l3_index),
    .out_window (l3_window)
  );

  always_ff @(posedge stage_clk[3]) begin
    outer_l2_3 <= outer_l2;
    l3_window_3 <= l3_window;
    outer_mask_3 <= checksum_mask(l3_ihl);
    limit_3 <= in_limit;
    ends_3 <= in_ends;
    truncated_3 <= eth_truncated | eth_next_mpls & mpls_truncated;
    unsupported_3 <= eth_unsupported | eth_next_mpls & mpls_unsupported;
    ipv4_enable_3 <= in_profile[2];
    ipv6_enable_3 <= in_profile[3];
    extension_enable_3 <= in_profile[4];
    l4_enable_3 <= in_profile[5];
    vxlan_enable_3 <= in_profile[6];
    geneve_enable_3 <= in_profile[7];
    gre_enable_3 <= in_profile[8];
    vxlan_port_3 <= in_vxlan_port;
    geneve_port_3 <= in_geneve_port;
  end

  // edge 4: outer ipv4 and ipv6 with extension headers
  logic        outer_is_ipv4;
  logic        outer_is_ipv6;
  logic [7:0]  l3_room;
  logic [3:0]  ipv4_length;
  logic        ipv4_truncated;
  logic        ipv4_fragment;
  logic        ipv4_next_tcp;
  logic        ipv4_next_udp;
  logic        ipv4_next_gre;
  logic        ipv4_unsupported;
  logic [7:0]  ipv4_protocol;
  logic [7:0]  ipv4_tos;
  logic [7:0]  ipv4_ttl;
  logic [31:0] ipv4_source;
  logic [31:0] ipv4_destination;
  logic [3:0][15:0] ipv4_checksum_part;
  logic        ipv6_truncated;
  logic        ipv6_fragment;
  logic        ipv6_next_tcp;
  logic        ipv6_next_udp;
  logic        ipv6_next_gre;
  logic        ipv6_unsupported;
  logic [7:0]  ipv6_protocol;
  logic [7:0]  ipv6_traffic_class;
  logic [7:0]  ipv6_hop_limit;
  logic [127:0] ipv6_source;
  logic [127:0] ipv6_destination;
  logic [1:0]  ipv6_extension_count;
  logic [3:0]  ipv6_first_length;
  logic [3:0]  ipv6_extension_length;
  outer_l3_t   outer_l3;
  logic [4:0]  l4_shift;
  logic [7:0]  l4_offset;
  logic [8*TAIL_BYTES-1:0] l3_tail_4_n;
  logic [L4_COPIES-1:0][4:0] l4_shift_4;
  logic        l4_tcp_4;
  logic        l4_udp_4;
  logic        l4_gre_4;
  logic [7:0]  l4_offset_4;
  logic        outer_check_4;
  logic [3:0][15:0] outer_checksum_part_4;
  logic [3:0]  first_length_4_n;
  outer_l2_t   outer_l2_4_n;
  outer_l3_t   outer_l3_4_n;
  logic [7:0]  limit_4_n;
  logic        ends_4_n;
  logic        truncated_4;
  logic        unsupported_4;
  logic        fragment_4_n;
  logic        ipv4_enable_4_n;
  logic        ipv6_enable_4_n;
  logic        l4_enable_4_n;
  logic        vxlan_enable_4_n;
  logic        geneve_enable_4_n;
  logic [15:0] vxlan_port_4_n;
  logic [15:0] geneve_port_4_n;

  assign outer_is_ipv4 = outer_l2_3.l3_type == 2'd1;
  assign outer_is_ipv6 = outer_l2_3.l3_type == 2'd2;
  assign l3_room = limit_3 - outer_l2_3.l3_offset;

  iprs_dec_ipv4 #(
    .OUTER (1'b1)
  ) u_ipv4 (
    .header        (l3_window_3[479:0]),
    .room          (l3_room),
    .l4_enable     (l4_enable_3),
    .gre_enable    (gre_enable_3),
    .checksum_mask (outer_mask_3),
    .length        (ipv4_length),
    .truncated     (ipv4_truncated),
    .fragment      (ipv4_fragment),
    .next_tcp      (ipv4_next_tcp),
    .next_udp      (ipv4_next_udp),
    .next_gre      (ipv4_next_gre),
    .unsupported   (ipv4_unsupported),
    .protocol      (ipv4_protocol),
    .tos           (ipv4_tos),
    .ttl           (ipv4_ttl),
    .source        (ipv4_source),
    .destination   (ipv4_destination),
    .checksum_part (ipv4_checksum_part)
  );

  iprs_dec_ipv6 #(
    .OUTER        (1'b1),
    .WINDOW_BYTES (L3_BYTES)
  ) u_ipv6 (
    .window           (l3_window_3),
    .room             (l3_room),
    .extension_enable (extension_enable_3),
    .l4_enable        (l4_enable_3),
    .gre_enable       (gre_enable_3),
    .truncated        (ipv6_truncated),
    .fragment         (ipv6_fragment),
    .next_tcp         (ipv6_next_tcp),
    .next_udp         (ipv6_next_udp),
    .next_gre         (ipv6_next_gre),
    .unsupported      (ipv6_unsupported),
    .protocol         (ipv6_protocol),
    .traffic_class    (ipv6_traffic_class),
    .hop_limit        (ipv6_hop_limit),
    .source           (ipv6_source),
    .destination      (ipv6_destination),
    .extension_count  (ipv6_extension_count),
    .first_length     (ipv6_first_length),
    .extension_length (ipv6_extension_length)
  );

  // l3 fields
  always_comb begin
    outer_l3 = '0;
    if (outer_is_ipv4) begin
      outer_l3.tos = ipv4_tos;
      outer_l3.ttl = ipv4_ttl;
      outer_l3.protocol = ipv4_protocol;
      outer_l3.source = {96'h0, ipv4_source};
      outer_l3.destination = {96'h0, ipv4_destination};
    end
    if (outer_is_ipv6) begin
      outer_l3.tos = ipv6_traffic_class;
      outer_l3.ttl = ipv6_hop_limit;
      outer_l3.protocol = ipv6_protocol;
      outer_l3.source = ipv6_source;
      outer_l3.destination = ipv6_destination;
      outer_l3.extension_count = ipv6_extension_count;
    end
  end

  // l4 offset, and the shift to it in words past the shortest ipv4 header
  assign l4_shift = outer_is_ipv6 ? 5'd5 + {ipv6_extension_length, 1'b0} : {1'b0, ipv4_length} - 5'd5;
  assign l4_offset = outer_l2_3.l3_offset + (outer_is_ipv6 ? 8'd40 + {1'b0, ipv6_extension_length, 3'b000} : {2'b00, ipv4_length, 2'b00});

  always_ff @(posedge stage_clk[4]) begin
    outer_l2_4_n <= ~outer_l2_3;
    limit_4_n <= ~limit_3;
    ends_4_n <= ~ends_3;
    ipv4_enable_4_n <= ~ipv4_enable_3;
    ipv6_enable_4_n <= ~ipv6_enable_3;
    l4_enable_4_n <= ~l4_enable_3;
    vxlan_enable_4_n <= ~vxlan_enable_3;
    geneve_enable_4_n <= ~geneve_enable_3;
    vxlan_port_4_n <= ~vxlan_port_3;
    geneve_port_4_n <= ~geneve_port_3;
    outer_l3_4_n <= ~outer_l3;
    first_length_4_n <= ~ipv6_first_length;
    l3_tail_4_n <= ~l3_window_3[8*L3_BYTES-1:160];
    l4_shift_4 <= {L4_COPIES{l4_shift}};
    l4_tcp_4 <= outer_is_ipv4 & ipv4_next_tcp | outer_is_ipv6 & ipv6_next_tcp;
    l4_udp_4 <= outer_is_ipv4 & ipv4_next_udp | outer_is_ipv6 & ipv6_next_udp;
    l4_gre_4 <= outer_is_ipv4 & ipv4_next_gre | outer_is_ipv6 & ipv6_next_gre;
    l4_offset_4 <= l4_offset;
    outer_check_4 <= outer_is_ipv4 & ~ipv4_truncated;
    outer_checksum_part_4 <= ipv4_checksum_part;
    truncated_4 <= truncated_3 | outer_is_ipv4 & ipv4_truncated | outer_is_ipv6 & ipv6_truncated;
    unsupported_4 <= unsupported_3 | outer_is_ipv4 & ipv4_unsupported | outer_is_ipv6 & ipv6_unsupported;
    fragment_4_n <= ~(outer_is_ipv4 & ipv4_fragment | outer_is_ipv6 & ipv6_fragment);
  end

  // edge 5: outer tcp or udp, the tunnel header, window moved to the inner header
  logic [8*L4_BYTES-1:0] l4_window;
  logic [127:0] l4_header;
  logic [7:0]  l4_room;
  logic        l4_present;
  logic        l4_truncated;
  logic [15:0] l4_source_port;
  logic [15:0] l4_destination_port;
  logic [7:0]  l4_flags;
  logic        l4_next_vxlan;
  logic        l4_next_geneve;
  logic        tunnel_vxlan;
  logic        tunnel_geneve;
  logic        tunnel_present;
  logic [95:0] tunnel_header;
  logic [7:0]  tunnel_offset;
  logic [7:0]  tunnel_room;
  logic [6:0]  tunnel_length;
  logic        tunnel_truncated;
  logic [31:0] tunnel_identifier;
  logic        tunnel_next_eth;
  logic        tunnel_next_ipv4;
  logic        tunnel_next_ipv6;
  logic        tunnel_unsupported;
  logic [6:0]  inner_shift;
  logic [8*INNER_BYTES-1:0] tunnel_window;
  outer_l4_t   outer_l4;
  logic [1:0][15:0] outer_sum;
  logic [8*INNER_BYTES-1:0] tunnel_window_5;
  logic [INNER_COPIES-1:0] inner_eth_5;
  logic        inner_ipv4_5;
  logic        inner_ipv6_5;
  logic [7:0]  inner_offset_5;
  logic [3:0]  first_length_5;
  outer_l2_t   outer_l2_5;
  outer_l3_t   outer_l3_5;
  outer_l4_t   outer_l4_5;
  logic [7:0]  limit_5;
  logic        ends_5;
  logic        truncated_5;
  logic        unsupported_5;
  logic        fragment_5;
  logic        outer_checksum_5;
  logic        ipv4_enable_5;
  logic        ipv6_enable_5;
  logic        l4_enable_5;
  logic [7:0]  limit_4;
  logic        ends_4;
  logic        ipv4_enable_4;
  logic        ipv6_enable_4;
  logic        l4_enable_4;
  logic        vxlan_enable_4;
  logic        geneve_enable_4;
  logic [15:0] vxlan_port_4;
  logic [15:0] geneve_port_4;

  assign limit_4 = ~limit_4_n;
  assign ends_4 = ~ends_4_n;
  assign ipv4_enable_4 = ~ipv4_enable_4_n;
  assign ipv6_enable_4 = ~ipv6_enable_4_n;
  assign l4_enable_4 = ~l4_enable_4_n;
  assign vxlan_enable_4 = ~vxlan_enable_4_n;
  assign geneve_enable_4 = ~geneve_enable_4_n;
  assign vxlan_port_4 = ~vxlan_port_4_n;
  assign geneve_port_4 = ~geneve_port_4_n;

  // window moved to l4
  iprs_realign #(
    .IN_BYTES    (TAIL_BYTES),
    .OUT_BYTES   (L4_BYTES),
    .COUNT       (L4_SHIFTS),
    .FIRST       (0),
    .STEP        (4),
    .SELECT_BITS (5),
    .COPIES      (L4_COPIES)
  ) u_l4_align (
    .in_window  (~l3_tail_4_n),
    .shift      (l4_shift_4),
    .out_window (l4_window)
  );

  assign l4_header = l4_window[127:0];
  assign l4_present = l4_tcp_4 | l4_udp_4;
  assign l4_room = limit_4 - l4_offset_4;

  iprs_dec_l4 #(
    .OUTER (1'b1)
  ) u_l4 (
    .header           (l4_header[111:0]),
    .room             (l4_room),
    .tcp              (l4_tcp_4),
    .vxlan_port       (vxlan_port_4),
    .geneve_port      (geneve_port_4),
    .vxlan_enable     (vxlan_enable_4),
    .geneve_enable    (geneve_enable_4),
    .truncated        (l4_truncated),
    .source_port      (l4_source_port),
    .destination_port (l4_destination_port),
    .flags            (l4_flags),
    .next_vxlan       (l4_next_vxlan),
    .next_geneve      (l4_next_geneve)
  );

  // vxlan and geneve follow udp, gre sits in the l4 place
  assign tunnel_vxlan = l4_udp_4 & l4_next_vxlan;
  assign tunnel_geneve = l4_udp_4 & l4_next_geneve;
  assign tunnel_present = tunnel_vxlan | tunnel_geneve | l4_gre_4;
  assign tunnel_header = l4_gre_4 ? l4_header[95:0] : {32'h0, l4_header[127:64]};
  assign tunnel_offset = l4_gre_4 ? l4_offset_4 : l4_offset_4 + 8'd8;
  assign tunnel_room = limit_4 - tunnel_offset;

  iprs_dec_tunnel u_tunnel (
    .header      (tunnel_header),
    .room        (tunnel_room),
    .vxlan       (tunnel_vxlan),
    .geneve      (tunnel_geneve),
    .gre         (l4_gre_4),
    .ipv4_enable (ipv4_enable_4),
    .ipv6_enable (ipv6_enable_4),
    .length      (tunnel_length),
    .truncated   (tunnel_truncated),
    .identifier  (tunnel_identifier),
    .next_eth    (tunnel_next_eth),
    .next_ipv4   (tunnel_next_ipv4),
    .next_ipv6   (tunnel_next_ipv6),
    .unsupported (tunnel_unsupported)
  );

  // inner header, counted in words from 4 bytes after l4
  assign inner_shift = (l4_gre_4 ? 7'd0 : 7'd2) + tunnel_length - 7'd1;

  iprs_realign #(
    .IN_BYTES    (L4_BYTES),
    .OUT_BYTES   (INNER_BYTES),
    .COUNT       (INNER_SHIFTS),
    .FIRST       (4),
    .STEP        (4),
    .SELECT_BITS (5),
    .COPIES      (1)
  ) u_tunnel_align (
    .in_window  (l4_window),
    .shift      (inner_shift[4:0]),
    .out_window (tunnel_window)
  );

  // the end-around sum of two words is 0xffff exactly when they are complements or both 0xffff
  iprs_checksum_tree #(
    .WORDS (4),
    .PARTS (2)
  ) u_outer_checksum (
    .word (outer_checksum_part_4),
    .part (outer_sum)
  );

  always_comb begin
    outer_l4 = '0;
    if (l4_present) begin
      outer_l4.l4_type = {l4_udp_4, l4_tcp_4};
      outer_l4.l4_offset = l4_offset_4;
      outer_l4.source_port = l4_source_port;
      outer_l4.destination_port = l4_destination_port;
      outer_l4.tcp_flags = l4_flags;
    end
    if (tunnel_present) begin
      outer_l4.tunnel_type = {tunnel_geneve | l4_gre_4, tunnel_vxlan | l4_gre_4};
      outer_l4.tunnel_offset = tunnel_offset;
      outer_l4.tunnel_identifier = tunnel_identifier;
    end
  end

  always_ff @(posedge stage_clk[5]) begin
    outer_l2_5 <= ~outer_l2_4_n;
    outer_l3_5 <= ~outer_l3_4_n;
    limit_5 <= limit_4;
    ends_5 <= ends_4;
    ipv4_enable_5 <= ipv4_enable_4;
    ipv6_enable_5 <= ipv6_enable_4;
    l4_enable_5 <= l4_enable_4;
    outer_l4_5 <= outer_l4;
    tunnel_window_5 <= tunnel_window;
    first_length_5 <= ~first_length_4_n;
    inner_eth_5 <= {INNER_COPIES{tunnel_present & tunnel_next_eth}};
    inner_ipv4_5 <= tunnel_present & tunnel_next_ipv4;
    inner_ipv6_5 <= tunnel_present & tunnel_next_ipv6;
    inner_offset_5 <= tunnel_offset + {tunnel_length[5:0], 2'b00};
    truncated_5 <= truncated_4 | l4_present & l4_truncated | tunnel_present & tunnel_truncated;
    unsupported_5 <= unsupported_4 | tunnel_present & tunnel_unsupported;
    fragment_5 <= ~fragment_4_n;
    outer_checksum_5 <= outer_check_4 & ~(outer_sum[0] == ~outer_sum[1] | &outer_sum[0] & &outer_sum[1]);
  end

  // edge 6: inner ethernet, inner ipv4 and ipv6
  logic [8*INNER_BYTES-1:0] inner_window;
  logic [8*HEADER_BYTES-1:0] inner_header;
  logic [7:0]  inner_eth_room;
  logic        inner_eth_truncated;
  logic        inner_eth_next_ipv4;
  logic        inner_eth_next_ipv6;
  logic        inner_eth_unsupported;
  logic [47:0] inner_eth_destination;
  inner_l2_t   inner_l2;
  logic        inner_is_ipv4;
  logic        inner_is_ipv6;
  logic [7:0]  inner_l3_offset;
  logic [7:0]  inner_l3_room;
  logic [3:0]  inner_ipv4_length;
  logic        inner_ipv4_truncated;
  logic        inner_ipv4_fragment;
  logic        inner_ipv4_next_tcp;
  logic        inner_ipv4_next_udp;
  logic        inner_ipv4_unsupported;
  logic [7:0]  inner_ipv4_protocol;
  logic [31:0] inner_ipv4_source;
  logic [31:0] inner_ipv4_destination;
  logic [3:0][15:0] inner_ipv4_checksum_part;
  logic        inner_ipv6_truncated;
  logic        inner_ipv6_next_tcp;
  logic        inner_ipv6_next_udp;
  logic        inner_ipv6_unsupported;
  logic [7:0]  inner_ipv6_protocol;
  logic [127:0] inner_ipv6_source;
  logic [127:0] inner_ipv6_destination;
  logic [3:0]  inner_l4_shift;
  logic [111:0] inner_l4_bytes;
  inner_l3_t   inner_l3;
  logic        inner_check_6;
  logic [3:0][15:0] inner_checksum_part_6;
  logic        inner_tcp_6;
  logic        inner_udp_6;
  logic [7:0]  inner_l4_offset_6;
  logic [39:0] inner_l4_bytes_6_n;
  logic [3:0]  first_length_6_n;
  outer_l2_t   outer_l2_6_n;
  outer_l3_t   outer_l3_6_n;
  outer_l4_t   outer_l4_6_n;
  inner_l2_t   inner_l2_6_n;
  inner_l3_t   inner_l3_6_n;
  logic [7:0]  limit_6_n;
  logic        ends_6_n;
  logic        truncated_6;
  logic        unsupported_6;
  logic        fragment_6;
  logic        outer_checksum_6_n;

  assign inner_eth_room = limit_5 - inner_offset_5;

  iprs_dec_eth u_inner_eth (
    .header      ({64'h0, tunnel_window_5[111:0]}),
    .room        (inner_eth_room),
    .vlan_enable (1'b0),
    .tpid0       (16'h0),
    .tpid1       (16'h0),
    .mpls_enable (1'b0),
    .ipv4_enable (ipv4_enable_5),
    .ipv6_enable (ipv6_enable_5),
    .tag_count   (),
    .truncated   (inner_eth_truncated),
    .next_mpls   (),
    .next_ipv4   (inner_eth_next_ipv4),
    .next_ipv6   (inner_eth_next_ipv6),
    .unsupported (inner_eth_unsupported),
    .destination (inner_eth_destination),
    .source      (),
    .ethertype   (),
    .tci0        (),
    .tci1        ()
  );

  assign inner_l2.present = inner_eth_5[0];
  assign inner_l2.offset = inner_eth_5[0] ? inner_offset_5 : 8'd0;
  assign inner_l2.destination = inner_eth_5[0] ? inner_eth_destination : 48'h0;

  // window moved past the inner ethernet header
  iprs_realign #(
    .IN_BYTES    (INNER_BYTES),
    .OUT_BYTES   (INNER_BYTES),
    .COUNT       (2),
    .FIRST       (0),
    .STEP        (14),
    .SELECT_BITS (1),
    .COPIES      (INNER_COPIES)
  ) u_inner_align (
    .in_window  (tunnel_window_5),
    .shift      (inner_eth_5),
    .out_window (inner_window)
  );

  always_comb begin
    inner_header = '0;
    inner_header[8*INNER_BYTES-1:0] = inner_window;
  end

  assign inner_is_ipv4 = inner_eth_5[0] ? inner_eth_next_ipv4 : inner_ipv4_5;
  assign inner_is_ipv6 = inner_eth_5[0] ? inner_eth_next_ipv6 : inner_ipv6_5;
  assign inner_l3_offset = inner_eth_5[0] ? inner_offset_5 + 8'd14 : inner_offset_5;
  assign inner_l3_room = inner_eth_5[0] ? inner_eth_room - 8'd14 : inner_eth_room;

  iprs_dec_ipv4 #(
    .OUTER (1'b0)
  ) u_inner_ipv4 (
    .header        (inner_header[479:0]),
    .room          (inner_l3_room),
    .l4_enable     (l4_enable_5),
    .gre_enable    (1'b0),
    .checksum_mask (checksum_mask(inner_window[3:0])),
    .length        (inner_ipv4_length),
    .truncated     (inner_ipv4_truncated),
    .fragment      (inner_ipv4_fragment),
    .next_tcp      (inner_ipv4_next_tcp),
    .next_udp      (inner_ipv4_next_udp),
    .next_gre      (),
    .unsupported   (inner_ipv4_unsupported),
    .protocol      (inner_ipv4_protocol),
    .tos           (),
    .ttl           (),
    .source        (inner_ipv4_source),
    .destination   (inner_ipv4_destination),
    .checksum_part (inner_ipv4_checksum_part)
  );

  iprs_dec_ipv6 #(
    .OUTER        (1'b0),
    .WINDOW_BYTES (40)
  ) u_inner_ipv6 (
    .window           (inner_header[319:0]),
    .room             (inner_l3_room),
    .extension_enable (1'b0),
    .l4_enable        (l4_enable_5),
    .gre_enable       (1'b0),
    .truncated        (inner_ipv6_truncated),
    .fragment         (),
    .next_tcp         (inner_ipv6_next_tcp),
    .next_udp         (inner_ipv6_next_udp),
    .next_gre         (),
    .unsupported      (inner_ipv6_unsupported),
    .protocol         (inner_ipv6_protocol),
    .traffic_class    (),
    .hop_limit        (),
    .source           (inner_ipv6_source),
    .destination      (inner_ipv6_destination),
    .extension_count  (),
    .first_length     (),
    .extension_length ()
  );

  // inner l4 ports and data offset picked at the l3 length
  assign inner_l4_shift = inner_is_ipv6 ? 4'd5 : inner_ipv4_length - 4'd5;

  iprs_realign #(
    .IN_BYTES    (INNER_BYTES),
    .OUT_BYTES   (14),
    .COUNT       (11),
    .FIRST       (20),
    .STEP        (4),
    .SELECT_BITS (4),
    .COPIES      (1)
  ) u_inner_l4_pick (
    .in_window  (inner_window),
    .shift      (inner_l4_shift),
    .out_window (inner_l4_bytes)
  );

  always_comb begin
    inner_l3 = '0;
    inner_l3.l3_type = {inner_is_ipv6, inner_is_ipv4};
    if (inner_is_ipv4 | inner_is_ipv6) begin
      inner_l3.l3_offset = inner_l3_offset;
    end
    if (inner_is_ipv4) begin
      inner_l3.source = {96'h0, inner_ipv4_source};
      inner_l3.destination = {96'h0, inner_ipv4_destination};
      inner_l3.protocol = inner_ipv4_protocol;
    end
    if (inner_is_ipv6) begin
      inner_l3.source = inner_ipv6_source;
      inner_l3.destination = inner_ipv6_destination;
      inner_l3.protocol = inner_ipv6_protocol;
    end
  end

  always_ff @(posedge stage_clk[6]) begin
    outer_l2_6_n <= ~outer_l2_5;
    outer_l3_6_n <= ~outer_l3_5;
    outer_l4_6_n <= ~outer_l4_5;
    first_length_6_n <= ~first_length_5;
    limit_6_n <= ~limit_5;
    ends_6_n <= ~ends_5;
    inner_l2_6_n <= ~inner_l2;
    inner_l3_6_n <= ~inner_l3;
    inner_check_6 <= inner_is_ipv4 & ~inner_ipv4_truncated;
    inner_checksum_part_6 <= inner_ipv4_checksum_part;
    inner_tcp_6 <= inner_is_ipv4 & inner_ipv4_next_tcp | inner_is_ipv6 & inner_ipv6_next_tcp;
    inner_udp_6 <= inner_is_ipv4 & inner_ipv4_next_udp | inner_is_ipv6 & inner_ipv6_next_udp;
    inner_l4_offset_6 <= inner_l3_offset + (inner_is_ipv6 ? 8'd40 : {2'b00, inner_ipv4_length, 2'b00});
    inner_l4_bytes_6_n <= ~{inner_l4_bytes[103:96], inner_l4_bytes[31:0]};
    truncated_6 <= truncated_5 | inner_eth_5[0] & inner_eth_truncated | inner_is_ipv4 & inner_ipv4_truncated | inner_is_ipv6 & inner_ipv6_truncated;
    unsupported_6 <= unsupported_5 | inner_eth_5[0] & inner_eth_unsupported | inner_is_ipv4 & inner_ipv4_unsupported | inner_is_ipv6 & inner_ipv6_unsupported;
    fragment_6 <= fragment_5 | inner_is_ipv4 & inner_ipv4_fragment;
    outer_checksum_6_n <= ~outer_checksum_5;
  end

  // edge 7: inner tcp or udp, parse flags
  logic [7:0]  limit_6;
  logic        ends_6;
  logic [39:0] inner_l4_bytes_6;
  logic [7:0]  inner_l4_room;
  logic        inner_l4_present;
  logic        inner_l4_truncated;
  logic [15:0] inner_l4_source_port;
  logic [15:0] inner_l4_destination_port;
  logic        parse_truncated;
  inner_l4_t   inner_l4;
  logic [1:0][15:0] inner_sum;
  flags_t      flags;
  logic [3:0]  first_length_7;
  outer_l2_t   outer_l2_7;
  outer_l3_t   outer_l3_7;
  outer_l4_t   outer_l4_7;
  inner_l2_t   inner_l2_7;
  inner_l3_t   inner_l3_7;
  inner_l4_t   inner_l4_7;
  flags_t      flags_7;

  assign limit_6 = ~limit_6_n;
  assign ends_6 = ~ends_6_n;
  assign inner_l4_bytes_6 = ~inner_l4_bytes_6_n;
  assign inner_l4_present = inner_tcp_6 | inner_udp_6;

  iprs_checksum_tree #(
    .WORDS (4),
    .PARTS (2)
  ) u_inner_checksum (
    .word (inner_checksum_part_6),
    .part (inner_sum)
  );

  assign inner_l4_room = limit_6 - inner_l4_offset_6;

  iprs_dec_l4 #(
    .OUTER (1'b0)
  ) u_inner_l4 (
    .header           ({8'h0, inner_l4_bytes_6[39:32], 64'h0, inner_l4_bytes_6[31:0]}),
    .room             (inner_l4_room),
    .tcp              (inner_tcp_6),
    .vxlan_port       (16'h0),
    .geneve_port      (16'h0),
    .vxlan_enable     (1'b0),
    .geneve_enable    (1'b0),
    .truncated        (inner_l4_truncated),
    .source_port      (inner_l4_source_port),
    .destination_port (inner_l4_destination_port),
    .flags            (),
    .next_vxlan       (),
    .next_geneve      ()
  );

  always_comb begin
    inner_l4 = '0;
    if (inner_l4_present) begin
      inner_l4.l4_type = {inner_udp_6, inner_tcp_6};
      inner_l4.l4_offset = inner_l4_offset_6;
      inner_l4.source_port = inner_l4_source_port;
      inner_l4.destination_port = inner_l4_destination_port;
    end
  end

  assign parse_truncated = truncated_6 | inner_l4_present & inner_l4_truncated;
  assign flags.truncated_end = parse_truncated & ends_6;
  assign flags.truncated_depth = parse_truncated & ~ends_6;
  assign flags.unsupported = unsupported_6;
  assign flags.outer_checksum = ~outer_checksum_6_n;
  assign flags.inner_checksum = inner_check_6 & ~(inner_sum[0] == ~inner_sum[1] | &inner_sum[0] & &inner_sum[1]);
  assign flags.fragment = fragment_6;

  always_ff @(posedge stage_clk[7]) begin
    outer_l2_7 <= ~outer_l2_6_n;
    outer_l3_7 <= ~outer_l3_6_n;
    outer_l4_7 <= ~outer_l4_6_n;
    first_length_7 <= ~first_length_6_n;
    inner_l2_7 <= ~inner_l2_6_n;
    inner_l3_7 <= ~inner_l3_6_n;
    inner_l4_7 <= inner_l4;
    flags_7 <= flags;
  end

  // edge 8: extension header offsets, output registers
  logic [7:0]  first_offset;
  logic [7:0]  second_offset;
  logic [7:0]  first_offset_8_n;
  logic [7:0]  second_offset_8_n;
  outer_l2_t   outer_l2_8_n;
  outer_l3_t   outer_l3_8_n;
  outer_l4_t   outer_l4_8_n;
  inner_l2_t   inner_l2_8_n;
  inner_l3_t   inner_l3_8_n;
  inner_l4_t   inner_l4_8_n;
  flags_t      flags_8_n;

  assign first_offset = outer_l3_7.extension_count != 2'd0 ? outer_l2_7.l3_offset + 8'd40 : 8'd0;
  assign second_offset = outer_l3_7.extension_count == 2'd2 ? outer_l2_7.l3_offset + 8'd40 + {1'b0, first_length_7, 3'b000} : 8'd0;

  always_ff @(posedge stage_clk[8]) begin
    outer_l2_8_n <= ~outer_l2_7;
    outer_l3_8_n <= ~outer_l3_7;
    outer_l4_8_n <= ~outer_l4_7;
    inner_l2_8_n <= ~inner_l2_7;
    inner_l3_8_n <= ~inner_l3_7;
    inner_l4_8_n <= ~inner_l4_7;
    flags_8_n <= ~flags_7;
    first_offset_8_n <= ~first_offset;
    second_offset_8_n <= ~second_offset;
  end

  outer_l2_t   outer_l2_8;
  outer_l3_t   outer_l3_8;
  outer_l4_t   outer_l4_8;
  inner_l2_t   inner_l2_8;
  inner_l3_t   inner_l3_8;
  inner_l4_t   inner_l4_8;
  flags_t      flags_8;

  assign outer_l2_8 = ~outer_l2_8_n;
  assign outer_l3_8 = ~outer_l3_8_n;
  assign outer_l4_8 = ~outer_l4_8_n;
  assign inner_l2_8 = ~inner_l2_8_n;
  assign inner_l3_8 = ~inner_l3_8_n;
  assign inner_l4_8 = ~inner_l4_8_n;
  assign flags_8 = ~flags_8_n;

  // header vector
  always_comb begin
    out_fields = '0;
    out_fields[7] = flags_8.truncated_end;
    out_fields[8] = flags_8.truncated_depth;
    out_fields[9] = flags_8.unsupported;
    out_fields[10] = flags_8.outer_checksum;
    out_fields[11] = flags_8.inner_checksum;
    out_fields[12] = flags_8.fragment;
    out_fields[17:16] = outer_l2_8.tag_count;
    out_fields[20:18] = outer_l2_8.label_count;
    out_fields[22:21] = outer_l2_8.l3_type;
    out_fields[24:23] = outer_l3_8.extension_count;
    out_fields[26:25] = outer_l4_8.l4_type;
    out_fields[28:27] = outer_l4_8.tunnel_type;
    out_fields[29] = inner_l2_8.present;
    out_fields[31:30] = inner_l3_8.l3_type;
    out_fields[33:32] = inner_l4_8.l4_type;
    out_fields[47:40] = outer_l2_8.l3_offset;
    out_fields[55:48] = ~first_offset_8_n;
    out_fields[63:56] = ~second_offset_8_n;
    out_fields[71:64] = outer_l4_8.l4_offset;
    out_fields[79:72] = outer_l4_8.tunnel_offset;
    out_fields[87:80] = inner_l2_8.offset;
    out_fields[95:88] = inner_l3_8.l3_offset;
    out_fields[103:96] = inner_l4_8.l4_offset;
    out_fields[151:104] = outer_l2_8.destination;
    out_fields[199:152] = outer_l2_8.source;
    out_fields[215:200] = outer_l2_8.ethertype;
    out_fields[231:216] = outer_l2_8.tci0;
    out_fields[247:232] = outer_l2_8.tci1;
    out_fields[327:248] = outer_l2_8.labels;
    out_fields[455:328] = outer_l3_8.source;
    out_fields[583:456] = outer_l3_8.destination;
    out_fields[591:584] = outer_l3_8.protocol;
    out_fields[599:592] = outer_l3_8.tos;
    out_fields[607:600] = outer_l3_8.ttl;
    out_fields[623:608] = outer_l4_8.source_port;
    out_fields[639:624] = outer_l4_8.destination_port;
    out_fields[647:640] = outer_l4_8.tcp_flags;
    out_fields[679:648] = outer_l4_8.tunnel_identifier;
    out_fields[727:680] = inner_l2_8.destination;
    out_fields[855:728] = inner_l3_8.source;
    out_fields[983:856] = inner_l3_8.destination;
    out_fields[991:984] = inner_l3_8.protocol;
    out_fields[1007:992] = inner_l4_8.source_port;
    out_fields[1023:1008] = inner_l4_8.destination_port;
  end

endmodule
