package iprs_packet_pkg;

  typedef byte unsigned byte_queue_t[$];

  // header vector fields
  typedef enum int {
    SOURCE_PORT, CONFIG_REPLY, CONFIG_REJECTED, TRUNCATED_END, TRUNCATED_DEPTH, UNSUPPORTED,
    OUTER_CHECKSUM_BAD, INNER_CHECKSUM_BAD, FRAGMENT, ZERO_LOW, VLAN_COUNT, MPLS_COUNT, L3_TYPE,
    EXTENSION_COUNT, L4_TYPE, TUNNEL_TYPE, INNER_ETHERNET, INNER_L3_TYPE, INNER_L4_TYPE, ZERO_HIGH,
    L3_OFFSET, EXTENSION0_OFFSET, EXTENSION1_OFFSET, L4_OFFSET, TUNNEL_OFFSET, INNER_ETHERNET_OFFSET,
    INNER_L3_OFFSET, INNER_L4_OFFSET, DESTINATION_MAC, SOURCE_MAC, ETHERTYPE, TCI0, TCI1, LABEL0,
    LABEL1, LABEL2, LABEL3, L3_SOURCE, L3_DESTINATION, IP_PROTOCOL, TOS, TTL, L4_SOURCE_PORT,
    L4_DESTINATION_PORT, TCP_FLAGS, TUNNEL_ID, INNER_DESTINATION_MAC, INNER_L3_SOURCE,
    INNER_L3_DESTINATION, INNER_PROTOCOL, INNER_L4_SOURCE_PORT, INNER_L4_DESTINATION_PORT,
    READ_DATA, REPLY_ADDRESS, REPLY_OPERATION
  } field_t;

  localparam int FIELD_COUNT = 55;
  localparam int DATA_FIELD_COUNT = 52;

  function automatic int field_lsb(field_t field);
    case (field)
      SOURCE_PORT: return 0;
      CONFIG_REPLY: return 5;
      CONFIG_REJECTED: return 6;
      TRUNCATED_END: return 7;
      TRUNCATED_DEPTH: return 8;
      UNSUPPORTED: return 9;
      OUTER_CHECKSUM_BAD: return 10;
      INNER_CHECKSUM_BAD: return 11;
      FRAGMENT: return 12;
      ZERO_LOW: return 13;
      VLAN_COUNT: return 16;
      MPLS_COUNT: return 18;
      L3_TYPE: return 21;
      EXTENSION_COUNT: return 23;
      L4_TYPE: return 25;
      TUNNEL_TYPE: return 27;
      INNER_ETHERNET: return 29;
      INNER_L3_TYPE: return 30;
      INNER_L4_TYPE: return 32;
      ZERO_HIGH: return 34;
      L3_OFFSET: return 40;
      EXTENSION0_OFFSET: return 48;
      EXTENSION1_OFFSET: return 56;
      L4_OFFSET: return 64;
      TUNNEL_OFFSET: return 72;
      INNER_ETHERNET_OFFSET: return 80;
      INNER_L3_OFFSET: return 88;
      INNER_L4_OFFSET: return 96;
      DESTINATION_MAC: return 104;
      SOURCE_MAC: return 152;
      ETHERTYPE: return 200;
      TCI0: return 216;
      TCI1: return 232;
      LABEL0: return 248;
      LABEL1: return 268;
      LABEL2: return 288;
      LABEL3: return 308;
      L3_SOURCE: return 328;
      L3_DESTINATION: return 456;
      IP_PROTOCOL: return 584;
      TOS: return 592;
      TTL: return 600;
      L4_SOURCE_PORT: return 608;
      L4_DESTINATION_PORT: return 624;
      TCP_FLAGS: return 640;
      TUNNEL_ID: return 648;
      INNER_DESTINATION_MAC: return 680;
      INNER_L3_SOURCE: return 728;
      INNER_L3_DESTINATION: return 856;
      INNER_PROTOCOL: return 984;
      INNER_L4_SOURCE_PORT: return 992;
      INNER_L4_DESTINATION_PORT: return 1008;
      READ_DATA: return 104;
      REPLY_ADDRESS: return 136;
      REPLY_OPERATION: return 144;
      default: return 0;
    endcase
  endfunction

  function automatic int field_width(field_t field);
    case (field)
      SOURCE_PORT: return 5;
      ZERO_LOW: return 3;
      VLAN_COUNT: return 2;
      MPLS_COUNT: return 3;
      L3_TYPE: return 2;
      EXTENSION_COUNT: return 2;
      L4_TYPE: return 2;
      TUNNEL_TYPE: return 2;
      INNER_L3_TYPE: return 2;
      INNER_L4_TYPE: return 2;
      ZERO_HIGH: return 6;
      L3_OFFSET, EXTENSION0_OFFSET, EXTENSION1_OFFSET, L4_OFFSET, TUNNEL_OFFSET: return 8;
      INNER_ETHERNET_OFFSET, INNER_L3_OFFSET, INNER_L4_OFFSET: return 8;
      DESTINATION_MAC, SOURCE_MAC, INNER_DESTINATION_MAC: return 48;
      ETHERTYPE, TCI0, TCI1: return 16;
      LABEL0, LABEL1, LABEL2, LABEL3: return 20;
      L3_SOURCE, L3_DESTINATION, INNER_L3_SOURCE, INNER_L3_DESTINATION: return 128;
      IP_PROTOCOL, TOS, TTL, TCP_FLAGS, INNER_PROTOCOL: return 8;
      L4_SOURCE_PORT, L4_DESTINATION_PORT, INNER_L4_SOURCE_PORT, INNER_L4_DESTINATION_PORT: return 16;
      TUNNEL_ID, READ_DATA: return 32;
      REPLY_ADDRESS, REPLY_OPERATION: return 8;
      default: return 1;
    endcase
  endfunction

  function automatic logic [127:0] field_value(logic [1023:0] vector, field_t field);
    logic [127:0] value;
    value = '0;
    for (int i = 0; i < field_width(field); i++) begin
      value[i] = vector[field_lsb(field) + i];
    end
    return value;
  endfunction

  // expected header vector, built field by field
  class header_vector;
    logic [1023:0] bits;
    string name;

    function new(logic [4:0] source_port = 0);
      bits = '0;
      bits[4:0] = source_port;
      name = "";
    endfunction

    function void set(field_t field, logic [127:0] value);
      int lsb;
      lsb = field_lsb(field);
      for (int i = 0; i < field_width(field); i++) begin
        bits[lsb + i] = value[i];
      end
    endfunction

    function void expect_ethernet(logic [47:0] destination, logic [47:0] source, logic [15:0] ethertype);
      set(DESTINATION_MAC, destination);
      set(SOURCE_MAC, source);
      set(ETHERTYPE, ethertype);
    endfunction

    function void expect_ipv4(int offset, logic [31:0] source, logic [31:0] destination, logic [7:0] protocol,
                              logic [7:0] tos, logic [7:0] ttl);
      set(L3_TYPE, 1);
      set(L3_OFFSET, offset);
      set(L3_SOURCE, source);
      set(L3_DESTINATION, destination);
      set(IP_PROTOCOL, protocol);
      set(TOS, tos);
      set(TTL, ttl);
    endfunction

    function void expect_ipv6(int offset, logic [127:0] source, logic [127:0] destination,
                              logic [7:0] next_header, logic [7:0] traffic_class, logic [7:0] hop_limit);
      set(L3_TYPE, 2);
      set(L3_OFFSET, offset);
      set(L3_SOURCE, source);
      set(L3_DESTINATION, destination);
      set(IP_PROTOCOL, next_header);
      set(TOS, traffic_class);
      set(TTL, hop_limit);
    endfunction

    function void expect_tcp(int offset, logic [15:0] source, logic [15:0] destination, logic [7:0] flags);
      set(L4_TYPE, 1);
      set(L4_OFFSET, offset);
      set(L4_SOURCE_PORT, source);
      set(L4_DESTINATION_PORT, destination);
      set(TCP_FLAGS, flags);
    endfunction

    function void expect_udp(int offset, logic [15:0] source, logic [15:0] destination);
      set(L4_TYPE, 2);
      set(L4_OFFSET, offset);
      set(L4_SOURCE_PORT, source);
      set(L4_DESTINATION_PORT, destination);
    endfunction

    function void expect_tunnel(int kind, int offset, logic [31:0] identifier);
      set(TUNNEL_TYPE, kind);
      set(TUNNEL_OFFSET, offset);
      set(TUNNEL_ID, identifier);
    endfunction

    function void expect_inner_ethernet(int offset, logic [47:0] destination);
      set(INNER_ETHERNET, 1);
      set(INNER_ETHERNET_OFFSET, offset);
      set(INNER_DESTINATION_MAC, destination);
    endfunction

    function void expect_inner_l3(int kind, int offset, logic [127:0] source, logic [127:0] destination,
                                  logic [7:0] protocol);
      set(INNER_L3_TYPE, kind);
      set(INNER_L3_OFFSET, offset);
      set(INNER_L3_SOURCE, source);
      set(INNER_L3_DESTINATION, destination);
      set(INNER_PROTOCOL, protocol);
    endfunction

    function void expect_inner_l4(int kind, int offset, logic [15:0] source, logic [15:0] destination);
      set(INNER_L4_TYPE, kind);
      set(INNER_L4_OFFSET, offset);
      set(INNER_L4_SOURCE_PORT, source);
      set(INNER_L4_DESTINATION_PORT, destination);
    endfunction

    static function header_vector reply(bit rejected, logic [31:0] read_data, logic [7:0] address,
                                        logic [7:0] operation);
      header_vector vector;
      vector = new(31);
      vector.set(CONFIG_REPLY, 1);
      vector.set(CONFIG_REJECTED, rejected);
      vector.set(READ_DATA, read_data);
      vector.set(REPLY_ADDRESS, address);
      vector.set(REPLY_OPERATION, operation);
      return vector;
    endfunction
  endclass

  // random numbers, independent of the simulator's generator
  int unsigned random_state;

  function automatic void random_seed(int unsigned seed);
    random_state = seed * 32'h9e37_79b9 + 32'h7f4a_7c15;
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit random_chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic logic [47:0] random48();
    return {random32(), 16'(random32())};
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  function automatic logic [15:0] random_tunnel_protocol();
    case (random_range(0, 9))
      0, 1, 2: return 16'h6558;
      3, 4, 5: return 16'h0800;
      6, 7, 8: return 16'h86dd;
      default: return 16'(random32());
    endcase
  endfunction

  function automatic logic [7:0] random_l4_protocol(bit outer);
    case (random_range(0, 9))
      0, 1, 2, 3: return 8'd6;
      4, 5, 6, 7: return 8'd17;
      8: return outer ? 8'd47 : 8'd17;
      default: return 8'(random32());
    endcase
  endfunction

  // packet bytes, headers appended in network order
  class packet;
    byte_queue_t bytes;

    function new();
      bytes = {};
    endfunction

    function void put8(logic [7:0] value);
      bytes.push_back(value);
    endfunction

    function void put16(logic [15:0] value);
      bytes.push_back(value[15:8]);
      bytes.push_back(value[7:0]);
    endfunction

    function void put32(logic [31:0] value);
      for (int i = 3; i >= 0; i--) begin
        bytes.push_back(value[8 * i +: 8]);
      end
    endfunction

    function void put48(logic [47:0] value);
      for (int i = 5; i >= 0; i--) begin
        bytes.push_back(value[8 * i +: 8]);
      end
    endfunction

    function void put128(logic [127:0] value);
      for (int i = 15; i >= 0; i--) begin
        bytes.push_back(value[8 * i +: 8]);
      end
    endfunction

    function void add_macs(logic [47:0] destination, logic [47:0] source);
      put48(destination);
      put48(source);
    endfunction

    function void add_tag(logic [15:0] tpid, logic [15:0] tci);
      put16(tpid);
      put16(tci);
    endfunction

    function void add_label(logic [19:0] label, bit bottom);
      put32({label, 3'd0, bottom, 8'd64});
    endfunction

    // ihl below 0 means 5 plus the option words; varied fills length, identification and options at random
    function void add_ipv4(logic [7:0] tos, logic [7:0] ttl, logic [7:0] protocol, logic [31:0] source,
                           logic [31:0] destination, int option_words = 0, logic [12:0] fragment_offset = 0,
                           bit more_fragments = 0, bit bad_checksum = 0, int ihl = -1, bit varied = 0);
      int first;
      int length;
      logic [15:0] checksum;
      if (ihl < 0) begin
        ihl = 5 + option_words;
      end
      length = 4 * ((ihl < 5) ? 5 : ihl);
      first = bytes.size();
      put8({4'd4, 4'(ihl)});
      put8(tos);
      put16(varied ? 16'(random32()) : 16'd46);
      put16(varied ? 16'(random32()) : 16'h1c46);
      put16({1'b0, 1'b0, more_fragments, fragment_offset});
      put8(ttl);
      put8(protocol);
      put16(16'd0);
      put32(source);
      put32(destination);
      while (bytes.size() < first + length) begin
        put8(varied ? 8'(random32()) : 8'h01);
      end
      checksum = ~word_sum(first, length);
      if (bad_checksum) begin
        checksum = checksum ^ 16'h0101;
      end
      bytes[first + 10] = checksum[15:8];
      bytes[first + 11] = checksum[7:0];
    endfunction

    function void add_ipv6(logic [7:0] traffic_class, logic [7:0] next_header, logic [7:0] hop_limit,
                           logic [127:0] source, logic [127:0] destination);
      put32({4'd6, traffic_class, 20'h5a5c3});
      put16(16'd64);
      put8(next_header);
      put8(hop_limit);
      put128(source);
      put128(destination);
    endfunction

    // hop-by-hop, routing or destination options: 8 x (length_units + 1) bytes
    function void add_extension(logic [7:0] next_header, int length_units);
      put8(next_header);
      put8(8'(length_units));
      for (int i = 2; i < 8 * (length_units + 1); i++) begin
        put8(8'h00);
      end
    endfunction

    function void add_fragment(logic [7:0] next_header, logic [12:0] offset, bit more_fragments);
      put8(next_header);
      put8(8'h00);
      put16({offset, 2'b00, more_fragments});
      put32(32'h0bad_cafe);
    endfunction

    function void add_tcp(logic [15:0] source, logic [15:0] destination, logic [7:0] flags, int data_offset = 5);
      put16(source);
      put16(destination);
      put32(32'h1234_5678);
      put32(32'h9abc_def0);
      put8({4'(data_offset), 4'd0});
      put8(flags);
      put16(16'hfaf0);
      put16(16'h3c3c);
      put16(16'h0000);
      for (int i = 20; i < 4 * data_offset; i++) begin
        put8(8'h01);
      end
    endfunction

    function void add_udp(logic [15:0] source, logic [15:0] destination);
      put16(source);
      put16(destination);
      put16(16'd100);
      put16(16'h0000);
    endfunction

    function void add_vxlan(logic [23:0] vni);
      put32(32'h0800_0000);
      put32({vni, 8'h00});
    endfunction

    function void add_geneve(int option_words, logic [15:0] protocol, logic [23:0] vni);
      put8({2'b00, 6'(option_words)});
      put8(8'h00);
      put16(protocol);
      put32({vni, 8'h00});
      for (int i = 0; i < option_words; i++) begin
        put32(32'h0102_0300 | 32'(i));
      end
    endfunction

    function void add_gre(bit with_checksum, bit with_key, bit with_sequence, logic [15:0] protocol,
                          logic [31:0] key, logic [31:0] sequence_number);
      put8({with_checksum, 1'b0, with_key, with_sequence, 4'd0});
      put8(8'h00);
      put16(protocol);
      if (with_checksum) begin
        put32(32'hc5c5_0000);
      end
      if (with_key) begin
        put32(key);
      end
      if (with_sequence) begin
        put32(sequence_number);
      end
    endfunction

    function void add_operation(logic [7:0] operation, logic [7:0] address, logic [31:0] data);
      add_macs(48'h0200_0000_00ff, 48'h0200_0000_0001);
      put16(16'h88b5);
      put8(operation);
      put8(address);
      put32(data);
    endfunction

    // payload words carry the packet serial and their offset, so that bus words stay unique
    function void add_payload(int length, int serial);
      logic [31:0] stamp;
      while (bytes.size() < length) begin
        stamp = {16'(serial), 16'(bytes.size() / 4)};
        put8(stamp[8 * (3 - bytes.size() % 4) +: 8]);
      end
    endfunction

    function void set16(int position, logic [15:0] value);
      bytes[position] = value[15:8];
      bytes[position + 1] = value[7:0];
    endfunction

    // end-around-carry sum of the 16-bit words from first on
    function logic [15:0] word_sum(int first, int length);
      logic [31:0] sum;
      sum = 0;
      for (int i = 0; i < length; i += 2) begin
        sum = sum + {bytes[first + i], bytes[first + i + 1]};
      end
      while (sum[31:16] != 0) begin
        sum = sum[31:16] + sum[15:0];
      end
      return sum[15:0];
    endfunction

    function void cut(int length);
      while (bytes.size() > length) begin
        void'(bytes.pop_back());
      end
    endfunction

    // random protocol stacks from the parser's set, with some values outside it
    function void add_random_l4(logic [7:0] protocol, bit outer);
      logic [15:0] port;
      logic [15:0] inner;
      if (protocol == 6) begin
        add_tcp(16'(random32()), 16'(random32()), 8'(random32()), random_range(0, 15));
      end
      else if (protocol == 17) begin
        case (random_range(0, 5))
          0, 1: port = 16'd4789;
          2, 3: port = 16'd6081;
          default: port = 16'(random32());
        endcase
        add_udp(16'(random32()), port);
        if (outer && port == 16'd4789) begin
          add_vxlan(24'(random32()));
          add_random_inner(16'h6558);
        end
        else if (outer && port == 16'd6081) begin
          inner = random_tunnel_protocol();
          add_geneve(random_range(0, 4), inner, 24'(random32()));
          add_random_inner(inner);
        end
      end
      else if (protocol == 47 && outer) begin
        inner = random_tunnel_protocol();
        add_gre(random_chance(50), random_chance(50), random_chance(50), inner, random32(), random32());
        add_random_inner(inner);
      end
    endfunction

    function void add_random_inner(logic [15:0] protocol);
      logic [7:0] l4;
      if (protocol == 16'h6558) begin
        add_macs(random48(), random48());
        protocol = random_chance(50) ? 16'h0800 : (random_chance(90) ? 16'h86dd : 16'h8100);
        put16(protocol);
      end
      l4 = random_l4_protocol(0);
      if (protocol == 16'h0800) begin
        add_ipv4(8'(random32()), 8'(random32()), l4, random32(), random32(), random_range(0, 2),
                 random_chance(5) ? 13'(random32()) : 13'd0, random_chance(10), random_chance(5), -1, 1);
        add_random_l4(l4, 0);
      end
      else if (protocol == 16'h86dd) begin
        add_ipv6(8'(random32()), l4, 8'(random32()), random128(), random128());
        add_random_l4(l4, 0);
      end
    endfunction

    function void add_random_headers();
      logic [15:0] ethertype;
      logic [7:0] l4;
      logic [7:0] kinds [3];
      int tags;
      int labels;
      int extensions;
      add_macs(random48(), random48());
      tags = random_chance(40) ? random_range(1, 2) : 0;
      for (int tag = 0; tag < tags; tag++) begin
        add_tag(random_chance(50) ? 16'h8100 : 16'h88a8, 16'(random32()));
      end
      case (random_range(0, 19))
        0, 1, 2, 3, 4, 5, 6, 7, 8: ethertype = 16'h0800;
        9, 10, 11, 12, 13, 14: ethertype = 16'h86dd;
        15, 16: ethertype = 16'h8847;
        17: ethertype = 16'h8848;
        default: ethertype = 16'(random32());
      endcase
      put16(ethertype);
      if (ethertype == 16'h8847 || ethertype == 16'h8848) begin
        labels = random_range(1, 5);
        for (int i = 0; i < labels; i++) begin
          add_label(20'(random32()), i == labels - 1 && labels < 5);
        end
        ethertype = random_chance(50) ? 16'h0800 : 16'h86dd;
      end
      l4 = random_l4_protocol(1);
      if (ethertype == 16'h0800) begin
        add_ipv4(8'(random32()), 8'(random32()), l4, random32(), random32(), random_range(0, 10),
                 random_chance(5) ? 13'(random32()) : 13'd0, random_chance(10), random_chance(5), -1, 1);
        add_random_l4(l4, 1);
      end
      else if (ethertype == 16'h86dd) begin
        extensions = random_chance(60) ? 0 : random_range(1, 3);
        for (int i = 0; i < extensions; i++) begin
          case (random_range(0, 3))
            0: kinds[i] = 8'd0;
            1: kinds[i] = 8'd43;
            2: kinds[i] = 8'd60;
            default: kinds[i] = 8'd44;
          endcase
        end
        add_ipv6(8'(random32()), extensions > 0 ? kinds[0] : l4, 8'(random32()), random128(), random128());
        for (int i = 0; i < extensions; i++) begin
          if (kinds[i] == 8'd44) begin
            add_fragment((i + 1 < extensions) ? kinds[i + 1] : l4, random_chance(20) ? 13'(random32()) : 13'd0,
                         random_chance(50));
          end
          else begin
            add_extension((i + 1 < extensions) ? kinds[i + 1] : l4, random_range(0, 3));
          end
        end
        add_random_l4(l4, 1);
      end
    endfunction
  endclass

  // one cycle on the aggregator bus, with the expectation of each half's vector
  typedef struct {
    logic rst_n;
    logic valid;
    logic [1023:0] data;
    logic [15:0] sop;
    logic [15:0] eop;
    logic [47:0] eop_byte;
    logic [15:0] err;
    logic [9:0] src_port;
    int tag [2];
    string label;
  } bus_word_t;

  // packs packets into bus words, one start a half, packet words in consecutive cycles
  class bus_stream;
    bus_word_t words[$];
    bus_word_t current;
    bit building;
    int region;
    int word_serial;
    int packet_serial;

    function new();
      building = 0;
      region = 0;
      word_serial = 0;
      packet_serial = 0;
    endfunction

    function bus_word_t blank_word(logic rst_n, logic valid);
      bus_word_t word;
      word.rst_n = rst_n;
      word.valid = valid;
      word.sop = '0;
      word.eop = '0;
      word.eop_byte = '0;
      word.err = '0;
      word.src_port = '0;
      word.tag[0] = -1;
      word.tag[1] = -1;
      word.label = "";
      word_serial++;
      for (int i = 0; i < 32; i++) begin
        word.data[32 * i +: 32] = {8'hee, 16'(word_serial), 8'(i)};
      end
      return word;
    endfunction

    function void start_word();
      current = blank_word(1, 1);
      building = 1;
      region = 0;
    endfunction

    function void flush();
      if (building) begin
        words.push_back(current);
      end
      building = 0;
      region = 0;
    endfunction

    function void idle(int cycles);
      flush();
      for (int i = 0; i < cycles; i++) begin
        words.push_back(blank_word(1, 0));
      end
    endfunction

    // valid words with starts lie on the bus while rst_n is low; none may be accepted
    function bus_word_t reset_word(logic valid, string label = "");
      bus_word_t word;
      word = blank_word(0, valid);
      word.sop = 16'h0101;
      word.eop = 16'h8080;
      word.label = label;
      return word;
    endfunction

    // busy: a valid word in every reset cycle, as under full traffic
    function void reset(int cycles, bit busy = 0, string label = "");
      flush();
      for (int i = 0; i < cycles; i++) begin
        words.push_back(reset_word(busy || i % 2 == 1, label));
      end
    endfunction

    function void raw(bus_word_t word);
      flush();
      words.push_back(word);
    endfunction

    // the next start goes to this half of a word, leaving the rest of the current word empty
    function void align(int half);
      if (!building) begin
        start_word();
      end
      if (region > 8 * half) begin
        flush();
        start_word();
      end
      region = 8 * half;
    endfunction

    function int next_serial();
      packet_serial++;
      return packet_serial;
    endfunction

    function void packet(byte_queue_t bytes, logic [4:0] source_port, bit error = 0, int tag = -1,
                         int start_region = -1);
      int half;
      int position;
      if (!building || region >= 16) begin
        flush();
        start_word();
      end
      if (start_region >= 0) begin
        if (start_region < region) begin
          flush();
          start_word();
        end
        region = start_region;
      end
      half = region / 8;
      if (current.sop[8 * half +: 8] != 0 && start_region < 0) begin
        region = 8 * (half + 1);
        if (region >= 16) begin
          flush();
          start_word();
        end
        half = region / 8;
      end
      if (current.sop[8 * half +: 8] == 0) begin
        current.src_port[5 * half +: 5] = source_port;
        current.tag[half] = tag;
      end
      current.sop[region] = 1'b1;
      position = 8 * region;
      foreach (bytes[i]) begin
        if (position == 128) begin
          flush();
          start_word();
          position = 0;
        end
        current.data[8 * position +: 8] = bytes[i];
        position++;
      end
      position--;
      current.eop[position / 8] = 1'b1;
      current.eop_byte[3 * (position / 8) +: 3] = 3'(position % 8);
      current.err[position / 8] = error;
      region = position / 8 + 1;
    endfunction
  endclass

endpackage
