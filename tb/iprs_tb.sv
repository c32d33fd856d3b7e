module iprs_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import iprs_packet_pkg::*;

  // a word on the bus before edge n leaves at edge n + 10, 11 cycles port to port
  localparam int OUTPUT_DELAY = 10;
  localparam int PARSE_DEPTH = 96;
  localparam int RESET_CYCLES = 24;
  localparam int DRAIN_CYCLES = 40;
  localparam int DETAIL_LIMIT = 20;

  localparam logic [47:0] MAC_A = 48'h001b_213a_4c5e;
  localparam logic [47:0] MAC_B = 48'h0200_5e10_2030;
  localparam logic [47:0] MAC_C = 48'h0016_3e01_0203;
  localparam logic [47:0] MAC_D = 48'h0016_3e0a_0b0c;
  localparam logic [31:0] IPV4_A = 32'h0a00_0001;
  localparam logic [31:0] IPV4_B = 32'hc0a8_0102;
  localparam logic [31:0] IPV4_C = 32'hac10_0005;
  localparam logic [31:0] IPV4_D = 32'hac10_0009;
  localparam logic [127:0] IPV6_A = 128'h2001_0db8_0000_0000_0000_0000_0000_0001;
  localparam logic [127:0] IPV6_B = 128'hfe80_0000_0000_0000_0211_22ff_fe33_4455;
  localparam logic [127:0] IPV6_C = 128'h2001_0db8_00aa_00bb_0000_0000_0000_00c1;
  localparam logic [127:0] IPV6_D = 128'h2001_0db8_00aa_00bb_0000_0000_0000_00d2;

  // ports
  logic clk;
  logic rst_n;
  logic agg_valid;
  logic [1023:0] agg_data;
  logic [15:0] agg_sop;
  logic [15:0] agg_eop;
  logic [47:0] agg_eop_byte;
  logic [15:0] agg_err;
  logic [9:0] agg_src_port;
  logic hv0_valid;
  logic [1023:0] hv0_data;
  logic hv1_valid;
  logic [1023:0] hv1_data;
  logic pd_valid;
  logic [1023:0] pd_data;
  logic [15:0] pd_sop;
  logic [15:0] pd_eop;
  logic [47:0] pd_eop_byte;
  logic [15:0] pd_err;
  logic scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  iprs dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .agg_valid    (agg_valid),
    .agg_data     (agg_data),
    .agg_sop      (agg_sop),
    .agg_eop      (agg_eop),
    .agg_eop_byte (agg_eop_byte),
    .agg_err      (agg_err),
    .agg_src_port (agg_src_port),
    .hv0_valid    (hv0_valid),
    .hv0_data     (hv0_data),
    .hv1_valid    (hv1_valid),
    .hv1_data     (hv1_data),
    .pd_valid     (pd_valid),
    .pd_data      (pd_data),
    .pd_sop       (pd_sop),
    .pd_eop       (pd_eop),
    .pd_eop_byte  (pd_eop_byte),
    .pd_err       (pd_err),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run state
  real period_ns;
  string test_name;
  int seed;
  bus_stream stream;
  header_vector expectations [int];
  int tag_count;
  iprs_model_pkg::iprs_model model;
  iprs_model_pkg::iprs_out_t model_expected [int];
  int edge_count;
  int judge_from;
  int mismatches;
  bit model_valid_seen [3];
  bit held_mismatch [3];

  // what the bench itself expects at pd_* and hv*
  typedef struct {
    int edge_index;
    logic [1023:0] data;
    logic [15:0] sop;
    logic [15:0] eop;
    logic [47:0] eop_byte;
    logic [15:0] err;
  } pd_word_t;

  typedef struct {
    int tag;
    int half;
    int edge_index;
  } start_t;

  pd_word_t pd_pending[$];
  start_t start_pending[$];
  bit discarding;
  bit packet_open;
  int words_accepted;
  int words_discarded;
  int closing_words;
  int starts_accepted;
  int vectors_seen;
  int vectors_checked;
  int latency_max;
  bit pd_trace[$];
  int vector_trace[$];

  // words that a reset lets drain, each due at its own output cycle
  pd_word_t pd_pinned [int];
  string pinned_label [int];
  bit closing_due [int];
  int case_failures;

  // gap cases: a byte that only the late word holds, by packet tag
  logic [7:0] late_byte [int];

  // mismatch reporting
  function automatic void mismatch(string text);
    mismatches++;
    if (mismatches <= DETAIL_LIMIT) begin
      $display("MISMATCH cycle %0d: %s", edge_count, text);
    end
    else if (mismatches == DETAIL_LIMIT + 1) begin
      $display("MISMATCH further mismatches are counted, not shown");
    end
  endfunction

  // a directed case's own check, shown whatever the count
  function automatic void case_failure(string text);
    mismatches++;
    case_failures++;
    $display("FAIL cycle %0d: %s", edge_count, text);
  endfunction

  function automatic string differing_fields(logic [1023:0] expected, logic [1023:0] got);
    string names;
    field_t field;
    names = "";
    for (int i = 0; i < DATA_FIELD_COUNT; i++) begin
      field = field_t'(i);
      if (field_value(expected, field) !== field_value(got, field)) begin
        names = {names, (names == "") ? "" : ", ", field.name()};
      end
    end
    return names;
  endfunction

  function automatic void vector_fields(string output_name, logic [1023:0] expected, logic [1023:0] got);
    field_t field;
    logic [127:0] want;
    logic [127:0] have;
    bit reply;
    reply = expected[5] === 1'b1;
    for (int i = 0; i < FIELD_COUNT; i++) begin
      field = field_t'(i);
      if (reply ? (field_lsb(field) >= 104 && field_lsb(field) < 152 && i < DATA_FIELD_COUNT)
                : (i >= DATA_FIELD_COUNT)) begin
        continue;
      end
      want = field_value(expected, field);
      have = field_value(got, field);
      if (want !== have && mismatches <= DETAIL_LIMIT) begin
        $display("  %s field %s [%0d:%0d] expected %0h got %0h", output_name, field.name(),
                 field_lsb(field) + field_width(field) - 1, field_lsb(field), want, have);
      end
    end
  endfunction

  // the bits of an expectation that are known; others stand for held data before any valid
  function automatic logic [1023:0] known_bits(logic [1023:0] expected);
    logic [1023:0] known;
    if (!$isunknown(expected)) begin
      return '1;
    end
    for (int i = 0; i < 1024; i++) begin
      known[i] = (expected[i] === 1'b0) || (expected[i] === 1'b1);
    end
    return known;
  endfunction

  function automatic bit differs(logic [1023:0] expected, logic [1023:0] got);
    logic [1023:0] known;
    known = known_bits(expected);
    return ((expected ^ got) & known) !== '0;
  endfunction

  // comparison with the reference model
  function automatic void compare_model(int output_edge);
    iprs_model_pkg::iprs_out_t expected;
    bit check_data;
    if (!model_expected.exists(output_edge)) begin
      mismatch("the model gave no expectation for this cycle");
      return;
    end
    expected = model_expected[output_edge];
    model_expected.delete(output_edge);

    // delayed word
    if (pd_valid !== expected.valid) begin
      mismatch($sformatf("model: pd_valid expected %b got %b", expected.valid, pd_valid));
    end
    check_data = expected.valid === 1'b1 || model_valid_seen[0];
    if (expected.valid === 1'b1) begin
      model_valid_seen[0] = 1;
    end
    // a wrong word or vector that is then held is counted, not shown again
    if (check_data && differs(expected.data, pd_data)) begin
      if (!(held_mismatch[0] && expected.valid !== 1'b1)) begin
        mismatch($sformatf("model: pd_data expected %0h got %0h", expected.data, pd_data));
      end
      else begin
        mismatches++;
      end
      held_mismatch[0] = 1;
    end
    else begin
      held_mismatch[0] = 0;
    end
    if (pd_sop !== expected.sop) begin
      mismatch($sformatf("model: pd_sop expected %h got %h", expected.sop, pd_sop));
    end
    if (pd_eop !== expected.eop) begin
      mismatch($sformatf("model: pd_eop expected %h got %h", expected.eop, pd_eop));
    end
    if (pd_eop_byte !== expected.eop_byte) begin
      mismatch($sformatf("model: pd_eop_byte expected %h got %h", expected.eop_byte, pd_eop_byte));
    end
    if (pd_err !== expected.err) begin
      mismatch($sformatf("model: pd_err expected %h got %h", expected.err, pd_err));
    end

    // vectors
    if (hv0_valid !== expected.hv0_valid) begin
      mismatch($sformatf("model: hv0_valid expected %b got %b", expected.hv0_valid, hv0_valid));
    end
    check_data = expected.hv0_valid === 1'b1 || model_valid_seen[1];
    if (expected.hv0_valid === 1'b1) begin
      model_valid_seen[1] = 1;
    end
    if (check_data && differs(expected.hv0_data, hv0_data)) begin
      if (!(held_mismatch[1] && expected.hv0_valid !== 1'b1)) begin
        mismatch($sformatf("model: hv0_data (valid %b)", hv0_valid));
        vector_fields("hv0_data", expected.hv0_data, hv0_data);
      end
      else begin
        mismatches++;
      end
      held_mismatch[1] = 1;
    end
    else begin
      held_mismatch[1] = 0;
    end
    if (hv1_valid !== expected.hv1_valid) begin
      mismatch($sformatf("model: hv1_valid expected %b got %b", expected.hv1_valid, hv1_valid));
    end
    check_data = expected.hv1_valid === 1'b1 || model_valid_seen[2];
    if (expected.hv1_valid === 1'b1) begin
      model_valid_seen[2] = 1;
    end
    if (check_data && differs(expected.hv1_data, hv1_data)) begin
      if (!(held_mismatch[2] && expected.hv1_valid !== 1'b1)) begin
        mismatch($sformatf("model: hv1_data (valid %b)", hv1_valid));
        vector_fields("hv1_data", expected.hv1_data, hv1_data);
      end
      else begin
        mismatches++;
      end
      held_mismatch[2] = 1;
    end
    else begin
      held_mismatch[2] = 0;
    end
  endfunction

  // every word accepted before a reset, and its closing word, must leave 11 cycles port to port
  function automatic void pin_waiting(int reset_edge, string label);
    int output_edge;
    foreach (pd_pending[i]) begin
      output_edge = pd_pending[i].edge_index + OUTPUT_DELAY;
      if (output_edge >= edge_count && !pd_pinned.exists(output_edge)) begin
        pd_pinned[output_edge] = pd_pending[i];
        pinned_label[output_edge] = $sformatf("%s (reset from input cycle %0d)",
                                              (label == "") ? "reset" : label, reset_edge);
      end
    end
  endfunction

  function automatic void check_pinned(int output_edge);
    pd_word_t word;
    string label;
    bit closing_shape;

    // a closing word exactly where a reset is due to send one
    closing_shape = pd_valid === 1'b1 && pd_data === '0 && pd_sop === '0 && pd_eop === 16'h0001 &&
                    pd_eop_byte === '0 && pd_err === 16'h0001;
    if (closing_shape && !closing_due.exists(output_edge)) begin
      case_failure("closing word on pd_* where no reset is due to send one");
    end
    if (closing_due.exists(output_edge) && !closing_shape) begin
      case_failure({$sformatf("closing word due from input cycle %0d missing: pd_valid %b, data %s, ",
                              output_edge - OUTPUT_DELAY, pd_valid, (pd_data === '0) ? "zero" : "not zero"),
                    $sformatf("sop %h eop %h eop_byte %h err %h", pd_sop, pd_eop, pd_eop_byte, pd_err)});
    end
    closing_due.delete(output_edge);

    // words that were waiting when the reset came
    if (!pd_pinned.exists(output_edge)) begin
      return;
    end
    word = pd_pinned[output_edge];
    label = pinned_label[output_edge];
    pd_pinned.delete(output_edge);
    pinned_label.delete(output_edge);
    if (pd_valid !== 1'b1 || pd_data !== word.data || pd_sop !== word.sop || pd_eop !== word.eop ||
        pd_eop_byte !== word.eop_byte || pd_err !== word.err) begin
      case_failure({$sformatf("%s: word from input cycle %0d not intact on pd_*: valid %b, data %s, ", label,
                              word.edge_index, pd_valid, (pd_data === word.data) ? "equal" : "differs"),
                    $sformatf("sop %h eop %h eop_byte %h err %h, ", pd_sop, pd_eop, pd_eop_byte, pd_err),
                    $sformatf("expected sop %h eop %h eop_byte %h err %h", word.sop, word.eop, word.eop_byte,
                              word.err)});
    end
  endfunction

  // acceptance as the interface document gives it, kept apart from the model
  function automatic void track_input(int input_edge, bus_word_t word);
    pd_word_t accepted;
    int first_start;
    if (word.rst_n !== 1'b1) begin
      if (packet_open) begin
        accepted.edge_index = input_edge;
        accepted.data = '0;
        accepted.sop = '0;
        accepted.eop = 16'h0001;
        accepted.eop_byte = '0;
        accepted.err = 16'h0001;
        pd_pending.push_back(accepted);
        closing_words++;
        closing_due[input_edge + OUTPUT_DELAY] = 1;
      end
      if (word.valid === 1'b1) begin
        words_discarded++;
      end
      packet_open = 0;
      discarding = 1;
      pin_waiting(input_edge, word.label);
      return;
    end
    if (word.valid !== 1'b1) begin
      return;
    end
    accepted.edge_index = input_edge;
    accepted.data = word.data;
    accepted.sop = word.sop;
    accepted.eop = word.eop;
    accepted.eop_byte = word.eop_byte;
    accepted.err = word.err;
    if (discarding) begin
      if (word.sop == 0) begin
        words_discarded++;
        return;
      end
      first_start = 0;
      while (!word.sop[first_start]) begin
        first_start++;
      end
      for (int r = 0; r < first_start; r++) begin
        accepted.eop[r] = 1'b0;
        accepted.err[r] = 1'b0;
        accepted.eop_byte[3 * r +: 3] = 3'd0;
      end
      discarding = 0;
    end
    pd_pending.push_back(accepted);
    words_accepted++;
    for (int half = 0; half < 2; half++) begin
      if (word.sop[8 * half +: 8] != 0) begin
        start_pending.push_back('{tag: word.tag[half], half: half, edge_index: input_edge});
        starts_accepted++;
      end
    end
    for (int r = 0; r < 16; r++) begin
      if (accepted.sop[r]) begin
        packet_open = 1;
      end
      if (accepted.eop[r]) begin
        packet_open = 0;
      end
    end
  endfunction

  // no field of a gap case's vector may hold a byte of the word that came after the gap
  function automatic void check_late_bytes(int half, start_t start, logic [1023:0] got);
    field_t field;
    logic [127:0] value;
    for (int i = int'(DESTINATION_MAC); i < DATA_FIELD_COUNT; i++) begin
      field = field_t'(i);
      value = field_value(got, field);
      for (int b = 0; b < field_width(field) / 8; b++) begin
        if (value[8 * b +: 8] === late_byte[start.tag]) begin
          case_failure($sformatf("%s: hv%0d_data field %s holds %h, a byte of the word after the gap",
                                 expectations[start.tag].name, half, field.name(), late_byte[start.tag]));
          break;
        end
      end
    end
  endfunction

  // checks that need no model
  function automatic void check_vector(int half, logic [1023:0] got);
    start_t start;
    if (start_pending.size() == 0) begin
      mismatch($sformatf("hv%0d_valid with no accepted start left to answer", half));
      return;
    end
    start = start_pending.pop_front();
    vectors_seen++;
    if (start.half != half) begin
      mismatch($sformatf("hv%0d_valid, but the next accepted start (input cycle %0d) is in half %0d",
                         half, start.edge_index, start.half));
      return;
    end
    if (start.tag >= 0) begin
      vectors_checked++;
      if (got !== expectations[start.tag].bits) begin
        if (expectations[start.tag].name != "") begin
          case_failure($sformatf("%s: hv%0d_data of packet %0d (input cycle %0d) differs in %s",
                                 expectations[start.tag].name, half, start.tag, start.edge_index,
                                 differing_fields(expectations[start.tag].bits, got)));
        end
        mismatch($sformatf("hv%0d_data differs from the specified vector of packet %0d (input cycle %0d)",
                           half, start.tag, start.edge_index));
        vector_fields($sformatf("hv%0d_data", half), expectations[start.tag].bits, got);
      end
      if (late_byte.exists(start.tag)) begin
        check_late_bytes(half, start, got);
      end
    end
  endfunction

  function automatic void check_outputs(int output_edge);
    int found;
    pd_word_t word;
    int latency;
    check_pinned(output_edge);
    // a vector exactly for each start of the delayed word
    if (hv0_valid !== (pd_valid && (pd_sop[7:0] != 0))) begin
      mismatch($sformatf("hv0_valid %b with pd_valid %b and pd_sop %h", hv0_valid, pd_valid, pd_sop));
    end
    if (hv1_valid !== (pd_valid && (pd_sop[15:8] != 0))) begin
      mismatch($sformatf("hv1_valid %b with pd_valid %b and pd_sop %h", hv1_valid, pd_valid, pd_sop));
    end

    // delayed word against the accepted words, by data
    if (pd_valid === 1'b1) begin
      found = -1;
      foreach (pd_pending[i]) begin
        if (pd_pending[i].data === pd_data) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        mismatch($sformatf("pd_valid with a word that was never accepted: %0h", pd_data));
      end
      else begin
        if (found > 0) begin
          mismatch($sformatf("%0d accepted words (first from input cycle %0d) never left before this one",
                             found, pd_pending[0].edge_index));
        end
        for (int i = 0; i < found; i++) begin
          void'(pd_pending.pop_front());
        end
        word = pd_pending.pop_front();
        latency = output_edge - word.edge_index + 1;
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency != OUTPUT_DELAY + 1) begin
          mismatch($sformatf("the word from input cycle %0d left after %0d cycles port to port, not %0d",
                             word.edge_index, latency, OUTPUT_DELAY + 1));
        end
        if (pd_sop !== word.sop || pd_eop !== word.eop || pd_eop_byte !== word.eop_byte || pd_err !== word.err) begin
          mismatch({$sformatf("markers of the word from input cycle %0d: expected sop %h eop %h eop_byte %h err %h, ",
                              word.edge_index, word.sop, word.eop, word.eop_byte, word.err),
                    $sformatf("got sop %h eop %h eop_byte %h err %h", pd_sop, pd_eop, pd_eop_byte, pd_err)});
        end
      end
    end
    else begin
      if (pd_valid !== 1'b0) begin
        mismatch($sformatf("pd_valid is %b", pd_valid));
      end
      if (pd_sop !== 0 || pd_eop !== 0 || pd_eop_byte !== 0 || pd_err !== 0) begin
        mismatch($sformatf("markers not zero while pd_valid is low: sop %h eop %h eop_byte %h err %h",
                           pd_sop, pd_eop, pd_eop_byte, pd_err));
      end
    end

    // vectors in start order, with the specified fields
    if (hv0_valid === 1'b1) begin
      check_vector(0, hv0_data);
    end
    if (hv1_valid === 1'b1) begin
      check_vector(1, hv1_data);
    end
    pd_trace.push_back(pd_valid === 1'b1);
    vector_trace.push_back(int'(hv0_valid === 1'b1) + int'(hv1_valid === 1'b1));
  endfunction

  // one cycle: drive the word for the next edge, then sample what this edge launched
  task automatic cycle(bus_word_t word);
    iprs_model_pkg::iprs_out_t expected;
    @(posedge clk);
    edge_count++;
    #(period_ns / 4.0);
    rst_n = word.rst_n;
    agg_valid = word.valid;
    agg_data = word.data;
    agg_sop = word.sop;
    agg_eop = word.eop;
    agg_eop_byte = word.eop_byte;
    agg_err = word.err;
    agg_src_port = word.src_port;
    #(period_ns / 2.0);

    // inputs for edge edge_count + 1
    model.step(rst_n, agg_valid, agg_data, agg_sop, agg_eop, agg_eop_byte, agg_err, agg_src_port);
    if (model.expected(expected)) begin
      model_expected[edge_count + OUTPUT_DELAY] = expected;
    end
    if (judge_from < 0) begin
      judge_from = edge_count + 1 + OUTPUT_DELAY;
    end
    track_input(edge_count + 1, word);

    // outputs launched at edge edge_count
    if (judge_from >= 0 && edge_count >= judge_from) begin
      compare_model(edge_count);
      check_outputs(edge_count);
    end
  endtask

  function automatic bus_word_t idle_word();
    bus_word_t word;
    word = stream.blank_word(1, 0);
    word.data = '0;
    return word;
  endfunction

  // stimulus and the vectors typed from the specification
  class stimulus;
    function void send(packet source, logic [4:0] port, header_vector vector, int length = 0, bit error = 0,
                       int start_region = -1);
      packet copy;
      int tag;
      copy = new();
      copy.bytes = source.bytes;
      if (length == 0) begin
        length = ((copy.bytes.size() + 8 > 64) ? copy.bytes.size() + 8 : 64) + random_range(0, 96);
      end
      copy.cut(length);
      copy.add_payload(length, stream.next_serial());
      tag = -1;
      if (vector != null) begin
        tag = tag_count;
        tag_count++;
        vector.set(SOURCE_PORT, port);
        expectations[tag] = vector;
      end
      stream.packet(copy.bytes, port, error, tag, start_region);
    endfunction

    function void operation(logic [7:0] code, logic [7:0] address, logic [31:0] data, header_vector reply,
                            int length = 64, bit error = 0, int start_region = -1);
      packet b;
      b = new();
      b.add_operation(code, address, data);
      send(b, 31, reply, length, error, start_region);
    endfunction

    function void write_register(logic [7:0] address, logic [31:0] data);
      operation(8'h01, address, data, header_vector::reply(0, 0, address, 8'h01));
    endfunction

    function void read_register(logic [7:0] address, logic [31:0] value);
      operation(8'h02, address, 32'h5a5a_5a5a, header_vector::reply(0, value, address, 8'h02));
    endfunction

    // every decoder, tunnel and unsupported next header, with vectors typed from the specification
    // each case once in half 0 and once in half 1
    function void send_both(packet b, logic [4:0] port, header_vector v, int length = 0);
      stream.align(0);
      send(b, port, v, length);
      stream.align(1);
      send(b, port, v, length);
    endfunction

    function void test_protocols();
      packet b;
      header_vector v;
      logic [15:0] corner_checksum [8] = '{16'h0000, 16'hffff, 16'hfffe, 16'h8000, 16'hffff, 16'h0000, 16'h0001,
                                           16'hffff};

      // profiles for ports 20 to 28 each lack one protocol, port 29 lacks all
      for (int bit_index = 0; bit_index < 9; bit_index++) begin
        write_register(8'h20 + 8'(20 + bit_index), 32'h1ff & ~(32'd1 << bit_index));
      end
      write_register(8'h20 + 8'd29, 32'h0);
      stream.idle(2);

      // ethernet, ipv4, tcp
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h10, 8'd64, 8'd6, IPV4_A, IPV4_B);
      b.add_tcp(16'd1234, 16'd80, 8'h12);
      v = new();
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(14, IPV4_A, IPV4_B, 8'd6, 8'h10, 8'd64);
      v.expect_tcp(34, 16'd1234, 16'd80, 8'h12);
      send_both(b, 5'd1, v);

      // ipv4 with two option words, udp to another port
      b = new();
      b.add_macs(MAC_B, MAC_A);
      b.put16(16'h0800);
      b.add_ipv4(8'hb8, 8'd17, 8'd17, IPV4_C, IPV4_D, 2);
      b.add_udp(16'd5000, 16'd53);
      v = new();
      v.expect_ethernet(MAC_B, MAC_A, 16'h0800);
      v.expect_ipv4(14, IPV4_C, IPV4_D, 8'd17, 8'hb8, 8'd17);
      v.expect_udp(42, 16'd5000, 16'd53);
      send_both(b, 5'd2, v);

      // ipv4 checksum bad, parse goes on
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd5, 8'd6, IPV4_A, IPV4_C, 1, 0, 0, 1);
      b.add_tcp(16'd443, 16'd50000, 8'h18);
      v = new();
      v.set(OUTER_CHECKSUM_BAD, 1);
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(14, IPV4_A, IPV4_C, 8'd6, 8'h00, 8'd5);
      v.expect_tcp(38, 16'd443, 16'd50000, 8'h18);
      send_both(b, 5'd3, v);

      // ipv4 non-first fragment stops after ipv4
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h04, 8'd99, 8'd17, IPV4_B, IPV4_A, 0, 13'd185, 1);
      b.add_udp(16'd7, 16'd9);
      v = new();
      v.set(FRAGMENT, 1);
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(14, IPV4_B, IPV4_A, 8'd17, 8'h04, 8'd99);
      send_both(b, 5'd4, v);

      // ipv4 first fragment parses on
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h04, 8'd99, 8'd17, IPV4_B, IPV4_A, 0, 13'd0, 1);
      b.add_udp(16'd7, 16'd9);
      v = new();
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(14, IPV4_B, IPV4_A, 8'd17, 8'h04, 8'd99);
      v.expect_udp(34, 16'd7, 16'd9);
      send_both(b, 5'd5, v);

      // ipv4 checksum corners: the other words sum to 0xffff, so a checksum of 0x0000 or 0xffff checks
      for (int k = 0; k < 8; k++) begin
        b = new();
        b.add_macs(MAC_B, MAC_D);
        b.put16(16'h0800);
        b.add_ipv4(8'hff, 8'hff, 8'd17, (k % 2 == 1) ? 32'hffff_ffff : IPV4_A, (k >= 4) ? 32'hffff_ffff : IPV4_C,
                   3 * (k % 4));
        for (int i = 34; i < 34 + 12 * (k % 4); i += 2) begin
          b.set16(i, 16'hffff);
        end
        b.set16(18, 16'h0000);
        b.set16(24, 16'h0000);
        b.set16(18, ~b.word_sum(14, 20 + 12 * (k % 4)));
        b.set16(24, corner_checksum[k]);
        b.add_udp(16'hffff, 16'hfffe);
        v = new();
        v.set(OUTER_CHECKSUM_BAD, k == 2 || k == 3 || k == 6);
        v.expect_ethernet(MAC_B, MAC_D, 16'h0800);
        v.expect_ipv4(14, (k % 2 == 1) ? 32'hffff_ffff : IPV4_A, (k >= 4) ? 32'hffff_ffff : IPV4_C, 8'd17, 8'hff,
                      8'hff);
        v.expect_udp(34 + 12 * (k % 4), 16'hffff, 16'hfffe);
        send_both(b, 5'd30, v);
      end

      // ipv4 headers of nearly all ones, checksum good and off by one
      for (int k = 0; k < 4; k++) begin
        b = new();
        b.add_macs(MAC_B, MAC_D);
        b.put16(16'h0800);
        b.add_ipv4(8'hff, 8'hff, 8'hff, 32'hffff_ffff, 32'hffff_ffff, (k < 2) ? 10 : 0);
        for (int i = 16; i < ((k < 2) ? 74 : 34); i += 2) begin
          b.set16(i, 16'hffff);
        end
        b.set16(20, 16'he000);
        b.set16(24, 16'h0000);
        b.set16(24, ~b.word_sum(14, (k < 2) ? 60 : 20) + 16'(k % 2));
        v = new();
        v.set(UNSUPPORTED, 1);
        v.set(OUTER_CHECKSUM_BAD, k % 2);
        v.expect_ethernet(MAC_B, MAC_D, 16'h0800);
        v.expect_ipv4(14, 32'hffff_ffff, 32'hffff_ffff, 8'hff, 8'hff, 8'hff);
        send_both(b, 5'd30, v);
      end

      for (int k = 0; k < 2; k++) begin
        b = new();
        b.add_macs(MAC_B, MAC_D);
        b.put16(16'h0800);
        b.add_ipv4(8'h00, 8'd64, 8'd47, IPV4_A, IPV4_B);
        b.add_gre(0, 0, 0, 16'h0800, 32'h0, 32'h0);
        b.add_ipv4(8'hff, 8'hff, 8'hff, 32'hffff_ffff, 32'hffff_ffff, 9);
        for (int i = 40; i < 94; i += 2) begin
          b.set16(i, 16'hffff);
        end
        b.set16(44, 16'he000);
        b.set16(48, 16'h0000);
        b.set16(48, ~b.word_sum(38, 56) + 16'(k));
        v = new();
        v.set(UNSUPPORTED, 1);
        v.set(INNER_CHECKSUM_BAD, k);
        v.expect_ethernet(MAC_B, MAC_D, 16'h0800);
        v.expect_ipv4(14, IPV4_A, IPV4_B, 8'd47, 8'h00, 8'd64);
        v.expect_tunnel(3, 34, 32'h0);
        v.expect_inner_l3(1, 38, 32'hffff_ffff, 32'hffff_ffff, 8'hff);
        send_both(b, 5'd30, v);
      end

      // inner ipv4 checksum corners behind gre
      for (int k = 0; k < 4; k++) begin
        b = new();
        b.add_macs(MAC_B, MAC_D);
        b.put16(16'h0800);
        b.add_ipv4(8'h00, 8'd64, 8'd47, IPV4_A, IPV4_B);
        b.add_gre(0, 0, 0, 16'h0800, 32'h0, 32'h0);
        b.add_ipv4(8'hff, 8'hff, 8'd6, 32'hffff_ffff, (k >= 2) ? 32'hffff_ffff : IPV4_D, k);
        for (int i = 58; i < 58 + 4 * k; i += 2) begin
          b.set16(i, 16'hffff);
        end
        b.set16(42, 16'h0000);
        b.set16(48, 16'h0000);
        b.set16(42, ~b.word_sum(38, 20 + 4 * k));
        b.set16(48, corner_checksum[k + 1]);
        b.add_tcp(16'hfffd, 16'hfffc, 8'hff);
        v = new();
        v.set(INNER_CHECKSUM_BAD, k == 1 || k == 2);
        v.expect_ethernet(MAC_B, MAC_D, 16'h0800);
        v.expect_ipv4(14, IPV4_A, IPV4_B, 8'd47, 8'h00, 8'd64);
        v.expect_tunnel(3, 34, 32'h0);
        v.expect_inner_l3(1, 38, 32'hffff_ffff, (k >= 2) ? 32'hffff_ffff : IPV4_D, 8'd6);
        v.expect_inner_l4(1, 58 + 4 * k, 16'hfffd, 16'hfffc);
        send_both(b, 5'd30, v);
      end

      // ipv4 with an ihl below 5 takes 20 bytes
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd6, IPV4_A, IPV4_B, 0, 0, 0, 0, 3);
      b.add_tcp(16'd20, 16'd21, 8'h01, 8);
      v = new();
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(14, IPV4_A, IPV4_B, 8'd6, 8'h00, 8'd64);
      v.expect_tcp(34, 16'd20, 16'd21, 8'h01);
      send_both(b, 5'd6, v);

      // one vlan tag with tpid1
      b = new();
      b.add_macs(MAC_C, MAC_D);
      b.add_tag(16'h8100, 16'h0064);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_A, IPV4_B);
      b.add_udp(16'd1000, 16'd2000);
      v = new();
      v.set(VLAN_COUNT, 1);
      v.set(TCI0, 16'h0064);
      v.expect_ethernet(MAC_C, MAC_D, 16'h0800);
      v.expect_ipv4(18, IPV4_A, IPV4_B, 8'd17, 8'h00, 8'd64);
      v.expect_udp(38, 16'd1000, 16'd2000);
      send_both(b, 5'd7, v);

      // one vlan tag with tpid0
      b = new();
      b.add_macs(MAC_C, MAC_D);
      b.add_tag(16'h88a8, 16'h2065);
      b.put16(16'h86dd);
      b.add_ipv6(8'h2e, 8'd17, 8'd255, IPV6_A, IPV6_B);
      b.add_udp(16'd546, 16'd547);
      v = new();
      v.set(VLAN_COUNT, 1);
      v.set(TCI0, 16'h2065);
      v.expect_ethernet(MAC_C, MAC_D, 16'h86dd);
      v.expect_ipv6(18, IPV6_A, IPV6_B, 8'd17, 8'h2e, 8'd255);
      v.expect_udp(58, 16'd546, 16'd547);
      send_both(b, 5'd8, v);

      // one tag, and ipv4 lengths equal to the tpids where a second tag would end
      for (int k = 0; k < 2; k++) begin
        b = new();
        b.add_macs(MAC_C, MAC_D);
        b.add_tag(16'h8100, 16'h0065);
        b.put16(16'h0800);
        b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_A, IPV4_B);
        b.set16(20, (k == 0) ? 16'h8100 : 16'h88a8);
        b.set16(28, 16'h0000);
        b.set16(28, ~b.word_sum(18, 20));
        b.add_udp(16'd1001, 16'd2001);
        v = new();
        v.set(VLAN_COUNT, 1);
        v.set(TCI0, 16'h0065);
        v.expect_ethernet(MAC_C, MAC_D, 16'h0800);
        v.expect_ipv4(18, IPV4_A, IPV4_B, 8'd17, 8'h00, 8'd64);
        v.expect_udp(38, 16'd1001, 16'd2001);
        send_both(b, 5'd7, v);
      end

      // two vlan tags, tpid0 then tpid1
      b = new();
      b.add_macs(MAC_A, MAC_D);
      b.add_tag(16'h88a8, 16'h0123);
      b.add_tag(16'h8100, 16'h0456);
      b.put16(16'h86dd);
      b.add_ipv6(8'h00, 8'd6, 8'd64, IPV6_C, IPV6_D);
      b.add_tcp(16'd22, 16'd60000, 8'h10);
      v = new();
      v.set(VLAN_COUNT, 2);
      v.set(TCI0, 16'h0123);
      v.set(TCI1, 16'h0456);
      v.expect_ethernet(MAC_A, MAC_D, 16'h86dd);
      v.expect_ipv6(22, IPV6_C, IPV6_D, 8'd6, 8'h00, 8'd64);
      v.expect_tcp(62, 16'd22, 16'd60000, 8'h10);
      send_both(b, 5'd9, v);

      // two vlan tags, tpid1 then tpid0
      b = new();
      b.add_macs(MAC_A, MAC_D);
      b.add_tag(16'h8100, 16'h0fff);
      b.add_tag(16'h88a8, 16'h0001);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd1, 8'd6, IPV4_D, IPV4_C);
      b.add_tcp(16'd179, 16'd1179, 8'h02);
      v = new();
      v.set(VLAN_COUNT, 2);
      v.set(TCI0, 16'h0fff);
      v.set(TCI1, 16'h0001);
      v.expect_ethernet(MAC_A, MAC_D, 16'h0800);
      v.expect_ipv4(22, IPV4_D, IPV4_C, 8'd6, 8'h00, 8'd1);
      v.expect_tcp(42, 16'd179, 16'd1179, 8'h02);
      send_both(b, 5'd10, v);

      // a tpid after two tags is an unsupported ethertype
      b = new();
      b.add_macs(MAC_A, MAC_D);
      b.add_tag(16'h8100, 16'h0011);
      b.add_tag(16'h88a8, 16'h0022);
      b.add_tag(16'h8100, 16'h0033);
      b.put16(16'h0800);
      v = new();
      v.set(VLAN_COUNT, 2);
      v.set(TCI0, 16'h0011);
      v.set(TCI1, 16'h0022);
      v.set(UNSUPPORTED, 1);
      v.expect_ethernet(MAC_A, MAC_D, 16'h8100);
      send_both(b, 5'd11, v);

      // mpls, one label
      b = new();
      b.add_macs(MAC_B, MAC_C);
      b.put16(16'h8847);
      b.add_label(20'h12345, 1);
      b.add_ipv4(8'h00, 8'd64, 8'd6, IPV4_A, IPV4_B);
      b.add_tcp(16'd1, 16'd2, 8'h11);
      v = new();
      v.set(MPLS_COUNT, 1);
      v.set(LABEL0, 20'h12345);
      v.expect_ethernet(MAC_B, MAC_C, 16'h8847);
      v.expect_ipv4(18, IPV4_A, IPV4_B, 8'd6, 8'h00, 8'd64);
      v.expect_tcp(38, 16'd1, 16'd2, 8'h11);
      send_both(b, 5'd12, v);

      // mpls, two labels, upstream ethertype
      b = new();
      b.add_macs(MAC_B, MAC_C);
      b.put16(16'h8848);
      b.add_label(20'h00010, 0);
      b.add_label(20'hfffff, 1);
      b.add_ipv6(8'h80, 8'd17, 8'd2, IPV6_A, IPV6_D);
      b.add_udp(16'd3784, 16'd3785);
      v = new();
      v.set(MPLS_COUNT, 2);
      v.set(LABEL0, 20'h00010);
      v.set(LABEL1, 20'hfffff);
      v.expect_ethernet(MAC_B, MAC_C, 16'h8848);
      v.expect_ipv6(22, IPV6_A, IPV6_D, 8'd17, 8'h80, 8'd2);
      v.expect_udp(62, 16'd3784, 16'd3785);
      send_both(b, 5'd13, v);

      // vlan and three mpls labels
      b = new();
      b.add_macs(MAC_B, MAC_C);
      b.add_tag(16'h8100, 16'h0200);
      b.put16(16'h8847);
      b.add_label(20'h00100, 0);
      b.add_label(20'h00200, 0);
      b.add_label(20'h00300, 1);
      b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_C, IPV4_A);
      b.add_udp(16'd10, 16'd20);
      v = new();
      v.set(VLAN_COUNT, 1);
      v.set(TCI0, 16'h0200);
      v.set(MPLS_COUNT, 3);
      v.set(LABEL0, 20'h00100);
      v.set(LABEL1, 20'h00200);
      v.set(LABEL2, 20'h00300);
      v.expect_ethernet(MAC_B, MAC_C, 16'h8847);
      v.expect_ipv4(30, IPV4_C, IPV4_A, 8'd17, 8'h00, 8'd64);
      v.expect_udp(50, 16'd10, 16'd20);
      send_both(b, 5'd14, v);

      // four mpls labels
      b = new();
      b.add_macs(MAC_B, MAC_C);
      b.put16(16'h8847);
      b.add_label(20'h0000a, 0);
      b.add_label(20'h0000b, 0);
      b.add_label(20'h0000c, 0);
      b.add_label(20'h0000d, 1);
      b.add_ipv6(8'h00, 8'd6, 8'd64, IPV6_B, IPV6_C);
      b.add_tcp(16'd80, 16'd8080, 8'h04);
      v = new();
      v.set(MPLS_COUNT, 4);
      v.set(LABEL0, 20'h0000a);
      v.set(LABEL1, 20'h0000b);
      v.set(LABEL2, 20'h0000c);
      v.set(LABEL3, 20'h0000d);
      v.expect_ethernet(MAC_B, MAC_C, 16'h8847);
      v.expect_ipv6(30, IPV6_B, IPV6_C, 8'd6, 8'h00, 8'd64);
      v.expect_tcp(70, 16'd80, 16'd8080, 8'h04);
      send_both(b, 5'd15, v);

      // five mpls labels: no bottom of stack in four
      b = new();
      b.add_macs(MAC_B, MAC_C);
      b.put16(16'h8847);
      for (int i = 0; i < 5; i++) begin
        b.add_label(20'h00a00 + 20'(i), i == 4);
      end
      b.add_ipv4(8'h00, 8'd64, 8'd6, IPV4_A, IPV4_B);
      v = new();
      v.set(MPLS_COUNT, 4);
      for (int i = 0; i < 4; i++) begin
        v.set(field_t'(int'(LABEL0) + i), 20'h00a00 + 20'(i));
      end
      v.set(UNSUPPORTED, 1);
      v.expect_ethernet(MAC_B, MAC_C, 16'h8847);
      send_both(b, 5'd16, v);

      // mpls with an unknown version nibble
      b = new();
      b.add_macs(MAC_B, MAC_C);
      b.put16(16'h8847);
      b.add_label(20'h54321, 1);
      b.add_ipv4(8'h00, 8'd64, 8'd6, IPV4_A, IPV4_B);
      b.bytes[18] = 8'h55;
      v = new();
      v.set(MPLS_COUNT, 1);
      v.set(LABEL0, 20'h54321);
      v.set(UNSUPPORTED, 1);
      v.expect_ethernet(MAC_B, MAC_C, 16'h8847);
      send_both(b, 5'd17, v);

      // ipv6, udp
      b = new();
      b.add_macs(MAC_D, MAC_A);
      b.put16(16'h86dd);
      b.add_ipv6(8'hfc, 8'd17, 8'd1, IPV6_D, IPV6_A);
      b.add_udp(16'd40000, 16'd8080);
      v = new();
      v.expect_ethernet(MAC_D, MAC_A, 16'h86dd);
      v.expect_ipv6(14, IPV6_D, IPV6_A, 8'd17, 8'hfc, 8'd1);
      v.expect_udp(54, 16'd40000, 16'd8080);
      send_both(b, 5'd18, v);

      // ipv6 with hop-by-hop
      b = new();
      b.add_macs(MAC_D, MAC_A);
      b.put16(16'h86dd);
      b.add_ipv6(8'h00, 8'd0, 8'd64, IPV6_A, IPV6_B);
      b.add_extension(8'd6, 0);
      b.add_tcp(16'd5, 16'd6, 8'h20);
      v = new();
      v.set(EXTENSION_COUNT, 1);
      v.set(EXTENSION0_OFFSET, 54);
      v.expect_ethernet(MAC_D, MAC_A, 16'h86dd);
      v.expect_ipv6(14, IPV6_A, IPV6_B, 8'd6, 8'h00, 8'd64);
      v.expect_tcp(62, 16'd5, 16'd6, 8'h20);
      send_both(b, 5'd19, v);

      // ipv6 with routing
      b = new();
      b.add_macs(MAC_D, MAC_A);
      b.put16(16'h86dd);
      b.add_ipv6(8'h00, 8'd43, 8'd64, IPV6_A, IPV6_B);
      b.add_extension(8'd17, 2);
      b.add_udp(16'd5, 16'd6);
      v = new();
      v.set(EXTENSION_COUNT, 1);
      v.set(EXTENSION0_OFFSET, 54);
      v.expect_ethernet(MAC_D, MAC_A, 16'h86dd);
      v.expect_ipv6(14, IPV6_A, IPV6_B, 8'd17, 8'h00, 8'd64);
      v.expect_udp(78, 16'd5, 16'd6);
      send_both(b, 5'd0, v);

      // ipv6 with destination options
      b = new();
      b.add_macs(MAC_D, MAC_A);
      b.put16(16'h86dd);
      b.add_ipv6(8'h00, 8'd60, 8'd64, IPV6_A, IPV6_B);
      b.add_extension(8'd6, 1);
      b.add_tcp(16'd5, 16'd6, 8'h20);
      v = new();
      v.set(EXTENSION_COUNT, 1);
      v.set(EXTENSION0_OFFSET, 54);
      v.expect_ethernet(MAC_D, MAC_A, 16'h86dd);
      v.expect_ipv6(14, IPV6_A, IPV6_B, 8'd6, 8'h00, 8'd64);
      v.expect_tcp(70, 16'd5, 16'd6, 8'h20);
      send_both(b, 5'd1, v);

      // ipv6 with a first fragment
      b = new();
      b.add_macs(MAC_D, MAC_A);
      b.put16(16'h86dd);
      b.add_ipv6(8'h00, 8'd44, 8'd64, IPV6_A, IPV6_B);
      b.add_fragment(8'd17, 13'd0, 1);
      b.add_udp(16'd5, 16'd6);
      v = new();
      v.set(EXTENSION_COUNT, 1);
      v.set(EXTENSION0_OFFSET, 54);
      v.expect_ethernet(MAC_D, MAC_A, 16'h86dd);
      v.expect_ipv6(14, IPV6_A, IPV6_B, 8'd17, 8'h00, 8'd64);
      v.expect_udp(62, 16'd5, 16'd6);
      send_both(b, 5'd2, v);

      // ipv6 with a non-first fragment
      b = new();
      b.add_macs(MAC_D, MAC_A);
      b.put16(16'h86dd);
      b.add_ipv6(8'h00, 8'd44, 8'd64, IPV6_A, IPV6_B);
      b.add_fragment(8'd17, 13'd100, 0);
      b.add_udp(16'd5, 16'd6);
      v = new();
      v.set(FRAGMENT, 1);
      v.set(EXTENSION_COUNT, 1);
      v.set(EXTENSION0_OFFSET, 54);
      v.expect_ethernet(MAC_D, MAC_A, 16'h86dd);
      v.expect_ipv6(14, IPV6_A, IPV6_B, 8'd17, 8'h00, 8'd64);
      send_both(b, 5'd3, v);

      // ipv6, hop-by-hop, destination options
      b = new();
      b.add_macs(MAC_D, MAC_A);
      b.put16(16'h86dd);
      b.add_ipv6(8'h00, 8'd0, 8'd64, IPV6_A, IPV6_B);
      b.add_extension(8'd60, 0);
      b.add_extension(8'd6, 0);
      b.add_tcp(16'd5, 16'd6, 8'h20);
      v = new();
      v.set(EXTENSION_COUNT, 2);
      v.set(EXTENSION0_OFFSET, 54);
      v.set(EXTENSION1_OFFSET, 62);
      v.expect_ethernet(MAC_D, MAC_A, 16'h86dd);
      v.expect_ipv6(14, IPV6_A, IPV6_B, 8'd6, 8'h00, 8'd64);
      v.expect_tcp(70, 16'd5, 16'd6, 8'h20);
      send_both(b, 5'd4, v);

      // ipv6, routing, fragment
      b = new();
      b.add_macs(MAC_D, MAC_A);
      b.put16(16'h86dd);
      b.add_ipv6(8'h00, 8'd43, 8'd64, IPV6_A, IPV6_B);
      b.add_extension(8'd44, 0);
      b.add_fragment(8'd17, 13'd0, 0);
      b.add_udp(16'd5, 16'd6);
      v = new();
      v.set(EXTENSION_COUNT, 2);
      v.set(EXTENSION0_OFFSET, 54);
      v.set(EXTENSION1_OFFSET, 62);
      v.expect_ethernet(MAC_D, MAC_A, 16'h86dd);
      v.expect_ipv6(14, IPV6_A, IPV6_B, 8'd17, 8'h00, 8'd64);
      v.expect_udp(70, 16'd5, 16'd6);
      send_both(b, 5'd5, v);

      // ipv6 with a third extension header
      b = new();
      b.add_macs(MAC_D, MAC_A);
      b.put16(16'h86dd);
      b.add_ipv6(8'h00, 8'd0, 8'd64, IPV6_A, IPV6_B);
      b.add_extension(8'd43, 0);
      b.add_extension(8'd60, 0);
      b.add_extension(8'd6, 0);
      b.add_tcp(16'd5, 16'd6, 8'h20);
      v = new();
      v.set(UNSUPPORTED, 1);
      v.set(EXTENSION_COUNT, 2);
      v.set(EXTENSION0_OFFSET, 54);
      v.set(EXTENSION1_OFFSET, 62);
      v.expect_ethernet(MAC_D, MAC_A, 16'h86dd);
      v.expect_ipv6(14, IPV6_A, IPV6_B, 8'd60, 8'h00, 8'd64);
      send_both(b, 5'd6, v);

      // unsupported next headers: ipv6, ipv4, ethertype, extension
      b = new();
      b.add_macs(MAC_D, MAC_A);
      b.put16(16'h86dd);
      b.add_ipv6(8'h00, 8'd58, 8'd64, IPV6_A, IPV6_B);
      v = new();
      v.set(UNSUPPORTED, 1);
      v.expect_ethernet(MAC_D, MAC_A, 16'h86dd);
      v.expect_ipv6(14, IPV6_A, IPV6_B, 8'd58, 8'h00, 8'd64);
      send_both(b, 5'd7, v);

      b = new();
      b.add_macs(MAC_D, MAC_A);
      b.put16(16'h86dd);
      b.add_ipv6(8'h00, 8'd0, 8'd64, IPV6_A, IPV6_B);
      b.add_extension(8'd59, 0);
      v = new();
      v.set(UNSUPPORTED, 1);
      v.set(EXTENSION_COUNT, 1);
      v.set(EXTENSION0_OFFSET, 54);
      v.expect_ethernet(MAC_D, MAC_A, 16'h86dd);
      v.expect_ipv6(14, IPV6_A, IPV6_B, 8'd59, 8'h00, 8'd64);
      send_both(b, 5'd8, v);

      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd1, IPV4_A, IPV4_B);
      v = new();
      v.set(UNSUPPORTED, 1);
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(14, IPV4_A, IPV4_B, 8'd1, 8'h00, 8'd64);
      send_both(b, 5'd9, v);

      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0806);
      v = new();
      v.set(UNSUPPORTED, 1);
      v.expect_ethernet(MAC_A, MAC_B, 16'h0806);
      send_both(b, 5'd10, v);

      // ipv6 extension header next to ipv4 is unsupported
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd43, IPV4_A, IPV4_B);
      v = new();
      v.set(UNSUPPORTED, 1);
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(14, IPV4_A, IPV4_B, 8'd43, 8'h00, 8'd64);
      send_both(b, 5'd11, v);

      // udp to another port ends the parse
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_A, IPV4_B);
      b.add_udp(16'd4789, 16'd4790);
      b.add_vxlan(24'h000001);
      v = new();
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(14, IPV4_A, IPV4_B, 8'd17, 8'h00, 8'd64);
      v.expect_udp(34, 16'd4789, 16'd4790);
      send_both(b, 5'd12, v);

      // vxlan, inner ethernet, ipv4, udp
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_A, IPV4_B);
      b.add_udp(16'd49152, 16'd4789);
      b.add_vxlan(24'h123456);
      b.add_macs(MAC_C, MAC_D);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_C, IPV4_D);
      b.add_udp(16'd33000, 16'd53);
      v = new();
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(14, IPV4_A, IPV4_B, 8'd17, 8'h00, 8'd64);
      v.expect_udp(34, 16'd49152, 16'd4789);
      v.expect_tunnel(1, 42, 32'h123456);
      v.expect_inner_ethernet(50, MAC_C);
      v.expect_inner_l3(1, 64, IPV4_C, IPV4_D, 8'd17);
      v.expect_inner_l4(2, 84, 16'd33000, 16'd53);
      send_both(b, 5'd13, v);

      // inner udp to the vxlan port is not a second tunnel
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_A, IPV4_B);
      b.add_udp(16'd49154, 16'd4789);
      b.add_vxlan(24'h000777);
      b.add_macs(MAC_C, MAC_D);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_C, IPV4_D);
      b.add_udp(16'd5555, 16'd4789);
      b.add_vxlan(24'h000888);
      v = new();
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(14, IPV4_A, IPV4_B, 8'd17, 8'h00, 8'd64);
      v.expect_udp(34, 16'd49154, 16'd4789);
      v.expect_tunnel(1, 42, 32'h000777);
      v.expect_inner_ethernet(50, MAC_C);
      v.expect_inner_l3(1, 64, IPV4_C, IPV4_D, 8'd17);
      v.expect_inner_l4(2, 84, 16'd5555, 16'd4789);
      send_both(b, 5'd15, v);

      // vxlan reserved bytes that look like a protocol type change nothing
      for (int k = 0; k < 2; k++) begin
        b = new();
        b.add_macs(MAC_A, MAC_B);
        b.put16(16'h0800);
        b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_A, IPV4_B);
        b.add_udp(16'd49156, 16'd4789);
        b.add_vxlan(24'h00beef);
        b.set16(44, (k == 0) ? 16'h0800 : 16'h86dd);
        b.add_macs(MAC_D, MAC_C);
        b.put16(16'h0800);
        b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_C, IPV4_D);
        b.add_udp(16'd15, 16'd16);
        v = new();
        v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
        v.expect_ipv4(14, IPV4_A, IPV4_B, 8'd17, 8'h00, 8'd64);
        v.expect_udp(34, 16'd49156, 16'd4789);
        v.expect_tunnel(1, 42, 32'h00beef);
        v.expect_inner_ethernet(50, MAC_D);
        v.expect_inner_l3(1, 64, IPV4_C, IPV4_D, 8'd17);
        v.expect_inner_l4(2, 84, 16'd15, 16'd16);
        send_both(b, 5'd16, v);
      end

      // geneve version bits and gre routing, recursion and version bits do not change the lengths
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_A, IPV4_B);
      b.add_udp(16'd50010, 16'd6081);
      b.add_geneve(1, 16'h0800, 24'h0c0ffe);
      b.bytes[42] = 8'hc1;
      b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_C, IPV4_D);
      b.add_udp(16'd17, 16'd18);
      v = new();
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(14, IPV4_A, IPV4_B, 8'd17, 8'h00, 8'd64);
      v.expect_udp(34, 16'd50010, 16'd6081);
      v.expect_tunnel(2, 42, 32'h0c0ffe);
      v.expect_inner_l3(1, 54, IPV4_C, IPV4_D, 8'd17);
      v.expect_inner_l4(2, 74, 16'd17, 16'd18);
      send_both(b, 5'd17, v);

      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd47, IPV4_A, IPV4_B);
      b.add_gre(1, 1, 0, 16'h0800, 32'h1357_9bdf, 32'h0);
      b.bytes[34] = 8'hef;
      b.bytes[35] = 8'h07;
      b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_C, IPV4_D);
      b.add_udp(16'd19, 16'd20);
      v = new();
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(14, IPV4_A, IPV4_B, 8'd47, 8'h00, 8'd64);
      v.expect_tunnel(3, 34, 32'h1357_9bdf);
      v.expect_inner_l3(1, 46, IPV4_C, IPV4_D, 8'd17);
      v.expect_inner_l4(2, 66, 16'd19, 16'd20);
      send_both(b, 5'd18, v);

      // vxlan with an inner vlan tag: unsupported inner ethertype
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h86dd);
      b.add_ipv6(8'h00, 8'd17, 8'd64, IPV6_A, IPV6_B);
      b.add_udp(16'd49155, 16'd4789);
      b.add_vxlan(24'h00abcd);
      b.add_macs(MAC_C, MAC_D);
      b.add_tag(16'h8100, 16'h0005);
      b.put16(16'h0800);
      v = new();
      v.set(UNSUPPORTED, 1);
      v.expect_ethernet(MAC_A, MAC_B, 16'h86dd);
      v.expect_ipv6(14, IPV6_A, IPV6_B, 8'd17, 8'h00, 8'd64);
      v.expect_udp(54, 16'd49155, 16'd4789);
      v.expect_tunnel(1, 62, 32'h00abcd);
      v.expect_inner_ethernet(70, MAC_C);
      send_both(b, 5'd16, v);

      // geneve without options, inner ethernet, ipv4, udp
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_A, IPV4_B);
      b.add_udp(16'd50000, 16'd6081);
      b.add_geneve(0, 16'h6558, 24'h0a0b0c);
      b.add_macs(MAC_D, MAC_C);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_D, IPV4_C);
      b.add_udp(16'd68, 16'd67);
      v = new();
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(14, IPV4_A, IPV4_B, 8'd17, 8'h00, 8'd64);
      v.expect_udp(34, 16'd50000, 16'd6081);
      v.expect_tunnel(2, 42, 32'h0a0b0c);
      v.expect_inner_ethernet(50, MAC_D);
      v.expect_inner_l3(1, 64, IPV4_D, IPV4_C, 8'd17);
      v.expect_inner_l4(2, 84, 16'd68, 16'd67);
      send_both(b, 5'd17, v);

      // geneve with an option word, inner ipv4 and tcp
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_A, IPV4_B);
      b.add_udp(16'd50001, 16'd6081);
      b.add_geneve(1, 16'h0800, 24'h0000ff);
      b.add_ipv4(8'h00, 8'd64, 8'd6, IPV4_C, IPV4_D);
      b.add_tcp(16'd25, 16'd2525, 8'h19);
      v = new();
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(14, IPV4_A, IPV4_B, 8'd17, 8'h00, 8'd64);
      v.expect_udp(34, 16'd50001, 16'd6081);
      v.expect_tunnel(2, 42, 32'h0000ff);
      v.expect_inner_l3(1, 54, IPV4_C, IPV4_D, 8'd6);
      v.expect_inner_l4(1, 74, 16'd25, 16'd2525);
      send_both(b, 5'd18, v);

      // geneve, inner ipv6 with an unsupported next header
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_A, IPV4_B);
      b.add_udp(16'd50002, 16'd6081);
      b.add_geneve(0, 16'h86dd, 24'h100000);
      b.add_ipv6(8'h00, 8'd58, 8'd64, IPV6_C, IPV6_D);
      v = new();
      v.set(UNSUPPORTED, 1);
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(14, IPV4_A, IPV4_B, 8'd17, 8'h00, 8'd64);
      v.expect_udp(34, 16'd50002, 16'd6081);
      v.expect_tunnel(2, 42, 32'h100000);
      v.expect_inner_l3(2, 50, IPV6_C, IPV6_D, 8'd58);
      send_both(b, 5'd19, v);

      // geneve with an unknown protocol
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_A, IPV4_B);
      b.add_udp(16'd50003, 16'd6081);
      b.add_geneve(0, 16'h8847, 24'h000042);
      v = new();
      v.set(UNSUPPORTED, 1);
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(14, IPV4_A, IPV4_B, 8'd17, 8'h00, 8'd64);
      v.expect_udp(34, 16'd50003, 16'd6081);
      v.expect_tunnel(2, 42, 32'h000042);
      send_both(b, 5'd0, v);

      // gre without flags, inner ipv4 and udp
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd47, IPV4_A, IPV4_B);
      b.add_gre(0, 0, 0, 16'h0800, 32'h0, 32'h0);
      b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_C, IPV4_D);
      b.add_udp(16'd111, 16'd222);
      v = new();
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(14, IPV4_A, IPV4_B, 8'd47, 8'h00, 8'd64);
      v.expect_tunnel(3, 34, 32'h0);
      v.expect_inner_l3(1, 38, IPV4_C, IPV4_D, 8'd17);
      v.expect_inner_l4(2, 58, 16'd111, 16'd222);
      send_both(b, 5'd1, v);

      // gre with key, inner ipv6 and udp
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd47, IPV4_A, IPV4_B);
      b.add_gre(0, 1, 0, 16'h86dd, 32'hcafe_f00d, 32'h0);
      b.add_ipv6(8'h00, 8'd17, 8'd64, IPV6_C, IPV6_D);
      b.add_udp(16'd1, 16'd2);
      v = new();
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(14, IPV4_A, IPV4_B, 8'd47, 8'h00, 8'd64);
      v.expect_tunnel(3, 34, 32'hcafe_f00d);
      v.expect_inner_l3(2, 42, IPV6_C, IPV6_D, 8'd17);
      v.expect_inner_l4(2, 82, 16'd1, 16'd2);
      send_both(b, 5'd2, v);

      // gre with checksum, key and sequence, inner ethernet, ipv4, udp
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd47, IPV4_A, IPV4_B);
      b.add_gre(1, 1, 1, 16'h6558, 32'h0102_0304, 32'h0000_0099);
      b.add_macs(MAC_C, MAC_D);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_C, IPV4_D);
      b.add_udp(16'd3, 16'd4);
      v = new();
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(14, IPV4_A, IPV4_B, 8'd47, 8'h00, 8'd64);
      v.expect_tunnel(3, 34, 32'h0102_0304);
      v.expect_inner_ethernet(50, MAC_C);
      v.expect_inner_l3(1, 64, IPV4_C, IPV4_D, 8'd17);
      v.expect_inner_l4(2, 84, 16'd3, 16'd4);
      send_both(b, 5'd3, v);

      // gre with checksum and sequence, no key
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd47, IPV4_A, IPV4_B);
      b.add_gre(1, 0, 1, 16'h0800, 32'h0, 32'h0000_0042);
      b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_C, IPV4_D);
      b.add_udp(16'd5, 16'd6);
      v = new();
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(14, IPV4_A, IPV4_B, 8'd47, 8'h00, 8'd64);
      v.expect_tunnel(3, 34, 32'h0);
      v.expect_inner_l3(1, 46, IPV4_C, IPV4_D, 8'd17);
      v.expect_inner_l4(2, 66, 16'd5, 16'd6);
      send_both(b, 5'd4, v);

      // gre with key and sequence over ipv6
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h86dd);
      b.add_ipv6(8'h00, 8'd47, 8'd64, IPV6_A, IPV6_B);
      b.add_gre(0, 1, 1, 16'h0800, 32'h7777_0001, 32'h1);
      b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_C, IPV4_D);
      b.add_udp(16'd7, 16'd8);
      v = new();
      v.expect_ethernet(MAC_A, MAC_B, 16'h86dd);
      v.expect_ipv6(14, IPV6_A, IPV6_B, 8'd47, 8'h00, 8'd64);
      v.expect_tunnel(3, 54, 32'h7777_0001);
      v.expect_inner_l3(1, 66, IPV4_C, IPV4_D, 8'd17);
      v.expect_inner_l4(2, 86, 16'd7, 16'd8);
      send_both(b, 5'd5, v);

      // gre with sequence only, inner ethernet and ipv6 ending at 96 bytes, unsupported next header
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd47, IPV4_A, IPV4_B);
      b.add_gre(0, 0, 1, 16'h6558, 32'h0, 32'h0000_1000);
      b.add_macs(MAC_D, MAC_C);
      b.put16(16'h86dd);
      b.add_ipv6(8'h00, 8'd58, 8'd64, IPV6_C, IPV6_D);
      v = new();
      v.set(UNSUPPORTED, 1);
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(14, IPV4_A, IPV4_B, 8'd47, 8'h00, 8'd64);
      v.expect_tunnel(3, 34, 32'h0);
      v.expect_inner_ethernet(42, MAC_D);
      v.expect_inner_l3(2, 56, IPV6_C, IPV6_D, 8'd58);
      send_both(b, 5'd5, v);

      // gre with checksum and key: the key follows the checksum word
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd47, IPV4_A, IPV4_B);
      b.add_gre(1, 1, 0, 16'h86dd, 32'h00c0_ffee, 32'h0);
      b.add_ipv6(8'h00, 8'd17, 8'd64, IPV6_C, IPV6_D);
      b.add_udp(16'd13, 16'd14);
      v = new();
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(14, IPV4_A, IPV4_B, 8'd47, 8'h00, 8'd64);
      v.expect_tunnel(3, 34, 32'h00c0_ffee);
      v.expect_inner_l3(2, 46, IPV6_C, IPV6_D, 8'd17);
      v.expect_inner_l4(2, 86, 16'd13, 16'd14);
      send_both(b, 5'd5, v);

      // gre with checksum only and an unknown protocol
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd47, IPV4_A, IPV4_B);
      b.add_gre(1, 0, 0, 16'h880b, 32'h0, 32'h0);
      v = new();
      v.set(UNSUPPORTED, 1);
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(14, IPV4_A, IPV4_B, 8'd47, 8'h00, 8'd64);
      v.expect_tunnel(3, 34, 32'h0);
      send_both(b, 5'd6, v);

      // inner ipv4 checksum bad
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd47, IPV4_A, IPV4_B);
      b.add_gre(0, 0, 0, 16'h0800, 32'h0, 32'h0);
      b.add_ipv4(8'h00, 8'd64, 8'd6, IPV4_C, IPV4_D, 1, 0, 0, 1);
      b.add_tcp(16'd9, 16'd10, 8'h08);
      v = new();
      v.set(INNER_CHECKSUM_BAD, 1);
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(14, IPV4_A, IPV4_B, 8'd47, 8'h00, 8'd64);
      v.expect_tunnel(3, 34, 32'h0);
      v.expect_inner_l3(1, 38, IPV4_C, IPV4_D, 8'd6);
      v.expect_inner_l4(1, 62, 16'd9, 16'd10);
      send_both(b, 5'd7, v);

      // inner ipv4 non-first fragment
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_A, IPV4_B);
      b.add_udp(16'd50004, 16'd6081);
      b.add_geneve(0, 16'h0800, 24'h000011);
      b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_C, IPV4_D, 0, 13'd8, 0);
      b.add_udp(16'd1, 16'd2);
      v = new();
      v.set(FRAGMENT, 1);
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(14, IPV4_A, IPV4_B, 8'd17, 8'h00, 8'd64);
      v.expect_udp(34, 16'd50004, 16'd6081);
      v.expect_tunnel(2, 42, 32'h000011);
      v.expect_inner_l3(1, 50, IPV4_C, IPV4_D, 8'd17);
      send_both(b, 5'd8, v);

      // inner gre and inner extension headers are unsupported
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd47, IPV4_A, IPV4_B);
      b.add_gre(0, 0, 0, 16'h0800, 32'h0, 32'h0);
      b.add_ipv4(8'h00, 8'd64, 8'd47, IPV4_C, IPV4_D);
      b.add_gre(0, 0, 0, 16'h0800, 32'h0, 32'h0);
      v = new();
      v.set(UNSUPPORTED, 1);
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(14, IPV4_A, IPV4_B, 8'd47, 8'h00, 8'd64);
      v.expect_tunnel(3, 34, 32'h0);
      v.expect_inner_l3(1, 38, IPV4_C, IPV4_D, 8'd47);
      send_both(b, 5'd9, v);

      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd47, IPV4_A, IPV4_B);
      b.add_gre(0, 0, 0, 16'h86dd, 32'h0, 32'h0);
      b.add_ipv6(8'h00, 8'd0, 8'd64, IPV6_C, IPV6_D);
      b.add_extension(8'd6, 0);
      v = new();
      v.set(UNSUPPORTED, 1);
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(14, IPV4_A, IPV4_B, 8'd47, 8'h00, 8'd64);
      v.expect_tunnel(3, 34, 32'h0);
      v.expect_inner_l3(2, 38, IPV6_C, IPV6_D, 8'd0);
      send_both(b, 5'd10, v);

      // inner ethernet with an mpls ethertype is unsupported
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_A, IPV4_B);
      b.add_udp(16'd50005, 16'd4789);
      b.add_vxlan(24'h000022);
      b.add_macs(MAC_D, MAC_C);
      b.put16(16'h8847);
      b.add_label(20'h1, 1);
      v = new();
      v.set(UNSUPPORTED, 1);
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(14, IPV4_A, IPV4_B, 8'd17, 8'h00, 8'd64);
      v.expect_udp(34, 16'd50005, 16'd4789);
      v.expect_tunnel(1, 42, 32'h000022);
      v.expect_inner_ethernet(50, MAC_D);
      send_both(b, 5'd11, v);

      // profile bit 0 off: no vlan tags
      b = new();
      b.add_macs(MAC_C, MAC_D);
      b.add_tag(16'h8100, 16'h0064);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_A, IPV4_B);
      v = new();
      v.set(UNSUPPORTED, 1);
      v.expect_ethernet(MAC_C, MAC_D, 16'h8100);
      send_both(b, 5'd20, v);

      // profile bit 1 off: no mpls
      b = new();
      b.add_macs(MAC_B, MAC_C);
      b.put16(16'h8847);
      b.add_label(20'h12345, 1);
      b.add_ipv4(8'h00, 8'd64, 8'd6, IPV4_A, IPV4_B);
      v = new();
      v.set(UNSUPPORTED, 1);
      v.expect_ethernet(MAC_B, MAC_C, 16'h8847);
      send_both(b, 5'd21, v);

      // profile bit 2 off: no ipv4, outer or inner
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd6, IPV4_A, IPV4_B);
      v = new();
      v.set(UNSUPPORTED, 1);
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      send_both(b, 5'd22, v);

      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h86dd);
      b.add_ipv6(8'h00, 8'd17, 8'd64, IPV6_A, IPV6_B);
      b.add_udp(16'd50006, 16'd6081);
      b.add_geneve(0, 16'h0800, 24'h000033);
      b.add_ipv4(8'h00, 8'd64, 8'd6, IPV4_C, IPV4_D);
      v = new();
      v.set(UNSUPPORTED, 1);
      v.expect_ethernet(MAC_A, MAC_B, 16'h86dd);
      v.expect_ipv6(14, IPV6_A, IPV6_B, 8'd17, 8'h00, 8'd64);
      v.expect_udp(54, 16'd50006, 16'd6081);
      v.expect_tunnel(2, 62, 32'h000033);
      send_both(b, 5'd22, v);

      // profile bit 3 off: no ipv6, outer or inner
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h86dd);
      b.add_ipv6(8'h00, 8'd17, 8'd64, IPV6_A, IPV6_B);
      v = new();
      v.set(UNSUPPORTED, 1);
      v.expect_ethernet(MAC_A, MAC_B, 16'h86dd);
      send_both(b, 5'd23, v);

      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_A, IPV4_B);
      b.add_udp(16'd50007, 16'd4789);
      b.add_vxlan(24'h000044);
      b.add_macs(MAC_C, MAC_D);
      b.put16(16'h86dd);
      b.add_ipv6(8'h00, 8'd17, 8'd64, IPV6_C, IPV6_D);
      v = new();
      v.set(UNSUPPORTED, 1);
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(14, IPV4_A, IPV4_B, 8'd17, 8'h00, 8'd64);
      v.expect_udp(34, 16'd50007, 16'd4789);
      v.expect_tunnel(1, 42, 32'h000044);
      v.expect_inner_ethernet(50, MAC_C);
      send_both(b, 5'd23, v);

      // profile bit 4 off: no extension headers
      b = new();
      b.add_macs(MAC_D, MAC_A);
      b.put16(16'h86dd);
      b.add_ipv6(8'h00, 8'd0, 8'd64, IPV6_A, IPV6_B);
      b.add_extension(8'd6, 0);
      v = new();
      v.set(UNSUPPORTED, 1);
      v.expect_ethernet(MAC_D, MAC_A, 16'h86dd);
      v.expect_ipv6(14, IPV6_A, IPV6_B, 8'd0, 8'h00, 8'd64);
      send_both(b, 5'd24, v);

      // profile bit 5 off: no tcp or udp, outer or inner
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd6, IPV4_A, IPV4_B);
      b.add_tcp(16'd1, 16'd2, 8'h02);
      v = new();
      v.set(UNSUPPORTED, 1);
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(14, IPV4_A, IPV4_B, 8'd6, 8'h00, 8'd64);
      send_both(b, 5'd25, v);

      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd47, IPV4_A, IPV4_B);
      b.add_gre(0, 0, 0, 16'h0800, 32'h0, 32'h0);
      b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_C, IPV4_D);
      b.add_udp(16'd1, 16'd2);
      v = new();
      v.set(UNSUPPORTED, 1);
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(14, IPV4_A, IPV4_B, 8'd47, 8'h00, 8'd64);
      v.expect_tunnel(3, 34, 32'h0);
      v.expect_inner_l3(1, 38, IPV4_C, IPV4_D, 8'd17);
      send_both(b, 5'd25, v);

      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd47, IPV4_A, IPV4_B);
      b.add_gre(0, 1, 0, 16'h86dd, 32'h0000_0025, 32'h0);
      b.add_ipv6(8'h00, 8'd6, 8'd64, IPV6_C, IPV6_D);
      b.add_tcp(16'd1, 16'd2, 8'h02);
      v = new();
      v.set(UNSUPPORTED, 1);
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(14, IPV4_A, IPV4_B, 8'd47, 8'h00, 8'd64);
      v.expect_tunnel(3, 34, 32'h0000_0025);
      v.expect_inner_l3(2, 42, IPV6_C, IPV6_D, 8'd6);
      send_both(b, 5'd25, v);

      // profile bit 6 off: vxlan payload left unparsed
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_A, IPV4_B);
      b.add_udp(16'd50008, 16'd4789);
      b.add_vxlan(24'h000055);
      v = new();
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(14, IPV4_A, IPV4_B, 8'd17, 8'h00, 8'd64);
      v.expect_udp(34, 16'd50008, 16'd4789);
      send_both(b, 5'd26, v);

      // profile bit 7 off: geneve payload left unparsed
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_A, IPV4_B);
      b.add_udp(16'd50009, 16'd6081);
      b.add_geneve(0, 16'h6558, 24'h000066);
      v = new();
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(14, IPV4_A, IPV4_B, 8'd17, 8'h00, 8'd64);
      v.expect_udp(34, 16'd50009, 16'd6081);
      send_both(b, 5'd27, v);

      // profile bit 8 off: no gre
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h86dd);
      b.add_ipv6(8'h00, 8'd47, 8'd64, IPV6_A, IPV6_B);
      b.add_gre(0, 0, 0, 16'h0800, 32'h0, 32'h0);
      v = new();
      v.set(UNSUPPORTED, 1);
      v.expect_ethernet(MAC_A, MAC_B, 16'h86dd);
      v.expect_ipv6(14, IPV6_A, IPV6_B, 8'd47, 8'h00, 8'd64);
      send_both(b, 5'd28, v);

      // the other profiles leave these packets alone
      b = new();
      b.add_macs(MAC_C, MAC_D);
      b.add_tag(16'h8100, 16'h0064);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd47, IPV4_A, IPV4_B);
      b.add_gre(0, 0, 0, 16'h0800, 32'h0, 32'h0);
      b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_C, IPV4_D);
      b.add_udp(16'd1, 16'd2);
      for (int port = 21; port < 29; port++) begin
        if (port == 22 || port == 25) begin
          continue;
        end
        v = new();
        v.set(VLAN_COUNT, 1);
        v.set(TCI0, 16'h0064);
        v.expect_ethernet(MAC_C, MAC_D, 16'h0800);
        v.expect_ipv4(18, IPV4_A, IPV4_B, 8'd47, 8'h00, 8'd64);
        if (port == 28) begin
          v.set(UNSUPPORTED, 1);
        end
        else begin
          v.expect_tunnel(3, 38, 32'h0);
          v.expect_inner_l3(1, 42, IPV4_C, IPV4_D, 8'd17);
          v.expect_inner_l4(2, 62, 16'd1, 16'd2);
        end
        send_both(b, 5'(port), v);
      end

      // profile zero: nothing past ethernet
      b = new();
      b.add_macs(MAC_C, MAC_D);
      b.add_tag(16'h8100, 16'h0064);
      b.put16(16'h0800);
      v = new();
      v.set(UNSUPPORTED, 1);
      v.expect_ethernet(MAC_C, MAC_D, 16'h8100);
      send_both(b, 5'd29, v);

      // non-first ipv4 fragment, its payload reading as udp to the vxlan port and a whole inner stack
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h04, 8'd99, 8'd17, IPV4_B, IPV4_A, 0, 13'd185, 0);
      b.add_udp(16'd50020, 16'h12b5);
      b.add_vxlan(24'h00f00d);
      b.add_macs(MAC_C, MAC_D);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_C, IPV4_D);
      b.add_udp(16'd1111, 16'd2222);
      v = new();
      v.name = "ipv4 non-first fragment with a vxlan-like payload";
      v.set(FRAGMENT, 1);
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(14, IPV4_B, IPV4_A, 8'd17, 8'h04, 8'd99);
      send_both(b, 5'd14, v);

      // the same behind an ipv6 fragment header with a non-zero offset
      b = new();
      b.add_macs(MAC_D, MAC_A);
      b.put16(16'h86dd);
      b.add_ipv6(8'h00, 8'd44, 8'd64, IPV6_A, IPV6_B);
      b.add_fragment(8'd17, 13'd185, 1);
      b.add_udp(16'd50021, 16'h12b5);
      b.add_vxlan(24'h00f00e);
      b.add_macs(MAC_C, MAC_D);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_C, IPV4_D);
      b.add_udp(16'd1111, 16'd2222);
      v = new();
      v.name = "ipv6 non-first fragment with a vxlan-like payload";
      v.set(FRAGMENT, 1);
      v.set(EXTENSION_COUNT, 1);
      v.set(EXTENSION0_OFFSET, 54);
      v.expect_ethernet(MAC_D, MAC_A, 16'h86dd);
      v.expect_ipv6(14, IPV6_A, IPV6_B, 8'd17, 8'h00, 8'd64);
      send_both(b, 5'd14, v);

      // inner ipv4 non-first fragment behind vxlan, its payload reading as udp: no inner l4
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_A, IPV4_B);
      b.add_udp(16'd50022, 16'd4789);
      b.add_vxlan(24'h00f00f);
      b.add_macs(MAC_C, MAC_D);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_C, IPV4_D, 0, 13'd185, 1);
      b.add_udp(16'd3333, 16'd4444);
      v = new();
      v.name = "inner ipv4 non-first fragment behind vxlan";
      v.set(FRAGMENT, 1);
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(14, IPV4_A, IPV4_B, 8'd17, 8'h00, 8'd64);
      v.expect_udp(34, 16'd50022, 16'd4789);
      v.expect_tunnel(1, 42, 32'h00f00f);
      v.expect_inner_ethernet(50, MAC_C);
      v.expect_inner_l3(1, 64, IPV4_C, IPV4_D, 8'd17);
      send_both(b, 5'd15, v);

      // inner ipv6 takes no extension headers: a fragment header, first or not, is an unsupported next header
      for (int k = 0; k < 2; k++) begin
        b = new();
        b.add_macs(MAC_A, MAC_B);
        b.put16(16'h0800);
        b.add_ipv4(8'h00, 8'd64, 8'd47, IPV4_A, IPV4_B);
        b.add_gre(0, 0, 0, 16'h86dd, 32'h0, 32'h0);
        b.add_ipv6(8'h00, 8'd44, 8'd64, IPV6_C, IPV6_D);
        b.add_fragment(8'd17, (k == 0) ? 13'd0 : 13'd185, 0);
        b.add_udp(16'd5555, 16'd6666);
        v = new();
        v.name = (k == 0) ? "inner ipv6 with a first fragment header" : "inner ipv6 with a non-first fragment header";
        v.set(UNSUPPORTED, 1);
        v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
        v.expect_ipv4(14, IPV4_A, IPV4_B, 8'd47, 8'h00, 8'd64);
        v.expect_tunnel(3, 34, 32'h0);
        v.expect_inner_l3(2, 38, IPV6_C, IPV6_D, 8'd44);
        send_both(b, 5'd15, v);
      end
    endfunction

    // data packet with one vlan tag of this tpid, ipv4 and udp
    function void send_tagged(logic [15:0] tpid, logic [4:0] port, bit with_tag);
      packet b;
      header_vector v;
      b = new();
      b.add_macs(MAC_C, MAC_D);
      b.add_tag(tpid, 16'h0a0a);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_A, IPV4_B);
      b.add_udp(16'd100, 16'd200);
      v = new();
      if (with_tag) begin
        v.set(VLAN_COUNT, 1);
        v.set(TCI0, 16'h0a0a);
        v.expect_ethernet(MAC_C, MAC_D, 16'h0800);
        v.expect_ipv4(18, IPV4_A, IPV4_B, 8'd17, 8'h00, 8'd64);
        v.expect_udp(38, 16'd100, 16'd200);
      end
      else begin
        v.set(UNSUPPORTED, 1);
        v.expect_ethernet(MAC_C, MAC_D, tpid);
      end
      send(b, port, v, 64);
    endfunction

    // data packet with ipv4 and udp to this port, and vxlan or geneve behind it
    function void send_udp(logic [15:0] port_number, int tunnel);
      packet b;
      header_vector v;
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_A, IPV4_B);
      b.add_udp(16'd7000, port_number);
      b.add_vxlan(24'h0c0c0c);
      b.add_ipv4(8'h00, 8'd64, 8'd6, IPV4_C, IPV4_D);
      v = new();
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(14, IPV4_A, IPV4_B, 8'd17, 8'h00, 8'd64);
      v.expect_udp(34, 16'd7000, port_number);
      if (tunnel == 1) begin
        // the ipv4 bytes after vxlan read as inner ethernet, with ethertype 0xac10 from the source address
        v.expect_tunnel(1, 42, 32'h0c0c0c);
        v.expect_inner_ethernet(50, {8'h45, 8'h00, 8'h00, 8'd46, 8'h1c, 8'h46});
        v.set(UNSUPPORTED, 1);
      end
      else if (tunnel == 2) begin
        // vxlan read as geneve: eight option words and protocol 0x0000
        v.expect_tunnel(2, 42, 32'h0c0c0c);
        v.set(UNSUPPORTED, 1);
      end
      send(b, 5'd3, v, 128);
    endfunction

    // every register read at reset, written and read back; rejected and colliding operations
    function void test_config();
      logic [31:0] reset_value [64];
      logic [31:0] value;
      header_vector v;
      packet b;

      for (int address = 0; address < 64; address++) begin
        reset_value[address] = (address >= 32) ? 32'h1ff : 32'h0;
      end
      reset_value[0] = 32'h88a8;
      reset_value[1] = 32'h8100;
      reset_value[2] = 32'd4789;
      reset_value[3] = 32'd6081;

      // reset values
      for (int address = 0; address < 4; address++) begin
        read_register(8'(address), reset_value[address]);
      end
      for (int address = 32; address < 64; address++) begin
        read_register(8'(address), reset_value[address]);
      end

      // write with bits above the width, then read back, the next word included
      for (int address = 0; address < 64; address++) begin
        if (address >= 4 && address < 32) begin
          continue;
        end
        for (int half = 0; half < 2; half++) begin
          value = 32'h5a00_0000 | 32'(address * 32'h0123 + 32'h0f00 + half * 32'h0a5);
          stream.align(half);
          write_register(8'(address), value);
          stream.flush();
          read_register(8'(address), (address >= 32) ? (value & 32'h1ff) : (value & 32'hffff));
        end
      end

      // back to the reset values
      for (int address = 0; address < 64; address++) begin
        if (address >= 4 && address < 32) begin
          continue;
        end
        write_register(8'(address), reset_value[address]);
      end
      stream.idle(1);
      for (int address = 0; address < 64; address++) begin
        if (address < 4 || address >= 32) begin
          read_register(8'(address), reset_value[address]);
        end
      end

      // rejected operations in both halves, each followed by a read
      for (int half = 0; half < 2; half++) begin
        stream.align(half);
        operation(8'h01, 8'h00, 32'h0000_1111, header_vector::reply(1, 0, 8'h00, 8'h01), 64, 1);
        read_register(8'h00, 32'h88a8);
        stream.align(half);
        operation(8'h02, 8'h01, 32'h0, header_vector::reply(1, 0, 8'h01, 8'h02), 64, 1);
        read_register(8'h01, 32'h8100);

        // ends after the next word
        stream.align(half);
        operation(8'h01, 8'h02, 32'h0000_2222, header_vector::reply(1, 0, 8'h02, 8'h01), 300);
        read_register(8'h02, 32'd4789);

        // ends in the next word, carried out
        stream.align(half);
        operation(8'h01, 8'h03, 32'h0000_3333, header_vector::reply(0, 0, 8'h03, 8'h01), 150);
        read_register(8'h03, 32'h3333);
        write_register(8'h03, 32'd6081);

        // other operation codes
        stream.align(half);
        operation(8'h03, 8'h00, 32'h0000_4444, header_vector::reply(1, 0, 8'h00, 8'h03));
        read_register(8'h00, 32'h88a8);
        stream.align(half);
        operation(8'h00, 8'h01, 32'h0000_5555, header_vector::reply(1, 0, 8'h01, 8'h00));
        read_register(8'h01, 32'h8100);
        stream.align(half);
        operation(8'h81, 8'h21, 32'h0000_0000, header_vector::reply(1, 0, 8'h21, 8'h81));
        read_register(8'h21, 32'h1ff);

        // addresses outside the map
        stream.align(half);
        operation(8'h01, 8'h04, 32'h0000_6666, header_vector::reply(1, 0, 8'h04, 8'h01));
        read_register(8'h00, 32'h88a8);
        stream.align(half);
        operation(8'h01, 8'h1f, 32'h0000_0000, header_vector::reply(1, 0, 8'h1f, 8'h01));
        read_register(8'h3f, 32'h1ff);
        stream.align(half);
        operation(8'h01, 8'h40, 32'h0000_0000, header_vector::reply(1, 0, 8'h40, 8'h01));
        read_register(8'h20, 32'h1ff);
        stream.align(half);
        operation(8'h02, 8'hff, 32'h0000_0000, header_vector::reply(1, 0, 8'hff, 8'h02));
        read_register(8'h01, 32'h8100);
      end

      // two writes to one register in one word: half 1 stands
      stream.align(0);
      write_register(8'h01, 32'h0000_a0a0);
      write_register(8'h01, 32'h0000_b0b0);
      read_register(8'h01, 32'hb0b0);

      // write and read of one register in one word read the old value, either order
      stream.align(0);
      write_register(8'h01, 32'h0000_c0c0);
      read_register(8'h01, 32'hb0b0);
      stream.align(0);
      read_register(8'h01, 32'hc0c0);
      write_register(8'h01, 32'h0000_8100);
      read_register(8'h01, 32'h8100);

      // writes to two registers in one word both take effect
      stream.align(0);
      write_register(8'h02, 32'h0000_1111);
      write_register(8'h03, 32'h0000_2222);
      read_register(8'h02, 32'h1111);
      read_register(8'h03, 32'h2222);

      // vxlan and geneve ports follow their registers
      stream.idle(1);
      send_udp(16'h1111, 1);
      send_udp(16'h2222, 2);
      send_udp(16'd4789, 0);
      send_udp(16'd6081, 0);

      // vxlan compared first when both ports are equal
      write_register(8'h03, 32'h0000_1111);
      stream.idle(1);
      send_udp(16'h1111, 1);
      send_udp(16'h2222, 0);
      write_register(8'h02, 32'd4789);
      write_register(8'h03, 32'd6081);

      // a write and data packets in one word: data sees the old value, the next word the new
      stream.align(0);
      write_register(8'h01, 32'h0000_9999);
      send_tagged(16'h9999, 5'd7, 0);
      send_tagged(16'h9999, 5'd7, 1);
      send_tagged(16'h8100, 5'd7, 0);
      stream.align(0);
      send_tagged(16'h9999, 5'd8, 1);
      write_register(8'h01, 32'h0000_8100);
      send_tagged(16'h9999, 5'd8, 0);
      send_tagged(16'h8100, 5'd8, 1);

      // a profile write in half 0 and a packet of that port in half 1
      stream.align(0);
      write_register(8'h20 + 8'd9, 32'h1fe);
      send_tagged(16'h8100, 5'd9, 1);
      send_tagged(16'h8100, 5'd9, 0);
      write_register(8'h20 + 8'd9, 32'h1ff);
      send_tagged(16'h8100, 5'd9, 1);

      // tpid0 as 0x0800 makes a tag of an ipv4 ethertype
      write_register(8'h00, 32'h0000_0800);
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.add_tag(16'h0800, 16'h4500);
      b.put16(16'h86dd);
      b.add_ipv6(8'h00, 8'd17, 8'd64, IPV6_A, IPV6_B);
      b.add_udp(16'd1, 16'd2);
      v = new();
      v.set(VLAN_COUNT, 1);
      v.set(TCI0, 16'h4500);
      v.expect_ethernet(MAC_A, MAC_B, 16'h86dd);
      v.expect_ipv6(18, IPV6_A, IPV6_B, 8'd17, 8'h00, 8'd64);
      v.expect_udp(58, 16'd1, 16'd2);
      send(b, 5'd4, v);
      write_register(8'h00, 32'h0000_88a8);
      stream.flush();
      send_tagged(16'h88a8, 5'd4, 1);

      // replies are read back after the traffic
      stream.idle(3);
      for (int address = 0; address < 4; address++) begin
        read_register(8'(address), reset_value[address]);
      end
      read_register(8'h29, 32'h1ff);
    endfunction

    // a packet at half 0, at half 1 and across two words
    function void send_placed(packet b, logic [4:0] port, header_vector v, int length);
      stream.align(0);
      send(b, port, v, length);
      stream.align(1);
      send(b, port, v, length);
      send(b, port, v, length, 0, 13);
    endfunction

    // 64-byte packets cut inside each header type, and long packets cut at the parse depth
    function void test_truncation();
      packet b;
      header_vector v;

      // tcp
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h86dd);
      b.add_ipv6(8'h11, 8'd6, 8'd64, IPV6_A, IPV6_B);
      b.add_tcp(16'd1, 16'd2, 8'h02);
      v = new();
      v.set(TRUNCATED_END, 1);
      v.expect_ethernet(MAC_A, MAC_B, 16'h86dd);
      v.expect_ipv6(14, IPV6_A, IPV6_B, 8'd6, 8'h11, 8'd64);
      v.set(L4_TYPE, 1);
      v.set(L4_OFFSET, 54);
      send_placed(b, 5'd1, v, 64);

      // ipv6 behind two tags and four labels
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.add_tag(16'h88a8, 16'h0001);
      b.add_tag(16'h8100, 16'h0002);
      b.put16(16'h8847);
      b.add_label(20'h00011, 0);
      b.add_label(20'h00022, 0);
      b.add_label(20'h00033, 0);
      b.add_label(20'h00044, 1);
      b.add_ipv6(8'h00, 8'd17, 8'd64, IPV6_A, IPV6_B);
      v = new();
      v.set(TRUNCATED_END, 1);
      v.set(VLAN_COUNT, 2);
      v.set(TCI0, 16'h0001);
      v.set(TCI1, 16'h0002);
      v.set(MPLS_COUNT, 4);
      v.set(LABEL0, 20'h00011);
      v.set(LABEL1, 20'h00022);
      v.set(LABEL2, 20'h00033);
      v.set(LABEL3, 20'h00044);
      v.expect_ethernet(MAC_A, MAC_B, 16'h8847);
      v.set(L3_TYPE, 2);
      v.set(L3_OFFSET, 38);
      send_placed(b, 5'd2, v, 64);

      // ipv4 with fifteen words
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.add_tag(16'h8100, 16'h0003);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd6, IPV4_A, IPV4_B, 10);
      v = new();
      v.set(TRUNCATED_END, 1);
      v.set(VLAN_COUNT, 1);
      v.set(TCI0, 16'h0003);
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.set(L3_TYPE, 1);
      v.set(L3_OFFSET, 18);
      send_placed(b, 5'd3, v, 64);

      // ipv6 extension header
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h86dd);
      b.add_ipv6(8'h00, 8'd0, 8'd64, IPV6_A, IPV6_B);
      b.add_extension(8'd6, 2);
      v = new();
      v.set(TRUNCATED_END, 1);
      v.expect_ethernet(MAC_A, MAC_B, 16'h86dd);
      v.expect_ipv6(14, IPV6_A, IPV6_B, 8'd0, 8'h00, 8'd64);
      v.set(EXTENSION_COUNT, 1);
      v.set(EXTENSION0_OFFSET, 54);
      send_placed(b, 5'd4, v, 64);

      // udp behind two tags and four labels
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.add_tag(16'h88a8, 16'h0001);
      b.add_tag(16'h8100, 16'h0002);
      b.put16(16'h8847);
      b.add_label(20'h00011, 0);
      b.add_label(20'h00022, 0);
      b.add_label(20'h00033, 0);
      b.add_label(20'h00044, 1);
      b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_A, IPV4_B);
      b.add_udp(16'd3, 16'd4);
      v = new();
      v.set(TRUNCATED_END, 1);
      v.set(VLAN_COUNT, 2);
      v.set(TCI0, 16'h0001);
      v.set(TCI1, 16'h0002);
      v.set(MPLS_COUNT, 4);
      v.set(LABEL0, 20'h00011);
      v.set(LABEL1, 20'h00022);
      v.set(LABEL2, 20'h00033);
      v.set(LABEL3, 20'h00044);
      v.expect_ethernet(MAC_A, MAC_B, 16'h8847);
      v.expect_ipv4(38, IPV4_A, IPV4_B, 8'd17, 8'h00, 8'd64);
      v.set(L4_TYPE, 2);
      v.set(L4_OFFSET, 58);
      send_placed(b, 5'd5, v, 64);

      // vxlan
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h86dd);
      b.add_ipv6(8'h00, 8'd17, 8'd64, IPV6_A, IPV6_B);
      b.add_udp(16'd5, 16'd4789);
      b.add_vxlan(24'h654321);
      v = new();
      v.set(TRUNCATED_END, 1);
      v.expect_ethernet(MAC_A, MAC_B, 16'h86dd);
      v.expect_ipv6(14, IPV6_A, IPV6_B, 8'd17, 8'h00, 8'd64);
      v.expect_udp(54, 16'd5, 16'd4789);
      v.expect_tunnel(1, 62, 32'h0);
      send_placed(b, 5'd6, v, 64);

      // geneve with options
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_A, IPV4_B);
      b.add_udp(16'd6, 16'd6081);
      b.add_geneve(4, 16'h6558, 24'h111111);
      v = new();
      v.set(TRUNCATED_END, 1);
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(14, IPV4_A, IPV4_B, 8'd17, 8'h00, 8'd64);
      v.expect_udp(34, 16'd6, 16'd6081);
      v.expect_tunnel(2, 42, 32'h0);
      send_placed(b, 5'd7, v, 64);

      // gre with all options
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h86dd);
      b.add_ipv6(8'h00, 8'd47, 8'd64, IPV6_A, IPV6_B);
      b.add_gre(1, 1, 1, 16'h0800, 32'h2222_2222, 32'h3);
      v = new();
      v.set(TRUNCATED_END, 1);
      v.expect_ethernet(MAC_A, MAC_B, 16'h86dd);
      v.expect_ipv6(14, IPV6_A, IPV6_B, 8'd47, 8'h00, 8'd64);
      v.expect_tunnel(3, 54, 32'h0);
      send_placed(b, 5'd8, v, 64);

      // inner ethernet
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.add_tag(16'h8100, 16'h0004);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_A, IPV4_B);
      b.add_udp(16'd7, 16'd4789);
      b.add_vxlan(24'h000abc);
      b.add_macs(MAC_C, MAC_D);
      b.put16(16'h0800);
      v = new();
      v.set(TRUNCATED_END, 1);
      v.set(VLAN_COUNT, 1);
      v.set(TCI0, 16'h0004);
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(18, IPV4_A, IPV4_B, 8'd17, 8'h00, 8'd64);
      v.expect_udp(38, 16'd7, 16'd4789);
      v.expect_tunnel(1, 46, 32'h000abc);
      v.set(INNER_ETHERNET, 1);
      v.set(INNER_ETHERNET_OFFSET, 54);
      send_placed(b, 5'd9, v, 64);

      // inner ipv4 behind gre with all options
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.add_tag(16'h8100, 16'h0005);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd47, IPV4_A, IPV4_B);
      b.add_gre(1, 1, 1, 16'h0800, 32'h4444_4444, 32'h5);
      b.add_ipv4(8'h00, 8'd64, 8'd6, IPV4_C, IPV4_D);
      v = new();
      v.set(TRUNCATED_END, 1);
      v.set(VLAN_COUNT, 1);
      v.set(TCI0, 16'h0005);
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(18, IPV4_A, IPV4_B, 8'd47, 8'h00, 8'd64);
      v.expect_tunnel(3, 38, 32'h4444_4444);
      v.set(INNER_L3_TYPE, 1);
      v.set(INNER_L3_OFFSET, 54);
      send_placed(b, 5'd10, v, 64);

      // inner ipv6
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd47, IPV4_A, IPV4_B);
      b.add_gre(0, 0, 0, 16'h86dd, 32'h0, 32'h0);
      b.add_ipv6(8'h00, 8'd6, 8'd64, IPV6_C, IPV6_D);
      v = new();
      v.set(TRUNCATED_END, 1);
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(14, IPV4_A, IPV4_B, 8'd47, 8'h00, 8'd64);
      v.expect_tunnel(3, 34, 32'h0);
      v.set(INNER_L3_TYPE, 2);
      v.set(INNER_L3_OFFSET, 38);
      send_placed(b, 5'd11, v, 64);

      // inner tcp
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd47, IPV4_A, IPV4_B);
      b.add_gre(0, 0, 0, 16'h0800, 32'h0, 32'h0);
      b.add_ipv4(8'h00, 8'd64, 8'd6, IPV4_C, IPV4_D);
      b.add_tcp(16'd8, 16'd9, 8'h10);
      v = new();
      v.set(TRUNCATED_END, 1);
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(14, IPV4_A, IPV4_B, 8'd47, 8'h00, 8'd64);
      v.expect_tunnel(3, 34, 32'h0);
      v.expect_inner_l3(1, 38, IPV4_C, IPV4_D, 8'd6);
      v.set(INNER_L4_TYPE, 1);
      v.set(INNER_L4_OFFSET, 58);
      send_placed(b, 5'd12, v, 64);

      // inner udp
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.add_tag(16'h88a8, 16'h0006);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd47, IPV4_A, IPV4_B);
      b.add_gre(0, 0, 0, 16'h0800, 32'h0, 32'h0);
      b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_C, IPV4_D);
      b.add_udp(16'd10, 16'd11);
      v = new();
      v.set(TRUNCATED_END, 1);
      v.set(VLAN_COUNT, 1);
      v.set(TCI0, 16'h0006);
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(18, IPV4_A, IPV4_B, 8'd47, 8'h00, 8'd64);
      v.expect_tunnel(3, 38, 32'h0);
      v.expect_inner_l3(1, 42, IPV4_C, IPV4_D, 8'd17);
      v.set(INNER_L4_TYPE, 2);
      v.set(INNER_L4_OFFSET, 62);
      send_placed(b, 5'd13, v, 64);

      // tcp with fifteen words
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd6, IPV4_A, IPV4_B);
      b.add_tcp(16'd12, 16'd13, 8'h01, 15);
      v = new();
      v.set(TRUNCATED_END, 1);
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(14, IPV4_A, IPV4_B, 8'd6, 8'h00, 8'd64);
      v.set(L4_TYPE, 1);
      v.set(L4_OFFSET, 34);
      send_placed(b, 5'd14, v, 64);

      // inner ethernet ends at the packet end, inner ipv4 is cut
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_A, IPV4_B);
      b.add_udp(16'd14, 16'd4789);
      b.add_vxlan(24'h000def);
      b.add_macs(MAC_C, MAC_D);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd6, IPV4_C, IPV4_D);
      v = new();
      v.set(TRUNCATED_END, 1);
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(14, IPV4_A, IPV4_B, 8'd17, 8'h00, 8'd64);
      v.expect_udp(34, 16'd14, 16'd4789);
      v.expect_tunnel(1, 42, 32'h000def);
      v.expect_inner_ethernet(50, MAC_C);
      v.set(INNER_L3_TYPE, 1);
      v.set(INNER_L3_OFFSET, 64);
      send_placed(b, 5'd15, v, 64);

      // tcp ends two bytes before the packet end: nothing is cut
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.add_tag(16'h88a8, 16'h0007);
      b.add_tag(16'h8100, 16'h0008);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd6, IPV4_A, IPV4_B);
      b.add_tcp(16'd15, 16'd16, 8'h04);
      v = new();
      v.set(VLAN_COUNT, 2);
      v.set(TCI0, 16'h0007);
      v.set(TCI1, 16'h0008);
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(22, IPV4_A, IPV4_B, 8'd6, 8'h00, 8'd64);
      v.expect_tcp(42, 16'd15, 16'd16, 8'h04);
      send_placed(b, 5'd16, v, 64);

      // parse depth: a 128-byte hop-by-hop header starts below any allowed depth and ends past it
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h86dd);
      b.add_ipv6(8'h00, 8'd0, 8'd64, IPV6_A, IPV6_B);
      b.add_extension(8'd6, 15);
      b.add_tcp(16'd17, 16'd18, 8'h08);
      v = new();
      v.set(TRUNCATED_DEPTH, 1);
      v.expect_ethernet(MAC_A, MAC_B, 16'h86dd);
      v.expect_ipv6(14, IPV6_A, IPV6_B, 8'd0, 8'h00, 8'd64);
      v.set(EXTENSION_COUNT, 1);
      v.set(EXTENSION0_OFFSET, 54);
      send_placed(b, 5'd17, v, 300);
      send_placed(b, 5'd17, v, PARSE_DEPTH + 1);

      // the same packet ending at the parse depth is cut at its end
      v = new();
      v.set(TRUNCATED_END, 1);
      v.expect_ethernet(MAC_A, MAC_B, 16'h86dd);
      v.expect_ipv6(14, IPV6_A, IPV6_B, 8'd0, 8'h00, 8'd64);
      v.set(EXTENSION_COUNT, 1);
      v.set(EXTENSION0_OFFSET, 54);
      send_placed(b, 5'd18, v, PARSE_DEPTH);

      // parse depth: tcp with fifteen words after destination options
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h86dd);
      b.add_ipv6(8'h00, 8'd60, 8'd64, IPV6_A, IPV6_B);
      b.add_extension(8'd6, 1);
      b.add_tcp(16'd19, 16'd20, 8'h01, 15);
      v = new();
      v.set(TRUNCATED_DEPTH, 1);
      v.expect_ethernet(MAC_A, MAC_B, 16'h86dd);
      v.expect_ipv6(14, IPV6_A, IPV6_B, 8'd6, 8'h00, 8'd64);
      v.set(EXTENSION_COUNT, 1);
      v.set(EXTENSION0_OFFSET, 54);
      v.set(L4_TYPE, 1);
      v.set(L4_OFFSET, 70);
      send_placed(b, 5'd19, v, 300);

      // parse depth: inner ipv4 with fifteen words behind two tags and vxlan
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.add_tag(16'h88a8, 16'h0001);
      b.add_tag(16'h8100, 16'h0002);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_A, IPV4_B);
      b.add_udp(16'd21, 16'd4789);
      b.add_vxlan(24'h777777);
      b.add_macs(MAC_C, MAC_D);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd6, IPV4_C, IPV4_D, 10);
      v = new();
      v.set(TRUNCATED_DEPTH, 1);
      v.set(VLAN_COUNT, 2);
      v.set(TCI0, 16'h0001);
      v.set(TCI1, 16'h0002);
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(22, IPV4_A, IPV4_B, 8'd17, 8'h00, 8'd64);
      v.expect_udp(42, 16'd21, 16'd4789);
      v.expect_tunnel(1, 50, 32'h777777);
      v.expect_inner_ethernet(58, MAC_C);
      v.set(INNER_L3_TYPE, 1);
      v.set(INNER_L3_OFFSET, 72);
      send_placed(b, 5'd20, v, 1500);

      // parse depth: geneve with 63 option words
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_A, IPV4_B);
      b.add_udp(16'd22, 16'd6081);
      b.add_geneve(63, 16'h6558, 24'h888888);
      v = new();
      v.set(TRUNCATED_DEPTH, 1);
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(14, IPV4_A, IPV4_B, 8'd17, 8'h00, 8'd64);
      v.expect_udp(34, 16'd22, 16'd6081);
      v.expect_tunnel(2, 42, 32'h0);
      send_placed(b, 5'd21, v, 400);

      // inner ipv4 ends exactly at the parse depth and is kept, inner tcp is cut (depths up to 124)
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_A, IPV4_B);
      b.add_udp(16'd23, 16'd4789);
      b.add_vxlan(24'h999999);
      b.add_macs(MAC_C, MAC_D);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd6, IPV4_C, IPV4_D, (PARSE_DEPTH - 64) / 4 - 5);
      b.add_tcp(16'd24, 16'd25, 8'h02);
      v = new();
      v.set(TRUNCATED_DEPTH, 1);
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.expect_ipv4(14, IPV4_A, IPV4_B, 8'd17, 8'h00, 8'd64);
      v.expect_udp(34, 16'd23, 16'd4789);
      v.expect_tunnel(1, 42, 32'h999999);
      v.expect_inner_ethernet(50, MAC_C);
      v.expect_inner_l3(1, 64, IPV4_C, IPV4_D, 8'd6);
      v.set(INNER_L4_TYPE, 1);
      v.set(INNER_L4_OFFSET, PARSE_DEPTH);
      send_placed(b, 5'd22, v, 300);
    endfunction

    // one of the workload's packet kinds, with random fields, headers within 64 bytes
    function header_vector workload_packet(int kind, packet b);
      header_vector v;
      logic [47:0] destination_mac;
      logic [47:0] source_mac;
      logic [127:0] source;
      logic [127:0] destination;
      logic [15:0] source_port;
      logic [15:0] destination_port;
      logic [15:0] tci;
      logic [19:0] label;
      logic [7:0] tos;
      logic [7:0] flags;
      destination_mac = random48();
      source_mac = random48();
      source = {96'd0, random32()};
      destination = {96'd0, random32()};
      source_port = 16'(random32());
      destination_port = 16'(random_range(1, 4000));
      tci = 16'(random32());
      label = 20'(random32());
      tos = 8'(random32());
      flags = 8'(random32());
      v = new();
      b.add_macs(destination_mac, source_mac);
      case (kind)
        0: begin
          b.put16(16'h0800);
          b.add_ipv4(tos, 8'd64, 8'd6, source[31:0], destination[31:0]);
          b.add_tcp(source_port, destination_port, flags);
          v.expect_ethernet(destination_mac, source_mac, 16'h0800);
          v.expect_ipv4(14, source, destination, 8'd6, tos, 8'd64);
          v.expect_tcp(34, source_port, destination_port, flags);
        end
        1: begin
          b.add_tag(16'h8100, tci);
          b.put16(16'h0800);
          b.add_ipv4(tos, 8'd63, 8'd17, source[31:0], destination[31:0]);
          b.add_udp(source_port, destination_port);
          v.set(VLAN_COUNT, 1);
          v.set(TCI0, tci);
          v.expect_ethernet(destination_mac, source_mac, 16'h0800);
          v.expect_ipv4(18, source, destination, 8'd17, tos, 8'd63);
          v.expect_udp(38, source_port, destination_port);
        end
        2: begin
          b.put16(16'h8847);
          b.add_label(label, 0);
          b.add_label(~label, 1);
          b.add_ipv4(tos, 8'd62, 8'd17, source[31:0], destination[31:0]);
          b.add_udp(source_port, destination_port);
          v.set(MPLS_COUNT, 2);
          v.set(LABEL0, label);
          v.set(LABEL1, ~label);
          v.expect_ethernet(destination_mac, source_mac, 16'h8847);
          v.expect_ipv4(22, source, destination, 8'd17, tos, 8'd62);
          v.expect_udp(42, source_port, destination_port);
        end
        3: begin
          source = random128();
          destination = random128();
          b.put16(16'h86dd);
          b.add_ipv6(tos, 8'd17, 8'd61, source, destination);
          b.add_udp(source_port, destination_port);
          v.expect_ethernet(destination_mac, source_mac, 16'h86dd);
          v.expect_ipv6(14, source, destination, 8'd17, tos, 8'd61);
          v.expect_udp(54, source_port, destination_port);
        end
        4: begin
          b.add_tag(16'h88a8, tci);
          b.add_tag(16'h8100, ~tci);
          b.put16(16'h0800);
          b.add_ipv4(tos, 8'd60, 8'd6, source[31:0], destination[31:0]);
          b.add_tcp(source_port, destination_port, flags);
          v.set(VLAN_COUNT, 2);
          v.set(TCI0, tci);
          v.set(TCI1, ~tci);
          v.expect_ethernet(destination_mac, source_mac, 16'h0800);
          v.expect_ipv4(22, source, destination, 8'd6, tos, 8'd60);
          v.expect_tcp(42, source_port, destination_port, flags);
        end
        5: begin
          b.put16(16'h0800);
          b.add_ipv4(tos, 8'd59, 8'd6, source[31:0], destination[31:0], 1);
          b.add_tcp(source_port, destination_port, flags);
          v.expect_ethernet(destination_mac, source_mac, 16'h0800);
          v.expect_ipv4(14, source, destination, 8'd6, tos, 8'd59);
          v.expect_tcp(38, source_port, destination_port, flags);
        end
        6: begin
          b.put16(16'h0800);
          b.add_ipv4(tos, 8'd58, 8'd47, source[31:0], destination[31:0]);
          b.add_gre(0, 0, 0, 16'h0800, 32'h0, 32'h0);
          b.add_ipv4(tos, 8'd57, 8'd1, destination[31:0], source[31:0]);
          v.set(UNSUPPORTED, 1);
          v.expect_ethernet(destination_mac, source_mac, 16'h0800);
          v.expect_ipv4(14, source, destination, 8'd47, tos, 8'd58);
          v.expect_tunnel(3, 34, 32'h0);
          v.expect_inner_l3(1, 38, destination, source, 8'd1);
        end
        default: begin
          b.put16(16'h86dd);
          source = random128();
          destination = random128();
          b.add_ipv6(tos, 8'd58, 8'd255, source, destination);
          v.set(UNSUPPORTED, 1);
          v.expect_ethernet(destination_mac, source_mac, 16'h86dd);
          v.expect_ipv6(14, source, destination, 8'd58, tos, 8'd255);
        end
      endcase
      return v;
    endfunction

    // back-to-back 64-byte packets, two starts in every word
    function void test_workload();
      packet b;
      header_vector v;
      for (int i = 0; i < 2 * 3000; i++) begin
        b = new();
        v = workload_packet(random_range(0, 7), b);
        send(b, 5'(random_range(0, 30)), v, 64);
      end
    endfunction

    // long packets in streams, idle cycles between packets and between streams
    function void test_long();
      packet b;
      header_vector v;
      int lengths [6] = '{1500, 1518, 2000, 4096, 1501, 9000};
      int length;
      for (int stream_index = 0; stream_index < 6; stream_index++) begin
        for (int i = 0; i < 5; i++) begin
          if (random_chance(50)) begin
            b = new();
            v = workload_packet(random_range(0, 7), b);
          end
          else begin
            b = new();
            b.add_random_headers();
            v = null;
          end
          length = lengths[(stream_index + i) % 6] + random_range(0, 7);
          if (stream_index == 5 && i > 0) begin
            length = 1500;
          end
          send(b, 5'(random_range(0, 30)), v, length);
          if (random_chance(30)) begin
            stream.idle(1);
          end
        end
        stream.idle(random_range(1, 8));
      end
    endfunction

    // reset in mid-packet, between packets, and a start in the first cycle after reset
    function void test_reset();
      packet b;
      header_vector v;
      int first;

      // a start in the first cycle after the initial reset, with the reset configuration
      send_tagged(16'h8100, 5'd1, 1);
      send_udp(16'd4789, 1);

      // configuration away from its reset values
      write_register(8'h01, 32'h7777);
      write_register(8'h02, 32'd1000);
      write_register(8'h23, 32'h0);
      stream.idle(1);
      read_register(8'h01, 32'h7777);
      read_register(8'h02, 32'd1000);
      read_register(8'h23, 32'h0);

      // short packet open at the reset: its next word is the closing word, so it ends after 33 bytes
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_A, IPV4_B);
      b.add_udp(16'd1, 16'd2);
      v = new();
      v.set(TRUNCATED_END, 1);
      v.expect_ethernet(MAC_A, MAC_B, 16'h0800);
      v.set(L3_TYPE, 1);
      v.set(L3_OFFSET, 14);
      send(b, 5'd2, v, 100, 0, 12);
      stream.flush();
      void'(stream.words.pop_back());
      stream.reset(3);

      // first cycle after reset: reset values of tpid1, the vxlan port and the profile of port 3
      send_tagged(16'h8100, 5'd3, 1);
      send_udp(16'd4789, 1);
      stream.flush();
      read_register(8'h01, 32'h8100);
      read_register(8'h02, 32'd4789);
      read_register(8'h23, 32'h1ff);

      // jumbo packet, reset after 30 words; its tail is discarded and the markers below the next start cleared
      b = new();
      b.add_macs(MAC_C, MAC_D);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd6, IPV4_C, IPV4_D);
      b.add_tcp(16'd3, 16'd4, 8'h10);
      v = new();
      v.expect_ethernet(MAC_C, MAC_D, 16'h0800);
      v.expect_ipv4(14, IPV4_C, IPV4_D, 8'd6, 8'h00, 8'd64);
      v.expect_tcp(34, 16'd3, 16'd4, 8'h10);
      stream.flush();
      first = stream.words.size();
      send(b, 5'd4, v, 9000, 1);
      send_tagged(16'h8100, 5'd5, 1);
      stream.flush();
      for (int i = 0; i < 2; i++) begin
        stream.words.insert(first + 30, stream.blank_word(0, 1));
      end

      // reset between packets, then idle cycles before the first start
      send_tagged(16'h8100, 5'd6, 1);
      send_tagged(16'h8100, 5'd7, 1);
      stream.reset(5);
      stream.idle(3);
      send_tagged(16'h8100, 5'd8, 1);
      stream.reset(1);
      send_tagged(16'h8100, 5'd9, 1);

      // one reset cycle in mid-packet; the tail ends below the next start
      b = new();
      b.add_random_headers();
      stream.flush();
      first = stream.words.size();
      send(b, 5'd10, null, 200, 0, 8);
      send_tagged(16'h8100, 5'd11, 1);
      stream.flush();
      stream.words.insert(first + 1, stream.blank_word(0, 0));

      // a write carried out just before the reset is undone by it
      write_register(8'h00, 32'h1234);
      stream.reset(2);
      read_register(8'h00, 32'h88a8);

      // a read cut by the reset ends in the closing word, which is errored
      stream.idle(1);
      operation(8'h02, 8'h01, 32'h0, header_vector::reply(1, 0, 8'h01, 8'h02), 64, 0, 12);
      stream.flush();
      void'(stream.words.pop_back());
      stream.reset(2);
      read_register(8'h01, 32'h8100);
      stream.idle(2);

      // one-cycle resets under full traffic, 15 cycles apart so that they fall on both parities
      send_full(16, "full traffic before a one-cycle reset");
      stream.reset(1, 1, "one-cycle reset under full traffic");
      send_full(14, "full traffic between one-cycle resets");
      stream.reset(1, 1, "one-cycle reset under full traffic, other parity");
      send_full(13, "full traffic before a two-cycle reset");

      // two-cycle reset under full traffic, a packet open from region 12: its next word is the closing word, so it
      // ends after 33 bytes, and the word after the reset holds its tail below the next start
      stream.flush();
      first = stream.words.size();
      b = new();
      v = workload_packet(random_range(0, 7), b);
      v.name = "start word of a two-cycle reset under full traffic";
      send(b, 5'(random_range(0, 30)), v, 96);
      b = new();
      b.add_macs(MAC_B, MAC_C);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd17, IPV4_C, IPV4_D);
      b.add_udp(16'd5, 16'd6);
      v = new();
      v.name = "packet open at a two-cycle reset under full traffic";
      v.set(TRUNCATED_END, 1);
      v.expect_ethernet(MAC_B, MAC_C, 16'h0800);
      v.set(L3_TYPE, 1);
      v.set(L3_OFFSET, 14);
      send(b, 5'd13, v, 100, 0, 12);
      send_full(12, "full traffic after a two-cycle reset");
      stream.flush();
      for (int i = 0; i < 2; i++) begin
        stream.words.insert(first + 1, stream.reset_word(1, "two-cycle reset under full traffic"));
      end

      // long packet open at a one-cycle reset, then at a 12-cycle reset: one closing word each
      for (int k = 0; k < 2; k++) begin
        b = new();
        v = workload_packet(k, b);
        v.name = (k == 0) ? "long packet before a one-cycle reset" : "long packet before a 12-cycle reset";
        stream.flush();
        first = stream.words.size();
        send(b, 5'd20, v, 1500);
        send_tagged(16'h8100, 5'd12, 1);
        send_full(4, "full traffic after a reset in a long packet");
        stream.flush();
        for (int i = 0; i < ((k == 0) ? 1 : 12); i++) begin
          stream.words.insert(first + 5, stream.reset_word(1, (k == 0) ? "one-cycle reset in a long packet" :
                                                                          "12-cycle reset in a long packet"));
        end
      end
      stream.idle(2);
    endfunction

    // full traffic: 64-byte packets back to back, a start in every word
    function void send_full(int words, string name);
      packet b;
      header_vector v;
      for (int i = 0; i < 2 * words; i++) begin
        b = new();
        v = workload_packet(random_range(0, 7), b);
        v.name = name;
        send(b, 5'(random_range(0, 30)), v, 64);
      end
    endfunction

    // contract violations: two starts in a half, a gap inside a packet, an end without a start
    function void test_violations();
      packet b;
      header_vector v;
      bus_word_t word;
      int first;

      // two starts in half 0: the lower one is parsed, ending in region 3
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h0806);
      v = new();
      v.set(UNSUPPORTED, 1);
      v.expect_ethernet(MAC_A, MAC_B, 16'h0806);
      stream.align(0);
      send(b, 5'd1, v, 32);
      b = new();
      b.add_macs(MAC_C, MAC_D);
      b.put16(16'h0800);
      b.add_ipv4(8'h00, 8'd64, 8'd6, IPV4_A, IPV4_B);
      send(b, 5'd1, null, 64, 0, 4);
      send_tagged(16'h8100, 5'd2, 1);

      // two starts in half 1
      stream.align(1);
      send(b, 5'd3, null, 32);
      send(b, 5'd3, null, 40, 0, 12);
      stream.idle(1);

      // gap after a start in region 4: the packet ends with the start word, 96 bytes, inside the extension header
      b = new();
      b.add_macs(MAC_A, MAC_B);
      b.put16(16'h86dd);
      b.add_ipv6(8'h00, 8'd0, 8'd64, IPV6_A, IPV6_B);
      b.add_extension(8'd6, 6);
      b.add_tcp(16'd1, 16'd2, 8'h02);
      v = new();
      v.set(TRUNCATED_END, 1);
      v.expect_ethernet(MAC_A, MAC_B, 16'h86dd);
      v.expect_ipv6(14, IPV6_A, IPV6_B, 8'd0, 8'h00, 8'd64);
      v.set(EXTENSION_COUNT, 1);
      v.set(EXTENSION0_OFFSET, 54);
      stream.flush();
      first = stream.words.size();
      send(b, 5'd4, v, 400, 0, 4);
      stream.flush();
      stream.words.insert(first + 1, stream.blank_word(1, 0));

      // gap after a start in region 10: ipv6 cut at 48 bytes
      v = new();
      v.set(TRUNCATED_END, 1);
      v.expect_ethernet(MAC_A, MAC_B, 16'h86dd);
      v.set(L3_TYPE, 2);
      v.set(L3_OFFSET, 14);
      first = stream.words.size();
      send(b, 5'd5, v, 200, 0, 10);
      stream.flush();
      stream.words.insert(first + 1, stream.blank_word(1, 0));
      stream.words.insert(first + 1, stream.blank_word(1, 0));

      // gap after a start in region 13: 24 bytes, too few after the mpls label for ip
      b = new();
      b.add_macs(MAC_B, MAC_C);
      b.put16(16'h8847);
      b.add_label(20'h0abcd, 1);
      b.add_ipv4(8'h00, 8'd64, 8'd6, IPV4_A, IPV4_B);
      v = new();
      v.set(TRUNCATED_END, 1);
      v.set(MPLS_COUNT, 1);
      v.set(LABEL0, 20'h0abcd);
      v.expect_ethernet(MAC_B, MAC_C, 16'h8847);
      v.set(L3_OFFSET, 18);
      first = stream.words.size();
      send(b, 5'd6, v, 100, 0, 13);
      stream.flush();
      stream.words.insert(first + 1, stream.blank_word(1, 0));

      // gap after a start in region 14: the tagged ethernet header is cut, its tag counted
      b = new();
      b.add_macs(MAC_C, MAC_D);
      b.add_tag(16'h8100, 16'h0123);
      b.put16(16'h0800);
      v = new();
      v.set(TRUNCATED_END, 1);
      v.set(VLAN_COUNT, 1);
      first = stream.words.size();
      send(b, 5'd7, v, 100, 0, 14);
      stream.flush();
      stream.words.insert(first + 1, stream.blank_word(1, 0));

      // gap after a start in region 15: 8 bytes, no tag
      v = new();
      v.set(TRUNCATED_END, 1);
      first = stream.words.size();
      send(b, 5'd8, v, 100, 0, 15);
      stream.flush();
      stream.words.insert(first + 1, stream.blank_word(1, 0));

      // gap after a start in region 14: the mpls label is cut and counted
      b = new();
      b.add_macs(MAC_B, MAC_C);
      b.put16(16'h8847);
      b.add_label(20'h0dcba, 1);
      v = new();
      v.set(TRUNCATED_END, 1);
      v.set(MPLS_COUNT, 1);
      v.expect_ethernet(MAC_B, MAC_C, 16'h8847);
      first = stream.words.size();
      send(b, 5'd11, v, 100, 0, 14);
      stream.flush();
      stream.words.insert(first + 1, stream.blank_word(1, 0));

      // a 20-byte packet: both tags are counted, the ethernet header is cut
      b = new();
      b.add_macs(MAC_C, MAC_D);
      b.add_tag(16'h88a8, 16'h0321);
      b.add_tag(16'h8100, 16'h0654);
      b.put16(16'h0800);
      v = new();
      v.set(TRUNCATED_END, 1);
      v.set(VLAN_COUNT, 2);
      stream.align(0);
      send(b, 5'd12, v, 20);
      send_tagged(16'h8100, 5'd12, 1);
      stream.idle(1);

      // a 16-byte packet: the tpid value just past its end is not read as a second tag
      b = new();
      b.add_macs(MAC_C, MAC_D);
      b.add_tag(16'h8100, 16'h0777);
      v = new();
      v.set(TRUNCATED_END, 1);
      v.set(VLAN_COUNT, 1);
      stream.align(0);
      send(b, 5'd13, v, 16);
      stream.current.data[8 * 16 +: 16] = 16'ha888;
      send_tagged(16'h8100, 5'd13, 1);
      stream.idle(1);

      // the same from region 15: it ends in region 0 of the next word, whose region 1 holds the tpid value
      v = new();
      v.set(TRUNCATED_END, 1);
      v.set(VLAN_COUNT, 1);
      stream.align(1);
      send(b, 5'd17, v, 16, 0, 15);
      stream.current.data[8 * 8 +: 16] = 16'ha888;
      stream.align(1);
      send_tagged(16'h8100, 5'd17, 1);
      stream.idle(1);

      // end without a start, alone and below a start
      word = stream.blank_word(1, 1);
      word.eop[5] = 1'b1;
      word.eop_byte[15 +: 3] = 3'd3;
      word.err[5] = 1'b1;
      stream.raw(word);
      stream.idle(1);
      word = stream.blank_word(1, 1);
      word.eop[1] = 1'b1;
      word.eop_byte[3 +: 3] = 3'd6;
      stream.current = word;
      stream.building = 1;
      stream.region = 3;
      send_tagged(16'h8100, 5'd9, 1);
      send_tagged(16'h8100, 5'd10, 1);
      stream.idle(2);

      // gap after a start in region 15, the late word holding a tag, ipv4 and udp: the packet ends after 8 bytes
      // Only the late word holds 0xa5 bytes, so none may reach a field. The second start word is full in half 0,
      // and its late word holds a start of its own.
      for (int k = 0; k < 2; k++) begin
        stream.flush();
        first = stream.words.size();
        if (k == 1) begin
          b = new();
          v = workload_packet(0, b);
          send(b, 5'd14, v, 120);
        end
        b = new();
        b.add_macs(MAC_C, 48'h0016_a5a5_a5a5);
        b.add_tag(16'h8100, 16'ha5a5);
        b.put16(16'h0800);
        b.add_ipv4(8'ha5, 8'ha5, 8'd17, 32'ha5a5_a5a5, 32'ha5a5_a5a5);
        b.add_udp(16'ha5a5, 16'h12b5);
        v = new();
        v.name = (k == 0) ? "gap after a start in region 15" : "gap after a start in region 15 of a full word";
        v.set(TRUNCATED_END, 1);
        send(b, 5'd15, v, 100, 0, 15);
        late_byte[tag_count - 1] = 8'ha5;
        if (k == 1) begin
          send_tagged(16'h8100, 5'd16, 1);
        end
        stream.flush();
        stream.words.insert(first + 1, stream.blank_word(1, 0));
      end
      stream.idle(2);
    endfunction

    // random traffic within the contract, with configuration packets and resets
    function void test_random();
      packet b;
      int length;
      int choice;
      int position;
      logic [7:0] address;
      logic [31:0] data;
      bus_word_t word;
      while (stream.words.size() < 1800) begin
        choice = random_range(0, 99);
        if (choice < 82) begin
          case (random_range(0, 9))
            0, 1, 2, 3, 4: length = random_range(64, 127);
            5, 6, 7: length = random_range(128, 511);
            default: length = random_range(512, 1500);
          endcase
          b = new();
          b.add_random_headers();
          send(b, 5'(random_range(0, 30)), null, length, random_chance(3));
        end
        else if (choice < 90) begin
          case (random_range(0, 5))
            0: address = 8'(random_range(0, 3));
            1: address = 8'(random_range(4, 255));
            default: address = 8'(random_range(32, 63));
          endcase
          case (random_range(0, 7))
            0: data = 32'h8100;
            1: data = 32'h88a8;
            2: data = 32'd4789;
            3: data = 32'd6081;
            4: data = random32();
            default: data = 32'h1ff ^ (32'd1 << random_range(0, 8));
          endcase
          b = new();
          b.add_operation(random_chance(90) ? 8'(random_range(1, 2)) : 8'(random32()), address, data);
          send(b, 31, null, random_chance(85) ? 64 : random_range(65, 300), random_chance(5));
        end
        else if (choice < 96) begin
          stream.idle(random_range(1, 4));
        end
        else begin
          stream.align(random_range(0, 1));
        end
      end
      stream.flush();

      // a few resets anywhere, in mid-packet too
      for (int i = 0; i < 3; i++) begin
        position = random_range(40, stream.words.size() - 40);
        for (int j = 0; j < random_range(1, 4); j++) begin
          word = stream.blank_word(0, random_chance(50));
          word.sop = 16'(random32());
          stream.words.insert(position, word);
        end
      end
    endfunction
  endclass

  stimulus cases;

  // run
  initial begin
    bus_word_t word;
    int limit;
    int words_in_window;
    int vectors_in_window;
    int first_valid;
    int last_valid;
    int window_cycles;
    real throughput;
    real packet_rate;

    clk = 1'b0;
    rst_n = 1'b0;
    agg_valid = 1'b0;
    agg_data = '0;
    agg_sop = '0;
    agg_eop = '0;
    agg_eop_byte = '0;
    agg_err = '0;
    agg_src_port = '0;
    scan_en = 1'b0;
    scan_in = '0;
    edge_count = 0;
    judge_from = -1;
    mismatches = 0;
    tag_count = 0;
    discarding = 1;
    packet_open = 0;
    words_accepted = 0;
    words_discarded = 0;
    closing_words = 0;
    starts_accepted = 0;
    vectors_seen = 0;
    vectors_checked = 0;
    latency_max = 0;
    case_failures = 0;
    model_valid_seen[0] = 0;
    model_valid_seen[1] = 0;
    model_valid_seen[2] = 0;
    held_mismatch[0] = 0;
    held_mismatch[1] = 0;
    held_mismatch[2] = 0;

    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "protocols";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_seed(seed);
    stream = new();
    cases = new();
    model = new(PARSE_DEPTH);

    // stimulus
    stream.reset(RESET_CYCLES);
    case (test_name)
      "protocols": cases.test_protocols();
      "config": cases.test_config();
      "truncation": cases.test_truncation();
      "reset": cases.test_reset();
      "long": cases.test_long();
      "violations": cases.test_violations();
      "workload": cases.test_workload();
      "random": cases.test_random();
      default: begin
        $display("unknown test %s", test_name);
        $display("BENCH FAIL");
        $error("BENCH FAIL: unknown test");
        $finish;
      end
    endcase
    stream.flush();
    limit = stream.words.size() + DRAIN_CYCLES + 50;
    $display("test %s seed %0d period %0.3f ns: %0d input cycles", test_name, seed, period_ns,
             stream.words.size());

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(period_ns * (limit + 20));
        $display("watchdog: no verdict after %0d cycles", limit + 20);
        $display("BENCH FAIL");
        $error("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    while (stream.words.size() > 0) begin
      word = stream.words.pop_front();
      cycle(word);
      if (edge_count > limit) begin
        break;
      end
    end
    for (int i = 0; i < DRAIN_CYCLES; i++) begin
      cycle(idle_word());
    end

    // end of run
    if (pd_pending.size() != 0) begin
      mismatch($sformatf("%0d accepted words never left on pd_*, first from input cycle %0d", pd_pending.size(),
                         pd_pending[0].edge_index));
    end
    if (start_pending.size() != 0) begin
      mismatch($sformatf("%0d accepted starts got no vector, first from input cycle %0d", start_pending.size(),
                         start_pending[0].edge_index));
    end
    if (vectors_seen != starts_accepted) begin
      mismatch($sformatf("%0d vectors for %0d accepted starts", vectors_seen, starts_accepted));
    end
    if (pd_pinned.size() != 0) begin
      case_failure($sformatf("%0d words due after a reset were never compared on pd_*", pd_pinned.size()));
    end
    if (closing_due.size() != 0) begin
      case_failure($sformatf("%0d closing words due after a reset were never compared on pd_*", closing_due.size()));
    end
    if (vectors_checked == 0 && tag_count > 0) begin
      mismatch("no vector was checked against its specified fields");
    end
    $display("accepted words %0d, discarded %0d, closing words %0d, starts %0d, vectors %0d",
             words_accepted, words_discarded, closing_words, starts_accepted, vectors_seen);
    $display("vectors checked against specified fields %0d of %0d", vectors_checked, tag_count);
    $display("failures of directed cases' own checks %0d", case_failures);
    $display("FIGURE cycles %0d", edge_count);
    $display("FIGURE latency_cycles %0d", latency_max);

    // steady state at the outputs, whole cycles between the first and last valid word
    if (test_name == "workload") begin
      first_valid = -1;
      last_valid = -1;
      foreach (pd_trace[i]) begin
        if (pd_trace[i]) begin
          if (first_valid < 0) begin
            first_valid = i;
          end
          last_valid = i;
        end
      end
      words_in_window = 0;
      vectors_in_window = 0;
      window_cycles = 0;
      if (first_valid >= 0) begin
        for (int i = first_valid + 16; i <= last_valid - 16; i++) begin
          words_in_window += int'(pd_trace[i]);
          vectors_in_window += vector_trace[i];
          window_cycles++;
        end
      end
      if (window_cycles < 1000) begin
        mismatch($sformatf("steady state window of %0d cycles is too short to measure", window_cycles));
        window_cycles = (window_cycles > 0) ? window_cycles : 1;
      end
      throughput = words_in_window * 1024.0 / (window_cycles * period_ns);
      packet_rate = vectors_in_window * 1000.0 / (window_cycles * period_ns);
      $display("steady state: %0d cycles, %0d words, %0d vectors", window_cycles, words_in_window,
               vectors_in_window);
      $display("FIGURE throughput_gbps %0.1f", throughput);
      $display("FIGURE packet_rate_mpps %0.1f", packet_rate);
    end

    if (mismatches == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("%0d mismatches", mismatches);
      $display("BENCH FAIL");
      $error("BENCH FAIL: %0d mismatches", mismatches);
    end
    $finish;
  end

endmodule
