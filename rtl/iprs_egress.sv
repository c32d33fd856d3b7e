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

  // The flip-flops have an inverted output only. Every output register holds the complement (_n), so
  // that it drives its port without an inverter and takes the vector register's output directly.
  logic hv0_valid_n;
  logic hv1_valid_n;

  always_ff @(posedge clk) begin
    hv0_valid_n <= ~(vector_valid[0] & vector_reset_n[0]);
    hv1_valid_n <= ~(vector_valid[1] & vector_reset_n[1]);
  end

  assign hv0_valid = ~hv0_valid_n;
  assign hv1_valid = ~hv1_valid_n;

  // bits 39:34 and 15:13 are zero in every vector and have no register
  logic [1:0][1023:40] vector_high;
  logic [1:0][33:16]   vector_middle;
  logic [1:0][12:0]    vector_low;

  for (genvar h = 0; h < 2; h++) begin : g_vector_register
    logic [1023:40] high_n;
    logic [33:16]   middle_n;
    logic [12:0]    low_n;

    always_ff @(posedge vector_clk[h]) begin
      high_n <= ~vector[h][1023:40];
      middle_n <= ~vector[h][33:16];
      low_n <= ~vector[h][12:0];
    end

    assign vector_high[h] = ~high_n;
    assign vector_middle[h] = ~middle_n;
    assign vector_low[h] = ~low_n;
  end

  assign hv0_data = {vector_high[0], 6'd0, vector_middle[0], 3'd0, vector_low[0]};
  assign hv1_data = {vector_high[1], 6'd0, vector_middle[1], 3'd0, vector_low[1]};

  // packet data, markers zero while no word leaves
  logic [3:0]  data_clk;
  logic        pd_valid_n;
  logic [15:0] pd_sop_n;
  logic [15:0] pd_eop_n;
  logic [47:0] pd_eop_byte_n;
  logic [15:0] pd_err_n;

  always_ff @(posedge clk) begin
    pd_valid_n <= ~word_valid;
    pd_sop_n <= ~(word_valid ? word_sop : 16'd0);
    pd_eop_n <= ~(word_valid ? word_eop : 16'd0);
    pd_eop_byte_n <= ~(word_valid ? word_eop_byte : 48'd0);
    pd_err_n <= ~(word_valid ? word_err : 16'd0);
  end

  assign pd_valid = ~pd_valid_n;
  assign pd_sop = ~pd_sop_n;
  assign pd_eop = ~pd_eop_n;
  assign pd_eop_byte = ~pd_eop_byte_n;
  assign pd_err = ~pd_err_n;

  for (genvar lane = 0; lane < 4; lane++) begin : g_data_lane
    iprs_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_valid),
      .test_enable (scan_en),
      .gated_clk   (data_clk[lane])
    );

    logic [255:0] lane_data_n;

    always_ff @(posedge data_clk[lane]) begin
      lane_data_n <= ~word_data[256*lane +: 256];
    end

    assign pd_data[256*lane +: 256] = ~lane_data_n;
  end

endmodule
