module iprs_vector (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          in_valid,
  input  logic [4:0]    in_src_port,
  input  logic          in_reply,
  input  logic          in_rejected,
  input  logic [7:0]    in_opcode,
  input  logic [7:0]    in_address,
  input  logic [15:0]   in_read_data,
  input  logic          chain_valid,
  input  logic          chain_reset_n,
  input  logic [1023:0] chain_fields,
  output logic          out_valid,
  output logic          out_reset_n,
  output logic [1023:0] out_vector
);

  // side band, edges 3 to 8, the reply joining at edge 3
  typedef struct packed {
    logic [4:0]  src_port;
    logic        reply;
    logic        rejected;
    logic [7:0]  opcode;
    logic [7:0]  address;
    logic [15:0] read_data;
  } side_t;

  logic [7:2] stage_valid;
  logic [8:3] stage_clk;
  logic [4:0] src_port;

  assign stage_valid[2] = in_valid;

  always_ff @(posedge clk) begin
    stage_valid[7:3] <= stage_valid[6:2];
  end

  for (genvar k = 3; k <= 8; k++) begin : g_stage
    iprs_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[k-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );
  end

  always_ff @(posedge stage_clk[3]) begin
    src_port <= in_src_port;
  end

  // The flip-flops have an inverted output only. The side band is carried in alternating polarity
  // (registers at even edges, named _n, hold the complement), so that each stage takes the output of the
  // one before it without an inverter.
  side_t side_3;
  side_t side_4_n;
  side_t side_5;
  side_t side_6_n;
  side_t side_7;
  side_t side_8_n;

  assign side_3 = '{src_port, in_reply, in_rejected, in_opcode, in_address, in_read_data};

  always_ff @(posedge stage_clk[4]) begin
    side_4_n <= ~side_3;
  end

  always_ff @(posedge stage_clk[5]) begin
    side_5 <= ~side_4_n;
  end

  always_ff @(posedge stage_clk[6]) begin
    side_6_n <= ~side_5;
  end

  always_ff @(posedge stage_clk[7]) begin
    side_7 <= ~side_6_n;
  end

  always_ff @(posedge stage_clk[8]) begin
    side_8_n <= ~side_7;
  end

  // assembly, a reply takes the place of the destination MAC
  side_t         last;
  logic [1023:0] reply_vector;
  logic [1023:0] vector;

  assign last = ~side_8_n;

  always_comb begin
    reply_vector = '0;
    reply_vector[4:0] = last.src_port;
    reply_vector[5] = 1'b1;
    reply_vector[6] = last.rejected;
    reply_vector[135:104] = {16'd0, last.read_data};
    reply_vector[143:136] = last.address;
    reply_vector[151:144] = last.opcode;
  end

  assign vector = last.reply ? reply_vector : {chain_fields[1023:7], 2'b00, last.src_port};

  // vector register, edge 9
  logic vector_clk;

  always_ff @(posedge clk) begin
    out_valid <= chain_valid & chain_reset_n;
    out_reset_n <= chain_reset_n;
  end

  iprs_clock_gate u_gate (
    .clk         (clk),
    .enable      (chain_valid),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  // bits 39:34 and 15:13 are zero in every vector and have no register
  logic [1023:40] vector_high;
  logic [33:16]   vector_middle;
  logic [12:0]    vector_low;

  always_ff @(posedge vector_clk) begin
    vector_high <= vector[1023:40];
    vector_middle <= vector[33:16];
    vector_low <= vector[12:0];
  end

  assign out_vector = {vector_high, 6'd0, vector_middle, 3'd0, vector_low};

endmodule
