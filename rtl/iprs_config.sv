module iprs_config (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [4:0]       in_reset_n,
  input  logic [1:0]       in_valid,
  input  logic [1:0][4:0]  in_src_port,
  input  logic [1:0]       in_end_accepted,
  input  logic [1:0][47:0] in_operation,
  output logic [1:0][15:0] out_tpid0,
  output logic [1:0][15:0] out_tpid1,
  output logic [1:0][15:0] out_vxlan_port,
  output logic [1:0][15:0] out_geneve_port,
  output logic [1:0][8:0]  out_profile,
  output logic [1:0]       out_reply,
  output logic [1:0]       out_rejected,
  output logic [1:0][7:0]  out_opcode,
  output logic [1:0][7:0]  out_address,
  output logic [1:0][15:0] out_read_data
);

  localparam logic [7:0] OPCODE_WRITE = 8'h01;
  localparam logic [7:0] OPCODE_READ = 8'h02;
  localparam logic [4:0] CONFIG_PORT = 5'd31;

  // operation register, edge 2
  logic [1:0]       operation_valid;
  logic [1:0]       slice_valid;
  logic [1:0]       is_config;
  logic [1:0]       end_accepted;
  logic [1:0][7:0]  opcode;
  logic [1:0][7:0]  address;
  logic [1:0][15:0] write_data;

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      slice_valid[h] <= in_valid[h];
      operation_valid[h] <= in_valid[h] & in_src_port[h] == CONFIG_PORT;
    end
  end

  // The flip-flops have an inverted output only. Operation code, address and write data are held as
  // their complement (_n), so that the reply registers and the write multiplexers take them directly.
  for (genvar h = 0; h < 2; h++) begin : g_operation
    logic        operation_clk;
    logic        is_config_q;
    logic        end_accepted_q;
    logic [7:0]  opcode_n;
    logic [7:0]  address_n;
    logic [15:0] write_data_n;

    iprs_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid[h]),
      .test_enable (scan_en),
      .gated_clk   (operation_clk)
    );

    // only the low 16 bits of the write data reach a register
    always_ff @(posedge operation_clk) begin
      is_config_q <= in_src_port[h] == CONFIG_PORT;
      end_accepted_q <= in_end_accepted[h];
      opcode_n <= ~in_operation[h][7:0];
      address_n <= ~in_operation[h][15:8];
      write_data_n <= ~{in_operation[h][39:32], in_operation[h][47:40]};
    end

    assign is_config[h] = is_config_q;
    assign end_accepted[h] = end_accepted_q;
    assign opcode[h] = ~opcode_n;
    assign address[h] = ~address_n;
    assign write_data[h] = ~write_data_n;
  end

  // decode
  logic [1:0]       accepted;
  logic [1:0]       write;
  logic [1:0]       read;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      accepted[h] = end_accepted[h] & (opcode[h] == OPCODE_WRITE | opcode[h] == OPCODE_READ) & (address[h] < 8'h04 | address[h][7:5] == 3'b001);
      write[h] = operation_valid[h] & accepted[h] & opcode[h] == OPCODE_WRITE;
      read[h] = is_config[h] & accepted[h] & opcode[h] == OPCODE_READ;
    end
  end

  // registers, written at edge 3, half 1 wins on the same register
  logic [15:0]      tpid0;
  logic [15:0]      tpid1;
  logic [15:0]      vxlan_port;
  logic [15:0]      geneve_port;
  logic [31:0][8:0] profile;
  logic [15:0]      tpid0_next;
  logic [15:0]      tpid1_next;
  logic [15:0]      vxlan_port_next;
  logic [15:0]      geneve_port_next;

  function automatic logic [15:0] written(input logic [15:0] value, input logic [7:0] register_address,
                                          input logic [1:0] write_enable, input logic [1:0][7:0] write_address,
                                          input logic [1:0][15:0] data);
    if (write_enable[1] && write_address[1] == register_address) begin
      return data[1];
    end else if (write_enable[0] && write_address[0] == register_address) begin
      return data[0];
    end
    return value;
  endfunction

  assign tpid0_next = written(tpid0, 8'h00, write, address, write_data);
  assign tpid1_next = written(tpid1, 8'h01, write, address, write_data);
  assign vxlan_port_next = written(vxlan_port, 8'h02, write, address, write_data);
  assign geneve_port_next = written(geneve_port, 8'h03, write, address, write_data);

  always_ff @(posedge clk) begin
    if (!in_reset_n[4]) begin
      tpid0 <= 16'h88A8;
      tpid1 <= 16'h8100;
      vxlan_port <= 16'd4789;
      geneve_port <= 16'd6081;
    end else begin
      tpid0 <= tpid0_next;
      tpid1 <= tpid1_next;
      vxlan_port <= vxlan_port_next;
      geneve_port <= geneve_port_next;
    end
  end

  for (genvar p = 0; p < 32; p++) begin : g_profile
    logic [8:0] value;

    always_ff @(posedge clk) begin
      if (!in_reset_n[p/8]) begin
        value <= 9'h1FF;
      end else begin
        value <= 9'(written({7'd0, value}, 8'(8'h20 + p), write, address, write_data));
      end
    end

    assign profile[p] = value;
  end

  // replies, edge 3, with the values from before the word
  logic [1:0][15:0] read_value;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      case (address[h][7:5])
        3'b000: begin
          case (address[h][1:0])
            2'd0: read_value[h] = tpid0;
            2'd1: read_value[h] = tpid1;
            2'd2: read_value[h] = vxlan_port;
            default: read_value[h] = geneve_port;
          endcase
        end
        default: read_value[h] = {7'd0, profile[address[h][4:0]]};
      endcase
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_reply
    logic        reply_clk;
    logic        reply_q;
    logic        rejected_q;
    logic [7:0]  opcode_q;
    logic [7:0]  address_q;
    logic [15:0] read_data_q;

    iprs_clock_gate u_gate (
      .clk         (clk),
      .enable      (slice_valid[h]),
      .test_enable (scan_en),
      .gated_clk   (reply_clk)
    );

    always_ff @(posedge reply_clk) begin
      reply_q <= is_config[h];
      rejected_q <= is_config[h] & ~accepted[h];
      opcode_q <= opcode[h];
      address_q <= address[h];
      read_data_q <= read[h] ? read_value[h] : 16'd0;
    end

    assign out_reply[h] = reply_q;
    assign out_rejected[h] = rejected_q;
    assign out_opcode[h] = opcode_q;
    assign out_address[h] = address_q;
    assign out_read_data[h] = read_data_q;
  end

  // snapshot of each slice, edge 2
  // The write of the word before is still pending at this edge, so the snapshot takes it from the decode.
  // The snapshot registers hold the complement (_n), so that their outputs feed the parse chain directly.
  for (genvar h = 0; h < 2; h++) begin : g_snapshot
    logic        snapshot_clk;
    logic [7:0]  profile_address;
    logic [15:0] tpid0_n;
    logic [15:0] tpid1_n;
    logic [15:0] vxlan_port_n;
    logic [15:0] geneve_port_n;
    logic [8:0]  profile_n;

    assign profile_address = {3'b001, in_src_port[h]};

    iprs_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid[h]),
      .test_enable (scan_en),
      .gated_clk   (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk) begin
      tpid0_n <= ~tpid0_next;
      tpid1_n <= ~tpid1_next;
      vxlan_port_n <= ~vxlan_port_next;
      geneve_port_n <= ~geneve_port_next;
      profile_n <= ~9'(written({7'd0, profile[in_src_port[h]]}, profile_address, write, address, write_data));
    end

    assign out_tpid0[h] = ~tpid0_n;
    assign out_tpid1[h] = ~tpid1_n;
    assign out_vxlan_port[h] = ~vxlan_port_n;
    assign out_geneve_port[h] = ~geneve_port_n;
    assign out_profile[h] = ~profile_n;
  end

endmodule
