module iprs_delay_line (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          in_reset_n,
  input  logic          in_valid,
  input  logic [1023:0] in_data,
  input  logic [15:0]   in_sop,
  input  logic [15:0]   in_eop,
  input  logic [47:0]   in_eop_byte,
  input  logic [15:0]   in_err,
  output logic          out_valid,
  output logic [1023:0] out_data,
  output logic [15:0]   out_sop,
  output logic [15:0]   out_eop,
  output logic [47:0]   out_eop_byte,
  output logic [15:0]   out_err
);

  // written at edge 2, read at edge 9
  localparam int DISTANCE = 7;
  localparam int STAGES = DISTANCE + 1;

  typedef struct packed {
    logic [15:0] sop;
    logic [15:0] eop;
    logic [47:0] eop_byte;
    logic [15:0] err;
  } marker_t;

  // markers, error flags and valid beside the SRAM
  logic [STAGES:0] valid;
  logic [STAGES:1] marker_clk;

  assign valid[0] = in_valid;

  always_ff @(posedge clk) begin
    valid[STAGES:1] <= valid[STAGES-1:0];
  end

  for (genvar k = 1; k <= STAGES; k++) begin : g_stage
    iprs_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid[k-1]),
      .test_enable (scan_en),
      .gated_clk   (marker_clk[k])
    );
  end

  // The flip-flops have an inverted output only. The markers are carried in alternating polarity, so
  // that each stage takes the output of the one before it without an inverter: marker[p] is the stage
  // at edge 2p + 1 and marker_n[p], the complement, the stage at edge 2p.
  // Packed, because an unpacked array written from several gated clocks is read as a memory.
  marker_t [STAGES/2:0] marker;
  marker_t [STAGES/2:1] marker_n;

  assign marker[0] = '{in_sop, in_eop, in_eop_byte, in_err};

  for (genvar p = 1; p <= STAGES / 2; p++) begin : g_pair
    always_ff @(posedge marker_clk[2*p-1]) begin
      marker_n[p] <= ~marker[p-1];
    end

    always_ff @(posedge marker_clk[2*p]) begin
      marker[p] <= ~marker_n[p];
    end
  end

  assign out_valid = valid[STAGES];
  assign out_sop = marker[STAGES/2].sop;
  assign out_eop = marker[STAGES/2].eop;
  assign out_eop_byte = marker[STAGES/2].eop_byte;
  assign out_err = marker[STAGES/2].err;

  // addresses
  // The counters are cleared only while no word is between write and read, so that the words
  // accepted before a short reset are still read from the address they were written to.
  logic [6:0] write_count;
  logic [6:0] read_count;
  logic       empty;

  assign empty = ~(|valid[DISTANCE-1:0]);

  always_ff @(posedge clk) begin
    if (!in_reset_n && empty) begin
      write_count <= 7'd0;
      read_count <= 7'(-DISTANCE);
    end else begin
      write_count <= write_count + 7'd1;
      read_count <= read_count + 7'd1;
    end
  end

  // two banks, write to bank t mod 2 and read from the other
  // The SRAM holds the complement of each word, so that neither the previous-word register nor the output
  // register needs an inverter on its flip-flops' inverted outputs.
  logic [1:0]          bank_write;
  logic [1:0]          bank_enable;
  logic [1:0][5:0]     bank_address;
  logic [1:0][1023:0]  bank_data_n;
  logic                read_bank;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_write[b] = write_count[0] == 1'(b);
    assign bank_enable[b] = bank_write[b] ? valid[0] : valid[DISTANCE];
    assign bank_address[b] = bank_write[b] ? write_count[6:1] : read_count[6:1];

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      iprs_sram u_sram (
        .clk   (clk),
        .ce    (bank_enable[b]),
        .we    (bank_write[b]),
        .addr  (bank_address[b]),
        .wdata (~in_data[256*lane +: 256]),
        .rdata (bank_data_n[b][256*lane +: 256])
      );
    end
  end

  // read mux
  always_ff @(posedge clk) begin
    read_bank <= read_count[0];
  end

  assign out_data = ~(read_bank ? bank_data_n[1] : bank_data_n[0]);

endmodule
