package iprs_model_pkg;

  typedef struct packed {
    logic          valid;
    logic [1023:0] data;
    logic [15:0]   sop;
    logic [15:0]   eop;
    logic [47:0]   eop_byte;
    logic [15:0]   err;
    logic          hv0_valid;
    logic [1023:0] hv0_data;
    logic          hv1_valid;
    logic [1023:0] hv1_data;
  } iprs_out_t;

  typedef struct {
    logic [15:0] tpid0, tpid1, vxlan_port, geneve_port;
    logic [8:0]  profile [32];
  } iprs_config_t;

  // header vector, most significant field first
  typedef struct packed {
    logic [15:0]  inner_l4_destination;
    logic [15:0]  inner_l4_source;
    logic [7:0]   inner_protocol;
    logic [127:0] inner_l3_destination;
    logic [127:0] inner_l3_source;
    logic [47:0]  inner_destination_mac;
    logic [31:0]  tunnel_identifier;
    logic [7:0]   tcp_flags;
    logic [15:0]  l4_destination;
    logic [15:0]  l4_source;
    logic [7:0]   ttl;
    logic [7:0]   tos;
    logic [7:0]   protocol;
    logic [127:0] l3_destination;
    logic [127:0] l3_source;
    logic [79:0]  mpls_labels;
    logic [15:0]  second_tci;
    logic [15:0]  first_tci;
    logic [15:0]  ether_type;
    logic [47:0]  source_mac;
    logic [47:0]  destination_mac;
    logic [7:0]   inner_l4_offset;
    logic [7:0]   inner_l3_offset;
    logic [7:0]   inner_ethernet_offset;
    logic [7:0]   tunnel_offset;
    logic [7:0]   l4_offset;
    logic [7:0]   second_extension_offset;
    logic [7:0]   first_extension_offset;
    logic [7:0]   l3_offset;
    logic [5:0]   unused_high;
    logic [1:0]   inner_l4_type;
    logic [1:0]   inner_l3_type;
    logic         inner_ethernet;
    logic [1:0]   tunnel_type;
    logic [1:0]   l4_type;
    logic [1:0]   extension_count;
    logic [1:0]   l3_type;
    logic [2:0]   mpls_count;
    logic [1:0]   vlan_count;
    logic [2:0]   unused_low;
    logic         non_first_fragment;
    logic         inner_checksum_bad;
    logic         outer_checksum_bad;
    logic         unsupported;
    logic         truncated_at_depth;
    logic         truncated_at_end;
    logic         config_rejected;
    logic         config_reply;
    logic [4:0]   source_port;
  } iprs_vector_t;

  // a word as the ingress passes it on
  typedef struct packed {
    logic          valid;
    logic [1023:0] data;
    logic [15:0]   sop;
    logic [15:0]   eop;
    logic [47:0]   eop_byte;
    logic [15:0]   err;
    logic [9:0]    src_port;
  } iprs_word_t;

  typedef enum int {
    header_ethernet,
    header_mpls,
    header_ipv4,
    header_ipv6,
    header_extension,
    header_tcp,
    header_udp,
    header_vxlan,
    header_geneve,
    header_gre,
    header_inner_ethernet,
    header_inner_ipv4,
    header_inner_ipv6,
    header_inner_tcp,
    header_inner_udp,
    header_truncated,
    header_unsupported,
    header_none
  } iprs_header_t;

  localparam int PROFILE_VLAN = 0;
  localparam int PROFILE_MPLS = 1;
  localparam int PROFILE_IPV4 = 2;
  localparam int PROFILE_IPV6 = 3;
  localparam int PROFILE_EXTENSION = 4;
  localparam int PROFILE_L4 = 5;
  localparam int PROFILE_VXLAN = 6;
  localparam int PROFILE_GENEVE = 7;
  localparam int PROFILE_GRE = 8;

  localparam logic [4:0] CONFIG_PORT = 5'd31;

  function automatic iprs_config_t iprs_reset_config();
    iprs_config_t registers;
    registers.tpid0 = 16'h88A8;
    registers.tpid1 = 16'h8100;
    registers.vxlan_port = 16'd4789;
    registers.geneve_port = 16'd6081;
    for (int port = 0; port < 32; port++)
      registers.profile[port] = 9'h1FF;
    return registers;
  endfunction

  function automatic bit iprs_register_in_map(input logic [7:0] address);
    return address <= 8'h03 || (address >= 8'h20 && address <= 8'h3F);
  endfunction

  function automatic logic [31:0] iprs_read_register(input iprs_config_t registers, input logic [7:0] address);
    case (address)
      8'h00: return {16'h0, registers.tpid0};
      8'h01: return {16'h0, registers.tpid1};
      8'h02: return {16'h0, registers.vxlan_port};
      8'h03: return {16'h0, registers.geneve_port};
      default: return {23'h0, registers.profile[address[4:0]]};
    endcase
  endfunction

  // count bytes from first as one number, first byte most significant
  function automatic logic [127:0] network_value(input byte unsigned packet [256], input int first,
                                                 input int count);
    logic [127:0] value;
    value = '0;
    for (int i = 0; i < count; i++)
      value = {value[119:0], packet[first + i]};
    return value;
  endfunction

  // end-around-carry sum of the 16-bit words
  function automatic logic [15:0] ones_complement_sum(input byte unsigned packet [256], input int first,
                                                      input int length);
    int unsigned sum;
    sum = 0;
    for (int i = 0; i < length; i += 2) begin
      sum += 32'({packet[first + i], packet[first + i + 1]});
      sum = (sum & 32'hFFFF) + (sum >> 16);
    end
    return sum[15:0];
  endfunction

  function automatic bit is_tpid(input logic [15:0] value, input iprs_config_t cfg);
    return value == cfg.tpid0 || value == cfg.tpid1;
  endfunction

  function automatic bit is_extension_header(input logic [7:0] value);
    return value == 8'd0 || value == 8'd43 || value == 8'd44 || value == 8'd60;
  endfunction

  // next header after an IP header or the last extension header, other than an extension header
  function automatic iprs_header_t ip_next_header(input logic [7:0] value, input bit inner, input logic [8:0] profile);
    if (value == 8'd6 && profile[PROFILE_L4])
      return inner ? header_inner_tcp : header_tcp;
    if (value == 8'd17 && profile[PROFILE_L4])
      return inner ? header_inner_udp : header_udp;
    if (value == 8'd47 && !inner && profile[PROFILE_GRE])
      return header_gre;
    return header_unsupported;
  endfunction

  // next header after GENEVE and GRE
  function automatic iprs_header_t tunnel_next_header(input logic [15:0] value, input logic [8:0] profile);
    if (value == 16'h6558)
      return header_inner_ethernet;
    if (value == 16'h0800 && profile[PROFILE_IPV4])
      return header_inner_ipv4;
    if (value == 16'h86DD && profile[PROFILE_IPV6])
      return header_inner_ipv6;
    return header_unsupported;
  endfunction

  function automatic logic [1023:0] iprs_parse(input byte unsigned window[], input int packet_length,
                                               input logic [4:0] src_port, input iprs_config_t cfg,
                                               input int parse_depth);
    byte unsigned packet [256];
    iprs_vector_t vector;
    logic [8:0] profile;
    iprs_header_t header;
    bit at_end;
    bit inner;
    bit fragment;
    int limit;
    int offset;
    int length;
    int tags;
    int labels;
    int extensions;
    logic [7:0] next_header;
    logic [7:0] extension_type;
    logic [15:0] ether_type;
    logic [15:0] destination_port;
    logic [31:0] entry;
    logic [7:0] flags;

    // parse limit and window bytes
    limit = parse_depth;
    if (packet_length >= 0 && packet_length < parse_depth)
      limit = packet_length;
    at_end = packet_length >= 0 && packet_length <= parse_depth;
    foreach (packet[i])
      packet[i] = (i < limit && i < window.size()) ? window[i] : 8'h00;

    vector = '0;
    vector.source_port = src_port;
    profile = cfg.profile[src_port];
    labels = 0;
    extensions = 0;
    next_header = 8'h00;
    header = header_ethernet;
    offset = 0;

    while (header != header_none) begin
      case (header)

        header_ethernet: begin
          tags = 0;
          if (profile[PROFILE_VLAN] && is_tpid(16'(network_value(packet, 12, 2)), cfg)) begin
            tags = 1;
            if (is_tpid(16'(network_value(packet, 16, 2)), cfg))
              tags = 2;
          end
          length = 14 + 4 * tags;
          vector.vlan_count = 2'(tags);
          if (offset + length > limit) begin
            header = header_truncated;
          end else begin
            vector.destination_mac = 48'(network_value(packet, 0, 6));
            vector.source_mac = 48'(network_value(packet, 6, 6));
            if (tags >= 1)
              vector.first_tci = 16'(network_value(packet, 14, 2));
            if (tags == 2)
              vector.second_tci = 16'(network_value(packet, 18, 2));
            ether_type = 16'(network_value(packet, 12 + 4 * tags, 2));
            vector.ether_type = ether_type;
            offset += length;
            if (tags == 2 && is_tpid(ether_type, cfg))
              header = header_unsupported;
            else if (ether_type == 16'h0800 && profile[PROFILE_IPV4])
              header = header_ipv4;
            else if (ether_type == 16'h86DD && profile[PROFILE_IPV6])
              header = header_ipv6;
            else if (ether_type inside {16'h8847, 16'h8848} && profile[PROFILE_MPLS])
              header = header_mpls;
            else
              header = header_unsupported;
          end
        end

        header_mpls: begin
          length = 4;
          vector.mpls_count = 3'(labels + 1);
          if (offset + length > limit) begin
            header = header_truncated;
          end else begin
            entry = 32'(network_value(packet, offset, 4));
            vector.mpls_labels[20 * labels +: 20] = entry[31:12];
            labels++;
            offset += length;
            if (!entry[8]) begin
              if (labels == 4)
                header = header_unsupported;
            end else if (limit - offset < 20) begin
              // the stack ends too close to the limit to name the next header
              vector.l3_offset = 8'(offset);
              header = header_truncated;
            end else if (packet[offset][7:4] == 4'd4 && profile[PROFILE_IPV4]) begin
              header = header_ipv4;
            end else if (packet[offset][7:4] == 4'd6 && profile[PROFILE_IPV6]) begin
              header = header_ipv6;
            end else begin
              header = header_unsupported;
            end
          end
        end

        header_ipv4, header_inner_ipv4: begin
          inner = header == header_inner_ipv4;
          length = 4 * (packet[offset][3:0] < 5 ? 5 : int'(packet[offset][3:0]));
          if (inner) begin
            vector.inner_l3_type = 2'd1;
            vector.inner_l3_offset = 8'(offset);
          end else begin
            vector.l3_type = 2'd1;
            vector.l3_offset = 8'(offset);
          end
          if (offset + length > limit) begin
            header = header_truncated;
          end else begin
            next_header = packet[offset + 9];
            fragment = (network_value(packet, offset + 6, 2) & 128'h1FFF) != 0;
            if (inner) begin
              vector.inner_l3_source = network_value(packet, offset + 12, 4);
              vector.inner_l3_destination = network_value(packet, offset + 16, 4);
              vector.inner_protocol = next_header;
              vector.inner_checksum_bad = ones_complement_sum(packet, offset, length) != 16'hFFFF;
            end else begin
              vector.l3_source = network_value(packet, offset + 12, 4);
              vector.l3_destination = network_value(packet, offset + 16, 4);
              vector.protocol = next_header;
              vector.tos = packet[offset + 1];
              vector.ttl = packet[offset + 8];
              vector.outer_checksum_bad = ones_complement_sum(packet, offset, length) != 16'hFFFF;
            end
            offset += length;
            if (fragment) begin
              vector.non_first_fragment = 1'b1;
              header = header_none;
            end else begin
              header = ip_next_header(next_header, inner, profile);
            end
          end
        end

        header_ipv6, header_inner_ipv6: begin
          inner = header == header_inner_ipv6;
          length = 40;
          if (inner) begin
            vector.inner_l3_type = 2'd2;
            vector.inner_l3_offset = 8'(offset);
          end else begin
            vector.l3_type = 2'd2;
            vector.l3_offset = 8'(offset);
          end
          if (offset + length > limit) begin
            header = header_truncated;
          end else begin
            next_header = packet[offset + 6];
            if (inner) begin
              vector.inner_l3_source = network_value(packet, offset + 8, 16);
              vector.inner_l3_destination = network_value(packet, offset + 24, 16);
              vector.inner_protocol = next_header;
            end else begin
              vector.l3_source = network_value(packet, offset + 8, 16);
              vector.l3_destination = network_value(packet, offset + 24, 16);
              vector.protocol = next_header;
              vector.tos = {packet[offset][3:0], packet[offset + 1][7:4]};
              vector.ttl = packet[offset + 7];
            end
            offset += length;
            if (!inner && is_extension_header(next_header))
              header = profile[PROFILE_EXTENSION] ? header_extension : header_unsupported;
            else
              header = ip_next_header(next_header, inner, profile);
          end
        end

        header_extension: begin
          extension_type = next_header;
          if (extension_type == 8'd44)
            length = 8;
          else
            length = 8 * (int'(packet[offset + 1]) + 1);
          extensions++;
          vector.extension_count = 2'(extensions);
          if (extensions == 1)
            vector.first_extension_offset = 8'(offset);
          else
            vector.second_extension_offset = 8'(offset);
          if (offset + length > limit) begin
            header = header_truncated;
          end else begin
            next_header = packet[offset];
            vector.protocol = next_header;
            fragment = extension_type == 8'd44 && (network_value(packet, offset + 2, 2) >> 3) != 0;
            offset += length;
            if (fragment) begin
              vector.non_first_fragment = 1'b1;
              header = header_none;
            end else if (is_extension_header(next_header)) begin
              header = profile[PROFILE_EXTENSION] && extensions < 2 ? header_extension : header_unsupported;
            end else begin
              header = ip_next_header(next_header, 1'b0, profile);
            end
          end
        end

        header_tcp, header_inner_tcp: begin
          inner = header == header_inner_tcp;
          length = 4 * (packet[offset + 12][7:4] < 5 ? 5 : int'(packet[offset + 12][7:4]));
          if (inner) begin
            vector.inner_l4_type = 2'd1;
            vector.inner_l4_offset = 8'(offset);
          end else begin
            vector.l4_type = 2'd1;
            vector.l4_offset = 8'(offset);
          end
          if (offset + length > limit) begin
            header = header_truncated;
          end else begin
            if (inner) begin
              vector.inner_l4_source = 16'(network_value(packet, offset, 2));
              vector.inner_l4_destination = 16'(network_value(packet, offset + 2, 2));
            end else begin
              vector.l4_source = 16'(network_value(packet, offset, 2));
              vector.l4_destination = 16'(network_value(packet, offset + 2, 2));
              vector.tcp_flags = packet[offset + 13];
            end
            header = header_none;
          end
        end

        header_udp, header_inner_udp: begin
          inner = header == header_inner_udp;
          length = 8;
          if (inner) begin
            vector.inner_l4_type = 2'd2;
            vector.inner_l4_offset = 8'(offset);
          end else begin
            vector.l4_type = 2'd2;
            vector.l4_offset = 8'(offset);
          end
          if (offset + length > limit) begin
            header = header_truncated;
          end else begin
            destination_port = 16'(network_value(packet, offset + 2, 2));
            if (inner) begin
              vector.inner_l4_source = 16'(network_value(packet, offset, 2));
              vector.inner_l4_destination = destination_port;
            end else begin
              vector.l4_source = 16'(network_value(packet, offset, 2));
              vector.l4_destination = destination_port;
            end
            offset += length;
            if (inner)
              header = header_none;
            else if (destination_port == cfg.vxlan_port && profile[PROFILE_VXLAN])
              header = header_vxlan;
            else if (destination_port == cfg.geneve_port && profile[PROFILE_GENEVE])
              header = header_geneve;
            else
              header = header_none;
          end
        end

        header_vxlan: begin
          length = 8;
          vector.tunnel_type = 2'd1;
          vector.tunnel_offset = 8'(offset);
          if (offset + length > limit) begin
            header = header_truncated;
          end else begin
            vector.tunnel_identifier = 32'(network_value(packet, offset + 4, 3));
            offset += length;
            header = header_inner_ethernet;
          end
        end

        header_geneve: begin
          length = 8 + 4 * packet[offset][5:0];
          vector.tunnel_type = 2'd2;
          vector.tunnel_offset = 8'(offset);
          if (offset + length > limit) begin
            header = header_truncated;
          end else begin
            vector.tunnel_identifier = 32'(network_value(packet, offset + 4, 3));
            ether_type = 16'(network_value(packet, offset + 2, 2));
            offset += length;
            header = tunnel_next_header(ether_type, profile);
          end
        end

        header_gre: begin
          flags = packet[offset];
          length = 4 + 4 * (int'(flags[7]) + int'(flags[5]) + int'(flags[4]));
          vector.tunnel_type = 2'd3;
          vector.tunnel_offset = 8'(offset);
          if (offset + length > limit) begin
            header = header_truncated;
          end else begin
            if (flags[5])
              vector.tunnel_identifier = 32'(network_value(packet, offset + 4 + 4 * int'(flags[7]), 4));
            ether_type = 16'(network_value(packet, offset + 2, 2));
            offset += length;
            header = tunnel_next_header(ether_type, profile);
          end
        end

        header_inner_ethernet: begin
          length = 14;
          vector.inner_ethernet = 1'b1;
          vector.inner_ethernet_offset = 8'(offset);
          if (offset + length > limit) begin
            header = header_truncated;
          end else begin
            vector.inner_destination_mac = 48'(network_value(packet, offset, 6));
            ether_type = 16'(network_value(packet, offset + 12, 2));
            offset += length;
            if (ether_type == 16'h0800 && profile[PROFILE_IPV4])
              header = header_inner_ipv4;
            else if (ether_type == 16'h86DD && profile[PROFILE_IPV6])
              header = header_inner_ipv6;
            else
              header = header_unsupported;
          end
        end

        header_truncated: begin
          if (at_end)
            vector.truncated_at_end = 1'b1;
          else
            vector.truncated_at_depth = 1'b1;
          header = header_none;
        end

        header_unsupported: begin
          vector.unsupported = 1'b1;
          header = header_none;
        end

        default: begin
          header = header_none;
        end

      endcase
    end
    return vector;
  endfunction

  // reply of a configuration packet; the write, if any, is returned for the caller to apply
  function automatic logic [1023:0] iprs_configure(input byte unsigned window[], input bit ended_clean,
                                                   input logic [4:0] src_port, input iprs_config_t cfg,
                                                   output bit write_enable, output logic [7:0] write_address,
                                                   output logic [31:0] write_data);
    iprs_vector_t reply;
    logic [7:0] operation;
    logic [7:0] address;
    logic [31:0] read_data;
    bit accepted;

    operation = window[14];
    address = window[15];
    accepted = ended_clean && operation inside {8'h01, 8'h02} && iprs_register_in_map(address);
    read_data = '0;
    if (accepted && operation == 8'h02)
      read_data = iprs_read_register(cfg, address);

    reply = '0;
    reply.source_port = src_port;
    reply.config_reply = 1'b1;
    reply.config_rejected = !accepted;
    reply.destination_mac = {operation, address, read_data};

    write_enable = accepted && operation == 8'h01;
    write_address = address;
    write_data = {window[16], window[17], window[18], window[19]};
    return reply;
  endfunction

  function automatic int lowest_marker(input logic [15:0] markers, input int first, input int last);
    for (int region = first; region <= last; region++)
      if (markers[region] === 1'b1)
        return region;
    return -1;
  endfunction

  class iprs_model;
    int parse_depth;
    iprs_config_t registers;
    bit discarding;
    bit packet_open;
    bit started;
    bit ready;
    iprs_word_t previous;
    iprs_out_t ready_out;
    logic [1023:0] held_data;
    logic [1023:0] held_vector [2];
    bit held_data_known;
    bit held_vector_known [2];
    bit ready_known [3];

    function new(int parse_depth = 112);
      this.parse_depth = parse_depth;
      registers = iprs_reset_config();
      // the model starts as the block does after a reset
      discarding = 1'b1;
      packet_open = 1'b0;
      started = 1'b0;
      ready = 1'b0;
      previous = '0;
      ready_out = '0;
      held_data = 'x;
      held_vector[0] = 'x;
      held_vector[1] = 'x;
      held_data_known = 1'b0;
      held_vector_known[0] = 1'b0;
      held_vector_known[1] = 1'b0;
      foreach (ready_known[i])
        ready_known[i] = 1'b0;
    endfunction

    function void step(input logic rst_n, input logic agg_valid, input logic [1023:0] agg_data,
                       input logic [15:0] agg_sop, input logic [15:0] agg_eop,
                       input logic [47:0] agg_eop_byte, input logic [15:0] agg_err,
                       input logic [9:0] agg_src_port);
      iprs_word_t word;
      word = ingress(rst_n, agg_valid, agg_data, agg_sop, agg_eop, agg_eop_byte, agg_err, agg_src_port);
      if (started) begin
        ready_out = complete(previous, word);
        ready = 1'b1;
      end
      if (rst_n !== 1'b1)
        registers = iprs_reset_config();
      previous = word;
      started = 1'b1;
    endfunction

    function bit expected(output iprs_out_t out);
      out = ready_out;
      return ready;
    endfunction

    // whether pd_data, hv0_data and hv1_data of the last expected() are known; a two-state simulator
    // cannot show the 'x that stands for held data before the first valid
    function void data_known(output bit pd_data, output bit hv0_data, output bit hv1_data);
      pd_data = ready_known[0];
      hv0_data = ready_known[1];
      hv1_data = ready_known[2];
    endfunction

    function iprs_config_t config_now();
      return registers;
    endfunction

    // the word passed on in this cycle, if any
    function iprs_word_t ingress(input logic rst_n, input logic agg_valid, input logic [1023:0] agg_data,
                                 input logic [15:0] agg_sop, input logic [15:0] agg_eop,
                                 input logic [47:0] agg_eop_byte, input logic [15:0] agg_err,
                                 input logic [9:0] agg_src_port);
      iprs_word_t word;
      int first_start;
      word = '0;

      // closing word for a packet left open by the reset
      if (rst_n !== 1'b1) begin
        if (packet_open) begin
          word.valid = 1'b1;
          word.eop[0] = 1'b1;
          word.err[0] = 1'b1;
        end
        packet_open = 1'b0;
        discarding = 1'b1;
        return word;
      end

      if (agg_valid !== 1'b1)
        return word;
      first_start = lowest_marker(agg_sop, 0, 15);
      if (discarding && first_start < 0)
        return word;

      word.valid = 1'b1;
      word.data = agg_data;
      word.sop = agg_sop;
      word.eop = agg_eop;
      word.eop_byte = agg_eop_byte;
      word.err = agg_err;
      word.src_port = agg_src_port;

      // first word after reset
      if (discarding) begin
        for (int region = 0; region < first_start; region++) begin
          word.eop[region] = 1'b0;
          word.eop_byte[3 * region +: 3] = 3'd0;
          word.err[region] = 1'b0;
        end
        discarding = 1'b0;
      end

      for (int region = 0; region < 16; region++) begin
        if (word.sop[region] === 1'b1)
          packet_open = 1'b1;
        if (word.eop[region] === 1'b1)
          packet_open = 1'b0;
      end
      return word;
    endfunction

    // outputs for a word, now that the word after it is known
    function iprs_out_t complete(input iprs_word_t word, input iprs_word_t next);
      iprs_out_t out;
      iprs_config_t snapshot;
      logic [1023:0] vector [2];
      bit write_enable [2];
      logic [7:0] write_address [2];
      logic [31:0] write_data [2];
      int start;

      snapshot = registers;
      out = '0;
      out.valid = word.valid;
      if (word.valid) begin
        out.data = word.data;
        out.sop = word.sop;
        out.eop = word.eop;
        out.eop_byte = word.eop_byte;
        out.err = word.err;
        held_data = word.data;
        held_data_known = 1'b1;
      end else begin
        out.data = held_data;
      end

      // one slice per half
      for (int half = 0; half < 2; half++) begin
        write_enable[half] = 1'b0;
        write_address[half] = '0;
        write_data[half] = '0;
        start = word.valid ? lowest_marker(word.sop, 8 * half, 8 * half + 7) : -1;
        if (start >= 0) begin
          held_vector[half] = slice(word, next, start, word.src_port[5 * half +: 5], snapshot,
                                    write_enable[half], write_address[half], write_data[half]);
          held_vector_known[half] = 1'b1;
        end
        vector[half] = held_vector[half];
      end
      out.hv0_valid = word.valid && lowest_marker(word.sop, 0, 7) >= 0;
      out.hv0_data = vector[0];
      out.hv1_valid = word.valid && lowest_marker(word.sop, 8, 15) >= 0;
      out.hv1_data = vector[1];
      ready_known[0] = held_data_known;
      ready_known[1] = held_vector_known[0];
      ready_known[2] = held_vector_known[1];

      // half 1 writes last, so it stands on a shared register
      for (int half = 0; half < 2; half++)
        if (write_enable[half])
          write_register(write_address[half], write_data[half]);
      return out;
    endfunction

    function logic [1023:0] slice(input iprs_word_t word, input iprs_word_t next, input int start,
                                  input logic [4:0] port, input iprs_config_t snapshot,
                                  output bit write_enable, output logic [7:0] write_address,
                                  output logic [31:0] write_data);
      byte unsigned window [];
      int length;
      int position;
      int end_region;
      bit end_error;
      bit ended;

      // packet length within the window
      ended = 1'b0;
      end_error = 1'b0;
      length = -1;
      end_region = lowest_marker(word.eop, start, 15);
      if (end_region >= 0) begin
        ended = 1'b1;
        end_error = word.err[end_region];
        length = 8 * end_region + int'(word.eop_byte[3 * end_region +: 3]) + 1 - 8 * start;
      end else if (next.valid) begin
        end_region = lowest_marker(next.eop, 0, 15);
        if (end_region >= 0) begin
          ended = 1'b1;
          end_error = next.err[end_region];
          length = 128 + 8 * end_region + int'(next.eop_byte[3 * end_region +: 3]) + 1 - 8 * start;
        end
      end else begin
        length = 128 - 8 * start;
      end

      // window from the start word and the next word
      window = new[parse_depth];
      foreach (window[i]) begin
        position = 8 * start + i;
        if (length >= 0 && i >= length)
          window[i] = 8'h00;
        else if (position < 128)
          window[i] = word.data[8 * position +: 8];
        else
          window[i] = next.data[8 * (position - 128) +: 8];
      end

      write_enable = 1'b0;
      write_address = '0;
      write_data = '0;
      if (port != CONFIG_PORT)
        return iprs_parse(window, length, port, snapshot, parse_depth);
      return iprs_configure(window, ended && !end_error, port, snapshot, write_enable, write_address, write_data);
    endfunction

    function void write_register(input logic [7:0] address, input logic [31:0] data);
      case (address)
        8'h00: registers.tpid0 = data[15:0];
        8'h01: registers.tpid1 = data[15:0];
        8'h02: registers.vxlan_port = data[15:0];
        8'h03: registers.geneve_port = data[15:0];
        default: registers.profile[address[4:0]] = data[8:0];
      endcase
    endfunction
  endclass

endpackage
