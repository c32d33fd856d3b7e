`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam realtime PERIOD = 10ns;
  localparam int RAMP = 32;
  localparam int WALK_START = RAMP + 2;
  localparam int PATTERN = WALK_START + CHAINS + 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;
  wire hv0_valid;
  wire hv1_valid;
  wire pd_valid;
  wire [1023:0] hv0_data;
  wire [1023:0] hv1_data;
  wire [1023:0] pd_data;
  wire [15:0] pd_sop;
  wire [15:0] pd_eop;
  wire [47:0] pd_eop_byte;
  wire [15:0] pd_err;

  iprs dut (
    .clk(clk),
    .rst_n(rst_n),
    .agg_valid(1'b0),
    .agg_data(1024'd0),
    .agg_sop(16'd0),
    .agg_eop(16'd0),
    .agg_eop_byte(48'd0),
    .agg_err(16'd0),
    .agg_src_port(10'd0),
    .hv0_valid(hv0_valid),
    .hv0_data(hv0_data),
    .hv1_valid(hv1_valid),
    .hv1_data(hv1_data),
    .pd_valid(pd_valid),
    .pd_data(pd_data),
    .pd_sop(pd_sop),
    .pd_eop(pd_eop),
    .pd_eop_byte(pd_eop_byte),
    .pd_err(pd_err),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // 0011 repeated, then a single one whose place names the chain, then zeros
  function automatic logic stream_bit(int chain, int index);
    if (index < RAMP) begin
      return (index % 4) >= 2;
    end
    return index == WALK_START + chain;
  endfunction

  int longest;
  int cycles;
  int mismatches [CHAINS];
  int first_cycle [CHAINS];
  logic first_expected [CHAINS];
  logic first_seen [CHAINS];
  int failed;

  initial begin
    if (CHAINS != $bits(scan_in)) begin
      $error("FAIL chain count: %0d traced, %0d scan_in ports", CHAINS, $bits(scan_in));
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > longest) begin
        longest = LENGTH[chain];
      end
      mismatches[chain] = 0;
    end
    cycles = longest + PATTERN;

    // shift the streams and compare each output with its input LENGTH cycles before
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;
        index = cycle - LENGTH[chain];
        if (index < 0) begin
          continue;
        end
        expected = stream_bit(chain, index) ^ INVERTS[chain];
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] == 0) begin
            first_cycle[chain] = cycle;
            first_expected[chain] = expected;
            first_seen[chain] = scan_out[chain];
          end
          mismatches[chain]++;
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream_bit(chain, cycle);
      end
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end

    // verdict per chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] < 1) begin
        $display("FAIL chain %0d: no flip-flop traced", chain);
        failed++;
      end else if (mismatches[chain] != 0) begin
        $display("FAIL chain %0d: length %0d, %0d of %0d cycles wrong, first at cycle %0d: expected %b, scan_out %b",
                 chain, LENGTH[chain], mismatches[chain], cycles + 1 - LENGTH[chain], first_cycle[chain],
                 first_expected[chain], first_seen[chain]);
        failed++;
      end else begin
        $display("chain %0d: length %0d, %s, %0d cycles compared", chain, LENGTH[chain],
                 INVERTS[chain] ? "inverting" : "direct", cycles + 1 - LENGTH[chain]);
      end
    end
    $display("scan shift: %0d chains flushed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
