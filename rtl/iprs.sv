module iprs #(
  parameter int PARSE_DEPTH = 96
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          agg_valid,
  input  logic [1023:0] agg_data,
  input  logic [15:0]   agg_sop,
  input  logic [15:0]   agg_eop,
  input  logic [47:0]   agg_eop_byte,
  input  logic [15:0]   agg_err,
  input  logic [9:0]    agg_src_port,
  output logic          hv0_valid,
  output logic [1023:0] hv0_data,
  output logic          hv1_valid,
  output logic [1023:0] hv1_data,
  output logic          pd_valid,
  output logic [1023:0] pd_data,
  output logic [15:0]   pd_sop,
  output logic [15:0]   pd_eop,
  output logic [47:0]   pd_eop_byte,
  output logic [15:0]   pd_err,
  input  logic          scan_en,
  input  logic [31:0]   scan_in,
  output logic [31:0]   scan_out
);

  localparam int STRING_BITS = 8 * (PARSE_DEPTH + 56);

  // ingress, edges 0 and 1
  logic [1:0]                         next_valid;
  logic                               next_closing;
  logic [1023:0]                      next_data;
  logic [15:0]                        next_end_first;
  logic [47:0]                        next_eop_byte;
  logic [15:0]                        next_err;
  logic [PARSE_DEPTH-9:0]             next_before_end;
  logic                               word_valid;
  logic [1023:0]                      word_data;
  logic [15:0]                        word_sop;
  logic [15:0]                        word_eop;
  logic [47:0]                        word_eop_byte;
  logic [15:0]                        word_err;
  logic [1:0]                         start_valid;
  logic [1:0][2:0]                    start_region;
  logic [1:0][PARSE_DEPTH/8-1:0][7:0] start_select;
  logic [1:0][7:0]                    operation_select;
  logic [1:0][4:0]                    start_src_port;
  logic [1:0]                         end_in_word;
  logic [1:0][7:0]                    end_position;
  logic [1:0]                         end_error;
  logic [1:0][127:0]                  word_mask;
  logic [4:0]                         config_reset_n;
  logic [1:0]                         window_reset_n;
  logic                               delay_reset_n;

  iprs_ingress #(
    .PARSE_DEPTH (PARSE_DEPTH)
  ) u_ingress (
    .clk              (clk),
    .scan_en          (scan_en),
    .rst_n            (rst_n),
    .agg_valid        (agg_valid),
    .agg_data         (agg_data),
    .agg_sop          (agg_sop),
    .agg_eop          (agg_eop),
    .agg_eop_byte     (agg_eop_byte),
    .agg_err          (agg_err),
    .agg_src_port     (agg_src_port),
    .next_valid       (next_valid),
    .next_closing     (next_closing),
    .next_data        (next_data),
    .next_end_first   (next_end_first),
    .next_eop_byte    (next_eop_byte),
    .next_err         (next_err),
    .next_before_end  (next_before_end),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_sop         (word_sop),
    .word_eop         (word_eop),
    .word_eop_byte    (word_eop_byte),
    .word_err         (word_err),
    .start_valid      (start_valid),
    .start_region     (start_region),
    .start_select     (start_select),
    .operation_select (operation_select),
    .start_src_port   (start_src_port),
    .end_in_word      (end_in_word),
    .end_position     (end_position),
    .end_error        (end_error),
    .word_mask        (word_mask),
    .config_reset_n   (config_reset_n),
    .window_reset_n   (window_reset_n),
    .delay_reset_n    (delay_reset_n)
  );

  // windows, edge 2
  logic [511+STRING_BITS:0]      word_pair;
  logic [1:0][47:0]              operation;
  logic [1:0]                    end_accepted;
  logic [1:0]                    window_valid;
  logic [1:0]                    window_reset_out_n;
  logic [1:0][8*PARSE_DEPTH-1:0] window;
  logic [1:0][7:0]               limit;
  logic [1:0]                    ends;
  logic [1:0][4:0]               src_port;

  assign word_pair = (512 + STRING_BITS)'({next_data, word_data});

  for (genvar h = 0; h < 2; h++) begin : g_window
    iprs_window #(
      .PARSE_DEPTH (PARSE_DEPTH),
      .SLICE       (h)
    ) u_window (
      .clk                 (clk),
      .scan_en             (scan_en),
      .in_valid            (start_valid[h]),
      .in_reset_n          (window_reset_n[h]),
      .in_string           (word_pair[512*h +: STRING_BITS]),
      .in_select           (start_select[h]),
      .in_operation_select (operation_select[h]),
      .in_region           (start_region[h]),
      .in_src_port         (start_src_port[h]),
      .in_end_in_word      (end_in_word[h]),
      .in_end_position     (end_position[h]),
      .in_end_error        (end_error[h]),
      .in_word_mask        (word_mask[h]),
      .next_valid          (next_valid[h]),
      .next_closing        (next_closing),
      .next_end_first      (next_end_first),
      .next_eop_byte       (next_eop_byte),
      .next_err            (next_err),
      .next_before_end     (next_before_end),
      .operation           (operation[h]),
      .end_accepted        (end_accepted[h]),
      .out_valid           (window_valid[h]),
      .out_reset_n         (window_reset_out_n[h]),
      .out_window          (window[h]),
      .out_limit           (limit[h]),
      .out_ends            (ends[h]),
      .out_src_port        (src_port[h])
    );
  end

  // configuration, edges 2 and 3
  logic [1:0][15:0] tpid0;
  logic [1:0][15:0] tpid1;
  logic [1:0][15:0] vxlan_port;
  logic [1:0][15:0] geneve_port;
  logic [1:0][8:0]  profile;
  logic [1:0]       reply;
  logic [1:0]       rejected;
  logic [1:0][7:0]  opcode;
  logic [1:0][7:0]  address;
  logic [1:0][15:0] read_data;

  iprs_config u_config (
    .clk             (clk),
    .scan_en         (scan_en),
    .in_reset_n      (config_reset_n),
    .in_valid        (start_valid),
    .in_src_port     (start_src_port),
    .in_end_accepted (end_accepted),
    .in_operation    (operation),
    .out_tpid0       (tpid0),
    .out_tpid1       (tpid1),
    .out_vxlan_port  (vxlan_port),
    .out_geneve_port (geneve_port),
    .out_profile     (profile),
    .out_reply       (reply),
    .out_rejected    (rejected),
    .out_opcode      (opcode),
    .out_address     (address),
    .out_read_data   (read_data)
  );

  // parse chains, edges 3 to 8, and vectors, edge 9
  logic [1:0]          chain_valid;
  logic [1:0]          chain_reset_n;
  logic [1:0][1023:0]  chain_fields;
  logic [1:0]          vector_valid;
  logic [1:0]          vector_reset_n;
  logic [1:0][1023:0]  vector;

  for (genvar h = 0; h < 2; h++) begin : g_slice
    iprs_parse_chain #(
      .PARSE_DEPTH (PARSE_DEPTH)
    ) u_chain (
      .clk            (clk),
      .scan_en        (scan_en),
      .in_valid       (window_valid[h]),
      .in_reset_n     (window_reset_out_n[h]),
      .in_window      (window[h]),
      .in_limit       (limit[h]),
      .in_ends        (ends[h]),
      .in_tpid0       (tpid0[h]),
      .in_tpid1       (tpid1[h]),
      .in_vxlan_port  (vxlan_port[h]),
      .in_geneve_port (geneve_port[h]),
      .in_profile     (profile[h]),
      .out_valid      (chain_valid[h]),
      .out_reset_n    (chain_reset_n[h]),
      .out_fields     (chain_fields[h])
    );

    iprs_vector u_vector (
      .clk           (clk),
      .scan_en       (scan_en),
      .in_valid      (window_valid[h]),
      .in_src_port   (src_port[h]),
      .in_reply      (reply[h]),
      .in_rejected   (rejected[h]),
      .in_opcode     (opcode[h]),
      .in_address    (address[h]),
      .in_read_data  (read_data[h]),
      .chain_valid   (chain_valid[h]),
      .chain_reset_n (chain_reset_n[h]),
      .chain_fields  (chain_fields[h]),
      .out_valid     (vector_valid[h]),
      .out_reset_n   (vector_reset_n[h]),
      .out_vector    (vector[h])
    );
  end

  // delay line, edges 2 to 9
  logic          delayed_valid;
  logic [1023:0] delayed_data;
  logic [15:0]   delayed_sop;
  logic [15:0]   delayed_eop;
  logic [47:0]   delayed_eop_byte;
  logic [15:0]   delayed_err;

  iprs_delay_line u_delay_line (
    .clk          (clk),
    .scan_en      (scan_en),
    .in_reset_n   (delay_reset_n),
    .in_valid     (word_valid),
    .in_data      (word_data),
    .in_sop       (word_sop),
    .in_eop       (word_eop),
    .in_eop_byte  (word_eop_byte),
    .in_err       (word_err),
    .out_valid    (delayed_valid),
    .out_data     (delayed_data),
    .out_sop      (delayed_sop),
    .out_eop      (delayed_eop),
    .out_eop_byte (delayed_eop_byte),
    .out_err      (delayed_err)
  );

  // output registers, edge 10
  iprs_egress u_egress (
    .clk            (clk),
    .scan_en        (scan_en),
    .vector_valid   (vector_valid),
    .vector_reset_n (vector_reset_n),
    .vector         (vector),
    .word_valid     (delayed_valid),
    .word_data      (delayed_data),
    .word_sop       (delayed_sop),
    .word_eop       (delayed_eop),
    .word_eop_byte  (delayed_eop_byte),
    .word_err       (delayed_err),
    .hv0_valid      (hv0_valid),
    .hv0_data       (hv0_data),
    .hv1_valid      (hv1_valid),
    .hv1_data       (hv1_data),
    .pd_valid       (pd_valid),
    .pd_data        (pd_data),
    .pd_sop         (pd_sop),
    .pd_eop         (pd_eop),
    .pd_eop_byte    (pd_eop_byte),
    .pd_err         (pd_err)
  );

  // The chains are stitched after placement.
  assign scan_out = 32'd0;

endmodule
