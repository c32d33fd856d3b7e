module iprs_window #(
  parameter int PARSE_DEPTH = 112,
  parameter int SLICE = 0
) (
  input  logic                             clk,
  input  logic                             scan_en,
  input  logic                             in_valid,
  input  logic                             in_reset_n,
  input  logic [8*PARSE_DEPTH+447:0]       in_string,
  input  logic [PARSE_DEPTH/8-1:0][7:0]    in_select,
  input  logic [7:0]                       in_operation_select,
  input  logic [2:0]                       in_region,
  input  logic [4:0]                       in_src_port,
  input  logic                             in_end_in_word,
  input  logic [7:0]                       in_end_position,
  input  logic                             in_end_error,
  input  logic [127:0]                     in_word_mask,
  input  logic                             next_valid,
  input  logic                             next_closing,
  input  logic [15:0]                      next_end_first,
  input  logic [47:0]                      next_eop_byte,
  input  logic [15:0]                      next_err,
  input  logic [PARSE_DEPTH-9:0]           next_before_end,
  output logic [47:0]                      operation,
  output logic                             end_accepted,
  output logic                             out_valid,
  output logic                             out_reset_n,
  output logic [8*PARSE_DEPTH-1:0]         out_window,
  output logic [7:0]                       out_limit,
  output logic                             out_ends,
  output logic [4:0]                       out_src_port
);

  // first byte of the slice's reach in the start word
  localparam int BASE = 64 * SLICE;
  localparam int MASK_BYTES = PARSE_DEPTH + 56;

  // end in the next word
  logic [7:0] next_position;
  logic       next_error;
  logic       next_kept;

  always_comb begin
    next_position = 8'd0;
    next_error = 1'b0;
    for (int r = 0; r < 16; r++) begin
      next_position = next_position | ({8{next_end_first[r]}} & (8'(128 + 8 * r - BASE) | 8'(next_eop_byte[3*r +: 3])));
      next_error = next_error | (next_end_first[r] & next_err[r]);
    end
  end

  assign next_kept = ~in_end_in_word & next_valid;

  // packet end: the start word, the next word, a closing word, or a gap after the start word
  logic [7:0] position;
  logic       bounded;
  logic       error;

  always_comb begin
    if (in_end_in_word) begin
      position = in_end_position;
      bounded = 1'b1;
      error = in_end_error;
    end else if (next_valid) begin
      position = next_position;
      bounded = |next_end_first;
      error = next_error;
    end else if (next_closing) begin
      position = 8'(128 - BASE);
      bounded = 1'b1;
      error = 1'b1;
    end else begin
      position = 8'(127 - BASE);
      bounded = 1'b1;
      error = 1'b0;
    end
  end

  assign end_accepted = bounded & ~error;

  // parse limit, compared before the subtraction
  logic [8:0] length;
  logic [8:0] threshold;
  logic [7:0] limit;
  logic       ends;

  assign length = {1'b0, position} + 9'd1 - {3'd0, in_region, 3'd0};
  assign threshold = 9'(PARSE_DEPTH - 1) + {3'd0, in_region, 3'd0};
  assign ends = bounded & ({1'b0, position} <= threshold);
  assign limit = ends ? length[7:0] : 8'(PARSE_DEPTH);

  // byte mask, bytes past the packet end zeroed
  logic [MASK_BYTES-1:0] mask;

  always_comb begin
    for (int j = 0; j < MASK_BYTES; j++) begin
      if (BASE + j < 128) begin
        mask[j] = in_word_mask[j];
      end else begin
        mask[j] = next_kept & next_before_end[BASE+j-128];
      end
    end
  end

  // steering
  logic [8*PARSE_DEPTH-1:0] window;

  always_comb begin
    for (int i = 0; i < PARSE_DEPTH; i++) begin
      window[8*i +: 8] = 8'd0;
      for (int k = 0; k < 8; k++) begin
        window[8*i +: 8] = window[8*i +: 8] | (in_string[8*(8*k+i) +: 8] & {8{in_select[i/8][k] & mask[8*k+i]}});
      end
    end
  end

  // configuration operation bytes 14 to 19
  always_comb begin
    for (int i = 14; i < 20; i++) begin
      operation[8*(i-14) +: 8] = 8'd0;
      for (int k = 0; k < 8; k++) begin
        operation[8*(i-14) +: 8] = operation[8*(i-14) +: 8] | (in_string[8*(8*k+i) +: 8] & {8{in_operation_select[k] & mask[8*k+i]}});
      end
    end
  end

  // window register
  logic window_clk;

  always_ff @(posedge clk) begin
    out_valid <= in_valid & in_reset_n;
    out_reset_n <= in_reset_n;
  end

  iprs_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // The flip-flops have an inverted output only. The window register holds the complement (_n), so that
  // its output feeds the parse chain directly.
  logic [8*PARSE_DEPTH-1:0] window_n;
  logic [7:0]               limit_n;
  logic                     ends_n;
  logic [4:0]               src_port_n;

  always_ff @(posedge window_clk) begin
    window_n <= ~window;
    limit_n <= ~limit;
    ends_n <= ~ends;
    src_port_n <= ~in_src_port;
  end

  assign out_window = ~window_n;
  assign out_limit = ~limit_n;
  assign out_ends = ~ends_n;
  assign out_src_port = ~src_port_n;

endmodule
