`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam realtime LOW = 0.454ns;
  localparam realtime HIGH = 0.455ns;
  localparam int RESET_CYCLES = 12;
  localparam int IDLE_CYCLES = 30;
  localparam int SETTLED = 12;
  localparam int REPORTED = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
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
    .scan_en(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int unknown;
  int asserted;
  int known_from;

  task automatic judge(int cycle, string name, logic value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown + asserted <= REPORTED) begin
        $display("FAIL cycle %0d: %s is %b", cycle, name, value);
      end
    end else if (value) begin
      asserted++;
      if (unknown + asserted <= REPORTED) begin
        $display("FAIL cycle %0d: %s is 1 on an idle bus", cycle, name);
      end
    end
  endtask

  // cycle k is the state after k rising edges, the first of them with rst_n low
  initial begin
    unknown = 0;
    asserted = 0;
    known_from = -1;
    for (int cycle = 1; cycle <= RESET_CYCLES + IDLE_CYCLES; cycle++) begin
      rst_n = cycle > RESET_CYCLES;
      #LOW clk = 1'b1;
      #HIGH clk = 1'b0;
      if ($isunknown({hv0_valid, hv1_valid, pd_valid})) begin
        known_from = -1;
      end else if (known_from < 0) begin
        known_from = cycle;
      end
      if (cycle >= SETTLED) begin
        judge(cycle, "hv0_valid", hv0_valid);
        judge(cycle, "hv1_valid", hv1_valid);
        judge(cycle, "pd_valid", pd_valid);
      end
    end
    $display("reset xcheck: cycles %0d to %0d checked, %0d unknown, %0d asserted, valid outputs known %s",
             SETTLED, RESET_CYCLES + IDLE_CYCLES, unknown, asserted,
             known_from < 0 ? "at no cycle" : $sformatf("from cycle %0d", known_from));
    if (unknown != 0 || asserted != 0) begin
      $error("reset xcheck failed");
    end
    $finish;
  end

endmodule
