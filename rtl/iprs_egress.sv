module iprs_egress (
  input  logic               clk,
  input  logic               scan_en,
  input  logic [1:0]         vector_valid,
  input  logic [1:0]         vector_reset_n,
  input  logic [1:0][1023:0] vector,
  input  logic               word_valid,
  input  logic [1023:0]      word_data,
  input  logic [15:0]        word_sop,
  input  logic [15:0]        word_eop,
  input  logic [47:0]        word_eop_byte,
  input  logic [15:0]        word_err,
  output logic               hv0_valid,
  output logic [1023:0]      hv0_data,
  output logic               hv1_valid,
  output logic [1023:0]      hv1_data,
  output logic               pd_valid,
  output logic [1023:0]      pd_data,
  output logic [15:0]        pd_sop,
  output logic [15:0]        pd_eop,
  output logic [47:0]        pd_eop_byte,
  output logic [15:0]        pd_err
);

  // header vectors
  logic [1:0] vector_clk;

  for (genvar h = 0; h < 2; h++) begin : g_vector
    iprs_clock_gate u_gate (
      .clk         (clk),
      .enable      (vector_valid[h]),
      .test_enable (scan_en),
      .gated_clk   (vector_clk[h])
    );
  end

  always_ff @(posedge clk) begin
    hv0_valid <= vector_valid[0] & vector_reset_n[0];
    hv1_valid <= vector_valid[1] & vector_reset_n[1];
  end

  // bits 39:34 and 15:13 are zero in every vector and have no register
  logic [1:0][1023:40] vector_high;
  logic [1:0][33:16]   vector_middle;
  logic [1:0][12:0]    vector_low;

  for (genvar h = 0; h < 2; h++) begin : g_vector_register
    logic [1023:40] high_q;
    logic [33:16]   middle_q;
    logic [12:0]    low_q;

    always_ff @(posedge vector_clk[h]) begin
      high_q <= vector[h][1023:40];
      middle_q <= vector[h][33:16];
      low_q <= vector[h][12:0];
    end

    assign vector_high[h] = high_q;
    assign vector_middle[h] = middle_q;
    assign vector_low[h] = low_q;
  end

  assign hv0_data = {vector_high[0], 6'd0, vector_middle[0], 3'd0, vector_low[0]};
  assign hv1_data = {vector_high[1], 6'd0, vector_middle[1], 3'd0, vector_low[1]};

  // packet data, markers zero while no word leaves
  logic [3:0] data_clk;

  always_ff @(posedge clk) begin
    pd_valid <= word_valid;
    pd_sop <= word_valid ? word_sop : 16'd0;
    pd_eop <= word_valid ? word_eop : 16'd0;
    pd_eop_byte <= word_valid ? word_eop_byte : 48'd0;
    pd_err <= word_valid ? word_err : 16'd0;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_data_lane
    iprs_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_valid),
      .test_enable (scan_en),
      .gated_clk   (data_clk[lane])
    );

    logic [255:0] lane_data;

    always_ff @(posedge data_clk[lane]) begin
      lane_data <= word_data[256*lane +: 256];
    end

    assign pd_data[256*lane +: 256] = lane_data;
  end

endmodule
