module iprs_realign #(
  parameter int IN_BYTES    = 112,
  parameter int OUT_BYTES   = 98,
  parameter int COUNT       = 7,
  parameter int FIRST       = 14,
  parameter int STEP        = 4,
  parameter int SELECT_BITS = 3,
  parameter int COPIES      = 1
) (
  input  logic [8*IN_BYTES-1:0]         in_window,
  input  logic [COPIES*SELECT_BITS-1:0] shift,
  output logic [8*OUT_BYTES-1:0]        out_window
);

  function automatic int power(input int exponent);
    int value;
    value = 1;
    for (int e = 0; e < exponent; e++) begin
      value = value * 3;
    end
    return value;
  endfunction

  function automatic int digit_count(input int count);
    int digits;
    digits = 0;
    while (power(digits) < count) begin
      digits = digits + 1;
    end
    return digits;
  endfunction

  // output byte i is input byte FIRST + STEP * shift + i, zero past the input
  localparam int DIGITS = digit_count(COUNT);
  localparam int WIDE   = OUT_BYTES + STEP * (power(DIGITS) - 1);

  logic [DIGITS:0][8*WIDE-1:0]         level;
  logic [COPIES-1:0][DIGITS:0][2:0]    select;

  for (genvar b = 0; b < WIDE; b++) begin : g_input
    if (FIRST + b < IN_BYTES) begin : g_inside
      assign level[DIGITS][8*b +: 8] = in_window[8*(FIRST+b) +: 8];
    end else begin : g_outside
      assign level[DIGITS][8*b +: 8] = 8'h00;
    end
  end

  // shift values whose base-3 digit j equals v
  localparam int VALUES = 2 ** SELECT_BITS;

  function automatic logic [VALUES-1:0] digit_mask(input int j, input int v);
    logic [VALUES-1:0] mask;
    for (int s = 0; s < VALUES; s++) begin
      mask[s] = s / power(j) % 3 == v;
    end
    return mask;
  endfunction

  // base-3 digits of the shift, one-hot, per copy
  // The digits come from a decode of the shift and constant masks, because a divider on the signal
  // elaborates to thousands of gates a select before optimisation.
  logic [COPIES-1:0][VALUES-1:0] shift_hot;

  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    for (genvar s = 0; s < VALUES; s++) begin : g_hot
      assign shift_hot[c][s] = shift[c*SELECT_BITS +: SELECT_BITS] == SELECT_BITS'(s);
    end

    for (genvar j = 0; j <= DIGITS; j++) begin : g_digit
      for (genvar v = 0; v < 3; v++) begin : g_value
        if (j < DIGITS && v * power(j) < COUNT) begin : g_used
          localparam logic [VALUES-1:0] MASK = digit_mask(j, v);
          assign select[c][j][v] = |(shift_hot[c] & MASK);
        end else begin : g_unused
          assign select[c][j][v] = 1'b0;
        end
      end
    end
  end

  // level j applies digit j, the largest first, and keeps only what the smaller digits can still reach
  for (genvar j = 0; j < DIGITS; j++) begin : g_level
    localparam int UNIT  = STEP * power(j);
    localparam int WIDTH = OUT_BYTES + STEP * (power(j) - 1);

    for (genvar b = 0; b < WIDE; b++) begin : g_byte
      if (b < WIDTH) begin : g_kept
        localparam int GROUP = b * COPIES / WIDTH;
        assign level[j][8*b +: 8] = level[j+1][8*b +: 8] & {8{select[GROUP][j][0]}}
                                  | level[j+1][8*(b+UNIT) +: 8] & {8{select[GROUP][j][1]}}
                                  | level[j+1][8*(b+2*UNIT) +: 8] & {8{select[GROUP][j][2]}};
      end else begin : g_dropped
        assign level[j][8*b +: 8] = 8'h00;
      end
    end
  end

  assign out_window = level[0][8*OUT_BYTES-1:0];

endmodule
