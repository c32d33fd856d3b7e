module iprs_ingress #(
  parameter int PARSE_DEPTH = 112
) (
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic                                rst_n,
  input  logic                                agg_valid,
  input  logic [1023:0]                       agg_data,
  input  logic [15:0]                         agg_sop,
  input  logic [15:0]                         agg_eop,
  input  logic [47:0]                         agg_eop_byte,
  input  logic [15:0]                         agg_err,
  input  logic [9:0]                          agg_src_port,
  output logic [1:0]                          next_valid,
  output logic                                next_closing,
  output logic [1023:0]                       next_data,
  output logic [15:0]                         next_end_first,
  output logic [47:0]                         next_eop_byte,
  output logic [15:0]                         next_err,
  output logic [PARSE_DEPTH-9:0]              next_before_end,
  output logic                                word_valid,
  output logic [1023:0]                       word_data,
  output logic [15:0]                         word_sop,
  output logic [15:0]                         word_eop,
  output logic [47:0]                         word_eop_byte,
  output logic [15:0]                         word_err,
  output logic [1:0]                          start_valid,
  output logic [1:0][2:0]                     start_region,
  output logic [1:0][PARSE_DEPTH/8-1:0][7:0]  start_select,
  output logic [1:0][7:0]                     operation_select,
  output logic [1:0][4:0]                     start_src_port,
  output logic [1:0]                          end_in_word,
  output logic [1:0][7:0]                     end_position,
  output logic [1:0]                          end_error,
  output logic [1:0][127:0]                   word_mask,
  output logic [4:0]                          config_reset_n,
  output logic [1:0]                          window_reset_n,
  output logic                                delay_reset_n
);

  // bytes of the next word that a window can reach
  localparam int NEXT_BYTES = PARSE_DEPTH - 8;

  // bit r: any of bits r-1 to 0, as a prefix tree of four levels
  function automatic logic [15:0] any_below(input logic [15:0] bits);
    logic [15:0] prefix;
    prefix = {bits[14:0], 1'b0};
    for (int span = 1; span < 16; span = 2 * span) begin
      prefix = prefix | (prefix << span);
    end
    return prefix;
  endfunction

  // first start region of each half, the lower start wins
  logic [1:0]      start_found;
  logic [1:0][2:0] start_first;
  logic [15:0]     start_lowest;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      start_found[h] = |agg_sop[8*h +: 8];
      start_first[h] = 3'd0;
      for (int r = 0; r < 8; r++) begin
        start_lowest[8*h+r] = agg_sop[8*h+r] & ~(|(agg_sop[8*h +: 8] & ((8'd1 << r) - 8'd1)));
        start_first[h] = start_first[h] | ({3{start_lowest[8*h+r]}} & 3'(r));
      end
    end
  end

  // first end region
  logic [15:0] end_first;

  assign end_first = agg_eop & ~any_below(agg_eop);

  // input register
  logic valid_0;
  logic reset_n_0;

  always_ff @(posedge clk) begin
    valid_0 <= agg_valid & rst_n;
    reset_n_0 <= rst_n;
  end

  // A word behind a start word is always passed on, so the windows take the bus valid, one copy each.
  always_ff @(posedge clk) begin
    next_valid <= {2{agg_valid & rst_n}};
  end

  logic [3:0]            input_clk;
  logic                  input_side_clk;
  logic [1023:0]         data_0;
  logic [15:0]           sop_0;
  logic [15:0]           eop_0;
  logic [47:0]           eop_byte_0;
  logic [15:0]           err_0;
  logic [9:0]            src_port_0;
  logic [1:0]            start_found_0;
  logic [1:0][2:0]       start_first_0;
  logic [15:0]           end_first_0;

  for (genvar lane = 0; lane < 4; lane++) begin : g_input_lane
    iprs_clock_gate u_gate (
      .clk         (clk),
      .enable      (agg_valid),
      .test_enable (scan_en),
      .gated_clk   (input_clk[lane])
    );

    logic [255:0] lane_data;

    always_ff @(posedge input_clk[lane]) begin
      lane_data <= agg_data[256*lane +: 256];
    end

    assign data_0[256*lane +: 256] = lane_data;
  end

  iprs_clock_gate u_input_side_gate (
    .clk         (clk),
    .enable      (agg_valid),
    .test_enable (scan_en),
    .gated_clk   (input_side_clk)
  );

  always_ff @(posedge input_side_clk) begin
    sop_0 <= agg_sop;
    eop_0 <= agg_eop;
    eop_byte_0 <= agg_eop_byte;
    err_0 <= agg_err;
    src_port_0 <= agg_src_port;
    start_found_0 <= start_found;
    start_first_0 <= start_first;
    end_first_0 <= end_first;
  end

  // pass, discard and closing word
  logic        synced;
  logic        open_packet;
  logic        has_start;
  logic [3:0]  first_start;
  logic        pass;
  logic        closing;
  logic [15:0] keep;

  assign has_start = |start_found_0;
  assign first_start = start_found_0[0] ? {1'b0, start_first_0[0]} : {1'b1, start_first_0[1]};
  assign pass = valid_0 & (synced | has_start);
  assign closing = ~reset_n_0 & open_packet;

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      keep[r] = synced | (4'(r) >= first_start);
    end
  end

  // next word of the start words in the previous-word register
  assign next_closing = closing;
  assign next_data = data_0;
  assign next_end_first = end_first_0;
  assign next_eop_byte = eop_byte_0;
  assign next_err = err_0;

  // bytes up to the first end, off the input path
  logic [15:0] end_below_0;

  assign end_below_0 = any_below(eop_0);

  always_comb begin
    for (int j = 0; j < NEXT_BYTES; j++) begin
      next_before_end[j] = ~end_below_0[j/8] & (~eop_0[j/8] | (3'(j % 8) <= eop_byte_0[3*(j/8) +: 3]));
    end
  end

  // packet still open after this word
  logic ended_after_start;
  logic open_after;

  always_comb begin
    ended_after_start = 1'b0;
    for (int r = 0; r < 16; r++) begin
      if (eop_0[r] && (sop_0 >> (r + 1)) == 16'd0) begin
        ended_after_start = 1'b1;
      end
    end
  end

  assign open_after = (|sop_0) ? ~ended_after_start : open_packet & ~(|eop_0);

  always_ff @(posedge clk) begin
    if (!reset_n_0) begin
      synced <= 1'b0;
      open_packet <= 1'b0;
    end else begin
      synced <= synced | (valid_0 & has_start);
      if (pass) begin
        open_packet <= open_after;
      end
    end
  end

  // previous word
  logic        word_enable;
  logic [3:0]  word_clk;
  logic [47:0] keep_byte;

  assign word_enable = pass | closing;

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      keep_byte[3*r +: 3] = {3{keep[r]}};
    end
  end

  always_ff @(posedge clk) begin
    word_valid <= word_enable;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_word_lane
    iprs_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_enable),
      .test_enable (scan_en),
      .gated_clk   (word_clk[lane])
    );

    logic [255:0] lane_data;

    always_ff @(posedge word_clk[lane]) begin
      lane_data <= closing ? 256'd0 : data_0[256*lane +: 256];
    end

    assign word_data[256*lane +: 256] = lane_data;
  end

  // markers, zero unless the word is passed on
  // The closing word ends the open packet with an error in region 0.
  always_ff @(posedge clk) begin
    word_sop <= pass ? sop_0 : 16'd0;
    word_eop <= pass ? eop_0 & keep : {15'd0, closing};
    word_eop_byte <= pass ? eop_byte_0 & keep_byte : 48'd0;
    word_err <= pass ? err_0 & keep : {15'd0, closing};
  end

  // reset wave, one copy per group of loads
  always_ff @(posedge clk) begin
    config_reset_n <= {5{reset_n_0}};
    window_reset_n <= {2{reset_n_0}};
    delay_reset_n <= reset_n_0;
  end

  // slices: start region, selects, source port, and the packet end within the start word
  // The configuration operation bytes have a select copy of their own, off the window's load.
  for (genvar h = 0; h < 2; h++) begin : g_slice
    localparam int WORD_BYTES = 128 - 64 * h;

    logic                  slice_enable;
    logic                  slice_clk;
    logic [15:0]           end_from_start;
    logic [15:0]           end_before;
    logic [15:0]           end_at;
    logic                  ends;
    logic [7:0]            position;
    logic                  error;
    logic [WORD_BYTES-1:0] mask;

    assign slice_enable = pass & start_found_0[h];

    always_comb begin
      position = 8'd0;
      error = 1'b0;
      for (int r = 0; r < 16; r++) begin
        end_from_start[r] = eop_0[r] & (4'(r) >= {1'(h), start_first_0[h]});
      end
      end_before = any_below(end_from_start);
      end_at = end_from_start & ~end_before;
      for (int r = 0; r < 16; r++) begin
        position = position | ({8{end_at[r]}} & (8'(8 * r - 64 * h) | 8'(eop_byte_0[3*r +: 3])));
        error = error | (end_at[r] & err_0[r]);
      end
      ends = |end_from_start;
      for (int j = 0; j < WORD_BYTES; j++) begin
        mask[j] = ~end_before[(64*h+j)/8] & (~end_from_start[(64*h+j)/8] | (3'(j % 8) <= eop_byte_0[3*((64*h+j)/8) +: 3]));
      end
    end

    logic                          valid_q;
    logic [2:0]                    region_q;
    logic [PARSE_DEPTH/8-1:0][7:0] select_q;
    logic [7:0]                    operation_select_q;
    logic [4:0]                    src_port_q;
    logic                          ends_q;
    logic [7:0]                    position_q;
    logic                          error_q;
    logic [WORD_BYTES-1:0]         mask_q;

    always_ff @(posedge clk) begin
      valid_q <= slice_enable;
    end

    iprs_clock_gate u_gate (
      .clk         (clk),
      .enable      (slice_enable),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      region_q <= start_first_0[h];
      select_q <= {(PARSE_DEPTH/8){8'd1 << start_first_0[h]}};
      operation_select_q <= 8'd1 << start_first_0[h];
      src_port_q <= src_port_0[5*h +: 5];
      ends_q <= ends;
      position_q <= position;
      error_q <= error;
      mask_q <= mask;
    end

    assign start_valid[h] = valid_q;
    assign start_region[h] = region_q;
    assign start_select[h] = select_q;
    assign operation_select[h] = operation_select_q;
    assign start_src_port[h] = src_port_q;
    assign end_in_word[h] = ends_q;
    assign end_position[h] = position_q;
    assign end_error[h] = error_q;
    assign word_mask[h] = 128'(mask_q);
  end

endmodule
